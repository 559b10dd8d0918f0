# =============================================================================
# check_floorplan.py : holds a placed block to its floorplan and scan settings
# =============================================================================
# Run by OpenROAD's Python: openroad -python -exit flow/check_floorplan.py
# with FLOW_BLOCK, FLOW_BUILD and FLOW_STAGE set (FLOW_CHECK_DB overrides the
# stage's database). Prints one line an item and exits 1 on any miss.

import fnmatch
import os
import subprocess
import sys
from collections import defaultdict

import odb

STAGES = ["floorplan", "global", "place", "cts", "route", "final"]
TAP_REACH_UM = 30.0
LEGAL_ORIENTATIONS = {"R0", "MY"}


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, text):
        if passed is None:
            verdict = "n/a "
        elif passed:
            verdict = "pass"
        else:
            verdict = "FAIL"
            self.misses += 1
        print(f"{verdict}  {name:<22} {text}")


def read_settings(block, arrays):
    output = subprocess.run(
        ["tclsh", "flow/common/settings.tcl", block] + arrays,
        check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value
    return settings


def um(value, dbu):
    return value / dbu


def is_physical_only(master):
    name = master.getName()
    return master.isFiller() or name.startswith("FILLER") or name.startswith("DECAP")


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP",) or master.getType().startswith("ENDCAP") \
        or master.getName().startswith("TAPCELL")


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]) > 0) and (min(a[3], b[3]) - max(a[1], b[1]) > 0)


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
def check_utilization(check, block, settings, stage, dbu):
    core = box_tuple(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = box_tuple(inst.getBBox())
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master.isBlock():
            macro_area += area
        elif not is_physical_only(master):
            cell_area += area
    free = core_area - macro_area
    if free <= 0:
        check.item("utilization", False, "no free core area")
        return
    percent = 100.0 * cell_area / free
    target = float(settings["floorplan(util_target)"])
    tolerance = float(settings["floorplan(util_tolerance)"])
    text = (f"{percent:.1f}% ({um(cell_area, dbu * dbu):.0f} um2 of cells over "
            f"{um(free, dbu * dbu):.0f} um2 of core less SRAMs), target {target:.0f} +- {tolerance:.0f}")
    if stage in ("route", "final"):
        check.item("utilization", abs(percent - target) <= tolerance, text)
    elif stage in ("global", "place"):
        placed = float(settings["check(util_placed)"])
        placed_tolerance = float(settings["check(util_placed_tolerance)"])
        text = (f"{percent:.1f}% ({um(cell_area, dbu * dbu):.0f} um2 of cells over "
                f"{um(free, dbu * dbu):.0f} um2 of core less SRAMs), placement figure "
                f"{placed:.1f} +- {placed_tolerance:.1f} for {target:.0f} +- {tolerance:.0f} routed")
        check.item("utilization", abs(percent - placed) <= placed_tolerance, text)
    else:
        check.item("utilization", None, text + " on the routed block")


# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------
def macro_role(inst, roles):
    matches = [role for role in roles if role in inst.getName()]
    return matches[0] if len(matches) == 1 else None


def check_macros(check, block, tech, settings, dbu):
    core = box_tuple(block.getCoreArea())
    grid = tech.getManufacturingGrid()
    orient_setting = settings["floorplan(orient)"].split()
    expected = dict(zip(orient_setting[0::2], orient_setting[1::2]))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != len(expected):
        check.item("macros", False, f"{len(macros)} macros, {len(expected)} expected")
    roles_seen = set()
    for inst in macros:
        name = inst.getName()
        box = box_tuple(inst.getBBox())
        role = macro_role(inst, expected)
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        if role is None:
            check.item("macro orientation", False, f"{name}: no single role matches")
            continue
        roles_seen.add(role)
        check.item("macro orientation", orient == expected[role] and orient in LEGAL_ORIENTATIONS,
                   f"{name} {orient}, {expected[role]} set")
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        check.item("macro inside core", inside,
                   f"{name} at ({um(box[0], dbu):.3f}, {um(box[1], dbu):.3f}) "
                   f"to ({um(box[2], dbu):.3f}, {um(box[3], dbu):.3f})")
        x, y = inst.getLocation()
        check.item("macro grid", x % grid == 0 and y % grid == 0 and status in ("FIRM", "LOCKED"),
                   f"{name} origin on the {um(grid, dbu):.3f} um grid, status {status}")
        for other in macros:
            if other.getName() > name and overlap(box, box_tuple(other.getBBox())):
                check.item("macro overlap", False, f"{name} overlaps {other.getName()}")
    for role in expected:
        if role not in roles_seen:
            check.item("macros", False, f"no macro for {role}")
    return macros


def pin_edge(inst):
    """Edge of the macro's signal pins, from their shapes."""
    box = box_tuple(inst.getBBox())
    sides = defaultdict(int)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distances = {
            "west": pin.xMin() - box[0], "east": box[2] - pin.xMax(),
            "south": pin.yMin() - box[1], "north": box[3] - pin.yMax(),
        }
        sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get) if sides else None


def check_keepouts(check, block, settings, macros, dbu, legal):
    halo = round(float(settings["floorplan(halo_um)"]) * dbu)
    pin_rows = round(float(settings["floorplan(pin_rows_um)"]) * dbu)
    core = box_tuple(block.getCoreArea())
    rows = [box_tuple(row.getBBox()) for row in block.getRows()]
    macro_boxes = [box_tuple(inst.getBBox()) for inst in macros]
    for inst, box in zip(macros, macro_boxes):
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if legal:
            intruders = [cell.getName() for cell in block.getInsts()
                         if not cell.getMaster().isBlock() and cell.isPlaced()
                         and overlap(keepout, box_tuple(cell.getBBox()))]
            check.item("keep-out", not intruders,
                       f"{inst.getName()} halo {um(halo, dbu):.1f} um, {len(intruders)} cells inside"
                       + (f" ({intruders[0]} ...)" if intruders else ""))
        else:
            check.item("keep-out", None, f"{inst.getName()}: cells are legalized in placement")

        edge = pin_edge(inst)
        if edge == "east":
            strip = (box[2] + halo, box[1], box[2] + halo + pin_rows, box[3])
        elif edge == "west":
            strip = (box[0] - halo - pin_rows, box[1], box[0] - halo, box[3])
        else:
            check.item("pin-edge rows", False, f"{inst.getName()} has its pins on the {edge} edge")
            continue
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        covered = 0
        for row in rows:
            width = min(row[2], strip[2]) - max(row[0], strip[0])
            height = min(row[3], strip[3]) - max(row[1], strip[1])
            if width > 0 and height > 0:
                covered += width * height
        blocked = any(overlap(strip, other) for other in macro_boxes if other != box)
        inside = strip[0] >= core[0] and strip[2] <= core[2]
        share = 100.0 * covered / strip_area
        check.item("pin-edge rows", inside and not blocked and share >= 95.0,
                   f"{inst.getName()} pins {edge}, {um(pin_rows, dbu):.0f} um beside them "
                   f"{share:.0f}% rows" + (", blocked by a macro" if blocked else "")
                   + ("" if inside else ", outside the core"))


# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
def check_taps(check, block, dbu, legal):
    reach = TAP_REACH_UM * dbu
    if not legal:
        check.item("taps", None, "cells stand on rows from placement on")
        return
    taps_by_row = defaultdict(list)
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_tuple(inst.getBBox())
        if is_tap(master):
            taps_by_row[box[1]].append((box[0] + box[2]) / 2)
        elif not is_physical_only(master):
            cells.append((inst.getName(), box))
    if not taps_by_row:
        check.item("taps", False, "no tap cells")
        return
    height = block.getRows()[0].getSite().getHeight()

    def nearest(row_y, x):
        return min((abs(x - tap) for tap in taps_by_row.get(row_y, [])), default=float("inf"))

    far = []
    for name, box in cells:
        x = (box[0] + box[2]) / 2
        own = nearest(box[1], x)
        below = min(own, nearest(box[1] - height, x))
        above = min(own, nearest(box[1] + height, x))
        if below > reach or above > reach:
            far.append(name)
    check.item("taps", not far,
               f"{len(cells)} cells, {len(far)} beyond {TAP_REACH_UM:.0f} um of a tap on either well"
               + (f" ({far[0]} ...)" if far else ""))


# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------
def port_groups(block, names):
    ports = []
    for name in names:
        bits = []
        for bterm in block.getBTerms():
            port = bterm.getName()
            if port == name:
                bits.append((-1, bterm))
            elif port.startswith(name + "[") and port[len(name) + 1:-1].isdigit():
                bits.append((int(port[len(name) + 1:-1]), bterm))
        ports.extend(bterm for _, bterm in sorted(bits, key=lambda bit: bit[0]))
    return ports


def check_pins(check, block, settings, dbu):
    die = box_tuple(block.getDieArea())
    placed = set()
    for edge in ("north", "south", "west"):
        names = settings[f"floorplan(pins_{edge})"].split()
        layer = settings[f"floorplan(layer_{edge})"]
        ports = port_groups(block, names)
        wrong = []
        positions = []
        for bterm in ports:
            placed.add(bterm.getName())
            pins = bterm.getBPins()
            if len(pins) != 1 or not pins[0].getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
                wrong.append(bterm.getName())
                continue
            boxes = pins[0].getBoxes()
            box = box_tuple(pins[0].getBBox())
            on_edge = {"north": box[3] == die[3], "south": box[1] == die[1],
                       "west": box[0] == die[0]}[edge]
            on_layer = all(shape.getTechLayer().getName() == layer for shape in boxes)
            if not (on_edge and on_layer):
                wrong.append(bterm.getName())
            positions.append((box[0] + box[2]) / 2 if edge != "west" else -(box[1] + box[3]) / 2)
        ordered = all(a < b for a, b in zip(positions, positions[1:]))
        check.item("pin side", not wrong and bool(ports),
                   f"{edge}: {len(ports)} pins on {layer}" + (f", misplaced {wrong[:3]}" if wrong else ""))
        check.item("pin order", ordered, f"{edge}: bit order "
                   + ("west to east" if edge != "west" else "north to south"))

    supply_layer = settings["floorplan(supply_layer)"]
    others = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check.item("supply pins", layers == {supply_layer},
                       f"{bterm.getName()} pins on {', '.join(sorted(layers)) or 'nothing'}")
        elif bterm.getName() not in placed:
            others.append(bterm.getName())
    check.item("pin side", not others, f"{len(others)} signal ports outside the edge settings"
               + (f" ({others[:3]})" if others else ""))


def check_layers(check, block, tech, settings, stage):
    top = tech.findLayer(settings["route(max_layer)"]).getRoutingLevel()
    above = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getRoutingLevel() > top:
                    above.add(net.getName())
        if stage in ("route", "final") and net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(net.getName())
                    break
    scope = "pins, grid and signal wires" if stage in ("route", "final") else "pins and grid"
    check.item("routing layers", not above,
               f"{scope} up to {settings['route(max_layer)']}" + (f", above it: {sorted(above)[:3]}" if above else ""))


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB")) and inst.findITerm("A") is not None


def loads_through_buffers(net):
    """Input pins and ports reached from a net through buffers."""
    pins, ports, seen, todo = [], [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        todo.append(out.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def check_scan(check, block, settings, stage):
    swap = settings["scan(swap)"].split()
    plain = set(swap[0::2])
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SI") is not None]
    left = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().getName().split("_")[0] in plain]
    check.item("scan flops", bool(flops) and not left,
               f"{len(flops)} scan flops, {len(left)} plain flops left" + (f" ({left[0]} ...)" if left else ""))

    scan_en = block.findBTerm("scan_en")
    enable_pins, _ = loads_through_buffers(scan_en.getNet() if scan_en else None)
    enabled = {iterm.getInst().getName() for iterm in enable_pins if iterm.getMTerm().getName() == "SE"}
    loose = [inst.getName() for inst in flops if inst.getName() not in enabled]
    check.item("scan enable", not loose, f"{len(flops) - len(loose)} of {len(flops)} SE pins on scan_en")

    chains = int(settings["scan(chains)"])
    if STAGES.index(stage) < STAGES.index("global"):
        check.item("scan chains", None, f"{chains} chains are stitched after global placement")
        return
    patterns = settings["scan(no_chain_end)"].split()
    on_chain = set()
    for chain in range(chains):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        net = scan_in.getNet() if scan_in else None
        length, fault, last = 0, None, None
        while fault is None:
            pins, ports = loads_through_buffers(net)
            next_pins = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI"]
            if ports and not next_pins:
                names = [port.getName() for port in ports]
                if names != [f"scan_out[{chain}]"]:
                    fault = f"ends on {names}"
                break
            if len(next_pins) != 1 or ports:
                fault = f"after {length} flops the chain reaches {len(next_pins)} scan inputs and {len(ports)} ports"
                break
            last = next_pins[0].getInst()
            if last.getName() in on_chain:
                fault = f"{last.getName()} is on the chain twice"
                break
            on_chain.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        if last is not None and fault is None:
            if any(fnmatch.fnmatch(last.getName(), pattern) for pattern in patterns):
                fault = f"ends on synchronizer stage {last.getName()}"
        check.item("scan chain", fault is None and length > 0,
                   f"scan_in[{chain}] to scan_out[{chain}]: {length} flops" + (f", {fault}" if fault else ""))
    missing = len(flops) - len(on_chain)
    check.item("scan chains", missing == 0, f"{chains} chains hold {len(on_chain)} of {len(flops)} scan flops")


# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
def check_vt(check, block, settings):
    limit = float(settings["design(slvt_max_pct)"])
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical_only(inst.getMaster())
             and not is_tap(inst.getMaster())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    check.item("slvt share", share <= limit, f"{share:.1f}% of {len(cells)} cells, limit {limit:.0f}%")


def main():
    block_name = os.environ["FLOW_BLOCK"]
    stage = os.environ["FLOW_STAGE"]
    if stage not in STAGES:
        print(f"check: unknown stage {stage}")
        sys.exit(1)
    path = os.environ.get("FLOW_CHECK_DB") or f"{os.environ['FLOW_BUILD']}/{stage}/{block_name}.odb"
    print(f"check: {path} at {stage}")
    check = Check()
    if not os.path.exists(path):
        check.item("database", False, f"{path} missing")
        sys.exit(1)

    settings = read_settings(block_name, ["design", "floorplan", "scan", "route", "check"])
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    legal = STAGES.index(stage) >= STAGES.index("place")

    sections = [
        lambda: check_utilization(check, block, settings, stage, dbu),
        lambda: check_keepouts(check, block, settings,
                               check_macros(check, block, tech, settings, dbu), dbu, legal),
        lambda: check_taps(check, block, dbu, legal),
        lambda: check_pins(check, block, settings, dbu),
        lambda: check_layers(check, block, tech, settings, stage),
        lambda: check_scan(check, block, settings, stage),
        lambda: check_vt(check, block, settings),
    ]
    for section in sections:
        try:
            section()
        except Exception as error:  # an item that can't be evaluated is a miss
            check.item("evaluation", False, f"{type(error).__name__}: {error}")

    print(f"check: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


main()
