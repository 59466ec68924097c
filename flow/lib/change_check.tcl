# Routed parasitics come from a session of their own, as in the release 1.0 ECO stage.
exec env EXTRACT_STAGE=5_eco openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr

source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $out/5_eco.odb
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_eco.spef
}

# every path, since changed nets and loaded clock leaves move release 1.0 paths too; worst over SS and FF
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -corner ff
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner ss
report_check_types -max_slew -max_capacitance -violators

# the change moves no cell, so a violation here has to be repaired in the change itself
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst < 0} {
    error [format "change_check: worst %s slack %.2f ps is negative" [dict get {max setup min hold} $side] $worst]
  }
}
puts "change_check: no negative slack"
