source scripts/pin_order.tcl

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

# place_macro puts a macro's origin on the M4 track pitch, counted from the die's origin. Release 1.0's core height is
# a whole number of eight-row groups, which keeps its north edge on that grid, while this core's row count does not,
# so a macro's place is rounded down to the grid and a north macro stands inside the core by less than one pitch.
proc put_macro {name x y orientation} {
  global core_x0 core_y0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set y [expr {(int(round(($core_y0 + $y) * $dbu)) / $pitch) * $pitch}]
  place_macro -macro_name $name -location [list [expr {$core_x0 + $x}] [expr {double($y) / $dbu}]] -orientation $orientation
  set inst [$block findInst $name]
  if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax] || [[$inst getBBox] yMin] < [[$block getCoreArea] yMin]} {
    error "$name placed outside the core rows"
  }
  $inst setPlacementStatus FIRM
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

# west edge, pins east
set overlap [find_macros fakeregfile_128x64 *u_input*]
set window [find_macros fakeram7_256x32 *]
lassign [macro_size $overlap] overlap_width overlap_height
lassign [macro_size $window] window_width window_height
put_macro $overlap 0 [expr {$core_height - $overlap_height}] MY
put_macro $window 0 0 MY

# east edge, record banks in two pairs facing their channel
lassign [find_macros fakeram_256x64 *] bank0 bank1 bank2 bank3
lassign [macro_size $bank0] bank_width bank_height
set bank_west [expr {$core_width - 2 * $bank_width - $macro_channel}]
put_macro $bank0 $bank_west [expr {$core_height - $bank_height}] MY
put_macro $bank1 [expr {$core_width - $bank_width}] [expr {$core_height - $bank_height}] R0
put_macro $bank2 $bank_west 0 MY
put_macro $bank3 [expr {$core_width - $bank_width}] 0 R0

# The logic lies between the west macro column and the record banks, in data flow order: input and window, the
# FFT, then trace, alignment and records. Each FFT macro keeps the share of that span at which it stood in release
# 1.0, so the delay lines and twiddle tables spread with the longer butterfly rows and stay beside their stages.
set span_x0 [expr {max($overlap_width, $window_width)}]
set span [expr {$bank_west - $span_x0}]

# The FFT macros are 6 to 15 um wide against the 21.6 um pitch of the M7 supply straps, so a macro can stand between
# two pairs and then draws its current along one M6 strap from the nearest M7 via. At the trial tree stage twiddle
# table 0 stood so and dropped 4.4% on VSS against 2.6% in release 1.0, and once the tables moved, the delay lines
# 64 and 32 took the worst drop (2.71% on VDD). Each FFT macro's centre therefore goes to the M7 pair nearest its
# share of the span, at most half a pitch away. pdngen puts the first strap's centre at the M7 offset of 1.0 um and
# its partner 1.088 um further east.
set m7_pair_offset [expr {1.0 + (0.544 + 0.544) / 2}]
proc span_x {share name} {
  global span_x0 span m7_pair_offset pdn_m7_pitch
  set width [lindex [macro_size $name] 0]
  set centre [expr {$span_x0 + $share * $span + $width / 2}]
  set pair [expr {round(($centre - $m7_pair_offset) / $pdn_m7_pitch)}]
  return [expr {$m7_pair_offset + $pair * $pdn_m7_pitch - $width / 2}]
}

# south edge, delay lines in pipeline order
set delay128 [lsearch -inline -not [find_macros fakeregfile_128x64 *] $overlap]
set delay64 [find_macros fakeregfile_64x64 *]
set delay32 [find_macros fakeregfile_32x46 *]
set delay_x {}
foreach {name share} [list $delay128 0.23 $delay64 0.44 $delay32 0.62] {
  lappend delay_x [span_x $share $name]
  put_macro $name [lindex $delay_x end] 0 MY
}
set south_pins_x0 [expr {[lindex $delay_x end] + [lindex [macro_size $delay32] 0] + 4 * $macro_halo}]

# north edge, twiddle tables above the first two multipliers
lassign [find_macros fakeram7_64x28 *] twiddle0 twiddle1
lassign [macro_size $twiddle0] twiddle_width twiddle_height
set twiddle_x [list [span_x 0.41 $twiddle0] [span_x 0.61 $twiddle1]]
put_macro $twiddle0 [lindex $twiddle_x 0] [expr {$core_height - $twiddle_height}] R0
put_macro $twiddle1 [lindex $twiddle_x 1] [expr {$core_height - $twiddle_height}] R0
set north_pins_x0 [expr {[lindex $twiddle_x 1] + $twiddle_width + 4 * $macro_halo}]

# The twiddle tables are 6 um tall, less than the M6 strap pitch, so the core height decides whether a strap crosses
# them. At 107 um none did, and their supply pins were left unconnected (PSM-0069). The pitch is shortened so that
# a strap runs across the middle of the north band.
set band_centre [expr {$core_height - $twiddle_height / 2}]
set m6_offset 0.513
set m6_straps [expr {int(ceil(($band_centre - $m6_offset) / $pdn_m6_pitch))}]
set pdn_m6_pitch [expr {round(($band_centre - $m6_offset) / $m6_straps * 250) / 250.0}]
puts [format "floorplan: M6 strap pitch %.3f um, strap %d at %.3f um across the twiddle band" $pdn_m6_pitch $m6_straps \
  [expr {$m6_offset + $m6_straps * $pdn_m6_pitch}]]
set east_pins_x1 [expr {$bank_west - 4 * $macro_halo}]
puts [format "floorplan: logic span %.2f um from x %.2f, delay lines at %.2f %.2f %.2f, twiddle tables at %.2f %.2f" \
  $span $span_x0 {*}$delay_x {*}$twiddle_x]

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

# pin windows
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set middle_y [expr {$core_y0 + $core_height / 2}]
set windows [dict create \
  west [list [expr {$core_y0 + $window_height + 2 * $macro_halo}] [expr {$core_y0 + $core_height - $overlap_height - 2 * $macro_halo}]] \
  east [list [expr {$core_y0 + $bank_height + 2 * $macro_halo}] [expr {$core_y0 + $core_height - $bank_height - 2 * $macro_halo}]] \
  north [list [expr {$core_x0 + $north_pins_x0}] [expr {$core_x0 + $east_pins_x1}]] \
  south [list [expr {$core_x0 + $south_pins_x0}] [expr {$core_x0 + $east_pins_x1}]]]

# clock pins at fixed places: clk_rf and clk_mem on the centre line, the others inside their windows
lassign [dict get $windows north] north_low north_high
lassign [dict get $windows south] south_low south_high
set fixed [dict create \
  clk_rf [expr {$middle_y}] \
  clk_mem [expr {$middle_y}] \
  pclk [expr {($south_low + $south_high) / 2}] \
  clk_acq [expr {$north_low + 0.25 * ($north_high - $north_low)}] \
  clk_dig [expr {$north_low + 0.75 * ($north_high - $north_low)}]]

# The neighbours keep their sides, so every side keeps release 1.0's pin order, read from its committed table. The
# pins between two fixed clock pins, or between one and a window's end, are spread evenly over that stretch.
proc put_pin {name side position size} {
  global die_width die_height
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set location [dict get [dict create \
    west [list 0 $position] east [list $die_width $position] \
    south [list $position 0] north [list $position $die_height]] $side]
  set shape [expr {$side in {west east} ? [list $size 0.024] : [list 0.024 $size]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $shape -force_to_die_boundary
}
set pin_order [read_pin_order tests/pin_order/penpont_mkr.txt]
set pins_placed 0
dict for {side names} $pin_order {
  if {![dict exists $windows $side]} {
    error "the pin order table puts [join $names {, }] on no die side"
  }
  lassign [dict get $windows $side] low high
  set stops [list [list -1 $low]]
  foreach name $names {
    if {[dict exists $fixed $name]} {
      lappend stops [list [lsearch -exact $names $name] [dict get $fixed $name]]
    }
  }
  lappend stops [list [llength $names] $high]
  foreach from [lrange $stops 0 end-1] to [lrange $stops 1 end] {
    lassign $from first start
    lassign $to last end
    if {$end <= $start} {
      error "$side pins [lindex $names $first] to [lindex $names $last] have no room between $start and $end um"
    }
    set count [expr {$last - $first - 1}]
    set pitch [expr {($end - $start) / ($count + 1)}]
    for {set index 1} {$index <= $count} {incr index} {
      put_pin [lindex $names [expr {$first + $index}]] $side [expr {$start + $index * $pitch}] 0.084
      incr pins_placed
    }
    if {$last < [llength $names]} {
      put_pin [lindex $names $last] $side $end 0.24
      incr pins_placed
    }
  }
  puts [format "floorplan: %s side, %d pins in %.2f um from %.2f um" $side [llength $names] [expr {$high - $low}] $low]
}
set signal_pins [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
if {$pins_placed != $signal_pins} {
  error "the pin order table places $pins_placed of $signal_pins signal pins"
}
