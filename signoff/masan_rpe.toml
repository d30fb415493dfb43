include = "signoff/masan_rpe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/masan_rpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/masan_rpe/base/6_final.odb"
gds = "build/flow/results/asap7/masan_rpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every functional flop to SDFHx1 after the floorplan and stitches eight chains after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["mrst_n", "crst_n", "nrst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through masan_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["mrst_n", "crst_n", "nrst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode passes each raw reset pin past its synchronizer, so the tester drives the register resets directly"
