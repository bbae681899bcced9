#!/usr/bin/env python3
"""Sample the memory in use, and that of each sign-off run's process tree, while a long make runs."""

import argparse
import collections
import os
import re
import signal
import sys
import time

CONFIG = re.compile(r"signoff/([A-Za-z0-9_]+)\.toml")


def processes():
    """pid -> (parent, resident kB, command line)"""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace")
            with open(f"/proc/{entry}/status") as handle:
                rss = next((int(line.split()[1]) for line in handle if line.startswith("VmRSS:")), 0)
        except (OSError, StopIteration, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), rss, command)
    return table


def in_use_kb():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":")
            values[name] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def sample():
    table = processes()
    roots = {}
    for pid, (_, _, command) in table.items():
        words = command.split()
        found = CONFIG.search(command)
        if found and any(word.endswith("signoff") and after == "run" for word, after in zip(words, words[1:])):
            roots[pid] = found.group(1) + (" release" if "--release" in words else "")
    per_level = collections.Counter()
    for pid, (parent, rss, _) in table.items():
        chain = pid
        for _ in range(64):
            if chain in roots:
                per_level[roots[chain]] += rss
                break
            if chain not in table:
                break
            chain = table[chain][0]
    return in_use_kb(), per_level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="CSV of the samples")
    parser.add_argument("--every", type=float, default=15.0, help="seconds between samples")
    args = parser.parse_args()
    peaks = collections.Counter()
    peak_total = 0
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    with open(args.out, "w") as out:
        out.write("time,in_use_mb,level,rss_mb\n")
        while not stop:
            now = time.strftime("%H:%M:%S")
            total, per_level = sample()
            peak_total = max(peak_total, total)
            out.write(f"{now},{total // 1024},,\n")
            for level, rss in sorted(per_level.items()):
                peaks[level] = max(peaks[level], rss)
                out.write(f"{now},,{level},{rss // 1024}\n")
            out.flush()
            time.sleep(args.every)
        out.write(f"# peak in use {peak_total / 1048576:.1f} GB\n")
        for level, rss in sorted(peaks.items()):
            out.write(f"# peak {level} {rss / 1048576:.1f} GB\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
