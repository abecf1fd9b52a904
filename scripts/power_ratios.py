#!/usr/bin/env python3
# Power ratios of nfu at TT

import argparse
import json
import os
import subprocess
import sys

# Limits of the specification, as fractions of full load
LIMITS = {"quarter": 0.40, "idle": 0.15}

parser = argparse.ArgumentParser()
parser.add_argument("-j", dest="cores", default="4")
parser.add_argument("--config", default="signoff/nfu.toml", help="sign-off configuration of the layout to measure")
parser.add_argument("--out", default="build/signoff/power")
parser.add_argument("--report", default="build/nfu/reports/power_ratios.rpt")
parser.add_argument("--quarter-run", default="quarter", help="bench run measured against the quarter-rate limit")
parser.add_argument("--idle-run", default="idle", help="bench run measured against the idle limit")
args = parser.parse_args()


def start_run(run):
    # Measure one bench run's window with the sign-off power check
    out = os.path.join(args.out, run)
    print(f"power: measuring test={run} on the final netlist", flush=True)
    command = ["signoff", "run", args.config, "-j", args.cores, "--only", "power",
               "-D", f"power_run={run}", "--out", out]
    return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def standard_cell_power(run, process):
    output = process.communicate()[0].strip()
    print(f"power: test={run}: {output.splitlines()[-1] if output else 'no output'}")
    report_file = os.path.join(args.out, run, "report.json")
    if not os.path.exists(report_file):
        sys.exit(f"power: FAIL, no report from the run of test={run}\n{output}")
    with open(report_file) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "pad_power_mw") if name not in figures]
    if missing:
        sys.exit(f"power: FAIL, test={run} gave no {', '.join(missing)}")
    # The ratios are for standard cells, so the memories and pads are left out
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    print(f"power: test={run} {figures['power_mw']:.3f} mW in all, {cells:.3f} mW in standard cells")
    return cells


# Run the three measurements side by side
runs = {"workload": "workload", "quarter": args.quarter_run, "idle": args.idle_run}
processes = {run: start_run(run) for run in dict.fromkeys(runs.values())}
powers = {run: standard_cell_power(run, process) for run, process in processes.items()}

full = powers["workload"]
if full <= 0:
    sys.exit("power: FAIL, full load gave no standard-cell power")

lines = [f"Standard-cell power at TT, final netlist with extracted parasitics",
         f"workload  {full:9.3f} mW  full load"]
failures = 0
for case, run in (("quarter", args.quarter_run), ("idle", args.idle_run)):
    limit = LIMITS[case]
    power = powers[run]
    ratio = power / full
    verdict = "PASS" if ratio <= limit else "FAIL"
    failures += verdict == "FAIL"
    lines.append(f"{case:<9} {power:9.3f} mW  {100 * ratio:5.1f}% of full load (test={run}), limit {100 * limit:.0f}%  {verdict}")

os.makedirs(os.path.dirname(args.report), exist_ok=True)
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    sys.exit(f"power: FAIL, {failures} ratio over its limit")
print("power: PASS")
