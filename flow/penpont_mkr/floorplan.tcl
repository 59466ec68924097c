proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no $master instance matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# rows under a blockage are split, so that tapcell puts no endcap there
proc cut_rows_at {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spans [list [$box xMin] [expr {[$box xMin] + (($x0 - [$box xMin]) / $width) * $width}] \
      [expr {[$box xMin] + (($x1 - [$box xMin] + $width - 1) / $width) * $width}] [$box xMax]]
    odb::dbRow_destroy $row
    set part 0
    foreach {from to} $spans {
      if {$to - $from >= 10 * $width} {
        odb::dbRow_create $block ${name}_[incr part] $site $from [$box yMin] $orient HORIZONTAL [expr {($to - $from) / $width}] $width
      }
    }
  }
}

proc put_macro {name x y orientation} {
  global core_x0 core_y0
  place_macro -macro_name $name -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# west edge, pins east
set overlap [find_macros fakeregfile_128x64 *u_input*]
set window [find_macros fakeram7_256x32 *]
lassign [macro_size $overlap] overlap_width overlap_height
lassign [macro_size $window] window_width window_height
put_macro $overlap 0 [expr {$core_height - $overlap_height}] MY
put_macro $window 0 0 MY

# south edge, delay lines in pipeline order
set delay128 [lsearch -inline -not [find_macros fakeregfile_128x64 *] $overlap]
set delay64 [find_macros fakeregfile_64x64 *]
set delay32 [find_macros fakeregfile_32x46 *]
put_macro $delay128 [expr {0.20 * $core_width}] 0 MY
put_macro $delay64 [expr {0.34 * $core_width}] 0 MY
put_macro $delay32 [expr {0.46 * $core_width}] 0 MY
set south_pins_x0 [expr {0.46 * $core_width + [lindex [macro_size $delay32] 0] + 4 * $macro_halo}]

# north edge, twiddle tables above the first two multipliers
lassign [find_macros fakeram7_64x28 *] twiddle0 twiddle1
lassign [macro_size $twiddle0] twiddle_width twiddle_height
put_macro $twiddle0 [expr {0.32 * $core_width}] [expr {$core_height - $twiddle_height}] R0
put_macro $twiddle1 [expr {0.45 * $core_width}] [expr {$core_height - $twiddle_height}] R0
set north_pins_x0 [expr {0.45 * $core_width + $twiddle_width + 4 * $macro_halo}]

# east edge, record banks in two pairs facing their channel
lassign [find_macros fakeram_256x64 *] bank0 bank1 bank2 bank3
lassign [macro_size $bank0] bank_width bank_height
set bank_west [expr {$core_width - 2 * $bank_width - $macro_channel}]
put_macro $bank0 $bank_west [expr {$core_height - $bank_height}] MY
put_macro $bank1 [expr {$core_width - $bank_width}] [expr {$core_height - $bank_height}] R0
put_macro $bank2 $bank_west 0 MY
put_macro $bank3 [expr {$core_width - $bank_width}] 0 R0
set east_pins_x1 [expr {$bank_west - 4 * $macro_halo}]

# narrow gaps between macros or to the core edge get no rows, so no cell is stranded where routing starves
set narrow [expr {(2 * $macro_halo + 6.0) * $dbu}]
set boxes [list $core]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach a [lrange $boxes 1 end] {
  foreach b $boxes {
    if {$a eq $b} {
      continue
    }
    set inner [expr {$b eq $core}]
    foreach {low high lo_a hi_a lo_b hi_b} {xMin xMax yMin yMax yMin yMax yMin yMax xMin xMax xMin xMax} {
      set overlap_low [expr {max([$a $lo_a], [$b $lo_b])}]
      set overlap_high [expr {min([$a $hi_a], [$b $hi_b])}]
      if {$overlap_high <= $overlap_low} {
        continue
      }
      if {$inner} {
        set gaps [list [$b $low] [$a $low] [$a $high] [$b $high]]
      } else {
        set gaps [list [$a $high] [$b $low]]
      }
      foreach {from to} $gaps {
        if {$to - $from > 0 && $to - $from < $narrow} {
          if {$low eq "xMin"} {
            set region [list $from $overlap_low $to $overlap_high]
          } else {
            set region [list $overlap_low $from $overlap_high $to]
          }
          create_blockage -region [lmap value $region {expr {double($value) / $dbu}}]
          cut_rows_at {*}$region
        }
      }
    }
  }
}

# pins
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set middle_y [expr {$core_y0 + $core_height / 2}]
set west_low [expr {$core_y0 + $window_height + 2 * $macro_halo}]
set west_high [expr {$core_y0 + $core_height - $overlap_height - 2 * $macro_halo}]
set east_low [expr {$core_y0 + $bank_height + 2 * $macro_halo}]
set east_high [expr {$core_y0 + $core_height - $bank_height - 2 * $macro_halo}]
set north_low [expr {$core_x0 + $north_pins_x0}]
set north_high [expr {$core_x0 + $east_pins_x1}]
set south_low [expr {$core_x0 + $south_pins_x0}]
set south_high [expr {$core_x0 + $east_pins_x1}]

place_pin -pin_name clk_rf -layer M4 -location [list 0 $middle_y] -pin_size {0.24 0.024} -force_to_die_boundary
place_pin -pin_name clk_mem -layer M4 -location [list $die_width $middle_y] -pin_size {0.24 0.024} -force_to_die_boundary
place_pin -pin_name pclk -layer M5 -location [list [expr {($south_low + $south_high) / 2}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name clk_acq -layer M5 -location [list [expr {$north_low + 0.25 * ($north_high - $north_low)}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name clk_dig -layer M5 -location [list [expr {$north_low + 0.75 * ($north_high - $north_low)}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary

set_io_pin_constraint -pin_names {rst_rf_n rf_iq_valid rf_iq_data*} -region left:$west_low-$west_high
set_io_pin_constraint -pin_names {rst_mem_n rec_*} -region right:$east_low-$east_high
set_io_pin_constraint -pin_names {rst_acq_n acq_evt_* rf_trig*} -region top:$north_low-[expr {($north_low + $north_high) / 2}]
set_io_pin_constraint -pin_names {rst_dig_n dig_evt_*} -region top:[expr {($north_low + $north_high) / 2}]-$north_high
set_io_pin_constraint -pin_names {rst_apb_n apb_* scan_* test_mode} -region bottom:$south_low-$south_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
