"""Taps and spare connections of the saturation flag on the routed netlist.

Every net that the fix taps is found by its function. Its truth table is computed over
all values of the registers and ports at the leaves of its cone, so a match is a proof.
"""

import argparse
import sys

import numpy as np

from netlist_cones import Netlist, patterns, read_def_places, read_liberty, read_netlist


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def flop_name(name):
    return name.split("$")[0]


class Design:
    def __init__(self, args):
        self.netlist = Netlist(read_netlist(args.netlist), read_liberty(args.libs))
        self.instances = self.netlist.instances
        self.places = read_def_places(args.defs)
        self.taps = []
        self.connections = []

    def place(self, name):
        return self.places[name.replace("\\", "")]

    def net_places(self, net):
        names = [self.netlist.driver[net][0]] + [name for name, _ in self.netlist.loads.get(net, [])]
        return [self.place(name) for name in names]

    def reach(self, net, point):
        return min(distance(point, other) for other in self.net_places(net))

    def register(self, pattern):
        names = [name for name in self.instances if flop_name(name) == pattern]
        if len(names) != 1:
            sys.exit(f"eco plan: register {pattern} matches {len(names)} cells")
        return names[0]

    # gates and output nets of a cone
    def cone_nets(self, roots):
        gates, _ = self.netlist.cone(roots)
        nets = []
        for gate in gates:
            cell, pins = self.instances[gate]
            nets += [net for pin, net in pins.items() if pin in self.netlist.cells[cell]["outputs"]]
        return sorted(set(nets))

    # truth table of a net over its leaves, with each leaf named as its register or port
    def table(self, net, values_of):
        gates, leaves = self.netlist.cone([net])
        names = []
        for leaf in leaves:
            source = self.netlist.driver.get(leaf)
            if source is None:
                names.append((leaf, None))
            else:
                names.append((flop_name(source[0]), source[1]))
        return values_of(gates, leaves, names)

    def connect(self, inst, pin, net, reason):
        self.connections.append((inst, pin, net, reason))


# every leaf a register output or a port, the table over all of them
def exhaustive(design, names_allowed, limit=22):
    def values_of(gates, leaves, names):
        if len(leaves) > limit or any(name not in names_allowed for name, _ in names):
            return None
        values = {}
        registers = {}
        for leaf, (name, pin), column in zip(leaves, names, patterns(len(leaves))):
            values[leaf] = column
            registers[name] = ~column if pin == "QN" else column
        return design.netlist.evaluate(gates, values), registers, 1 << len(leaves)
    return values_of


def lane_taps(design, lane):
    prefix = f"u_requant.g_lane[{lane}].u_lane."
    results = [design.register(prefix + f"result[{bit}]") for bit in range(8)]
    roots = [design.instances[name][1]["D"] for name in results]
    gates, leaves = design.netlist.cone(roots)
    names = {flop_name(design.netlist.driver[leaf][0]): leaf for leaf in leaves}
    clamped = [prefix + f"clamped_q[{bit}]" for bit in range(10)]
    offset = [prefix + f"offset_10_q[{bit}]" for bit in range(8)]
    expected = set(clamped + offset + ["u_regs.relu"])
    if set(names) != expected:
        sys.exit(f"eco plan: lane {lane} stage 11 reads {sorted(set(names) ^ expected)} beyond its registers")

    order = list(names.values())
    columns = patterns(len(order))
    values = dict(zip(order, columns))
    table = design.netlist.evaluate(gates, values)

    def register(name):
        leaf = names[name]
        pin = design.netlist.driver[leaf][1]
        return ~values[leaf] if pin == "QN" else values[leaf]

    q = sum(register(name).astype(np.int32) << bit for bit, name in enumerate(clamped))
    z = sum(register(name).astype(np.int32) << bit for bit, name in enumerate(offset))
    z = np.where(z & 0x80, z | 0x300, z)
    total = (q + z) & 0x3FF
    top = (total >> 7) & 7
    overflow = (top != 0) & (top != 7)
    negative_relu = register("u_regs.relu") & register(clamped[9])
    clip = overflow & ~negative_relu

    # the netlist must give the lane's result as the RTL does, or the search means nothing
    y = np.where(overflow, np.where(total & 0x200, 0x80, 0x7F), total & 0xFF)
    y = np.where(negative_relu, z & 0xFF, y)
    for bit, name in enumerate(results):
        if not np.array_equal(table[design.instances[name][1]["D"]], ((y >> bit) & 1).astype(bool)):
            sys.exit(f"eco plan: lane {lane} result bit {bit} differs from the requantizer's function")

    # pairs (a, b) with a | b = not clip, a the relu qualifier
    nets = design.cone_nets(roots)
    qualifiers = [net for net in nets if np.array_equal(table[net], negative_relu)]
    pairs = []
    for a in qualifiers:
        for b in nets:
            if b != a and np.array_equal(table[a] | table[b], ~clip):
                pairs.append((a, b))
    return pairs, len(order), len(gates)


def control_taps(design, roots, targets):
    allowed = {"test_mode", "u_core_reset.stage_q[1]", "u_cfg_port.access_we", "u_cfg_port.ack_core_q",
               "u_cfg_port.u_request_sync.q", "u_cfg_port.access_wdata[1]"}
    allowed |= {f"u_cfg_port.access_addr[{bit}]" for bit in range(8)}
    found = {name: [] for name in targets}
    for net in design.cone_nets(roots):
        result = design.table(net, exhaustive(design, allowed, 16))
        if result is None:
            continue
        table, registers, _ = result
        for name, function in targets.items():
            wanted = function(registers)
            if wanted is not None and np.array_equal(table[net], wanted):
                found[name].append(net)
    return found


def address(registers):
    if any(f"u_cfg_port.access_addr[{bit}]" not in registers for bit in range(8)):
        return None
    return sum(registers[f"u_cfg_port.access_addr[{bit}]"].astype(np.int32) << bit for bit in range(8))


def access_valid(registers):
    needed = ["u_core_reset.stage_q[1]", "u_cfg_port.u_request_sync.q", "u_cfg_port.ack_core_q"]
    if any(name not in registers for name in needed):
        return None
    core_reset_n = registers["u_core_reset.stage_q[1]"] | registers.get("test_mode", False)
    return core_reset_n & registers["u_cfg_port.u_request_sync.q"] & ~registers["u_cfg_port.ack_core_q"]


def reset_or_clear(registers):
    valid = access_valid(registers)
    addr = address(registers)
    if valid is None or addr is None or "u_cfg_port.access_we" not in registers \
            or "u_cfg_port.access_wdata[1]" not in registers:
        return None
    core_reset_n = registers["u_core_reset.stage_q[1]"] | registers.get("test_mode", False)
    clear = valid & registers["u_cfg_port.access_we"] & (addr == 0x40) & registers["u_cfg_port.access_wdata[1]"]
    return ~core_reset_n | clear


# address decodes: nets of the read multiplexer over the address alone, by the set on which they are 0
def address_decodes(design, roots):
    bits = {f"u_cfg_port.access_addr[{bit}]": bit for bit in range(8)}
    addresses = np.arange(256)
    decodes = {}
    for net in design.cone_nets(roots):
        gates, leaves = design.netlist.cone([net])
        sources = [design.netlist.driver.get(leaf) for leaf in leaves]
        if any(source is None or flop_name(source[0]) not in bits for source in sources):
            continue
        values = {}
        for leaf, (name, pin) in zip(leaves, sources):
            column = ((addresses >> bits[flop_name(name)]) & 1).astype(bool)
            values[leaf] = ~column if pin == "QN" else column
        table = design.netlist.evaluate(gates, values)
        decodes[net] = frozenset(np.nonzero(~table[net])[0].tolist())
    return decodes


def leaf_nets(design, register_pattern):
    clock = design.instances[design.register(register_pattern)][1]["CLK"]
    suffix = clock.split("__")[-1] if "__" in clock else clock
    return sorted({pins["CLK"] for name, (cell, pins) in design.instances.items()
                   if cell.startswith(("SDF", "DFF")) and pins.get("CLK", "").endswith("__" + suffix)
                   and pins["CLK"].startswith("clknet_leaf")})


def nearest_sink(design, nets, point):
    best = None
    for net in nets:
        for name, pin in design.netlist.loads.get(net, []):
            if pin != "CLK":
                continue
            gap = distance(design.place(name), point)
            if best is None or gap < best[0]:
                best = (gap, net, name)
    return best


def read_chains(path):
    chains = {}
    with open(path) as text:
        next(text)
        for line in text:
            chain, position, name, cell, clock = line.split()[:5]
            chains.setdefault(int(chain), []).append((name.replace("\\", ""), cell, clock))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--defs", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    args = parser.parse_args()

    design = Design(args)
    modules = {}
    clips = {}
    with open(args.spares) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "clip":
                clips[int(words[1])] = ([int(words[3]), int(words[4])], words[5])
            else:
                modules[words[0]] = words[1]
    for cell in [module + "_flop" for _, module in clips.values()] + [modules["flag"] + "_flop"]:
        if cell not in design.instances:
            sys.exit(f"eco plan: no spare {cell}")

    report = open(args.out + "/taps.txt", "w")
    report.write("function net driver cell fanout leaves patterns reach_um\n")

    def tap(function, net, leaves, point):
        driver = design.netlist.driver[net]
        cell = design.instances[driver[0]][0]
        fanout = len(design.netlist.loads.get(net, []))
        reach = design.reach(net, point)
        report.write(f"{function} {net} {driver[0]}/{driver[1]} {cell} {fanout} {leaves} {1 << leaves} {reach:.1f}\n")
        design.taps.append((function, net, reach))
        return net

    # clip of each lane pair into its flip-flop: clip_a | clip_b = OAI22(a0, b0, a1, b1)
    clip_nets = {}
    for index, (lanes, module) in sorted(clips.items()):
        gate = module + "_oai22"
        point = design.place(gate)
        pins = [("A1", "A2"), ("B1", "B2")]
        for lane, (qualifier_pin, condition_pin) in zip(lanes, pins):
            pairs, leaves, gates = lane_taps(design, lane)
            if not pairs:
                sys.exit(f"eco plan: lane {lane} has no net pair whose OR is its clip condition negated")
            qualifier, condition = min(pairs, key=lambda pair: design.reach(pair[1], point) + design.reach(pair[0], point))
            tap(f"lane{lane}_relu_negative", qualifier, leaves, point)
            tap(f"lane{lane}_not_clipped_or_relu", condition, leaves, point)
            design.connect(gate, qualifier_pin, qualifier, f"lane {lane}: relu and a negative q")
            design.connect(gate, condition_pin, condition, f"lane {lane}: no overflow, or relu and a negative q")
        flop = module + "_flop"
        design.connect(flop, "D", f"eco_clip_{index}_d", f"clip_q[{index}] next state, lanes {lanes[0]} and {lanes[1]}")
        design.connect(gate, "Y", f"eco_clip_{index}_d", "")
        clip_nets[index] = f"eco_clip_{index}_n"
        design.connect(flop, "QN", clip_nets[index], f"clip_q[{index}] inverted")

        # the requantizer's gated clock, at the leaf nearest the flip-flop
        gap, leaf, sink = nearest_sink(design, leaf_nets(design, "u_requant.g_lane[0].u_lane.result[0]"), design.place(flop))
        report.write(f"clock clip_q[{index}] {leaf} nearest sink {sink} {gap:.1f} um\n")
        design.connect(flop, "CLK", leaf, "pipe_clk")

    # OR of the four: not (clip0 | clip1 | clip2 | clip3) = NOR2(NAND2(n0, n1), NAND2(n2, n3))
    low = modules["pair_low"] + "_nand2_0"
    high = modules["pair_high"] + "_nand2_0"
    both = modules["pair_both"] + "_nor2_0"
    drive = modules["pair_both"] + "_buf"
    design.connect(low, "A", clip_nets[0], "")
    design.connect(low, "B", clip_nets[1], "")
    design.connect(low, "Y", "eco_clip_low", "clip_q[0] | clip_q[1]")
    design.connect(high, "A", clip_nets[2], "")
    design.connect(high, "B", clip_nets[3], "")
    design.connect(high, "Y", "eco_clip_high", "clip_q[2] | clip_q[3]")
    design.connect(both, "A", "eco_clip_low", "")
    design.connect(both, "B", "eco_clip_high", "")
    design.connect(both, "Y", "eco_clip_none", "no clip_q set")
    design.connect(drive, "A", "eco_clip_none", "")
    design.connect(drive, "Y", "eco_clip_none_buffered", "wire to the flag")

    # flag: D = not (reset or clear) and (flag | any clip) = AOI21(none, not flag, reset or clear)
    flag = modules["flag"] + "_flop"
    flag_gate = modules["flag"] + "_aoi21"
    point = design.place(flag_gate)
    latency = [design.register(f"u_regs.latency_min_q[{bit}]") for bit in range(8)]
    latency += [design.register(f"u_regs.latency_max_q[{bit}]") for bit in range(8)]
    roots = [design.instances[name][1]["D"] for name in latency]
    found = control_taps(design, roots, {"reset_or_clear": reset_or_clear})
    if not found["reset_or_clear"]:
        sys.exit("eco plan: no net of the latency monitors carries reset or clear")
    reset_net = min(found["reset_or_clear"], key=lambda net: design.reach(net, point))
    leaves = len(design.netlist.cone([reset_net])[1])
    tap("reset_or_clear", reset_net, leaves, point)
    design.connect(flag_gate, "A1", "eco_clip_none_buffered", "")
    design.connect(flag_gate, "A2", "eco_flag_n", "")
    design.connect(flag_gate, "B", reset_net, "")
    design.connect(flag_gate, "Y", "eco_flag_d", "saturated_q next state")
    design.connect(flag, "D", "eco_flag_d", "")
    design.connect(flag, "QN", "eco_flag_n", "saturated_q inverted")
    clocks = sorted({design.instances[name][1]["CLK"] for name in latency})
    gap, leaf, sink = nearest_sink(design, clocks, design.place(flag))
    report.write(f"clock saturated_q {leaf} nearest sink {sink} {gap:.1f} um\n")
    design.connect(flag, "CLK", leaf, "latency monitors' gated clock")

    # read multiplexer: D14 = D14_old | (access_valid & STATUS & flag)
    #   = AO22(old, old, NOR2(high_n, low_n), NOR2(not access_valid, not flag))
    read = design.register("u_cfg_port.read_data_core_q[14]")
    read_point = design.place(modules["read"] + "_ao22")
    roots = [design.instances[design.register(f"u_cfg_port.read_data_core_q[{bit}]")][1]["D"] for bit in range(32)]
    decodes = address_decodes(design, roots)
    options = []
    for first, zeros_first in decodes.items():
        for second, zeros_second in decodes.items():
            if first < second and zeros_first & zeros_second == {0x41}:
                options.append((design.reach(first, read_point) + design.reach(second, read_point), first, second))
    if not options:
        sys.exit("eco plan: no two address decodes give STATUS alone")
    _, first, second = min(options)
    tap("status_decode_a_n", first, len(design.netlist.cone([first])[1]), read_point)
    tap("status_decode_b_n", second, len(design.netlist.cone([second])[1]), read_point)
    found = control_taps(design, roots, {"access_valid_n": lambda registers: None if access_valid(registers) is None
                                         else ~access_valid(registers)})
    if not found["access_valid_n"]:
        sys.exit("eco plan: no net of the read data register carries access_valid negated")
    valid_n = min(found["access_valid_n"], key=lambda net: design.reach(net, read_point))
    tap("access_valid_n", valid_n, len(design.netlist.cone([valid_n])[1]), read_point)
    old = design.instances[read][1]["D"]
    select = modules["read"] + "_nor2_0"
    enable = modules["read"] + "_nor2_1"
    mux = modules["read"] + "_ao22"
    design.connect(select, "A", first, "")
    design.connect(select, "B", second, "")
    design.connect(select, "Y", "eco_status_select", "address is STATUS")
    design.connect(enable, "A", valid_n, "")
    design.connect(enable, "B", "eco_flag_n", "")
    design.connect(enable, "Y", "eco_status_flag", "access_valid and saturated_q")
    design.connect(mux, "A1", old, "")
    design.connect(mux, "A2", old, "")
    design.connect(mux, "B1", "eco_status_select", "")
    design.connect(mux, "B2", "eco_status_flag", "")
    design.connect(mux, "Y", "eco_read_14_d", "read_data_core_q[14] next state")
    design.connect(read, "D", "eco_read_14_d", "")

    # scan: each flip-flop after a flip-flop of a distinct shortest chain, on the same clock
    # leaf where one is free, so that the shift path from and to it sees no skew
    chains = read_chains(args.chains)
    flops = {number: [member for member in members if member[1].startswith("SDF")] for number, members in chains.items()}
    shortest = min(len(members) for members in flops.values())
    free = sorted(number for number, members in flops.items() if len(members) == shortest)
    spliced = [module + "_flop" for _, module in sorted(clips.values())] + [flag]
    if len(free) < len(spliced):
        sys.exit(f"eco plan: {len(free)} chains of {shortest} flip-flops for {len(spliced)} new ones")
    clock_of = {inst: net for inst, pin, net, _ in design.connections if pin == "CLK"}

    def tree(net):
        return net.split("__")[-1]

    for name in spliced:
        point = design.place(name)
        clock = clock_of[name]
        best = None
        for number in free:
            members = chains[number]
            for position in range(len(members) - 1):
                member, following = members[position], members[position + 1]
                if member[2] != "core_clk" or following[2] != "core_clk" or not following[1].startswith("SDF"):
                    continue
                member_clock = design.instances[member[0]][1]["CLK"]
                following_clock = design.instances[following[0]][1]["CLK"]
                if member_clock == clock and following_clock == clock:
                    tier = 0
                elif member_clock == clock:
                    tier = 1
                elif tree(member_clock) == tree(clock):
                    tier = 2
                else:
                    tier = 3
                key = (tier, distance(design.place(member[0]), point))
                if best is None or key < best[0]:
                    best = (key, number, member[0], following[0])
        (tier, gap), number, member, following = best
        free.remove(number)
        scan_in = design.instances[following][1]["SI"]
        design.connect(name, "SI", scan_in, f"chain {number} after {member}")
        output = [net for inst, pin, net, _ in design.connections if inst == name and pin == "QN"][0]
        design.connect(following, "SI", output, f"chain {number}")
        design.connect(name, "SE", design.instances[member][1]["SE"], "scan_en")
        report.write(f"scan {name} chain {number} after {member} before {following} clock tier {tier} {gap:.1f} um\n")
        members = chains[number]
        index = [member_name for member_name, _, _ in members].index(member)
        members.insert(index + 1, (name, design.instances[name][0], "core_clk"))

    # chain report of the fix, in the form of the stitch's
    with open(args.out + "/scan_chains.txt", "w") as text:
        text.write("chain position instance cell clock\n")
        for number, members in sorted(chains.items()):
            for position, (name, cell, clock) in enumerate(members):
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                text.write(f"{number} {position} {escaped} {cell} {clock}\n")
    lengths = sorted({sum(1 for member in members if member[1].startswith("SDF")) for members in chains.values()})
    if lengths[-1] - lengths[0] > 1:
        sys.exit(f"eco plan: chain lengths {lengths} differ by more than one")
    report.write(f"chain lengths {' '.join(map(str, lengths))}\n")
    report.close()

    with open(args.out + "/connections.txt", "w") as text:
        for inst, pin, net, reason in design.connections:
            text.write(f"{inst} {pin} {net}\n")
    print(f"eco plan: {len(design.taps)} taps, {len(design.connections)} pin connections")
    for function, net, reach in design.taps:
        print(f"  {function:32s} {net:14s} {reach:5.1f} um")


if __name__ == "__main__":
    main()
