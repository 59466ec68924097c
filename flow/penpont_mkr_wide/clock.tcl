source flow/penpont_mkr/clock.tcl

# Gates A and F keep the share of the logic span (west macro column to record banks) at which release 1.0 placed
# them, at the west side of their regions. At that share gate T stood 99 um from its branch buffer and reached
# 106.4 ps at the trial tree stage (placement estimate at SS), past the 105 ps at which the plan moves it. A BUFx24
# on the branch made it later (109.9 ps), since the wire dominates and the larger input slows the root gate. At 0.52
# of the span, 14 um further west, it reached 102.2 ps and the latest leaf came 11.7 ps earlier.
set rf_gate_span_share {root 0.0 A 0.17 F 0.46 T 0.52}

proc logic_span {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set west [expr {max($west, [$box xMax])}]
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  return [list $west $east]
}

rename place_rf_gates place_rf_gates_by_share
proc place_rf_gates {} {
  global rf_gate_plan rf_gate_span_share
  set core [[ord::get_db_block] getCoreArea]
  lassign [logic_span] west east
  set rf_gate_plan {}
  dict for {region share} $rf_gate_span_share {
    set x [expr {$region eq "root" ? [$core xMin] : $west + $share * ($east - $west)}]
    dict set rf_gate_plan $region [expr {double($x - [$core xMin]) / [$core dx]}]
  }
  place_rf_gates_by_share
}
