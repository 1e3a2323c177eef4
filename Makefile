# ----------------------------------------------------------------------
# Makefile
# Builds the cgp block from RTL to GDS and hand-off views
# ----------------------------------------------------------------------

include tools/tools.mk

PYTHON    ?= python3
BUILD     := build
KIT       := $(BUILD)/kit
SYNTH_OUT := $(BUILD)/synth
FLOW      := $(BUILD)/flow
VIEWS     := $(BUILD)/views
STAMPS    := $(BUILD)/stamps

RTL       := rtl/cgp_pkg.sv $(filter-out rtl/cgp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC       := constraints/cgp_func.sdc
NETLIST   := $(SYNTH_OUT)/cgp.v

export KIT_DIR   := $(KIT)
export FLOW_DIR  := $(FLOW)
export SDC_FILE  := $(SDC)

.PHONY: all kit synth floorplan place cts route gds eco views picture check correlate clean FORCE
.DELETE_ON_ERROR:

all: gds

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A target depends on the stamps of its inputs. A stamp is rewritten only
# when the checksum of its file changes, so a file that is touched but
# not changed redoes nothing.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

FORCE:

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

kit: $(KIT)/release.txt

$(KIT)/release.txt: $(call stamp,scripts/release_setup.py)
	$(PYTHON) scripts/release_setup.py --out $(KIT)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(call stamp,$(SYNTH_SCRIPT) $(RTL) $(SDC) $(KIT)/release.txt)
	@mkdir -p $(SYNTH_OUT)
	KIT_DIR=$(KIT) SYNTH_DIR=$(SYNTH_OUT) RTL_FILES="$(RTL)" SDC_FILE=$(SDC) \
	    SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@tail -4 $(SYNTH_OUT)/synth.log

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

FLOW_COMMON := flow/settings.tcl flow/open.tcl $(PNR_HOOKS) $(SDC) $(KIT)/release.txt

# flow_stage FOLDER, NAME, INPUT, ENVIRONMENT, COMMON: the database of NAME
# in FOLDER from its script, the shared inputs COMMON and its input
define flow_stage
$(1)/$(2).odb: $(call stamp,flow/$(2).tcl $(5) $(3))
	@mkdir -p $(1)/reports
	$(4) $(PNR) $(PNR_FLAGS) -log $(1)/$(2).log flow/$(2).tcl > /dev/null \
	    || { tail -20 $(1)/$(2).log; exit 1; }
endef

# stage NAME, INPUT: a stage of release 1.0
stage = $(call flow_stage,$(FLOW),$(1),$(2),NETLIST=$(NETLIST),$(FLOW_COMMON))

$(eval $(call stage,1_1_floorplan,$(NETLIST)))
$(eval $(call stage,1_2_macros,$(FLOW)/1_1_floorplan.odb))
$(eval $(call stage,1_3_pins,$(FLOW)/1_2_macros.odb))
$(eval $(call stage,1_4_power,$(FLOW)/1_3_pins.odb))
$(eval $(call stage,1_5_scan_swap,$(FLOW)/1_4_power.odb))
$(eval $(call stage,2_1_global_place,$(FLOW)/1_5_scan_swap.odb))
$(eval $(call stage,2_2_scan_stitch,$(FLOW)/2_1_global_place.odb flow/scan.tcl))
$(eval $(call stage,2_3_detail_place,$(FLOW)/2_2_scan_stitch.odb))
$(eval $(call stage,3_cts,$(FLOW)/2_3_detail_place.odb flow/scan.tcl))
$(eval $(call stage,4_1_global_route,$(FLOW)/3_cts.odb))
$(eval $(call stage,4_2_detail_route,$(FLOW)/4_1_global_route.odb))
$(eval $(call stage,5_1_fill,$(FLOW)/4_2_detail_route.odb))
$(eval $(call stage,5_2_final,$(FLOW)/5_1_fill.odb))
$(eval $(call stage,6_eco,$(FLOW)/5_2_final.odb))

floorplan: $(FLOW)/1_5_scan_swap.odb
place:     $(FLOW)/2_3_detail_place.odb
cts:       $(FLOW)/3_cts.odb
route:     $(FLOW)/4_2_detail_route.odb
eco:       $(FLOW)/6_eco.odb

# The ECO stage writes the final DEF and netlist beside its database
$(FLOW)/6_final.def $(FLOW)/cgp_final.v: $(FLOW)/6_eco.odb ;

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The final DEF, netlist and GDS are those of the ECO stage.
GDS_INPUTS := flow/stream_gds.py $(FLOW)/6_eco.odb

gds: $(FLOW)/6_final.gds $(FLOW)/withdrawn.txt

$(FLOW)/6_final.gds: $(call stamp,$(GDS_INPUTS))
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(FLOW)/6_final.def -rd out=$@ > $(FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(FLOW)/stream_gds.log; exit 1; }

$(FLOW)/withdrawn.txt: $(call stamp,scripts/check_withdrawn.py $(FLOW)/6_final.gds)
	$(PYTHON) scripts/check_withdrawn.py --netlist $(FLOW)/cgp_final.v --netlist $(NETLIST) \
	    --gds $(FLOW)/6_final.gds --report $@

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEW_CORNERS    := ss ff
VIEW_MODES      := func shift
VIEW_MODE_SDCS  := $(VIEW_MODES:%=constraints/cgp_%.sdc)
VIEW_FILES      := cgp.gds cgp.lef cgp.v cgp.spef $(VIEW_MODES:%=cgp_%.sdc) $(VIEW_CORNERS:%=cgp_%.lib)
COMMITTED_VIEWS := cgp.lef $(VIEW_CORNERS:%=cgp_%.lib)
VIEW_HEADER     := Generated by make views (flow/views.tcl) from the final layout. Do not edit.
VIEW_INPUTS     := flow/views.tcl $(FLOW_COMMON) $(FLOW)/6_eco.odb $(VIEWS)/cgp_views.sdc $(VIEW_MODE_SDCS)

.PHONY: views-commit

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# Timing views come from an SDC without driving cells, which would count
# the port driver into every arc, and from one session a corner.
$(VIEWS)/cgp_views.sdc: $(call stamp,$(SDC))
	@mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $(SDC) > $@

# view_session CORNER, VIEWS, FLOW: one session of the view script at
# CORNER alone, on the final database in FLOW
define view_session
	FLOW_DIR=$(3) VIEW_CORNER=$(1) VIEW_DIR=$(2) SDC_FILE=$(2)/cgp_views.sdc VIEW_MODE_SDCS="$(VIEW_MODE_SDCS)" \
	    $(PNR) $(PNR_FLAGS) -log $(2)/views_$(1).log flow/views.tcl > /dev/null \
	    || { tail -20 $(2)/views_$(1).log; exit 1; }
endef

# The slow session also writes the parasitics, which the fast one reads,
# the abstract, the netlist and the SDC of each mode. Files under raw/ are
# as the writer left them.
$(VIEWS)/raw/cgp_ss.lib $(VIEWS)/raw/cgp.lef $(VIEWS)/cgp.v $(VIEWS)/cgp.spef $(VIEW_MODES:%=$(VIEWS)/cgp_%.sdc) &: \
        $(call stamp,$(VIEW_INPUTS))
	$(call view_session,ss,$(VIEWS),$(FLOW))

$(VIEWS)/raw/cgp_ff.lib: $(call stamp,$(VIEW_INPUTS)) $(VIEWS)/cgp.spef
	$(call view_session,ff,$(VIEWS),$(FLOW))

$(VIEWS)/cgp.gds: $(call stamp,$(FLOW)/6_final.gds)
	@mkdir -p $(VIEWS)
	cp $(FLOW)/6_final.gds $@

# The committed views open with the header in place of the writer's stamp.
# The abstract blocks every layer in use over the whole outline. M8 and M9
# carry only the supply straps, which are pins, so their blocks are taken
# out to keep the pins reachable and the rest of both layers free.
define abstract_header
	{ echo '# $(VIEW_HEADER)'; \
	  awk 'NR == 1 && /generated-by/ { next } \
	       /^ *OBS *$$/ { obstruction = 1 } \
	       obstruction && $$1 == "LAYER" { drop = ($$2 == "M8" || $$2 == "M9") } \
	       obstruction && /^ *END *$$/ { obstruction = 0; drop = 0 } \
	       !drop' $<; } > $@
endef

define liberty_header
	{ echo '/* $(VIEW_HEADER) */'; sed '1{/generated-by/d}' $<; } > $@
endef

$(VIEWS)/cgp.lef: $(VIEWS)/raw/cgp.lef
	$(abstract_header)

$(VIEWS)/cgp_%.lib: $(VIEWS)/raw/cgp_%.lib
	$(liberty_header)

# ----------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------

PICTURE_DEF ?= $(FLOW)/6_final.def
PICTURE     ?= $(FLOW)/cgp.png

picture: $(PICTURE)

$(PICTURE): $(call stamp,flow/picture.py $(PICTURE_DEF))
	$(KLAYOUT) -zz -r flow/picture.py -rd kit=$(KIT) -rd def_file=$(PICTURE_DEF) \
	    $(if $(filter 1,$(PICTURE_GATES)),-rd gates=1) -rd out=$@ > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	@head -2 $(basename $@).log

CHECK_DEF ?= $(FLOW)/2_3_detail_place.def

check: $(CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl \
	    --floorplan $(FLOW)/floorplan.txt

# Layout session against a sign-off run on the final layout: worst slack,
# and slew and routed layers at the load pins named in CORRELATE_PINS
CORRELATE_RUN  ?= $(BUILD)/signoff/cgp
CORRELATE_PINS ?=

correlate: $(FLOW)/6_final.def
	@test -n "$(CORRELATE_PINS)" || { echo "CORRELATE_PINS names no pin"; exit 1; }
	CORRELATE_DEF=$(FLOW)/6_final.def CORRELATE_SPEF_DIR=$(CORRELATE_RUN)/parasitics \
	    CORRELATE_PINS='$(CORRELATE_PINS)' CORRELATE_OUT=$(FLOW)/reports/correlate.txt \
	    $(PNR) $(PNR_FLAGS) -log $(FLOW)/correlate.log scripts/correlate.tcl > /dev/null \
	    || { tail -20 $(FLOW)/correlate.log; exit 1; }
	@cat $(FLOW)/reports/correlate.txt

# ----------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_OUT) $(FLOW) $(VIEWS) $(STAMPS) $(KIT)

# ----------------------------------------------------------------------
# Equivalence, own checks, tests and sign-off
# ----------------------------------------------------------------------

include tools/equiv.mk
include checks.mk
include eco/release.mk
include eco/eco.mk
include eco/eco_12.mk
include eco/eco_13.mk
include eco/g125.mk
include eco/lp.mk
include eco/lp22.mk
include eco/lp23.mk
include ci.mk
