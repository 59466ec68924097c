set block [ord::get_db_block]
set repair_buffer BUFx4_ASAP7_75t_L

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc buffer_loads {pins name} {
  global repair_buffer
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  if {[catch {insert_buffer -buffer_cell $repair_buffer -load_pins $pins -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name $name -net_name $name} message]} {
    puts "clock repair: no buffer $name, $message"
  }
}

proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# clock slew
# Leaf clusters that span 15 um or more, the ungated clk_rf net and the macro clock pins reach 100 to 150 ps of
# slew at SS against 60 ps at TT, mostly in the wire. A net over 10 um is split into groups of nearby loads behind a
# buffer of their own, and a shorter one gets a larger driver.
proc repair_clock_slew {} {
  set slew_limit 55.0
  set upsize {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  }
  set clock_sinks [get_pins -quiet {*/clk */rclk */wclk} -filter "direction==input"]
  foreach clock {clk_rf clk_acq clk_dig clk_mem pclk} {
    set clock_sinks [concat $clock_sinks [flop_clock_pins $clock]]
  }
  set split 0
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set slow_nets {}
    foreach pin $clock_sinks {
      if {[get_property $pin slew_max] > $slew_limit} {
        set net [get_nets -of_objects $pin]
        dict set slow_nets [get_full_name $net] $net
      }
    }
    dict for {name net} $slow_nets {
      set dbnet [sta::sta_to_db_net $net]
      set box [$dbnet getTermBBox]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {max([$box dx], [$box dy]) > 10000 && [llength $loads] >= 4} {
        set axis [expr {[$box dx] > [$box dy] ? 0 : 1}]
        set ordered [lsort -real -index 0 [lmap pin $loads {list [lindex [pin_location $pin] $axis] $pin}]]
        set group {}
        set start ""
        foreach entry $ordered {
          lassign $entry position pin
          if {$start ne "" && $position - $start > 12.0} {
            buffer_loads $group clock_slew_[incr split]
            set group {}
            set start ""
          }
          if {$start eq ""} {
            set start $position
          }
          lappend group $pin
        }
        buffer_loads $group clock_slew_[incr split]
      } elseif {[dict exists $upsize $master]} {
        replace_cell [get_cells -of_objects $driver] [dict get $upsize $master]
        incr resized
      } else {
        puts "clock repair: clock net $name over the slew limit, driver $master left as it is"
      }
    }
    puts "clock repair: round $round, [dict size $slow_nets] clock nets over $slew_limit ps, $split groups split off and $resized drivers resized so far"
    if {[dict size $slow_nets] == 0} {
      break
    }
  }
}

# port register arrivals
# Port budgets count from the mean clock arrival of each domain, so a port register must be clocked within 5% of the
# period of that mean. The clk_rf input registers sit in region A, early on the tree, and get a buffer in front of
# their clock pins until they come within the margin below.
proc align_port_registers {} {
  set port_margin 20.0
  set port_groups {
    clk_rf {rf_iq_valid rf_iq_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
      {rf_trig rf_trig_marker* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    clk_mem {rec_tready scan_in[4]} {rec_tvalid rec_tdata* rec_tlast scan_out[4]}
    clk_acq {acq_evt_valid acq_evt_time* scan_in[5]} {acq_evt_ready scan_out[5]}
    clk_dig {dig_evt_valid dig_evt_time* scan_in[6]} {dig_evt_ready scan_out[6]}
    pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]} {apb_prdata* apb_pready apb_pslverr scan_out[7]}
  }
  set delayed 0
  foreach {clock inputs outputs} $port_groups {
    set port_clock_pins {}
    set port_paths [concat \
      [lmap path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}] \
      [lmap path [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 100] {get_property $path startpoint}]]
    foreach pin $port_paths {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
      if {[llength $clock_pin] == 1} {
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
    for {set round 0} {$round < 4} {incr round} {
      set arrivals [lmap pin [flop_clock_pins $clock] {get_property $pin arrival_max_rise}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set early {}
      set latest 0.0
      foreach pin [dict values $port_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival - $mean)}]
        if {$mean - $arrival > $port_margin} {
          dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
      puts [format "clock repair: %s, %d port registers, mean %.1f ps, %d early by over %.0f ps, latest %.1f ps after the mean" \
        $clock [dict size $port_clock_pins] $mean [llength [concat {*}[dict values $early]]] $port_margin $latest]
      if {[dict size $early] == 0} {
        break
      }
      foreach pins [dict values $early] {
        buffer_loads $pins port_clock_[incr delayed]
      }
    }
  }
}
