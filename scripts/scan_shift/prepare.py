#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PATTERN_LENGTH = 144
FLOP_OUTPUT_DELAY = "0.01"

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|`[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                       r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
KEYWORDS = {"input", "output", "inout", "wire", "reg"}


class NetlistError(Exception):
    pass


# STRUCTURAL NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xXzZ?" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    size = int(width) if width else len(bits)
    return [f"1'b{bit.lower()}" for bit in bits.rjust(size, "0")[-size:]]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = [token for token in TOKEN.findall(path.read_text())
                       if not token.startswith(("//", "/*", "`"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.take()
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
            for index, (left, right) in enumerate(zip(target, source)):
                module.instances.append(("assign", f"assign_{len(module.instances)}_{index}", {"A": [right], "Y": [left]}))
            return
        cell = keyword
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, instance, connections))


# CELL MODELS
def model_blocks(path):
    text = path.read_text()
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"(?ms)^module\s+(\w+).*?^endmodule", text)}
    primitives = {match.group(1): match.group(0)
                  for match in re.finditer(r"(?ms)^primitive\s+(\w+).*?^endprimitive", text)}
    return modules, primitives


def model_pins(text):
    pins = {}
    for direction, msb, lsb, names in DIRECTION.findall(text):
        for name in re.split(r"\s*,\s*", names.strip()):
            if name and name not in KEYWORDS:
                if msb:
                    high, low = int(msb), int(lsb)
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        pins[f"{name}[{index}]"] = direction
                else:
                    pins[name] = direction
    return pins


def write_cells(needed, kit_dir, extra_models, path):
    kit_modules, primitives = {}, {}
    for file in sorted(kit_dir.glob("asap7sc7p5t_*.v")) + [kit_dir / "empty.v"]:
        modules, found = model_blocks(file)
        kit_modules.update(modules)
        primitives.update(found)

    given = {}
    for file in extra_models:
        given.update(model_blocks(file)[0])

    pins = {name: model_pins(text) for name, text in given.items()}
    blocks = []
    missing = []
    for cell in sorted(needed - set(given)):
        match = re.match(r"(.*_ASAP7_75t_)([A-Z]+)$", cell)
        source = match and kit_modules.get(match.group(1) + "R")
        if not source:
            missing.append(cell)
            continue
        text = source.replace(match.group(1) + "R", cell, 1)

        # The models have no delay of their own, and the clock trees are
        # buffered, so a flop could see its clock a few zero-time steps after
        # the flop before it has already changed. A small delay on every flop
        # output keeps each shift to one stage per edge.
        if "altos_dff" in text:
            text = re.sub(r"\bbuf\s*\((QN?),", rf"buf #({FLOP_OUTPUT_DELAY}) (\1,", text)
        blocks.append(text)
        pins[cell] = model_pins(text)
    if missing:
        raise NetlistError("no cell model for " + ", ".join(missing))

    with path.open("w") as out:
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        for text in blocks:
            out.write(text + "\n\n")
        out.write("`endcelldefine\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
    return pins


# CONNECTIVITY
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$|^assign$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_[A-Z]+$")
SCAN_FLOP = re.compile(r"^SDF([HL])\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[A-Z]+$")


class Level:
    def __init__(self, module, pins):
        self.module = module
        self.cells = {}
        self.connections = {}
        self.drivers = {}
        self.loads = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for cell, instance, connections in module.instances:
            self.cells[instance] = cell
            self.connections[instance] = {}
            directions = {"A": "input", "Y": "output"} if cell == "assign" else pins.get(cell)
            if directions is None:
                raise NetlistError(f"no pin directions for {cell}")
            for pin, nets in connections.items():
                names = [pin] if len(nets) == 1 and pin in directions else \
                    [name for name in directions if name.startswith(pin + "[")]
                if len(names) != len(nets):
                    raise NetlistError(f"{module.name}: {instance}.{pin} connects {len(nets)} bits to {len(names)} pins")
                for name, net in zip(names, nets):
                    self.connections[instance][name] = net
                    if directions[name] == "output":
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def net(self, instance, pin):
        return self.connections[instance].get(pin)

    def output(self, instance):
        return self.net(instance, "Y")

    # Follows a net through buffers and inverters to the scan inputs, scan
    # outputs and partition scan pins that it reaches.
    def reach(self, net, partitions):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append((("port", pin), inverted))
                    continue
                cell = self.cells[instance]
                if BUFFER.match(cell):
                    stack.append((self.output(instance), inverted))
                elif INVERTER.match(cell):
                    stack.append((self.output(instance), inverted ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((("flop", instance), inverted))
                elif cell in partitions and pin.startswith("scan_in["):
                    found.append((("partition", instance, pin), inverted))
        return found

    # The clock port and edge that reach a clock pin through buffers,
    # inverters and clock gates.
    def clock_root(self, net):
        inverted = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port":
                return pin, inverted
            cell = self.cells[instance]
            if BUFFER.match(cell):
                net = self.net(instance, "A")
            elif INVERTER.match(cell):
                net = self.net(instance, "A")
                inverted ^= 1
            elif CLOCK_GATE.match(cell):
                net = self.net(instance, "CLK")
            else:
                return None
        return None

    def flop_clock(self, instance):
        root = self.clock_root(self.net(instance, "CLK"))
        if root is None:
            return None
        port, inverted = root
        falling = SCAN_FLOP.match(self.cells[instance]).group(1) == "L"
        return port if inverted == falling else "~" + port

    def scan_flops(self):
        return [instance for instance, cell in self.cells.items() if SCAN_FLOP.match(cell)]


# CHAINS
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.clocks = set()
        self.flops = []
        self.problem = None

    @property
    def clock(self):
        return "+".join(sorted(self.clocks)) if self.clocks else "none"


def trace(level, index, partition_chains=None, partition_clock=None):
    chain = Chain(index)
    partition_chains = partition_chains or {}
    net = f"scan_in[{index}]"
    if net not in level.drivers:
        chain.problem = f"no port {net}"
        return chain
    visited = set()
    while True:
        found = level.reach(net, partition_chains)
        if not found:
            chain.problem = f"broken after {chain.flops[-1] if chain.flops else 'scan_in'}"
            return chain
        if len({terminal for terminal, _ in found}) > 1:
            chain.problem = f"forks after {chain.flops[-1] if chain.flops else 'scan_in'}"
            return chain
        terminal, inverted = found[0]
        chain.inverted ^= inverted
        if terminal[0] == "port":
            if terminal[1] != f"scan_out[{index}]":
                chain.problem = f"ends at {terminal[1]}"
            return chain
        if terminal[0] == "flop":
            instance = terminal[1]
            if instance in visited:
                chain.problem = f"loops at {instance}"
                return chain
            visited.add(instance)
            chain.flops.append(instance)
            chain.length += 1
            chain.inverted ^= 1
            clock = level.flop_clock(instance)
            chain.clocks.add(clock or f"unknown at {instance}")
            net = level.net(instance, "QN")
            continue

        # A partition's chain, traced in the partition's own netlist.
        _, instance, pin = terminal
        number = int(pin[len("scan_in["):-1])
        inner = partition_chains[level.cells[instance]][number]
        if inner.problem:
            chain.problem = f"{instance} chain {number}: {inner.problem}"
            return chain
        if (instance, number) in visited:
            chain.problem = f"loops at {instance} chain {number}"
            return chain
        visited.add((instance, number))
        chain.flops.append((instance, number))
        chain.length += inner.length
        chain.inverted ^= inner.inverted
        for clock in inner.clocks:
            chain.clocks.add(partition_clock(instance, clock))
        net = level.net(instance, f"scan_out[{number}]")


def trace_level(level, expected_ring, partition_chains=None, partition_clock=None, expected_partition=None):
    count = len(level.module.bits("scan_in"))
    chains = [trace(level, index, partition_chains, partition_clock) for index in range(count)]
    for chain in chains:
        if chain.problem:
            continue
        expected = "clk_ring" if chain.index in expected_ring else "clk_core"
        if chain.clocks != {expected}:
            chain.problem = f"clocked by {chain.clock}, not {expected}"
        elif expected_partition:
            passed = [flop for flop in chain.flops if isinstance(flop, tuple)]
            if passed != expected_partition(chain.index):
                chain.problem = "passes " + (" ".join(f"{name} chain {number}" for name, number in passed) or "no partition")

    # Every scan flop and every partition chain sits on exactly one chain.
    owners = {}
    for chain in chains:
        for flop in chain.flops:
            owners.setdefault(flop, []).append(chain.index)
    repeated = {flop: indices for flop, indices in owners.items() if len(indices) > 1}
    for flop, indices in repeated.items():
        for index in indices:
            name = f"{flop[0]} chain {flop[1]}" if isinstance(flop, tuple) else flop
            chains[index].problem = chains[index].problem or f"shares {name} with chains {indices}"
    unchained = [flop for flop in level.scan_flops() if flop not in owners]
    return chains, unchained


# TESTBENCH
def testbench(module, chains, path):
    count = len(chains)
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(str(chain.inverted) for chain in chains)
    domains = ", ".join("-1" if chain.problem else "1" if chain.clocks == {"clk_ring"} else "0" for chain in chains)
    ties = [f"    .{port}('0)," for port in module.ports
            if module.directions.get(port) == "input"
            and port not in ("clk_core", "clk_ring", "scan_en", "scan_in")]
    path.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int PATTERN = {PATTERN_LENGTH};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int DOMAIN [CHAINS] = '{{{domains}}};

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit stream [CHAINS][PATTERN];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Functional inputs, resets included, are held low. In shift every flop
  // takes SI and every clock gate is open, so none of them matters.
  {module.name} dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_en(scan_en),
{chr(10).join(ties)}
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERNS
  // A walking one, a walking zero at an offset that differs between
  // neighbouring chains, and a pseudo-random tail seeded by the chain.
  initial begin
    logic [15:0] state;
    int offset;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'(chain * 40503 + 1);
      offset = 4 + chain % 16;
      for (int index = 0; index < PATTERN; index++) begin
        if (index < 24) stream[chain][index] = (index == offset);
        else if (index < 48) stream[chain][index] = (index - 24 != offset);
        else begin
          stream[chain][index] = state[0];
          state = state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
        end
      end
      first_error[chain] = -1;
    end
  end

  // SHIFT
  // One domain at a time, with the other clock stopped, so a chain that
  // holds a flop of the other clock does not shift through.
  task automatic shift(input int domain);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (DOMAIN[chain] == domain && LENGTH[chain] + PATTERN > cycles) cycles = LENGTH[chain] + PATTERN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (DOMAIN[chain] == domain) scan_in[chain] = cycle < PATTERN ? stream[chain][cycle] : 1'b0;
      #2.5;
      if (domain == 0) clk_core = 1'b1;
      else clk_ring = 1'b1;
      #5;
      clk_core = 1'b0;
      clk_ring = 1'b0;
      #2.5;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = cycle + 1 - LENGTH[chain];
        if (DOMAIN[chain] != domain || index < 0 || index >= PATTERN) continue;
        checked[chain]++;
        if (scan_out[chain] !== (stream[chain][index] ^ INVERTED[chain])) begin
          errors[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle + 1;
        end
      end
    end
  endtask

  initial begin
    #10;
    scan_en = 1'b1;
    #10;
    shift(0);
    shift(1);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT %0d %0d %0d %0d %0d", chain, DOMAIN[chain], checked[chain], errors[chain], first_error[chain]);
    $display("SHIFT DONE %0t", $time);
    $finish;
  end
endmodule
""")


# RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--partition", type=Path)
    parser.add_argument("--partition-module", default="c2c_link")
    parser.add_argument("--ring-chains", type=int, nargs="+", required=True)
    parser.add_argument("--partition-ring-chains", type=int, nargs="*", default=[])
    parser.add_argument("--kit-models", required=True, type=Path)
    parser.add_argument("--models", type=Path, nargs="*", default=[])
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for file in [args.netlist, args.partition, *args.models]:
        if file is not None and not file.is_file():
            raise NetlistError(f"no file {file}")
    if not args.kit_models.is_dir():
        raise NetlistError(f"no cell models in {args.kit_models}")

    modules = Parser(args.netlist).modules()
    if args.level not in modules:
        raise NetlistError(f"{args.netlist} holds no module {args.level}")
    netlists = [args.netlist]
    if args.partition:
        inner = Parser(args.partition).modules()
        if args.partition_module not in inner:
            raise NetlistError(f"{args.partition} holds no module {args.partition_module}")
        modules.update(inner)
        netlists.append(args.partition)

    needed = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules) - {"assign"}
    args.out.mkdir(parents=True, exist_ok=True)
    pins = write_cells(needed, args.kit_models, args.models, args.out / "cells.v")
    for name, module in modules.items():
        pins[name] = {bit: module.directions[port] for port in module.ports for bit in module.bits(port)}

    partition_chains = None
    partition_clock = None
    expected_partition = None
    top = Level(modules[args.level], pins)
    ring_chains = set(args.ring_chains)
    if args.partition:
        inner_level = Level(modules[args.partition_module], pins)
        inner_chains, inner_unchained = trace_level(inner_level, set(args.partition_ring_chains))
        partition_chains = {args.partition_module: inner_chains}

        def partition_clock(instance, clock):
            port = clock.lstrip("~")
            root = top.clock_root(top.net(instance, port))
            if root is None:
                return f"unknown at {instance}.{port}"
            name, inverted = root
            return name if inverted == clock.startswith("~") else "~" + name

        # The partitions' chains take the lowest scan ports, in the order of
        # the instance numbers.
        instances = [name for name, cell in top.cells.items() if cell == args.partition_module]
        instances.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        width = len(inner_chains)
        ring_chains |= {number * width + chain for number in range(len(instances)) for chain in args.partition_ring_chains}

        def expected_partition(index):
            if index >= len(instances) * width:
                return []
            return [(instances[index // width], index % width)]

    chains, unchained = trace_level(top, ring_chains, partition_chains, partition_clock, expected_partition)
    if args.partition:
        unchained = [f"{args.partition_module}/{flop}" for flop in inner_unchained] + unchained

    with (args.out / "chains.tsv").open("w") as out:
        for chain in chains:
            out.write("\t".join([args.level, str(chain.index), str(chain.length), chain.clock,
                                 str(chain.inverted), chain.problem or "traced"]) + "\n")
        out.write(f"unchained\t{len(unchained)}\t{' '.join(unchained[:5])}\n")
    with (args.out / "order.txt").open("w") as out:
        for chain in chains:
            for position, flop in enumerate(chain.flops, 1):
                name = f"{flop[0]} chain {flop[1]}" if isinstance(flop, tuple) else flop
                out.write(f"{chain.index} {position} {name}\n")

    testbench(modules[args.level], chains, args.out / "tb.sv")
    with (args.out / "files.f").open("w") as out:
        for file in [args.out / "cells.v", *args.models, *netlists, args.out / "tb.sv"]:
            out.write(f"{file.resolve()}\n")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        sys.exit(1)
