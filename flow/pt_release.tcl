# After global placement: the pass-through flops, fixed in their strips by flow/pt_strips.tcl, are
# freed for sizing and legalization.

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_pt_pipe.*" [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released != 576} {
  utl::error FLW 923 "$released pass-through flops found fixed, 576 expected"
}
utl::info FLW 924 "576 pass-through flops freed after global placement"
