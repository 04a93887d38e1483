import argparse
import random
import re
import sys

CHAINS = 16
CLOCK_BITS = {"clk_core": 0, "clk_reg": 1}    # bits of the clock field in the shift file

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report", help="scan chain listing of the flow")
parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
parser.add_argument("--package", required=True, help="csm_pkg.sv, for the register address")
parser.add_argument("--registers", required=True, help="csm_regs.sv, for the read multiplexer")
parser.add_argument("--address", default="ADDR_SLOT_LOW", help="register written in the capture cycle")
parser.add_argument("--shift", required=True, help="scan_in words for the testbench")
parser.add_argument("--checks", required=True, help="bits to compare after the capture")
parser.add_argument("--mutant", required=True, help="force of the read-data clock gate enable")
args = parser.parse_args()

HELD_DATA = 0xC35AA53C                        # acknowledge_rdata before the capture
WRITE_DATA = 0x0FF0F00F                       # written by the capture cycle
SEED = 943


def fail(message):
    print(f"capture: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def reference(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return f"u_csm.{net}"
    return f"u_csm.\\{net} "


# REGISTER ADDRESS AND READ SOURCE
with open(args.package) as package:
    found = re.search(rf"\b{args.address}\s*=\s*16'h([0-9A-Fa-f]+)\s*;", package.read())
if not found:
    fail(f"no {args.address} in {args.package}")
address = int(found.group(1), 16)
with open(args.registers) as registers:
    found = re.search(rf"^\s*{args.address}\[15:2\]\s*:\s*read_value\s*=\s*(\w+)\s*;", registers.read(), re.M)
if not found:
    fail(f"the read multiplexer in {args.registers} returns no full-width register for {args.address}")
register = found.group(1)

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
# Statements are split on semicolons outside escaped names, as in the chain
# trace of the shift check.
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
    pins = {pin.group(1): net_name(pin.group(2)) for pin in pin_pattern.finditer(found.group(3))}
    instances[name] = (master, pins)
    if master not in outputs:
        fail(f"no model for {master} ({name})")
    for pin, net in pins.items():
        if pin in outputs[master] and not net.startswith("{"):
            drivers[net] = (name, pin)

buffer_cell = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
inverter_cell = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
scan_cell = re.compile(r"SDFHx\w+_ASAP7_75t_\w+$")
flop_cell = re.compile(r"DFFHQNx\w+_ASAP7_75t_\w+$")
gate_cell = re.compile(r"ICGx\w+_ASAP7_75t_\w+$")

# CHAINS
# Each chain is walked back from scan_out to scan_in. For every flop the
# walk records the inverters between its scan input and the previous flop's
# QN (or scan_in), and for the chain those between the last QN and scan_out.
chains = []
position = {}
for chain in range(CHAINS):
    output_port = f"scan_out[{chain}]"
    input_port = f"scan_in[{chain}]"
    net = output_port
    flops = []
    inverters = []
    count = 0
    seen = set()
    while True:
        if net == input_port:
            inverters.append(count)
            break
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
        master, pins = instances[name]
        if scan_cell.match(master) and pin == "QN":
            if name in position:
                fail(f"chain {chain}: flop {name} is on two chains")
            position[name] = (chain, None)
            flops.append(name)
            inverters.append(count)
            count = 0
            net = pins.get("SI", "")
        elif buffer_cell.match(master):
            net = pins.get("A", "")
        elif inverter_cell.match(master):
            count ^= 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain}: net {net} is driven by {master} {name}, not by a scan flop or buffer")
        if not net or re.match(r"\d+'[bh]", net):
            fail(f"chain {chain}: {name} has its input tied to '{net}'")
    if not flops:
        fail(f"chain {chain} holds no flop")
    flops.reverse()
    inverters.reverse()
    length = len(flops)
    for k, name in enumerate(flops):
        position[name] = (chain, k)
    output_inversion = inverters[-1]

    # Parity from scan_in to the stored bit of each flop: every QN inverts
    parity = []
    for k in range(length):
        step = inverters[k] if k == 0 else inverters[k] ^ 1
        parity.append(step if k == 0 else parity[-1] ^ step)
    chains.append({"flops": flops, "parity": parity, "output": output_inversion})


def clock_port(flop):
    net = instances[flop][1].get("CLK", "")
    for _ in range(1000):
        if net in ports:
            return net
        driver = drivers.get(net)
        if driver is None:
            fail(f"the clock of {flop} stops at undriven net {net}")
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = instances[driver[0]]
        if gate_cell.match(master):
            net = pins.get("CLK", "")
        elif buffer_cell.match(master) or inverter_cell.match(master):
            net = pins.get("A", "")
        else:
            fail(f"the clock of {flop} is driven by {master} {driver[0]}")
    fail(f"the clock of {flop} has no end")


# FLOW LISTING
# The chains must match the listing in clock, length and ends.
listed = {}
with open(args.report) as report:
    for line in report:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            fail(f"unparsed line in {args.report}: {line.rstrip()}")
        listed[int(fields[1])] = (fields[2], int(fields[3]), fields[4].replace("\\", ""),
                                  fields[5].replace("\\", ""))
if sorted(listed) != list(range(CHAINS)):
    fail(f"{args.report} lists chains {sorted(listed)}, not 0 to {CHAINS - 1}")
for chain, item in enumerate(chains):
    clocks = {clock_port(flop) for flop in item["flops"]}
    if len(clocks) != 1:
        fail(f"chain {chain} mixes clocks {', '.join(sorted(clocks))}")
    item["clock"] = clocks.pop()
    if item["clock"] not in CLOCK_BITS:
        fail(f"chain {chain} is clocked by {item['clock']}")
    traced = (item["clock"], len(item["flops"]), item["flops"][0], item["flops"][-1])
    if traced != listed[chain]:
        fail(f"chain {chain} traces as {' '.join(map(str, traced))} but is listed as "
             f"{' '.join(map(str, listed[chain]))}")


# FLOP GROUPS
def flop_group(base, width):
    names = [base] if width == 0 else [f"{base}[{bit}]" for bit in range(width)]
    for name in names:
        if name not in instances:
            fail(f"no flop {name} in the netlist")
        if name not in position:
            fail(f"flop {name} is on no scan chain")
    return names


def clock_gate(flop):
    net = instances[flop][1].get("CLK", "")
    for _ in range(1000):
        driver = drivers.get(net)
        if driver is None or net in ports:
            fail(f"the clock of {flop} reaches {net} before a clock gate")
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = instances[driver[0]]
        if gate_cell.match(master):
            return driver[0]
        if not (buffer_cell.match(master) or inverter_cell.match(master)):
            fail(f"the clock of {flop} is driven by {master} {driver[0]}")
        net = pins.get("A", "")
    fail(f"the clock of {flop} has no end")


# Values are the flops' stored bits. They equal the register values because
# synthesis maps every register to a flop that loads D and drives QN only.
# A flop mapped otherwise would fail the acknowledge_level or write check.
groups = [
    ("reset_q", flop_group("u_regs/reset_q_reg", 0), 0),
    ("handshake_reset_q", flop_group("u_regs/handshake_reset_q_reg", 0), 0),
    ("acknowledge_level", flop_group("u_regs/acknowledge_level_reg", 0), 0),
    ("acknowledge_rdata", flop_group("u_regs/acknowledge_rdata_reg", 32), HELD_DATA),
    (register, flop_group(f"u_regs/{register}_reg", 32), ~HELD_DATA & 0xFFFFFFFF),
    ("request_level", flop_group("u_regif/request_level_reg", 0), 1),
    ("loaded", flop_group("u_regif/loaded_reg", 0), 0),
    ("reg_ack", flop_group("u_regif/reg_ack_reg", 0), 0),
    ("port reset_q", flop_group("u_regif/reset_q_reg", 0), 0),
    ("request_write", flop_group("u_regif/request_write_reg", 0), 1),
    ("request_address", flop_group("u_regif/request_address_reg", 16), address),
    ("request_wdata", flop_group("u_regif/request_wdata_reg", 32), WRITE_DATA),
]

# The request synchronizer is not on a chain, and it loads request_level
# through its stages on clk_core during the shift.
synchronizer = ["u_regs/u_request_sync/stage_reg[0]", "u_regs/u_request_sync/q_reg"]
for name in synchronizer:
    if name not in instances or not flop_cell.match(instances[name][0]):
        fail(f"no synchronizer flop {name} in the netlist")
    if clock_port(name) != "clk_core":
        fail(f"synchronizer flop {name} is clocked by {clock_port(name)}, not clk_core")
if chains[position["u_regif/request_level_reg"][0]]["clock"] != "clk_reg":
    fail("request_level is not on a clk_reg chain")


def source(net):
    inversion = 0
    for _ in range(1000):
        driver = drivers.get(net)
        if driver is None:
            return None, inversion
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = instances[driver[0]]
        if buffer_cell.match(master):
            net = pins.get("A", "")
        elif inverter_cell.match(master):
            inversion ^= 1
            net = pins.get("A", "")
        else:
            return driver, inversion
    return None, inversion


# Each stage must load the stored bit of the one before it, so an inverter
# must follow the QN.
for stage, previous in zip(synchronizer, ["u_regif/request_level_reg"] + synchronizer):
    driver, inversion = source(instances[stage][1].get("D", ""))
    if driver != (previous, "QN") or inversion != 1:
        fail(f"{stage} does not load the stored bit of {previous}")

# SHIFT SCHEDULE
# clk_reg stops one cycle per synchronizer stage before clk_core does, so the
# synchronizer loads the final request_level, as it loads a held request.
# While the clk_reg chain still shifts, request_level holds bits that the
# flops behind it need, and the chain order can make those bits disagree.
stopped = len(synchronizer)
shift_cycles = max(len(item["flops"]) + (stopped if item["clock"] == "clk_reg" else 0) for item in chains)
ticks = {"clk_core": range(shift_cycles), "clk_reg": range(shift_cycles - stopped)}

# SHIFT PATTERN
# A bit pushed at a chain's shift edge t is held by flop k of that chain
# after edge t + k, as the stored bit XOR the parity of k.
pushed = [[None] * shift_cycles for _ in range(CHAINS)]
owner = {}


def want(flop, value):
    chain, k = position[flop]
    edges = ticks[chains[chain]["clock"]]
    tick = edges[len(edges) - 1 - k]
    bit = value ^ chains[chain]["parity"][k]
    if pushed[chain][tick] is not None and pushed[chain][tick] != bit:
        fail(f"{flop} conflicts with {owner[(chain, tick)]} in chain {chain}")
    pushed[chain][tick] = bit
    owner[(chain, tick)] = flop


for label, flops, value in groups:
    for bit, flop in enumerate(flops):
        want(flop, (value >> bit) & 1)

generator = random.Random(SEED)
with open(args.shift, "w") as shift:
    for tick in range(shift_cycles):
        clocks = 0
        for clock, bit in CLOCK_BITS.items():
            clocks |= (tick in ticks[clock]) << bit
        value = 0
        for chain in range(CHAINS):
            bit = pushed[chain][tick]
            value |= (generator.getrandbits(1) if bit is None else bit) << chain
        shift.write(f"{clocks:x} {value:04x}\n")

# CHECKS AFTER THE CAPTURE
# The bit held by flop k shows at scan_out in shift-out cycle L - 1 - k,
# inverted by the parity from flop k to scan_out.
expected = [
    ("reset_q", groups[0][1], 0),
    ("handshake_reset_q", groups[1][1], 0),
    ("acknowledge_level", groups[2][1], 1),
    ("acknowledge_rdata", groups[3][1], HELD_DATA),
    (register, groups[4][1], WRITE_DATA),
]
with open(args.checks, "w") as checks:
    for label, flops, value in expected:
        for bit, flop in enumerate(flops):
            chain, k = position[flop]
            item = chains[chain]
            length = len(item["flops"])
            flip = item["parity"][length - 1] ^ item["parity"][k] ^ 1 ^ item["output"]
            checks.write(f"{label} {bit} {chain} {length - 1 - k} {flip} {(value >> bit) & 1}\n")

# MUTANT ENABLE
# The mutant enables the read-data clock gate on every access, so the bad
# case forces the gate's ENA pin to access as the netlist's own flops give
# it, from their QN outputs.
gates = {clock_gate(flop) for flop in groups[3][1]}
if len(gates) != 1:
    fail(f"acknowledge_rdata is clocked by {len(gates)} clock gates: {', '.join(sorted(gates))}")
gate = gates.pop()


def inverted(flop):
    return reference(instances[flop][1]["QN"])


access = (f"~{inverted(synchronizer[1])} & {inverted(groups[2][1][0])} & {inverted(groups[0][1][0])}"
          f" & {inverted(groups[1][1][0])}")
with open(args.mutant, "w") as mutant:
    mutant.write(f"`define MUTANT_ENABLE {reference(gate)}.ENA\n")
    mutant.write(f"`define MUTANT_ACCESS ({access})\n")

# REPORT
print(f"address {args.address} 0x{address:04x}, read from {register}, "
      f"clock gate of acknowledge_rdata {gate} (enable {instances[gate][1].get('ENA', '')})")
for label, flops, value in groups:
    places = sorted({position[flop][0] for flop in flops})
    print(f"group {label:18s} {len(flops):2d} flops, chains {','.join(map(str, places)):8s} "
          f"shifted in 0x{value:0{max(1, (len(flops) + 3) // 4)}x}")
print(f"synchronizer {synchronizer[1]} loads request_level in the last {stopped} shift cycles, "
      f"with clk_reg stopped")
print(f"shift {shift_cycles} cycles, {sum(bit is not None for row in pushed for bit in row)} bits set, "
      f"{sum(len(flops) for _, flops, _ in expected)} bits checked")
