import os
import sys
import unittest
from unittest import mock

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import accum
import gen_cases
import pimc
import solver

_baseline = {}


def results(name):
    case, model = gen_cases.CASES[name]()
    reads = [(e.address, e.data) for e in case.events if e.kind == pimc.AHB_READ]
    return model.outputs, reads


def baseline(name):
    if name not in _baseline:
        _baseline[name] = results(name)
    return _baseline[name]


# faults that each case must expose

def apply_at_write(self, event, original=pimc.Model._write):
    original(self, event)
    self.active = self.registers


def clear_cancelled(self, event, original=pimc.Model._write):
    original(self, event)
    if event.address == pimc.CTRL and not event.data & 2:
        self.pending_clear = False


def clear_keeps_accumulation(self, time, original=pimc.Model._clear):
    original(self, time)
    self.accumulate = True


def short_rb_written_back(self, time, tag, basis, y, original=pimc.Model._accumulate):
    if self.partial_tag is not None and self.partial_tag != tag and self.partial_count < 12:
        sums = self.partial_sums
        self._writeback(time, self.partial_tag)
        self.partial_sums = sums
    original(self, time, tag, basis, y)


def saturate_instead_of_shift(A, S, forget):
    values = [accum._trunc_scale(a, forget) + s for a, s in zip(A, S)]
    return [max(accum.RECORD_MIN, min(accum.RECORD_MAX, v)) for v in values], False


def zero_weights_on_failure(acc, loading, original=solver.solve):
    ok, weights = original(acc, loading)
    return (True, [(0, 0)] * 3) if not ok else (ok, weights)


def nearest_forgetting(value, forget):
    return (value * forget + 0x8000) >> 16


FAULTS = [
    ("contract", "configuration applied at the write", mock.patch.object(pimc.Model, "_write", apply_at_write)),
    ("clear_antenna", "CLEAR cancelled by a later write", mock.patch.object(pimc.Model, "_write", clear_cancelled)),
    ("clear_antenna", "accumulation kept through a clear", mock.patch.object(pimc.Model, "_clear", clear_keeps_accumulation)),
    ("rb_edges", "short RB written back", mock.patch.object(pimc.Model, "_accumulate", short_rb_written_back)),
    ("block_shift", "saturation instead of block shift", mock.patch.object(accum, "writeback_detail", saturate_instead_of_shift)),
    ("block_shift", "failed pivot zeroes the weights", mock.patch.object(solver, "solve", zero_weights_on_failure)),
    ("overrun", "third symbol overwrites a busy buffer", mock.patch.object(pimc.Model, "_buffer_free", lambda self, name, time: True)),
    ("workload", "forgetting rounded to nearest", mock.patch.object(accum, "_trunc_scale", nearest_forgetting)),
]


class CaseSensitivityTest(unittest.TestCase):
    def test_faults_change_results(self):
        for name, fault, patch in FAULTS:
            with self.subTest(case=name, fault=fault):
                expected = baseline(name)
                with patch:
                    try:
                        changed = results(name) != expected
                    except pimc.TimingAmbiguity:
                        changed = True
                self.assertTrue(changed, f"{name} does not expose: {fault}")


if __name__ == "__main__":
    unittest.main()
