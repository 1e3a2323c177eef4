# ----------------------------------------------------------------------
# cgp_eco13.toml
# Sign-off configuration of release 1.3, made in metal
# ----------------------------------------------------------------------

include  = ["signoff/cgp.limits.toml", "signoff/cgp.common.toml"]
name     = "cgp-eco13"
design   = "build/eco13/design.json"
patience = 3

[vars]
eco_dir = "build/eco13"
func_sdc = "constraints/cgp_func.sdc"

[files]
synth = "$eco_dir/synth/cgp.v"
def   = "$eco_dir/flow/6_final.def"
gds   = "$eco_dir/flow/6_final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ev_target[0]", "ev_target[1]", "ev_target[2]", "ev_target[3]", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[6]", "hwdata[7]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the key hash drops the low four bits of a function entry, AHB-Lite needs no SEQ and NONSEQ distinction here, and CTRL holds only bits 0, 1, 4, 5 and 8 to 15 of a write"

# ----------------------------------------------------------------------
# Hand-off views of release 1.3
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.3/cgp.lef"
built     = "build/eco13/views/cgp.lef"

[[rebuilt]]
committed = "views/1.3/cgp_*.lib"
built     = "build/eco13/views/cgp_*.lib"

# ----------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------

# A metal-only change adds, removes, resizes and moves no cell. The ceiling
# of rerouted nets is the count of nets whose pins the spare map changes
# (doc/eco_13.rst, section 5). Every other net is held while the changed
# nets are routed, so no neighbour is rerouted.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 65

# ----------------------------------------------------------------------
# Frozen against the layout of release 1.2
# ----------------------------------------------------------------------

# The base layers and every metal and via layer above M5 are held; the
# change's wires run on M2 to M5 (doc/eco_13.rst, section 6).
[frozen]
start  = "build/eco12/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
