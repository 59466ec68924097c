include = "signoff/penpont_mkr.limits.toml"
design = "design.json"
patience = 3

[vars]
# the flow's build folder; another one (a copied run) by -D build=FOLDER
build = "build/penpont_mkr"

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
