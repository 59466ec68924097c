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

# The read-back term below takes the APB state IDLE from the first flip-flop of the one-hot code that synthesis
# gives the state machine, so the patched netlist must keep that code.
set log [read [open $out/1_synth.log]]
if {![regexp {Recoding FSM `\$fsm\$\\u_regs\.apb_state[^\n]*\n[^\n]*one-hot[^\n]*\n\s*00 -> ---1\n} $log]} {
  error "change: the APB state machine is no longer coded one-hot with IDLE in bit 0"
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

# read-back of CFG_TRIG_EN bits 9:5 in an IDLE cycle that selects word 9 outside reset
set read [instance {apb_prdata[5]$_SDFFE_PP0P_}]
set here [centre $read]
proc address {bit} {
  return [nearest_copy [port_net "apb_paddr\[$bit\]"] $::here]
}
set high_low [new_net eco_word9_high_net]
gate OR4x1 word9_high $here [list A [address 3] B [address 4] C [address 6] D [address 7] Y $high_low]
set high_high [new_net eco_word9_top_net]
gate OR4x1 word9_top $here [list A [address 8] B [address 9] C [address 10] D [address 11] Y $high_high]
set idle_word [new_net eco_word9_idle_net]
gate NOR3x1 word9_idle $here [list A $high_low B $high_high \
  C [nearest_copy [pin_net [instance {u_regs.apb_state[0]$_DFF_P_}] QN] $here] Y $idle_word]
set selected [new_net eco_word9_selected_net]
gate AND4x1 word9_selected $here [list A [address 2] B [address 5] C [nearest_copy [port_net apb_psel] $here] \
  D [nearest_copy [pin_net [instance {rst_apb$_DFF_P_}] QN] $here] Y $selected]
set read_off [new_net eco_word9_read_off_net]
gate NAND2x1 word9_read_off $here [list A $idle_word B $selected Y $read_off]
for {set bit 0} {$bit < 5} {incr bit} {
  set term [new_net eco_edge_read_${bit}_net]
  gate NOR2x1 edge_read_$bit $here [list A $read_off B [new_qn "u_regs.stage_trig_edge\[$bit\]\$_SDFFE_PP0P_"] Y $term]
  insert_before "apb_prdata\[[expr {$bit + 5}]\]\$_SDFFE_PP0P_" OR2x2 edge_read_or_$bit [list A $term] B
}
