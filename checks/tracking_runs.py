#!/usr/bin/env python3
# =============================================================================
# tracking_runs.py : tracking runs of the top bench
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

from verdict import Check

ICG_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = "rls_top_tb"


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return f"did not start ({error})"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def build(work, timeout):
    with open("designs/rls_top.json") as handle:
        design = json.load(handle)
    models = sorted(os.path.join("rtl", "models", name)
                    for name in os.listdir(os.path.join("rtl", "models")) if name.endswith(".v"))
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), ICG_MODEL)
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", BENCH, "-Mdir", os.path.join(work, "obj")]
    command += models + [kit] + design["files"] + design["bench"]["files"]
    return run(command, os.path.join(work, "build.log"), timeout)


# A run passes only on BENCH PASS, after every result matched the model bit
# for bit and every window of the case met its limits.
def judge(name, log):
    with open(log) as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    matched = any(re.match(rf"case {name}: \d+ results matched", line) for line in lines)
    figures = [line for line in lines if line.startswith("tracking ")]
    if failures:
        return False, failures[0].split(" (test")[0], figures
    if not any(line.startswith("BENCH PASS") for line in lines):
        return False, "no BENCH PASS or BENCH FAIL line", figures
    if not matched or not figures:
        return False, "BENCH PASS without the matched results or the tracking figures", figures
    over = [line for line in figures if line.endswith(", over")]
    if over:
        return False, f"BENCH PASS with {len(over)} windows over the limits", figures
    return True, "BENCH PASS, every window within the limits", figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", help="case names after top_tracking_")
    parser.add_argument("--work", default="build/ci/tracking")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--period-ns", default="1.0")
    parser.add_argument("--logs", help="judge the bench logs in this folder instead of running")
    arguments = parser.parse_args()

    print("=" * 78)
    print(f"tracking runs of the top bench: {', '.join(arguments.cases)}")
    print("=" * 78)
    os.makedirs(arguments.work, exist_ok=True)
    check = Check(width=20)

    fault = None if arguments.logs else build(arguments.work, arguments.timeout)
    if fault:
        check.item("build", False, f"Verilator {fault}, see {arguments.work}/build.log")
        print("TRACKING RUNS FAIL (build)")
        return 1

    for case in arguments.cases:
        name = f"tracking_{case}"
        log = os.path.join(arguments.logs or arguments.work, f"{name}.log")
        started = time.monotonic()
        fault = None
        if not arguments.logs:
            fault = run([os.path.join(arguments.work, "obj", f"V{BENCH}"), f"+test={name}",
                         f"+period_ns={arguments.period_ns}"], log, arguments.timeout)
        elif not os.path.isfile(log):
            fault = "log missing"
        seconds = time.monotonic() - started
        if fault:
            check.item(case, False, f"bench {fault}, see {log}")
            continue
        passed, text, figures = judge(name, log)
        for line in figures:
            check.note(f"{case}: {line}")
        check.item(case, passed, f"{text} ({seconds:.0f} s)")

    print("-" * 78)
    plural = "miss" if check.misses == 1 else "misses"
    print("TRACKING RUNS PASS" if check.misses == 0 else f"TRACKING RUNS FAIL ({check.misses} {plural})")
    return 0 if check.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
