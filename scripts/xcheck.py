#!/usr/bin/env python3
"""Four-state runs of the testbench: no control output of CQM may be unknown after reset.

A run fails when tb/cqm_xcheck.sv reports an X or Z, when the testbench itself fails, or when the
run ends without the watch's summary.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SRAM_MODELS = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v")
SUMMARY = re.compile(r"^XCHECK SUMMARY core_edges=(\d+) control_edges=(\d+) unknown=(\d+)")
REPORTED = 5
ERROR_LIMIT = 200


def defines_file(design, out):
    """The bench's defines of the design file, as a source that goes first."""
    path = os.path.join(os.path.abspath(out), "defines.sv")
    with open(path, "w") as handle:
        for entry in design["bench"]["defines"]:
            name, _, value = entry.partition("=")
            handle.write("`define %s %s\n" % (name, value))
    return path


def file_list(rtl_dir, out):
    """The design's sources in its own order, with the models the testbench needs."""
    with open(os.path.join(ROOT, "designs", "cqm.json")) as handle:
        design = json.load(handle)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("xcheck: PDK_ROOT is not set, so the SRAM models cannot be found")
    models = [os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    models.append(os.path.join(ROOT, "tb", "sg13g2_slgcp_1.v"))
    sources = []
    for path in design["files"]:
        if rtl_dir and path.startswith("rtl/"):
            sources.append(os.path.join(os.path.abspath(rtl_dir), path[len("rtl/"):]))
        else:
            sources.append(os.path.join(ROOT, path))
    bench = [os.path.join(ROOT, "tb", "cqm_tb.sv"), os.path.join(ROOT, "tb", "cqm_xcheck.sv")]
    files = [defines_file(design, out)] + models + sources + bench
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("xcheck: missing sources: " + ", ".join(missing))
    return files


def judge(log_path, exit_code):
    """Return a list of reasons the run failed, empty when it passed, and the summary figures."""
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    reasons = []
    summary = None
    unknown_lines = []
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            summary = tuple(int(value) for value in match.groups())
        elif line.startswith("XCHECK UNKNOWN"):
            unknown_lines.append(line)
    if exit_code != 0:
        reasons.append("the simulator exited with %d" % exit_code)
    if summary is None:
        reasons.append("no summary from the watch, so the run did not finish")
    else:
        core_edges, control_edges, unknowns = summary
        if unknowns:
            reasons.append("%d unknown output samples" % unknowns)
        if core_edges == 0 or control_edges == 0:
            reasons.append("no edge judged in one of the domains")
    bench_lines = [line for line in lines if line.strip() and not line.startswith(("- ", "XCHECK"))]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        reasons.append("the testbench did not pass")
    return reasons, summary, unknown_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", default=os.environ.get("XCHECK_SIM", os.path.join(ROOT, "tools", "xcheck.sh")),
                        help="the four-state simulator's script (default: $XCHECK_SIM)")
    parser.add_argument("--rtl", help="folder that replaces rtl/, such as a copy with a fault in it")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "xcheck"))
    parser.add_argument("--period-ns", default="8.70")
    parser.add_argument("runs", nargs="*", default=["workload", "core_reset", "ctl_reset"],
                        help="testbench runs (default: workload core_reset ctl_reset)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    list_path = os.path.join(args.out, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(file_list(args.rtl, args.out)) + "\n")

    passed = 0
    failed = 0
    for run in args.runs:
        log_path = os.path.join(os.path.abspath(args.out), run + ".log")
        # the testbench goes on past its usual eight errors, so that the watch sees the outputs
        command = [args.sim, list_path, "cqm_xcheck", os.path.join(ROOT, "tb"), log_path,
                   "+test=" + run, "+period_ns=" + args.period_ns, "+error_limit=%d" % ERROR_LIMIT]
        try:
            exit_code = subprocess.run(command, cwd=ROOT).returncode
        except OSError as error:
            print("%-12s FAIL  cannot start %s: %s" % (run, args.sim, error))
            failed += 1
            continue
        reasons, summary, unknown_lines = judge(log_path, exit_code)
        figures = "" if summary is None else "%d core and %d control edges judged" % summary[:2]
        if reasons:
            failed += 1
            print("%-12s FAIL  %s (%s)" % (run, "; ".join(reasons), log_path))
            for line in unknown_lines[:REPORTED]:
                print("    " + line)
        else:
            passed += 1
            print("%-12s pass  %s" % (run, figures))
    print("xcheck: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
