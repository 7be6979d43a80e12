#!/usr/bin/env python3
import argparse
import json
import re
import sys

import settle

FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$mux", "$bwmux", "$pmux"}
PER_BIT_PORTS = {"D", "AD", "SET", "CLR"}


def fail(message):
    print(f"pair_state: {message}", file=sys.stderr)
    sys.exit(1)


def parameter(cell, name):
    value = cell["parameters"].get(name, 0)
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            (b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)),
            default=1)
        self.name_of = {}
        self.bit_of = {}
        for name, net in sorted(module["netnames"].items()):
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                self.bit_of[(name, index)] = bit
                if isinstance(bit, int):
                    self.name_of.setdefault(bit, (name, index))
        self.driver = {}
        self.flop_bits = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (cell_name, port, index)
            if cell["type"] in FLOPS:
                own = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
                for index, bit in enumerate(cell["connections"]["Q"]):
                    if isinstance(bit, int):
                        self.flop_bits[bit] = (cell_name, index)
                        if own in module["netnames"] and bit in module["netnames"][own]["bits"]:
                            self.name_of[bit] = (own, module["netnames"][own]["bits"].index(bit))
            elif cell["type"].startswith("$") and "Q" in cell["connections"]:
                fail(f"unknown register type {cell['type']} ({cell_name})")

    def new_bit(self):
        bit = self.next_bit
        self.next_bit += 1
        return bit

    def resolve(self, bit):
        # follow buffers back to the driving net
        while isinstance(bit, int) and bit in self.driver:
            cell_name, port, index = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] not in ("$buf", "$pos") or len(cell["connections"]["A"]) <= index:
                break
            bit = cell["connections"]["A"][index]
        return bit

    def cell_inputs(self, cell_name, index):
        cell = self.cells[cell_name]
        directions = cell["port_directions"]
        kind = cell["type"]
        width = len(cell["connections"].get("Y", cell["connections"].get("Q", [])))
        result = []
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            if kind in FLOPS:
                if port == "CLK" or (port == "EN" and "latch" in kind):
                    continue
                if port in PER_BIT_PORTS:
                    result.append(bits[index])
                else:
                    result.extend(bits)
            elif kind in BITWISE and port != "S":
                if kind == "$pmux" and port == "B":
                    result.extend(bits[index::width])
                elif index < len(bits):
                    result.append(bits[index])
                elif bits and parameter(cell, f"{port}_SIGNED"):
                    result.append(bits[-1])
            else:
                result.extend(bits)
        return [b for b in result if isinstance(b, int)]


def cone_maximum(netlist, stage, start_bits, memo):
    # largest register stage in the logic cone of the given bits
    pending = [b for b in start_bits if b not in memo]
    while pending:
        bit = pending[-1]
        if bit in memo:
            pending.pop()
            continue
        if bit in netlist.flop_bits or bit not in netlist.driver:
            memo[bit] = stage.get(bit, 0)
            pending.pop()
            continue
        cell_name, _, index = netlist.driver[bit]
        inputs = netlist.cell_inputs(cell_name, index)
        missing = [b for b in inputs if b not in memo]
        if missing:
            pending.extend(missing)
            continue
        memo[bit] = max((memo[b] for b in inputs), default=0)
        pending.pop()
    return max((memo[b] for b in start_bits), default=0)


def compute_stages(netlist, gold, clock_name, limit):
    clock_bit = netlist.bit_of.get((f"{gold}.{clock_name}", 0))
    if clock_bit is None:
        fail(f"no net {gold}.{clock_name}")
    clock_bit = netlist.resolve(clock_bit)
    gold_flops = [b for b in netlist.flop_bits if netlist.name_of.get(b, ("",))[0].startswith(gold + ".")]
    base = {}
    inputs = {}
    for bit in gold_flops:
        cell_name, index = netlist.flop_bits[bit]
        cell = netlist.cells[cell_name]
        clock = cell["connections"].get("CLK", [None])[0]
        base[bit] = 1 if clock is not None and netlist.resolve(clock) == clock_bit else 0
        inputs[bit] = netlist.cell_inputs(cell_name, index)
    if not any(base.values()):
        fail(f"no register is clocked by {gold}.{clock_name}")
    stage = dict(base)
    for _ in range(limit + 1):
        memo = {}
        changed = False
        for bit in gold_flops:
            upstream = cone_maximum(netlist, stage, inputs[bit], memo)
            value = max(base[bit], upstream + 1 if upstream else 0)
            if value != stage[bit]:
                stage[bit] = value
                changed = True
        if max(stage.values()) > limit:
            break
        if not changed:
            return stage
    fail(f"register stages pass {limit}, so a loop runs through the staged registers")


def add_cell(netlist, name, kind, parameters, directions, connections, source):
    if name in netlist.cells:
        fail(f"cell {name} added twice")
    netlist.cells[name] = {
        "hide_name": 0,
        "type": kind,
        "parameters": parameters,
        "attributes": {"src": source},
        "port_directions": directions,
        "connections": connections,
    }


def binary(value, width=32):
    return format(value, f"0{width}b")


def add_binary(netlist, kind, name, a_bits, b_bits, width=1):
    result = [netlist.new_bit() for _ in range(width)]
    add_cell(netlist, f"$pair${kind[1:]}${name}", kind,
             {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(a_bits)),
              "B_WIDTH": binary(len(b_bits)), "Y_WIDTH": binary(width)},
             {"A": "input", "B": "input", "Y": "output"},
             {"A": a_bits, "B": b_bits, "Y": result}, name)
    return result[0] if width == 1 else result


def add_not(netlist, name, bit):
    result = netlist.new_bit()
    add_cell(netlist, f"$pair$not${name}", "$not",
             {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
             {"A": "input", "Y": "output"}, {"A": [bit], "Y": [result]}, name)
    return result


def add_check(netlist, name, flavor, condition, enable):
    add_cell(netlist, f"$pair${flavor}${name}", "$check",
             {"ARGS_WIDTH": binary(0), "FLAVOR": flavor, "FORMAT": " ", "PRIORITY": "1" * 32,
              "TRG_ENABLE": binary(0), "TRG_POLARITY": "", "TRG_WIDTH": binary(0)},
             {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
             {"A": [condition], "ARGS": [], "EN": [enable], "TRG": []}, name)


def wire(netlist, name, width=1):
    bits = [netlist.bit_of.get((name, i)) for i in range(width)]
    if any(b is None for b in bits):
        fail(f"no wire {name} of {width} bits")
    return bits


def assignment(text):
    name, _, value = text.partition("=")
    if not value:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=VALUE")
    return name, int(value, 0)


# Equal fingerprints mean the same logic on the same registers and inputs,
# register names being taken without the copy prefix.
class Signatures:
    def __init__(self, netlist, prefixes):
        self.netlist = netlist
        self.prefixes = prefixes
        self.ids = {}
        self.of_bit = {}
        self.of_cell = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def leaf(self, bit):
        if not isinstance(bit, int):
            return self.intern(("const", bit))
        if bit in self.netlist.flop_bits:
            name, index = self.netlist.name_of.get(bit, (None, None))
            for prefix in self.prefixes:
                if name is not None and name.startswith(prefix):
                    return self.intern(("register", name[len(prefix):], index))
            return self.intern(("shared", bit))
        if bit not in self.netlist.driver:
            return self.intern(("shared", bit))
        return None

    def inputs_of(self, name):
        cell = self.netlist.cells[name]
        return [(port, bits) for port, bits in sorted(cell["connections"].items())
                if cell["port_directions"].get(port) == "input"]

    def bit(self, root):
        pending = [root]
        while pending:
            bit = pending[-1]
            if bit in self.of_bit:
                pending.pop()
                continue
            value = self.leaf(bit)
            if value is not None:
                self.of_bit[bit] = value
                pending.pop()
                continue
            name, port, index = self.netlist.driver[bit]
            if name not in self.of_cell:
                missing = [b for _, bits in self.inputs_of(name) for b in bits
                           if b not in self.of_bit and self.leaf(b) is None]
                if missing:
                    pending.extend(missing)
                    continue
                cell = self.netlist.cells[name]
                inputs = tuple((p, tuple(self.of_bit.get(b, self.leaf(b)) for b in bits))
                               for p, bits in self.inputs_of(name))
                parameters = tuple(sorted((k, str(v)) for k, v in cell["parameters"].items()))
                self.of_cell[name] = self.intern((cell["type"], parameters, inputs))
            self.of_bit[bit] = self.intern(("out", self.of_cell[name], port, index))
            pending.pop()
        return self.of_bit[root]


def register_inputs(cell):
    return [port for port, direction in sorted(cell["port_directions"].items())
            if direction == "input" and port != "CLK" and not (port == "EN" and "latch" in cell["type"])]


# for a bit: the early cycles at which every register in front of it is
# asserted equal, whether that needs the running wire, and whether a free
# register lies in front of it
class Fanin:
    def __init__(self, netlist, leaf_state):
        self.netlist = netlist
        self.leaf_state = leaf_state
        self.memo = {}

    def bit(self, root):
        pending = [root]
        while pending:
            bit = pending[-1]
            if bit in self.memo:
                pending.pop()
                continue
            if not isinstance(bit, int) or bit not in self.netlist.driver or bit in self.netlist.flop_bits:
                self.memo[bit] = self.leaf_state(bit)
                pending.pop()
                continue
            name = self.netlist.driver[bit][0]
            cell = self.netlist.cells[name]
            inputs = [b for port, bits in cell["connections"].items()
                      if cell["port_directions"].get(port) == "input" for b in bits]
            missing = [b for b in inputs if b not in self.memo]
            if missing:
                pending.extend(missing)
                continue
            self.memo[bit] = combine(self.memo[b] for b in inputs)
            pending.pop()
        return self.memo[root]


def combine(states):
    mask, running, blocked = -1, False, False
    for state in states:
        mask &= state[0]
        running |= state[1]
        blocked |= state[2]
    return mask, running, blocked


# A gate register is fed from the gold logic whenever every register in front
# of it is asserted equal and the logic is the same in both copies. On a run
# that keeps the assertions up to a cycle both feeds carry the same value, so
# the miter fails at the same cycle with or without the feeds. The solver then
# never has to show two copies of a multiplier equal.
def substitute(netlist, args, pairs, free_bits, ok_mask, signals):
    signatures = Signatures(netlist, [args.gold + ".", args.gate + "."])

    def leaf_state(bit):
        if bit in pairs:
            if bit in free_bits:
                return 0, False, True
            if bit in ok_mask:
                return ok_mask[bit], True, False
        return -1, False, False

    fanin = Fanin(netlist, leaf_state)
    gold_cells = {}
    for bit, partner in pairs.items():
        gold_cell, index = netlist.flop_bits[bit]
        gate_cell, gate_index = netlist.flop_bits[partner]
        gold_cells.setdefault(gold_cell, set()).add((gate_cell, index == gate_index))
    conditions = {}
    counts = {"always": 0, "gated": 0, "kept": 0}
    for gold_cell, partners in sorted(gold_cells.items()):
        gold = netlist.cells[gold_cell]
        if len(partners) != 1 or not next(iter(partners))[1]:
            counts["kept"] += 1
            continue
        gate_cell = next(iter(partners))[0]
        gate = netlist.cells[gate_cell]
        ports = register_inputs(gold)
        if (gate["type"] != gold["type"] or gate["parameters"] != gold["parameters"]
                or ports != register_inputs(gate)):
            counts["kept"] += 1
            continue
        same = all(signatures.bit(a) == signatures.bit(b) for port in ports
                   for a, b in zip(gold["connections"][port], gate["connections"][port]))
        state = combine(fanin.bit(b) for port in ports for b in gold["connections"][port])
        if not same or state[2]:
            counts["kept"] += 1
            continue
        if state[1]:
            mask = state[0] & ((1 << signals["length"]) - 1)
            if mask not in conditions:
                conditions[mask] = signals["condition"](mask)
            select = conditions[mask]
            counts["gated"] += 1
        else:
            select = None
            counts["always"] += 1
        for port in ports:
            if select is None:
                gate["connections"][port] = list(gold["connections"][port])
                continue
            width = len(gold["connections"][port])
            result = [netlist.new_bit() for _ in range(width)]
            add_cell(netlist, f"$pair$feed${gate_cell}${port}", "$mux", {"WIDTH": binary(width)},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"},
                     {"A": gate["connections"][port], "B": list(gold["connections"][port]), "S": [select],
                      "Y": result}, f"feed {gate_cell}")
            gate["connections"][port] = result
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="ties the two copies of a miter to one initial state and asserts their registers equal")
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gold", default="gold")
    parser.add_argument("--gate", default="gate")
    parser.add_argument("--free", action="append", default=[],
                        help="pattern of registers that are tied at start but never asserted equal")
    parser.add_argument("--staged-by", help="gated clock whose registers, and those behind them, may differ at rest")
    parser.add_argument("--running", help="wire that is high while the staged registers are clocked")
    parser.add_argument("--settling", help="wire that is high from a start until the counter wraps")
    parser.add_argument("--counter", help="wire that counts the cycles from a start")
    parser.add_argument("--start", type=assignment, action="append", default=[],
                        help="register value right after a start")
    parser.add_argument("--input", type=assignment, action="append", default=[],
                        help="input value while settling")
    parser.add_argument("--reset-done", help="wire that is high once the reset has been applied")
    parser.add_argument("--cycles", type=int, default=64)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        fail(f"no module {args.top}")
    netlist = Netlist(design["modules"][args.top])

    # pair registers by name
    pairs = {}
    unpaired = []
    for bit in netlist.flop_bits:
        name, offset = netlist.name_of.get(bit, (None, None))
        if name is None or not name.startswith(args.gold + "."):
            continue
        partner = netlist.bit_of.get((args.gate + name[len(args.gold):], offset))
        if partner is None or partner not in netlist.flop_bits:
            unpaired.append(f"{name}[{offset}]")
            continue
        pairs[bit] = partner
    gate_flops = sum(1 for b in netlist.flop_bits
                     if netlist.name_of.get(b, ("",))[0].startswith(args.gate + "."))
    if unpaired:
        fail(f"{len(unpaired)} register bits without a partner, first {unpaired[0]}")
    if len(pairs) != gate_flops:
        fail(f"{len(pairs)} gold register bits against {gate_flops} in the gate copy")
    free = [re.compile(p) for p in args.free]
    for pattern in free:
        if not any(pattern.search(netlist.name_of[b][0]) for b in pairs):
            fail(f"pattern {pattern.pattern} matches no register")
    free_bits = {b for b in pairs if any(p.search(netlist.name_of[b][0]) for p in free)}

    stage = {}
    if args.staged_by:
        if not (args.running and args.settling and args.counter):
            fail("--staged-by needs --running, --settling and --counter")
        stage = compute_stages(netlist, args.gold, args.staged_by, 64)
    staged = sorted(b for b in pairs if stage.get(b, 0) and b not in free_bits)
    always = sorted(b for b in pairs if not stage.get(b, 0) and b not in free_bits)

    # one initial state for both copies
    initial = netlist.new_bit()
    add_cell(netlist, "$pair$initstate", "$initstate", {}, {"Y": "output"}, {"Y": [initial]}, "initial state")
    by_cell = {}
    for bit in pairs:
        by_cell.setdefault(netlist.flop_bits[bit][0], []).append(bit)
    for cell_name, members in sorted(by_cell.items()):
        members.sort(key=lambda b: netlist.name_of[b])
        name, low = netlist.name_of[members[0]]
        high = netlist.name_of[members[-1]][1]
        label = f"{name[len(args.gold) + 1:]}[{high}:{low}]" if high != low else f"{name[len(args.gold) + 1:]}[{low}]"
        equal = add_binary(netlist, "$eq", f"init.{label}", members, [pairs[b] for b in members])
        add_check(netlist, f"init.{label}", "assume", equal, initial)
        kept = [b for b in members if b in always]
        if kept:
            equal = add_binary(netlist, "$eq", f"equal.{label}", kept, [pairs[b] for b in kept])
            add_check(netlist, f"equal.{label}", "assert", equal, "1")

    summary = f"pairs: {len(pairs)} register bits, {len(always)} always equal, {len(free_bits)} free"
    ok_mask = {}
    signals = {"length": 0, "condition": None}
    if staged:
        summary += settle_checks(netlist, args, pairs, stage, staged, ok_mask, signals)
    counts = substitute(netlist, args, pairs, free_bits, ok_mask, signals)
    summary += (f"\nfeeds: {counts['always']} gate registers fed from the gold logic always,"
                f" {counts['gated']} while their inputs are asserted equal, {counts['kept']} kept")
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(summary)


def settle_checks(netlist, args, pairs, stage, staged, ok_mask, signals):
    # abstract run of the gold copy from a start, then the checks cycle by cycle
    try:
        run = settle.Settle(netlist, args.gold, "clk")
        start = {}
        for bit in netlist.flop_bits:
            if netlist.name_of.get(bit, ("",))[0].startswith(args.gold + "."):
                start[bit] = settle.APART if stage.get(bit, 0) else settle.SAME
        for name, value in args.start:
            net = f"{args.gold}.{name}"
            width = len(netlist.module["netnames"].get(net, {"bits": []})["bits"])
            if not width:
                fail(f"no register {net}")
            for index, bit in enumerate(wire(netlist, net, width)):
                if bit not in start:
                    fail(f"{net} is not a register")
                start[bit] = (value >> index) & 1
        inputs = {}
        for name, value in args.input:
            width = len(netlist.module["netnames"].get(name, {"bits": []})["bits"])
            for index, bit in enumerate(wire(netlist, name, width)):
                inputs[bit] = (value >> index) & 1
        history = run.run(start, inputs, args.cycles)
    except settle.SettleError as error:
        fail(str(error))

    apart = [t for t, values in enumerate(history) if any(values[b] == settle.APART for b in staged)]
    length = apart[-1] + 1 if apart else 1
    if length + 8 > args.cycles:
        fail(f"staged registers still differ at cycle {length - 1} of {args.cycles}")

    running = wire(netlist, args.running)[0]
    settling = wire(netlist, args.settling)[0]
    if args.reset_done:
        settling = add_binary(netlist, "$and", "reset_done", [settling], wire(netlist, args.reset_done))
    counter_width = len(netlist.module["netnames"][args.counter]["bits"])
    counter = wire(netlist, args.counter, counter_width)
    copy = [b for b in history[0] if netlist.name_of.get(b, ("",))[0].startswith(args.gold + ".")]
    for cycle in range(length):
        values = history[cycle]
        constant = [int(c) for c in format(cycle, f"0{counter_width}b")[::-1]]
        now = add_binary(netlist, "$eq", f"cycle{cycle}", counter, [str(c) for c in constant])
        now = add_binary(netlist, "$and", f"settling{cycle}", [settling], [now])
        matched = [b for b in staged if values[b] != settle.APART]
        if matched:
            equal = add_binary(netlist, "$eq", f"staged@{cycle}", matched, [pairs[b] for b in matched])
            add_check(netlist, f"staged@{cycle}", "assert", equal, now)
        known = [b for b in copy if values[b] in (0, 1)]
        if known:
            equal = add_binary(netlist, "$eq", f"value@{cycle}", known, [str(values[b]) for b in known])
            add_check(netlist, f"value@{cycle}", "assert", equal, now)
    early = add_binary(netlist, "$lt", "early", counter,
                       [str(int(c)) for c in format(length, f"0{counter_width}b")[::-1]])
    early = add_binary(netlist, "$and", "settling", [settling], [early])
    active = running
    if args.reset_done:
        active = add_binary(netlist, "$and", "active", [running], wire(netlist, args.reset_done))
    late = add_not(netlist, "late", early)
    settled = add_binary(netlist, "$and", "settled", [active], [late])
    equal = add_binary(netlist, "$eq", "staged", staged, [pairs[b] for b in staged])
    add_check(netlist, "staged", "assert", equal, settled)

    for bit in staged:
        ok_mask[bit] = sum(1 << t for t in range(length) if history[t][bit] != settle.APART)

    def condition(mask):
        # asserted equal: running after the reset, and either past the early
        # cycles or at an early cycle in the mask
        chosen = add_binary(netlist, "$shiftx", f"mask{mask:x}", [str((mask >> t) & 1) for t in range(length)],
                            counter)
        either = add_binary(netlist, "$or", f"either{mask:x}", [late], [chosen])
        return add_binary(netlist, "$and", f"feed{mask:x}", [active], [either])

    signals["length"] = length
    signals["condition"] = condition
    deepest = max(stage[b] for b in staged)
    return (f", {len(staged)} staged (up to {deepest} registers behind {args.staged_by}),"
            f" all matched from cycle {length} after a start")


if __name__ == "__main__":
    main()
