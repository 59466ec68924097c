source flow/lib/load.tcl
read_libraries
read_physical
read_verilog $out/1_synth.v
link_design $design

# core size from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_target * $core_aspect)}]
if {[info exists core_rows_nearest] && $core_rows_nearest} {
  # the row count whose core comes nearest the utilization, of the two around the exact height
  set rows [expr {int($core_height / $row_height)}]
  set best ""
  foreach count [list $rows [expr {$rows + 1}]] {
    set height [expr {$count * $row_height}]
    set width [expr {round($height / $core_aspect / $site_width) * $site_width}]
    set error [expr {abs(($cell_area + $macro_area) / ($height * $width) - $core_utilization)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $height]
    }
  }
  set core_height [lindex $best 1]
} else {
  set core_height [expr {round($core_height / $row_height / 8) * 8 * $row_height}]
}
set core_width [expr {$core_height / $core_aspect}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# the margins keep the die at the core's aspect
set margin_y $core_margin
set margin_x [expr {round($core_margin / $core_aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros and pins
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
source flow/$::env(DESIGN)/floorplan.tcl

# keep-outs and taps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/lib/pdn.tcl
source flow/lib/scan.tcl
swap_scan_flops

# planned clock gates
source flow/$::env(DESIGN)/clock.tcl
place_rf_gates

write_db $out/2_floorplan.odb
