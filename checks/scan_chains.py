import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"[^"]*"|\\\S+|[A-Za-z_][A-Za-z0-9_$]*'
                   r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_TO_OUTPUT_NS = 0.1               # annotated on every scan flop, all else has no delay
SHOWN = 8                              # offending objects listed for each failed item
PLAY = 0.05                            # share of the die's long side below which a turn is not counted
DEF_POINT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, figure, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if passed:
            return
        for line in list(details)[:SHOWN]:
            print(f"     {line}")
        if len(details) > SHOWN:
            print(f"     ... and {len(details) - SHOWN} more")
        self.failed.append(name)


# NETLIST
# A flat structural netlist as OpenROAD and Yosys write it: declarations,
# assigns and cell instances with named connections.

class Instance:
    def __init__(self, cell, name, connections, token):
        self.cell = cell
        self.name = name
        self.connections = connections     # pin: net bits, most significant first
        self.token = token                 # position of the name among the file's tokens


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.aliases = []


def bits_of(module, name):
    if name not in module.ranges:
        return [name]
    msb, lsb = module.ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = [token for token in TOKEN.findall(Path(path).read_text())
                       if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise ValueError(f"{self.path}: expected '{expected}' but found '{token}' "
                             f"(token {self.position})")
        self.position += 1
        return token

    def skip_attributes(self):
        while self.peek() == "(" and self.tokens[self.position + 1] == "*":
            while not (self.take() == "*" and self.peek() == ")"):
                pass
            self.take(")")

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token is None:
            raise ValueError(f"{self.path}: unexpected end of file")
        if token == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d*'", token):
            self.take()
            width, _, value = token.partition("'")
            return [f"constant {value}"] * int(width or 1)
        name = self.name()
        if self.peek() != "[":
            return bits_of(module, name)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.skip_attributes()
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name(), self)
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token[1:] if token.startswith("\\") else token)
            self.take(")")
        self.take(";")
        while True:
            self.skip_attributes()
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                if self.peek() in ("wire", "reg"):
                    self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if span is not None:
                        module.ranges[name] = span
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ValueError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.aliases += list(zip(target, source))
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            self.take()
            while True:
                part = self.take()
                depth += {"(": 1, ")": -1}.get(part, 0)
                if depth == 0:
                    break
        token = self.position
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections, token))


def read_netlists(paths):
    modules = {}
    for path in paths:
        found = Parser(path).modules()
        if not found:
            raise ValueError(f"{path} defines no module")
        for name in found:
            if name in modules:
                raise ValueError(f"module {name} is defined twice ({path})")
        modules.update(found)
    return modules


# CONNECTIVITY

class Nets:
    """The pins on each net bit of a module, with assigned nets merged."""

    def __init__(self, module, modules):
        self.parent = {}
        for target, source in module.aliases:
            if not source.startswith("constant"):
                self.join(target, source)
        self.loads = {}
        self.pins = {}
        for index, instance in enumerate(module.instances):
            for pin, bits in instance.connections.items():
                pin_bits = self.pin_bits(modules.get(instance.cell), pin, len(bits))
                for pin_bit, net in zip(pin_bits, bits):
                    if net.startswith("constant"):
                        continue
                    root = self.find(net)
                    self.loads.setdefault(root, []).append((index, pin_bit))
                    self.pins[(index, pin_bit)] = root

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    @staticmethod
    def pin_bits(cell_module, pin, width):
        if cell_module is not None and pin in cell_module.ranges:
            return bits_of(cell_module, pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


# CHAINS

def is_scan_flop(instance):
    return "SI" in instance.connections and "CLK" in instance.connections


def is_flop(instance):
    """A scan flop, or a flop that should have been one; reset synchronizers are left out."""
    pins = instance.connections
    if is_scan_flop(instance):
        return True
    return ("CLK" in pins and ("Q" in pins or "QN" in pins)
            and not {"RESETN", "SETN"} & set(pins))


class Chain:
    def __init__(self):
        self.flops = 0
        self.inverters = 0
        self.parity = 0
        self.end = None
        self.problem = None
        self.through = []
        self.path = []                     # ("flop", name) or ("block", name, cell, scan_in, scan_out)


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    @staticmethod
    def scan_pins(module, kind):
        return [bit for port in module.ports if port == kind for bit in bits_of(module, port)]

    def trace_module(self, name):
        """Every chain of a module, keyed by its scan_in bit, and the flops on none."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        nets = Nets(module, self.modules)
        outputs = {nets.find(bit): bit for bit in self.scan_pins(module, "scan_out")}
        chains = {}
        on_chain = set()
        for start in self.scan_pins(module, "scan_in"):
            chains[start] = self.trace_chain(module, nets, nets.find(start), outputs, on_chain)
        stray = [instance for index, instance in enumerate(module.instances)
                 if is_flop(instance) and index not in on_chain]
        self.traced[name] = (chains, stray)
        return chains, stray

    def successors(self, module, nets, net, outputs):
        """Chain links on a net, directly or behind repeaters, with the inverters passed."""
        links = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                links.append(("port", outputs[current], inverters))
            for index, pin in nets.loads.get(current, []):
                instance = module.instances[index]
                if pin == "SI" and is_scan_flop(instance):
                    links.append(("flop", index, inverters))
                elif instance.cell in self.modules and pin.startswith("scan_in["):
                    links.append(("block", (index, pin), inverters))
                elif REPEATER.match(instance.cell) and pin == "A":
                    output = nets.pins.get((index, "Y"))
                    if output is not None:
                        step = 1 if INVERTER.match(instance.cell) else 0
                        pending.append((output, inverters + step))
        return links

    def trace_chain(self, module, nets, net, outputs, on_chain):
        chain = Chain()
        while True:
            links = self.successors(module, nets, net, outputs)
            if not links:
                chain.problem = f"ends after {chain.flops} flops at net {net}, on no scan_out port"
                return chain
            if len(links) > 1:
                where = ", ".join(self.describe(module, link) for link in links[:4])
                chain.problem = f"forks after {chain.flops} flops at net {net}: {where}"
                return chain
            kind, target, inverters = links[0]
            chain.inverters += inverters
            chain.parity ^= inverters & 1
            if kind == "port":
                chain.end = target
                return chain

            if kind == "flop":
                if target in on_chain:
                    chain.problem = f"meets {module.instances[target].name} a second time"
                    return chain
                on_chain.add(target)
                instance = module.instances[target]
                chain.flops += 1
                chain.path.append(("flop", instance.name))
                output = "QN" if "QN" in instance.connections else "Q"
                chain.parity ^= output == "QN"
                net = nets.pins.get((target, output))
                if net is None:
                    chain.problem = f"{instance.name} ({instance.cell}) drives no net from {output}"
                    return chain
                continue

            index, pin = target
            instance = module.instances[index]
            inner, _ = self.trace_module(instance.cell)
            part = inner.get(pin)
            if part is None or part.problem or part.end is None:
                reason = part.problem if part else "does not exist"
                chain.problem = f"runs into {instance.name}/{pin}, whose chain {reason}"
                return chain
            chain.flops += part.flops
            chain.inverters += part.inverters
            chain.parity ^= part.parity
            chain.through.append(f"{instance.name}/{pin}->{part.end}")
            chain.path.append(("block", instance.name, instance.cell, pin, part.end))
            net = nets.pins.get((index, part.end))
            if net is None:
                chain.problem = f"{instance.name}/{part.end} drives no net"
                return chain

    @staticmethod
    def describe(module, link):
        kind, target, _ = link
        if kind == "port":
            return f"port {target}"
        if kind == "flop":
            return f"{module.instances[target].name}/SI"
        index, pin = target
        return f"{module.instances[index].name}/{pin}"


# PLACEMENT
# Chain lengths come from each level's DEF: the Manhattan distances between
# successive chain elements, from the scan_in pin to the scan_out pin, at cell
# origins and pin positions. A partition counts at its parent from its scan_in
# pin to its scan_out pin, and its own chain is added from its own DEF; a block
# placed in N, S, FN or FS keeps the Manhattan length of its chain. The run
# along the die's long side counts how often a chain goes from end to end: it
# adds up the distances between the chain's turns along that side, leaving out
# turns of less than PLAY of it, which a chain makes between neighbouring flops.

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Placement:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.components = {}               # name: x, y, orientation
        self.pins = {}                     # name: x, y
        section = None
        current = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif section is None and words[0] == "DESIGN":
                self.design = words[1]
            elif section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif section is None and words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif section is not None:
                if words[0] == "-":
                    current = plain(words[1])
                point = DEF_POINT.search(line)
                if point and current is not None:
                    x, y, orientation = int(point[1]), int(point[2]), point[3]
                    if section == "COMPONENTS":
                        self.components[current] = (x, y, orientation)
                    else:
                        self.pins.setdefault(current, (x, y))
                if section == "COMPONENTS" and line.rstrip().endswith(";"):
                    current = None
        if self.design is None or self.dbu is None or self.die is None:
            raise ValueError(f"{path} has no DESIGN, UNITS or DIEAREA line")

    def size(self):
        return self.die[2] - self.die[0], self.die[3] - self.die[1]

    def component(self, name):
        if name not in self.components:
            raise ValueError(f"{name} is not placed in {self.path}")
        return self.components[name][:2]

    def pin(self, name):
        if name not in self.pins:
            raise ValueError(f"pin {name} is not placed in {self.path}")
        return self.pins[name]

    def block_pin(self, name, block, pin):
        if name not in self.components:
            raise ValueError(f"{name} is not placed in {self.path}")
        x, y, orientation = self.components[name]
        pin_x, pin_y = block.pin(pin)
        pin_x -= block.die[0]
        pin_y -= block.die[1]
        width, height = block.size()
        if orientation not in ("N", "S", "FN", "FS"):
            raise ValueError(f"{name} stands in orientation {orientation}, which the trace does not turn")
        if orientation in ("S", "FN"):
            pin_x = width - pin_x
        if orientation in ("S", "FS"):
            pin_y = height - pin_y
        return x + pin_x, y + pin_y


class Length:
    def __init__(self):
        self.wire = 0                      # at this level, in database units
        self.along = 0                     # run along the die's long side, in database units
        self.inside = 0.0                  # inside partitions, in um


def travel(values, play):
    """The distance between the turning points of a walk, turns within play left out."""
    turn = extreme = values[0]
    direction = 0
    distance = 0
    for value in values[1:]:
        if direction == 0:
            if abs(value - turn) > play:
                direction = 1 if value > turn else -1
                extreme = value
        elif (value - extreme) * direction > 0:
            extreme = value
        elif (extreme - value) * direction > play:
            distance += abs(extreme - turn)
            turn = extreme
            extreme = value
            direction = -direction
    return distance + abs(extreme - turn) + abs(values[-1] - extreme)


def measure(tracer, placements, module, start, chain):
    """The wire of a traced chain at its level and inside its partitions."""
    place = placements[module]
    width, height = place.size()
    length = Length()
    points = [[place.pin(start)]]
    for element in chain.path:
        if element[0] == "flop":
            points[-1].append(place.component(element[1]))
            continue
        _, name, cell, scan_in, scan_out = element
        if cell not in placements:
            raise ValueError(f"{name} ({cell}) has no DEF")
        block = placements[cell]
        points[-1].append(place.block_pin(name, block, scan_in))
        points.append([place.block_pin(name, block, scan_out)])
        inner = measure(tracer, placements, cell, scan_in, tracer.traced[cell][0][scan_in])
        length.inside += inner.wire / block.dbu + inner.inside
    points[-1].append(place.pin(chain.end))
    for run in points:
        for (x0, y0), (x1, y1) in zip(run, run[1:]):
            length.wire += abs(x1 - x0) + abs(y1 - y0)
    axis = 0 if width >= height else 1
    length.along = travel([point[axis] for run in points for point in run], PLAY * max(width, height))
    return length


def report_lengths(report, tracer, placements, order):
    for module in order:
        place = placements[module]
        width, height = place.size()
        long_side = max(width, height)
        print(f"level {module}: die {width / place.dbu:.2f} x {height / place.dbu:.2f} um, "
              f"placement from {place.path}")
        chains, _ = tracer.trace_module(module)
        for start, chain in sorted(chains.items(), key=lambda item: chain_index(item[0])):
            name = f"{module} chain {chain_index(start)} length"
            expected = start.replace("scan_in", "scan_out")
            if chain.problem is not None or chain.end != expected:
                report.item(name, False, f"not traced: {chain.problem or f'ends at {chain.end}'}")
                continue
            try:
                length = measure(tracer, placements, module, start, chain)
            except ValueError as error:
                report.item(name, False, str(error))
                continue
            wire = length.wire / place.dbu
            figure = (f"{chain.flops} flops, {wire:.0f} um, "
                      f"{length.along / long_side:.2f} lengths of the die run along its long side")
            if chain.through:
                figure += (f", through {' '.join(chain.through)}, {length.inside:.0f} um inside, "
                           f"{wire + length.inside:.0f} um in all")
            report.item(name, True, figure)


# SIMULATION INPUTS
# Icarus reads no SDF instance name that holds a dot, and the flattened flop
# names all do, so the simulated netlists give every scan flop a plain name.
# The SDF then delays each scan flop's output, so that a clock tree that is
# deeper at the capturing flop cannot race the shift in a simulation without
# delays.

def write_renamed(modules, directory):
    renamed = {}
    parsers = {id(module.source): module.source for module in modules.values()}.values()
    for number, parser in enumerate(parsers):
        tokens = list(parser.tokens)
        for module in modules.values():
            if module.source is not parser:
                continue
            taken = {instance.name for instance in module.instances}
            count = 0
            for instance in module.instances:
                if not is_scan_flop(instance):
                    continue
                while f"scan_cell_{count}" in taken:
                    count += 1
                plain = f"scan_cell_{count}"
                count += 1
                tokens[instance.token] = plain
                renamed.setdefault(module.name, []).append((plain, instance))
        text = []
        for token in tokens:
            text.append(token)
            text.append("\n" if token in (";", "endmodule") else " ")
        text = re.sub(r"\( \*(?= )", "(*", "".join(text))
        text = re.sub(r"(?<= )\* \)", "*)", text)
        (directory / f"{number}_{Path(parser.path).name}").write_text(text)
    return renamed


def flop_paths(modules, renamed, name, prefix=""):
    paths = [(prefix + plain, instance) for plain, instance in renamed.get(name, [])]
    for instance in modules[name].instances:
        if instance.cell in modules:
            paths += flop_paths(modules, renamed, instance.cell, f"{prefix}{instance.name}.")
    return paths


def write_sdf(path, top, flops):
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{top}")', " (DIVIDER .)",
             " (TIMESCALE 1ns)"]
    for instance_path, instance in flops:
        output = "QN" if "QN" in instance.connections else "Q"
        delay = f"({CLOCK_TO_OUTPUT_NS})"
        lines.append(f' (CELL (CELLTYPE "{instance.cell}") (INSTANCE {instance_path})'
                     f" (DELAY (ABSOLUTE (IOPATH (posedge CLK) {output} {delay} {delay}))))")
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def chain_index(port_bit):
    return int(port_bit[port_bit.index("[") + 1:-1]) if "[" in port_bit else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="the level's netlist, then the netlists of its partitions")
    parser.add_argument("--out", type=Path,
                        help="folder for the renamed netlists, the SDF and the bench's plusargs")
    parser.add_argument("--placement", nargs="+", type=Path, default=[],
                        help="DEF of each level, for the length of every chain")
    args = parser.parse_args()
    report = Report()

    try:
        modules = read_netlists(args.netlists)
        top = next(iter(modules))
        placements = {}
        for path in args.placement:
            place = Placement(path)
            if place.design not in modules:
                raise ValueError(f"{path} places {place.design}, which no netlist defines")
            placements[place.design] = place
    except (OSError, ValueError) as error:
        report.item("netlists", False, str(error))
        sys.exit(1)
    print(f"level {top}, modules " + ", ".join(sorted(modules)))

    # TRACE
    tracer = Tracer(modules)
    chains, stray = tracer.trace_module(top)
    if not chains:
        report.item("chains", False, f"{top} has no scan_in port")
        sys.exit(1)

    plusargs = [f"+chains={len(chains)}"]
    for start, chain in sorted(chains.items(), key=lambda item: chain_index(item[0])):
        k = chain_index(start)
        expected = start.replace("scan_in", "scan_out")
        if chain.problem is None and chain.end != expected:
            chain.problem = f"ends at {chain.end}, not {expected}"
        if chain.problem is None and chain.flops == 0:
            chain.problem = "holds no flop"
        through = f", through {' '.join(chain.through)}" if chain.through else ""
        figure = (f"{chain.flops} flops, {chain.inverters} inverters, "
                  f"{'inverting' if chain.parity else 'not inverting'}{through}")
        report.item(f"chain {k} trace", chain.problem is None,
                    f"{figure}; {chain.problem}" if chain.problem else figure)
        plusargs += [f"+length{k}={chain.flops}", f"+parity{k}={chain.parity}"]

    # Each partition's flops are counted once, however many copies stand at the top.
    stray_names = [f"{instance.name} ({instance.cell})" for instance in stray]
    for name in sorted(tracer.traced):
        if name != top:
            stray_names += [f"{name}: {instance.name}" for instance in tracer.traced[name][1]]
    report.item("flops off the chains", not stray_names,
                f"{len(stray_names)} flops on no chain, reset synchronizers aside", stray_names)

    # LENGTHS
    if args.placement:
        order = [top] + sorted(name for name in placements if name != top)
        if top not in placements:
            report.item("lengths", False, f"no DEF of {top} among the placements")
        else:
            report_lengths(report, tracer, placements, order)

    # SIMULATION INPUTS
    if args.out is None:
        sys.exit(1 if report.failed else 0)
    netlist_folder = args.out / "renamed"
    netlist_folder.mkdir(parents=True, exist_ok=True)
    renamed = write_renamed(modules, netlist_folder)
    flops = flop_paths(modules, renamed, top)
    write_sdf(args.out / "scan_flops.sdf", top, flops)
    print(f"{len(flops)} scan flops get a clock to output delay of {CLOCK_TO_OUTPUT_NS} ns")
    (args.out / "chains.args").write_text("\n".join(plusargs) + "\n")
    sys.exit(1 if report.failed else 0)


main()
