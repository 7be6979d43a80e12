from dataclasses import dataclass, field

import accum
import fft
import solver
import subtract

BIN = 0x01
BASIS = 0x02
AHB_WRITE = 0x03
AHB_READ = 0x04
CHECK_OUTPUTS = 0x05
END = 0xFF

# registers
CTRL = 0x000
ANTENNA = 0x004
FORGET = 0x008
LOADING = 0x00C
FFT_SCALE = 0x010
STATUS = 0x014
ID = 0x018
ID_VALUE = 0x50494D43

COUNT_FIELDS = {"OVERRUN": 8, "STALE": 12, "SHORT_RB": 16, "CLOSE": 20, "PIVOT": 24}
SPECTRA_FIELD_MASK = 0x1F
FFT_SYMBOL_MASK = 0x0F
SPECTRA_VALID_BIT = 4
CLEAR_BUSY_BIT = 28

FIRST_EDGE = 2
RECORDS = 52
SUBCARRIERS = 12
CLEAR_CYCLES = 247
WRITEBACK_CYCLES = 24
SOLVE_CYCLES = 400
FFT_START_LATENCY = 50
FFT_MIN_CYCLES = 2300
FFT_MAX_CYCLES = 4400

# windows for decisions that depend on crossing latency: a bundle arrives within
# 200 hclk cycles (900 clk) of its write, plus the queue of the bench's AHB master
CONFIG_WINDOW = 1000
STATUS_BEFORE = 400
STATUS_AFTER = 100
CLEAR_MARGIN = 12
COUNT_SETTLE = 10
END_AFTER_AHB = 1000


class TimingAmbiguity(Exception):
    pass


class CaseError(Exception):
    pass


@dataclass
class Event:
    time: int
    kind: int
    word: int = 0
    sos: int = 0
    symbol: int = 0
    samples: tuple = ()
    address: int = 0
    data: int = 0
    mask: int = 0


@dataclass(frozen=True)
class Config:
    bypass: int = 1
    antenna: int = 0
    forget: int = 0xFD71
    loading: int = 0x0040
    fft_scale: int = 0x2AA


@dataclass
class Transform:
    symbol: int
    samples: list
    full_time: int
    start_low: int
    start_high: int
    end_low: int
    end_high: int
    fft_scale: int = None
    spectra: list = None


@dataclass
class Capture:
    buffer: str
    symbol: int
    prefix: int
    count: int = 0
    samples: list = field(default_factory=lambda: [[(0, 0)] * fft.SIZE for _ in range(3)])


@dataclass
class OwnBin:
    time: int
    symbol: int
    rb: int
    subcarrier: int
    decision: str
    y: tuple
    out: tuple


def bin_fields(word):
    return {
        "i": _signed16(word & 0xFFFF),
        "q": _signed16((word >> 16) & 0xFFFF),
        "subcarrier": (word >> 32) & 0xF,
        "rb": (word >> 36) & 0x3F,
        "symbol": (word >> 42) & 0xF,
        "antenna": (word >> 46) & 0x7,
        "valid": (word >> 63) & 1,
    }


def make_word(i, q, subcarrier, rb, symbol, antenna, reserved=0, valid=1):
    return ((valid & 1) << 63 | (reserved & 0x3FFF) << 49 | (antenna & 7) << 46 | (symbol & 0xF) << 42
            | (rb & 0x3F) << 36 | (subcarrier & 0xF) << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF))


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def cyclic_prefix(symbol):
    return 80 if symbol in (0, 7) else 72


def fft_bin(rb, subcarrier):
    return (SUBCARRIERS * rb + subcarrier - 312) % fft.SIZE


class Model:
    def __init__(self):
        self.registers = Config()
        self.pending = Config()
        self.active = Config()
        self.pending_clear = False
        self.config_writes = []
        self.status_clear_times = []

        self.last_symbol = None
        self.clear_start = FIRST_EDGE
        self.clear_end = FIRST_EDGE + CLEAR_CYCLES
        self.accumulate = False
        self.previous_own = None
        self.previous_own_range = False
        self.held_tag = None
        self.held_weights = None
        self.partial_tag = None
        self.partial_count = 0
        self.partial_sums = None

        self.records = [[0] * accum.ENTRIES for _ in range(RECORDS)]
        self.weights = [[(0, 0)] * 3 for _ in range(RECORDS)]
        self.writeback_done = -1
        self.solve_done = -1
        self.rb_solve_done = [-1] * RECORDS
        self.pivot_failures = []

        self.buffers = {"A": None, "B": None}
        self.capture = None
        self.transforms = []

        self.counts = {name: 0 for name in COUNT_FIELDS}
        self.count_changes = []
        self.clear_windows = []
        self.clear_busy_changes = [(FIRST_EDGE, FIRST_EDGE + CLEAR_MARGIN),
                                   (FIRST_EDGE + CLEAR_CYCLES - CLEAR_MARGIN, FIRST_EDGE + CLEAR_CYCLES + CLEAR_MARGIN)]

        self.outputs = []
        self.own_bins = []
        self.reads = []
        self.writebacks = []
        self.solves = []
        self.shifts = []
        self.clears = [FIRST_EDGE]
        self.bin_times = set()
        self.basis_times = set()

    # status counts

    def _count(self, name, time, high=None):
        high = time + COUNT_SETTLE if high is None else high
        self.count_changes.append((name, time, high, None))
        self.counts[name] = min(15, self.counts[name] + 1)
        for field_name, start, end, base in self.clear_windows:
            if field_name == name and start <= time <= end:
                base[0] += 1
                if base[0] > 15:
                    raise TimingAmbiguity(f"{name} may saturate around the STATUS clear at {start}")

    def _status_counts_word(self):
        word = 0
        for name, shift in COUNT_FIELDS.items():
            word |= self.counts[name] << shift
        return word

    # configuration

    def _write(self, event):
        register = event.address & 0xFFC
        data = event.data
        old = self.registers
        clear_command = False
        if register == CTRL:
            self.registers = Config(data & 1, old.antenna, old.forget, old.loading, old.fft_scale)
            clear_command = bool(data & 2)
        elif register == ANTENNA:
            self.registers = Config(old.bypass, data & 7, old.forget, old.loading, old.fft_scale)
        elif register == FORGET:
            self.registers = Config(old.bypass, old.antenna, data & 0xFFFF, old.loading, old.fft_scale)
        elif register == LOADING:
            self.registers = Config(old.bypass, old.antenna, old.forget, data & 0xFFFF, old.fft_scale)
        elif register == FFT_SCALE:
            self.registers = Config(old.bypass, old.antenna, old.forget, old.loading, data & 0x3FF)
        elif register == STATUS:
            self._status_clear(event)

        if register == STATUS:
            for other in self.status_clear_times:
                if event.time - other < CONFIG_WINDOW:
                    raise TimingAmbiguity(f"STATUS clears at {other} and {event.time} may share a bundle")
            self.status_clear_times.append(event.time)

        if self.registers != self.pending or clear_command:
            changed = {name for name in Config.__dataclass_fields__
                       if getattr(self.registers, name) != getattr(self.pending, name)}
            if clear_command:
                changed.add("clear")
            self.config_writes.append((event.time, changed))
            self.pending = self.registers
            self.pending_clear = self.pending_clear or clear_command

    def _status_clear(self, event):
        snapshot = dict(self.counts)
        fields = [name for name, shift in COUNT_FIELDS.items() if (event.data >> shift) & 0xF]
        self.reads.append({"time": event.time, "counts": snapshot, "mask": _fields_mask(fields),
                           "event": None, "spectra": False, "clear_busy": False})
        for name in fields:
            amount = snapshot[name]
            self.counts[name] = max(0, self.counts[name] - amount)
            self.count_changes.append((name, event.time, event.time + CONFIG_WINDOW, event.time))
            self.clear_windows.append((name, event.time, event.time + CONFIG_WINDOW, [amount]))

    def _config_settled(self, time, names):
        for write_time, changed in self.config_writes:
            if time - CONFIG_WINDOW < write_time <= time and changed & names:
                raise TimingAmbiguity(f"configuration written at {write_time} may not have arrived at {time}")

    # symbol tag

    def _new_tag(self, time):
        self._config_settled(time, set(Config.__dataclass_fields__) | {"clear"})
        new = self.pending
        start_clear = self.pending_clear or new.antenna != self.active.antenna
        if not start_clear:
            if new.loading != self.active.loading and time < self.solve_done:
                raise TimingAmbiguity(f"LOADING changes at {time} while solves may run until {self.solve_done}")
            if new.forget != self.active.forget and time < self.writeback_done:
                raise TimingAmbiguity(f"FORGET changes at {time} during a write-back")
        self.active = new

        if start_clear:
            if time < self.clear_end + CLEAR_MARGIN:
                raise TimingAmbiguity(f"clear at {time} while the clear from {self.clear_start} may run")
            for start, end in self.pivot_failures:
                if end > time:
                    raise TimingAmbiguity(f"clear at {time} may abort a failing solve from {start}")
            self._clear(time)
        elif not self.accumulate:
            if time >= self.clear_end + CLEAR_MARGIN:
                self.accumulate = True
            elif time > self.clear_end - CLEAR_MARGIN:
                raise TimingAmbiguity(f"new tag at {time} too close to the clear end {self.clear_end}")

    def _clear(self, time):
        self.pending_clear = False
        self.clear_start = time
        self.clear_end = time + CLEAR_CYCLES
        self.clears.append(time)
        self.clear_busy_changes.append((time, time + CLEAR_MARGIN))
        self.clear_busy_changes.append((self.clear_end - CLEAR_MARGIN, self.clear_end + CLEAR_MARGIN))
        self.records = [[0] * accum.ENTRIES for _ in range(RECORDS)]
        self.weights = [[(0, 0)] * 3 for _ in range(RECORDS)]
        self.writeback_done = -1
        self.solve_done = -1
        self.rb_solve_done = [-1] * RECORDS
        self.held_tag = None
        self.partial_tag = None
        self.accumulate = False

    # basis capture and transform timing

    def _buffer_free(self, name, time):
        state = self.buffers[name]
        if state is None:
            return True
        if state == "filling":
            return False
        transform = self.transforms[state]
        if time >= transform.end_high:
            self.buffers[name] = None
            return True
        if time < transform.end_low:
            return False
        raise TimingAmbiguity(f"bas_sos at {time} while buffer {name} may be released ({transform.end_low} to {transform.end_high})")

    def _basis(self, event):
        time = event.time
        if event.sos:
            if self.capture is not None and self.capture != "dropped":
                self.buffers[self.capture.buffer] = None
                self._count("OVERRUN", time)
            free_a = self._buffer_free("A", time)
            free_b = self._buffer_free("B", time)
            if free_a or free_b:
                name = "A" if free_a else "B"
                self.buffers[name] = "filling"
                self.capture = Capture(name, event.symbol, cyclic_prefix(event.symbol))
            else:
                self.capture = "dropped"
                self._count("OVERRUN", time)

        capture = self.capture
        if capture is None or capture == "dropped":
            return
        index = capture.count - capture.prefix
        capture.count += 1
        if index < 0:
            return
        for branch in range(3):
            capture.samples[branch][index] = event.samples[branch]
        if index == fft.SIZE - 1:
            self._full(capture, time)
            self.capture = None

    def _full(self, capture, time):
        if self.transforms:
            previous = self.transforms[-1]
            start_low = max(time, previous.end_low)
            start_high = max(time, previous.end_high) + FFT_START_LATENCY
        else:
            start_low = time
            start_high = time + FFT_START_LATENCY
        transform = Transform(capture.symbol, capture.samples, time, start_low, start_high,
                              start_low + FFT_MIN_CYCLES, start_high + FFT_MAX_CYCLES)
        self.transforms.append(transform)
        self.buffers[capture.buffer] = len(self.transforms) - 1

    def _spectra_candidates(self, time):
        candidates = set()
        if not self.transforms or self.transforms[0].start_high > time:
            candidates.add("invalid")
        for index, transform in enumerate(self.transforms):
            if transform.start_low <= time < transform.end_high:
                candidates.add("invalid")
            following = self.transforms[index + 1] if index + 1 < len(self.transforms) else None
            if transform.end_low <= time and (following is None or following.start_high > time):
                candidates.add(index)
        return candidates

    def _spectra(self, transform):
        if transform.spectra is None:
            transform.fft_scale = self._fft_scale_at(transform)
            transform.spectra = [fft.fft(transform.samples[branch], transform.fft_scale) for branch in range(3)]
        return transform.spectra

    def _fft_scale_at(self, transform):
        value = Config().fft_scale
        for write_time, changed in self.config_writes:
            if "fft_scale" in changed and transform.start_low - CONFIG_WINDOW < write_time <= transform.start_high:
                raise TimingAmbiguity(f"FFT_SCALE written at {write_time} near the transform start {transform.start_low}")
        for write_time, scale in self.fft_scale_history:
            if write_time <= transform.start_low:
                value = scale
        return value

    # bins

    def _bin(self, event):
        time = event.time
        word = event.word
        fields = bin_fields(word)
        if not fields["valid"]:
            return
        if time < FIRST_EDGE:
            raise CaseError(f"bin at {time} is sampled before the compute reset ends")

        if self.last_symbol is None or fields["symbol"] != self.last_symbol:
            self._new_tag(time)
        self.last_symbol = fields["symbol"]

        out = word
        own = not self.active.bypass and fields["antenna"] == self.active.antenna
        if own:
            out = self._own_bin(time, word, fields)
        self.outputs.append(out)

    def _own_bin(self, time, word, fields):
        symbol, rb, subcarrier = fields["symbol"], fields["rb"], fields["subcarrier"]
        y = (fields["i"], fields["q"])
        adjacent = self.previous_own == time - 1
        out_of_range = rb >= RECORDS or subcarrier >= SUBCARRIERS
        if adjacent and (out_of_range or self.previous_own_range):
            raise TimingAmbiguity(f"out-of-range own bin next to another own bin at {time}")
        self.previous_own = time
        self.previous_own_range = out_of_range

        decision = "clean"
        result = y
        if out_of_range:
            decision = "range"
        elif adjacent:
            decision = "close"
            self._count("CLOSE", time)
        else:
            use = self._spectra_use(time, symbol)
            if use is None:
                decision = "stale"
                self._count("STALE", time)
            elif time < self.clear_end:
                decision = "clearing"
            else:
                tag = (symbol, rb)
                if self.held_tag != tag:
                    if time < self.rb_solve_done[rb]:
                        raise TimingAmbiguity(f"weight fetch of RB {rb} at {time} during its own solve")
                    self.held_tag = tag
                    self.held_weights = list(self.weights[rb])
                k = fft_bin(rb, subcarrier)
                position = fft.digitrev(k)
                basis = [self._spectra(use)[branch][position] for branch in range(3)]
                result = subtract.clean(y, basis, self.held_weights)
                if self.accumulate:
                    self._accumulate(time, tag, basis, y)

        self.own_bins.append(OwnBin(time, symbol, rb, subcarrier, decision, y, result))
        if result == y:
            return word
        return (word & ~0xFFFFFFFF) | (result[1] & 0xFFFF) << 16 | (result[0] & 0xFFFF)

    def _spectra_use(self, time, symbol):
        outcomes = set()
        for candidate in self._spectra_candidates(time):
            if candidate == "invalid" or self.transforms[candidate].symbol != symbol:
                outcomes.add(None)
            else:
                outcomes.add(candidate)
        if len(outcomes) != 1:
            raise TimingAmbiguity(f"own bin of symbol {symbol} at {time}: spectra state depends on the FFT time")
        index = outcomes.pop()
        return None if index is None else self.transforms[index]

    def _accumulate(self, time, tag, basis, y):
        entries = accum.entries(basis, y)
        if self.partial_tag == tag:
            self.partial_sums = [a + b for a, b in zip(self.partial_sums, entries)]
            self.partial_count += 1
        else:
            if self.partial_tag is not None:
                self._count("SHORT_RB", time)
            self.partial_tag = tag
            self.partial_sums = entries
            self.partial_count = 1
        if self.partial_count == SUBCARRIERS:
            self._writeback(time, tag)
            self.partial_tag = None

    def _writeback(self, time, tag):
        symbol, rb = tag
        if time < self.rb_solve_done[rb]:
            raise TimingAmbiguity(f"write-back of RB {rb} at {time} while its previous solve may run")
        record, shifted = accum.writeback_detail(self.records[rb], self.partial_sums, self.active.forget)
        self.records[rb] = record
        self.writebacks.append((time, symbol, rb))
        if shifted:
            self.shifts.append((time, symbol, rb, len([w for w in self.writebacks if w[2] == rb])))
        self.writeback_done = time + WRITEBACK_CYCLES
        self.solve_done = max(self.solve_done, time + WRITEBACK_CYCLES) + SOLVE_CYCLES
        self.rb_solve_done[rb] = self.solve_done

        ok, weights = solver.solve(record, self.active.loading)
        self.solves.append((time, symbol, rb, ok, weights, list(record)))
        if ok:
            self.weights[rb] = weights
        else:
            self.pivot_failures.append((time, self.solve_done))
            self._count("PIVOT", time, self.solve_done)

    # registers

    def _read(self, event):
        register = event.address & 0xFFC
        if register == STATUS:
            self.reads.append({"time": event.time, "counts": dict(self.counts), "mask": event.mask,
                               "event": event, "spectra": True, "clear_busy": True,
                               "clear_busy_value": self.clear_start <= event.time < self.clear_end})
            return
        value = 0
        if register == CTRL:
            value = self.registers.bypass
        elif register == ANTENNA:
            value = self.registers.antenna
        elif register == FORGET:
            value = self.registers.forget
        elif register == LOADING:
            value = self.registers.loading
        elif register == FFT_SCALE:
            value = self.registers.fft_scale
        elif register == ID:
            value = ID_VALUE
        event.data = value & event.mask

    def _finish_reads(self):
        for read in self.reads:
            time = read["time"]
            mask = read["mask"]
            low, high = time - STATUS_BEFORE, time + STATUS_AFTER
            own_clear = time if read["event"] is None else None
            for name, start, end, source in self.count_changes:
                if source is not None and source == own_clear:
                    continue
                if mask & (0xF << COUNT_FIELDS[name]) and start <= high and end >= low:
                    raise TimingAmbiguity(f"STATUS at {time}: {name} may change ({start} to {end})")
            word = 0
            for name, shift in COUNT_FIELDS.items():
                word |= read["counts"][name] << shift
            if read["event"] is None:
                continue

            if mask & (1 << CLEAR_BUSY_BIT):
                for start, end in self.clear_busy_changes:
                    if start <= high and end >= low:
                        raise TimingAmbiguity(f"STATUS at {time}: CLEAR_BUSY may change")
                if read["clear_busy_value"]:
                    word |= 1 << CLEAR_BUSY_BIT

            if mask & SPECTRA_FIELD_MASK:
                states = set()
                for moment in (low, time, high):
                    states |= self._spectra_candidates(moment)
                for transform in self.transforms:
                    for start, end in ((transform.start_low, transform.start_high), (transform.end_low, transform.end_high)):
                        if start <= high and end >= low:
                            raise TimingAmbiguity(f"STATUS at {time}: spectra state may change")
                if len(states) != 1:
                    raise TimingAmbiguity(f"STATUS at {time}: spectra state not settled")
                state = states.pop()
                if state == "invalid":
                    if mask & FFT_SYMBOL_MASK:
                        raise TimingAmbiguity(f"STATUS at {time}: FFT_SYMBOL has no defined value without valid spectra")
                else:
                    word |= 1 << SPECTRA_VALID_BIT | self.transforms[state].symbol
            read["event"].data = word & mask

    # run

    def run(self, events):
        self.fft_scale_history = []
        self.last_ahb = 0
        previous_time = -1
        for event in events:
            if event.time < previous_time:
                raise CaseError(f"event at {event.time} out of order")
            previous_time = event.time
            if event.kind == BIN:
                if event.time in self.bin_times:
                    raise CaseError(f"two bins at {event.time}")
                self.bin_times.add(event.time)
                self._bin(event)
            elif event.kind == BASIS:
                if event.time in self.basis_times:
                    raise CaseError(f"two basis samples at {event.time}")
                self.basis_times.add(event.time)
                if event.time >= FIRST_EDGE:
                    self._basis(event)
            elif event.kind == AHB_WRITE:
                self.last_ahb = event.time
                before = self.registers.fft_scale
                self._write(event)
                if self.registers.fft_scale != before:
                    self.fft_scale_history.append((event.time, self.registers.fft_scale))
            elif event.kind == AHB_READ:
                self.last_ahb = event.time
                self._read(event)
            elif event.kind == END:
                last_bin = max(self.bin_times, default=0)
                if event.time < last_bin + 9 + 1:
                    raise CaseError("END before the last output")
                if event.time < self.last_ahb + END_AFTER_AHB:
                    raise CaseError("END before the last AHB transfer can finish")
            elif event.kind != CHECK_OUTPUTS:
                raise CaseError(f"unknown event kind {event.kind}")
        for transform in self.transforms:
            transform.fft_scale = self._fft_scale_at(transform)
        self._finish_reads()
        return self


def _fields_mask(names):
    mask = 0
    for name in names:
        mask |= 0xF << COUNT_FIELDS[name]
    return mask


def run(events):
    return Model().run(events)
