# ----------------------------------------------------------------------
# cgp.toml
# Sign-off configuration of the cgp block
# ----------------------------------------------------------------------

include  = "signoff/cgp.limits.toml"
design   = "design.json"
patience = 3

[vars]
synth_dir = "build/synth"
flow_dir  = "build/flow"

[files]
synth = "$synth_dir/cgp.v"
def   = "$flow_dir/6_final.def"
gds   = "$flow_dir/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cgp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgp_shift.sdc"]

# ----------------------------------------------------------------------
# Macros, from the reduced kit of the current memory release
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "build/kit/lef/fakeram_256x64.lef"
lib   = { slow = "build/kit/lib/fakeram_256x64.lib", typical = "build/kit/lib/fakeram_256x64.lib", fast = "build/kit/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
lef   = "build/kit/lef/fakeram7_256x34.lef"
lib   = { slow = "build/kit/lib/fakeram7_256x34.lib", typical = "build/kit/lib/fakeram7_256x34.lib", fast = "build/kit/lib/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.v"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "port resets enter two-flop reset synchronizers in their own domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "port resets enter two-flop reset synchronizers in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request*", "u_regs.acknowledge*", "u_regs.core_reset*"]
reason = "four-phase request and acknowledge, and the core reset state, through two-flop synchronizers"

# ----------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow"
