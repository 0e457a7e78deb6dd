#!/usr/bin/env python3
# ============================================================================
# g2_runs.py    Bench runs of speed grade 2 and their results
# ============================================================================

"""Runs are started from the project's root, as the sign-off bench check
starts them, with +period_ns of the first clock added last. A bad run
passes when it fails with its message."""

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def run(program, plusargs, extra, period, log):
    argv = [str(program), "+verilator+seed+1", *shlex.split(plusargs), *extra, f"+period_ns={period:g}"]
    start = time.monotonic()
    done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    seconds = time.monotonic() - start
    log.write_text(" ".join(argv) + "\n" + done.stdout)
    return done.returncode, done.stdout, seconds


def verdict(code, output):
    failure = re.search(r"^BENCH FAIL.*", output, re.M)
    if failure:
        return False, failure[0]
    if code or "BENCH PASS" not in output:
        last = [line for line in output.splitlines() if line.strip()][-1:] or ["no output"]
        return False, f"exit {code}, no BENCH PASS: {last[0][:160]}"
    return True, "BENCH PASS"


def main(argv=None):
    parser = argparse.ArgumentParser(description="bench runs of a design description")
    parser.add_argument("design", type=Path)
    parser.add_argument("program", type=Path, help="the built bench")
    parser.add_argument("logs", type=Path, help="folder of the run logs")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--extra", default="", help="plusargs added to every run, such as a random start")
    parser.add_argument("--fails", nargs="*", default=[], metavar="TEST=MESSAGE",
                        help="runs that must fail with their message, in place of the design's runs")
    args = parser.parse_args(argv)
    design = json.loads(args.design.read_text())
    period = design["clocks"][0]["period_ns"]
    if not args.program.exists():
        sys.exit(f"g2_runs: no bench at {args.program}")

    if args.fails:
        expected = dict(entry.split("=", 1) for entry in args.fails)
        runs = [f"+test={name}" for name in expected]
    else:
        expected = {}
        runs = design["bench"]["plusargs"]
    args.logs.mkdir(parents=True, exist_ok=True)

    def one(plusargs):
        name = re.match(r"\+test=(\S+)", plusargs)[1]
        log = args.logs / (name.replace("/", "_") + ".log")
        return (name, log, *run(args.program.resolve(), plusargs, shlex.split(args.extra), period, log))

    failed = 0
    total = 0.0
    started = time.monotonic()
    print(f"{'run':26s} {'result':6s} {'cpu s':>6s} {'sim us':>7s} {'watchdog us':>11s}  message")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, log, code, output, seconds in pool.map(one, runs):
            passed, text = verdict(code, output)
            cpu = re.search(r"^- Verilator: .*?cpu ([\d.]+) s", output, re.M)
            cpu = float(cpu[1]) if cpu else seconds
            total += cpu
            speed = re.search(r"walltime ([\d.]+) s; speed ([\d.]+) (ns|us|ms)/s", output)
            scale = {"ns": 1e-3, "us": 1.0, "ms": 1e3}
            simulated = (f"{float(speed[1]) * float(speed[2]) * scale[speed[3]]:7.0f}" if speed
                         else f"{'-':>7s}")
            watchdog = re.search(r"watchdog (\d+) us", output)
            if name in expected:
                ok = not passed and expected[name] in text
                text = text if ok else f"expected a failure with '{expected[name]}', got: {text}"
            else:
                ok = passed
            failed += not ok
            print(f"{name:26s} {'PASS' if ok else 'FAIL':6s} {cpu:6.1f} {simulated} {watchdog[1] if watchdog else '-':>11s}"
                  f"  {text[:150]}")
            for figure in re.findall(r"^FIGURE (line_cycles \d+)", output, re.M):
                print(f"{'':26s} FIGURE {figure}")
    print(f"g2_runs: {len(runs) - failed} of {len(runs)} runs as expected; cpu {total:.1f} s in all,"
          f" {time.monotonic() - started:.1f} s of wall time with {args.jobs} jobs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
