#!/usr/bin/env bash
# Usage: model/check.sh [--selftest]
# Runs the model's self-tests, then regenerates the testbench cases and compares them with tests/cases.
# --selftest instead compares against a corrupted copy of tests/cases and must end in failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
python=${PYTHON:-python3}
mode=${1:-normal}

command -v "$python" > /dev/null || { echo "MODEL FAIL: $python not found"; exit 1; }
"$python" -c 'import sys; sys.exit(sys.version_info < (3, 11))' || { echo "MODEL FAIL: Python 3.11 or later needed"; exit 1; }
mkdir -p "$out"
cd "$root"

reference=tests/cases
if [ "$mode" = --selftest ]; then
  reference=$out/bad_cases
  rm -rf "$reference"
  cp -r tests/cases "$reference"
  "$python" - "$reference/contract/expect.hex" <<'FLIP'
import sys
lines = open(sys.argv[1]).read().split("\n")
lines[100] = "%016x" % (int(lines[100], 16) ^ 1)
open(sys.argv[1], "w").write("\n".join(lines))
FLIP
  if cmp -s tests/cases/contract/expect.hex "$reference/contract/expect.hex"; then
    echo "MODEL FAIL: corrupted copy not made"
    exit 1
  fi
elif [ "$mode" != normal ]; then
  echo "MODEL FAIL: unknown mode $mode"
  exit 1
fi

# self-tests
if ! PYTHONPATH=model "$python" -m unittest discover -s tests/model -p 'test_*.py' > "$out/selftest.log" 2>&1; then
  tail -n 30 "$out/selftest.log"
  echo "MODEL FAIL: self-tests, see build/model/selftest.log"
  exit 1
fi
grep -E '^Ran [0-9]+ tests' "$out/selftest.log"

# committed cases must match the generator
rm -rf "$out/cases"
if ! "$python" model/gen_cases.py --out "$out/cases" > "$out/gen_cases.log" 2>&1; then
  tail -n 20 "$out/gen_cases.log"
  echo "MODEL FAIL: case generation"
  exit 1
fi
cat "$out/gen_cases.log"
[ -d "$reference" ] || { echo "MODEL FAIL: $reference missing"; exit 1; }
# other checks keep their own inputs beside the model's cases, so only the generated folders are compared
for case_dir in "$out"/cases/*/; do
  name=$(basename "$case_dir")
  if ! diff -rq "$reference/$name" "$case_dir"; then
    echo "MODEL FAIL: $reference/$name differs from model/gen_cases.py output"
    exit 1
  fi
done

echo "MODEL PASS"
