# Release 1.6's ECO stage: the wide derivative's (flow/penpont_mkr_wide/eco.tcl, which runs the common stage
# flow/lib/eco.tcl first), with the common stage's setup step made here.
#
# Release 1.6's routed database has setup paths under the margin after extraction, where releases 1.3 to 1.5 had
# none, and the common stage's 'repair_timing -setup -sequence vt_swap -match_cell_footprint' stopped with signal 11
# at its first swap (grt::GlobalRouter::addDirtyNet, called from dbInst::swapMaster through the global router's
# database callback; run j01). The released ECO files stay as they are, so this file gives the common stage's call
# a procedure of its own: on each path under the setup margin, the logic cell with the largest delay that is not
# yet SLVT goes one flavour faster by replace_cell, as the common stage's slew and hold steps already change cells
# on this database. Footprint and pins stay, so the routing stays valid. Rounds go on until no path is under the
# margin or no cell is left to swap.
proc repair_timing {args} {
  global setup_margin
  if {[lsort $args] ne [lsort [list -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint]]} {
    error "eco: repair_timing $args is not the common stage's setup step"
  }
  set faster {R L SL}
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set chosen {}
    foreach path $paths {
      set best {}
      set best_delay -1.0
      set previous {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {} && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set cell [get_cells -of_objects $pin]
          set master [[sta::sta_to_db_inst $cell] getMaster]
          set position [lsearch $faster [flavour $cell]]
          set delay [expr {$arrival - $previous}]
          if {![$master isSequential] && ![string match ICG* [$master getName]] && $position >= 0
              && $position < [llength $faster] - 1 && $delay > $best_delay} {
            set best [list $cell [lindex $faster [expr {$position + 1}]]]
            set best_delay $delay
          }
        }
        set previous $arrival
      }
      if {$best ne {}} {
        dict set chosen [get_full_name [lindex $best 0]] $best
      }
    }
    set swapped 0
    foreach choice [dict values $chosen] {
      incr swapped [swap_flavour {*}$choice]
    }
    puts "eco: setup round $round, [llength $paths] paths under $setup_margin ps, $swapped cells one flavour faster"
    if {$swapped == 0} {
      break
    }
  }
}

source flow/penpont_mkr_wide/eco.tcl
