source flow/penpont_mkr/clock.tcl

# Each regional gate keeps the share of the logic span (west macro column to record banks) at which release 1.0
# placed it, at the west side of its region, so the branches stretch with the span and no more. Gate T then stands
# about 100 um from its branch buffer, where one BUFx16f stage with the trunk rule is expected near 95 ps.
set rf_gate_span_share {root 0.0 A 0.17 F 0.46 T 0.61}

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
