# Trial of a revision bump on a copy of the ECO's top, by Via1 and Metal2
# shapes alone
include = "signoff/tutsan_dbf.limits.toml"
design = "designs/tutsan_dbf_trial.json"

[files]
synth = "build/tutsan_dbf_trial/synth/tutsan_dbf.v"
def = "build/tutsan_dbf_trial/final/tutsan_dbf.def"
gds = "build/tutsan_dbf_trial/final/tutsan_dbf.gds"

# The command compares only the layers listed, so every layer but Via1 and
# Metal2 is named
[frozen]
start = "build/tutsan_dbf_eco/final/tutsan_dbf.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Metal1", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# The two tie nets carry the bump
[[goal]]
figure = "nets_rerouted"
max = 2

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
# The slice's sign-off at the same grade
report = "build/signoff/dbf_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/tutsan_dbf.func.sdc"]
# The 137.5 MHz speed grade
vars = { CLK_SMP_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/tutsan_dbf.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
to = ["u_slice*.rst_bm_n"]
modes = ["func"]
reason = "each slice releases the reset through its own synchronizer, which the slice's sign-off judges"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_lnk_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, each asserted at once in its own domain alone and released by its own synchronizer; the output FIFO's other side takes rst_smp_n and rst_lnk_n through the FIFO's handshake synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_hold", "u_fifo.rd_request", "u_fifo.rd_ran", "u_fifo.rd_cleared"]
reason = "levels of the output FIFO's clear handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack", "u_regs.smp_ready"]
reason = "levels of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr", "u_regs.held_write", "u_regs.held_wdata"]
reason = "held in clk_apb from the request until the acknowledge, and captured in clk_smp when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held in clk_smp while the acknowledge is high, and taken in clk_apb when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written"
