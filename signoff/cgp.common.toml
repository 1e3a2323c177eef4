# ----------------------------------------------------------------------
# cgp.common.toml
# Sign-off settings shared by every release
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$func_sdc"]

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
# Supply feed points
# ----------------------------------------------------------------------

# The core's bump array over the strip: each rail has a 16 um bump on every
# other M9 strap of its own, about 52 um apart, in two rows 54 um apart, with
# the VDD and VSS columns interleaved. A bump feeds its strap along the 16 um
# that it covers, given as nine points 2 um apart.
[power]
sources.VDD = [
    ["M9", 11.24, 20.08], ["M9", 11.24, 22.08], ["M9", 11.24, 24.08], ["M9", 11.24, 26.08], ["M9", 11.24, 28.08], ["M9", 11.24, 30.08], ["M9", 11.24, 32.08], ["M9", 11.24, 34.08], ["M9", 11.24, 36.08],
    ["M9", 11.24, 74.08], ["M9", 11.24, 76.08], ["M9", 11.24, 78.08], ["M9", 11.24, 80.08], ["M9", 11.24, 82.08], ["M9", 11.24, 84.08], ["M9", 11.24, 86.08], ["M9", 11.24, 88.08], ["M9", 11.24, 90.08],
    ["M9", 63.08, 20.08], ["M9", 63.08, 22.08], ["M9", 63.08, 24.08], ["M9", 63.08, 26.08], ["M9", 63.08, 28.08], ["M9", 63.08, 30.08], ["M9", 63.08, 32.08], ["M9", 63.08, 34.08], ["M9", 63.08, 36.08],
    ["M9", 63.08, 74.08], ["M9", 63.08, 76.08], ["M9", 63.08, 78.08], ["M9", 63.08, 80.08], ["M9", 63.08, 82.08], ["M9", 63.08, 84.08], ["M9", 63.08, 86.08], ["M9", 63.08, 88.08], ["M9", 63.08, 90.08],
    ["M9", 114.92, 20.08], ["M9", 114.92, 22.08], ["M9", 114.92, 24.08], ["M9", 114.92, 26.08], ["M9", 114.92, 28.08], ["M9", 114.92, 30.08], ["M9", 114.92, 32.08], ["M9", 114.92, 34.08], ["M9", 114.92, 36.08],
    ["M9", 114.92, 74.08], ["M9", 114.92, 76.08], ["M9", 114.92, 78.08], ["M9", 114.92, 80.08], ["M9", 114.92, 82.08], ["M9", 114.92, 84.08], ["M9", 114.92, 86.08], ["M9", 114.92, 88.08], ["M9", 114.92, 90.08],
    ["M9", 166.76, 20.08], ["M9", 166.76, 22.08], ["M9", 166.76, 24.08], ["M9", 166.76, 26.08], ["M9", 166.76, 28.08], ["M9", 166.76, 30.08], ["M9", 166.76, 32.08], ["M9", 166.76, 34.08], ["M9", 166.76, 36.08],
    ["M9", 166.76, 74.08], ["M9", 166.76, 76.08], ["M9", 166.76, 78.08], ["M9", 166.76, 80.08], ["M9", 166.76, 82.08], ["M9", 166.76, 84.08], ["M9", 166.76, 86.08], ["M9", 166.76, 88.08], ["M9", 166.76, 90.08],
    ["M9", 218.60, 20.08], ["M9", 218.60, 22.08], ["M9", 218.60, 24.08], ["M9", 218.60, 26.08], ["M9", 218.60, 28.08], ["M9", 218.60, 30.08], ["M9", 218.60, 32.08], ["M9", 218.60, 34.08], ["M9", 218.60, 36.08],
    ["M9", 218.60, 74.08], ["M9", 218.60, 76.08], ["M9", 218.60, 78.08], ["M9", 218.60, 80.08], ["M9", 218.60, 82.08], ["M9", 218.60, 84.08], ["M9", 218.60, 86.08], ["M9", 218.60, 88.08], ["M9", 218.60, 90.08],
    ["M9", 270.44, 20.08], ["M9", 270.44, 22.08], ["M9", 270.44, 24.08], ["M9", 270.44, 26.08], ["M9", 270.44, 28.08], ["M9", 270.44, 30.08], ["M9", 270.44, 32.08], ["M9", 270.44, 34.08], ["M9", 270.44, 36.08],
    ["M9", 270.44, 74.08], ["M9", 270.44, 76.08], ["M9", 270.44, 78.08], ["M9", 270.44, 80.08], ["M9", 270.44, 82.08], ["M9", 270.44, 84.08], ["M9", 270.44, 86.08], ["M9", 270.44, 88.08], ["M9", 270.44, 90.08],
    ["M9", 322.28, 20.08], ["M9", 322.28, 22.08], ["M9", 322.28, 24.08], ["M9", 322.28, 26.08], ["M9", 322.28, 28.08], ["M9", 322.28, 30.08], ["M9", 322.28, 32.08], ["M9", 322.28, 34.08], ["M9", 322.28, 36.08],
    ["M9", 322.28, 74.08], ["M9", 322.28, 76.08], ["M9", 322.28, 78.08], ["M9", 322.28, 80.08], ["M9", 322.28, 82.08], ["M9", 322.28, 84.08], ["M9", 322.28, 86.08], ["M9", 322.28, 88.08], ["M9", 322.28, 90.08],
    ["M9", 374.12, 20.08], ["M9", 374.12, 22.08], ["M9", 374.12, 24.08], ["M9", 374.12, 26.08], ["M9", 374.12, 28.08], ["M9", 374.12, 30.08], ["M9", 374.12, 32.08], ["M9", 374.12, 34.08], ["M9", 374.12, 36.08],
    ["M9", 374.12, 74.08], ["M9", 374.12, 76.08], ["M9", 374.12, 78.08], ["M9", 374.12, 80.08], ["M9", 374.12, 82.08], ["M9", 374.12, 84.08], ["M9", 374.12, 86.08], ["M9", 374.12, 88.08], ["M9", 374.12, 90.08],
    ["M9", 425.96, 20.08], ["M9", 425.96, 22.08], ["M9", 425.96, 24.08], ["M9", 425.96, 26.08], ["M9", 425.96, 28.08], ["M9", 425.96, 30.08], ["M9", 425.96, 32.08], ["M9", 425.96, 34.08], ["M9", 425.96, 36.08],
    ["M9", 425.96, 74.08], ["M9", 425.96, 76.08], ["M9", 425.96, 78.08], ["M9", 425.96, 80.08], ["M9", 425.96, 82.08], ["M9", 425.96, 84.08], ["M9", 425.96, 86.08], ["M9", 425.96, 88.08], ["M9", 425.96, 90.08],
    ["M9", 477.80, 20.08], ["M9", 477.80, 22.08], ["M9", 477.80, 24.08], ["M9", 477.80, 26.08], ["M9", 477.80, 28.08], ["M9", 477.80, 30.08], ["M9", 477.80, 32.08], ["M9", 477.80, 34.08], ["M9", 477.80, 36.08],
    ["M9", 477.80, 74.08], ["M9", 477.80, 76.08], ["M9", 477.80, 78.08], ["M9", 477.80, 80.08], ["M9", 477.80, 82.08], ["M9", 477.80, 84.08], ["M9", 477.80, 86.08], ["M9", 477.80, 88.08], ["M9", 477.80, 90.08],
    ["M9", 529.64, 20.08], ["M9", 529.64, 22.08], ["M9", 529.64, 24.08], ["M9", 529.64, 26.08], ["M9", 529.64, 28.08], ["M9", 529.64, 30.08], ["M9", 529.64, 32.08], ["M9", 529.64, 34.08], ["M9", 529.64, 36.08],
    ["M9", 529.64, 74.08], ["M9", 529.64, 76.08], ["M9", 529.64, 78.08], ["M9", 529.64, 80.08], ["M9", 529.64, 82.08], ["M9", 529.64, 84.08], ["M9", 529.64, 86.08], ["M9", 529.64, 88.08], ["M9", 529.64, 90.08]
]
sources.VSS = [
    ["M9", 34.56, 20.08], ["M9", 34.56, 22.08], ["M9", 34.56, 24.08], ["M9", 34.56, 26.08], ["M9", 34.56, 28.08], ["M9", 34.56, 30.08], ["M9", 34.56, 32.08], ["M9", 34.56, 34.08], ["M9", 34.56, 36.08],
    ["M9", 34.56, 74.08], ["M9", 34.56, 76.08], ["M9", 34.56, 78.08], ["M9", 34.56, 80.08], ["M9", 34.56, 82.08], ["M9", 34.56, 84.08], ["M9", 34.56, 86.08], ["M9", 34.56, 88.08], ["M9", 34.56, 90.08],
    ["M9", 86.40, 20.08], ["M9", 86.40, 22.08], ["M9", 86.40, 24.08], ["M9", 86.40, 26.08], ["M9", 86.40, 28.08], ["M9", 86.40, 30.08], ["M9", 86.40, 32.08], ["M9", 86.40, 34.08], ["M9", 86.40, 36.08],
    ["M9", 86.40, 74.08], ["M9", 86.40, 76.08], ["M9", 86.40, 78.08], ["M9", 86.40, 80.08], ["M9", 86.40, 82.08], ["M9", 86.40, 84.08], ["M9", 86.40, 86.08], ["M9", 86.40, 88.08], ["M9", 86.40, 90.08],
    ["M9", 138.24, 20.08], ["M9", 138.24, 22.08], ["M9", 138.24, 24.08], ["M9", 138.24, 26.08], ["M9", 138.24, 28.08], ["M9", 138.24, 30.08], ["M9", 138.24, 32.08], ["M9", 138.24, 34.08], ["M9", 138.24, 36.08],
    ["M9", 138.24, 74.08], ["M9", 138.24, 76.08], ["M9", 138.24, 78.08], ["M9", 138.24, 80.08], ["M9", 138.24, 82.08], ["M9", 138.24, 84.08], ["M9", 138.24, 86.08], ["M9", 138.24, 88.08], ["M9", 138.24, 90.08],
    ["M9", 190.08, 20.08], ["M9", 190.08, 22.08], ["M9", 190.08, 24.08], ["M9", 190.08, 26.08], ["M9", 190.08, 28.08], ["M9", 190.08, 30.08], ["M9", 190.08, 32.08], ["M9", 190.08, 34.08], ["M9", 190.08, 36.08],
    ["M9", 190.08, 74.08], ["M9", 190.08, 76.08], ["M9", 190.08, 78.08], ["M9", 190.08, 80.08], ["M9", 190.08, 82.08], ["M9", 190.08, 84.08], ["M9", 190.08, 86.08], ["M9", 190.08, 88.08], ["M9", 190.08, 90.08],
    ["M9", 241.92, 20.08], ["M9", 241.92, 22.08], ["M9", 241.92, 24.08], ["M9", 241.92, 26.08], ["M9", 241.92, 28.08], ["M9", 241.92, 30.08], ["M9", 241.92, 32.08], ["M9", 241.92, 34.08], ["M9", 241.92, 36.08],
    ["M9", 241.92, 74.08], ["M9", 241.92, 76.08], ["M9", 241.92, 78.08], ["M9", 241.92, 80.08], ["M9", 241.92, 82.08], ["M9", 241.92, 84.08], ["M9", 241.92, 86.08], ["M9", 241.92, 88.08], ["M9", 241.92, 90.08],
    ["M9", 293.76, 20.08], ["M9", 293.76, 22.08], ["M9", 293.76, 24.08], ["M9", 293.76, 26.08], ["M9", 293.76, 28.08], ["M9", 293.76, 30.08], ["M9", 293.76, 32.08], ["M9", 293.76, 34.08], ["M9", 293.76, 36.08],
    ["M9", 293.76, 74.08], ["M9", 293.76, 76.08], ["M9", 293.76, 78.08], ["M9", 293.76, 80.08], ["M9", 293.76, 82.08], ["M9", 293.76, 84.08], ["M9", 293.76, 86.08], ["M9", 293.76, 88.08], ["M9", 293.76, 90.08],
    ["M9", 345.60, 20.08], ["M9", 345.60, 22.08], ["M9", 345.60, 24.08], ["M9", 345.60, 26.08], ["M9", 345.60, 28.08], ["M9", 345.60, 30.08], ["M9", 345.60, 32.08], ["M9", 345.60, 34.08], ["M9", 345.60, 36.08],
    ["M9", 345.60, 74.08], ["M9", 345.60, 76.08], ["M9", 345.60, 78.08], ["M9", 345.60, 80.08], ["M9", 345.60, 82.08], ["M9", 345.60, 84.08], ["M9", 345.60, 86.08], ["M9", 345.60, 88.08], ["M9", 345.60, 90.08],
    ["M9", 397.44, 20.08], ["M9", 397.44, 22.08], ["M9", 397.44, 24.08], ["M9", 397.44, 26.08], ["M9", 397.44, 28.08], ["M9", 397.44, 30.08], ["M9", 397.44, 32.08], ["M9", 397.44, 34.08], ["M9", 397.44, 36.08],
    ["M9", 397.44, 74.08], ["M9", 397.44, 76.08], ["M9", 397.44, 78.08], ["M9", 397.44, 80.08], ["M9", 397.44, 82.08], ["M9", 397.44, 84.08], ["M9", 397.44, 86.08], ["M9", 397.44, 88.08], ["M9", 397.44, 90.08],
    ["M9", 449.28, 20.08], ["M9", 449.28, 22.08], ["M9", 449.28, 24.08], ["M9", 449.28, 26.08], ["M9", 449.28, 28.08], ["M9", 449.28, 30.08], ["M9", 449.28, 32.08], ["M9", 449.28, 34.08], ["M9", 449.28, 36.08],
    ["M9", 449.28, 74.08], ["M9", 449.28, 76.08], ["M9", 449.28, 78.08], ["M9", 449.28, 80.08], ["M9", 449.28, 82.08], ["M9", 449.28, 84.08], ["M9", 449.28, 86.08], ["M9", 449.28, 88.08], ["M9", 449.28, 90.08],
    ["M9", 501.12, 20.08], ["M9", 501.12, 22.08], ["M9", 501.12, 24.08], ["M9", 501.12, 26.08], ["M9", 501.12, 28.08], ["M9", 501.12, 30.08], ["M9", 501.12, 32.08], ["M9", 501.12, 34.08], ["M9", 501.12, 36.08],
    ["M9", 501.12, 74.08], ["M9", 501.12, 76.08], ["M9", 501.12, 78.08], ["M9", 501.12, 80.08], ["M9", 501.12, 82.08], ["M9", 501.12, 84.08], ["M9", 501.12, 86.08], ["M9", 501.12, 88.08], ["M9", 501.12, 90.08]
]
