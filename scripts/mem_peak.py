#!/usr/bin/env python3
"""Run a command and record the peak resident memory of its whole process tree.

    scripts/mem_peak.py NAME LOG [--interval S] [--detail FILE] [--series FILE] -- COMMAND...

Appends 'NAME PEAK_MB AT_S SAMPLES' to LOG, where the peak is the largest sum of resident set
sizes over the command and all its descendants, sampled every S seconds (default 1). Shared pages
count once for each process, so the sum errs high. With --series, FILE gets the sum at each
sample. With --detail, FILE gets the processes that made up the peak and each process's own peak
with its command line, so that a peak can be traced to the step that made it. Exits with the
command's exit code, or 3 if sampling fails.
"""
import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def snapshot():
    parents, sizes = {}, {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{pid}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        # the command name may hold spaces and brackets, so split after the last ')'
        fields = stat[stat.rindex(")") + 2:].split()
        parents[pid] = int(fields[1])
        sizes[pid] = resident
    return parents, sizes


def tree(root, parents):
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def describe(pid):
    try:
        name = open(f"/proc/{pid}/comm").read().strip()
        words = open(f"/proc/{pid}/cmdline").read().split("\0")
    except OSError:
        return None
    return name, " ".join(words)[:200]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("log")
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("--detail")
    parser.add_argument("--series")
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("no command given after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    series = open(args.series, "w") if args.series else None
    start = time.time()
    child = subprocess.Popen(command)
    peak, peak_at, peak_members, samples = 0, 0.0, [], 0
    own_peaks, names = {}, {}
    try:
        while child.poll() is None:
            parents, sizes = snapshot()
            members = [pid for pid in tree(child.pid, parents) if pid in sizes]
            total = sum(sizes[pid] for pid in members)
            samples += 1
            if series:
                series.write(f"{time.time() - start:.0f} {total / 2**20:.0f} {len(members)}\n")
                series.flush()
            for pid in members:
                if pid not in names:
                    names[pid] = describe(pid)
                own_peaks[pid] = max(own_peaks.get(pid, 0), sizes[pid])
            if total > peak:
                peak, peak_at = total, time.time() - start
                peak_members = sorted(((sizes[pid], pid) for pid in members), reverse=True)
            time.sleep(args.interval)
    except Exception as error:
        child.kill()
        child.wait()
        print(f"mem_peak: sampling failed: {error}", file=sys.stderr)
        return 3
    code = child.wait()

    if samples == 0:
        print(f"mem_peak: {args.name} ended before its first sample", file=sys.stderr)
    with open(args.log, "a") as handle:
        handle.write(f"{args.name} {peak / 2**20:.0f} {peak_at:.0f} {samples}\n")
    if args.detail:
        with open(args.detail, "w") as handle:
            handle.write(f"# {args.name}: peak {peak / 2**20:.0f} MB at {peak_at:.0f} s of "
                         f"{time.time() - start:.0f} s, {samples} samples\n")
            handle.write("# at the peak: MB pid name command\n")
            for size, pid in peak_members:
                if size >= 2**20:
                    name, line = names.get(pid) or ("?", "?")
                    handle.write(f"{size / 2**20:.0f} {pid} {name} {line}\n")
            handle.write("# own peak of each process over 50 MB: MB pid name command\n")
            for pid, size in sorted(own_peaks.items(), key=lambda item: -item[1]):
                if size >= 50 * 2**20:
                    name, line = names.get(pid) or ("?", "?")
                    handle.write(f"{size / 2**20:.0f} {pid} {name} {line}\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
