source flow/penpont_mkr/clock_repair.tcl

# A BUFx4 that split a leaf net drove 30 um of wire to the SE record bank's clock buffer in the trial tree stage, and
# clk_mem reached 93.3 ps of skew at SS. The split groups get a BUFx8.
set repair_buffer BUFx8_ASAP7_75t_L

# The tree builder gives its root nets a rule of double spacing on every layer. On M1 to M3 it stands against the M2
# followpins, which the full route leaves at the kit's spacing and an ECO's router then reads as markers, so that it
# routes those clock nets again (the 1200 grade's run g07). The clock layers are M4 to M7, and the rules keep their
# double spacing there only, as the trunk rule does.
set tech [[ord::get_db] getTech]
foreach rule [$block getNonDefaultRules] {
  if {![string match CTS_NDR* [$rule getName]]} {
    continue
  }
  foreach layer_name {M1 M2 M3} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "clock repair: rule [$rule getName] at the kit's spacing on M1 to M3"
}

# clk_mem balance
# The record banks' clock pins stand at the far ends of their 42 um columns, and a bank's own buffer can hang on a
# net whose driver is 55 um away. In the trial tree stage clk_mem then reached 88 to 93 ps of skew at SS, with the
# banks latest. The clk_mem leaves that arrive more than the window before the latest sink get delay chains, as the
# clk_rf leaves do.
set mem_balance_window 40.0
proc mem_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm clk_mem] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    set branches 0
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend leaves [list [$net getName] [list [sta_pin $iterm]] [list [[[net_driver $net] getInst] findITerm A]]]
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
        incr branches
      } elseif {[$master isSequential]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|HB)} [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
        incr branches
      }
    }
    if {[llength $sinks]} {
      set driver [[net_driver $net] getInst]
      if {$branches == 0 && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set loads [list [$driver findITerm A]]
      } else {
        set loads $sinks
      }
      lappend leaves [list [$net getName] [lmap iterm $sinks {sta_pin $iterm}] $loads]
    }
  }
  return $leaves
}

proc balance_mem_leaves {} {
  global mem_balance_window
  set step 25.0
  for {set pass 0} {$pass < 2} {incr pass} {
    set leaves [mem_leaves]
    set latest [tcl::mathfunc::max {*}[concat {*}[lmap leaf $leaves {lmap pin [lindex $leaf 1] {get_property $pin arrival_max_rise}}]]]
    set target [expr {$latest - $mem_balance_window}]
    set delayed 0
    set buffers 0
    foreach leaf $leaves {
      lassign $leaf name pins loads
      set count [expr {int(round(($target - [mean_late_arrival $pins]) / $step))}]
      if {$count > 0} {
        insert_delay_chain $loads $count
        incr delayed
        incr buffers $count
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [concat {*}[lmap leaf [mem_leaves] {lmap pin [lindex $leaf 1] {get_property $pin arrival_max_rise}}]]
    puts [format "clock repair: clk_mem balance pass %d, latest %.1f ps, %d leaves delayed by %d buffers, sinks at %.1f to %.1f ps" \
      $pass $latest $delayed $buffers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# cts.tcl balances the clk_rf leaves at this point, and clk_mem follows
rename balance_rf_leaves balance_clk_rf_leaves
proc balance_rf_leaves {} {
  balance_clk_rf_leaves
  balance_mem_leaves
}
