import argparse
import json
import re
import sys
from collections import defaultdict, deque

BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICGx")
DOMAINS = ["clk", "hclk"]


# NETLIST INDEX
class Netlist:
    def __init__(self, design, top):
        self.name = top
        module = design["modules"][top]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.ports = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

        for name, port in module["ports"].items():
            bits = port["bits"]
            self.ports[name] = (port["direction"], bits)
            for index, bit in enumerate(bits):
                if port["direction"] == "input":
                    self.drivers[bit].append(("port", name, index))
                else:
                    self.loads[bit].append(("port", name, index))

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"{top}: no direction for {cell['type']}.{pin}")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.drivers[bit].append(("cell", name, pin, index))
                    else:
                        self.loads[bit].append(("cell", name, pin, index))

    def pin(self, cell, pin, index=0):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None or index >= len(bits):
            return None
        return bits[index]

    def port_bit(self, name, index):
        return self.ports[name][1][index]

    def kind(self, cell):
        return self.cells[cell]["type"]


def port_bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


# CLOCK ROOTS
# A flop's clock pin is followed back through buffers, inverters and clock
# gates to a port. The root is the port and the number of inversions.
def clock_root(netlist, bit, cache):
    if bit in cache:
        return cache[bit]
    path = []
    inverted = 0
    root = None
    while True:
        if bit in cache:
            cached = cache[bit]
            root = None if cached is None else (cached[0], cached[1] ^ inverted)
            break
        path.append((bit, inverted))
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1 or len(path) > 64:
            break
        driver = drivers[0]
        if driver[0] == "port":
            root = (driver[1], inverted)
            break
        cell = driver[1]
        kind = netlist.kind(cell)
        if BUFFER.match(kind):
            bit = netlist.pin(cell, "A")
        elif INVERTER.match(kind):
            bit = netlist.pin(cell, "A")
            inverted ^= 1
        elif CLOCK_GATE.match(kind) and driver[2] == "GCLK":
            bit = netlist.pin(cell, "CLK")
        else:
            break
    for step_bit, step_inverted in path:
        cache[step_bit] = None if root is None else (root[0], root[1] ^ step_inverted)
    return cache[path[0][0]]


# SINKS OF A SCAN NET
# From a net, through buffers and inverters, to the scan inputs, partition
# scan inputs and scan outputs it reaches, each with its inversion. Other
# loads are the flop's function.
def scan_sinks(netlist, start, partitions):
    sinks = []
    problems = []
    seen = {start}
    queue = deque([(start, 0, 0)])
    while queue:
        bit, inverted, buffers = queue.popleft()
        if isinstance(bit, str):
            problems.append(f"scan net tied to constant {bit}")
            continue
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            names = ", ".join(driver_label(netlist, driver) for driver in drivers)
            problems.append(f"scan net {net_label(netlist, bit)} has {len(drivers)} drivers {names}".rstrip())
        for load in netlist.loads.get(bit, []):
            if load[0] == "port":
                if load[1] == "scan_out":
                    sinks.append(("port", load[1], load[2], inverted, buffers))
                continue
            _, cell, pin, index = load
            kind = netlist.kind(cell)
            if SCAN_FLOP.match(kind) and pin == "SI":
                sinks.append(("flop", cell, 0, inverted, buffers))
            elif kind in partitions and pin == "scan_in":
                sinks.append(("partition", cell, index, inverted, buffers))
            elif BUFFER.match(kind) or INVERTER.match(kind):
                following = netlist.pin(cell, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inverted ^ bool(INVERTER.match(kind)), buffers + 1))
    return sinks, problems


def net_label(netlist, bit):
    for name, (direction, bits) in netlist.ports.items():
        if bit in bits:
            return port_bit_name(name, len(bits), bits.index(bit))
    for name, net in netlist.netnames.items():
        if bit in net["bits"] and not net.get("hide_name"):
            return port_bit_name(name, len(net["bits"]), net["bits"].index(bit))
    return f"#{bit}"


def driver_label(netlist, driver):
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{netlist.kind(driver[1])} {driver[1]}.{driver[2]}"


# SYNCHRONIZER FIRST STAGES REACHED FROM A NET
def synchronizer_loads(netlist, start, first_stages):
    found = []
    seen = {start}
    queue = deque([start])
    while queue:
        bit = queue.popleft()
        for load in netlist.loads.get(bit, []):
            if load[0] != "cell":
                continue
            _, cell, pin, _ = load
            kind = netlist.kind(cell)
            if cell in first_stages and pin == "D":
                found.append(cell)
            elif BUFFER.match(kind) or INVERTER.match(kind):
                following = netlist.pin(cell, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return found


# SHIFT ENABLE
# Every scan flop's SE and every partition's scan_en must hang on the
# scan_en port through buffers alone.
def enable_loads(netlist, partitions):
    reached = set()
    problems = []
    if "scan_en" not in netlist.ports:
        return reached, ["no scan_en port"]
    start = netlist.port_bit("scan_en", 0)
    seen = {start}
    queue = deque([(start, 0)])
    while queue:
        bit, inverted = queue.popleft()
        for load in netlist.loads.get(bit, []):
            if load[0] != "cell":
                continue
            _, cell, pin, _ = load
            kind = netlist.kind(cell)
            if (SCAN_FLOP.match(kind) and pin == "SE") or (kind in partitions and pin == "scan_en"):
                if inverted:
                    problems.append(f"{cell}.{pin} takes scan_en inverted")
                else:
                    reached.add(cell)
            elif BUFFER.match(kind) or INVERTER.match(kind):
                following = netlist.pin(cell, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inverted ^ bool(INVERTER.match(kind))))
    return reached, problems


# SYNCHRONIZER NAMES
# Instance names of the synchronizer modules come from the RTL, their stage
# registers from the modules themselves, first stage first.
def synchronizer_patterns(rtl_files):
    modules = {}
    instances = set()
    for path in rtl_files:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if name and name.group(1) in ("sync_cell", "reset_sync"):
            modules[name.group(1)] = re.findall(r"^\s*reg\s+(\w+)\s*;", text, re.M)
    for path in rtl_files:
        with open(path) as handle:
            text = handle.read()
        for module in modules:
            # An instance may set parameters: reset_sync #(.STAGES(1)) u_name (.
            instances.update(re.findall(rf"^\s*{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text, re.M))
    stages = []
    for registers in modules.values():
        for position, register in enumerate(registers):
            stages.append((register, position == 0))
    return instances, stages


def classify_synchronizers(netlist, instances, stages):
    first = set()
    every = set()
    if not instances or not stages:
        return first, every
    first_registers = {register for register, is_first in stages if is_first}
    pattern = re.compile(
        r"(^|\.)(" + "|".join(map(re.escape, sorted(instances))) + r")\."
        r"(" + "|".join(re.escape(register) for register, _ in stages) + r")(_reg)?$"
    )
    for cell in netlist.cells:
        match = pattern.search(cell)
        if match:
            every.add(cell)
            if match.group(3) in first_registers:
                first.add(cell)
    return first, every


# LATENCY
# The bench drives scan_in a quarter period after a rising edge and samples
# scan_out three quarters after it. Each stage captures on the first edge of
# its kind after the stage before it, so a rising stage followed by a falling
# one moves a bit twice in one cycle.
def latency(edges):
    time = 1
    for edge in edges:
        phase = 0 if edge == "rise" else 2
        time = time + 1
        while time % 4 != phase:
            time += 1
    return time // 4


# CHAIN TRACE
def trace(netlist, partitions, synchronizer_instances, synchronizer_stages):
    clock_cache = {}
    errors = []
    chains = []
    first_stages, synchronizers = classify_synchronizers(netlist, synchronizer_instances, synchronizer_stages)

    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        return {"chains": [], "errors": ["no scan_in or scan_out port"], "flop_count": 0, "own_flops": 0,
                "synchronizers": sorted(synchronizers), "off_chain": []}
    scan_in_width = len(netlist.ports["scan_in"][1])
    scan_out_width = len(netlist.ports["scan_out"][1])

    owner = defaultdict(list)
    partition_use = defaultdict(list)

    def stage_clock(cell, pin="CLK"):
        return clock_root(netlist, netlist.pin(cell, pin), clock_cache)

    for index in range(scan_in_width):
        chain = {"index": index, "scan_in": port_bit_name("scan_in", scan_in_width, index),
                 "scan_out": None, "stages": [], "parity": 0, "buffers": 0, "errors": []}
        bit = netlist.port_bit("scan_in", index)
        visited = set()
        last_net = bit
        while True:
            sinks, problems = scan_sinks(netlist, bit, partitions)
            chain["errors"].extend(problems)
            if not sinks:
                chain["errors"].append(f"ends after {len(chain['stages'])} flops without reaching scan_out")
                break
            if len(sinks) > 1:
                names = ", ".join(f"{sink[1]}" for sink in sinks[:4])
                chain["errors"].append(f"forks after {len(chain['stages'])} flops to {names}")
                break
            kind, target, target_index, inverted, buffers = sinks[0]
            chain["parity"] ^= int(inverted)
            chain["buffers"] += buffers
            last_net = bit
            if kind == "port":
                chain["scan_out"] = port_bit_name(target, len(netlist.ports[target][1]), target_index)
                break
            if target in visited:
                chain["errors"].append(f"loops back to {target}")
                break
            visited.add(target)
            if kind == "flop":
                edge = "rise" if SCAN_FLOP.match(netlist.kind(target)).group(1) == "H" else "fall"
                root = stage_clock(target)
                chain["stages"].append(stage_record(target, edge, root))
                owner[target].append(index)
                chain["parity"] ^= 1
                bit = netlist.pin(target, "QN")
            else:
                summary = partitions[netlist.kind(target)]
                sub = next((entry for entry in summary["chains"] if entry["index"] == target_index), None)
                partition_use[(target, target_index)].append(index)
                if sub is None or sub["end_index"] is None:
                    chain["errors"].append(f"enters {target} scan_in[{target_index}], whose chain is broken")
                    break
                if sub["errors"]:
                    chain["errors"].append(f"passes {target} chain {target_index}, which has errors")
                root = stage_clock(target, "clk")
                for name, edge, sub_root in sub["stages"]:
                    if sub_root is None or root is None:
                        mapped = None
                    elif sub_root[0] == "clk":
                        mapped = (root[0], root[1] ^ sub_root[1])
                    else:
                        mapped = (f"{target}/{sub_root[0]}", sub_root[1])
                    chain["stages"].append(stage_record(f"{target}/{name}", edge, mapped))
                chain["parity"] ^= sub["parity"]
                chain["buffers"] += sub["buffers"]
                chain.setdefault("through", []).append(f"{target}:{sub['index']}")
                bit = netlist.pin(target, "scan_out", sub["end_index"])

        # Chain end
        if chain["scan_out"] is not None and chain["scan_out"] != port_bit_name("scan_out", scan_out_width, index):
            chain["errors"].append(f"scan_in[{index}] leads to {chain['scan_out']}")
        if chain["stages"]:
            last = chain["stages"][-1][0]
            if last in first_stages:
                chain["errors"].append(f"ends on synchronizer first stage {last}")
            for cell in synchronizer_loads(netlist, last_net, first_stages):
                chain["errors"].append(f"last flop {last} feeds synchronizer first stage {cell}")
        else:
            chain["errors"].append("has no flop")

        # Clock and edges
        roots = sorted({(stage[2][0] if stage[2] else "unknown") for stage in chain["stages"]})
        chain["clock"] = roots[0] if len(roots) == 1 else None
        if len(roots) > 1:
            chain["errors"].append("mixes clocks " + ", ".join(roots))
        elif chain["stages"] and roots[0] not in DOMAINS:
            chain["errors"].append(f"clock root {roots[0]} is not a bench clock")
        edges = []
        for name, edge, root in chain["stages"]:
            edges.append(edge if not root or root[1] == 0 else ("fall" if edge == "rise" else "rise"))
        chain["falling"] = edges.count("fall")
        chain["latency"] = latency(edges)
        chain["flops"] = len(chain["stages"])
        chains.append(chain)

    # Flops on chains
    flop_count = 0
    off_chain = []
    for cell, data in netlist.cells.items():
        kind = data["type"]
        if not (SCAN_FLOP.match(kind) or PLAIN_FLOP.match(kind)):
            continue
        flop_count += 1
        chains_of_flop = owner.get(cell, [])
        if cell in synchronizers:
            continue
        if not chains_of_flop:
            off_chain.append(cell)
        elif len(chains_of_flop) > 1:
            errors.append(f"{cell} is on chains {chains_of_flop}")
    if off_chain:
        examples = ", ".join(sorted(off_chain)[:5])
        errors.append(f"{len(off_chain)} flops on no chain, among them {examples}")

    partition_flops = 0
    for cell, data in netlist.cells.items():
        summary = partitions.get(data["type"])
        if summary is None:
            continue
        partition_flops += summary["flop_count"]
        if summary["errors"]:
            errors.append(f"{cell} ({data['type']}) has a broken scan netlist")
        for sub in summary["chains"]:
            used = partition_use.get((cell, sub["index"]), [])
            if len(used) != 1:
                errors.append(f"{cell} chain {sub['index']} ({sub['flops']} flops) is on {len(used)} top chains")

    # Shift enable
    reached, problems = enable_loads(netlist, partitions)
    errors.extend(problems)
    for cell, data in netlist.cells.items():
        if (SCAN_FLOP.match(data["type"]) or data["type"] in partitions) and cell not in reached:
            errors.append(f"{cell} does not take scan_en")

    for chain in chains:
        chain["end_index"] = None
        if chain["scan_out"] is not None and chain["scan_out"].startswith("scan_out"):
            chain["end_index"] = int(chain["scan_out"][9:-1]) if scan_out_width > 1 else 0

    return {
        "chains": chains,
        "errors": errors,
        "flop_count": flop_count + partition_flops,
        "own_flops": flop_count,
        "synchronizers": sorted(synchronizers),
        "off_chain": sorted(off_chain),
    }


def stage_record(name, edge, root):
    return [name, edge, list(root) if root else None]


# BENCH FILES
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_harness(netlist, path):
    connections = []
    harness_ports = {"clk", "hclk", "rst_n", "hresetn", "test_mode", "scan_en", "scan_in", "scan_out"}
    for name, (direction, bits) in netlist.ports.items():
        if name in harness_ports:
            connections.append(f"    .{verilog_name(name)}({name})")
        elif direction == "input":
            connections.append(f"    .{verilog_name(name)}({len(bits)}'d0)")
        else:
            connections.append(f"    .{verilog_name(name)}()")
    width = len(netlist.ports["scan_in"][1])
    with open(path, "w") as handle:
        handle.write("module scan_harness (\n")
        handle.write("  input clk,\n  input hclk,\n  input rst_n,\n  input hresetn,\n")
        handle.write("  input test_mode,\n  input scan_en,\n")
        handle.write(f"  input [{width - 1}:0] scan_in,\n  output [{width - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {netlist.name} u_dut (\n")
        handle.write(",\n".join(connections))
        handle.write("\n  );\n\nendmodule\n")


def write_table(result, path):
    chains = result["chains"]
    longest = max([chain["flops"] for chain in chains] + [1])
    pattern_bits = 2 * longest + 16
    pattern_bits += (-pattern_bits) % 4

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    domains = [DOMAINS.index(chain["clock"]) if chain["clock"] in DOMAINS else 0 for chain in chains]
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int PATTERN_BITS = {pattern_bits};\n")
        handle.write(f"localparam int CHAIN_FLOPS [CHAINS] = {array([chain['flops'] for chain in chains])};\n")
        handle.write(f"localparam int CHAIN_LATENCY [CHAINS] = {array([chain['latency'] for chain in chains])};\n")
        handle.write(f"localparam bit CHAIN_PARITY [CHAINS] = {array([chain['parity'] for chain in chains])};\n")
        handle.write(f"localparam int CHAIN_DOMAIN [CHAINS] = {array(domains)};\n")


def write_report(level, result, path):
    lines = [f"level {level}: {len(result['chains'])} chains, {result['flop_count']} flops"]
    for chain in result["chains"]:
        through = " through " + " ".join(chain["through"]) if chain.get("through") else ""
        lines.append(
            f"chain {chain['index']:2d} {chain['scan_in']} -> {chain['scan_out'] or '-'}"
            f" flops {chain['flops']} latency {chain['latency']} parity {chain['parity']}"
            f" clock {chain['clock'] or '-'} falling {chain['falling']} buffers {chain['buffers']}{through}"
        )
        for error in chain["errors"]:
            lines.append(f"  error: {error}")
    if result["synchronizers"]:
        on_chains = {stage[0] for chain in result["chains"] for stage in chain["stages"]}
        placed = [name + (" (on a chain)" if name in on_chains else "") for name in result["synchronizers"]]
        lines.append("synchronizer flops: " + " ".join(placed))
    for error in result["errors"][:50]:
        lines.append(f"error: {error}")
    if len(result["errors"]) > 50:
        lines.append(f"error: {len(result['errors']) - 50} more")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="module=chains.json")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        netlist = Netlist(json.load(handle), args.top)
    partitions = {}
    for entry in args.partition:
        module, path = entry.split("=", 1)
        with open(path) as handle:
            partitions[module] = json.load(handle)
    instances, stages = synchronizer_patterns(args.rtl)

    result = trace(netlist, partitions, instances, stages)
    result["level"] = args.top
    with open(f"{args.out}/chains.json", "w") as handle:
        json.dump(result, handle)
    write_report(args.top, result, f"{args.out}/trace.txt")
    if result["chains"]:
        write_table(result, f"{args.out}/chain_table.svh")
        write_harness(netlist, f"{args.out}/scan_harness.sv")
    failed = result["errors"] or any(chain["errors"] for chain in result["chains"]) or not result["chains"]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
