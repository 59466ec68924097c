# worst setup slack at SS of the paths between units and to the far pins; a class with no path fails
# usage: DB=... [SPEF=...] [DESIGN=...] openroad -no_splash -exit scripts/cross_paths.tcl
source flow/lib/libs.tcl
source flow/[expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "penpont_mkr"}]/setup.tcl
set_thread_count 3
suppress_message STA 1212
suppress_message STA 1140
set ::env(SIGNOFF_ROLE) slow

if {![file exists $::env(DB)]} {
  puts "cross paths: $::env(DB) is missing"
  exit 1
}
foreach lib [concat [stdcell_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set tree [expr {[llength [lmap inst [$block getInsts] {expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}}]] > 0}]
set ::clock_tree_built $tree
read_sdc $sdc_func
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "cross paths, SS, parasitics $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}], database $::env(DB)"

# registers or macros whose names start with one of the prefixes; a unit's output registers carry the names of
# the top level's nets (f_re for the FFT's output)
proc cells_of {prefixes kind} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {$kind eq "macro" ? ![$master isBlock] : ![$master isSequential]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} {
        lappend cells [get_cells [$inst getName]]
        break
      }
    }
  }
  return $cells
}
proc registers_of {args} {
  return [cells_of $args register]
}

set classes [list \
  "FFT output to trace" [list -from [registers_of f_re f_im f_valid f_first f_last f_tag] -to [registers_of u_trace.]] \
  "trace to RF trigger pins" [list -to [get_ports rf_trig*]] \
  "I/Q pins to first register" [list -from [get_ports rf_iq_*]] \
  "input unit to overlap buffer" [list -from [registers_of u_input.] -to [cells_of u_input. macro]] \
  "record stream pins" [list -to [get_ports rec_*]] \
  "record ready pin" [list -from [get_ports rec_tready]] \
  "trace results to records" [list -from [registers_of res_] -to [registers_of u_record. rec_]]]

set failed 0
foreach {name arguments} $classes {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-30s no path" $name]
    incr failed
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-30s slack %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$failed} {
  exit 1
}
