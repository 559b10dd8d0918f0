#!/usr/bin/env python3
# =============================================================================
# flat_timing.py : flat timing and boundary clock skew across levels
# =============================================================================

import argparse
import concurrent.futures
import glob
import hashlib
import os
import subprocess
import sys
import time

from verdict import Check

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_TCL = os.path.join(ROOT, "checks", "flat_timing.tcl")
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
SKEW_LIMIT_PS = 50.0
PATHS = ["dispatch", "credit", "result", "result_credit"]


# =============================================================================
# Sessions
# =============================================================================
def digest(paths, extra):
    total = hashlib.sha256(extra.encode())
    for path in paths:
        total.update(path.encode())
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                total.update(chunk)
    return total.hexdigest()[:16]


def read_session(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line.split())
    return lines


def session_done(path, stamp):
    if not os.path.exists(path):
        return False
    lines = read_session(path)
    return bool(lines) and lines[0] == ["stamp", stamp] and lines[-1] == ["end"]


def run_session(arguments, mode, sdcs, corner, stamp, threads):
    out = os.path.join(arguments.work, f"{mode}_{corner}.txt")
    if session_done(out, stamp):
        return out, None, 0.0, True
    environment = dict(os.environ,
                       FLAT_TOP=arguments.top, FLAT_BLOCK=arguments.block,
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_TOP_SPEF=arguments.top_spef,
                       FLAT_BLOCK_NETLIST=arguments.block_netlist, FLAT_BLOCK_SPEF=arguments.block_spef,
                       FLAT_SDC=" ".join(sdcs), FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_OUT=out, FLAT_STAMP=stamp)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = out[:-4] + ".log"
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads),
                                     "-exit", SESSION_TCL],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return out, f"timed out after {arguments.timeout} s, see {log}", time.time() - started, False
        except OSError as error:
            return out, f"sta did not start: {error}", 0.0, False
    seconds = time.time() - started
    if result.returncode != 0:
        return out, f"sta exit code {result.returncode}, see {log}", seconds, False
    if not session_done(out, stamp):
        return out, f"sta wrote no complete result, see {log}", seconds, False
    return out, None, seconds, False


def parse_session(path):
    figures = {}
    insertion = {}
    pins = {}
    pairs = []
    examples = []
    references = []
    for fields in read_session(path):
        key = fields[0]
        if key == "unannotated_example":
            examples.append(fields[2])
        elif key == "reference":
            references.append((fields[1], fields[2]))
        elif key == "insertion":
            group, count, low, mean, high = fields[1:]
            insertion[group] = (int(count), float(low), float(mean), float(high))
        elif key == "pins":
            pins[(fields[1], fields[2])] = int(fields[3])
        elif key == "pair":
            path, slice_name, launch, capture, launch_ps, capture_ps = fields[1:]
            known = launch_ps != "-" and capture_ps != "-"
            pairs.append((path, slice_name, launch, capture,
                          float(launch_ps) if known else None, float(capture_ps) if known else None))
        elif len(fields) == 2 and key not in ("stamp", "session"):
            figures[key] = float(fields[1])
    figures["examples"] = examples
    figures["references"] = references
    return figures, insertion, pins, pairs


# =============================================================================
# Judgement
# =============================================================================
def judge_timing(check, name, figures):
    endpoints = int(figures.get("endpoints", 0))
    if endpoints == 0:
        check.item(f"timed/{name}", False, "no timed endpoint")
        return
    for kind in ("setup", "hold"):
        wns = figures[f"{kind}_wns_ps"]
        failing = int(figures[f"{kind}_failing"])
        check.item(f"{kind}/{name}", wns >= 0 and failing == 0,
                   f"WNS {wns:+.1f} ps, TNS {figures[f'{kind}_tns_ps']:.1f} ps, "
                   f"{failing} of {endpoints} endpoints failing")
    unannotated = int(figures["unannotated"])
    partial = int(figures["partial"])
    text = f"{unannotated} loaded drivers without parasitics, {partial} partly annotated"
    if figures["examples"]:
        text += f" ({' '.join(figures['examples'][:3])} ...)"
    check.item(f"parasitics/{name}", unannotated == 0 and partial == 0, text)
    check.note(f"{int(figures['unloaded'])} drivers of nets without a load are left out")


def judge_skew(check, name, insertion, pins, pairs, limit):
    groups = sorted(insertion)
    if "top" not in insertion or len(groups) < 2:
        check.item(f"insertion/{name}", False, f"clock arrivals found for {', '.join(groups) or 'no register'}")
    for group in groups:
        count, low, mean, high = insertion[group]
        check.note(f"insertion {name} {group:<8} mean {mean:6.1f} ps, {low:6.1f} to {high:6.1f} ps "
                   f"over {count} registers")

    for path in PATHS:
        chosen = [pair for pair in pairs if pair[0] == path]
        unknown = [pair for pair in chosen if pair[4] is None]
        known = [pair for pair in chosen if pair[4] is not None]
        slices = sorted({slice_name for kind, slice_name in pins})
        if not known:
            check.item(f"skew/{name}/{path}", False,
                       f"no boundary path found at {len(slices)} slices")
            continue
        missing = [slice_name for slice_name in slices if not any(pair[1] == slice_name for pair in known)]
        worst = max(known, key=lambda pair: abs(pair[5] - pair[4]))
        skew = worst[5] - worst[4]
        text = (f"worst {skew:+.1f} ps over {len(known)} pairs (limit {limit:.0f}), {worst[1]}: "
                f"{worst[2]} at {worst[4]:.1f} to {worst[3]} at {worst[5]:.1f}")
        if unknown:
            text += f", {len(unknown)} pairs without a clock arrival"
        if missing:
            text += f", no path at {' '.join(missing)}"
        check.item(f"skew/{name}/{path}", abs(skew) <= limit and not unknown and not missing, text)
        by_slice = []
        for slice_name in slices:
            own = [pair[5] - pair[4] for pair in known if pair[1] == slice_name]
            if own:
                by_slice.append(f"{slice_name} {min(own):+.1f} to {max(own):+.1f}")
        check.note(f"skew {name} {path}: " + ", ".join(by_slice) + " ps")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rls_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block", default="rls_slice")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--mode", action="append", default=[],
                        help="NAME=SDC[,SDC...]; default: func and shift from constraints/TOP.NAME.sdc")
    parser.add_argument("--corner", action="append", choices=CORNERS, default=[])
    parser.add_argument("--judge", choices=["timing", "skew", "all"], default="all")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds a session")
    arguments = parser.parse_args()

    title = {"timing": "flat timing", "skew": "boundary skew", "all": "flat timing and boundary skew"}
    print("=" * 78)
    print(f"{title[arguments.judge]}: {arguments.top} with every {arguments.block} flat")
    print("=" * 78)
    check = Check(28)

    # Inputs
    modes = []
    for entry in arguments.mode or [f"{mode}=constraints/{arguments.top}.{mode}.sdc" for mode in MODES]:
        name, _, files = entry.partition("=")
        modes.append((name, [os.path.abspath(path) for path in files.split(",")]))
    corners = arguments.corner or CORNERS
    inputs = {"top netlist": arguments.top_netlist, "top SPEF": arguments.top_spef,
              "block netlist": arguments.block_netlist, "block SPEF": arguments.block_spef}
    inputs.update({f"{name} SDC": path for name, files in modes for path in files})
    absent = [f"{label} {path}" for label, path in inputs.items() if not os.path.isfile(path)]
    check.item("inputs", not absent, "missing: " + ", ".join(absent) if absent else
               f"{arguments.top_netlist}, {arguments.block_netlist} and their SPEF")
    if absent:
        return finish(check, arguments.judge)
    check.note("the SRAMs have typical views only, read at every corner with the SDC's derate, "
               "so their paths are estimates")
    for name in ("top_netlist", "top_spef", "block_netlist", "block_spef"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    # Sessions, one corner each
    scripts = sorted(glob.glob(os.path.join(ROOT, "constraints", "*.sdc")) +
                     glob.glob(os.path.join(ROOT, "flow", "*", "setup.tcl")) +
                     [SESSION_TCL, os.path.join(ROOT, "flow", "common", "kit.tcl")])
    design = [arguments.top_netlist, arguments.top_spef, arguments.block_netlist, arguments.block_spef]
    jobs = max(1, arguments.jobs)
    threads = max(1, arguments.threads // jobs)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for name, sdcs in modes:
            for corner in corners:
                stamp = digest(design + scripts + sdcs, f"{name} {corner}")
                futures[pool.submit(run_session, arguments, name, sdcs, corner, stamp, threads)] = (name, corner)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    for name, _ in modes:
        for corner in corners:
            out, fault, seconds, reused = results[(name, corner)]
            label = f"{name}/{corner}"
            if fault:
                check.item(f"session/{label}", False, fault)
                continue
            check.note(f"session {label} " + ("reused from " + out if reused else f"took {seconds:.0f} s"))
            figures, insertion, pins, pairs = parse_session(out)
            for clock, pin in figures["references"]:
                check.note(f"port budgets {label} {clock} from {pin} (mean of the top's own registers)")
            if arguments.judge in ("timing", "all"):
                judge_timing(check, label, figures)
            if arguments.judge in ("skew", "all"):
                judge_skew(check, label, insertion, pins, pairs, arguments.skew_limit)
    return finish(check, arguments.judge)


def finish(check, judge):
    print("-" * 78)
    plural = "miss" if check.misses == 1 else "misses"
    verdict = {"timing": "FLAT TIMING", "skew": "BOUNDARY SKEW", "all": "FLAT TIMING AND SKEW"}[judge]
    print(f"{verdict} PASS" if check.misses == 0 else f"{verdict} FAIL ({check.misses} {plural})")
    return 0 if check.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
