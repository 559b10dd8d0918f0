#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan chain flush simulation on a netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

from verdict import Check

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
VT_TAGS = ["R", "L", "SL"]
PERIOD_NS = 10
FLUSH_REPEATS = 4
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# =============================================================================
# Netlist reading
# =============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position, widths):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base) if re.fullmatch(r"[0-9a-fA-F_]+", value[1:]) else 0
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
    name = unescape(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(unescape(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                name = unescape(name)
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
            position = end + 1
        elif token == "assign":
            target, position = parse_expression(tokens, position + 1, module.widths)
            source, position = parse_expression(tokens, position + 1, module.widths)
            module.assigns.extend(zip(target, source))
            position += 1
        elif module is not None and token != ";":
            cell = unescape(token)
            name = unescape(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = unescape(tokens[position + 1])
                if tokens[position + 3] == ")":
                    bits, position = [], position + 4
                else:
                    bits, position = parse_expression(tokens, position + 3, module.widths)
                    position += 1
                pins[pin] = bits
            module.instances.append((cell, name, pins))
            position += 2
        else:
            position += 1
    return modules


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


# =============================================================================
# Cell models
# =============================================================================
def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*\(([^;]*)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            if re.search(r"\b(input|output|inout)\b", header):
                declarations = header.split(",")
            else:
                declarations = re.findall(r"\b((?:input|output|inout)\b[^;]*);", body)
            kind = None
            for declaration in declarations:
                words = re.sub(r"\[[^\]]*\]", " ", declaration).replace(",", " ").split()
                if words and words[0] in ("input", "output", "inout"):
                    kind = words[0]
                for word in words:
                    if word not in ("input", "output", "inout", "reg", "wire", "logic"):
                        pins[word] = kind
            directions[name] = pins
    return directions


# Renamed copies serve the LVT and SLVT cells. Flop outputs get 10 ps in the
# copies, so that a flop behind a deeper branch of the zero-delay clock tree
# never samples its neighbour's new value in the same time step.
def build_library(work):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/verilog/stdcell")
    library = os.path.join(work, "cells")
    os.makedirs(library, exist_ok=True)
    files = []
    for model in KIT_MODELS:
        with open(os.path.join(kit, model)) as handle:
            text = handle.read()
        text = re.sub(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", text)
        for tag in VT_TAGS:
            target = os.path.join(library, model.replace("_RVT_", f"_{tag}VT_"))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            files.append(target)
    return files


# =============================================================================
# Chain tracing
# =============================================================================
class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        drivers = {}
        instances = {}
        for name, kind in module.ports.items():
            if kind == "input":
                for bit in port_bits(module, name):
                    drivers.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source))
        for cell, name, pins in module.instances:
            instances[name] = (cell, pins)
            pin_kinds = self.pin_kinds(cell)
            for pin, bits in pins.items():
                if pin_kinds.get(pin) != "output":
                    continue
                for index, bit in enumerate(reversed(bits)):
                    label = pin if len(bits) == 1 and not self.is_bus(cell, pin) else f"{pin}[{index}]"
                    drivers.setdefault(bit, []).append(("cell", name, label))
        self.drivers[module.name] = drivers
        self.connections[module.name] = instances

    def pin_kinds(self, cell):
        if cell in self.modules:
            return self.modules[cell].ports
        return self.directions.get(cell, {})

    def is_bus(self, cell, pin):
        return cell in self.modules and pin in self.modules[cell].widths

    def pin_net(self, module, instance, label):
        cell, pins = self.connections[module][instance]
        base, _, index = label.partition("[")
        bits = pins.get(base, [])
        if index:
            position = len(bits) - 1 - int(index.rstrip("]"))
            return bits[position] if 0 <= position < len(bits) else None
        return bits[0] if bits else None

    def trace(self, module, bit, prefix=""):
        flops = []
        inversions = 0
        seen = set()
        source = None
        while True:
            if bit is None:
                return flops, inversions, None, f"the unconnected pin {source}"
            if bit in seen:
                return flops, inversions, None, f"a loop at net {prefix}{bit}"
            seen.add(bit)
            drivers = self.drivers[module].get(bit, [])
            if not drivers:
                if bit.startswith("1'b"):
                    return flops, inversions, None, f"the constant {bit}"
                return flops, inversions, None, f"net {prefix}{bit} without a driver"
            if len(drivers) > 1:
                return flops, inversions, None, f"net {prefix}{bit} with {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "port":
                return flops, inversions, bit, None
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin = driver
            cell = self.connections[module][instance][0]
            if cell in self.modules:
                inner, inner_inversions, port, fault = self.trace(cell, pin, f"{prefix}{instance}/")
                flops.extend(inner)
                inversions += inner_inversions
                if fault:
                    return flops, inversions, None, fault
                bit = self.pin_net(module, instance, port)
                source = f"{prefix}{instance}/{port}"
                continue
            kind = cell_kind(cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = self.pin_net(module, instance, "A")
                source = f"{prefix}{instance}/A"
            elif kind == "latch" and pin == "Q":
                # Lockup latches pass the bit on within the same shift cycle
                bit = self.pin_net(module, instance, "D")
                source = f"{prefix}{instance}/D"
            elif kind == "scan" and pin in ("Q", "QN"):
                flops.append(f"{prefix}{instance}")
                inversions += pin == "QN"
                bit = self.pin_net(module, instance, "SI")
                source = f"{prefix}{instance}/SI"
            else:
                return flops, inversions, None, f"net {prefix}{bit} driven by {cell} {prefix}{instance}/{pin}"

    def flops(self, module, prefix=""):
        scan = []
        plain = []
        for cell, name, _ in self.modules[module].instances:
            if cell in self.modules:
                inner_scan, inner_plain = self.flops(cell, f"{prefix}{name}/")
                scan.extend(inner_scan)
                plain.extend(inner_plain)
            elif cell_kind(cell) == "scan":
                scan.append(f"{prefix}{name}")
            elif cell_kind(cell) == "flop":
                plain.append((f"{prefix}{name}", cell))
        return scan, plain


def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"(BUFx|HB\d)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDC)", base):
        return "inverter"
    if re.match(r"SDF", base):
        return "scan"
    if re.match(r"DFF", base):
        return "flop"
    if re.match(r"DLL", base):
        return "latch"
    return "other"


# =============================================================================
# Simulation
# =============================================================================
def chain_pattern(chain):
    flush = [int(bit) for bit in "0011" * FLUSH_REPEATS]
    shift = chain % 4
    flush = flush[shift:] + flush[:shift]
    walking = [0] * 17
    walking[4 + chain % 8] = 1
    return flush + walking


def write_bench(path, top, module, chains, cycles, patterns, clocks, holds):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "",
             f"  reg clock = 1'b0;", f"  reg [{chains - 1}:0] scan_in_bits;",
             f"  wire [{chains - 1}:0] scan_out_bits;", f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;", ""]
    connections = []
    for name, kind in sorted(module.ports.items()):
        width = module.widths.get(name)
        if name == "scan_in":
            connections.append(f"    .scan_in (scan_in_bits)")
        elif name == "scan_out":
            connections.append(f"    .scan_out (scan_out_bits)")
        elif kind != "input":
            continue
        elif name in clocks:
            connections.append(f"    .{name} (clock)")
        else:
            size = (abs(width[0] - width[1]) + 1) if width else 1
            value = holds.get(name, 0)
            connections.append(f"    .{name} ({size}'d{value})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    # Sampled a quarter period after each rising edge, where scan_in also moves
    lines += ["", f"  always #{PERIOD_NS // 2} clock = ~clock;", "",
              "  initial begin",
              f"    $readmemb(\"{os.path.basename(patterns)}\", pattern);",
              "    scan_in_bits = pattern[0];",
              f"    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(posedge clock);",
              f"      #{PERIOD_NS / 4};",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out_bits);",
              "      scan_in_bits = pattern[cycle];",
              "    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def write_netlist(database, output, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {output}\n")
    return run(["openroad", "-no_init", "-exit", script], output + ".log", ".", 300)


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block netlist or database")
    parser.add_argument("--models", default="rtl/models", help="folder of SRAM models")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE during shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    check = Check()
    print("=" * 78)
    print(f"scan shift: {arguments.top}, {arguments.chains} chains, {arguments.design}")
    print("=" * 78)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Netlists
    netlists = []
    for source in [arguments.design] + arguments.block:
        if not os.path.exists(source):
            check.item("netlist", False, f"{source} is missing")
            return finish(check)
        if source.endswith(".odb"):
            target = os.path.join(work, os.path.basename(source)[:-4] + ".v")
            fault = write_netlist(source, target, work)
            if fault:
                check.item("netlist", False, f"write_verilog of {source}: {fault}")
                return finish(check)
            source = target
        netlists.append(source)
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    if arguments.top not in modules:
        check.item("netlist", False, f"no module {arguments.top} in {netlists[0]}")
        return finish(check)

    # Models
    library = build_library(work)
    macro_models = sorted(os.path.join(arguments.models, name) for name in os.listdir(arguments.models)
                          if name.endswith(".v"))
    directions = model_directions(library + macro_models)
    used = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            used.setdefault(cell, bool(pins))
            used[cell] |= bool(pins)
    stubs = sorted(cell for cell, connected in used.items()
                   if cell not in modules and cell not in directions and not connected)
    missing = sorted(cell for cell, connected in used.items()
                     if cell not in modules and cell not in directions and connected)
    check.item("models", not missing,
               f"{len(used)} cell types, {len(stubs)} without pins" +
               (f", no model for {' '.join(missing)}" if missing else ""))
    stub_file = os.path.join(work, "cells", "stubs.v")
    with open(stub_file, "w") as handle:
        handle.write("".join(f"module {cell};\nendmodule\n" for cell in stubs))

    # Chains
    design = Design(modules, directions)
    top = modules[arguments.top]
    traces = {}
    on_chain = {}
    for chain in range(arguments.chains):
        scan_out = f"scan_out[{chain}]"
        if "scan_out" not in top.ports or scan_out not in port_bits(top, "scan_out"):
            traces[chain] = (0, 0, f"no port {scan_out}")
            continue
        flops, inversions, port, fault = design.trace(top.name, scan_out)
        if fault is None and port != f"scan_in[{chain}]":
            fault = f"the port {port}"
        if fault is None and not flops:
            fault = f"{port} without a flop"
        if fault:
            fault = f"trace from {scan_out} ends at {fault} after {len(flops)} flops"
        else:
            for flop in flops:
                on_chain[flop] = on_chain.get(flop, 0) + 1
        traces[chain] = (len(flops), inversions % 2, fault)

    # Flops with an asynchronous set or reset have no scan twin in the kit
    scan_flops, plain_flops = design.flops(top.name)
    outside = [flop for flop in scan_flops if flop not in on_chain]
    twice = [flop for flop, count in on_chain.items() if count > 1]
    unscanned = [name for name, cell in plain_flops if not cell.startswith("DFFASR")]
    check.item("coverage", not outside and not twice and not unscanned,
               f"{len(scan_flops)} scan flops, {len(outside)} on no chain, {len(twice)} on two, "
               f"{len(unscanned)} plain flops" + (f" (first: {(outside + unscanned)[0]})" if outside or unscanned else ""))
    asynchronous = len(plain_flops) - len(unscanned)
    if asynchronous:
        check.note(f"{asynchronous} flops with asynchronous set or reset left out of scan")

    # Bench
    chains = arguments.chains
    patterns = [chain_pattern(chain) for chain in range(chains)]
    width = len(patterns[0])
    traced = [length for length, _, fault in traces.values() if fault is None]
    longest = max(traced) if traced else len(scan_flops)
    cycles = longest + width + 2
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < width else 0 for chain in range(chains)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    clocks = set(arguments.clock) or {name for name in top.ports if name.endswith("clk")}
    holds = {"scan_en": 1, "test_mode": 1}
    holds.update({name: 1 for name in top.ports if name.endswith("rst_n")})
    for entry in arguments.hold:
        name, _, value = entry.partition("=")
        holds[name] = int(value)
    bench = os.path.join(work, "scan_shift_tb.v")
    write_bench(bench, arguments.top, top, chains, cycles, pattern_file, clocks, holds)

    # Simulation
    started = time.time()
    image = os.path.join(work, "scan_shift.vvp")
    sources = [bench] + [os.path.abspath(path) for path in netlists + macro_models + library] + [stub_file]
    fault = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                os.path.join(work, "compile.log"), work, arguments.timeout)
    if fault is None:
        fault = run(["vvp", "-n", image], os.path.join(work, "simulate.log"), work, arguments.timeout)
    seconds = time.time() - started
    if fault:
        check.item("simulation", False, f"Icarus {fault}, see {work}")
        return finish(check)
    samples = {}
    with open(os.path.join(work, "simulate.log")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "SHIFT":
                samples[int(fields[1])] = fields[2]
    if len(samples) != cycles - 1:
        check.item("simulation", False, f"{len(samples)} of {cycles - 1} shift cycles printed")
        return finish(check)
    check.note(f"Icarus shifted {cycles} cycles in {seconds:.0f} s")

    # Flush
    for chain, (length, inverted, fault) in sorted(traces.items()):
        observed = ["x"] + [samples[cycle][chains - 1 - chain] for cycle in range(1, cycles)]
        found = find_latency(observed, patterns[chain])
        seen = f"pattern seen after {found[0]} shifts, {found[1]}" if found else \
            f"pattern not seen in {cycles - 1} shifts"
        if fault:
            check.item(f"chain {chain}", False, f"{fault}, {seen}")
            continue
        expected = [str(bit ^ inverted) for bit in patterns[chain]]
        window = observed[length:length + width]
        errors = sum(1 for value, wanted in zip(window, expected) if value != wanted)
        polarity = "inverted" if inverted else "true"
        text = f"{length} flops, {polarity}, {width} bits flushed"
        if errors:
            text += f", {errors} bits wrong, {seen}"
        check.item(f"chain {chain}", errors == 0, text)
    return finish(check)


def find_latency(observed, pattern):
    for latency in range(len(observed) - len(pattern) + 1):
        window = "".join(observed[latency:latency + len(pattern)])
        for inverted in (0, 1):
            if window == "".join(str(bit ^ inverted) for bit in pattern):
                return latency, "inverted" if inverted else "true"
    return None


def finish(check):
    print("-" * 78)
    plural = "miss" if check.misses == 1 else "misses"
    print("SCAN SHIFT PASS" if check.misses == 0 else f"SCAN SHIFT FAIL ({check.misses} {plural})")
    return 0 if check.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
