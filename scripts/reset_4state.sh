#!/usr/bin/env bash
# Four-state reset simulation of the synthesized netlist, or of the RTL, in Icarus, with kit cell models.
# Usage: scripts/reset_4state.sh [--netlist FILE.v | --rtl] [--design FILE.json] [--reset-cycles N]
#                                [--reg-reset-cycles N] [--independent] [--enable-x [GATE]] [--work DIR]
# --rtl simulates the source files of design.json, or of the design description that --design names. --independent releases rst_n without waiting for the
# register port's reset, against the power-up rule.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=build/flow/results/asap7/tenon_cwf/base/1_2_yosys.v
rtl=0
design=design.json
core_cycles=4
reg_cycles=3
held_gate=""
core_with_reg=0
work=build/own/reset

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --rtl) rtl=1; shift ;;
    --design) design=$2; shift 2 ;;
    --reset-cycles) core_cycles=$2; shift 2 ;;
    --reg-reset-cycles) reg_cycles=$2; shift 2 ;;
    --independent) core_with_reg=1; shift ;;
    --enable-x)
      if [ $# -gt 1 ] && [ "${2#--}" = "$2" ]; then held_gate=$2; shift 2; else held_gate=first; shift; fi ;;
    --work) work=$2; shift 2 ;;
    *) echo "reset_4state: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset_4state: $*"
  echo "RESET FAIL"
  exit 1
}

mkdir -p "$work"
scripts/sim_cells.sh "$work/asap7_cells.v"

# The RTL's clock gates are found in a flat elaboration of it, with the cells and macros as black boxes.
# In the RTL the gate outputs are reached by hierarchical path, in the netlist by the flat instance name.
if [ "$rtl" = 1 ]; then
  sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") ||
    fail "cannot read the file list of $design"
  for source in $sources; do
    [ -f "$source" ] || fail "RTL file $source is missing"
  done
  echo "reset_4state: RTL of $design"
  yosys -q -m slang -l "$work/elaborate.log" -p "read_verilog -lib tb/models/asap7_cells.v tb/models/fakeram_256x64.v \
    tb/models/fakeregfile_64x64.v; read_slang --top tenon_cwf $sources; hierarchy -top tenon_cwf; proc; opt_clean; \
    write_verilog -noattr $work/elaborated.v" > /dev/null 2>&1 || fail "elaboration failed, see $work/elaborate.log"
  gate_source=$work/elaborated.v
  reg_clock='\\u_reg_clock_mux.muxed_clk '
else
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  echo "reset_4state: netlist $netlist"
  gate_source=$netlist
  reg_clock=reg_clk_int
fi

# Clock gates: GCLK taps, and which of them run on clk rather than the register-port clock.
awk -v out="$work/gated_clocks.svh" -v source="$gate_source" -v rtl="$rtl" -v reg_clock="$reg_clock" '
  BEGIN { count = 0 }
  match($0, /^ *ICGx[0-9A-Za-z_]+ +\\[^ ]+ /) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    name = substr(words[2], 2)
    names[count] = name
    core[count] = ""
    inside = 1
    count++
  }
  inside && /\.CLK\(clk\)/ { core[count - 1] = 1 }
  inside && index($0, ".CLK(" reg_clock ")") { core[count - 1] = 0 }
  inside && /\);/ { inside = 0 }
  END {
    if (count == 0) { print "no clock gate found"; exit 1 }
    for (gate = 0; gate < count; gate++)
      if (core[gate] == "") { print "clock gate " names[gate] " runs on neither clk nor reg_clk_int"; exit 1 }
    printf "// written by scripts/reset_4state.sh from %s\n", source > out
    printf "localparam int GATES = %d;\n", count > out
    mask = ""
    for (gate = count - 1; gate >= 0; gate--) mask = mask core[gate]
    printf "localparam logic [GATES-1:0] CORE_GATES = %d'"'"'b%s;\n", count, mask > out
    printf "wire [GATES-1:0] gated_clock;\n" > out
    for (gate = 0; gate < count; gate++)
      if (rtl) printf "assign gated_clock[%d] = dut.%s.GCLK;\n", gate, names[gate] > out
      else printf "assign gated_clock[%d] = dut.\\%s .GCLK;\n", gate, names[gate] > out
    printf "function automatic string gate_name(int gate);\n  case (gate)\n" > out
    for (gate = 0; gate < count; gate++)
      printf "    %d: return \"%s\";\n", gate, names[gate] > out
    printf "    default: return \"?\";\n  endcase\nendfunction\n" > out
    printf "%d clock gates, %d on clk\n", count, gsub(/1/, "1", mask)
  }' "$gate_source" || fail "cannot list the clock gates of $gate_source"

# One gate's enable held at X: its gated clock must then be reported.
if [ -n "$held_gate" ]; then
  if [ "$held_gate" = first ]; then
    held_gate=$(sed -n 's/^    0: return "\(.*\)";$/\1/p' "$work/gated_clocks.svh")
  fi
  if [ "$rtl" = 1 ]; then
    grep -qF "\\$held_gate " "$gate_source" || fail "cannot find clock gate $held_gate"
    printf 'module reset_4state_held;\n  initial force reset_4state_tb.dut.%s.ENA = 1%sbx;\nendmodule\n' \
      "$held_gate" "'" > "$work/held_enable.sv"
  else
    awk -v name="\\$held_gate " '
      index($0, name) { inside = 1 }
      inside && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'bx)"); inside = 0; held = 1 }
      { print }
      END { exit !held }' "$netlist" > "$work/netlist_enable_x.v" || fail "cannot find ENA of $held_gate"
    netlist=$work/netlist_enable_x.v
  fi
  echo "reset_4state: enable of $held_gate held at X, so this run must fail"
fi

design=("$netlist")
if [ "$rtl" = 1 ]; then
  read -r -a design <<< "$sources"
  if [ -n "$held_gate" ]; then
    design+=("$work/held_enable.sv")
  fi
fi

# build and run
iverilog -g2012 -o "$work/reset_4state.vvp" -I "$work" \
  tb/reset/reset_4state_tb.sv "${design[@]}" "$work/asap7_cells.v" tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v \
  > "$work/build.log" 2>&1 || { grep -m 10 -i error "$work/build.log"; fail "build failed, see $work/build.log"; }
vvp -n "$work/reset_4state.vvp" "+core_reset_cycles=$core_cycles" "+reg_reset_cycles=$reg_cycles" "+core_with_reg=$core_with_reg" \
  > "$work/run.log" 2>&1 || true
grep -v '\$finish' "$work/run.log"
grep -q '^RESET PASS' "$work/run.log" && ! grep -q '^ERROR' "$work/run.log"
