# The flow builds on the kit's own technology LEF, which has the TopMetal1 via
# rule that the grid uses and the stock flow's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]

# CORNERS
# The flow times with the kit's own Liberty (revision 0.1.4, with pin capacitance
# ranges), so sign-off reads the same files in place of the stock platform's copy
# (revision 0.1.3), whose single capacitances read up to 0.22 ns more setup slack
# at the top than the flow saw.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/hengelo_bf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hengelo_bf.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The specification's budgets bind in func; shift keeps the same delays. Every hold budget
# is -0.2 ns, the ports' skew tolerance (doc/integration.rst, Port budgets); the locked
# limits hold the functional ports' func budgets at 0.0 ns or less.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [-0.2, 2.7]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
output_ns = [-0.2, 3.3]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["shift"]
input_ns = [-0.2, 8.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [-0.2, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.2, 1.333]
output_ns = [-0.2, 1.333]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.2, 8.0]
output_ns = [-0.2, 8.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte offset within a word is ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n is synchronized on both edges in the clk domain, and the pclk side takes it through a two-flop synchronizer without reset whose output alone clears the core-alive flag, so that flag and the response registers that read it change only just after a pclk edge; presetn is released through a synchronizer in the pclk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_config_bridge.ack", "u_config_bridge.core_alive"]
reason = "request, acknowledge and core-alive flags of the four-phase APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_addr", "u_apb_slave.hold_wdata", "u_apb_slave.hold_write", "u_config_bridge.core_rdata", "u_config_bridge.core_error"]
reason = "held words, written on the edge that raises the flag that qualifies them (hold words with req in pclk, core_rdata and core_error with ack in clk) and not again until that flag has fallen on the other side; the flag crosses through two flops, so each word has been stable for at least one period of the receiving clock when it is taken"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
