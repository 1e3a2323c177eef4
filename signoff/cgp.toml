# ----------------------------------------------------------------------
# cgp.toml
# Sign-off configuration of the cgp block
# ----------------------------------------------------------------------

include  = ["signoff/cgp.limits.toml", "signoff/cgp.common.toml"]
design   = "design.json"
patience = 3

[vars]
synth_dir = "build/synth"
flow_dir  = "build/flow"
func_sdc  = "constraints/cgp_func.sdc"

[files]
synth = "$synth_dir/cgp.v"
def   = "$flow_dir/6_final.def"
gds   = "$flow_dir/6_final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ev_target[0]", "ev_target[1]", "ev_target[2]", "ev_target[3]", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the key hash drops the low four bits of a function entry, AHB-Lite needs no SEQ and NONSEQ distinction here, and CTRL holds only bits 0, 1, 4 and 5 of a write"

# ----------------------------------------------------------------------
# Hand-off views, committed by make views-commit
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/cgp.lef"
built     = "build/views/cgp.lef"

[[rebuilt]]
committed = "views/cgp_*.lib"
built     = "build/views/cgp_*.lib"
