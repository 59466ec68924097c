set_units -time ps -capacitance fF

# clk_rf
create_clock -name clk_rf -period 941 [get_ports clk_rf]
set_clock_uncertainty -setup 28.3 [get_clocks clk_rf]
set_clock_uncertainty -hold 8 [get_clocks clk_rf]

# clk_acq
create_clock -name clk_acq -period 1600 [get_ports clk_acq]
set_clock_uncertainty -setup 48 [get_clocks clk_acq]
set_clock_uncertainty -hold 8 [get_clocks clk_acq]

# clk_dig
create_clock -name clk_dig -period 2000 [get_ports clk_dig]
set_clock_uncertainty -setup 60 [get_clocks clk_dig]
set_clock_uncertainty -hold 8 [get_clocks clk_dig]

# clk_mem
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 37.5 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# the functional mode holds every clock gate's test enable low
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_en_free]} {
  # the functional mode selects the data input of every scan flop
  set_case_analysis 0 [get_ports scan_en]
}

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

# rf interface
set outside [at_mean_arrival clk_rf]
set_input_delay {*}$outside -max 425 [get_ports {rf_iq_valid rf_iq_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rf_iq_valid rf_iq_data*}]
set_output_delay {*}$outside -max 520 [get_ports {rf_trig rf_trig_marker*}]
set_output_delay {*}$outside -min 0 [get_ports {rf_trig rf_trig_marker*}]

# analog event link
set outside [at_mean_arrival clk_acq]
set_input_delay {*}$outside -max 640 [get_ports {acq_evt_valid acq_evt_time*}]
set_input_delay {*}$outside -min 0 [get_ports {acq_evt_valid acq_evt_time*}]
set_output_delay {*}$outside -max 640 [get_ports acq_evt_ready]
set_output_delay {*}$outside -min 0 [get_ports acq_evt_ready]

# digital event link
set outside [at_mean_arrival clk_dig]
set_input_delay {*}$outside -max 800 [get_ports {dig_evt_valid dig_evt_time*}]
set_input_delay {*}$outside -min 0 [get_ports {dig_evt_valid dig_evt_time*}]
set_output_delay {*}$outside -max 800 [get_ports dig_evt_ready]
set_output_delay {*}$outside -min 0 [get_ports dig_evt_ready]

# record stream
set outside [at_mean_arrival clk_mem]
set_input_delay {*}$outside -max 625 [get_ports rec_tready]
set_input_delay {*}$outside -min 0 [get_ports rec_tready]
set_output_delay {*}$outside -max 625 [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {rec_tvalid rec_tdata* rec_tlast}]

# apb
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan
# scan_out follows the last register of each chain and has no receiver in this mode; the shift mode times it
set_false_path -to [get_ports {scan_out*}]
# scan_in reaches only scan inputs, which this mode does not select; the shift mode times it
set_false_path -from [get_ports {scan_in*}]

# resets
# Each reset port is asserted asynchronously into the reset synchronizers, which release it on their own clock. The
# bound of one clk_rf period keeps the assertion's spread across the synchronizers of a crossing below one cycle of
# the fastest clock, and hold is not checked because the release is synchronized.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_rf_n]
set_false_path -hold -from [get_ports rst_rf_n]
# analog link reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_acq_n]
set_false_path -hold -from [get_ports rst_acq_n]
# digital link reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_dig_n]
set_false_path -hold -from [get_ports rst_dig_n]
# record clock reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]
# APB reset, bounded as rst_rf_n
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# crossings
# Every crossing is a two-flop synchronizer, a Gray-coded pointer or count, or held data that a synchronized request
# qualifies. Each is bounded by the shorter of its two periods, so that the bits of a Gray code skew by less than one
# source cycle and held data settles within one destination cycle. Hold is not checked across the crossing.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_acq] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_rf]
# event FIFO words and Gray write pointer of the digital link
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_dig] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks clk_dig] -to [get_clocks clk_rf]
# Gray read pointer of the analog event FIFO
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_rf] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_acq]
# Gray read pointer of the digital event FIFO
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_rf] -to [get_clocks clk_dig]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_dig]
# held record and its request
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_rf] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_mem]
# record acknowledge into clk_rf
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_mem] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_rf]
# bridge requests and words, RF_ON and START_TS into clk_rf
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_rf]
# bridge requests and words into clk_mem
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_mem]
# held answers and acknowledges of the clk_rf bridge
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_rf] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks pclk]
# held answers and acknowledges of the clk_mem bridge
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_mem] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks pclk]
# RF_ON into the analog link
set_max_delay -ignore_clock_latency 1600 -from [get_clocks pclk] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_acq]
# RF_ON into the digital link
set_max_delay -ignore_clock_latency 2000 -from [get_clocks pclk] -to [get_clocks clk_dig]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dig]
# Gray count CNT_ACQ_OFF
set_max_delay -ignore_clock_latency 1600 -from [get_clocks clk_acq] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks pclk]
# Gray count CNT_DIG_OFF
set_max_delay -ignore_clock_latency 2000 -from [get_clocks clk_dig] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_dig] -to [get_clocks pclk]
