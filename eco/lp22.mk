# ----------------------------------------------------------------------
# lp22.mk
# Release 2.2 functional ECO on the routed layout of 2.1. Its routed
# database carries release 2.3 (lp23.mk), which is signed off in its place.
# ----------------------------------------------------------------------

# The patches of release 2.1, then the register block's mend and its
# reset cases in the bench
LP22_OWN_PATCHES := $(sort $(wildcard eco/rtl_22*.patch)) $(wildcard eco/test_22.patch)

$(eval $(call release_sources,LP22,$(BUILD)/lp22,$(LP_PATCHES) $(LP22_OWN_PATCHES),--clock clk=0.8 --sdc constraints/cgp_g125_func.sdc))

LP22_FLOW    := $(LP22)/flow
LP22_PREFIX  := eco22
# Revision cells, read in place, and the request fields, whose changed
# load condition needs the fabric reset with a rare address phase
LP22_FREE    := u_regs.g_revision*
LP22_CHANGED := u_regs.request_index* u_regs.request_write*

.PHONY: lp22-src lp22-synth lp22-layout lp22-gds

lp22-src:    $(LP22)/design.json
lp22-synth:  $(LP22_SYNTH)/cgp.v
lp22-layout: $(LP22_FLOW)/6_eco.odb
lp22-gds:    $(LP22_FLOW)/6_final.gds $(LP22_FLOW)/withdrawn.txt

$(eval $(call release_synthesis,LP22,$(LP_SDC),rtl/cgp_revision_cell.sv,SYNTH_KEEP_REVISION=1))

# ----------------------------------------------------------------------
# Layout, on the routed database of release 2.1
# ----------------------------------------------------------------------

$(LP22_FLOW)/0_released.odb: $(call stamp,$(LP_FLOW)/6_eco.odb)
	@mkdir -p $(LP22_FLOW)/reports
	cp $(LP_FLOW)/6_eco.odb $@

$(LP22_FLOW)/patch.json: $(call stamp,eco/cone_patch.py scripts/gatesim.py scripts/report.py \
        $(LP_FLOW)/cgp_final.v) $(LP22_SYNTH)/cgp.v
	@mkdir -p $(LP22_FLOW)/reports
	$(PYTHON) eco/cone_patch.py --new $(LP22_SYNTH)/cgp.v --layout $(LP_FLOW)/cgp_final.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --inserted 'scan_out*' --free '$(LP22_FREE)' \
	    $(addprefix --changed ,$(LP22_CHANGED)) --prefix $(LP22_PREFIX) \
	    --out $@ --report $(LP22_FLOW)/reports/cone.txt

$(LP22_FLOW)/6_eco.odb: $(call stamp,eco/eco.tcl eco/eco_22.tcl flow/scan.tcl $(LP_COMMON) \
        $(LP22_FLOW)/patch.json $(LP22_FLOW)/0_released.odb)
	FLOW_DIR=$(LP22_FLOW) SDC_FILE=$(LP_SDC) FLOW_GRADE=$(LP_SETTINGS) \
	    SPARE_PLAN=$(LP_FLOW)/spares.tcl PIN_PLAN=$(LP_FLOW)/pins.tcl NETLIST=$(LP22_SYNTH)/cgp.v \
	    ECO_PATCH=$(LP22_FLOW)/patch.tcl ECO_PREFIX=$(LP22_PREFIX) ECO_STEPS=eco/eco_22.tcl \
	    $(PNR) $(PNR_FLAGS) -log $(LP22_FLOW)/eco.log eco/eco.tcl > /dev/null \
	    || { tail -20 $(LP22_FLOW)/eco.log; exit 1; }
	@grep '^ECO:' $(LP22_FLOW)/eco.log

$(LP22_FLOW)/6_final.def $(LP22_FLOW)/cgp_final.v $(LP22_FLOW)/reports/scan_chains.txt: $(LP22_FLOW)/6_eco.odb ;

$(LP22_FLOW)/6_final.gds: $(call stamp,flow/stream_gds.py) $(LP22_FLOW)/6_eco.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(LP22_FLOW)/6_final.def -rd out=$@ > $(LP22_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(LP22_FLOW)/stream_gds.log; exit 1; }

$(LP22_FLOW)/withdrawn.txt: $(call stamp,scripts/check_withdrawn.py) $(LP22_FLOW)/6_final.gds
	$(PYTHON) scripts/check_withdrawn.py --netlist $(LP22_FLOW)/cgp_final.v --netlist $(LP22_SYNTH)/cgp.v \
	    --gds $(LP22_FLOW)/6_final.gds --report $@
