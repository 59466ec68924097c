# usage: openroad -exit scripts/power_ratio.tcl with NETLIST, SPEF, VCD and SCOPE in the environment
source flow/lib/libs.tcl
source flow/[expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "penpont_mkr"}]/setup.tcl
set_thread_count 1

foreach needed [list $::env(NETLIST) $::env(SPEF) $::env(VCD)] {
  if {![file exists $needed]} {
    puts "power: $needed is missing"
    exit 1
  }
}

# typical corner
foreach lef [design_lefs] {
  read_lef $lef
}
foreach lib [concat [stdcell_libs TT] [macro_libs]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# activity of the window
read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable annotation {
  report_activity_annotation
}
puts $annotation
set annotated 0
set pins 0
foreach line [split $annotation "\n"] {
  if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
    incr pins [lindex $line 1]
    if {[lindex $line 0] eq "vcd"} {
      incr annotated [lindex $line 1]
    }
  }
}

# every cell needs a Liberty view
# An instance without one, a memory left as a black box for instance, adds nothing to design_power, so its power
# would read as zero. Stop instead.
set macros 0
set unmodelled {}
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unmodelled [get_full_name $inst]
  } elseif {$master in $macro_masters} {
    incr macros
  }
}
if {[llength $unmodelled] > 0} {
  puts "power: [llength $unmodelled] instances have no Liberty view, first [lindex $unmodelled 0]"
  exit 1
}
if {$macros == 0} {
  puts "power: no memory macro in $::env(NETLIST)"
  exit 1
}

# design_power gives total, sequential, combinational, clock, macro and pad, each as internal, switching,
# leakage and total
set power [sta::design_power [sta::cmd_scene]]
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
puts [format "POWER stdcell_mw %.4f macro_mw %.4f block_mw %.4f clock_mw %.4f annotated_pins %d pins %d macros %d" \
  [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}] [expr {1e3 * ($total - $pad)}] \
  [expr {1e3 * [lindex $power 15]}] $annotated $pins $macros]
report_power
