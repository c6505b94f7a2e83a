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
# The layout after the ECO round; make reads the routed one before it, with
# -D layout=6_final, for the round's parasitics
layout = "6_eco"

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
