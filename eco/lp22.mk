# ----------------------------------------------------------------------
# lp22.mk
# Release 2.2 functional ECO on the routed layout of 2.1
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

# ----------------------------------------------------------------------
# Spares, slot and picture
# ----------------------------------------------------------------------

.PHONY: check-spares-lp22 check-slot-lp22 check-gates-lp22 lp22-picture

# The spares of release 2.1 stay as its plan placed them
check-spares-lp22:
	@mkdir -p $(LP22)/checks
	$(PYTHON) scripts/check_spares.py --def $(LP22_FLOW)/6_final.def --plan $(LP_FLOW)/spares.json \
	    --chains $(LP22_FLOW)/reports/scan_chains.txt --revision 0x22 \
	    --lef-dir $(KIT)/lef --report $(LP22)/checks/spares.txt

check-slot-lp22:
	@mkdir -p $(LP22)/checks
	$(PYTHON) scripts/check_slot.py --def $(G125_FLOW)/6_final.def $(LP22_FLOW)/6_final.def \
	    --lef views/2.0/cgp.lef views/2.2/cgp.lef --report $(LP22)/checks/slot.txt

check-gates-lp22:
	@mkdir -p $(LP22)/checks
	$(PYTHON) scripts/check_gates.py --netlist $(LP22_FLOW)/cgp_final.v --bench $(LP22_SRC)/tb/cgp_tb.sv \
	    --cases $(LP22_SRC)/tests/cases/ --period-ns 0.8 --work $(LP22)/checks/gates \
	    --report $(LP22)/checks/gates.txt

lp22-picture: $(LP22_FLOW)/6_final.gds
	$(MAKE) picture PICTURE_DEF=$(LP22_FLOW)/6_final.def PICTURE=$(LP22_FLOW)/cgp.png PICTURE_SPARES=1

# ----------------------------------------------------------------------
# Views, own checks, tests and sign-off
# ----------------------------------------------------------------------

$(eval $(call release_views,LP22,$(LP22_FLOW),views/2.2,$(LP_SDC)))

LP22_VIEW_MODE_SDCS := $(LP22_VIEWS)/modes/cgp_func.sdc constraints/cgp_shift.sdc

$(LP22_VIEWS)/modes/cgp_func.sdc: $(call stamp,$(LP_SDC))
	@mkdir -p $(dir $@)
	cp $(LP_SDC) $@

$(LP22_VIEWS)/raw/cgp_ss.lib $(LP22_VIEWS)/raw/cgp_ff.lib $(LP22_VIEWS)/raw/cgp.lef $(LP22_VIEWS)/cgp.v \
        $(LP22_VIEWS)/cgp.spef $(VIEW_MODES:%=$(LP22_VIEWS)/cgp_%.sdc): VIEW_MODE_SDCS = $(LP22_VIEW_MODE_SDCS)
$(LP22_VIEWS)/raw/cgp_ss.lib $(LP22_VIEWS)/raw/cgp_ff.lib: $(LP22_VIEWS)/modes/cgp_func.sdc

LP22_SIGNOFF_CONFIG := signoff/cgp_lp.toml

$(eval $(call release_own_checks,LP22,$(LP22_FLOW),views/2.2,check-spares-lp22 check-slot-lp22 check-gates-lp22,$(LP22_SYNTH)/cgp.v,SDC=$(LP_SDC) \
    LATENCY_PERIOD=0.8 VIEWS_DESIGN=$(LP22)/design.json VIEWS_CONFIG=$(LP22_SIGNOFF_CONFIG)))

$(eval $(call release_tests,LP22,$(LP22_SIGNOFF_CONFIG), \
    $(LP22_SYNTH)/cgp.v lp22-gds lp22-own-checks lp22-views))

.PHONY: power-lp22

# Breakdown of the finished sign-off run's power, as for release 2.0
power-lp22:
	@mkdir -p $(LP22)/checks
	$(PYTHON) scripts/power_report.py --power $(SIGNOFF_OUT)/cgp_lp22 --netlist $(LP22_FLOW)/cgp_final.v \
	    --config $(LP22_SIGNOFF_CONFIG) --lef-dir $(KIT)/lef --report $(LP22)/checks/power.txt
