#!/bin/sh
# Static drop of a grid before routing: sign-off's drop script for one net (its instance powers,
# layer resistances and solver), run on another database with that database's own M9 pins as
# sources, then split by layer with scripts/ir_layers.py.
#
#   scripts/ir_trial.sh SETUP.tcl DATABASE.odb WORK [MASTER=WATTS ...]
#
# SETUP.tcl is build/signoff/tenon_cwf/ir/VDD.tcl or VSS.tcl of an earlier sign-off run. Each
# MASTER=WATTS adds that power to every instance of the master, for a change of the macro powers.
set -e
setup=$1
database=$2
work=$3
shift 3
[ -f "$setup" ] && [ -f "$database" ] || { echo "ir_trial: missing $setup or $database"; exit 1; }
mkdir -p "$work"
net=$(sed -n 's/^set ::so::net "\(.*\)"$/\1/p' "$setup")
[ -n "$net" ] || { echo "ir_trial: no net in $setup"; exit 1; }

# the setup, with this database, its M9 pins as sources, and the power changes
{
  sed -e "s|^set ::so::here .*|set ::so::here \"$work\"|" \
      -e "s|^set ::so::odb .*|set ::so::odb \"$database\"|" \
      -e '/^set ::so::sources /d' \
      -e '/^puts "SCRIPT FINISHED"/d' \
      -e "s|^analyze_power_grid .*|analyze_power_grid -net \$::so::net -voltage_file $work/$net.voltage.csv\ncatch {write_pg_spice -net \$::so::net $work/$net.sp}|" \
      -e 's|^read_db \$::so::odb$|read_db $::so::odb\nsource $::so::trial|' "$setup"
  echo 'puts "SCRIPT FINISHED"'
} > "$work/$net.tcl"
{
  echo 'set ::so::sources {}'
  echo 'foreach port [[[ord::get_db_block] findNet $::so::net] getBTerms] { foreach pin [$port getBPins] { foreach box [$pin getBoxes] {'
  echo '  if {[[$box getTechLayer] getName] eq "M9"} { lappend ::so::sources [list M9 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] }'
  echo '} } }'
  echo 'set out [open $::so::here/sources.txt w]'
  echo 'foreach source $::so::sources { puts $out "[lindex $source 0] [lindex $source 1]" }'
  echo 'close $out'
  for change in "$@"; do
    master=${change%%=*}
    watts=${change#*=}
    echo "foreach inst [[ord::get_db_block] getInsts] { if {[[\$inst getMaster] getName] eq \"$master\"} {"
    echo "  set name [string map [list [format %c 92] {}] [\$inst getName]]"
    echo "  dict set ::so::watts \$name [expr {[dict get \$::so::watts \$name] + $watts}]"
    echo "} }"
  done
} > "$work/trial.tcl"
sed -i "1i namespace eval ::so {}\nset ::so::trial \"$work/trial.tcl\"" "$work/$net.tcl"

openroad -no_init -no_splash -threads 4 -exit "$work/$net.tcl" > "$work/$net.log" 2>&1 || true
grep -q "SCRIPT FINISHED" "$work/$net.log" || { tail -5 "$work/$net.log"; echo "ir_trial: the analysis did not finish"; exit 1; }
grep -E "Worstcase IR drop|Percentage drop|Total power" "$work/$net.log"

# Currents come from the analysis' own terminal voltages, so the split is compared with them.
OMP_NUM_THREADS=4 python3 "$(dirname "$0")/ir_layers.py" --spice "$work/$net.sp" --setup "$work/$net.tcl" \
  --sources "$work/sources.txt" --voltages "$work/$net.voltage.csv" \
  --point cell=worst-cell --point row_copy_0=u_row_copy_0.u_macro --point row_copy_1=u_row_copy_1.u_macro \
  --point "bank=u_bank_pair_1.g_buffer[1].u_bank.u_macro"
