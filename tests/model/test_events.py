import random
import unittest

import accum
import fft
import pimc
import solver
from pimc import AHB_READ, AHB_WRITE, BASIS, BIN, END, Event, make_word

OWN = 3


def setup_events(antenna=OWN, bypass=0):
    return [
        Event(100, AHB_WRITE, address=pimc.CTRL, data=bypass),
        Event(120, AHB_WRITE, address=pimc.ANTENNA, data=antenna),
        Event(140, AHB_WRITE, address=pimc.FFT_SCALE, data=0x155),
        Event(1200, BIN, word=make_word(0, 0, 0, 0, 13, (antenna + 1) % 8)),
    ]


def basis_events(start, symbol, seed, length=None):
    rng = random.Random(seed)
    total = pimc.cyclic_prefix(symbol) + fft.SIZE if length is None else length
    samples = [[(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(fft.SIZE)] for _ in range(3)]
    events = []
    for n in range(total):
        index = (n - pimc.cyclic_prefix(symbol)) % fft.SIZE
        events.append(Event(start + n, BASIS, sos=int(n == 0), symbol=symbol,
                            samples=tuple(samples[b][index] for b in range(3))))
    return events, samples


def own_word(rb, subcarrier, symbol, value=(1000, -1000), antenna=OWN):
    return make_word(value[0], value[1], subcarrier, rb, symbol, antenna)


def run(events):
    events = sorted(events, key=lambda e: e.time)
    last = max(e.time for e in events)
    events.append(Event(last + 2000, END))
    return pimc.run(events)


def decisions(model):
    return [b.decision for b in model.own_bins]


class EventTest(unittest.TestCase):
    def test_stale_close_and_range(self):
        events = setup_events()
        events += [Event(5000 + t, BIN, word=own_word(1, t % 12, 2)) for t in (0, 1, 2, 10)]
        events += [Event(5020, BIN, word=own_word(52, 0, 2)), Event(5030, BIN, word=own_word(3, 12, 2))]
        events += [Event(5040, BIN, word=own_word(1, 1, 2, antenna=OWN + 1))]
        events += [Event(5050, BIN, word=own_word(1, 1, 2) & ~(1 << 63))]
        model = run(events)
        self.assertEqual(decisions(model), ["stale", "close", "close", "stale", "range", "range"])
        self.assertEqual(model.counts["STALE"], 2)
        self.assertEqual(model.counts["CLOSE"], 2)
        self.assertEqual(len(model.outputs), 8)

    def test_bypass_counts_nothing(self):
        events = setup_events(bypass=1)
        events += [Event(5000 + t, BIN, word=own_word(1, t % 12, 2)) for t in (0, 1, 2)]
        model = run(events)
        self.assertEqual(model.own_bins, [])
        self.assertEqual(sum(model.counts.values()), 0)

    def test_first_symbol_accumulates_and_solves(self):
        events = setup_events()
        basis, samples = basis_events(2000, 4, 1)
        events += basis
        spectra = [fft.fft(samples[b], 0x155) for b in range(3)]
        rng = random.Random(2)
        total = [0] * 15
        for index in range(24):
            rb, subcarrier = 10 + index // 12, index % 12
            y = (rng.randint(-2000, 2000), rng.randint(-2000, 2000))
            events.append(Event(30000 + 2 * index, BIN, word=own_word(rb, subcarrier, 4, y)))
            if rb == 10:
                position = fft.digitrev(pimc.fft_bin(rb, subcarrier))
                total = [a + b for a, b in zip(total, accum.entries([s[position] for s in spectra], y))]
        model = run(events)
        self.assertEqual(set(decisions(model)), {"clean"})
        self.assertEqual(model.outputs[1:], [e.word for e in sorted(events, key=lambda e: e.time) if e.kind == BIN][1:])
        self.assertEqual(model.records[10], total)
        self.assertEqual(model.weights[10], solver.solve(total, 64)[1])
        self.assertEqual(len(model.writebacks), 2)

    def test_short_rb_and_thirteenth_bin(self):
        events = setup_events()
        basis, _ = basis_events(2000, 4, 3)
        events += basis
        bins = [(0, sc) for sc in range(1, 12)] + [(1, sc) for sc in range(12)] + [(1, 5)] + [(2, sc) for sc in range(12)]
        for index, (rb, subcarrier) in enumerate(bins):
            events.append(Event(30000 + 2 * index, BIN, word=own_word(rb, subcarrier, 4)))
        model = run(events)
        self.assertEqual(model.counts["SHORT_RB"], 2)
        self.assertEqual([w[2] for w in model.writebacks], [1, 2])

    def test_overrun(self):
        events = setup_events()
        start = 2000
        for symbol in (0, 1, 2):
            basis, _ = basis_events(start, symbol, symbol)
            events += basis
            start += len(basis)
        cut, _ = basis_events(20000, 3, 4, length=300)
        full, _ = basis_events(20300, 4, 5)
        events += cut + full
        model = run(events)
        self.assertEqual(model.counts["OVERRUN"], 2)
        self.assertEqual([t.symbol for t in model.transforms], [0, 1, 4])

    def test_clear_zeroes_weights(self):
        events = setup_events()
        basis, _ = basis_events(2000, 4, 6)
        events += basis
        events += [Event(30000 + 2 * i, BIN, word=own_word(0, i, 4, (3000, 100))) for i in range(12)]
        events += [Event(31000, AHB_WRITE, address=pimc.CTRL, data=2)]
        events += [Event(33000 + 2 * i, BIN, word=own_word(0, i, 5)) for i in range(12)]
        model = run(events)
        self.assertEqual(model.clears[-1], 33000)
        self.assertEqual(model.weights[0], [(0, 0)] * 3)
        self.assertEqual(model.records[0], [0] * 15)

    def test_status_read(self):
        events = setup_events()
        events += [Event(5000 + t, BIN, word=own_word(1, 0, 2)) for t in (0, 1)]
        read = Event(6000, AHB_READ, address=pimc.STATUS, mask=0xFFFFFFEF & ~0xF)
        events.append(read)
        run(events)
        self.assertEqual(read.data, 0x00101000)

    def test_registers(self):
        events = setup_events()
        reads = [Event(500, AHB_READ, address=a, mask=0xFFFFFFFF)
                 for a in (pimc.CTRL, pimc.ANTENNA, pimc.FORGET, pimc.LOADING, pimc.FFT_SCALE, pimc.ID, 0x01C)]
        run(events + reads)
        self.assertEqual([r.data for r in reads], [0, OWN, 0xFD71, 0x40, 0x155, 0x50494D43, 0])

    # the time-window checks must reject cases whose result depends on crossing latency

    def test_rejects_late_configuration(self):
        events = setup_events()
        events.append(Event(5000, AHB_WRITE, address=pimc.ANTENNA, data=5))
        events.append(Event(5500, BIN, word=own_word(0, 0, 7)))
        with self.assertRaises(pimc.TimingAmbiguity):
            run(events)

    def test_rejects_unsettled_status_read(self):
        events = setup_events()
        events.append(Event(5000, BIN, word=own_word(1, 0, 2)))
        events.append(Event(5100, AHB_READ, address=pimc.STATUS, mask=0xF000))
        with self.assertRaises(pimc.TimingAmbiguity):
            run(events)

    def test_rejects_bin_at_transform_end(self):
        events = setup_events()
        basis, _ = basis_events(2000, 4, 7)
        events += basis
        last = basis[-1].time
        events.append(Event(last + 3000, BIN, word=own_word(0, 0, 4)))
        with self.assertRaises(pimc.TimingAmbiguity):
            run(events)


if __name__ == "__main__":
    unittest.main()
