# usage: openroad -exit scripts/cell_share.tcl with DB in the environment
source flow/lib/libs.tcl
source flow/[expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "penpont_mkr"}]/setup.tcl

if {![file exists $::env(DB)]} {
  puts "cell share: $::env(DB) is missing"
  exit 1
}
foreach lef [design_lefs] {
  read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]

# logic cells only: fill, decap, taps and macros are not counted
set counted 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  set name [$master getName]
  if {[string match -nocase *FILLER* $name] || [string match -nocase *DECAP* $name] || [string match -nocase TAPCELL* $name]} {
    continue
  }
  incr counted
  set cell_area [expr {$cell_area + $width * $height}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set share [expr {100.0 * $slvt / $counted}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells %d, SLVT %d (%.1f%%, limit 35%%)" $counted $slvt $share]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" $cell_area $macro_area $core_area $utilization]
set failed [expr {$share > 35.0}]
puts "[expr {1 - $failed}] passed, $failed failed"
exit $failed
