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
  # OpenSTA passes no edge through an ICG whose SE is held at 1, so this report frees test_mode to time the registers behind the gates
  unset_case_analysis [get_ports test_mode]
}
set_parasitics
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}

proc capture {command} {
  sta::redirect_string_begin
  catch {uplevel 1 $command} message
  return "[sta::redirect_string_end]$message"
}

# constraint checks
set problems [string trim [capture {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]]
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}

# slack by clock
set report [open $out/$stage.$mode.rpt w]
puts $report "$stage, $mode mode, SS setup and SS/FF hold\n"
puts $report [format "%-12s %10s %12s %10s %12s %9s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS" violators]
set groups [lsort [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous}]]
foreach group $groups {
  set row [list $group]
  set violators 0
  foreach {side corner} {max ss min {}} {
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set text [capture [list report_checks -path_delay $side -path_group $group -group_path_count 100000 -endpoint_path_count 1 -format end {*}$scene]]
    set worst ""
    set total 0.0
    foreach line [split $text "\n"] {
      if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr violators
        }
      }
    }
    lappend row [expr {$worst eq "" ? "-" : $worst}] [format %.1f $total]
  }
  puts $report [format "%-12s %10s %12s %10s %12s %9d" {*}$row $violators]
}
puts $report ""

# worst paths
foreach group $groups {
  puts $report [capture [list report_checks -path_delay max -path_group $group -scenes ss -fields {slew cap fanout} -digits 1]]
}
foreach group $groups {
  puts $report [capture [list report_checks -path_delay min -path_group $group -digits 1]]
}
puts $report "check_setup:\n$problems"
puts $report "unpowered supply pins: $unpowered"
close $report

if {$problems ne ""} {
  error "check_setup in $mode: $problems"
}
if {$unpowered} {
  error "$unpowered supply pins are unconnected"
}
