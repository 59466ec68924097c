# Penpont-MKR wide derivative, the specification's limits for the block penpont_mkr in a 2:1 outline
# every clock, mode, port budget and target as in the limits of the 1.0625 GHz grade
kind = "block"
kit = "asap7"
# planned size about 50,000 placed cells; the bound is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each memory macro is taken at 3 mW for IR analysis
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 3.0
fakeregfile_32x46 = 3.0
fakeram7_256x32 = 3.0
fakeram7_64x28 = 3.0
fakeram_256x64 = 3.0

# clocks in the functional mode: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_rf"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "clk_dig"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rf_iq_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "rf_trig*"
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "acq_evt_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "dig_evt_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# one frame every N = 256 clk_rf cycles, from the sustained run
[[goal]]
figure = "bench_frame_cycles"
max = 256

# RF trigger at most N + 44 clk_rf cycles after a frame's last sample
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 300

# the outline is a 2:1 rectangle at 54% starting utilization over the derivative's own synthesis and the
# memory macros, with the row count nearest 54% (about 24,750 um2); the bound leaves about 3% of cell area to synthesis
[[goal]]
figure = "die_area_um2"
max = 25500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
