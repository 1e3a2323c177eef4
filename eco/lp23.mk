# ----------------------------------------------------------------------
# lp23.mk
# Release 2.3 functional ECO on the routed layout of 2.2
# ----------------------------------------------------------------------

# The patches of release 2.2, then the write data check and its cases in
# the bench
LP23_OWN_PATCHES := eco/rtl_23.patch $(wildcard eco/test_23.patch)

$(eval $(call release_sources,LP23,$(BUILD)/lp23,$(LP_PATCHES) $(LP22_OWN_PATCHES) $(LP23_OWN_PATCHES),--clock clk=0.8 --sdc constraints/cgp_g125_func.sdc))

LP23_FLOW    := $(LP23)/flow
LP23_PREFIX  := eco23
# Revision cells, read in place
LP23_FREE    := u_regs.g_revision*

.PHONY: lp23-src lp23-synth lp23-layout lp23-gds

lp23-src:    $(LP23)/design.json
lp23-synth:  $(LP23_SYNTH)/cgp.v
lp23-layout: $(LP23_FLOW)/6_eco.odb
lp23-gds:    $(LP23_FLOW)/6_final.gds $(LP23_FLOW)/withdrawn.txt

$(eval $(call release_synthesis,LP23,$(LP_SDC),rtl/cgp_revision_cell.sv,SYNTH_KEEP_REVISION=1))

# ----------------------------------------------------------------------
# Layout, on the routed database of release 2.2
# ----------------------------------------------------------------------

$(LP23_FLOW)/0_released.odb: $(call stamp,$(LP22_FLOW)/6_eco.odb)
	@mkdir -p $(LP23_FLOW)/reports
	cp $(LP22_FLOW)/6_eco.odb $@

$(LP23_FLOW)/patch.json: $(call stamp,eco/cone_patch.py scripts/gatesim.py scripts/report.py \
        $(LP22_FLOW)/cgp_final.v) $(LP23_SYNTH)/cgp.v
	@mkdir -p $(LP23_FLOW)/reports
	$(PYTHON) eco/cone_patch.py --new $(LP23_SYNTH)/cgp.v --layout $(LP22_FLOW)/cgp_final.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --inserted 'scan_out*' --free '$(LP23_FREE)' --prefix $(LP23_PREFIX) \
	    --out $@ --report $(LP23_FLOW)/reports/cone.txt

$(LP23_FLOW)/6_eco.odb: $(call stamp,eco/eco.tcl eco/eco_22.tcl eco/eco_23.tcl flow/scan.tcl $(LP_COMMON) \
        $(LP23_FLOW)/patch.json $(LP23_FLOW)/0_released.odb)
	FLOW_DIR=$(LP23_FLOW) SDC_FILE=$(LP_SDC) FLOW_GRADE=$(LP_SETTINGS) \
	    SPARE_PLAN=$(LP_FLOW)/spares.tcl PIN_PLAN=$(LP_FLOW)/pins.tcl NETLIST=$(LP23_SYNTH)/cgp.v \
	    ECO_PATCH=$(LP23_FLOW)/patch.tcl ECO_PREFIX=$(LP23_PREFIX) ECO_STEPS=eco/eco_23.tcl \
	    $(PNR) $(PNR_FLAGS) -log $(LP23_FLOW)/eco.log eco/eco.tcl > /dev/null \
	    || { tail -20 $(LP23_FLOW)/eco.log; exit 1; }
	@grep '^ECO:' $(LP23_FLOW)/eco.log

$(LP23_FLOW)/6_final.def $(LP23_FLOW)/cgp_final.v $(LP23_FLOW)/reports/scan_chains.txt: $(LP23_FLOW)/6_eco.odb ;

$(LP23_FLOW)/6_final.gds: $(call stamp,flow/stream_gds.py) $(LP23_FLOW)/6_eco.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(LP23_FLOW)/6_final.def -rd out=$@ > $(LP23_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(LP23_FLOW)/stream_gds.log; exit 1; }

$(LP23_FLOW)/withdrawn.txt: $(call stamp,scripts/check_withdrawn.py) $(LP23_FLOW)/6_final.gds
	$(PYTHON) scripts/check_withdrawn.py --netlist $(LP23_FLOW)/cgp_final.v --netlist $(LP23_SYNTH)/cgp.v \
	    --gds $(LP23_FLOW)/6_final.gds --report $@

# ----------------------------------------------------------------------
# Spares, slot and picture
# ----------------------------------------------------------------------

.PHONY: check-spares-lp23 check-slot-lp23 check-gates-lp23 lp23-picture

# The spares of release 2.1 stay as its plan placed them
check-spares-lp23:
	@mkdir -p $(LP23)/checks
	$(PYTHON) scripts/check_spares.py --def $(LP23_FLOW)/6_final.def --plan $(LP_FLOW)/spares.json \
	    --chains $(LP23_FLOW)/reports/scan_chains.txt --revision 0x23 \
	    --lef-dir $(KIT)/lef --report $(LP23)/checks/spares.txt

check-slot-lp23:
	@mkdir -p $(LP23)/checks
	$(PYTHON) scripts/check_slot.py --def $(G125_FLOW)/6_final.def $(LP23_FLOW)/6_final.def \
	    --lef views/2.0/cgp.lef views/2.3/cgp.lef --report $(LP23)/checks/slot.txt

check-gates-lp23:
	@mkdir -p $(LP23)/checks
	$(PYTHON) scripts/check_gates.py --netlist $(LP23_FLOW)/cgp_final.v --bench $(LP23_SRC)/tb/cgp_tb.sv \
	    --cases $(LP23_SRC)/tests/cases/ --period-ns 0.8 --work $(LP23)/checks/gates \
	    --report $(LP23)/checks/gates.txt

lp23-picture: $(LP23_FLOW)/6_final.gds
	$(MAKE) picture PICTURE_DEF=$(LP23_FLOW)/6_final.def PICTURE=$(LP23_FLOW)/cgp.png PICTURE_SPARES=1

# ----------------------------------------------------------------------
# Views, own checks, tests and sign-off
# ----------------------------------------------------------------------

$(eval $(call release_views,LP23,$(LP23_FLOW),views/2.3,$(LP_SDC)))

LP23_VIEW_MODE_SDCS := $(LP23_VIEWS)/modes/cgp_func.sdc constraints/cgp_shift.sdc

$(LP23_VIEWS)/modes/cgp_func.sdc: $(call stamp,$(LP_SDC))
	@mkdir -p $(dir $@)
	cp $(LP_SDC) $@

$(LP23_VIEWS)/raw/cgp_ss.lib $(LP23_VIEWS)/raw/cgp_ff.lib $(LP23_VIEWS)/raw/cgp.lef $(LP23_VIEWS)/cgp.v \
        $(LP23_VIEWS)/cgp.spef $(VIEW_MODES:%=$(LP23_VIEWS)/cgp_%.sdc): VIEW_MODE_SDCS = $(LP23_VIEW_MODE_SDCS)
$(LP23_VIEWS)/raw/cgp_ss.lib $(LP23_VIEWS)/raw/cgp_ff.lib: $(LP23_VIEWS)/modes/cgp_func.sdc

LP23_SIGNOFF_CONFIG := signoff/cgp_lp.toml

$(eval $(call release_own_checks,LP23,$(LP23_FLOW),views/2.3,check-spares-lp23 check-slot-lp23 check-gates-lp23,$(LP23_SYNTH)/cgp.v,SDC=$(LP_SDC) \
    LATENCY_PERIOD=0.8 VIEWS_DESIGN=$(LP23)/design.json VIEWS_CONFIG=$(LP23_SIGNOFF_CONFIG)))

$(eval $(call release_tests,LP23,$(LP23_SIGNOFF_CONFIG), \
    $(LP23_SYNTH)/cgp.v lp23-gds lp23-own-checks lp23-views))

.PHONY: power-lp23

# Breakdown of the finished sign-off run's power, as for release 2.0
power-lp23:
	@mkdir -p $(LP23)/checks
	$(PYTHON) scripts/power_report.py --power $(SIGNOFF_OUT)/cgp_lp23 --netlist $(LP23_FLOW)/cgp_final.v \
	    --config $(LP23_SIGNOFF_CONFIG) --lef-dir $(KIT)/lef --report $(LP23)/checks/power.txt

# ----------------------------------------------------------------------
# The 1.15 GHz bin
# ----------------------------------------------------------------------

# The same layout signed off at the limits and constraints of the 1.15 GHz
# bin, in the slot of release 1.3
LP115_CONFIG := signoff/cgp_lp115.toml

$(LP23)/design_115.json: $(call stamp,eco/design_json.py) $(LP23_SRC)/applied
	$(PYTHON) eco/design_json.py --source $(LP23_SRC)/design.json --root $(LP23_SRC) --out $@ \
	    --clock clk=0.869565 --sdc $(SDC)

.PHONY: lp115-function lp115-signoff check-gates-lp115 check-views-lp115

lp115-function: $(LP23)/design_115.json
	signoff run $(LP115_CONFIG) --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lp115_function

check-gates-lp115:
	@mkdir -p $(LP23)/checks
	$(PYTHON) scripts/check_gates.py --netlist $(LP23_FLOW)/cgp_final.v --bench $(LP23_SRC)/tb/cgp_tb.sv \
	    --cases $(LP23_SRC)/tests/cases/ --period-ns 0.869565 --work $(LP23)/checks/gates_115 \
	    --report $(LP23)/checks/gates_115.txt

# The committed views against the port budgets of the 1.15 GHz bin
check-views-lp115: $(LP23)/design_115.json
	@mkdir -p $(LP23)/checks_115
	$(MAKE) check-views CHECKS=$(LP23)/checks_115 VIEWS_CHECKED=views/2.3 SDC=$(SDC) \
	    VIEWS_DESIGN=$(LP23)/design_115.json VIEWS_CONFIG=$(LP115_CONFIG)

lp115-signoff: $(LP23)/design_115.json $(LP23_SYNTH)/cgp.v lp23-gds lp23-own-checks lp23-views eco13-gds
	$(MAKE) check-gates-lp115 check-views-lp115
	signoff run $(LP115_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cgp_lp115
