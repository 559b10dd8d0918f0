#!/usr/bin/env python3
# =============================================================================
# channels.py : slice channel widths and strip aspect
# =============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Prints the die and every block instance, in database units
BOXES_TCL = """read_db {database}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "UNITS [$block getDbUnitsPerMicron]"
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master isBlock]}} {{
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
"""


def read_settings(block, array):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh", "flow/common/settings.tcl", block, array], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"settings of {block}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value
    return settings


def read_boxes(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(BOXES_TCL.format(database=os.path.abspath(path)))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise RuntimeError(f"openroad exit code {result.returncode}")
    units = None
    die = None
    macros = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["UNITS"]:
            units = int(fields[1])
        elif fields[:1] == ["DIE"]:
            die = [int(value) for value in fields[1:5]]
        elif fields[:1] == ["MACRO"]:
            macros.append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
    if units is None or die is None:
        raise RuntimeError("openroad printed no die area")
    return units, die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the top's database (.odb)")
    parser.add_argument("--block", default="rls_top", help="level whose flow settings apply")
    arguments = parser.parse_args()

    print("=" * 78)
    print(f"channels: {arguments.database}")
    print("=" * 78)
    misses = 0

    def item(name, passed, text):
        nonlocal misses
        misses += not passed
        print(f"{'pass' if passed else 'FAIL'}  {name:<16} {text}")

    try:
        settings = read_settings(arguments.block, "floorplan")
        names = settings["floorplan(slices)"].split()
        west_um = float(settings["floorplan(west_channel_um)"])
        channel_um = float(settings["floorplan(channel_um)"])
        channel_max_um = float(settings["floorplan(channel_max_um)"])
        aspect_max = float(settings["floorplan(aspect)"])
        if not os.path.isfile(arguments.database):
            raise OSError(f"{arguments.database} is missing")
        units, die, macros = read_boxes(arguments.database)
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        item("read", False, str(error))
        return finish(misses)

    def um(value):
        return value / units

    # Slices by the names of the settings
    slices = []
    for name in names:
        found = [macro for macro in macros if macro[0] == name or macro[0].endswith("/" + name)]
        if len(found) != 1:
            item("slices", False, f"{len(found)} block instances named {name}")
            continue
        slices.append(found[0])
    if len(slices) != len(names):
        return finish(misses)
    slices.sort(key=lambda macro: -macro[2][1])
    order = " ".join(macro[0] for macro in slices)
    print(f"note  slices from north to south: {order}")

    # Strip
    width = die[2] - die[0]
    height = die[3] - die[1]
    long_side = max(width, height)
    short_side = min(width, height)
    item("aspect", long_side <= aspect_max * short_side,
         f"{um(width):.3f} x {um(height):.3f} um, {long_side / short_side:.4f}:1 (at most {aspect_max:g}:1)")

    # Channels between neighbouring slices
    for upper, lower in zip(slices, slices[1:]):
        gap = upper[2][1] - lower[2][3]
        passed = channel_um * units <= gap <= channel_max_um * units
        item("channel", passed, f"{upper[0]} to {lower[0]}: {um(gap):.3f} um "
             f"(set {channel_um:g}, at most {channel_max_um:g})")

    # West channel and east edge
    for macro in slices:
        gap = macro[2][0] - die[0]
        item("west channel", gap >= west_um * units,
             f"die edge to {macro[0]}: {um(gap):.3f} um (set {west_um:g})")
    east = min(die[2] - macro[2][2] for macro in slices)
    print(f"note  the slices come within {um(east):.3f} um of the east edge, which has no channel")

    # Caps, for the record
    others = [macro for macro in macros if macro not in slices]
    above = [macro[2][1] for macro in others if macro[2][1] >= slices[0][2][3]]
    below = [macro[2][3] for macro in others if macro[2][3] <= slices[-1][2][1]]
    if above:
        print(f"note  {um(min(above) - slices[0][2][3]):.3f} um from {slices[0][0]} to the nearest macro above")
    if below:
        print(f"note  {um(slices[-1][2][1] - max(below)):.3f} um from {slices[-1][0]} to the nearest macro below")
    return finish(misses)


def finish(misses):
    print("-" * 78)
    plural = "miss" if misses == 1 else "misses"
    print("CHANNELS PASS" if misses == 0 else f"CHANNELS FAIL ({misses} {plural})")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
