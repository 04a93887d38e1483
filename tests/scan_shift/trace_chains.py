import argparse
import re
import sys

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report", help="scan_chains.txt of the flow")
parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
parser.add_argument("--table", required=True, help="chain words for the testbench")
parser.add_argument("--break-chain", type=int, help="chain whose middle flop gets its SI tied low")
parser.add_argument("--bad-netlist", help="copy of the netlist with that flop broken")
args = parser.parse_args()


def fail(message):
    print(f"trace: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# PIN DIRECTIONS
outputs = {}
for path in args.models:
    module = None
    with open(path) as models:
        for line in models:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
            for found in re.finditer(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", line):
                outputs[module].add(found.group(1))

# NETLIST
# OpenROAD writes one statement per instance with named pins only. An escaped
# name ends at white space, so statements are split on semicolons outside them.
with open(args.netlist) as netlist_file:
    text = netlist_file.read()

statement_pattern = re.compile(r"(?:\\\S*\s|[^;\\])+;")
instance_pattern = re.compile(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]+)\s*\)")
assign_pattern = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")
keywords = {"module", "endmodule", "input", "output", "inout", "wire"}

instances = {}
drivers = {}
ports = set()
for match in statement_pattern.finditer(text):
    statement = match.group(0)
    first = statement.split(None, 1)[0] if statement.strip() else ""
    if first in ("input", "output"):
        for bus in re.finditer(r"(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", statement):
            if bus.group(1):
                for bit in range(int(bus.group(2)), int(bus.group(1)) + 1):
                    ports.add(f"{bus.group(3)}[{bit}]")
            else:
                ports.add(bus.group(3))
        continue
    if first in keywords or first.startswith("endmodule"):
        continue
    assign = assign_pattern.match(statement)
    if assign:
        drivers[net_name(assign.group(1))] = ("assign", net_name(assign.group(2)))
        continue
    found = instance_pattern.match(statement)
    if not found:
        fail(f"unparsed statement: {statement.strip()[:120]}")
    master = found.group(1)
    name = net_name(found.group(2))
    pins = {pin.group(1): pin.group(2) for pin in pin_pattern.finditer(found.group(3))}
    instances[name] = (master, pins, match.start(), match.end())
    if master not in outputs:
        fail(f"no model for {master} ({name})")
    for pin, net in pins.items():
        if pin in outputs[master] and not net.startswith("{"):
            drivers[net_name(net)] = (name, pin)

# CLOCK ROOTS
# Clock nets are followed back through buffers, inverters and clock gates to
# a port.
buffer_cell = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
inverter_cell = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
scan_cell = re.compile(r"SDFHx\w+_ASAP7_75t_\w+$")
gate_cell = re.compile(r"ICGx\w+_ASAP7_75t_\w+$")
roots = {}


def clock_root(net):
    path = []
    while net not in roots:
        if net in ports:
            roots[net] = net
            break
        path.append(net)
        driver = drivers.get(net)
        if driver is None or len(path) > 1000:
            roots[net] = f"undriven {net}"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = instances[driver[0]][:2]
        if buffer_cell.match(master) or inverter_cell.match(master):
            net = net_name(pins.get("A", ""))
        elif gate_cell.match(master):
            net = net_name(pins.get("CLK", ""))
        else:
            roots[net] = f"{master} {driver[0]}"
            break
    for step in path:
        roots[step] = roots[net]
    return roots[net]


# CHAINS
# Each chain is walked back from scan_out through the output buffers to the
# QN of its last flop, and from every flop's SI to the previous one, until
# scan_in is reached. A flop and an inverter each invert the data.
chains = []
on_chain = set()
for chain in range(CHAINS):
    output_port = f"scan_out[{chain}]"
    input_port = f"scan_in[{chain}]"
    net = output_port
    flops = []
    inversion = 0
    seen = set()
    while net != input_port:
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net in ports and net != output_port:
            fail(f"chain {chain} reaches port {net} instead of {input_port}")
        driver = drivers.get(net)
        if driver is None:
            fail(f"chain {chain}: net {net} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        master, pins = instances[name][:2]
        if scan_cell.match(master) and pin == "QN":
            if name in on_chain:
                fail(f"chain {chain}: flop {name} is on two chains")
            on_chain.add(name)
            flops.append(name)
            inversion ^= 1
            net = pins.get("SI", "")
        elif buffer_cell.match(master):
            net = pins.get("A", "")
        elif inverter_cell.match(master):
            inversion ^= 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain}: net {net} is driven by {master} {name}, not by a scan flop or buffer")
        if not net or re.match(r"\d+'[bh]", net):
            fail(f"chain {chain}: {name} has its input tied to '{net}'")
        net = net_name(net)
    flops.reverse()
    clocks = {clock_root(net_name(instances[flop][1].get("CLK", ""))) for flop in flops}
    if not flops:
        fail(f"chain {chain} holds no flop")
    if len(clocks) != 1:
        fail(f"chain {chain} mixes clocks: {', '.join(sorted(clocks))}")
    chains.append({"flops": flops, "inversion": inversion, "clock": clocks.pop()})

stray = sorted(name for name, item in instances.items() if scan_cell.match(item[0]) and name not in on_chain)
if stray:
    fail(f"{len(stray)} scan flops are on no chain, the first {stray[0]}")

# FLOW REPORT
# Every chain must match the flow's own listing in clock, length and ends.
listed = {}
with open(args.report) as report:
    for line in report:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            fail(f"unparsed line in {args.report}: {line.rstrip()}")
        listed[int(fields[1])] = (fields[2], int(fields[3]), fields[4].replace("\\", ""), fields[5].replace("\\", ""))
if sorted(listed) != list(range(CHAINS)):
    fail(f"{args.report} lists chains {sorted(listed)}, not 0 to {CHAINS - 1}")
for chain, item in enumerate(chains):
    traced = (item["clock"], len(item["flops"]), item["flops"][0], item["flops"][-1])
    if traced != listed[chain]:
        fail(f"chain {chain} traces as {' '.join(map(str, traced))} but is listed as {' '.join(map(str, listed[chain]))}")

# TESTBENCH TABLE
# One word per chain: bit 17 marks clk_reg, bit 16 an inverting chain, and
# the low bits hold the length.
with open(args.table, "w") as table:
    for item in chains:
        if item["clock"] not in ("clk_core", "clk_reg"):
            fail(f"chain {chains.index(item)} is clocked by {item['clock']}")
        clock_bit = 1 if item["clock"] == "clk_reg" else 0
        table.write(f"{(clock_bit << 17) | (item['inversion'] << 16) | len(item['flops']):05x}\n")
for chain, item in enumerate(chains):
    print(f"chain {chain:2d} {item['clock']:8s} {len(item['flops']):5d} flops, "
          f"{'inverting' if item['inversion'] else 'not inverting'}, {item['flops'][0]} to {item['flops'][-1]}")

# BROKEN COPY
# The middle flop of one chain gets its scan input tied low, so the part of
# the chain after it shifts a constant.
if args.break_chain is not None:
    flops = chains[args.break_chain]["flops"]
    position = len(flops) // 2
    master, pins, begin, end = instances[flops[position]]
    statement = text[begin:end]
    broken = re.sub(r"\.SI\(\s*(\\\S+\s|[^)\s]+)\s*\)", ".SI(1'b0)", statement, count=1)
    if broken == statement:
        fail(f"no SI pin found on {flops[position]}")
    with open(args.bad_netlist, "w") as bad:
        bad.write(text[:begin] + broken + text[end:])
    print(f"broken copy: flop {position + 1} of {len(flops)} in chain {args.break_chain} "
          f"({flops[position]}) has SI tied low")
