#!/usr/bin/env python3
"""Check that the sign-off runs that go together stayed within the machine's memory.

    scripts/check_memory.py MEMORY_LOG BATCH... [--share 0.8] [--total-mb N]

MEMORY_LOG holds 'NAME PEAK_MB AT_S SAMPLES' lines (scripts/mem_peak.py). Each BATCH names the
sign-off configurations run together, joined by '+'. The sum of a batch's peaks must stay within
the given share of the machine's memory (MemTotal, or --total-mb), and every run of a batch must
have its line.
"""
import argparse
import os
import sys


def machine_mb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) / 1024
    raise RuntimeError("no MemTotal in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("batches", nargs="+")
    parser.add_argument("--share", type=float, default=0.8)
    parser.add_argument("--total-mb", type=float)
    args = parser.parse_args()

    peaks, failed = {}, False
    with open(args.log) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or not all(word.isdigit() for word in words[1:]):
                print(f"FAIL memory: {args.log}:{number}: unparsed line: {line.rstrip()}")
                failed = True
                continue
            peaks[words[0]] = int(words[1])

    total = args.total_mb or machine_mb()
    budget = total * args.share
    print(f"machine {total:.0f} MB, budget {budget:.0f} MB ({args.share:.0%}) for each batch")
    for batch in args.batches:
        names = ["signoff_" + os.path.basename(config).removesuffix(".toml") for config in batch.split("+")]
        missing = [name for name in names if name not in peaks]
        if missing:
            print(f"FAIL memory: no peak recorded for {', '.join(missing)}")
            failed = True
            continue
        size = sum(peaks[name] for name in names)
        verdict = "pass" if size <= budget else "FAIL"
        failed |= size > budget
        parts = " + ".join(f"{name[8:]} {peaks[name]}" for name in names)
        print(f"{verdict:4}  {parts} = {size} MB")
    print("FAIL memory" if failed else "PASS memory: every batch's peaks sum within the budget")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
