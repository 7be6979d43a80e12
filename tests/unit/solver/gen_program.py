#!/usr/bin/env python3
"""Schedule the solver micro-program and write rtl/solver_program.v.

The operation list is the LDL^H solve of the specification. Operations issue
one a cycle in a fixed order, so the hardware needs no scoreboard. The script
also runs the program on random normalized blocks, cycle by cycle, with the
write timing of the hardware, and checks it against the operation list.
"""

import argparse
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import float24 as f24  # noqa: E402

# latencies in cycles from issue to the first issue that can read the result
ALU_LATENCY = 5
RCP_LATENCY = 28
# the register file is written at the edge that ends this cycle
ALU_WRITE = ALU_LATENCY - 1
RCP_WRITE = RCP_LATENCY - 1

OPCODES = {"nop": 0, "mul": 1, "muln": 2, "add": 3, "sub": 4, "rcp": 5, "out": 6, "end": 7}

INPUTS = ["a00", "a11", "a22", "a01r", "a01i", "a02r", "a02i", "a12r", "a12i",
          "b0r", "b0i", "b1r", "b1i", "b2r", "b2i"]


class Program:
    def __init__(self):
        self.ops = []
        self.count = 0

    def op(self, kind, srcs, name=None):
        if name is None:
            self.count += 1
            name = "t%d" % self.count
        self.ops.append((name, kind, list(srcs)))
        return name

    def mul(self, a, b):
        return self.op("mul", [a, b])

    def muln(self, a, b):
        return self.op("muln", [a, b])

    def add(self, a, b):
        return self.op("add", [a, b])

    def sub(self, a, b):
        return self.op("sub", [a, b])

    def cmul(self, x, y):
        return (self.sub(self.mul(x[0], y[0]), self.mul(x[1], y[1])),
                self.add(self.mul(x[0], y[1]), self.mul(x[1], y[0])))

    def cjmul(self, x, y):
        return (self.add(self.mul(x[0], y[0]), self.mul(x[1], y[1])),
                self.sub(self.mul(x[0], y[1]), self.mul(x[1], y[0])))

    def csub(self, x, y):
        return self.sub(x[0], y[0]), self.sub(x[1], y[1])

    def norm(self, x):
        return self.add(self.mul(x[0], x[0]), self.mul(x[1], x[1]))

    def conj_scale(self, x, r):
        return self.mul(x[0], r), self.muln(x[1], r)


def build(branches):
    p = Program()
    a01 = ("a01r", "a01i")
    a02 = ("a02r", "a02i")
    a12 = ("a12r", "a12i")
    b0 = ("b0r", "b0i")
    b1 = ("b1r", "b1i")
    b2 = ("b2r", "b2i")

    r0 = p.op("rcp", ["a00"], "r0")
    l10 = p.conj_scale(a01, r0)
    d1 = p.sub("a11", p.mul(p.norm(a01), r0))
    r1 = p.op("rcp", [d1], "r1")
    z1 = p.csub(b1, p.cmul(l10, b0))
    y0 = (p.mul(b0[0], r0), p.mul(b0[1], r0))
    y1 = (p.mul(z1[0], r1), p.mul(z1[1], r1))
    if branches == 2:
        w1 = y1
        w0 = p.csub(y0, p.cjmul(l10, w1))
        weights = [w0, w1]
    else:
        l20 = p.conj_scale(a02, r0)
        u = p.csub(a12, p.cmul(a02, l10))
        l21 = p.conj_scale(u, r1)
        d2 = p.sub(p.sub("a22", p.mul(p.norm(a02), r0)), p.mul(p.norm(u), r1))
        r2 = p.op("rcp", [d2], "r2")
        z2 = p.csub(p.csub(b2, p.cmul(l20, b0)), p.cmul(l21, z1))
        w2 = (p.mul(z2[0], r2), p.mul(z2[1], r2))
        w1 = p.csub(y1, p.cjmul(l21, w2))
        w0 = p.csub(p.csub(y0, p.cjmul(l10, w1)), p.cjmul(l20, w2))
        weights = [w0, w1, w2]
    for b, w in enumerate(weights):
        p.op("out", [w[0]], "out%d" % (2 * b))
        p.op("out", [w[1]], "out%d" % (2 * b + 1))
    return p.ops


def latency(kind):
    return RCP_LATENCY if kind == "rcp" else ALU_LATENCY if kind != "out" else 1


def schedule(ops):
    producer = {name: (kind, srcs) for name, kind, srcs in ops}
    readers = {}
    for name, kind, srcs in ops:
        for s in srcs:
            readers.setdefault(s, []).append(name)

    # longest path to the end of the program
    height = {}
    for name, kind, srcs in reversed(ops):
        tail = max([height[r] for r in readers.get(name, [])], default=0)
        height[name] = latency(kind) + tail

    ready = {name: 0 for name in INPUTS}
    issue = {}
    reserved = set()
    pending = [op for op in ops]
    cycle = 0
    rcp_free = 0
    while pending:
        candidates = []
        for name, kind, srcs in pending:
            if not all(s in ready and ready[s] <= cycle for s in srcs):
                continue
            if kind == "rcp":
                if cycle < rcp_free:
                    continue
            elif kind in ("mul", "muln", "add", "sub"):
                if cycle in reserved:
                    continue
            candidates.append((height[name], -ops.index((name, kind, srcs)), name, kind))
        if candidates:
            candidates.sort(reverse=True)
            _, _, name, kind = candidates[0]
            issue[name] = cycle
            ready[name] = cycle + latency(kind)
            if kind == "rcp":
                rcp_free = cycle + RCP_LATENCY - 1
                reserved.add(cycle + RCP_WRITE - ALU_WRITE)
            pending = [op for op in pending if op[0] != name]
        cycle += 1
    return issue


def allocate(ops, issue):
    kinds = {name: kind for name, kind, srcs in ops}
    last_read = {}
    for name, kind, srcs in ops:
        for s in srcs:
            last_read[s] = max(last_read.get(s, -1), issue[name])
    entry = {name: i for i, name in enumerate(INPUTS)}
    free_at = {i: last_read.get(name, -1) for i, name in enumerate(INPUTS)}
    values = []
    for name, kind, srcs in ops:
        if kind == "out":
            continue
        write = issue[name] + (RCP_WRITE if kind == "rcp" else ALU_WRITE)
        values.append((write, name))
    values.sort()
    for write, name in values:
        if name not in last_read:
            raise SystemExit("value %s is never read" % name)
        choice = None
        for i in sorted(free_at):
            if free_at[i] <= write:
                choice = i
                break
        if choice is None:
            choice = len(free_at)
        entry[name] = choice
        free_at[choice] = last_read[name]
    return entry, len(free_at)


def program_table(ops, issue, entry):
    rows = {}
    for name, kind, srcs in ops:
        a = entry[srcs[0]]
        b = entry[srcs[1]] if len(srcs) > 1 else 0
        d = int(name[3:]) if kind == "out" else entry[name]
        rows[issue[name]] = (kind, a, b, d, name)
    length = max(issue.values()) + 2
    rows[length - 1] = ("end", 0, 0, 0, "end")
    return rows, length


def execute(rows, length, entries, inputs, branches):
    """Run the program cycle by cycle with the hardware's write timing."""
    regs = [None] * entries
    for i, name in enumerate(INPUTS):
        regs[i] = inputs[name]
    writes = {}
    outs = [None] * (2 * branches)
    rcp_busy_until = -1
    for cycle in range(length + RCP_LATENCY):
        row = rows.get(cycle)
        if row is not None and row[0] != "end":
            kind, a, b, d, name = row
            x = regs[a]
            y = regs[b]
            if kind in ("mul", "muln", "add", "sub", "rcp") and x is None:
                raise SystemExit("cycle %d reads an empty entry" % cycle)
            if kind == "mul":
                value, edge = f24.mul(x, y), cycle + ALU_WRITE
            elif kind == "muln":
                value, edge = f24.neg(f24.mul(x, y)), cycle + ALU_WRITE
            elif kind == "add":
                value, edge = f24.add(x, y), cycle + ALU_WRITE
            elif kind == "sub":
                value, edge = f24.sub(x, y), cycle + ALU_WRITE
            elif kind == "rcp":
                if not f24.is_positive(x):
                    return None
                if cycle <= rcp_busy_until:
                    raise SystemExit("reciprocal unit busy at cycle %d" % cycle)
                rcp_busy_until = cycle + RCP_LATENCY - 2
                value, edge = f24.rcp(x), cycle + RCP_WRITE
            else:
                outs[d] = x
                value = None
            if value is not None:
                if edge in writes:
                    raise SystemExit("two writes at the edge ending cycle %d" % edge)
                writes[edge] = (d, value)
        # writes land at the end of the cycle, after this cycle's reads
        if cycle in writes:
            d, value = writes.pop(cycle)
            regs[d] = value
    if writes:
        raise SystemExit("writes left after the end")
    return outs


def exponent_of(largest):
    return 0 if largest == 0 else 22 - (largest.bit_length() - 1)


def scaled(value, exponent, offset=0):
    if exponent >= 0:
        return f24.from_exact(value * (1 << exponent) + offset)
    return f24.from_exact(value + offset * (1 << -exponent), 1 << -exponent)


def normalize(acc, loading):
    """Block normalization of the specification, inputs named as in INPUTS."""
    e_gram = exponent_of(max(acc[0], acc[1], acc[2]))
    e_corr = exponent_of(max(abs(v) for v in acc[9:15]))
    inputs = {}
    for i, name in enumerate(INPUTS):
        if i < 3:
            inputs[name] = scaled(acc[i], e_gram, loading)
        elif i < 9:
            inputs[name] = scaled(acc[i], e_gram)
        else:
            inputs[name] = scaled(acc[i], e_corr)
    return inputs, e_gram, e_corr


def reference(inputs, branches):
    """The operation list evaluated directly, or None for a pivot that is not positive."""
    ops = build(branches)
    values = dict(inputs)
    outs = {}
    for name, kind, srcs in ops:
        x = [values[s] for s in srcs]
        if kind == "rcp":
            if not f24.is_positive(x[0]):
                return None
            values[name] = f24.rcp(x[0])
        elif kind == "mul":
            values[name] = f24.mul(x[0], x[1])
        elif kind == "muln":
            values[name] = f24.neg(f24.mul(x[0], x[1]))
        elif kind == "add":
            values[name] = f24.add(x[0], x[1])
        elif kind == "sub":
            values[name] = f24.sub(x[0], x[1])
        else:
            outs[int(name[3:])] = x[0]
    return [outs[d] for d in range(2 * branches)]


def check(rows, length, entries, branches, trials, seed):
    rng = random.Random(seed)
    checked = 0
    for trial in range(trials):
        acc = random_record(rng)
        loading = rng.choice([0, 64, rng.randrange(65536)])
        inputs, _, _ = normalize(acc, loading)
        got = execute(rows, length, entries, inputs, branches)
        expect = reference(inputs, branches)
        if expect is None:
            if got is not None:
                raise SystemExit("trial %d: program passed a failing pivot" % trial)
            continue
        if got != expect:
            raise SystemExit("trial %d: program result differs from the operation list" % trial)
        checked += 1
    return checked


def random_record(rng):
    import accum

    scale = rng.choice([1, 4, 64, 1024, 8192, 32767])
    bins = [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(3)] for _ in range(12)]
    ys = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(12)]
    total = [0] * 15
    for B, Y in zip(bins, ys):
        total = [t + e for t, e in zip(total, accum.entries(B, Y))]
    return accum.writeback([0] * 15, total, 0)


def emit(tables, entries):
    lines = []
    lines.append("// generated by tests/unit/solver/gen_program.py, do not edit")
    lines.append("module solver_program #(")
    lines.append("  parameter NUM_BRANCHES = 3")
    lines.append(") (")
    lines.append("  input  wire [7:0]  pc,")
    lines.append("  output reg  [17:0] insn")
    lines.append(");")
    lines.append("")
    lines.append("  // opcode, source a, source b, destination")
    for key, value in OPCODES.items():
        lines.append("  localparam [2:0] OP_%s = 3'd%d;" % (key.upper(), value))
    lines.append("")
    lines.append("  generate")
    for index, branches in enumerate(sorted(tables)):
        rows, length = tables[branches]
        if index == 0:
            lines.append("    if (NUM_BRANCHES == %d) begin : branches_%d" % (branches, branches))
        else:
            lines.append("    end else begin : branches_%d" % branches)
        lines.append("      always @(*)")
        lines.append("        case (pc)")
        for cycle in sorted(rows):
            kind, a, b, d, name = rows[cycle]
            lines.append("          8'd%d: insn = {OP_%s, 5'd%d, 5'd%d, 5'd%d};  // %s"
                         % (cycle, kind.upper(), a, b, d, name))
        lines.append("          default: insn = {OP_NOP, 15'd0};")
        lines.append("        endcase")
    lines.append("    end")
    lines.append("  endgenerate")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl", "solver_program.v"))
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    tables = {}
    entries = 0
    for branches in (3, 2):
        ops = build(branches)
        issue = schedule(ops)
        entry, count = allocate(ops, issue)
        rows, length = program_table(ops, issue, entry)
        entries = max(entries, count)
        tables[branches] = (rows, length)
        kinds = [k for _, k, _ in ops]
        print("%d branches: %d operations (%d mul, %d add, %d rcp), %d cycles, %d entries"
              % (branches, len(ops), kinds.count("mul") + kinds.count("muln"),
                 kinds.count("add") + kinds.count("sub"), kinds.count("rcp"), length, count))
    for branches, (rows, length) in tables.items():
        checked = check(rows, length, entries, branches, args.trials, 7 + branches)
        print("%d branches: program matches the operation list on %d solves" % (branches, checked))
    text = emit(tables, entries)
    with open(os.path.join(ROOT, "rtl", "solver.v")) as handle:
        declared = re.search(r"localparam ENTRIES = (\d+);", handle.read())
    if not declared or int(declared.group(1)) != entries:
        raise SystemExit("rtl/solver.v must declare localparam ENTRIES = %d;" % entries)
    if args.check_only:
        with open(args.out) as handle:
            if handle.read() != text:
                raise SystemExit("%s is out of date" % args.out)
        print("%s is up to date" % args.out)
    else:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("entries %d" % entries)


if __name__ == "__main__":
    main()
