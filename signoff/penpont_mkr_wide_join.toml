include = "signoff/penpont_mkr_wide.limits.toml"
name = "penpont_mkr_wide_join"
design = "flow/penpont_mkr_wide_join/design.json"
# Release 1.6's reset run holds rst_mem_n while 32,832 frames complete: about 8.4 million clk_rf cycles, 40 s on the
# RTL and 28 minutes on the final netlist (a dev run on release 1.5's netlist), where release 1.5's longest run took
# about 5 minutes.
patience = 10

[vars]
# the flow's build folder; another one (a copied run) by -D build=FOLDER
build = "build/penpont_mkr_wide_join"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/penpont_mkr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/penpont_mkr_shift.sdc"]

# kit macros with the project's own behavioural models, since the shipped
# register file models have other ports and fakeram7_64x28 ships none
[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_mode only opens the clock gates for test"

# Yosys infers these unpacked arrays as memories and maps them to flip-flops under its own word layout (the four
# 9-bit offsets of a lane become one 36-bit word), so their flip-flops do not pair with the RTL's by name
[[retimed]]
registers = ["u_align.field_offset*", "u_trace.u_cordic.queue*"]
reason = "arrays mapped as memories by synthesis; names follow its word layout, so what they feed is compared by the random runs"

# Release 1.4's synthesis packed the FFT's fourth and fifth delay lines into words of 96 bits, where releases 1.0 to
# 1.3 have words of 384 and 336 bits, so the rtl check's reading of the RTL as written paired none of their
# flip-flops (run f01). This release keeps release 1.4's entry.
[[retimed]]
registers = ["u_fft.u_delay4.taps*", "u_fft.u_delay5.taps*"]
reason = "arrays mapped as memories by synthesis; names follow its word layout, so what they feed is compared by the random runs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and address bits 1:0 are ignored (Penpont-MKR interface manual, section Ports)"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_rf_n", "rst_acq_n", "rst_dig_n", "rst_mem_n", "rst_apb_n"]
reason = "each reset port, and the AND of the two ports of each crossing, is asserted asynchronously into its own mkr_reset_sync in every clock that it clears (Penpont-MKR specification, section Resets)"

# two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["acq_fifo_wptr_gray", "dig_fifo_wptr_gray", "acq_fifo_rptr_gray", "dig_fifo_rptr_gray"]
reason = "Gray-coded write and read pointers of the event FIFOs (Penpont-MKR specification, sections Crossings and Links)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rf_request", "u_regs.rf_ack", "u_regs.mem_request", "u_regs.mem_ack"]
reason = "toggled request and acknowledge of the register bridge into clk_rf and clk_mem (Penpont-MKR specification, section Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_record.req", "u_record.ack"]
reason = "request and acknowledge of the held record into clk_mem (Penpont-MKR specification, section Records)"

[[crossing]]
scheme = "synchroniser"
from = ["rf_on"]
to = ["u_clocking.u_chan_on_sync.stage1", "u_link_acq.u_on_sync.stage1", "u_link_dig.u_on_sync.stage1"]
reason = "RF_ON into clk_rf, clk_acq and clk_dig (Penpont-MKR specification, sections Crossings and RF channel)"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_pending", "break_flag", "cfg_window"]
reason = "pclk copies of STATUS and of the window of the latest commit (Penpont-MKR specification, section Crossings; Penpont-MKR interface manual, section Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["cnt_acq_off_gray", "cnt_dig_off_gray"]
reason = "CNT_ACQ_OFF and CNT_DIG_OFF counted in Gray code for their pclk copies (Penpont-MKR specification, section Crossings; Penpont-MKR interface manual, section Registers)"

# fifo words and the held record
[[crossing]]
scheme = "qualified"
from = ["acq_fifo_data"]
to = ["u_align.u_read_acq.head_time"]
gated_by = ["u_align.u_read_acq.u_wptr_sync.stage2"]
reason = "an analog FIFO word is loaded into the head register only once the synchronized write pointer shows it written (Penpont-MKR specification, sections Crossings and Links)"

[[crossing]]
scheme = "qualified"
from = ["dig_fifo_data"]
to = ["u_align.u_read_dig.head_time"]
gated_by = ["u_align.u_read_dig.u_wptr_sync.stage2"]
reason = "a digital FIFO word is loaded into the head register only once the synchronized write pointer shows it written (Penpont-MKR specification, sections Crossings and Links)"

[[crossing]]
scheme = "qualified"
from = ["u_record.rec_data"]
to = ["u_record.u_bank0.g_ram256x64.u_macro.wd_in", "u_record.u_bank1.g_ram256x64.u_macro.wd_in", "u_record.u_bank2.g_ram256x64.u_macro.wd_in", "u_record.u_bank3.g_ram256x64.u_macro.wd_in"]
gated_by = ["u_record.req_sync"]
reason = "the record is held from the request until the acknowledge, and the banks write it only under the synchronized request (Penpont-MKR specification, section Records)"

# bridge words held during a request
[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_window", "u_regs.bridge_twiddle", "u_regs.bridge_write", "u_regs.bridge_addr", "u_regs.bridge_wdata"]
to = ["tbl_addr", "tbl_select", "tbl_write", "tbl_wdata", "u_window.tbl_window", "u_regs.serving", "u_regs.win_tbl_req", "fft_tbl_req", "bridge_a", "bridge_f"]
gated_by = ["u_regs.rf_request_seen"]
reason = "a table access is decoded from the bridge words, which pclk holds until the acknowledge, only while the synchronized request is pending (Penpont-MKR specification, section Crossings; Penpont-MKR interface manual, section Table access)"

[[crossing]]
scheme = "qualified"
from = ["rf_on"]
to = ["tbl_addr", "tbl_select", "tbl_write", "tbl_wdata", "u_window.tbl_window", "u_regs.serving", "u_regs.win_tbl_req"]
gated_by = ["u_regs.rf_request_seen"]
reason = "the window table hold rule reads RF_ON as seen in pclk, which no write can change while a bridge access waits, and starts an access only under the synchronized request (Penpont-MKR interface manual, sections APB, Table access and Contention and ordering)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_window", "u_regs.bridge_twiddle", "u_regs.bridge_commit", "u_regs.bridge_addr"]
to = ["u_regs.rf_answer", "u_regs.rf_ack"]
gated_by = ["u_regs.rf_request_seen"]
reason = "the clk_rf answer and its acknowledge follow the held bridge words only while the synchronized request is pending (Penpont-MKR specification, section Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_commit", "u_regs.stage_window", "u_regs.stage_trig_en", "u_regs.stage_trig_edge", "u_regs.stage_marker", "u_regs.stage_thresh"]
to = ["cfg_pending", "cfg_tag", "cfg_window", "cfg_trig_en", "cfg_trig_edge", "cfg_marker", "cfg_thresh"]
gated_by = ["u_regs.rf_request_seen"]
reason = "the staging registers are held while a commit waits, and clk_rf takes them as a snapshot under the synchronized request (Penpont-MKR interface manual, sections Configuration snapshots and Contention and ordering)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_addr"]
to = ["u_regs.mem_answer"]
gated_by = ["u_regs.mem_request_seen"]
reason = "the held address selects the record counter that clk_mem answers under the synchronized request (Penpont-MKR specification, section Crossings)"

# answers and static configuration
[[crossing]]
scheme = "qualified"
from = ["u_regs.rf_answer"]
to = ["apb_prdata"]
gated_by = ["u_regs.rf_ack_seen"]
reason = "the clk_rf answer is held from its acknowledge, and pclk takes it once the synchronized acknowledge matches the request (Penpont-MKR specification, section Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mem_answer"]
to = ["apb_prdata"]
gated_by = ["u_regs.mem_ack_seen"]
reason = "the clk_mem answer is held from its acknowledge, and pclk takes it once the synchronized acknowledge matches the request (Penpont-MKR specification, section Crossings)"

[[crossing]]
scheme = "qualified"
from = ["start_ts"]
to = ["sample_count"]
gated_by = ["chan_on"]
reason = "START_TS cannot be written while RF_ON is set, and the sample counter loads it only after the synchronized RF_ON rises (Penpont-MKR specification, sections Crossings and RF channel; Penpont-MKR interface manual, section APB)"

# The bench of design.json sees the ports alone, so that it runs unchanged on the netlists. The same bench is
# built again here with probes bound to the clock gate cells and the overlap buffer macro, which adds the gate
# enable table and the overlap buffer write checks to every run on the RTL and on each mutant.
[[extra_bench]]
top = "penpont_mkr_tb"
files = ["build/penpont_mkr_wide_join/src/tb/penpont_mkr_internal.sv", "build/penpont_mkr_wide_join/src/tb/penpont_mkr_tb.sv"]
defines = ["PENPONT_MKR_INTERNAL"]
plusargs = [
  "+test=workload +seed=1",
  "+test=idle +seed=2",
  "+test=reset_each +seed=3",
  "+test=reset_all +seed=4",
  "+test=channel +seed=5",
  "+test=tables +seed=6",
  "+test=backpressure +seed=7",
  "+test=events +seed=8",
  "+test=fullscale +seed=9",
  "+test=reconfig +seed=10",
  "+test=stream_break +seed=11",
  "+test=edge +seed=12",
]

[power]
mode = "func"
workload = "test=workload,seed=1"

# The specification budgets the scan ports in the shift mode and the functional ports in the functional mode
# only. The other mode holds them idle; the SDC gives them half of their clock's period, and these entries
# state that budget so that every port is held to one in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "acq_evt_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dig_evt_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The scope subtracts the RF trigger latency as a constant, and the interface manual gives release 1.1's value, so the
# release holds exactly that value within the specification's limit of 300 cycles.
[[goal]]
figure = "bench_trigger_latency_cycles"
min = 295
max = 295

# Each repair is taken out of the copy's sources again, and the bench must then fail. The first four change release
# 1.4's eco/repairs/rtl.patch, the next two release 1.5's eco/tag_order/rtl.patch and the last eco/join_reset/rtl.patch;
# make join-src rebuilds the sources from all three.
[[fault]]
name = "cnt_frames_launched_only"
patch = "eco/repairs/faults/cnt_frames.patch"
build = "make join-src"
fails = "bench"

[[fault]]
name = "reissue_decided_again"
patch = "eco/repairs/faults/reissue_decided.patch"
build = "make join-src"
fails = "bench"

[[fault]]
name = "reset_window_held"
patch = "eco/repairs/faults/reset_window_held.patch"
build = "make join-src"
fails = "bench"

[[fault]]
name = "no_tag_skip"
patch = "eco/repairs/faults/tag_skip.patch"
build = "make join-src"
fails = "bench"

[[fault]]
name = "join_by_tag"
patch = "eco/tag_order/faults/join_by_tag.patch"
build = "make join-src"
fails = "bench"

[[fault]]
name = "trigger_by_distance"
patch = "eco/tag_order/faults/trigger_by_distance.patch"
build = "make join-src"
fails = "bench"

[[fault]]
name = "join_waits_reset"
patch = "eco/join_reset/faults/join_waits_reset.patch"
build = "make join-src"
fails = "bench"
