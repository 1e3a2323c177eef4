# ----------------------------------------------------------------------
# g125.mk
# Release 2.0, the 1.25 GHz grade of release 1.3
# ----------------------------------------------------------------------

# The RTL of release 1.3, and the grade's own timing patches after it
$(eval $(call release_sources,G125,$(BUILD)/g125,$(ECO13_PATCHES) $(sort $(wildcard eco/rtl_g125*.patch)),--clock clk=0.8 --sdc constraints/cgp_g125_func.sdc))

G125_FLOW     := $(G125)/flow
G125_SDC      := constraints/cgp_g125_func.sdc
G125_SETTINGS := flow/grade_g125.tcl

.PHONY: g125-src g125-synth g125-place g125-layout g125-gds g125-sdc

g125-src:    $(G125)/design.json
g125-synth:  $(G125_SYNTH)/cgp.v
g125-place:  $(G125_FLOW)/2_3_detail_place.odb
g125-layout: $(G125_FLOW)/6_eco.odb
g125-gds:    $(G125_FLOW)/6_final.gds $(G125_FLOW)/withdrawn.txt

# The functional constraints are generated from those of 1.15 GHz, and
# this target fails where the committed file is not what the generator
# writes.
g125-sdc:
	$(PYTHON) scripts/grade_sdc.py --check

# Synthesis keeps the revision nets, which release 1.2 connected by ECO
$(eval $(call release_synthesis,G125,$(G125_SDC),rtl/cgp_revision_cell.sv,SYNTH_KEEP_REVISION=1))

# ----------------------------------------------------------------------
# Layout, the stages of release 1.0 with the grade's settings
# ----------------------------------------------------------------------

G125_COMMON := $(filter-out $(SDC),$(FLOW_COMMON)) $(G125_SDC) $(G125_SETTINGS)
G125_ENV    := FLOW_DIR=$(G125_FLOW) SDC_FILE=$(G125_SDC) FLOW_GRADE=$(G125_SETTINGS) \
               SPARE_PLAN=$(G125_FLOW)/spares.tcl PIN_PLAN=$(G125_FLOW)/pins.tcl NETLIST=$(G125_SYNTH)/cgp.v

g125_stage = $(call flow_stage,$(G125_FLOW),$(1),$(2),$(G125_ENV),$(G125_COMMON))

$(eval $(call g125_stage,1_1_floorplan,$(G125_SYNTH)/cgp.v))
$(eval $(call g125_stage,1_2_macros,$(G125_FLOW)/1_1_floorplan.odb))
$(eval $(call g125_stage,1_3_pins,$(G125_FLOW)/1_2_macros.odb $(G125_FLOW)/pins.tcl))
$(eval $(call g125_stage,1_4_power,$(G125_FLOW)/1_3_pins.odb))
$(eval $(call g125_stage,1_5_scan_swap,$(G125_FLOW)/1_4_power.odb))
$(eval $(call g125_stage,2_1_global_place,$(G125_FLOW)/1_5_scan_swap.odb))
$(eval $(call g125_stage,2_2_scan_stitch,$(G125_FLOW)/2_1_global_place.odb flow/scan.tcl))
$(eval $(call g125_stage,2_3_detail_place,$(G125_FLOW)/2_2_scan_stitch.odb))
$(eval $(call g125_stage,3_cts,$(G125_FLOW)/2_3_detail_place.odb $(G125_FLOW)/spares.tcl flow/scan.tcl))
$(eval $(call g125_stage,4_1_global_route,$(G125_FLOW)/3_cts.odb))
$(eval $(call g125_stage,4_2_detail_route,$(G125_FLOW)/4_1_global_route.odb))
$(eval $(call g125_stage,5_1_fill,$(G125_FLOW)/4_2_detail_route.odb))
$(eval $(call g125_stage,5_2_final,$(G125_FLOW)/5_1_fill.odb))
$(eval $(call g125_stage,6_eco,$(G125_FLOW)/5_2_final.odb))

$(G125_FLOW)/2_3_detail_place.def: $(G125_FLOW)/2_3_detail_place.odb ;
$(G125_FLOW)/6_final.def $(G125_FLOW)/cgp_final.v: $(G125_FLOW)/6_eco.odb ;
$(G125_FLOW)/reports/3_cts_scan_chains.txt: $(G125_FLOW)/6_eco.odb ;

# The chains are cut again along the clock trees with the spare flops in,
# so their record is that of the tree stage
G125_CHAINS := $(G125_FLOW)/reports/3_cts_scan_chains.txt

# Pins of release 1.3, so that the grade drops into its slot
$(G125_FLOW)/pins.tcl: $(call stamp,scripts/pin_copy.py $(ECO13_FLOW)/6_final.def)
	@mkdir -p $(G125_FLOW)/reports
	$(PYTHON) scripts/pin_copy.py --def $(ECO13_FLOW)/6_final.def --out $@

# The spare plan is derived from the legal placement, by the rule of
# release 1.2 (doc/spares.rst)
$(G125_FLOW)/spares.json $(G125_FLOW)/spares.tcl &: $(call stamp,eco/spare_plan.py scripts/check_spares.py \
        scripts/check_scan.py scripts/gatesim.py scripts/report.py $(G125_FLOW)/2_3_detail_place.def)
	$(PYTHON) eco/spare_plan.py --def $(G125_FLOW)/2_3_detail_place.def --lef-dir $(KIT)/lef \
	    --out $(G125_FLOW)/spares.json --tcl $(G125_FLOW)/spares.tcl \
	    --report $(G125_FLOW)/reports/spare_plan.txt

$(G125_FLOW)/6_final.gds: $(call stamp,flow/stream_gds.py) $(G125_FLOW)/6_eco.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(G125_FLOW)/6_final.def -rd out=$@ > $(G125_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(G125_FLOW)/stream_gds.log; exit 1; }

$(G125_FLOW)/withdrawn.txt: $(call stamp,scripts/check_withdrawn.py) $(G125_FLOW)/6_final.gds
	$(PYTHON) scripts/check_withdrawn.py --netlist $(G125_FLOW)/cgp_final.v --netlist $(G125_SYNTH)/cgp.v \
	    --gds $(G125_FLOW)/6_final.gds --report $@

# ----------------------------------------------------------------------
# Path classes, spares and picture
# ----------------------------------------------------------------------

.PHONY: g125-classes check-spares-g125 check-slot-g125 g125-picture

G125_CLASS_STAGE ?= 4_1_global_route

# Worst setup slack of each class of path at a stage
g125-classes: $(G125_FLOW)/$(G125_CLASS_STAGE).odb
	FLOW_DIR=$(G125_FLOW) SDC_FILE=$(G125_SDC) CLASS_STAGE=$(G125_CLASS_STAGE) \
	    CLASS_REPORT=$(G125_FLOW)/reports/classes_$(G125_CLASS_STAGE).txt \
	    $(PNR) $(PNR_FLAGS) -log $(G125_FLOW)/classes_$(G125_CLASS_STAGE).log scripts/path_classes.tcl > /dev/null \
	    || { tail -20 $(G125_FLOW)/classes_$(G125_CLASS_STAGE).log; exit 1; }
	@cat $(G125_FLOW)/reports/classes_$(G125_CLASS_STAGE).txt

check-spares-g125:
	@mkdir -p $(G125)/checks
	$(PYTHON) scripts/check_spares.py --def $(G125_FLOW)/6_final.def --plan $(G125_FLOW)/spares.json \
	    --chains $(G125_CHAINS) --revision 0x13 \
	    --lef-dir $(KIT)/lef --report $(G125)/checks/spares.txt

# Outline, pins, straps and abstract against release 1.3, so that both
# releases take one slot on the chip
check-slot-g125:
	@mkdir -p $(G125)/checks
	$(PYTHON) scripts/check_slot.py --def $(ECO13_FLOW)/6_final.def $(G125_FLOW)/6_final.def \
	    --lef views/1.3/cgp.lef views/2.0/cgp.lef --report $(G125)/checks/slot.txt

g125-picture: $(G125_FLOW)/6_final.gds
	$(MAKE) picture PICTURE_DEF=$(G125_FLOW)/6_final.def PICTURE=$(G125_FLOW)/cgp.png PICTURE_SPARES=1

# ----------------------------------------------------------------------
# Views, own checks, tests and sign-off
# ----------------------------------------------------------------------

$(eval $(call release_views,G125,$(G125_FLOW),views/2.0,$(G125_SDC)))

# The view script names each mode after its constraint file, so the
# grade's functional constraints are copied under the name of the mode.
G125_VIEW_MODE_SDCS := $(G125_VIEWS)/modes/cgp_func.sdc constraints/cgp_shift.sdc

$(G125_VIEWS)/modes/cgp_func.sdc: $(call stamp,$(G125_SDC))
	@mkdir -p $(dir $@)
	cp $(G125_SDC) $@

$(G125_VIEWS)/raw/cgp_ss.lib $(G125_VIEWS)/raw/cgp_ff.lib $(G125_VIEWS)/raw/cgp.lef $(G125_VIEWS)/cgp.v \
        $(G125_VIEWS)/cgp.spef $(VIEW_MODES:%=$(G125_VIEWS)/cgp_%.sdc): VIEW_MODE_SDCS = $(G125_VIEW_MODE_SDCS)
$(G125_VIEWS)/raw/cgp_ss.lib $(G125_VIEWS)/raw/cgp_ff.lib: $(G125_VIEWS)/modes/cgp_func.sdc

G125_SIGNOFF_CONFIG := signoff/cgp_g125.toml

# The own checks of release 1.0 read the grade's constraints in place of
# those of 1.15 GHz
$(eval $(call release_own_checks,G125,$(G125_FLOW),views/2.0,check-spares-g125 check-slot-g125,$(G125_SYNTH)/cgp.v,SDC=$(G125_SDC) \
    SCAN_CHAINS=$(G125_CHAINS) LATENCY_PERIOD=0.8 VIEWS_DESIGN=$(G125)/design.json \
    VIEWS_CONFIG=$(G125_SIGNOFF_CONFIG)))

$(eval $(call release_tests,G125,$(G125_SIGNOFF_CONFIG), \
    $(G125_SYNTH)/cgp.v g125-gds g125-own-checks g125-views))
