source flow/lib/libs.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD)
set_thread_count $thread_count

proc read_libraries {} {
  # the kit's FF and SS views differ in a few arcs, and each macro view is read once per corner
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners ss ff
  foreach lib [stdcell_libs SS] {
    read_liberty -corner ss $lib
  }
  foreach lib [stdcell_libs FF] {
    read_liberty -corner ff $lib
  }
  foreach lib [macro_libs] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
}

proc read_physical {} {
  foreach lef [design_lefs] {
    read_lef $lef
  }
}

proc read_constraints {mode} {
  global sdc_func sdc_shift
  if {$mode eq "flow"} {
    set ::scan_en_free 1
    read_sdc $sdc_func
    unset ::scan_en_free
  } else {
    read_sdc [set sdc_$mode]
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # the platform's clock wire estimate is M2-like; the tree runs on M5
  set_wire_rc -clock -layer M5
}

proc dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_stage {db} {
  read_libraries
  read_db $db
  read_constraints flow
  set_parasitics
  dont_use
}

proc check_vt_share {} {
  global slvt_max_share
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILL* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "vt: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100 * $share}]]
  if {$share > $slvt_max_share} {
    error "SLVT share [format %.1f%% [expr {100 * $share}]] is over [expr {100 * $slvt_max_share}]%"
  }
}
