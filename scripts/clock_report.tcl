# usage: openroad -exit scripts/clock_report.tcl with DB, CORNER (ss, tt or ff) and optional SPEF in the environment
source flow/lib/libs.tcl
source flow/penpont_mkr/setup.tcl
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
  source $platform/setRC.tcl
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

puts "clock report, corner $corner, parasitics $parasitics, database $db"

# regional gates
foreach {gate name} {root u_clocking.u_gate_root.u_icg A u_clocking.u_gate_a.u_icg F u_clocking.u_gate_f.u_icg T u_clocking.u_gate_t.u_icg} {
  set pin [get_pins $name/CLK]
  if {[llength $pin] != 1} {
    puts "clock report: gate $gate ($name) not found"
    exit 1
  }
  judge "clk_rf insertion at gate $gate" [get_property $pin arrival_max_rise] 120
}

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
