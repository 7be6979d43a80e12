# The unit bench stands in for the record port, whose clear_busy rises
# CLEAR_DELAY cycles after clear_start and stays high for CLEAR_CYCLES, and for
# config_cdc, whose pending-clear flag the stimulus sets and clear_taken drops.

CLEAR_DELAY = 2
CLEAR_CYCLES = 247
WEIGHT_BASE = 208


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def digitrev(k):
    pos = 0
    for _ in range(5):
        pos = (pos << 2) | (k & 3)
        k >>= 2
    return pos


def spectrum_position(rb, sc):
    return digitrev((12 * rb + sc - 312) % 1024)


def weight_place(rb, branch):
    index = 3 * rb + branch
    return WEIGHT_BASE + (index >> 2), index & 3


def lane(word, number):
    bits = (word >> (32 * number)) & 0xFFFFFFFF
    return signed(bits, 16), signed(bits >> 16, 16)


def products(basis, weights):
    re = [(wr * br - wi * bi + (1 << 13)) >> 14 for (br, bi), (wr, wi) in zip(basis, weights)]
    im = [(wr * bi + wi * br + (1 << 13)) >> 14 for (br, bi), (wr, wi) in zip(basis, weights)]
    return re, im


def unsaturated(y, basis, weights):
    re, im = products(basis, weights)
    return (2 * y[0] - sum(re) + 1) >> 1, (2 * y[1] - sum(im) + 1) >> 1


def clean(y, basis, weights):
    """Own bin minus the weighted basis, as the specification writes it."""
    return tuple(sat16(v) for v in unsaturated(y, basis, weights))


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


class Fields:
    def __init__(self, word):
        self.valid = word >> 63 & 1
        self.i = signed(word, 16)
        self.q = signed(word >> 16, 16)
        self.sc = word >> 32 & 0xF
        self.rb = word >> 36 & 0x3F
        self.sym = word >> 42 & 0xF
        self.ant = word >> 46 & 0x7


DEFAULT_CONFIG = (1, 0, 0xFD71, 0x0040)


class BinPath:
    """One call of step() is one rising clock edge."""

    def __init__(self, branches, memory):
        self.branches = branches
        self.memory = memory          # memory[target][address], targets 0..2 spectra, 3 record
        self.expect = {}              # cycle -> dict of outputs that differ from idle
        self.counts = dict(bins=0, own=0, cleaned=0, fetch_one=0, fetch_two=0, close=0, stale=0,
                           accumulated=0, clears=0, out_of_range=0, bypassed=0, resets=0,
                           saturated=0, skipped_in_clear=0, latency_words=0)
        self.reset_state()
        self.e0 = None
        self.last_access = -100
        self.busy = 0
        self.busy_count = 0
        self.start_line = [0] * CLEAR_DELAY
        self.pending_clear = 0
        self.clear_taken_out = 0
        self.clear_start_out = 0

    def reset_state(self):
        self.seen_valid = 0
        self.last_sym = 0
        self.active = DEFAULT_CONFIG
        self.held = None
        self.held_weights = None
        self.acc_enable = 0
        self.own_prev = 0
        self.clear_wait = 1

    def put(self, cycle, **fields):
        self.expect.setdefault(cycle, {}).update(fields)

    def step(self, cycle, line):
        if line["rst"]:
            self.counts["resets"] += 1
            self.expect = {c: f for c, f in self.expect.items() if c < cycle}
            self.reset_state()
            self.e0 = None
            self.busy, self.busy_count = 1, 0
            self.start_line = [0] * CLEAR_DELAY
            self.pending_clear = 0
            self.clear_taken_out = self.clear_start_out = 0
            self.put(cycle, act=DEFAULT_CONFIG)
            return

        # inputs as the bin path sees them before this edge
        busy = self.busy
        pending_clear = self.pending_clear
        taken_before = self.clear_taken_out
        start_before = self.clear_start_out
        clear_taken = clear_start = 0

        own = 0
        if self.e0 is not None:
            sampled, word = self.e0
            own, clear_taken, clear_start = self.decode(cycle, word, line, busy, pending_clear)
        else:
            self.clear_wait = 0 if busy else self.clear_wait
        self.own_prev = own
        self.clear_taken_out = clear_taken
        self.clear_start_out = clear_start
        self.put(cycle, act=self.active)

        # bench stand-ins for config_cdc and the record port
        self.pending_clear = (pending_clear & (1 - taken_before)) | line["clear_cmd"]
        if self.start_line[CLEAR_DELAY - 1]:
            self.busy, self.busy_count = 1, 0
        elif self.busy:
            self.busy_count += 1
            if self.busy_count == CLEAR_CYCLES:
                self.busy = 0
        self.start_line = [start_before] + self.start_line[:-1]

        if line["write"] is not None:
            assert cycle - self.last_access > 12, f"memory write at {cycle} meets a bin access"
            target, address, data = line["write"]
            self.memory[target][address] = data
        word = line["ul_in"]
        self.e0 = (cycle, word) if word >> 63 else None

    def decode(self, cycle, word, line, busy, pending_clear):
        f = Fields(word)
        self.counts["bins"] += 1
        self.last_access = cycle
        new_tag = not self.seen_valid or f.sym != self.last_sym
        self.seen_valid, self.last_sym = 1, f.sym
        clear_now = 0
        clear_taken = 0
        if new_tag:
            pending = (line["bypass"], line["antenna"], line["forget"], line["loading"])
            clear_now = int(pending_clear or pending[1] != self.active[1])
            clear_taken = pending_clear
            self.active = pending
        bypass, antenna = self.active[0], self.active[1]
        clearing = clear_now or self.clear_wait or busy
        if clear_now:
            self.counts["clears"] += 1
            self.held = None
            self.acc_enable = 0
            self.clear_wait = 1
        elif busy:
            self.clear_wait = 0
        if new_tag and not clearing:
            self.acc_enable = 1

        own = int(not bypass and f.ant == antenna)
        out_word = word
        fields = dict(clear_start=clear_now, clear_taken=clear_taken)
        if bypass:
            self.counts["bypassed"] += 1
        if own:
            self.counts["own"] += 1
        if own and (f.rb > 51 or f.sc > 11):
            self.counts["out_of_range"] += 1
        elif own and self.own_prev:
            self.counts["close"] += 1
            fields["close_inc"] = 1
        elif own and not (line["spectra_valid"] and line["spectra_sym"] == f.sym):
            self.counts["stale"] += 1
            fields["stale_inc"] = 1
        elif own and clearing:
            self.counts["skipped_in_clear"] += 1
        elif own:
            position = spectrum_position(f.rb, f.sc)
            fields["spec_rd_en"] = 1
            fields["spec_rd_addr"] = position >> 2
            basis = [lane(self.memory[b][position >> 2], position & 3) for b in range(self.branches)]
            if self.held != (f.sym, f.rb):
                self.held = (f.sym, f.rb)
                places = [weight_place(f.rb, b) for b in range(self.branches)]
                self.held_weights = [lane(self.memory[3][w], l) for w, l in places]
                first = weight_place(f.rb, 0)[0]
                fields["fetch_en"] = 1
                fields["fetch_addr"] = first
                if weight_place(f.rb, 2)[0] != first:
                    self.put(cycle + 1, fetch_en=1, fetch_addr=first + 1)
                    self.counts["fetch_two"] += 1
                else:
                    self.counts["fetch_one"] += 1
            y = (f.i, f.q)
            i, q = clean(y, basis, self.held_weights)
            if (i, q) != unsaturated(y, basis, self.held_weights):
                self.counts["saturated"] += 1
            self.counts["cleaned"] += 1
            out_word = (word & ~0xFFFFFFFF) | pack_iq(i, q)
            if self.acc_enable:
                self.counts["accumulated"] += 1
                packed = 0
                for b, (br, bi) in enumerate(basis):
                    packed |= pack_iq(br, bi) << (32 * b)
                self.put(cycle + 3, acc_valid=1, acc_sym=f.sym, acc_rb=f.rb, acc_basis=packed,
                         acc_y=word & 0xFFFFFFFF)
        self.put(cycle, **fields)
        self.put(cycle + 7, ul_out=out_word)
        self.counts["latency_words"] += 1
        return own, clear_taken, clear_now
