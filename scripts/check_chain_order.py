#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_chain_order.py: scan chain list against the stitched netlist
# ------------------------------------------------------------------
import re
import sys

CHAINS = 9
USAGE = "usage: scripts/check_chain_order.py NETLIST CHAIN_LIST"
SPARE_PREFIX = "spare_"
CLOCK_PORTS = ("core_clk", "reg_clk")

# Output pins of the kit's cells, used to count the drivers of a scan net
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S)", re.S)
NUMBER = re.compile(r"\d+$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def list_form(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def net_name(net):
    return f"{net[0]}[{net[1]}]" if isinstance(net, tuple) else net


def is_identifier(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


# ---------------------------------------------------------------- netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = set()
        self.flops = {}
        self.clocks = {}
        self.buffers = {}
        self.gates = {}
        self.drivers = {}
        self.assigns = []
        self.find = None


def parse_netlist(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read ({error})")

    tokens = [t for t in TOKEN.findall(text) if not (t.startswith("//") or t.startswith("/*"))]
    netlist = Netlist()
    count = len(tokens)
    position = 0

    def where():
        return f"{path} near '{' '.join(tokens[max(0, position - 4):position + 1])}'"

    def peek():
        if position >= count:
            fail(f"{path} ends before endmodule (truncated?)")
        return tokens[position]

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def expect(wanted):
        token = take()
        if token != wanted:
            fail(f"{where()}: expected '{wanted}', found '{token}'")

    def identifier():
        token = take()
        if not is_identifier(token):
            fail(f"{where()}: expected a name, found '{token}'")
        return token[1:] if token[0] == "\\" else token

    def number():
        token = take()
        if not NUMBER.match(token):
            fail(f"{where()}: expected a number, found '{token}'")
        return int(token)

    # A single bit is returned as its net key, anything wider or constant as None
    def expression():
        token = peek()
        if token == "{":
            take()
            while True:
                expression()
                token = take()
                if token == "}":
                    return None
                if token != ",":
                    fail(f"{where()}: unexpected '{token}' in a concatenation")
        if token[0].isdigit():
            take()
            return None
        name = identifier()
        if peek() == "[":
            take()
            high = number()
            token = take()
            if token == "]":
                return (name, high)
            if token != ":":
                fail(f"{where()}: unexpected '{token}' in a bit select")
            number()
            expect("]")
            return None
        if name in netlist.vectors:
            return None
        return name

    # module header
    expect("module")
    identifier()
    token = take()
    if token == "(" and peek() == ")":
        take()
        token = take()
    elif token == "(":
        while True:
            identifier()
            token = take()
            if token == ")":
                break
            if token != ",":
                fail(f"{where()}: unexpected '{token}' in the port list")
        token = take()
    if token != ";":
        fail(f"{where()}: module header not understood")

    # module items
    while True:
        keyword = take()
        if keyword == "endmodule":
            break

        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                high = number()
                expect(":")
                low = number()
                expect("]")
                width = (min(high, low), max(high, low))
            while True:
                name = identifier()
                if width:
                    netlist.vectors.add(name)
                if keyword != "wire":
                    netlist.ports[name] = (keyword, width)
                token = take()
                if token == ";":
                    break
                if token != ",":
                    fail(f"{where()}: unexpected '{token}' in a declaration")
            continue

        if keyword == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if left is None:
                fail(f"{where()}: assign to a bus or constant is not handled")
            if right is not None:
                netlist.assigns.append((left, right))
            continue

        if not is_identifier(keyword):
            fail(f"{where()}: unexpected '{keyword}'")
        master = keyword
        instance = identifier()
        token = take()
        if token != "(":
            fail(f"{where()}: instance {instance} of {master} has '{token}' where '(' belongs")
        pins = {}
        if peek() == ")":
            take()
        else:
            while True:
                expect(".")
                pin = identifier()
                expect("(")
                if peek() == ")":
                    pins[pin] = None
                else:
                    pins[pin] = expression()
                expect(")")
                token = take()
                if token == ")":
                    break
                if token != ",":
                    fail(f"{where()}: unexpected '{token}' in the pins of {instance}")
        expect(";")

        for pin, net in pins.items():
            if net is not None and pin in OUTPUT_PINS:
                netlist.drivers.setdefault(net, []).append(instance)
        # write_verilog leaves unconnected pins out
        if master.startswith("SDFH"):
            netlist.flops[instance] = (pins.get("SI"), pins.get("QN"))
            netlist.clocks[instance] = pins.get("CLK")
        elif master.startswith("ICG"):
            netlist.gates[instance] = pins.get("CLK")
        elif master.startswith(("BUF", "INV", "HB")):
            if not set(pins) <= {"A", "Y"}:
                fail(f"{path}: {instance} ({master}) has pins {sorted(pins)}, expected A and Y")
            netlist.buffers[instance] = (master, pins.get("A"), pins.get("Y"))

    if position != count:
        fail(f"{path} holds more after the first endmodule (only one flat module is read)")
    return netlist


# ---------------------------------------------------------------- chain list

def parse_list(path):
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read ({error})")

    chains = {}
    lengths = {}
    owner = {}
    chain = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"flop (\S+)", line)
        if match:
            if chain is None:
                fail(f"{path} line {number} lists a flop before any chain")
            listed = match.group(1)
            if not re.fullmatch(r"(?:[^\\]|\\.)+", listed):
                fail(f"{path} line {number} ends in a lone backslash: {line}")
            name = re.sub(r"\\(.)", r"\1", listed)
            if name in owner:
                fail(f"{path} line {number} lists {listed} in chain {chain}, already in chain {owner[name]}")
            owner[name] = chain
            chains[chain].append(name)
            continue
        match = re.fullmatch(r"chain (\d+) length (\d+)", line)
        if not match:
            fail(f"{path} line {number} is neither 'chain K length N' nor 'flop NAME': {line}")
        chain = int(match.group(1))
        if chain >= CHAINS:
            fail(f"{path} line {number} names chain {chain}, beyond {CHAINS - 1}")
        if chain in chains:
            fail(f"{path} gives chain {chain} twice")
        chains[chain] = []
        lengths[chain] = int(match.group(2))

    for chain in range(CHAINS):
        if chain not in chains:
            fail(f"{path} has no chain {chain}")
        if len(chains[chain]) != lengths[chain]:
            fail(f"{path} lists {len(chains[chain])} flops for chain {chain} of length {lengths[chain]}")
    return chains


# ---------------------------------------------------------------- tracing

def resolve(netlist):
    parent = {}

    def find(net):
        while net in parent:
            net = parent[net]
        return net

    # Port bits stay the names of the nets that they join
    for left, right in netlist.assigns:
        a = find(left)
        b = find(right)
        if a == b:
            continue
        if isinstance(a, tuple) and a[0] in netlist.ports:
            parent[b] = a
        else:
            parent[a] = b
    netlist.find = find
    if not parent:
        return

    netlist.flops = {name: (find(si), find(qn)) for name, (si, qn) in netlist.flops.items()}
    netlist.clocks = {name: find(clock) for name, clock in netlist.clocks.items()}
    netlist.buffers = {name: (master, find(a), find(y)) for name, (master, a, y) in netlist.buffers.items()}
    netlist.gates = {name: find(clock) for name, clock in netlist.gates.items()}
    drivers = {}
    for net, instances in netlist.drivers.items():
        drivers.setdefault(find(net), []).extend(instances)
    netlist.drivers = drivers


def check_ports(netlist):
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        declared = netlist.ports.get(port)
        if declared is None:
            fail(f"the netlist has no port {port}")
        if declared[0] != direction or declared[1] is None or declared[1][0] > 0 or declared[1][1] < CHAINS - 1:
            fail(f"port {port} is not an {direction} of bits 0 to {CHAINS - 1} ({declared})")


# The port that a clock net comes from through buffers and clock gates,
# or None where it comes from anything else
def clock_port(netlist, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        port = net[0] if isinstance(net, tuple) else net
        if port in netlist.ports and netlist.ports[port][0] == "input":
            return port
        drivers = netlist.drivers.get(net, ())
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if driver in netlist.buffers:
            net = netlist.buffers[driver][1]
        elif driver in netlist.gates:
            net = netlist.gates[driver]
        else:
            return None
    return None


# A spare flop whose clock pin comes from no clock port is unused, and it
# stays off the chains.
def unused_spares(netlist):
    return {name for name in netlist.flops
            if name.startswith(SPARE_PREFIX) and clock_port(netlist, netlist.clocks.get(name)) not in CLOCK_PORTS}


# Every scan input that a net reaches through buffers, inverters and delay
# cells, as (kind, name, cells on the way, nets on the way). Branches into
# functional logic end at a pin that is not a buffer input and are dropped.
def scan_successors(netlist, loads, ends, start):
    found = []
    stack = [(start, (), (start,))]
    visited = set()
    while stack:
        net, cells, nets = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in ends:
            found.append(("port", ends[net], cells, nets))
            continue
        for instance, pin in loads.get(net, ()):
            if pin == "SI":
                found.append(("flop", instance, cells, nets))
                continue
            output = netlist.buffers[instance][2]
            if output is not None:
                stack.append((output, cells + (instance,), nets + (output,)))
    return found


def trace_chains(netlist, spares):
    loads = {}
    for name, (si, qn) in netlist.flops.items():
        if si is not None:
            loads.setdefault(si, []).append((name, "SI"))
    for name, (master, a, y) in netlist.buffers.items():
        if a is not None:
            loads.setdefault(a, []).append((name, "A"))

    ends = {netlist.find(("scan_out", chain)): chain for chain in range(CHAINS)}
    chains = {}
    inverters = {}
    buffers = {}
    owner = {}
    problems = []
    for chain in range(CHAINS):
        flops = []
        inverting = 0
        buffering = 0
        start = netlist.find(("scan_in", chain))
        net = start
        source = f"scan_in[{chain}]"
        segment = 0
        while True:
            found = scan_successors(netlist, loads, ends, net)
            if len(found) != 1:
                reached = ", ".join(f"{kind} {list_form(str(name))}" for kind, name, _, _ in found[:4])
                if found:
                    problems.append(f"chain {chain}: {source} reaches {len(found)} scan inputs ({reached})")
                else:
                    problems.append(f"chain {chain}: {source} reaches no SI pin and not scan_out[{chain}],"
                                    f" after {len(flops)} flops")
                break
            kind, name, cells, nets = found[0]

            for hop in nets:
                count = len(netlist.drivers.get(hop, ())) + (hop == start)
                if count != 1:
                    problems.append(f"chain {chain}: net {net_name(hop)} after {source} has {count} drivers")
            inverted = sum(1 for cell in cells if netlist.buffers[cell][0].startswith("INV"))
            inverting += inverted
            buffering += len(cells) - inverted
            if segment == 0 and f"scan_in_{chain}_buffer" not in cells:
                problems.append(f"chain {chain}: scan_in[{chain}] does not pass scan_in_{chain}_buffer")

            if kind == "port":
                if name != chain:
                    problems.append(f"chain {chain} ends on scan_out[{name}]")
                elif f"scan_out_{chain}_buffer" not in cells:
                    problems.append(f"chain {chain}: scan_out[{chain}] is not driven through"
                                    f" scan_out_{chain}_buffer")
                break

            if name in owner:
                problems.append(f"chain {chain}: SI of {list_form(name)} is reached from {source}, and"
                                f" already from chain {owner[name][0]} ({owner[name][1]})")
                break
            owner[name] = (chain, source)
            flops.append(name)
            net = netlist.flops[name][1]
            source = f"QN of {list_form(name)}"
            segment += 1
            if net is None:
                problems.append(f"chain {chain}: QN of {list_form(name)} is unconnected")
                break
        chains[chain] = flops
        inverters[chain] = inverting
        buffers[chain] = buffering

    unchained = [name for name in netlist.flops if name not in owner and name not in spares]
    if unchained:
        shown = ", ".join(list_form(name) for name in unchained[:3])
        problems.append(f"{len(unchained)} of {len(netlist.flops) - len(spares)} scan flops besides the unused"
                        f" spares are on no chain ({shown})")
    for name in sorted(spares & set(owner)):
        problems.append(f"chain {owner[name][0]}: unused spare flop {list_form(name)} is on the chain")
    return chains, inverters, buffers, problems


# ---------------------------------------------------------------- comparison

def compare(listed, traced):
    problems = []
    for chain in range(CHAINS):
        names = listed[chain]
        wired = traced[chain]
        if names == wired:
            continue
        first = next((i for i, (a, b) in enumerate(zip(names, wired)) if a != b), min(len(names), len(wired)))
        differing = sum(1 for a, b in zip(names, wired) if a != b) + abs(len(names) - len(wired))
        netlist_name = list_form(wired[first]) if first < len(wired) else "the chain end"
        list_name = list_form(names[first]) if first < len(names) else "the chain end"
        problems.append(f"chain {chain}: first difference at flop {first + 1} from scan_in, netlist"
                        f" {netlist_name}, list {list_name} ({differing} positions differ, netlist"
                        f" {len(wired)} flops, list {len(names)})")
    return problems


def main(arguments):
    if len(arguments) != 2:
        fail(USAGE)
    netlist_path, list_path = arguments

    listed = parse_list(list_path)
    netlist = parse_netlist(netlist_path)
    resolve(netlist)
    check_ports(netlist)
    if not netlist.flops:
        fail(f"{netlist_path} holds no SDFH scan flop")

    spares = unused_spares(netlist)
    print(f"chain-order: {len(spares)} unused spare flops left out of the chains")
    traced, inverters, buffers, problems = trace_chains(netlist, spares)
    problems += compare(listed, traced)
    for problem in problems:
        print(f"chain-order: {problem}", file=sys.stderr)
    if problems:
        fail(f"{netlist_path} and {list_path} disagree, {len(problems)} finding(s) above")

    for chain in range(CHAINS):
        polarity = "inverted" if (len(traced[chain]) + inverters[chain]) % 2 else "true"
        print(f"chain-order: chain {chain}  {len(traced[chain]):5d} flops  {buffers[chain]:4d} buffers"
              f"  {inverters[chain]:3d} inverters  output {polarity}")
    total = sum(len(flops) for flops in traced.values())
    print(f"chain-order: pass, {CHAINS} chains, {total} flops in the listed order")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Failure as error:
        print(f"chain-order: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        print(f"chain-order: FAIL the check stopped on {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
