#!/usr/bin/env python3
import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="run the ECO revision's bench, one log to a run")
parser.add_argument("--command", required=True, help="simulator command, to which each run's plusargs are added")
parser.add_argument("--logs", required=True, type=pathlib.Path)
parser.add_argument("--base", action="store_true", help="also every run that design.json lists for the base")
parser.add_argument("--mutant", action="store_true", help="stop at the first run that fails, and fail if none does")
parser.add_argument("runs", nargs="*", help="plusargs of one run, such as '+test=eco_level'")
args = parser.parse_args()

runs = list(args.runs)
if args.base:
    runs += json.loads(pathlib.Path("design.json").read_text())["bench"]["plusargs"]
if not runs:
    sys.exit("bench: no runs given")

args.logs.mkdir(parents=True, exist_ok=True)
failed = []
for run in runs:
    name = run.replace("+", "").replace(" ", ",")
    log = args.logs / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(args.command) + shlex.split(run), stdout=out, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    bench_fail = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and not bench_fail and bool(lines) and lines[-1].strip() == "BENCH PASS"
    seconds = time.time() - start
    if passed:
        print(f"{name}: pass in {seconds:.0f} s")
        continue
    if not bench_fail:
        # a build error or a crash says nothing about the design
        sys.exit(f"{name}: exit {status} without a bench verdict, see {log}")
    print(f"{name}: {bench_fail[0]}")
    failed.append(name)
    if args.mutant:
        print(f"caught by {name}")
        sys.exit(0)

if args.mutant:
    sys.exit("survived every run")
if failed:
    sys.exit(f"{len(failed)} of {len(runs)} runs failed: {' '.join(failed)}")
print(f"all {len(runs)} runs pass")
