#!/usr/bin/env bash
set -uo pipefail

views=${VIEWS_DIR:-build/flow/views}
model_views=${MODEL_VIEWS_DIR:-$views}
out=${COMPARE_DIR:-build/checks/compare_instances}
corners=${CORNERS:-SS TT FF}
spef_name=${VIEW_SPEF:-pimc_CORNER.spef}
export VIEW_LIB=${VIEW_LIB:-pimc_CORNER.lib}
export VIEW_EARLY_LIB=${VIEW_EARLY_LIB:-pimc_CORNER_early.lib}
export VIEW_NETLIST=${VIEW_NETLIST:-final.v}
mkdir -p "$out"
rm -f "$out"/*.tsv
status=0

for corner in $corners; do
  spef=$views/${spef_name//CORNER/$corner}
  if [ -f "$spef" ]; then
    python3 scripts/compare_instances/stitch_spef.py --top scripts/compare_instances/pair.v \
      --spef "u_west=$spef" "u_east=$spef" --out "$out/pair_$corner.spef" > "$out/${corner}_stitch.log" 2>&1 \
      || { status=1; tail -3 "$out/${corner}_stitch.log"; }
  else
    echo "FAIL compare_instances: no view $spef"
    status=1
  fi

  for mode in model flat; do
    folder=$views
    [ "$mode" = model ] && folder=$model_views
    CORNER=$corner COMPARE_MODE=$mode VIEWS_DIR=$folder COMPARE_DIR=$out \
      "${STA:-sta}" -threads 2 -no_init -no_splash -exit scripts/compare_instances/run_sta.tcl \
      > "$out/${corner}_$mode.log" 2>&1 || { status=1; grep -h "^Error\|^FAIL" "$out/${corner}_$mode.log"; }
  done
  rm -f "$out/pair_$corner.spef"
done

python3 scripts/compare_instances/compare.py --dir "$out" --corners $corners --limit "${COMPARE_LIMIT:-10}" || status=1
exit $status
