#!/bin/bash
# Hold slack per endpoint under each stage's parasitic estimate and on the extracted layout, then the
# tables of hold_margins.py. Usage: scripts/hold_margins.sh RESULTS SIGNOFF OUT [CORNERS] [JOBS]
# RESULTS holds a run's 4_cts.odb, 5_1_grt.odb, 6_final.odb and 6_final.spef, and SIGNOFF
# its sign-off folder (timing/<mode>/<corner>/sta.tsv).
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(cd "$1" && pwd)
signoff=$(cd "$2" && pwd)
out=$3
corners=${4:-"fast typical slow"}
jobs=${5:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Sign-off times one corner at a time with the SPEF read first; the flow's repairs time all three
# corners at once. Extracted sessions come first, FF first.
sessions=$out/sessions.txt
: > "$sessions"
for corner in $corners; do
  for mode in func shift capture; do
    buffers=$([ "$mode" = func ] && echo 1 || echo 0)
    echo "$corner $mode extracted $results/6_final.odb $results/6_final.spef $buffers" >> "$sessions"
  done
done
for mode in func shift capture; do
  echo "slow,typical,fast $mode grt $results/5_1_grt.odb global_route 0" >> "$sessions"
  echo "slow,typical,fast $mode place $results/5_1_grt.odb placement 0" >> "$sessions"
  echo "slow,typical,fast $mode tree $results/4_cts.odb placement 0" >> "$sessions"
done

run_session() {
  set -- $1
  local corner=$1 mode=$2 estimate=$3 database=$4 wires=$5 buffers=$6 remove=$7
  local stem=hold_margins_${estimate}_${mode}_${corner//,/_}
  [ -s "$out/$stem.tsv" ] && return 0
  HOLD_MARGINS_CORNERS="${corner//,/ }" HOLD_MARGINS_MODE=$mode HOLD_MARGINS_DB=$database \
  HOLD_MARGINS_WIRES=$wires HOLD_MARGINS_BUFFERS=$buffers HOLD_MARGINS_REMOVE=$remove \
  HOLD_MARGINS_OUT=$out/$stem.part \
    make --no-print-directory -C "$root" -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
      DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$out/work" NUM_CORES=1 \
      run RUN_SCRIPT="$root/scripts/hold_margins.tcl" RUN_LOG_NAME_STEM=$stem > /dev/null 2>&1
  grep -q "^hold_margins: .* written" "$out/work/logs/asap7/tenon_cwf/base/$stem.log" || {
    echo "hold_margins: session $stem failed, see its log" >&2
    return 1
  }
  mv "$out/$stem.part" "$out/$stem.tsv"
}
export -f run_session
export root results out

logs=${results/\/results\//\/logs\/}
xargs -P "$jobs" -I{} bash -c 'run_session "{}"' < "$sessions"
python3 "$root/scripts/hold_margins.py" "$out" "$signoff" "$logs" --removed "$out/removed.txt" > /dev/null

# the buffers found surplus taken out of the extracted layout, each mode and corner timed again
for corner in $corners; do
  for mode in func shift capture; do
    echo "$corner $mode removal $results/6_final.odb $results/6_final.spef 0 $out/removed.txt"
  done
done > "$out/removal_sessions.txt"
xargs -P "$jobs" -I{} bash -c 'run_session "{}"' < "$out/removal_sessions.txt"
python3 "$root/scripts/hold_margins.py" "$out" "$signoff" "$logs" --removed "$out/removed.txt" \
  --removal-check > "$out/hold_margins.txt"
cat "$out/hold_margins.txt"
