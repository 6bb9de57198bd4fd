include = "signoff/dfb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dfb.v"
odb = "build/final/dfb.odb"
gds = "build/final/dfb.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/dfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, released through a synchronizer of each clock"
modes = ["func"]

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
reason = "in shift the reset synchronizers are bypassed by test_mode and scan drives the resets"
modes = ["shift"]
