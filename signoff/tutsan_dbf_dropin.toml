# Drop-in check of release 2.0: its ECO top against release 1.2's final top
# At the 150 MHz speed grade
include = "signoff/tutsan_dbf_150.limits.toml"
design = "designs/tutsan_dbf_eco_150.json"

# The netlist of the patched RTL, synthesized on its own for equivalence
[files]
synth = "build/tutsan_dbf_eco/synth/tutsan_dbf.v"
def = "build/tutsan_dbf_eco/final/tutsan_dbf.def"
gds = "build/tutsan_dbf_eco/final/tutsan_dbf.gds"

# Release 1.2's final top, rebuilt from its commit by make release-1-2-top.
# The layout inside is new, so only what the tile sees is kept: pin shapes,
# their order along each edge, and the die and core.
[frozen]
start = "build/release_1_2/tutsan_dbf.def"
keep = ["pins", "pin_order", "outline"]

# Scan ports get 20% of their clock's period each way in func mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.3333]
output_ns = [0.0, 1.3333]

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
report = "build/signoff/dbf_slice_150/report.json"

[[mode]]
name = "func"
sdc = ["constraints/tutsan_dbf.func.sdc"]
# The 150 MHz speed grade
vars = { CLK_SMP_PERIOD = "6.6667" }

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
