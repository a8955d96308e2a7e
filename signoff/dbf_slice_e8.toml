# The beam slice of E8, the eight-element derivative
include = "signoff/dbf_slice_e8.limits.toml"
design = "designs/dbf_slice_e8.json"

[files]
synth = "build/e8/dbf_slice/synth/dbf_slice.v"
def = "build/e8/dbf_slice/final/dbf_slice.def"
gds = "build/e8/dbf_slice/final/dbf_slice.gds"

# Each side of the slice boundary gets 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.364]
output_ns = [0.0, 4.364]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The slice is tested where it stands, in the top's bench, which needs the
# top's memories too
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_bm_n"]
modes = ["func"]
reason = "the top's asynchronous reset, released by the slice's own synchronizer"

[[mode]]
name = "func"
sdc = ["constraints/dbf_slice.func.sdc"]
# E8's one speed grade, 137.5 MHz
vars = { CLK_SMP_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/dbf_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout"
