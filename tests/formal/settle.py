# Each bit of the gold copy is followed cycle by cycle from a start. A bit is
# 0 or 1 when every run from the start state gives that value, SAME when it is
# unknown but equal in both copies, and APART while it may still depend on the
# state before the start. Undefined bits count as SAME, since the solver's
# model fixes them the same way in both copies.

SAME = 2
APART = 3

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}


class SettleError(Exception):
    pass


def word(bits, signed=False):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def split(value, width):
    return [(value >> i) & 1 for i in range(width)]


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def number(cell, name):
    value = cell["parameters"].get(name, 0)
    return int(value, 2) if isinstance(value, str) else int(value)


def evaluate(cell, ports):
    kind = cell["type"]
    width = number(cell, "Y_WIDTH") or len(ports.get("Y", []))
    a = ports.get("A", [])
    b = ports.get("B", [])
    a_signed = bool(number(cell, "A_SIGNED"))
    b_signed = bool(number(cell, "B_SIGNED"))
    signed = a_signed and b_signed
    mask = (1 << width) - 1
    if kind in ("$buf", "$pos"):
        return split(word(extend(a, width, a_signed)), width)
    if kind == "$not":
        return split(~word(extend(a, width, a_signed)) & mask, width)
    if kind == "$neg":
        return split(-word(a, a_signed) & mask, width)
    if kind in ("$and", "$or", "$xor", "$xnor"):
        x = word(extend(a, width, a_signed))
        y = word(extend(b, width, b_signed))
        result = {"$and": x & y, "$or": x | y, "$xor": x ^ y, "$xnor": ~(x ^ y)}[kind]
        return split(result & mask, width)
    if kind in ("$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool"):
        if kind == "$reduce_and":
            result = int(all(a))
        elif kind in ("$reduce_or", "$reduce_bool"):
            result = int(any(a))
        else:
            result = sum(a) & 1
            if kind == "$reduce_xnor":
                result ^= 1
        return split(result, width)
    if kind == "$logic_not":
        return split(int(not any(a)), width)
    if kind == "$logic_and":
        return split(int(any(a) and any(b)), width)
    if kind == "$logic_or":
        return split(int(any(a) or any(b)), width)
    if kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$eqx", "$nex"):
        size = max(len(a), len(b))
        x = word(extend(a, size, signed), signed)
        y = word(extend(b, size, signed), signed)
        result = {"$eq": x == y, "$eqx": x == y, "$ne": x != y, "$nex": x != y, "$lt": x < y,
                  "$le": x <= y, "$gt": x > y, "$ge": x >= y}[kind]
        return split(int(result), width)
    if kind in ("$add", "$sub", "$mul"):
        x = word(extend(a, width, a_signed))
        y = word(extend(b, width, b_signed))
        result = {"$add": x + y, "$sub": x - y, "$mul": x * y}[kind]
        return split(result & mask, width)
    if kind in SHIFTS:
        distance = word(b, b_signed)
        if kind in ("$shl", "$sshl"):
            return split((word(extend(a, width, a_signed)) << distance) & mask, width)
        if kind == "$shr":
            return split((word(a) >> distance) & mask, width)
        if kind == "$sshr":
            return split((word(a, a_signed) >> distance) & mask, width)
        result = []
        for index in range(width):
            source = index + distance
            if 0 <= source < len(a):
                result.append(a[source])
            elif kind == "$shiftx":
                return None
            else:
                result.append(a[-1] if a_signed and source >= len(a) else 0)
        return result
    if kind == "$mux":
        return list(ports["B"] if ports["S"][0] else ports["A"])
    if kind == "$pmux":
        size = number(cell, "WIDTH")
        chosen = [i for i, s in enumerate(ports["S"]) if s]
        if not chosen:
            return list(ports["A"])
        if len(chosen) > 1:
            return None
        return list(ports["B"][size * chosen[0]:size * (chosen[0] + 1)])
    if kind == "$bmux":
        size = number(cell, "WIDTH")
        select = word(ports["S"])
        return list(ports["A"][size * select:size * (select + 1)])
    raise SettleError(f"no evaluation for {kind}")


def abstract(cell, ports):
    kind = cell["type"]
    width = len(cell["connections"]["Y"])
    if kind in BITWISE:
        a = extend(ports["A"], width, bool(number(cell, "A_SIGNED")))
        if kind in ("$not", "$buf", "$pos"):
            return [v if v > 1 else (v ^ 1 if kind == "$not" else v) for v in a]
        b = extend(ports["B"], width, bool(number(cell, "B_SIGNED")))
        result = []
        for x, y in zip(a, b):
            if kind == "$and" and 0 in (x, y):
                result.append(0)
            elif kind == "$or" and 1 in (x, y):
                result.append(1)
            elif x < 2 and y < 2:
                result.append({"$and": x & y, "$or": x | y, "$xor": x ^ y, "$xnor": 1 - (x ^ y)}[kind])
            else:
                result.append(max(x, y))
        return result
    if kind == "$mux":
        select = ports["S"][0]
        if select < 2:
            return list(ports["B"] if select else ports["A"])
        return [x if x == y and x < 2 else max(select, x, y, SAME) for x, y in zip(ports["A"], ports["B"])]
    if kind == "$pmux" and all(s < 2 for s in ports["S"]):
        result = evaluate(cell, ports)
        return result if result is not None else [SAME] * width
    if kind == "$bmux" and all(s < 2 for s in ports["S"]):
        return evaluate(cell, ports)
    if kind in SHIFTS and all(s < 2 for s in ports["B"]) and kind in ("$shiftx", "$shr", "$shl", "$shift"):
        distance = word(ports["B"], bool(number(cell, "B_SIGNED")))
        a = ports["A"]
        result = []
        for index in range(width):
            source = index - distance if kind == "$shl" else index + distance
            if 0 <= source < len(a):
                result.append(a[source])
            else:
                result.append(SAME if kind == "$shiftx" else 0)
        return result
    inputs = [v for port, bits in ports.items() if cell["port_directions"].get(port) == "input" for v in bits]
    return [max(max(inputs), SAME)] * width


class Settle:
    def __init__(self, netlist, gold, clock_name):
        self.netlist = netlist
        self.cells = netlist.cells
        prefix = gold + "."
        self.flops = sorted({cell for bit, (cell, _) in netlist.flop_bits.items()
                             if netlist.name_of.get(bit, ("",))[0].startswith(prefix)})
        for name in self.flops:
            if self.cells[name]["type"] not in FLOPS:
                raise SettleError(f"register type {self.cells[name]['type']} ({name})")
        self.comb = self.cone()
        self.order = self.sort_cells()
        clock = netlist.bit_of.get((prefix + clock_name, 0))
        if clock is None:
            raise SettleError(f"no net {prefix}{clock_name}")
        self.clock = netlist.resolve(clock)
        self.gate_of = {name: self.gating(name) for name in self.flops if self.cells[name]["type"] != "$dlatch"}

    def cone(self):
        # combinational cells behind the register inputs of this copy
        pending = []
        for name in self.flops:
            for port, bits in self.cells[name]["connections"].items():
                if port not in ("CLK", "Q") and not (port == "EN" and "latch" in self.cells[name]["type"]):
                    pending.extend(b for b in bits if isinstance(b, int))
        seen = set()
        cells = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.netlist.flop_bits or bit not in self.netlist.driver:
                continue
            name = self.netlist.driver[bit][0]
            cell = self.cells[name]
            if not cell["type"].startswith("$") or cell["type"] in ("$ff", "$anyseq", "$anyconst"):
                raise SettleError(f"unexpected {cell['type']} ({name}) in front of the registers")
            if name in cells:
                continue
            cells.add(name)
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    pending.extend(b for b in bits if isinstance(b, int))
        return sorted(cells)

    def sort_cells(self):
        driver = {}
        for name in self.comb:
            for port, bits in self.cells[name]["connections"].items():
                if self.cells[name]["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            driver[bit] = name
        order = []
        state = {}
        for root in self.comb:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise SettleError(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                cell = self.cells[name]
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) != "input":
                        continue
                    for bit in bits:
                        source = driver.get(bit)
                        if source is not None and state.get(source) != 2:
                            if state.get(source) == 1:
                                raise SettleError(f"combinational loop through {source}")
                            stack.append((source, False))
        return order

    def gating(self, name):
        # the latch of the clock gate in front of a register, if any
        bit = self.netlist.resolve(self.cells[name]["connections"]["CLK"][0])
        if bit == self.clock:
            return None
        driver = self.netlist.driver.get(bit)
        if driver is not None:
            cell = self.cells[driver[0]]
            if cell["type"] == "$and":
                sources = [self.netlist.resolve(b) for b in cell["connections"]["A"] + cell["connections"]["B"]]
                if self.clock in sources:
                    for source in sources:
                        if source in self.netlist.flop_bits:
                            latch = self.netlist.flop_bits[source][0]
                            if self.cells[latch]["type"] == "$dlatch":
                                return self.cells[latch]["connections"]["D"][0]
        raise SettleError(f"clock of {name} is neither the clock nor a gated clock")

    def value(self, values, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return SAME
        return values.get(bit, SAME)

    def propagate(self, values):
        for name in self.order:
            cell = self.cells[name]
            ports = {p: [self.value(values, b) for b in bits] for p, bits in cell["connections"].items()
                     if cell["port_directions"].get(p) == "input"}
            ports["Y"] = cell["connections"]["Y"]
            if all(v < 2 for p, vs in ports.items() if p != "Y" for v in vs):
                result = evaluate(cell, ports)
                if result is None:
                    result = [SAME] * len(ports["Y"])
            else:
                result = abstract(cell, ports)
            for bit, v in zip(cell["connections"]["Y"], result):
                if isinstance(bit, int):
                    values[bit] = v

    def next_state(self, values):
        state = {}
        for name in self.flops:
            cell = self.cells[name]
            kind = cell["type"]
            connections = cell["connections"]
            d = [self.value(values, b) for b in connections["D"]]
            q = [self.value(values, b) for b in connections["Q"]]
            if kind == "$dlatch":
                new = d
            else:
                new = d
                if kind in ("$dffe", "$sdffe", "$sdffce"):
                    enable = self.value(values, connections["EN"][0])
                    if enable < 2:
                        enable ^= 1 - number(cell, "EN_POLARITY")
                if kind in ("$sdff", "$sdffe", "$sdffce"):
                    reset = self.value(values, connections["SRST"][0])
                    if reset < 2:
                        reset ^= 1 - number(cell, "SRST_POLARITY")
                    reset_value = split(number(cell, "SRST_VALUE"), len(q))
                if kind == "$sdff":
                    new = pick(reset, reset_value, d)
                elif kind == "$dffe":
                    new = pick(enable, d, q)
                elif kind == "$sdffe":
                    new = pick(reset, reset_value, pick(enable, d, q))
                elif kind == "$sdffce":
                    new = pick(enable, pick(reset, reset_value, d), q)
                gate = self.gate_of[name]
                if gate is not None:
                    new = pick(self.value(values, gate), new, q)
            for bit, v in zip(connections["Q"], new):
                state[bit] = v
        return state

    def run(self, start, inputs, cycles):
        # the clock is low while the gate latches are open
        inputs = dict(inputs)
        inputs[self.clock] = 0
        values = dict(inputs)
        values.update(start)
        history = []
        for _ in range(cycles):
            self.propagate(values)
            history.append({bit: values[bit] for bit in start})
            state = self.next_state(values)
            values = dict(inputs)
            values.update(state)
        return history


def pick(select, when_high, when_low):
    if select == 1:
        return list(when_high)
    if select == 0:
        return list(when_low)
    return [h if h == l and h < 2 else max(select, h, l, SAME) for h, l in zip(when_high, when_low)]
