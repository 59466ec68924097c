# usage: DB=... [SPEF=...] [PERIOD_PS=...] [SCALE=...] openroad -no_splash -exit scripts/ir_estimate.tcl
source flow/lib/libs.tcl
source flow/[expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "penpont_mkr"}]/setup.tcl
set_thread_count 3

set db $::env(DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach needed [concat $db $spef] {
  if {![file exists $needed]} {
    puts "ir estimate: $needed is missing"
    exit 1
  }
}

# typical corner
foreach lib [concat [stdcell_libs TT] [macro_libs]] {
  read_liberty $lib
}
read_db $db
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
read_sdc $sdc_func
if {[info exists ::env(PERIOD_PS)]} {
  create_clock -name clk_rf -period $::env(PERIOD_PS) [get_ports clk_rf]
  set_propagated_clock [get_clocks clk_rf]
}

if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# vectorless activity
# Activities count transitions per period of the fastest clock, clk_rf. At these values the cells of release 1.0's
# final database draw the workload's cell power.
set input_activity 0.1
set register_activity 0.04
set_power_activity -input -activity $input_activity
set_power_activity -pins [all_registers -output_pins] -activity $register_activity

set power [sta::design_power [sta::cmd_scene]]
set macro_mw [expr {1e3 * [lindex $power 19]}]
set cell_mw [expr {1e3 * [lindex $power 3] - $macro_mw}]
puts [format "power: cells %.2f mW (sequential %.2f, combinational %.2f, clock %.2f), macros %.2f mW from Liberty" \
  $cell_mw [expr {1e3 * [lindex $power 7]}] [expr {1e3 * [lindex $power 11]}] [expr {1e3 * [lindex $power 15]}] $macro_mw]

# memory macros and scaling
# The vectorless activity opens the clock gates of the FFT, input and window memories on about a quarter of the
# clk_rf cycles, so these memories draw two thirds of their Liberty power in the workload. The default scale on all
# Liberty power brings release 1.0's final database to the drop of its sign-off (run r12, 2.61% on VSS).
# With Liberty loaded, analyze_power_grid adds the power set by set_pdnsim_inst_power to the instance's own
# instead of replacing it, so each macro is given only its 3 mW and a scaled instance only the difference.
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.43}]
set macro_extra_w 3e-3
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set extra_w 0.0
  if {[[$inst getMaster] isBlock]} {
    set extra_w $macro_extra_w
    incr macros
  }
  if {$scale != 1.0} {
    set own_w [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set extra_w [expr {$extra_w + ($scale - 1.0) * $own_w}]
  }
  if {$extra_w != 0.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $extra_w
  }
}
if {$macros == 0} {
  puts "ir estimate: no memory macro in $db"
  exit 1
}
puts [format "power: %d macros at %.1f mW each over Liberty, Liberty power scaled by %.3f" $macros \
  [expr {1e3 * $macro_extra_w}] $scale]

# static drop, fed at the M7 pins
set supply_v 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach {net rail_v} [list VDD $supply_v VSS 0.0] {
  set channel [file tempfile voltage_file ir_estimate_$net.csv]
  close $channel
  if {[catch {analyze_power_grid -net $net -voltage_file $voltage_file} message]} {
    puts "ir estimate: $net: analysis failed: $message"
    file delete $voltage_file
    set failed 1
    continue
  }

  # worst terminal in the voltage file
  set nodes 0
  set unparsed 0
  set worst_v -1.0
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      incr unparsed
      continue
    }
    incr nodes
    set drop_v [expr {abs($volts - $rail_v)}]
    if {$drop_v > $worst_v} {
      set worst_v $drop_v
      set worst_at "$inst ($x, $y)"
    }
  }
  close $channel
  file delete $voltage_file
  if {$nodes == 0 || $unparsed > 0 || $worst_v <= 0.0} {
    puts "ir estimate: $net: no result ($nodes terminals read, $unparsed lines not understood)"
    set failed 1
    continue
  }
  puts [format "ir estimate: %s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $net [expr {1e3 * $worst_v}] \
    [expr {100.0 * $worst_v / $supply_v}] $supply_v $worst_at]
}
exit $failed
