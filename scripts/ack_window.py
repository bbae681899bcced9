#!/usr/bin/env python3
"""Judge bench logs of the 135 MHz grade against the register acknowledge
window of that clock.

The bench expects a register access to be acknowledged 8 to 10 control edges
after its request, a window worked out for a 115 MHz core clock. The crossing
takes about four control and four core cycles each way; at 7.40 ns the four
core cycles take 5.2 ns less than at 8.70 ns, less than one 20 ns control
cycle, so the acknowledge can come at most one control edge earlier and never
later. Each run is made with the error limit lifted. A run passes when it ends
with BENCH PASS, or when it reached the end of its script and every error it
printed is an acknowledge at most one edge before the bench's window. Any
other error, a watchdog, an assertion, a crash or a missing log fails.
"""

import argparse
import pathlib
import re
import sys

ACK = re.compile(r"^ERROR cycle \d+ \([0-9.]+ ns\) (\S+): access to 0x[0-9a-f]{3} acknowledged (\d+) "
                 r"control edges after the request, expected (\d+) to (\d+)$")
END = re.compile(r"^BENCH FAIL: (\d+) errors in (\S+)$")


def judge(run, path):
    if not path.is_file():
        return False, "no log"
    lines = path.read_text(errors="replace").splitlines()
    own = [line for line in lines if not line.startswith("- ")]
    if not own:
        return False, "empty log"
    last = own[-1]
    errors = [line for line in lines if line.startswith("ERROR")]
    bad = [line for line in lines if "%Error" in line or "Assertion" in line or "watchdog" in line]
    if bad:
        return False, bad[0]
    if last == "BENCH PASS":
        if errors or any(line.startswith("BENCH FAIL") for line in lines):
            return False, "BENCH PASS after errors"
        return True, "BENCH PASS"
    end = END.match(last)
    if not end or end.group(2) != run:
        return False, f"last line: {last}"
    early = 0
    for line in errors:
        ack = ACK.match(line)
        if not ack or ack.group(1) != run:
            return False, line
        edges, low, high = (int(ack.group(i)) for i in (2, 3, 4))
        if not low - 1 <= edges <= high:
            return False, line
        early += 1
    if early != int(end.group(1)):
        return False, f"{early} acknowledge errors, but the run counted {end.group(1)}"
    return True, f"end of script; {early} acknowledges one edge before the bench's window, no other error"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    failed = 0
    for run in args.runs:
        ok, why = judge(run, args.logs / f"{run}.log")
        print(f"{'pass' if ok else 'FAIL'}  {run:<12} {why}")
        failed += not ok
    print("ACK WINDOW CHECK " + ("PASS" if not failed else f"FAIL ({failed})"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
