# pimc block: verification, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model

.PHONY: all test vectors model-check unit bench bench-selftest xcheck xcheck-bad formal formal-bad signoff-ci early check signoff

all: place

# the test command that CI runs
test:
	bash scripts/ci.sh

vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	bash model/check.sh

unit:
	set -e; for t in tests/unit/*/run.sh; do echo "== $$t"; bash $$t; done

bench:
	bash tb/run_bench.sh

bench-selftest:
	bash tb/run_bench.sh --selftest

# four-state run after reset; the bad run holds no reset and must fail
xcheck:
	bash tests/xcheck/run.sh

xcheck-bad:
	bash tests/xcheck/run.sh bad

# sequential equivalence proofs of the two surviving mutants that change no output
formal:
	bash tests/formal/run.sh fft_front_gate
	bash tests/formal/run.sh align_trail

# each proof must fail on a mutant of the same logic that does change an output
formal-bad:
	@for proof in fft_front_gate align_trail; do \
	  for patch in tests/cases/formal_$$proof/*.patch; do \
	    bash tests/formal/run.sh $$proof $$patch; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "formal-bad: $$patch did not fail the proof"; exit 1; fi; \
	  done; \
	done; \
	echo "formal-bad: both proofs fail on their bad cases"

# function checks of the sign-off command on the sources
signoff-ci:
	signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# every level to GDS and the views, the full sign-off run in both modes and the project's own checks
signoff:
	bash scripts/signoff.sh

early: build/flow/place_global.odb
	signoff run signoff/pimc.toml --early build/flow/place_global.odb -j 4 --out build/signoff/early

include flow/flow.mk
-include flow/backend.mk
-include flow/checks.mk
