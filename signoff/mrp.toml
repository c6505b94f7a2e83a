# ============================================================================
# mrp.toml  Sign-off configuration of the mrp block
# ============================================================================

include = "signoff/mrp.limits.toml"
design  = "design.json"
patience = 2

[files]
synth = "build/mrp/1_synth.v"
odb   = "build/mrp/${layout}.odb"
gds   = "build/mrp/${layout}.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mrp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrp_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Power on the sustained workload; -D power_run=idle gives the idle run
[vars]
power_run = "workload"
# The routed layout; -D layout=6_eco gives the ECO round's layout, and make
# passes the one it builds
layout = "6_final"

[power]
workload = "test=$power_run"
from_ns  = "${power_run}_start_ns"
to_ns    = "${power_run}_end_ns"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and their chains are inserted after synthesis, and the RTL ties scan_out low"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_axil_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled on clk by a two-register synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axil_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while the chains shift, and the second synchronizer stage then takes its scan input"

# Interface bits that the register map leaves out
[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are word aligned and the interface ignores the two low address bits"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "no writable field lies in byte 3 (JOB_COUNT is 24 bits, JOB_TAG 16, START and ERROR in byte 0), so its data and strobe are ignored"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY (2'b00) or SLVERR (2'b10), so the low response bit is always 0"

# Pin order for the neighbours, committed and rebuilt by make views
[[rebuilt]]
committed = "doc/pin_order.csv"
built     = "build/mrp/views/pin_order.csv"

# The project's own deck, run by sign-off over the whole die: the spacing
# rules of the design rule manual at short edges of M2, M3, M8 and M9, which
# the flow's deck does not measure (items own/short_edge_gaps/RULE)
[decks]
own = ["signoff/rules/short_edge_gaps.drc"]
