#!/usr/bin/env python3
"""Runs every bench run of design.json on the RTL with the select's pop probe bound in, and
collects the run latency that the bench measures (Haboob-SRE specification, section
Verification). The sign-off bench may not reach inside the design, so it runs without the probe;
this check is where the latency is measured.

    scripts/bench_latency.py --out DIR [--design build/power/design.json] -- SIMULATOR COMMAND...

A patched copy's design.json names its files under the copy's folder, and the probe and macro
models are then taken from the copy too.

Passes when every run ends with BENCH PASS and no BENCH FAIL, every run reports the probe as
present, and at least one run timed a run. Prints the worst latency seen."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

PROBE = "tb/haboob_probe.sv"
MODELS = ["tb/models/fakeregfile_64x64.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x256.v",
          "tb/models/ICGx2_ASAP7_75t_L.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bound", type=int, default=8)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("sim", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    sim = args.sim[1:] if args.sim and args.sim[0] == "--" else args.sim
    if not sim:
        print("FAIL latency: no simulator command given")
        return 1
    design = json.load(open(args.design))
    folder = Path(args.design).parent.as_posix()
    prefix = "" if folder == "." else folder + "/"
    probe = prefix + PROBE
    bench = design["bench"]
    files = design["files"] + [prefix + model for model in MODELS]
    bench_files = list(bench["files"])
    if probe in bench_files:
        print(f"FAIL latency: {probe} is in the sign-off bench, which may not reach inside the design")
        return 1
    bench_files.insert(bench_files.index(prefix + "tb/haboob_tb.sv"), probe)
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    worst = -1
    timed = 0
    for entry in bench["plusargs"]:
        name = entry.replace("+", "").replace(" ", ",")
        log = out / f"run.{name}.log"
        command = sim + ["--top", bench["top"], f"+incdir+{prefix}tb", f"+incdir+{prefix}rtl"] + files + bench_files \
            + entry.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=600)
        except subprocess.TimeoutExpired:
            failures.append(f"{name}: timed out")
            continue
        text = result.stdout
        log.write_text(" ".join(command) + "\n" + text)
        if result.returncode != 0:
            failures.append(f"{name}: exit {result.returncode}")
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            failures.append(f"{name}: no BENCH PASS or a BENCH FAIL, see {log}")
        if "run latency not measured" in text:
            failures.append(f"{name}: the probe was not bound")
            continue
        counts = re.search(r"^run latency: (\d+) runs timed, (\d+) waited on out_ready", text, re.M)
        if not counts:
            failures.append(f"{name}: no run latency line")
            continue
        figure = re.search(r"^FIGURE run_latency_cycles (\d+)", text, re.M)
        runs = int(counts.group(1))
        timed += runs
        if runs > 0:
            if not figure:
                failures.append(f"{name}: {runs} runs timed but no figure")
                continue
            worst = max(worst, int(figure.group(1)))
        print(f"  {name}: {runs} runs timed, {counts.group(2)} waited on out_ready, "
              f"worst {figure.group(1) if figure else 'n/a'}")

    if timed == 0:
        failures.append("no run was timed")
    if worst > args.bound:
        failures.append(f"worst latency {worst} cycles, bound {args.bound}")
    for failure in failures:
        print(f"FAIL latency: {failure}")
    if failures:
        return 1
    print(f"PASS latency ({args.design}): worst {worst} cycles from a run's last pop to its sum at egress, "
          f"bound {args.bound}, over {timed} runs timed in {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
