source flow/lib/load.tcl
load_stage $out/3_place.odb
source flow/$::env(DESIGN)/clock.tcl
set block [ord::get_db_block]

# macro clock pins join the register tree after it is built, so the builder does not give them a tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

# clk_rf trunk, built and timed first
lassign [build_rf_trunk] ungated_net trunk_nets
detailed_placement
foreach net $trunk_nets {
  set driver [net_driver $net]
  if {$driver ne ""} {
    [$driver getInst] setPlacementStatus FIRM
  }
  set_dont_touch [get_nets [$net getName]]
}
[[net_driver $ungated_net] getInst] setPlacementStatus FIRM
if {[info exists rf_trunk_ndr]} {
  create_ndr -name rf_trunk {*}$rf_trunk_ndr
  foreach net $trunk_nets {
    assign_ndr -ndr rf_trunk -net [$net getName]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_rf_trunk

# trees below the gates and on the other clocks
# Leaf clusters of the default 50 um reached 100 ps of clock slew at SS in the wire alone, so they are held to 20 um.
set tree_nets [list [$ungated_net getName]]
foreach port {clk_acq clk_dig clk_mem pclk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne [dict get [rf_gates] root]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# macro clock pins on the nearest leaf of their own tree
foreach {iterm net} $macro_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach load [clock_loads $current] {
      set inst [$load getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        # dummy loads of the tree builder drive nothing
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        set driver [[net_driver $current] getInst]
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $current]
        }
      }
    }
  }
  # one level above the leaf and behind a buffer of its own, so that the macro's 25 fF clock pin stays off the
  # leaf's registers and its clock still arrives with theirs
  set leaf [expr {$best eq "" ? $net : [lindex $best 1]}]
  set driver [[net_driver $leaf] getInst]
  if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set leaf [[$driver findITerm A] getNet]
  }
  $iterm connect $leaf
  lassign [$iterm getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [sta_pin $iterm] -location [list [expr {$pin_x / 1000.0 - 2}] [expr {$pin_y / 1000.0}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair against the SDC with port budgets that follow the tree
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement

# leaf slew, the clk_rf leaves to one window, slew again after the delay chains, then the port registers
source flow/$::env(DESIGN)/clock_repair.tcl
repair_clock_slew
estimate_parasitics -placement
balance_rf_leaves
repair_clock_slew
estimate_parasitics -placement
align_port_registers
read_constraints flow
estimate_parasitics -placement
report_rf_trunk
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_vt_share
global_connect
report_clock_skew -setup
report_clock_latency
write_db $out/4_cts.odb
