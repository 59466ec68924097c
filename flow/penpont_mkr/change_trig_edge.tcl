# new registers beside their release 1.0 neighbours
proc anchor_of {name} {
  foreach {pattern anchor} {
    {^u_regs\.stage_trig_edge\[(\d)\]}   {u_regs.stage_trig_en[%s]$_SDFFE_PP0P_}
    {^cfg_trig_edge\[(\d)\]}             {cfg_trig_en[%s]$_SDFFE_PP0P_}
    {^u_trace\.shadow_trig_edge\[(\d)\]} {u_trace.shadow_trig_en[%s]$_SDFFE_PP0P_}
    {^u_trace\.over_last\[(\d)\]}        {res_flags[%s]$_SDFFE_PP0P_}
    {^u_trace\.(tag_seen|frame_first)} {u_trace.decide$_SDFF_PP0_}
  } {
    if {[regexp $pattern $name -> index]} {
      return [format $anchor $index]
    }
  }
  error "change: no anchor for $name"
}

source $out/cones.tcl
set mapped [import_cones anchor_of]

proc new_qn {name} {
  global cone_targets mapped
  foreach target $cone_targets {
    if {[lindex $target 0] eq $name} {
      return [dict get $mapped [lindex $target 4]]
    }
  }
  error "change: $name is not a new register"
}

proc gate {master name place pins} {
  set inst [new_cell ${master}_ASAP7_75t_R eco_$name $place]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  return $inst
}

# the register keeps its driver, which now feeds the new gate in front of it
proc insert_before {register master name pins input} {
  set flop [instance $register]
  set old [pin_net $flop D]
  detach $flop D
  set output [new_net eco_${name}_out]
  gate $master $name [centre $flop] [concat $pins [list $input $old Y $output]]
  attach $flop D $output
}

# flags: the edge term clears a flag at the frame end
# t_n is low at a decided frame that is not the first of its stream
set decide [instance {u_trace.decide$_SDFF_PP0_}]
set here [centre $decide]
set first [new_net eco_frame_first_net]
gate INVx1 frame_first_inv $here [list A [new_qn {u_trace.frame_first$_SDFFE_PP0P_}] Y $first]
set edge_off [new_net eco_edge_off_net]
gate OR2x2 edge_off $here [list A [nearest_copy [pin_net $decide QN] $here] B $first Y $edge_off]
for {set point 0} {$point < 5} {incr point} {
  insert_before "res_flags\[$point\]\$_SDFFE_PP0P_" OA31x2 flag_edge_$point \
    [list A1 [new_qn "u_trace.shadow_trig_edge\[$point\]\$_SDFFE_PP0P_"] \
          A2 [new_qn "u_trace.over_last\[$point\]\$_SDFFE_PP0P_"] A3 $edge_off] B1
}

# CFG_TRIG_EN bits 9:5 are read back by the copied input cones of apb_prdata[9:5] (trig_edge_import.txt)
