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
reason = "port resets enter two-flop reset synchronizers in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.ack", "u_core_reset.reset"]
reason = "four-phase request and acknowledge, and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_index", "u_regs.request_write", "u_regs.request_wdata"]
reason = "request fields are loaded before the request rises and held until the acknowledge falls; the core uses them on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
reason = "read data is loaded before the acknowledge rises and held; the fabric side loads it on its synchronized acknowledge"

# ----------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ev_target[0]", "ev_target[1]", "ev_target[2]", "ev_target[3]", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the key hash drops the low four bits of a function entry, AHB-Lite needs no SEQ and NONSEQ distinction here, and CTRL holds only bits 0, 1, 4 and 5 of a write"
