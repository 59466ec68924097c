# usage: openroad -exit scripts/clock_report.tcl with DB, CORNER (ss, tt or ff) and optional SPEF in the environment
source flow/lib/libs.tcl
source flow/[expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "penpont_mkr"}]/setup.tcl
set_thread_count 4

set corner [string tolower $::env(CORNER)]
set db $::env(DB)
foreach needed [list $db] {
  if {![file exists $needed]} {
    puts "clock report: $needed is missing"
    exit 1
  }
}

# one corner a session
set kit_corner [string toupper $corner]
foreach lib [concat [stdcell_libs $kit_corner] [macro_libs]] {
  read_liberty $lib
}
read_db $db
set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]
set ::clock_tree_built 1
read_sdc $sdc_func
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  # the flow's estimate, with clock wires on M5 as the tree is routed from M4 up
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null

set passed 0
set failed 0
proc judge {what value limit} {
  global passed failed
  if {$value <= $limit} {
    incr passed
    set verdict pass
  } else {
    incr failed
    set verdict FAIL
  }
  puts [format "%-44s %8.1f ps  limit %6.1f  %s" $what $value $limit $verdict]
}

puts "clock report, corner $corner, parasitics $parasitics, database $db, constraints $sdc_func"

# regional gates
foreach {gate name} {root u_clocking.u_gate_root.u_icg A u_clocking.u_gate_a.u_icg F u_clocking.u_gate_f.u_icg T u_clocking.u_gate_t.u_icg} {
  set pin [get_pins $name/CLK]
  if {[llength $pin] != 1} {
    puts "clock report: gate $gate ($name) not found"
    exit 1
  }
  judge "clk_rf insertion at gate $gate" [get_property $pin arrival_max_rise] 120
}

# groups below the clk_rf root and the clk_mem gate, with every stage from the pin to the group's latest sink
proc group_sinks {net stop} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      } elseif {[string match ICG* [$master getName]]} {
        if {!$stop} {
          lappend sinks $iterm
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc stages_to {iterm top} {
  set stages {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  while {1} {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    set input_arrival [get_property [sta_pin $input] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend stages [list [expr {$arrival - $input_arrival}] [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$inst eq $top} {
      break
    }
    set iterm $input
  }
  return $stages
}

proc report_group {name sinks top} {
  if {[llength $sinks] == 0} {
    puts "clock report: group $name has no sinks"
    exit 1
  }
  set late {}
  set early {}
  foreach iterm $sinks {
    set pin [sta_pin $iterm]
    lappend late [list [get_property $pin arrival_max_rise] $iterm]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real -index 0 $late]
  lassign [lindex $late end] latest sink
  set stages [stages_to $sink $top]
  puts [format "group %-8s %5d sinks  early %6.1f  late %6.1f to %6.1f ps  levels %2d  latest %s" $name [llength $sinks] \
    [tcl::mathfunc::min {*}$early] [lindex $late 0 0] $latest [llength $stages] [[$sink getInst] getName]]
  foreach stage [lreverse $stages] {
    lassign $stage delay inst master x y
    puts [format "    stage %6.1f ps  %-28s %-22s at %6.1f %6.1f" $delay $inst $master $x $y]
  }
}

set block [ord::get_db_block]
set root [$block findInst u_clocking.u_gate_root.u_icg]
set port_sinks [group_sinks [[$block findBTerm clk_rf] getNet] 1]
report_group ungated [lmap iterm $port_sinks {expr {[$iterm getInst] eq $root ? [continue] : $iterm}}] ""
set macros {}
foreach {gate name} {A u_clocking.u_gate_a.u_icg F u_clocking.u_gate_f.u_icg T u_clocking.u_gate_t.u_icg} {
  set inst [$block findInst $name]
  set registers {}
  foreach iterm [group_sinks [[$inst findITerm GCLK] getNet] 1] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  report_group $gate $registers ""
}
report_group macros $macros ""
set mem_gate [$block findInst u_record.u_mem_gate.u_icg]
if {$mem_gate eq "NULL"} {
  puts "clock report: clk_mem gate u_record.u_mem_gate.u_icg not found"
  exit 1
}
report_group clk_mem [group_sinks [[$mem_gate findITerm GCLK] getNet] 1] ""

# leaves and skew per domain
foreach clock {clk_rf clk_acq clk_dig clk_mem pclk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    puts "clock report: no registers on $clock"
    exit 1
  }
  set late {}
  set early {}
  foreach pin $sinks {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set latest [lindex $late end]
  # skew is taken between late arrivals, so the 5% derate's early and late split is not counted in it
  set skew [expr {$latest - [lindex $late 0]}]
  puts [format "%-8s %6d sinks  insertion %6.1f to %6.1f ps" $clock [llength $sinks] [lindex $early 0] $latest]
  if {$clock eq "clk_rf"} {
    judge "clk_rf insertion at the latest leaf" $latest 350
  }
  judge "$clock skew" $skew 80
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
