#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Flop and latch outputs switch 20 ps after the clock. With no delay at all, a
# register whose clock passes fewer buffers than the next one's updates within
# the same time step, and the top's deeper trees then lost bits between the top's
# registers, the lockup latches and the partitions' chains.
OUTPUT_DELAY_NS = 0.02

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


# NETLIST READER
# Structural Verilog as OpenROAD and Yosys write it: declarations, assigns and
# cell instances with named pins. Every net bit becomes one string key.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.direction = {}          # port name -> input, output, inout
        self.width = {}              # declared name -> (msb, lsb)
        self.instances = []          # (cell, name, {pin: [bits]})
        self.assigns = []            # (lhs bit, rhs bit)

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for port in self.port_order:
            if self.direction.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Parser:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and word != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{word}' (token {self.at})")
        self.at += 1
        return word

    def modules(self):
        found = []
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take(), self.path)
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word not in (",", "input", "output", "inout", "wire"):
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.width[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if CONSTANT.match(word):
            value = word.split("'")[1][1:].replace("_", "")
            return [f"1'b{value[-1].lower()}"]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)

    def assign(self, module):
        lhs = self.expression(module)
        self.take("=")
        rhs = self.expression(module)
        self.take(";")
        if len(lhs) != len(rhs):
            raise NetlistError(f"{self.path}: assign of {len(rhs)} bits to {len(lhs)}")
        module.assigns.extend(zip(lhs, rhs))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return


# KIT CELLS

def kit_pins(folder):
    """Pin directions of every kit cell, by name without its Vt suffix."""
    pins = {}
    for file_name in KIT_FILES:
        with open(os.path.join(folder, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, flags=re.S | re.M):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), flags=re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            pins[match.group(1)] = directions
    return pins


def write_kit_models(folder, path):
    """The kit's models, then copies renamed for the L and SL cells.

    The gates that feed only timing checks, and the specify blocks, are left
    out: the simulation has no delays, and they halve its speed. Each delayed_
    copy of a pin, which a timing check would drive, becomes the pin itself.
    """
    def untimed(match):
        body = match.group(0)
        delayed = re.findall(r"\bdelayed_(\w+)\b", body.split("// Function")[0])
        copies = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))
        body = re.sub(r"^\s*// Timing\n.*?^\s*endspecify\n", copies, body, flags=re.S | re.M)
        if cell_kind(re.match(r"module\s+(\w+)", body).group(1)) in ("flop", "other_flop", "latch"):
            body = re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #{OUTPUT_DELAY_NS} (\2, ", body, flags=re.M)
        return body

    with open(path, "w") as out:
        for file_name in KIT_FILES:
            with open(os.path.join(folder, file_name)) as handle:
                text = handle.read()
            text = re.sub(r"^module\s.*?^endmodule", untimed, text, flags=re.S | re.M)
            out.write(text + "\n")
            modules = "\n".join(re.findall(r"^module\s.*?^endmodule", text, flags=re.S | re.M))
            for vt in ("L", "SL"):
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", modules) + "\n")


def cell_kind(base):
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith(("SDFL", "DFF", "ASYNC")):
        return "other_flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


# CHAIN TRACING

class Design:
    def __init__(self, modules, kit, scan_in, scan_out):
        self.modules = modules
        self.kit = kit
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.segments = {}
        self.drivers_of = {}

    def base(self, cell):
        return KIT_SUFFIX.sub("", cell)

    def is_kit(self, cell):
        return KIT_SUFFIX.search(cell) is not None and self.base(cell) in self.kit

    def direction(self, cell, pin):
        if self.is_kit(cell):
            return self.kit[self.base(cell)].get(pin)
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return None

    def drivers(self, module):
        if module.name in self.drivers_of:
            return self.drivers_of[module.name]
        driven = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit in driven:
                        raise NetlistError(f"{module.name}: net {bit} has two drivers")
                    driven[bit] = (cell, name, pins, pin, index)
        for lhs, rhs in module.assigns:
            if lhs in driven:
                cell, name = driven[lhs][:2]
                raise NetlistError(f"{module.name}: net {lhs} is driven by an assign and by {cell} {name}")
            driven[lhs] = ("assign", None, None, rhs, 0)
        self.drivers_of[module.name] = driven
        return driven

    def trace(self, module, out_bit):
        """Follow one chain back from an output bit to a scan input of the module.

        Returns the input bit, the flops in shift order from the output end, the
        number of inversions, the lockup latches and the clock ports of the
        flops. Submodule instances are entered through their own chains.
        """
        driven = self.drivers(module)
        inputs = set(module.port_bits("input"))
        net = out_bit
        flops = []
        inversions = 0
        latches = []
        clocks = set()
        sub_chains = []
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module.name}: chain of {out_bit} loops at net {net}")
            seen.add(net)
            if net in inputs:
                if net.startswith(self.scan_in + "["):
                    return net, flops, inversions, latches, clocks, sub_chains
                raise NetlistError(f"{module.name}: chain of {out_bit} reaches input {net}, not {self.scan_in}")
            if net not in driven:
                raise NetlistError(f"{module.name}: chain of {out_bit} is broken: net {net} has no driver "
                                   f"after {len(flops)} flops")
            cell, name, pins, pin, index = driven[net]
            if cell == "assign":
                net = pin
                continue
            if self.is_kit(cell):
                kind = cell_kind(self.base(cell))
                if kind == "flop" and pin == "QN":
                    flops.append(f"{module.name}/{name}")
                    inversions += 1
                    clocks |= self.clock_ports(module, (pins.get("CLK") or ["(unconnected CLK)"])[0])
                    net = (pins.get("SI") or ["(unconnected SI)"])[0]
                elif kind == "buffer":
                    net = (pins.get("A") or ["(unconnected A)"])[0]
                elif kind == "inverter":
                    inversions += 1
                    net = (pins.get("A") or ["(unconnected A)"])[0]
                elif kind == "latch":
                    latches.append(f"{module.name}/{name}")
                    net = (pins.get("D") or ["(unconnected D)"])[0]
                else:
                    raise NetlistError(f"{module.name}: chain of {out_bit} is broken: net {net} is driven by "
                                       f"{cell} {name} pin {pin}, after {len(flops)} flops")
                continue
            if cell in self.modules:
                inner = self.modules[cell]
                inner_out = inner.bits(pin)[index]
                inner_in, inner_flops, inner_inversions, inner_latches, inner_clocks = self.segment(inner, inner_out)
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                latches.extend(f"{name}/{latch}" for latch in inner_latches)
                sub_chains.append((name, inner_out))
                for clock in inner_clocks:
                    clocks |= self.clock_ports(module, pins[clock][0])
                in_pin = inner_in.split("[")[0]
                net = pins[in_pin][inner.bits(in_pin).index(inner_in)]
                continue
            raise NetlistError(f"{module.name}: chain of {out_bit} reaches {cell} {name}, which has no model")

    def segment(self, module, out_bit):
        key = (module.name, out_bit)
        if key not in self.segments:
            start, flops, inversions, latches, clocks, _ = self.trace(module, out_bit)
            self.segments[key] = (start, flops, inversions, latches, clocks)
        return self.segments[key]

    def clock_ports(self, module, bit):
        """Input ports that a clock pin is reached from, through buffers and clock gates."""
        driven = self.drivers(module)
        inputs = set(module.port_bits("input"))
        seen = set()
        while bit not in inputs:
            if bit in seen or bit not in driven:
                raise NetlistError(f"{module.name}: clock net {bit} does not come from a port")
            seen.add(bit)
            cell, name, pins, pin, _ = driven[bit]
            if cell == "assign":
                bit = pin
            elif self.is_kit(cell) and cell_kind(self.base(cell)) in ("buffer", "inverter"):
                bit = pins["A"][0]
            elif self.is_kit(cell) and cell_kind(self.base(cell)) == "gate":
                bit = pins["CLK"][0]
            else:
                raise NetlistError(f"{module.name}: clock net {bit} is driven by {cell} {name}")
        return {bit}

    def unchained(self, module, chained):
        """Flops of the module that no chain passes, scan flops or not."""
        missing = []
        for cell, name, pins in module.instances:
            if self.is_kit(cell) and cell_kind(self.base(cell)) in ("flop", "other_flop"):
                if f"{module.name}/{name}" not in chained:
                    missing.append(f"{name} ({cell})")
        return missing


# TESTBENCH

def testbench(top, chains, clocks, hold, period, cycles, seed):
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    count = len(chains)
    deepest = max(chain["length"] for chain in chains) + 1
    for port in top.port_order:
        span = top.width.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        kind = "reg" if top.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {declared}{port};")
    lines.append("")
    lines.append(f"  reg history [0:{count - 1}][0:{deepest - 1}];")
    lines.append(f"  integer compared [0:{count - 1}];")
    lines.append(f"  integer mismatched [0:{count - 1}];")
    lines.append(f"  integer seed = {seed};")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  reg bit_in;")
    lines.append("  reg expected;")
    lines.append("  reg observed;")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in top.port_order)
    lines.append(f"  {top.name} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    for port in top.port_order:
        if top.direction[port] == "input":
            value = hold.get(port, 0)
            lines.append(f"    {port} = {'~0' if value else '0'};")
    for chain in range(count):
        lines.append(f"    compared[{chain}] = 0;")
        lines.append(f"    mismatched[{chain}] = 0;")
    half = period / 2.0
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #1;")
    for index, chain in enumerate(chains):
        lines.append(f"      bit_in = (cycle < 8) ? cycle[1] : $random(seed);")
        lines.append(f"      {chain['in']} = bit_in;")
        lines.append(f"      history[{index}][cycle % {deepest}] = bit_in;")
    lines.append(f"      #{half - 2};")
    for index, chain in enumerate(chains):
        length = chain["length"]
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        expected = history[{index}][(cycle - {length}) % {deepest}] ^ 1'b{chain['inversions'] % 2};")
        lines.append(f"        observed = {chain['out']};")
        lines.append(f"        compared[{index}] = compared[{index}] + 1;")
        lines.append("        if (observed !== expected) begin")
        lines.append(f"          mismatched[{index}] = mismatched[{index}] + 1;")
        lines.append(f"          if (mismatched[{index}] <= 3)")
        lines.append(f"            $display(\"SCAN_SHIFT mismatch: {chain['out']} cycle %0d is %b, expected %b\", cycle, observed, expected);")
        lines.append("        end")
        lines.append("      end")
    lines.append("      #1;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{half};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1)")
    lines.append("      $display(\"SCAN_SHIFT chain %0d: %0d bits compared, %0d wrong\", chain, compared[chain], mismatched[chain]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+", help="block under test first, then the netlists of its black boxes")
    parser.add_argument("--top", help="top module (default: the first netlist's module that nothing instantiates)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold-high", default="scan_en,test_mode", help="inputs held at 1, with commas between them")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra-cycles", type=int, default=256, help="bits compared on each chain after it fills")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keep", help="folder for the generated testbench, models and log (default: temporary)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    options = parser.parse_args()
    started = time.time()

    def verdict(passed, text):
        print(f"SCAN_SHIFT {'PASS' if passed else 'FAIL'}: {text} ({time.time() - started:.0f} s)")
        return 0 if passed else 1

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return verdict(False, f"{tool} is not installed (Debian package iverilog)")
    if not os.path.isdir(kit_folder):
        return verdict(False, f"no ASAP7 cell models in {kit_folder}")

    # READ
    modules = {}
    first_file = []
    try:
        for number, path in enumerate(options.netlists):
            with open(path) as handle:
                found = Parser(tokens(handle.read()), path).modules()
            for module in found:
                # a port-only stub in an earlier file gives way to the real netlist
                if module.name in modules and modules[module.name].instances and not module.instances:
                    continue
                modules[module.name] = module
                if number == 0:
                    first_file.append(module.name)
        kit = kit_pins(kit_folder)
    except (OSError, NetlistError) as error:
        return verdict(False, str(error))
    instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
    top_name = options.top or next((name for name in reversed(first_file) if name not in instantiated), None)
    if top_name not in modules:
        return verdict(False, f"no top module {top_name} in {options.netlists[0]}")
    top = modules[top_name]

    # MODELS
    design = Design(modules, kit, options.scan_in, options.scan_out)
    stubs = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if design.is_kit(cell) or cell in modules:
                continue
            if not cell.startswith("fakeram"):
                return verdict(False, f"{module.name}: instance {name} of {cell} has no model")
            stubs[cell] = {pin: len(bits) for pin, bits in pins.items()}

    # CHAINS
    if top.direction.get(options.scan_out) != "output":
        return verdict(False, f"{top_name} has no {options.scan_out} port")
    chains = []
    clocks = set()
    try:
        chained = set()
        used_sub_chains = {}
        for out_bit in reversed(top.bits(options.scan_out)):
            start, flops, inversions, latches, chain_clocks, sub_chains = design.trace(top, out_bit)
            chains.append({"in": start, "out": out_bit, "length": len(flops),
                           "inversions": inversions, "latches": len(latches)})
            chained.update(flop for flop in flops if flop.startswith(top.name + "/"))
            for sub_chain in sub_chains:
                used_sub_chains[sub_chain] = used_sub_chains.get(sub_chain, 0) + 1
            clocks |= chain_clocks
        starts = [chain["in"] for chain in chains]
        if len(set(starts)) != len(starts):
            return verdict(False, "two chains start at one scan input")
        missing = design.unchained(top, chained)
        for cell, name, pins in top.instances:
            if cell in modules:
                for bit in modules[cell].bits(options.scan_out):
                    uses = used_sub_chains.get((name, bit), 0)
                    if uses != 1:
                        missing.append(f"{name} {bit} (on {uses} chains)")
                    else:
                        design.segment(modules[cell], bit)
        for module in modules.values():
            if module is top or module.name not in instantiated:
                continue
            inner = set()
            for (name, _), segment in design.segments.items():
                if name == module.name:
                    inner.update(segment[1])
            missing.extend(f"{module.name}/{name}" for name in design.unchained(module, inner))
    except NetlistError as error:
        return verdict(False, str(error))
    if missing:
        for name in missing[:10]:
            print(f"SCAN_SHIFT not on a chain: {name}")
        return verdict(False, f"{len(missing)} flops or partition chains are on no chain")
    for chain in chains:
        print(f"SCAN_SHIFT chain {chain['out']} from {chain['in']}: {chain['length']} flops, "
              f"{chain['inversions']} inversions, {chain['latches']} lockup latches")
    if not clocks:
        return verdict(False, "no clock port found")
    print(f"SCAN_SHIFT clocks {', '.join(sorted(clocks))}")

    # SIMULATION
    work = options.keep or tempfile.mkdtemp(prefix="scan_shift.")
    os.makedirs(work, exist_ok=True)
    try:
        models = os.path.join(work, "scan_shift_cells.v")
        write_kit_models(kit_folder, models)
        sources = [models]
        if stubs:
            # Scan never passes through a macro, so its outputs stay undriven.
            path = os.path.join(work, "scan_shift_macros.v")
            with open(path, "w") as out:
                for cell, pins in stubs.items():
                    out.write(f"module {cell} ({', '.join(pins)});\n")
                    for pin, width in pins.items():
                        out.write(f"  input [{width - 1}:0] {pin};\n")
                    out.write("endmodule\n")
            sources.append(path)
        sources.extend(options.netlists)
        hold = {name: 1 for name in options.hold_high.split(",") if name}
        for name in hold:
            if top.direction.get(name) != "input":
                return verdict(False, f"{top_name} has no input {name}")
        cycles = max(chain["length"] for chain in chains) + options.extra_cycles
        bench = os.path.join(work, "scan_shift_tb.v")
        with open(bench, "w") as out:
            out.write(testbench(top, chains, sorted(clocks), hold, options.period_ns, cycles, options.seed))
        sources.append(bench)
        binary = os.path.join(work, "scan_shift.vvp")
        build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources,
                               capture_output=True, text=True)
        if build.returncode != 0:
            print("\n".join((build.stdout + build.stderr).splitlines()[:20]))
            return verdict(False, "iverilog could not build the netlist")
        try:
            run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            return verdict(False, f"simulation ran past {options.timeout} s")
        with open(os.path.join(work, "scan_shift.log"), "w") as out:
            out.write(run.stdout + run.stderr)
    finally:
        if not options.keep:
            shutil.rmtree(work, ignore_errors=True)

    results = re.findall(r"^SCAN_SHIFT chain (\d+): (\d+) bits compared, (\d+) wrong", run.stdout, flags=re.M)
    for line in run.stdout.splitlines():
        if line.startswith("SCAN_SHIFT mismatch"):
            print(line)
    if run.returncode != 0 or len(results) != len(chains):
        print("\n".join(run.stdout.splitlines()[-10:]))
        return verdict(False, "simulation ended without a result for every chain")
    wrong = sum(int(bad) for _, _, bad in results)
    compared = sum(int(count) for _, count, _ in results)
    short = [chain for chain, count, _ in results if int(count) < options.extra_cycles]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    flops = sum(chain["length"] for chain in chains)
    summary = f"{top_name}, {len(chains)} chains of {lengths} flops ({flops}), {cycles} shift cycles, {compared} bits compared"
    if wrong or short:
        return verdict(False, f"{summary}, {wrong} wrong")
    return verdict(True, summary)


if __name__ == "__main__":
    sys.exit(main())
