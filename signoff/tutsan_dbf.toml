include = "signoff/tutsan_dbf.limits.toml"
design = "design.json"

[files]
synth = "build/tutsan_dbf/synth/tutsan_dbf.v"
def = "build/tutsan_dbf/final/tutsan_dbf.def"
gds = "build/tutsan_dbf/final/tutsan_dbf.gds"

# Scan ports get 20% of their clock's period each way in func mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.4545]
output_ns = [0.0, 1.4545]

# Every port in shift mode gets 40% of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dbf_slice"
lef = "build/dbf_slice/abstract/dbf_slice.lef"
gds = "build/dbf_slice/final/dbf_slice.gds"
lib = { slow = "build/dbf_slice/abstract/dbf_slice_slow.lib", typical = "build/dbf_slice/abstract/dbf_slice_typ.lib", fast = "build/dbf_slice/abstract/dbf_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tutsan_dbf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tutsan_dbf.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout"
