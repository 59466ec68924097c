set_units -time ps -capacitance fF

# clocks
# every domain shifts at 100 MHz from its own port
foreach clock {clk_rf clk_acq clk_dig clk_mem pclk} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# shift opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# shift selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# macros
# The macros have typical views only. Their delays are scaled by the kit's clock-to-output ratio of a flop at the
# corner, 1.45 at SS and 0.72 at FF (DFFHQNx1_ASAP7_75t_R clock-to-QN at FF over TT, 20 ps input slew, 2.9 fF load),
# with 10% margin either way, but never in the typical view's favour: early delays stay at or below 0.90 and late
# delays and checks at or above 1.10. The flow times both corners with one constraint set, so there it takes the
# fast early and the slow late factors.
set corner_role flow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
lassign [dict get {slow {0.90 1.595} typical {0.90 1.10} fast {0.648 1.10} flow {0.648 1.595}} $corner_role] macro_early macro_late
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay $macro_early $macro_cells
set_timing_derate -late -cell_delay $macro_late $macro_cells
set_timing_derate -early -cell_check $macro_late $macro_cells
set_timing_derate -late -cell_check $macro_late $macro_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set chain_clocks {clk_rf clk_rf clk_rf clk_rf clk_mem clk_acq clk_dig pclk}
for {set chain 0} {$chain < 8} {incr chain} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 5000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 5000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# functional ports, idle while shifting and held to half the shift period
set outside [at_mean_arrival clk_rf]
set_input_delay {*}$outside -max 5000 [get_ports {rf_iq_valid rf_iq_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rf_iq_valid rf_iq_data*}]
set_output_delay {*}$outside -max 5000 [get_ports {rf_trig rf_trig_marker*}]
set_output_delay {*}$outside -min 0 [get_ports {rf_trig rf_trig_marker*}]
set outside [at_mean_arrival clk_acq]
set_input_delay {*}$outside -max 5000 [get_ports {acq_evt_valid acq_evt_time*}]
set_input_delay {*}$outside -min 0 [get_ports {acq_evt_valid acq_evt_time*}]
set_output_delay {*}$outside -max 5000 [get_ports acq_evt_ready]
set_output_delay {*}$outside -min 0 [get_ports acq_evt_ready]
set outside [at_mean_arrival clk_dig]
set_input_delay {*}$outside -max 5000 [get_ports {dig_evt_valid dig_evt_time*}]
set_input_delay {*}$outside -min 0 [get_ports {dig_evt_valid dig_evt_time*}]
set_output_delay {*}$outside -max 5000 [get_ports dig_evt_ready]
set_output_delay {*}$outside -min 0 [get_ports dig_evt_ready]
set outside [at_mean_arrival clk_mem]
set_input_delay {*}$outside -max 5000 [get_ports rec_tready]
set_input_delay {*}$outside -min 0 [get_ports rec_tready]
set_output_delay {*}$outside -max 5000 [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets
# Asserted asynchronously into the reset synchronizers and released on their clocks. The bound of one shift period
# keeps the assertion's spread below one cycle, and hold is not checked because the release is synchronized.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_rf_n]
set_false_path -hold -from [get_ports rst_rf_n]
# analog link reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_acq_n]
set_false_path -hold -from [get_ports rst_acq_n]
# digital link reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_dig_n]
set_false_path -hold -from [get_ports rst_dig_n]
# record clock reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]
# APB reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# crossings
# The functional crossings stay asynchronous in shift, since every clock keeps its own port. Each is bounded by the
# shift period and has no hold check. No scan chain crosses a domain.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_acq] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_rf]
# event FIFO of the digital link
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_dig] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks clk_dig] -to [get_clocks clk_rf]
# read pointer of the analog event FIFO
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_rf] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_acq]
# read pointer of the digital event FIFO
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_rf] -to [get_clocks clk_dig]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_dig]
# record and its request
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_rf] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_mem]
# record acknowledge into clk_rf
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_mem] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_rf]
# bridge, RF_ON and START_TS into clk_rf
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_rf]
# bridge into clk_mem
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_mem]
# answers of the clk_rf bridge
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_rf] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks pclk]
# answers of the clk_mem bridge
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_mem] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks pclk]
# RF_ON into the analog link
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_acq]
# RF_ON into the digital link
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk_dig]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dig]
# Gray count CNT_ACQ_OFF
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_acq] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks pclk]
# Gray count CNT_DIG_OFF
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_dig] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_dig] -to [get_clocks pclk]
