source flow/lib/load.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_libraries
read_db $out/$stage.odb
if {$stage ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
read_constraints $mode
if {$mode eq "shift"} {
  # OpenSTA passes no edge through an ICG whose SE is held at 1 and would leave the registers behind the gates untimed.
  # test_mode reaches only the gates' SE pins, so this report holds it at 0 and the gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
}
set_parasitics
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  return "[sta::redirect_string_end][expr {$failed ? $message : ""}]"
}

# constraint checks
set problems {}
set excepted {}
foreach line [split [capture {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}] "\n"] {
  set name [string trim $line]
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line] || $name eq ""} {
    continue
  }
  # an endpoint that only false paths reach has no path at all, even an unconstrained one
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins [string map {[ \\[ ] \\]} $name]]}]
  if {[string match "No paths*" [string trim [capture [list report_checks -unconstrained -to $object -format end]]]]} {
    lappend excepted $name
  } else {
    lappend problems $line
  }
}
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}

# slack by path group, setup at SS and hold at both corners
set slacks {}
set groups {}
foreach {side scene} {max {-scenes ss} min {}} {
  set group ""
  foreach line [split [capture [list report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end {*}$scene]] "\n"] {
    if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} {
      continue
    }
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      dict lappend slacks $group,$side $slack
      dict set groups $group 1
    }
  }
}
set report [open $out/$stage.$mode.rpt w]
puts $report "$stage, $mode mode, setup at SS, hold at SS and FF, ps\n"
puts $report [format "%-14s %10s %12s %9s %10s %12s %9s" group "setup WNS" "setup TNS" violators "hold WNS" "hold TNS" violators]
foreach group [lsort [dict keys $groups]] {
  set row [list $group]
  foreach side {max min} {
    set values [expr {[dict exists $slacks $group,$side] ? [dict get $slacks $group,$side] : {}}]
    set negative [lmap value $values {expr {$value < 0 ? $value : [continue]}}]
    lappend row [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}] \
      [format %.1f [tcl::mathop::+ 0.0 {*}$negative]] [llength $negative]
  }
  puts $report [format "%-14s %10s %12s %9s %10s %12s %9s" {*}$row]
}
puts $report ""

# worst paths
puts $report [capture {report_checks -path_delay max -group_path_count 1 -scenes ss -fields {slew cap fanout} -digits 1}]
puts $report [capture {report_checks -path_delay min -group_path_count 1 -digits 1}]
puts $report "unconstrained endpoints that only false paths reach: [llength $excepted]"
puts $report "other check_setup findings:\n[join $problems \n]"
puts $report "unpowered supply pins: $unpowered"
close $report

if {[llength $problems]} {
  error "check_setup in $mode: [join $problems {, }]"
}
if {$unpowered} {
  error "$unpowered supply pins are unconnected"
}
