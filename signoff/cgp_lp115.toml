# ----------------------------------------------------------------------
# cgp_lp115.toml
# Sign-off configuration of release 2.3 at the 1.15 GHz limits
# ----------------------------------------------------------------------

include  = ["signoff/cgp.limits.toml", "signoff/cgp.common.toml"]
name     = "cgp_lp115"
design   = "$grade_dir/design_115.json"
patience = 3

[vars]
grade_dir = "build/lp23"
func_sdc  = "constraints/cgp_func.sdc"

[files]
synth = "$grade_dir/synth/cgp.v"
def   = "$grade_dir/flow/6_final.def"
gds   = "$grade_dir/flow/6_final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ev_target[0]", "ev_target[1]", "ev_target[2]", "ev_target[3]", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[6]", "hwdata[7]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the key hash drops the low four bits of a function entry, AHB-Lite needs no SEQ and NONSEQ distinction here, and CTRL holds only bits 0, 1, 4, 5 and 8 to 15 of a write"

# ----------------------------------------------------------------------
# Hand-off views of release 2.3, the same in both bins
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/2.3/cgp.lef"
built     = "$grade_dir/views/cgp.lef"

[[rebuilt]]
committed = "views/2.3/cgp_*.lib"
built     = "$grade_dir/views/cgp_*.lib"

# ----------------------------------------------------------------------
# Drop-in against release 1.3
# ----------------------------------------------------------------------

# In the 1.15 GHz bin release 2.3 takes the slot of release 1.3, which
# release 2.0 kept, so its outline, pin shapes and pin order are held.
[frozen]
start = "build/eco13/flow/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]
