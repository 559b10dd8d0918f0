#!/usr/bin/env python3
# =============================================================================
# ir_levels.py : static IR drop of the slice and top summed
# =============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib

from verdict import Check

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOTAL_LIMIT_PCT = 2.0
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V", re.M)


def read_settings(block, array):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh", "flow/common/settings.tcl", block, array], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"settings of {block}: {result.stderr.strip()}")
    return dict(line.partition(" ")[::2] for line in result.stdout.splitlines())


def share_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return float(limits["limits"]["ir_drop_pct"])


# =============================================================================
# Reports of one run
# =============================================================================
class Level:
    """The ir reports of one sign-off run: nominal volts and node voltages by net."""

    def __init__(self, name, folder, nets):
        self.name = name
        self.folder = folder
        self.nominal = {}
        self.voltages = {}
        for net in nets:
            log = os.path.join(folder, "ir", f"{net}.log")
            table = os.path.join(folder, "ir", f"{net}.voltage.csv")
            with open(log) as handle:
                found = SUPPLY.search(handle.read())
            if not found:
                raise ValueError(f"{log} gives no supply voltage")
            self.nominal[net] = float(found.group(1))
            self.voltages[net] = read_voltages(table)
        self.supply = max(self.nominal.values())
        if self.supply <= 0:
            raise ValueError(f"{folder}/ir gives no positive supply")

    def drops(self, net):
        """(drop in V, instance, x, y) for every node of the net."""
        nominal = self.nominal[net]
        for instance, x, y, volts in self.voltages[net]:
            yield abs(nominal - volts), instance, x, y

    def worst(self, net, instances=None):
        chosen = [drop for drop in self.drops(net) if instances is None or drop[1] in instances]
        return max(chosen) if chosen else None

    def percent(self, volts):
        return 100.0 * volts / self.supply


def read_voltages(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or "Voltage" not in header[-1]:
            raise ValueError(f"{path} has no voltage column")
        for fields in reader:
            rows.append((fields[0].replace("\\", ""), float(fields[3]), float(fields[4]), float(fields[5])))
    if not rows:
        raise ValueError(f"{path} holds no node")
    return rows


def where(drop):
    return f"{drop[1]} ({drop[2]:.3f}, {drop[3]:.3f})"


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", default="rls_slice")
    parser.add_argument("--top", default="rls_top")
    parser.add_argument("--block-run", required=True, help="sign-off output folder of the block")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--limit", type=float, default=TOTAL_LIMIT_PCT, help="percent of the supply, both levels")
    arguments = parser.parse_args()

    print("=" * 78)
    print(f"ir levels: {arguments.block} in {arguments.top}, at most {arguments.limit:g}% a rail in all")
    print("=" * 78)
    check = Check(22)

    # Settings, limits and reports
    levels = {}
    try:
        block_limit = share_limit(os.path.join(ROOT, "signoff", f"{arguments.block}.limits.toml"))
        top_limit = share_limit(os.path.join(ROOT, "signoff", f"{arguments.top}.limits.toml"))
        nets = read_settings(arguments.block, "design")["design(supply)"].split()
        top_nets = read_settings(arguments.top, "design")["design(supply)"].split()
        instances = set(read_settings(arguments.top, "floorplan")["floorplan(slices)"].split())
    except (OSError, RuntimeError, KeyError, ValueError, tomllib.TOMLDecodeError,
            subprocess.TimeoutExpired) as error:
        check.item("settings", False, str(error))
        return finish(check)
    for role, name, folder, level_nets in (("block", arguments.block, arguments.block_run, nets),
                                          ("top", arguments.top, arguments.top_run, top_nets)):
        try:
            levels[role] = Level(name, folder, level_nets)
        except (OSError, ValueError, IndexError, StopIteration) as error:
            check.item(f"reports/{name}", False, str(error))
    if len(levels) < 2:
        return finish(check)
    block, top = levels["block"], levels["top"]
    if abs(block.supply - top.supply) > 1e-6:
        check.note(f"supplies differ: {block.supply:g} V in {block.name}, {top.supply:g} V in {top.name}")

    # Each level's share, then the sum at the slice pins
    for net in nets:
        if net not in top.nominal:
            check.item(f"sum/{net}", False, f"{top.name} has no {net} report")
            continue
        own = block.worst(net)
        own_pct = block.percent(own[0])
        check.item(f"{block.name}/{net}", own_pct <= block_limit,
                   f"{own_pct:.3f}% (at most {block_limit:g}), {1000 * own[0]:.2f} mV at {where(own)}")

        whole = top.worst(net)
        whole_pct = top.percent(whole[0])
        check.item(f"{top.name}/{net}", whole_pct <= top_limit,
                   f"{whole_pct:.3f}% (at most {top_limit:g}), {1000 * whole[0]:.2f} mV at {where(whole)}")

        at_pins = top.worst(net, instances)
        if at_pins is None:
            at_pins = whole
            basis = f"the top's worst drop, since its {net} report has no node of {' '.join(sorted(instances))}"
        else:
            basis = f"the top's worst drop at a slice pin, {where(at_pins)}"
        pins_pct = top.percent(at_pins[0])
        total = own_pct + pins_pct
        check.item(f"sum/{net}", total <= arguments.limit,
                   f"{total:.3f}% (at most {arguments.limit:g}): {own_pct:.3f} in {block.name} "
                   f"and {pins_pct:.3f}, {basis}")
    return finish(check)


def finish(check):
    print("-" * 78)
    plural = "miss" if check.misses == 1 else "misses"
    print("IR LEVELS PASS" if check.misses == 0 else f"IR LEVELS FAIL ({check.misses} {plural})")
    return 0 if check.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
