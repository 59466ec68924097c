# failing setup endpoints of one mode at SS, sorted by class of path
# DB: database; SDC: constraints; SPEF: parasitics, else placement estimates; OUT: report
source flow/lib/libs.tcl
source flow/penpont_mkr/setup.tcl
suppress_message STA 1212
suppress_message STA 1140
set ::env(SIGNOFF_ROLE) slow
foreach lib [concat [stdcell_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built [expr {[info exists ::env(SPEF)] || [info exists ::env(PROPAGATED)]}]
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# first rule that matches the start or end point names the class
set classes {
  ports             {port}
  {clock gate enables} {gate}
  {memory outputs}  {from_macro}
  {memory inputs}   {to_macro}
  {FFT delay-line read and rewrite} {*u_fft.u_delay* *u_fft.delay* *u_fft.g_stage*}
  {FFT twiddle multipliers} {*u_fft.u_multiplier* *u_fft.product* *u_fft.twiddle* *u_fft.table*}
  {FFT butterflies} {*u_fft.*}
  {trace magnitude and dB} {*u_trace.u_level*}
  {trace phase} {*u_trace.u_cordic*}
  {trace peak and markers} {*u_trace.*}
  {window} {*u_window.* *u_input.*}
  {alignment} {*u_align.*}
  {record} {*u_record.*}
  {registers and bridge} {*u_regs.*}
}

proc path_class {path} {
  global classes
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set names {}
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} {
      return ports
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend names [$inst getName] [[$inst getMaster] getName]
  }
  lassign $names start_name start_master end_name end_master
  if {[string match ICG* $end_master]} {
    return "clock gate enables"
  }
  if {[string match fake* $start_master]} {
    return "memory outputs"
  }
  if {[string match fake* $end_master]} {
    return "memory inputs"
  }
  foreach {class patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern $end_name] || [string match $pattern $start_name]} {
        return $class
      }
    }
  }
  return other
}

set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set counts {}
set worst {}
set total {}
set example {}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  dict incr counts $class
  dict set total $class [expr {[dict exists $total $class] ? [dict get $total $class] + $slack : $slack}]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

set report [open $::env(OUT) w]
puts $report [format "%-34s %9s %10s %12s  %s" class endpoints "worst ps" "total ps" "worst path"]
foreach class [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $counts]] {
  puts $report [format "%-34s %9d %10.1f %12.1f  %s" $class [dict get $counts $class] [dict get $worst $class] \
    [dict get $total $class] [dict get $example $class]]
}
puts $report [format "%-34s %9d" "all failing endpoints" [llength $paths]]
close $report
