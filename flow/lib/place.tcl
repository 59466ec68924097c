source flow/lib/load.tcl
load_stage $out/2_floorplan.odb

global_placement -density $place_density -timing_driven -routability_driven

# synthesis leaves one tie cell for each constant; every load gets its own beside it, so that no tie net spans the die
repair_tie_fanout TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0]/H
repair_tie_fanout TIELOx1_ASAP7_75t_[lindex $vt_flavours 0]/L

source flow/lib/scan.tcl
stitch_scan_chains $scan_chains

# port buffers; buffer_ports passes over inputs under case analysis
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0] -net [[[[ord::get_db_block] findBTerm test_mode] getNet] getName] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
check_vt_share
global_connect
write_db $out/3_place.odb
