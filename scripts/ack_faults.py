#!/usr/bin/env python3
"""Register acknowledge window against broken copies of the crossing, at both core periods."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

RUNS = ["workload", "parser", "match", "policer", "queues", "limits", "release",
        "registers", "commits", "ctl_reset", "core_reset", "mixed"]

# message kinds of the bench's acknowledge checks
KINDS = {
    "window": re.compile(r"acknowledged \d+ control edges after the request, the interface allows"),
    "simulation": re.compile(r"acknowledged \d+ control edges after the request, at most \d+ in simulation"),
}


def build(root, work, patch, pdk_root):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for folder in ["rtl", "tb"]:
        shutil.copytree(root / folder, work / folder)
    (work / "tests").mkdir()
    shutil.copytree(root / "tests" / "cases", work / "tests" / "cases")
    if patch:
        with open(root / patch) as text:
            subprocess.run(["patch", "-p1", "-s"], cwd=work, stdin=text, check=True)
    subprocess.run(["make", "--no-print-directory", "-f", "tb/bench.mk", "bench-build",
                    f"PDK_ROOT={pdk_root}", f"BENCH_DIR={work}/bench", f"BENCH_DESIGN={root}/designs/cqm.json"],
                   cwd=work, check=True,
                   stdout=subprocess.DEVNULL)
    return work / "bench" / "cqm_tb_sim"


def run(work, sim, period):
    """Every run with the error limit lifted, so that each access is judged; returns a row of counts."""
    failed = 0
    counts = {kind: 0 for kind in KINDS}
    counts["other"] = 0
    window = ""
    for name in RUNS:
        log = work / "bench" / f"{name}.{period}.log"
        with open(log, "w") as out:
            subprocess.run([str(sim), f"+test={name}", f"+period_ns={period}", "+error_limit=1000000"],
                           cwd=work, stdout=out, stderr=subprocess.STDOUT, timeout=600)
        lines = log.read_text().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if not verdicts:
            raise SystemExit(f"{log}: no verdict")
        if verdicts[-1] != "BENCH PASS":
            failed += 1
        for line in lines:
            if "reg_ack first seen" in line and not window:
                window = line.split(": ", 1)[1]
            if not line.startswith("ERROR"):
                continue
            kind = next((k for k, pattern in KINDS.items() if pattern.search(line)), "other")
            counts[kind] += 1
    return failed, counts, window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", default="build/ack_faults")
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--periods", nargs="+", default=["8.70", "7.40"])
    parser.add_argument("--copies", nargs="+", default=["none", "tests/faults/ack_late.patch", "tests/faults/ack_early.patch"])
    args = parser.parse_args()
    root = pathlib.Path(args.root).resolve()
    work_root = pathlib.Path(args.work).resolve()

    print(f"{'copy':<14} {'period':>6}  {'runs failed':>11}  {'window':>6}  {'simulation':>10}  {'other':>5}  verdict")
    bad = []
    for copy in args.copies:
        name = "unchanged" if copy == "none" else pathlib.Path(copy).stem
        work = work_root / name
        sim = build(root, work, None if copy == "none" else copy, args.pdk_root)
        for period in args.periods:
            failed, counts, window = run(work, sim, period)
            broken = copy != "none"
            # the unchanged RTL must pass every run, each broken copy must fail one
            good = failed > 0 if broken else failed == 0 and sum(counts.values()) == 0
            verdict = ("caught" if good else "MISSED") if broken else ("passes" if good else "FAILS")
            if not good:
                bad.append(f"{name} at {period} ns")
            print(f"{name:<14} {period:>6}  {failed:>8}/{len(RUNS)}  {counts['window']:>6}  "
                  f"{counts['simulation']:>10}  {counts['other']:>5}  {verdict}")
            if copy == "none":
                print(f"{'':<14} {period:>6}  {window}")
    if bad:
        print("ACK FAULTS FAILED: " + ", ".join(bad))
        return 1
    print("ACK FAULTS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
