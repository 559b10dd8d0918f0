#!/usr/bin/env python3
# =============================================================================
# reset_paths.py : reach of asynchronously asserted resets
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
SYNCHRONIZER = "rls_reset_sync"
SYNC_OUTPUT = "sync_rst_n"

# -----------------------------------------------------------------------------
# Cell library of the gate-level netlist
# -----------------------------------------------------------------------------
X = None

GATES = {
    "$_BUF_":    lambda v: v["A"],
    "$_NOT_":    lambda v: t_not(v["A"]),
    "$_AND_":    lambda v: t_and(v["A"], v["B"]),
    "$_NAND_":   lambda v: t_not(t_and(v["A"], v["B"])),
    "$_OR_":     lambda v: t_or(v["A"], v["B"]),
    "$_NOR_":    lambda v: t_not(t_or(v["A"], v["B"])),
    "$_XOR_":    lambda v: t_xor(v["A"], v["B"]),
    "$_XNOR_":   lambda v: t_not(t_xor(v["A"], v["B"])),
    "$_ANDNOT_": lambda v: t_and(v["A"], t_not(v["B"])),
    "$_ORNOT_":  lambda v: t_or(v["A"], t_not(v["B"])),
    "$_MUX_":    lambda v: t_mux(v["S"], v["A"], v["B"]),
    "$_NMUX_":   lambda v: t_not(t_mux(v["S"], v["A"], v["B"])),
    "$_AOI3_":   lambda v: t_not(t_or(t_and(v["A"], v["B"]), v["C"])),
    "$_OAI3_":   lambda v: t_not(t_and(t_or(v["A"], v["B"]), v["C"])),
    "$_AOI4_":   lambda v: t_not(t_or(t_and(v["A"], v["B"]), t_and(v["C"], v["D"]))),
    "$_OAI4_":   lambda v: t_not(t_and(t_or(v["A"], v["B"]), t_or(v["C"], v["D"]))),
}

# Flop names: $_DFF_P_, $_DFFE_PN_, $_DFF_PN0_ (asynchronous reset),
# $_DFFE_PN0P_, $_SDFF_PN0_, $_SDFFE_PN0P_, $_SDFFCE_PN0P_, $_DFFSR_PNN_
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([NP01]+)_$")

# Kit cells and macros that the RTL instantiates
CLOCK_GATE = re.compile(r"^ICGx[0-9p]+(DC)?_ASAP7_75t_[RLS]+$")
MACRO = re.compile(r"^fakeram")


def t_not(a):
    return X if a is X else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def t_xor(a, b):
    return X if a is X or b is X else a ^ b


def t_mux(select, low, high):
    if select == 0:
        return low
    if select == 1:
        return high
    return low if low == high else X


def flop_kind(cell_type):
    """Pin roles of a flop type, or None for a type that is not a flop."""
    match = FLOP.match(cell_type)
    if not match:
        return None
    family, code = match.groups()
    kind = {"clock": code[0] == "P", "async": None, "set": None, "sync": None, "enable": None,
            "family": family}
    if family == "DFF" and len(code) == 3:
        kind["async"] = (code[1] == "P", int(code[2]))
    elif family == "DFFE":
        kind["enable"] = code[-1] == "P"
        if len(code) == 4:
            kind["async"] = (code[1] == "P", int(code[2]))
    elif family in ("SDFF", "SDFFE", "SDFFCE"):
        kind["sync"] = (code[1] == "P", int(code[2]))
        if family != "SDFF":
            kind["enable"] = code[3] == "P"
    elif family in ("DFFSR", "DFFSRE"):
        kind["set"] = (code[1] == "P", 1)
        kind["async"] = (code[2] == "P", 0)
        if family == "DFFSRE":
            kind["enable"] = code[3] == "P"
    return kind


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top, blocks):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.top = top
        self.blocks = blocks
        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        self.scopes = {"": top}
        self.unknown = defaultdict(int)

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))
                    self.outputs[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                self.scopes[name] = cell["attributes"].get("module", "?").split("$")[0]
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    self.unknown[f"{kind} (pin {pin} without a direction)"] += 1
                    continue
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            if not (kind in GATES or flop_kind(kind) or CLOCK_GATE.match(kind) or MACRO.match(kind)
                    or kind == SYNCHRONIZER or kind in self.blocks):
                self.unknown[kind] += 1

        # Every public name of a bit, and its outermost one for the resets
        self.labels = defaultdict(list)
        self.outer = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                self.labels[bit].append(label)
                known = self.outer.get(bit)
                if known is None or name.count(".") < known.count("."):
                    self.outer[bit] = label
        self.sources = {}

    def name(self, bit, module=None):
        """Name of a bit, preferring one declared in the given module."""
        labels = sorted(self.labels.get(bit, []), key=lambda label: (-label.count("."), len(label)))
        for label in labels:
            if module is None or self.module_of(label)[0] == module:
                return label
        return labels[0] if labels else None

    def source_module(self, cell):
        """Module whose source text holds a cell, from its src attribute."""
        source = self.cells[cell]["attributes"].get("src", "")
        match = re.match(r"^([^:|]+):(\d+)", source)
        if not match:
            return None
        path, line = match.group(1), int(match.group(2))
        if path not in self.sources:
            starts = []
            try:
                with open(path) as handle:
                    for number, text in enumerate(handle, 1):
                        found = re.match(r"^\s*module\s+(\w+)", text)
                        if found:
                            starts.append((number, found.group(1)))
            except OSError:
                pass
            self.sources[path] = starts
        module = None
        for number, name in self.sources[path]:
            if number <= line:
                module = name
        return module

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def module_of(self, path):
        """Module that holds the named object, from the flattened scopes."""
        parts = path.split(".")
        for cut in range(len(parts) - 1, 0, -1):
            scope = ".".join(parts[:cut])
            if scope in self.scopes:
                return self.scopes[scope], scope
        return self.top, ""

    def through_buffers(self, bit):
        while True:
            source = self.driver.get(bit)
            if source is None or source[0] == "port" or self.cells[source[0]]["type"] != "$_BUF_":
                return bit
            bit = self.pin(source[0], "A")

    # Three-valued value of a bit with the reset asserted and every other
    # source of the cone unknown
    def evaluate(self, bit, reset_bit, memo):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit, X)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current == reset_bit:
                memo[current] = 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.cells[source[0]]["type"] not in GATES:
                memo[current] = X
                stack.pop()
                continue
            cell = self.cells[source[0]]
            inputs = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"
                      for b in bits if not isinstance(b, str) and b not in memo]
            if inputs:
                stack.extend(inputs)
                continue
            values = {}
            for pin_name, bits in cell["connections"].items():
                if cell["port_directions"][pin_name] == "input":
                    b = bits[0]
                    values[pin_name] = {"0": 0, "1": 1}.get(b, X) if isinstance(b, str) else memo[b]
            memo[current] = GATES[cell["type"]](values)
            stack.pop()
        return memo[bit]

    def reset_by(self, flop, reset_bit, memo):
        """True when the asserted reset sets the flop's next state to a
        constant, or clears or presets it asynchronously."""
        kind = flop_kind(self.cells[flop]["type"])
        value = lambda pin: self.evaluate(self.cells[flop]["connections"][pin][0], reset_bit, memo)
        for role, pin in (("async", "R"), ("set", "S")):
            if kind[role] is not None:
                active, _ = kind[role]
                if value(pin) == (1 if active else 0):
                    return True
        data = value("D")
        enable = X
        if kind["enable"] is not None:
            level = value("E")
            enable = X if level is X else int(level == (1 if kind["enable"] else 0))
        else:
            enable = 1
        held = t_mux(enable, X, data)
        if kind["sync"] is not None:
            active, constant = kind["sync"]
            level = value("R")
            reset = X if level is X else int(level == (1 if active else 0))
            if kind["family"] == "SDFFCE":
                nxt = t_mux(enable, X, t_mux(reset, data, constant))
            else:
                nxt = t_mux(reset, held, constant)
        else:
            nxt = held
        return nxt is not X


# -----------------------------------------------------------------------------
# Reach of one reset
# -----------------------------------------------------------------------------
def reach(netlist, start):
    """Forward cone of a bit through combinational gates: the endpoints it
    reaches, and the bit before each reached bit for the path."""
    parent = {start: None}
    queue = deque([start])
    endpoints = []
    while queue:
        bit = queue.popleft()
        for cell, pin in netlist.loads.get(bit, []):
            if cell == "port":
                endpoints.append(("port", pin, bit))
                continue
            kind = netlist.cells[cell]["type"]
            if kind in GATES:
                for output in netlist.cells[cell]["connections"]["Y"]:
                    if not isinstance(output, str) and output not in parent:
                        parent[output] = bit
                        queue.append(output)
            else:
                endpoints.append((cell, pin, bit))
    return endpoints, parent


def path_names(netlist, parent, bit, limit=4):
    names = []
    while bit is not None:
        name = netlist.name(bit)
        if name and (not names or names[-1] != name):
            names.append(name)
        bit = parent[bit]
    names.reverse()
    if len(names) > limit:
        names = names[:1] + ["..."] + names[-(limit - 1):]
    return " > ".join(names)


def flop_name(netlist, flop):
    q = netlist.cells[flop]["connections"]["Q"][0]
    return netlist.name(q, netlist.source_module(flop)) or flop


def base_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def check_level(netlist, sources):
    """Judges every endpoint that each reset reaches. sources maps a bit to
    the reset's name. Returns the passed endpoints by rule, the findings
    grouped by signal, and the block inputs reached."""
    passed = defaultdict(int)
    groups = {}
    notes = []
    for reset_bit, reset_name in sources.items():
        endpoints, parent = reach(netlist, reset_bit)
        memo = {}
        flops = defaultdict(set)
        for cell, pin, bit in endpoints:
            if cell != "port" and flop_kind(netlist.cells[cell]["type"]):
                flops[cell].add(pin)

        def finding(module, what, text, bit, endpoint):
            key = (module or netlist.top, reset_name, what, text)
            path = path_names(netlist, parent, bit)
            if not path.endswith(endpoint):
                path = f"{path} > {endpoint}"
            item = groups.setdefault(key, {"bits": [], "path": path})
            item["bits"].append(what)

        # flops whose inputs the reset reaches
        for flop, pins in sorted(flops.items()):
            name = flop_name(netlist, flop)
            kind = flop_kind(netlist.cells[flop]["type"])
            module = netlist.source_module(flop)
            data = netlist.cells[flop]["connections"]["D"][0]
            if "C" in pins:
                finding(module, name, "reaches the clock of flop", netlist.pin(flop, "C"), "clock")
            elif pins == {"D"} and netlist.through_buffers(data) == reset_bit and kind["family"] == "DFF" \
                    and kind["async"] is None:
                passed["input of a synchronizer or pipeline stage"] += 1
            elif netlist.reset_by(flop, reset_bit, memo):
                passed["reset of a flop that it resets"] += 1
            else:
                pin = "D" if "D" in pins else sorted(pins)[0]
                finding(module, name, "reaches the next state of a flop that it does not reset",
                        netlist.pin(flop, pin), f"{base_name(name)} {pin}")

        # clock gates, macros, synchronizers, blocks and ports
        for cell, pin, bit in endpoints:
            if cell == "port":
                driver = netlist.driver.get(bit)
                module = netlist.source_module(driver[0]) if driver and driver[0] != "port" else None
                port = netlist.outputs.get(bit, pin)
                finding(module, port, "reaches an output port", bit, port)
                continue
            kind = netlist.cells[cell]["type"]
            if flop_kind(kind):
                continue
            if CLOCK_GATE.match(kind):
                gate = cell.rsplit(".", 1)[0] if "." in cell else cell
                module = netlist.module_of(gate)[0]
                if pin != "ENA":
                    finding(module, gate, f"reaches pin {pin} of a clock gate", bit, f"{cell} {pin}")
                    continue
                loads = netlist.loads.get(netlist.pin(cell, "GCLK"), [])
                bad = set()
                for load, load_pin in loads:
                    if load != "port" and flop_kind(netlist.cells[load]["type"]) and load_pin == "C":
                        if not netlist.reset_by(load, reset_bit, memo):
                            bad.add(base_name(flop_name(netlist, load)))
                    else:
                        bad.add(load if load == "port" else f"{load} {load_pin}")
                if not loads:
                    finding(module, gate, "reaches the enable of a clock gate that clocks nothing", bit,
                            f"{cell} ENA")
                elif bad:
                    finding(module, gate, "reaches the enable of a clock gate whose flops it does not reset "
                            f"({', '.join(sorted(bad))})", bit, f"{cell} ENA")
                else:
                    passed["enable of a clock gate whose flops it resets"] += 1
                continue
            module = netlist.module_of(cell)[0]
            if MACRO.match(kind):
                finding(module, cell, f"reaches pin {pin} of a {kind} macro", bit, f"{cell} {pin}")
            elif kind == SYNCHRONIZER and pin == "async_rst_n" and netlist.evaluate(bit, reset_bit, memo) == 0:
                passed["reset of a flop that it resets"] += 1
            elif kind in netlist.blocks:
                notes.append((kind, pin, reset_name, cell))
            else:
                finding(module, cell, f"reaches pin {pin} of {kind}", bit, f"{cell} {pin}")
    return passed, groups, notes


def bit_range(names):
    """write_pointer[0] .. write_pointer[3] as write_pointer[3:0]."""
    indices = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            indices[match.group(1)].append(int(match.group(2)))
        else:
            indices[name] = []
    parts = []
    for base, bits in sorted(indices.items()):
        if not bits:
            parts.append(base)
        elif len(bits) == 1:
            parts.append(f"{base}[{bits[0]}]")
        else:
            parts.append(f"{base}[{max(bits)}:{min(bits)}] ({len(bits)} bits)" if
                         sorted(bits) == list(range(min(bits), max(bits) + 1)) else
                         f"{base}[{','.join(str(b) for b in sorted(bits))}]")
    return ", ".join(parts)


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
def load_design(path, rtl):
    with open(path) as handle:
        design = json.load(handle)
    files = [os.path.join(rtl, name[len("rtl/"):]) if name.startswith("rtl/") else name
             for name in design["files"]]
    return design["top"], files


def build(top, files, boxes, rtl, work):
    try:
        models = sorted(os.path.join(rtl, "models", name)
                        for name in os.listdir(os.path.join(rtl, "models")) if name.endswith(".v"))
    except OSError as error:
        return None, f"no SRAM models: {error}"
    output = os.path.join(work, f"{top}.json")
    log = os.path.join(work, f"{top}.yosys.log")
    environment = dict(os.environ)
    environment.update({
        "RESET_PATHS_TOP": top,
        "RESET_PATHS_FILES": " ".join(files),
        "RESET_PATHS_BOXES": " ".join(boxes),
        "RESET_PATHS_MODELS": " ".join(models),
        "RESET_PATHS_JSON": output,
        "RESET_PATHS_LIBERTY": os.path.join(environment.get("FLOW_HOME", "/opt/orfs/flow"), LIBERTY),
    })
    if os.path.exists(output):
        os.unlink(output)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["yosys", "-q", "-c", os.path.join(ROOT, "checks", "reset_paths.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=300)
        except subprocess.TimeoutExpired:
            return None, f"Yosys timed out, see {log}"
        except OSError as error:
            return None, f"Yosys cannot be started: {error}"
    if result.returncode != 0 or not os.path.exists(output):
        return None, f"Yosys exit code {result.returncode}, see {log}"
    return output, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="design descriptions, the top level first")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--work", default="build/checks/reset_paths")
    arguments = parser.parse_args()

    print("=" * 78)
    print(f"reset paths: asynchronously asserted resets in {arguments.rtl}/")
    print("=" * 78)
    os.makedirs(arguments.work, exist_ok=True)

    levels = []
    for path in arguments.designs:
        try:
            levels.append(load_design(path, arguments.rtl))
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {'design':<16} {path} cannot be read: {error}")
            print("RESET PATHS FAIL")
            return 1
    tops = [top for top, _ in levels]

    failures = 0
    synchronizers = 0
    from_parent = defaultdict(dict)
    parent_of = defaultdict(set)
    for top, files in levels:
        netlist_path, fault = build(top, files, [SYNCHRONIZER] + [name for name in tops if name != top],
                                    arguments.rtl, arguments.work)
        if fault:
            print(f"FAIL  {top:<16} {fault}")
            failures += 1
            continue
        try:
            netlist = Netlist(netlist_path, top, set(tops) - {top})
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {top:<16} netlist cannot be read: {error}")
            failures += 1
            continue
        for cell in netlist.cells.values():
            if cell["type"] in tops:
                parent_of[cell["type"]].add(top)
        if netlist.unknown:
            for kind, count in sorted(netlist.unknown.items()):
                print(f"FAIL  {top:<16} cell type {kind} is unknown to the check ({count} cells)")
            failures += len(netlist.unknown)
            continue

        # every synchronizer output, and each block input that a parent's reset reaches
        sources = {}
        for name, cell in sorted(netlist.cells.items()):
            if cell["type"] == SYNCHRONIZER:
                bits = cell["connections"].get(SYNC_OUTPUT, [])
                if len(bits) != 1 or isinstance(bits[0], str):
                    print(f"FAIL  {top:<16} synchronizer {name} has no output net")
                    failures += 1
                    continue
                sources[bits[0]] = f"{netlist.outer.get(bits[0], name)} ({name})"
        synchronizers += len(sources)
        # a reset reaching one bit of a block's input bus counts for every bit
        for port, reset_name in from_parent[top].items():
            bits = [b for b, source in netlist.driver.items() if source == ("port", port)]
            if not bits:
                print(f"FAIL  {top:<16} input {port}, which {reset_name} reaches, is not in the netlist")
                failures += 1
            for bit in bits:
                sources[bit] = f"{port} (from {reset_name})"

        if not sources:
            parents = sorted(parent_of[top])
            if parents:
                print(f"pass  {top:<16} holds no reset synchronizer, and no asynchronously asserted reset "
                      f"of {', '.join(parents)} reaches its inputs")
                continue
            print(f"FAIL  {top:<16} no {SYNCHRONIZER} found, so there is nothing to judge")
            failures += 1
            continue

        for reset_name in sources.values():
            print(f"reset {top:<16} {reset_name}")
        passed, groups, notes = check_level(netlist, sources)
        for kind, count in sorted(passed.items()):
            print(f"pass  {top:<16} {count} endpoint{'s' if count > 1 else ''}: {kind}")
        for block, pin, reset_name, cell in notes:
            from_parent[block][pin] = reset_name
            print(f"note  {top:<16} {reset_name} reaches input {pin} of {cell}, judged in {block}")

        # one line a signal, its bits together
        merged = defaultdict(lambda: {"bits": [], "path": None})
        for (module, reset_name, what, text), item in groups.items():
            key = (module, reset_name, base_name(what), text)
            merged[key]["bits"].extend(item["bits"])
            merged[key]["path"] = merged[key]["path"] or item["path"]
        for (module, reset_name, _, text), item in sorted(merged.items()):
            print(f"FAIL  {module:<16} {reset_name} {text}: {bit_range(item['bits'])}")
            print(f"      {'':<16} path {item['path']}")
        failures += len(merged)

    if synchronizers == 0 and failures == 0:
        print(f"FAIL  {'design':<16} no {SYNCHRONIZER} in any level")
        failures += 1
    print("-" * 78)
    plural = "miss" if failures == 1 else "misses"
    print("RESET PATHS PASS" if failures == 0 else f"RESET PATHS FAIL ({failures} {plural})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
