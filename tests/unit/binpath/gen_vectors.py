#!/usr/bin/env python3
"""Writes the bin_path unit vectors: memory.hex, stim.hex, expect.hex, summary.txt.

usage: gen_vectors.py OUT_DIR [--branches N] [--seed S] [--wrong]

--wrong drops the rounding constant of the subtract products in the reference,
which the bench must then reject.
"""

import argparse
import os
import random
import sys

import binpath_ref as ref

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.join(HERE, "..", "..", "..", "model")


def word(i, q, sc, rb, sym, ant, reserved=0, valid=1):
    return (valid << 63 | (reserved & 0x3FFF) << 49 | (ant & 7) << 46 | (sym & 15) << 42
            | (rb & 63) << 36 | (sc & 15) << 32 | ref.pack_iq(i, q))


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.state = dict(rst=0, clear_cmd=0, spectra_valid=0, spectra_sym=0, bypass=1, antenna=0,
                          forget=0xFD71, loading=0x0040)

    def cycle(self, ul_in=0, write=None, **once):
        line = dict(self.state, ul_in=ul_in, write=write)
        line.update(once)
        if not ul_in >> 63 and self.rng.random() < 0.1:
            line["ul_in"] = self.rng.getrandbits(63)
        self.lines.append(line)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def reset(self, count):
        self.state.update(bypass=1, antenna=0, forget=0xFD71, loading=0x0040)
        for _ in range(count):
            self.cycle(rst=1)

    def config(self, **values):
        self.state.update(values)

    def spectra(self, valid, sym):
        self.state.update(spectra_valid=valid, spectra_sym=sym)

    def bin(self, value):
        self.cycle(ul_in=value)


def random_iq(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
    if pick < 0.5:
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    return rng.randint(-3000, 3000), rng.randint(-3000, 3000)


def memory_image(rng, branches):
    memory = []
    for target in range(4):
        words = []
        for _ in range(256):
            value = 0
            for l in range(4):
                value |= ref.pack_iq(*random_iq(rng)) << (32 * l)
            words.append(value)
        memory.append(words)
    # RB 7: all weights and basis at -32768 on both parts, the 2^17 imaginary product
    for b in range(3):
        w, l = ref.weight_place(7, b)
        memory[3][w] = memory[3][w] & ~(0xFFFFFFFF << (32 * l)) | (0x80008000 << (32 * l))
    for sc in range(12):
        pos = ref.spectrum_position(7, sc)
        for b in range(3):
            memory[b][pos >> 2] = memory[b][pos >> 2] & ~(0xFFFFFFFF << (32 * (pos & 3))) | (0x80008000 << (32 * (pos & 3)))
    return memory


def other_antenna(rng, own):
    return rng.choice([a for a in range(8) if a != own])


def symbol_traffic(s, rng, sym, own, rbs, close_every=0, filler=True, gap=1):
    """Own bins of whole RBs at one every two cycles, other antennas' bins between."""
    count = 0
    for rb in rbs:
        for sc in range(12):
            i, q = random_iq(rng)
            s.bin(word(i, q, sc, rb, sym, own, rng.getrandbits(14)))
            count += 1
            if close_every and count % close_every == 0:
                i, q = random_iq(rng)
                s.bin(word(i, q, rng.randrange(12), rb, sym, own))
            for _ in range(gap):
                if filler and rng.random() < 0.7:
                    i, q = random_iq(rng)
                    s.bin(word(i, q, rng.randrange(12), rng.randrange(52), sym, other_antenna(rng, own)))
                else:
                    s.cycle()


def scenario(rng, branches, soak):
    s = Stimulus(rng)
    s.reset(6)

    # bypass after reset, all antennas pass; the first bin is a new tag even with symbol 0
    s.config(forget=0x3333)
    s.spectra(1, 1)
    for n in range(40):
        i, q = random_iq(rng)
        s.bin(word(i, q, rng.randrange(12), rng.randrange(52), int(n >= 5), rng.randrange(8)))
        s.idle(rng.choice([0, 0, 1, 2]))
    s.idle(20)

    # configuration with a new antenna: the next symbol tag applies it and clears
    s.config(bypass=0, antenna=3, forget=0x1234, loading=0x0077)
    s.idle(10)
    s.spectra(1, 2)
    symbol_traffic(s, rng, 2, 3, range(0, 30))

    # next symbol before its spectra are valid, then valid: stale bins, then cleaned and accumulated
    s.idle(15)
    symbol_traffic(s, rng, 3, 3, range(0, 3))
    s.spectra(1, 3)
    symbol_traffic(s, rng, 3, 3, range(3, 52), close_every=29)

    # out-of-range fields, invalid words, own bins back to back
    for rb, sc in ((52, 0), (63, 5), (10, 12), (10, 15), (51, 11), (0, 0)):
        i, q = random_iq(rng)
        s.bin(word(i, q, sc, rb, 3, 3))
        s.cycle()
    for _ in range(6):
        i, q = random_iq(rng)
        s.bin(word(i, q, rng.randrange(12), 20, 3, 3))
    s.idle(5)
    for rb, sc in ((52, 0), (30, 1), (30, 2), (10, 13), (30, 3)):
        i, q = random_iq(rng)
        s.bin(word(i, q, sc, rb, 3, 3))
    s.idle(20)

    # FORGET and LOADING mid-symbol, applied at the next tag
    s.config(forget=0x0100, loading=0x0200)
    symbol_traffic(s, rng, 3, 3, range(40, 44))
    s.idle(30)

    # weights and spectra replaced between symbols
    s.spectra(0, 3)
    s.idle(20)
    for target, address in [(3, 208 + n) for n in range(0, 39, 3)] + [(b, rng.randrange(256)) for b in range(branches) for _ in range(8)]:
        value = 0
        for l in range(4):
            value |= ref.pack_iq(*random_iq(rng)) << (32 * l)
        s.cycle(write=(target, address, value))
    s.idle(20)
    s.spectra(1, 4)
    symbol_traffic(s, rng, 4, 3, range(0, 52, 3))

    # CLEAR mid-symbol waits for the next tag, and a second write keeps it
    s.cycle(clear_cmd=1)
    symbol_traffic(s, rng, 4, 3, range(20, 22))
    s.config(forget=0x7777)
    symbol_traffic(s, rng, 4, 3, range(22, 24))
    s.spectra(1, 5)
    symbol_traffic(s, rng, 5, 3, range(0, 30))
    s.spectra(1, 6)
    symbol_traffic(s, rng, 6, 3, range(0, 6))

    # clear command and antenna change together, then a clear during the clear
    s.config(antenna=5)
    s.cycle(clear_cmd=1)
    s.spectra(1, 7)
    symbol_traffic(s, rng, 7, 5, range(0, 8))
    s.cycle(clear_cmd=1)
    s.spectra(1, 8)
    symbol_traffic(s, rng, 8, 5, range(8, 12))
    s.idle(300)
    s.spectra(1, 9)
    symbol_traffic(s, rng, 9, 5, range(12, 30))

    # a clear drops the held weights even when their tag comes back
    s.spectra(1, 2)
    symbol_traffic(s, rng, 2, 5, range(5, 7))
    s.cycle(clear_cmd=1)
    s.spectra(1, 3)
    symbol_traffic(s, rng, 3, 5, range(0, 2))
    s.idle(300)
    s.spectra(1, 2)
    symbol_traffic(s, rng, 2, 5, range(6, 8))

    # a new tag inside a clear does not enable accumulation
    s.cycle(clear_cmd=1)
    s.spectra(1, 4)
    symbol_traffic(s, rng, 4, 5, range(0, 3))
    s.spectra(1, 5)
    symbol_traffic(s, rng, 5, 5, range(0, 20))
    s.spectra(1, 6)
    symbol_traffic(s, rng, 6, 5, range(0, 4))

    # bypass on mid-run, then off
    s.config(bypass=1)
    s.spectra(1, 10)
    symbol_traffic(s, rng, 10, 5, range(0, 4))
    s.config(bypass=0)
    s.spectra(1, 11)
    symbol_traffic(s, rng, 11, 5, range(4, 8))

    # reset in mid-traffic, bins at every edge around it
    for _ in range(12):
        i, q = random_iq(rng)
        s.bin(word(i, q, rng.randrange(12), 9, 11, 5))
    s.reset(3)
    for _ in range(12):
        i, q = random_iq(rng)
        s.bin(word(i, q, rng.randrange(12), 9, 11, 5))
    s.idle(260)
    s.config(bypass=0, antenna=5, forget=0xAAAA, loading=0x5555)
    s.idle(10)
    s.spectra(1, 12)
    symbol_traffic(s, rng, 12, 5, range(0, 52))

    # random traffic
    sym = 12
    for _ in range(soak):
        pick = rng.random()
        if pick < 0.004:
            sym = (sym + 1) % 14
        elif pick < 0.008:
            s.spectra(int(rng.random() < 0.8), rng.choice([sym, (sym + 1) % 14]))
        elif pick < 0.010:
            s.config(antenna=rng.choice([5, 5, 5, 2]))
        elif pick < 0.011:
            s.config(bypass=int(rng.random() < 0.3))
        elif pick < 0.012:
            s.cycle(clear_cmd=1)
        elif pick < 0.014:
            s.config(forget=rng.getrandbits(16), loading=rng.getrandbits(16))
        if rng.random() < 0.55:
            i, q = random_iq(rng)
            ant = s.state["antenna"] if rng.random() < 0.6 else rng.randrange(8)
            rb = rng.randrange(52) if rng.random() < 0.97 else rng.randrange(64)
            sc = rng.randrange(12) if rng.random() < 0.97 else rng.randrange(16)
            s.bin(word(i, q, sc, rb, sym, ant, rng.getrandbits(14)))
        else:
            s.cycle()
    s.idle(20)
    return s.lines


def stim_bits(line):
    write = line["write"]
    target, address, data = write if write else (0, 0, 0)
    value = (line["rst"] << 255 | line["clear_cmd"] << 254 | line["spectra_valid"] << 253
             | line["spectra_sym"] << 249 | line["bypass"] << 248 | line["antenna"] << 245
             | line["forget"] << 229 | line["loading"] << 213 | int(write is not None) << 212
             | target << 210 | address << 202 | line["ul_in"] << 130 | data)
    return value


def expect_bits(fields):
    forget, loading = fields["act"][2], fields["act"][3]
    value = (fields.get("ul_out", 0) << 320 | fields.get("acc_basis", 0) << 224 | fields.get("acc_y", 0) << 192
             | fields.get("spec_rd_en", 0) << 191 | fields.get("spec_rd_addr", 0) << 183
             | fields.get("fetch_en", 0) << 182 | fields.get("fetch_addr", 0) << 174
             | fields.get("acc_valid", 0) << 173 | fields.get("acc_sym", 0) << 169 | fields.get("acc_rb", 0) << 163
             | fields.get("stale_inc", 0) << 162 | fields.get("close_inc", 0) << 161
             | fields.get("clear_start", 0) << 160 | fields.get("clear_taken", 0) << 159
             | forget << 143 | loading << 127)
    return value


def sparse(values, digits, note):
    """Header (cycles, entries), then one entry for each cycle whose value changed."""
    entries = []
    previous = None
    for cycle, value in enumerate(values):
        if value != previous:
            entries.append((cycle, value))
            previous = value
    rows = [(len(values), len(entries))] + entries
    return f"// {note}\n" + "".join(f"{cycle:08x}{value:0{digits}x}\n" for cycle, value in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--branches", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--soak", type=int, default=4000)
    parser.add_argument("--wrong", action="store_true")
    args = parser.parse_args()

    if args.wrong:
        def wrong_products(basis, weights):
            re = [(wr * br - wi * bi) >> 14 for (br, bi), (wr, wi) in zip(basis, weights)]
            im = [(wr * bi + wi * br) >> 14 for (br, bi), (wr, wi) in zip(basis, weights)]
            return re, im
        ref.products = wrong_products

    rng = random.Random(args.seed)
    memory = memory_image(rng, args.branches)
    initial = [list(words) for words in memory]
    lines = scenario(rng, args.branches, args.soak)

    model = ref.BinPath(args.branches, memory)
    agree = None
    cleaned = []
    original_clean = ref.clean

    def recording_clean(y, basis, weights):
        result = original_clean(y, basis, weights)
        cleaned.append((y, list(basis), list(weights), result))
        return result
    ref.clean = recording_clean

    for cycle, line in enumerate(lines):
        model.step(cycle, line)

    # cross-check with the project model where it exists
    if os.path.exists(os.path.join(MODEL, "subtract.py")) and not args.wrong:
        sys.path.insert(0, MODEL)
        import subtract
        agree = 0
        for y, basis, weights, result in cleaned:
            theirs = tuple(subtract.clean(y, basis, weights))
            if theirs != result:
                sys.exit(f"model/subtract.py gives {theirs} for Y={y} B={basis} W={weights}, the reference {result}")
            agree += 1

    expected = []
    current = {"act": ref.DEFAULT_CONFIG}
    for cycle in range(len(lines)):
        fields = model.expect.get(cycle, {})
        current = {"act": fields.get("act", current["act"])}
        current.update({k: v for k, v in fields.items() if k != "act"})
        expected.append(expect_bits(current))

    note = f"generated by tests/unit/binpath/gen_vectors.py --branches {args.branches} --seed {args.seed} --soak {args.soak}"
    if args.wrong:
        note += " --wrong"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "memory.hex"), "w") as handle:
        handle.write(f"// {note}\n")
        for target in range(4):
            for value in initial[target]:
                handle.write(f"{value:032x}\n")
    with open(os.path.join(args.out, "stim.hex"), "w") as handle:
        handle.write(sparse([stim_bits(line) for line in lines], 64, note))
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        handle.write(sparse(expected, 96, note))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(note + "\n")
        handle.write(f"cycles {len(lines)}\n")
        for key, value in model.counts.items():
            handle.write(f"{key} {value}\n")
        handle.write("model_subtract " + (f"{agree} bins agree" if agree is not None else "absent") + "\n")


if __name__ == "__main__":
    main()
