# ----------------------------------------------------------------------
# lp.mk
# Release 2.1, the low-power revision of the 1.25 GHz grade: gated macro
# clocks, laid out anew in the slot of release 2.0. Its routed database
# carries release 2.2 (lp22.mk), which is signed off in its place.
# ----------------------------------------------------------------------

# The RTL and bench of release 1.3 as release 2.0 builds them, then the
# patches of release 2.1 in name order: the RTL's, and the bench's, which
# changes only the expected ID.
LP_BUILD       ?= $(BUILD)/lp
LP_OWN_PATCHES := $(sort $(wildcard eco/rtl_21*.patch)) eco/test_21.patch

$(eval $(call release_sources,LP,$(LP_BUILD),$(G125_PATCHES) $(LP_OWN_PATCHES),--clock clk=0.8 --sdc constraints/cgp_g125_func.sdc))

LP_FLOW     := $(LP)/flow
LP_SDC      := $(G125_SDC)
LP_SETTINGS := flow/grade_lp.tcl

.PHONY: lp-src lp-synth lp-place lp-layout lp-gds

lp-src:    $(LP)/design.json
lp-synth:  $(LP_SYNTH)/cgp.v
lp-place:  $(LP_FLOW)/2_3_detail_place.odb
lp-layout: $(LP_FLOW)/6_eco.odb
lp-gds:    $(LP_FLOW)/6_final.gds $(LP_FLOW)/withdrawn.txt

# Synthesis keeps the revision nets, as for release 2.0
$(eval $(call release_synthesis,LP,$(LP_SDC),rtl/cgp_revision_cell.sv,SYNTH_KEEP_REVISION=1))

# ----------------------------------------------------------------------
# Layout, the stages of release 1.0 with the grade's settings and the
# macro clock gates
# ----------------------------------------------------------------------

LP_COMMON := $(filter-out $(SDC),$(FLOW_COMMON)) $(LP_SDC) $(G125_SETTINGS) $(LP_SETTINGS)
LP_ENV    := FLOW_DIR=$(LP_FLOW) SDC_FILE=$(LP_SDC) FLOW_GRADE=$(LP_SETTINGS) \
             SPARE_PLAN=$(LP_FLOW)/spares.tcl PIN_PLAN=$(LP_FLOW)/pins.tcl NETLIST=$(LP_SYNTH)/cgp.v

lp_stage = $(call flow_stage,$(LP_FLOW),$(1),$(2),$(LP_ENV),$(LP_COMMON))

$(eval $(call lp_stage,1_1_floorplan,$(LP_SYNTH)/cgp.v))
$(eval $(call lp_stage,1_2_macros,$(LP_FLOW)/1_1_floorplan.odb))
$(eval $(call lp_stage,1_3_pins,$(LP_FLOW)/1_2_macros.odb $(LP_FLOW)/pins.tcl))
$(eval $(call lp_stage,1_4_power,$(LP_FLOW)/1_3_pins.odb))
$(eval $(call lp_stage,1_5_scan_swap,$(LP_FLOW)/1_4_power.odb))
$(eval $(call lp_stage,2_1_global_place,$(LP_FLOW)/1_5_scan_swap.odb))
$(eval $(call lp_stage,2_2_scan_stitch,$(LP_FLOW)/2_1_global_place.odb flow/scan.tcl))
$(eval $(call lp_stage,2_3_detail_place,$(LP_FLOW)/2_2_scan_stitch.odb))
$(eval $(call lp_stage,3_cts,$(LP_FLOW)/2_3_detail_place.odb $(LP_FLOW)/spares.tcl flow/scan.tcl))
$(eval $(call lp_stage,4_1_global_route,$(LP_FLOW)/3_cts.odb))
$(eval $(call lp_stage,4_2_detail_route,$(LP_FLOW)/4_1_global_route.odb))
$(eval $(call lp_stage,5_1_fill,$(LP_FLOW)/4_2_detail_route.odb))
$(eval $(call lp_stage,5_2_final,$(LP_FLOW)/5_1_fill.odb))
$(eval $(call lp_stage,6_eco,$(LP_FLOW)/5_2_final.odb))

$(LP_FLOW)/2_3_detail_place.def: $(LP_FLOW)/2_3_detail_place.odb ;
$(LP_FLOW)/6_final.def $(LP_FLOW)/cgp_final.v: $(LP_FLOW)/6_eco.odb ;
$(LP_FLOW)/reports/3_cts_scan_chains.txt: $(LP_FLOW)/6_eco.odb ;

# The chains are cut again along the clock trees, as for release 2.0
LP_CHAINS := $(LP_FLOW)/reports/3_cts_scan_chains.txt

# Pins of release 2.0, so that release 2.1 drops into its slot
$(LP_FLOW)/pins.tcl: $(call stamp,scripts/pin_copy.py $(G125_FLOW)/6_final.def)
	@mkdir -p $(LP_FLOW)/reports
	$(PYTHON) scripts/pin_copy.py --def $(G125_FLOW)/6_final.def --out $@

# The spare plan is derived from the legal placement, by the rule of
# release 1.2 (doc/spares.rst)
$(LP_FLOW)/spares.json $(LP_FLOW)/spares.tcl &: $(call stamp,eco/spare_plan.py scripts/check_spares.py \
        scripts/check_scan.py scripts/gatesim.py scripts/report.py $(LP_FLOW)/2_3_detail_place.def)
	$(PYTHON) eco/spare_plan.py --def $(LP_FLOW)/2_3_detail_place.def --lef-dir $(KIT)/lef \
	    --out $(LP_FLOW)/spares.json --tcl $(LP_FLOW)/spares.tcl \
	    --report $(LP_FLOW)/reports/spare_plan.txt

$(LP_FLOW)/6_final.gds: $(call stamp,flow/stream_gds.py) $(LP_FLOW)/6_eco.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(LP_FLOW)/6_final.def -rd out=$@ > $(LP_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(LP_FLOW)/stream_gds.log; exit 1; }

$(LP_FLOW)/withdrawn.txt: $(call stamp,scripts/check_withdrawn.py) $(LP_FLOW)/6_final.gds
	$(PYTHON) scripts/check_withdrawn.py --netlist $(LP_FLOW)/cgp_final.v --netlist $(LP_SYNTH)/cgp.v \
	    --gds $(LP_FLOW)/6_final.gds --report $@

# ----------------------------------------------------------------------
# Path classes and picture
# ----------------------------------------------------------------------

.PHONY: lp-classes lp-picture

LP_CLASS_STAGE ?= 4_1_global_route

# Worst setup slack of each class of path at a stage
lp-classes: $(LP_FLOW)/$(LP_CLASS_STAGE).odb
	FLOW_DIR=$(LP_FLOW) SDC_FILE=$(LP_SDC) CLASS_STAGE=$(LP_CLASS_STAGE) \
	    CLASS_REPORT=$(LP_FLOW)/reports/classes_$(LP_CLASS_STAGE).txt \
	    $(PNR) $(PNR_FLAGS) -log $(LP_FLOW)/classes_$(LP_CLASS_STAGE).log scripts/path_classes.tcl > /dev/null \
	    || { tail -20 $(LP_FLOW)/classes_$(LP_CLASS_STAGE).log; exit 1; }
	@cat $(LP_FLOW)/reports/classes_$(LP_CLASS_STAGE).txt

lp-picture: $(LP_FLOW)/6_final.gds
	$(MAKE) picture PICTURE_DEF=$(LP_FLOW)/6_final.def PICTURE=$(LP_FLOW)/cgp.png PICTURE_SPARES=1

# ----------------------------------------------------------------------
# Power breakdown and macro clocks
# ----------------------------------------------------------------------

.PHONY: power-g125

# Breakdown of a finished sign-off run's power by class, unit, threshold
# voltage and macro duty. It reads the run and starts none.
power-g125:
	@mkdir -p $(G125)/checks
	$(PYTHON) scripts/power_report.py --power $(SIGNOFF_OUT)/cgp_g125 --netlist $(G125_FLOW)/cgp_final.v \
	    --config signoff/cgp_g125.toml --lef-dir $(KIT)/lef --report $(G125)/checks/power.txt

# Clock arrival at each macro at SS (late) and FF (early), from paths that
# start at the macro, for releases 2.0, 2.1, 2.2 and 2.3
.PHONY: macro-clock-g125 macro-clock-lp macro-clock-lp22 macro-clock-lp23

macro-clock-g125 macro-clock-lp macro-clock-lp22 macro-clock-lp23: macro-clock-%:
	@mkdir -p $(BUILD)/$*/checks
	FLOW_DIR=$(BUILD)/$*/flow SDC_FILE=$(G125_SDC) CLOCK_STAGE=6_eco \
	    MACRO_CLOCK_REPORT=$(BUILD)/$*/checks/macro_clock.txt \
	    $(PNR) -threads 4 -no_splash -exit -log $(BUILD)/$*/checks/macro_clock.log scripts/macro_clock.tcl > /dev/null \
	    || { tail -20 $(BUILD)/$*/checks/macro_clock.log; exit 1; }
	@cat $(BUILD)/$*/checks/macro_clock.txt
