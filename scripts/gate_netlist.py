#!/usr/bin/env python3
"""Scan chain tracing and test edits on the flow's structural netlists"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def name_of(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Parser:
    """Reads one statement at a time from the flow's Verilog writer's
    output: port and wire declarations, cell instances with named pins and
    assign statements."""

    def __init__(self, text):
        self.text = text

    def modules(self):
        found = {}
        module = None
        for statement in re.finditer(r"[^;]*;", self.text):
            tokens = TOKEN.findall(statement.group(0))
            start = statement.start()
            while tokens and tokens[0] == "endmodule":
                module = None
                tokens = tokens[1:]
            if not tokens:
                continue
            # a statement's leading whitespace belongs to it
            start += len(statement.group(0)) - len(statement.group(0).lstrip())
            if tokens[0] == "module":
                module = Module(name_of(tokens[1]))
                found[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"statement outside a module: {' '.join(tokens[:6])}")
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declaration(module, tokens)
            elif tokens[0] == "assign":
                self.assignment(module, tokens)
            else:
                self.instance(module, tokens, start, statement.end())
        return found

    def declaration(self, module, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for token in rest:
            if token in (",", ";"):
                continue
            name = name_of(token)
            module.widths[name] = width
            if kind != "wire":
                module.ports[name] = kind

    def bits(self, module, tokens):
        """Bits of a connection expression, most significant first."""
        result = []
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in ("{", "}", ","):
                i += 1
                continue
            if re.match(r"^\d+'", token):
                size, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                if base == "b":
                    binary = digits
                elif base == "h":
                    binary = "".join(format(int(d, 16), "04b") for d in digits)
                else:
                    binary = format(int(digits), "b")
                binary = binary.rjust(int(size), "0")[-int(size):]
                result.extend("1'b" + b for b in binary)
                i += 1
                continue
            name = name_of(token)
            if i + 1 < len(tokens) and tokens[i + 1] == "[":
                close = tokens.index("]", i)
                if close - i == 3:
                    result.append(f"{name}[{tokens[i + 2]}]")
                else:
                    msb, lsb = int(tokens[i + 2]), int(tokens[i + 4])
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{b}]" for b in range(msb, lsb + step, step))
                i = close + 1
                continue
            width = module.widths.get(name)
            if width is None:
                result.append(name)
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{b}]" for b in range(msb, lsb + step, step))
            i += 1
        return result

    def assignment(self, module, tokens):
        equal = tokens.index("=")
        left = self.bits(module, tokens[1:equal])
        right = self.bits(module, tokens[equal + 1:-1])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(tokens)}")
        module.aliases.extend(zip(left, right))

    def instance(self, module, tokens, start, end):
        if len(tokens) < 4 or tokens[2] != "(":
            raise NetlistError(f"unparsed statement: {' '.join(tokens[:8])}")
        cell = name_of(tokens[0])
        name = name_of(tokens[1])
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i] == ".":
                pin = tokens[i + 1]
                depth = 0
                j = i + 2
                while True:
                    if tokens[j] == "(":
                        depth += 1
                    elif tokens[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                pins[pin] = self.bits(module, tokens[i + 3:j])
                i = j + 1
            else:
                i += 1
        module.instances.append(Instance(cell, name, pins, start, end))


class Netlist:
    """One module with its connectivity: loads and driver of every bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.block_pins = {}
        for instance in module.instances:
            block = blocks.get(instance.cell)
            for pin, bits in instance.pins.items():
                if block is not None and block.widths.get(pin) is not None:
                    msb, lsb = block.widths[pin]
                    step = -1 if msb >= lsb else 1
                    pin_bits = [f"{pin}[{b}]" for b in range(msb, lsb + step, step)]
                elif len(bits) > 1:
                    pin_bits = [f"{pin}[{b}]" for b in range(len(bits) - 1, -1, -1)]
                else:
                    pin_bits = [pin]
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{instance.name} pin {pin}: {len(bits)} bits for {len(pin_bits)}")
                if block is not None:
                    is_output = block.ports.get(pin) == "output"
                else:
                    is_output = pin in CELL_OUTPUTS
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    if block is not None:
                        self.block_pins[(instance.name, pin_bit)] = net
                    if is_output:
                        self.drivers[net].append((instance, pin_bit))
                    else:
                        self.loads[net].append((instance, pin_bit))

    def block_output(self, instance, pin_bit):
        return self.block_pins.get((instance.name, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def port_bits(self, port):
        width = self.module.widths.get(port)
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{b}]" for b in range(msb, lsb + step, step)]

    def scan_outputs(self):
        """Map from net to the scan_out bits that it reaches."""
        result = defaultdict(list)
        if self.module.ports.get("scan_out") == "output":
            for bit in self.port_bits("scan_out"):
                result[self.find(bit)].append(bit)
        return result

    def scan_endpoints(self, net, outputs):
        """Scan pins reached from a net through buffers and inverters:
        (kind, object, pin, inversions)."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            net, invert = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in outputs.get(net, []):
                found.append(("port", None, bit, invert))
            for instance, pin in self.loads.get(net, []):
                if instance.cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, invert))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, pin, invert))
                elif BUFFER.match(instance.cell) and pin == "A":
                    stack.append((self.find(instance.pins["Y"][0]), invert))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.append((self.find(instance.pins["Y"][0]), invert ^ 1))
        return found


def trace(netlist, block_chains):
    """Chains of one module; block_chains gives each block's own chains."""
    outputs = netlist.scan_outputs()
    chains = []
    on_chain = set()
    scan_in = netlist.port_bits("scan_in") if "scan_in" in netlist.module.ports else []
    for bit in sorted(scan_in, key=lambda b: int(b.split("[")[1][:-1])):
        index = int(bit.split("[")[1][:-1])
        length = 0
        invert = 0
        flops = []
        net = netlist.find(bit)
        result = None
        visited = set()
        while result is None:
            if net in visited:
                result = f"broken: loops back at net {net}"
                break
            visited.add(net)
            ends = netlist.scan_endpoints(net, outputs)
            if not ends:
                result = f"broken: net {net} after {length} flops reaches no scan input"
                break
            if len(ends) > 1:
                names = ", ".join(f"{e[1].name if e[1] else ''} {e[2]}".strip() for e in ends[:4])
                result = f"broken: net {net} after {length} flops forks to {names}"
                break
            kind, instance, pin, path_invert = ends[0]
            invert ^= path_invert
            if kind == "port":
                result = ("end", pin)
            elif kind == "flop":
                length += 1
                invert ^= 1
                flops.append(instance)
                on_chain.add(instance.name)
                net = netlist.find(instance.pins["QN"][0])
            else:
                segment = int(pin.split("[")[1][:-1])
                own = block_chains.get(instance.cell, {}).get(segment)
                if own is None or own["status"] != "ok":
                    result = f"broken: {instance.name} chain {segment} is broken"
                    break
                length += own["length"]
                invert ^= own["invert"]
                net = netlist.block_output(instance, f"scan_out[{segment}]")
                if net is None:
                    result = f"broken: {instance.name} scan_out[{segment}] unconnected"
                    break
        entry = {"chain": index, "length": length, "invert": invert, "flops": flops}
        if isinstance(result, tuple):
            entry["status"] = "ok"
            entry["end"] = result[1]
            if result[1] != f"scan_out[{index}]":
                entry["status"] = f"broken: ends on {result[1]}"
        else:
            entry["status"] = result
        chains.append(entry)
    off_chain = [i.name for i in netlist.module.instances
                 if SCAN_FLOP.match(i.cell) and i.name not in on_chain]
    return chains, off_chain


def load(paths):
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        found = Parser(text).modules()
        for name in found:
            texts[name] = (path, text)
        modules.update(found)
    return modules, texts


def command_chains(arguments):
    modules, _ = load(arguments.netlists)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    blocks = {}
    block_chains = {}
    failed = False
    total_flops = 0
    for name in arguments.block:
        if name not in modules:
            raise NetlistError(f"no module {name} for the block chains")
        blocks[name] = modules[name]
        chains, off_chain = trace(Netlist(modules[name], {}), {})
        block_chains[name] = {c["chain"]: c for c in chains}
        flops = sum(1 for i in modules[name].instances if SCAN_FLOP.match(i.cell))
        print(f"block {name}: {len(chains)} chains, {flops} scan flops, {len(off_chain)} outside every chain")
        if off_chain:
            failed = True
            print(f"  outside: {' '.join(off_chain[:5])}")
        for c in chains:
            print(f"  {name} chain {c['chain']} length {c['length']} invert {c['invert']} {c['status']}")
    netlist = Netlist(modules[arguments.top], blocks)
    chains, off_chain = trace(netlist, block_chains)
    if not chains:
        raise NetlistError(f"{arguments.top} has no scan_in port")
    for instance in netlist.module.instances:
        if SCAN_FLOP.match(instance.cell):
            total_flops += 1
        elif instance.cell in blocks:
            total_flops += sum(1 for i in blocks[instance.cell].instances if SCAN_FLOP.match(i.cell))
    print(f"{arguments.top}: {len(chains)} chains, {total_flops} scan flops in all, "
          f"{len(off_chain)} own flops outside every chain")
    if off_chain:
        failed = True
        print(f"  outside: {' '.join(off_chain[:5])}")
    for c in chains:
        if c["status"] == "ok":
            print(f"chain {c['chain']} length {c['length']} invert {c['invert']} end {c['end']}")
        else:
            failed = True
            print(f"chain {c['chain']} {c['status']}")
    return 1 if failed else 0


def read_case(path):
    case = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            key, _, value = line.partition(" ")
            case[key] = value.strip()
    for key in ("pin", "net"):
        if key not in case:
            raise NetlistError(f"{path}: no '{key}' line")
    if ("chain" in case) == ("port" in case):
        raise NetlistError(f"{path}: give either 'chain' with 'flop', or 'port'")
    return case


def flop_behind(netlist, port):
    """The flop whose QN drives an output port, through buffers and inverters."""
    net = netlist.find(port)
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"{port}: {len(drivers)} drivers on net {net}")
        instance, pin = drivers[0]
        if SCAN_FLOP.match(instance.cell):
            return instance
        if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
            raise NetlistError(f"{port} is driven by {instance.cell} {instance.name}, not a flop")
        net = netlist.find(instance.pins["A"][0])
    raise NetlistError(f"{port}: no flop within 64 buffers")


def command_edit(arguments):
    case = read_case(arguments.case)
    modules, texts = load([arguments.netlist])
    module = modules.get(arguments.top)
    if module is None:
        raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
    netlist = Netlist(module, {})
    if "chain" in case:
        chains, _ = trace(netlist, {})
        chain = next((c for c in chains if c["chain"] == int(case["chain"])), None)
        position = int(case.get("flop", "0"))
        if chain is None or not 1 <= position <= len(chain["flops"]):
            raise NetlistError(f"no flop {position} on chain {case['chain']}")
        target = chain["flops"][position - 1]
        where = f"flop {position} of chain {case['chain']}"
    else:
        target = flop_behind(netlist, case["port"])
        where = f"flop behind {case['port']}"
    pin = case["pin"]
    if pin not in target.pins:
        raise NetlistError(f"{target.name} has no pin {pin}")
    net = case["net"]
    if net in target.pins:
        bits = target.pins[net]
        net = bits[0]
        match = re.match(r"^(.*)\[(\d+)\]$", net)
        if match and module.widths.get(match.group(1)) is not None:
            net = f"{escape(match.group(1))}[{match.group(2)}]"
        else:
            net = escape(net)

    _, text = texts[arguments.top]
    statement = text[target.start:target.end]
    edited, count = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin),
                            f".{pin}({net})", statement, count=1)
    if count != 1:
        raise NetlistError(f"pin {pin} not found in the text of {target.name}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:target.start])
        handle.write(edited)
        handle.write(text[target.end:])
    print(f"{where}: {target.cell} {target.name}, {pin} now on {net}")
    return 0


def escape(name):
    if name.startswith("\\") or name.startswith("1'b"):
        return name + (" " if name.startswith("\\") else "")
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--top", required=True)
    chains.add_argument("--block", action="append", default=[])
    chains.add_argument("netlists", nargs="+")
    edit = commands.add_parser("edit")
    edit.add_argument("--top", required=True)
    edit.add_argument("case")
    edit.add_argument("netlist")
    edit.add_argument("output")
    arguments = parser.parse_args()
    try:
        if arguments.command == "chains":
            return command_chains(arguments)
        return command_edit(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
