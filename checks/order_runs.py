#!/usr/bin/env python3
# =============================================================================
# order_runs.py : refresh cycles of the top bench by request order
# =============================================================================

import argparse
import os
import re
import sys

from tracking_runs import BENCH, build, run

SEEDS = range(1, 41)
FEW_SEEDS = range(1, 5)


# The seed also sets the phase of srs_clk against core_clk.
def runs():
    for seed in SEEDS:
        yield "workload", "ascending", seed
    for seed in SEEDS:
        yield "workload", "random", seed
    for seed in FEW_SEEDS:
        yield "workload", "slice", seed
    for seed in FEW_SEEDS:
        yield "one_state", "ascending", seed


# Every figure line must be there after BENCH PASS, or the run fails.
def figures(log):
    with open(log) as handle:
        text = handle.read()
    lines = text.splitlines()
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure or not any(line.startswith("BENCH PASS") for line in lines):
        return None, failure or "no BENCH PASS"
    idle = re.search(r"^order \w+, seed -?\d+: round 0 ends (\d+) cycles after its first request", text, re.M)
    steady = re.search(r"^order \w+, seed -?\d+: steady rounds (\d+) to (\d+) take (\d+) to (\d+) cycles",
                       text, re.M)
    rounds = [int(gap) for gap in re.findall(r"^order \w+: round \d+ of \d+ states?, .*, (\d+) cycles after round",
                                             text, re.M)]
    if not idle or not steady or not rounds:
        return None, "figure lines missing"
    return (int(idle.group(1)), int(steady.group(3)), int(steady.group(4)), rounds), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/orders")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--period-ns", default="1.0")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    fault = build(arguments.work, arguments.timeout)
    if fault:
        print(f"ORDER RUNS FAIL: Verilator {fault}, see {arguments.work}/build.log")
        return 1

    print(f"{'case':<10} {'order':<10} {'seed':>4}  {'round 0':>7}  {'steady':>13}  rounds 1 and on")
    failed = 0
    ranges = {}
    for case, order, seed in runs():
        log = os.path.join(arguments.work, f"{case}_{order}_{seed}.log")
        fault = run([os.path.join(arguments.work, "obj", f"V{BENCH}"), f"+test={case}", f"+order={order}",
                     f"+seed={seed}", f"+period_ns={arguments.period_ns}"], log, arguments.timeout)
        found, reason = (None, f"bench {fault}") if fault else figures(log)
        if not found:
            print(f"{case:<10} {order:<10} {seed:>4}  FAIL: {reason}, see {log}")
            failed += 1
            continue
        idle, fastest, slowest, rounds = found
        ranges.setdefault((case, order), []).append((idle, fastest, slowest))
        shown = " ".join(str(gap) for gap in rounds[:5]) + (" ..." if len(rounds) > 5 else "")
        print(f"{case:<10} {order:<10} {seed:>4}  {idle:>7}  {fastest:>6} {slowest:>6}  {shown}")

    print("-" * 78)
    for (case, order), figures_of in ranges.items():
        idles = [idle for idle, _, _ in figures_of]
        seeds = f"{len(figures_of)} seed{'s' if len(figures_of) > 1 else ''}"
        print(f"{case} {order}, {seeds}: round 0 {min(idles)} to {max(idles)}, "
              f"steady rounds {min(low for _, low, _ in figures_of)} to {max(high for _, _, high in figures_of)}")
    print("ORDER RUNS FAIL" if failed else "ORDER RUNS DONE")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
