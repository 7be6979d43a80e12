#!/usr/bin/env bash
# Generator of scripts/rtl_delta/release_1_0_synth.sha256: synthesizes the RTL of release 1.0 (commit aa6a23b, the
# design's files and design.json from the git history) with this tree's flow/synth.tcl and flow/settings.tcl, and
# prints the sha256 of the netlist. Run from the repository's root with its history.
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/rtl_delta/release_1_0
rm -rf "$work"
mkdir -p "$work/src"
git archive aa6a23b rtl design.json | tar -x -C "$work/src"
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$work/src")
make --no-print-directory synth FLOW_BUILD_DIR="$work/flow" RTL_FILES="$files" > "$work/synth.out"
echo "# sha256 of the synthesized netlist of release 1.0 (commit aa6a23b), whose release run R14 proved it against"
echo "# its RTL (sign-off checks equiv and rtl); written by scripts/rtl_delta/reference.sh"
sha256sum "$work/flow/synth.v" | awk '{print $1}'
