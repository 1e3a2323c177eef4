# ----------------------------------------------------------------------
# eco_12.mk
# Release 1.2 spares and revision field on release 1.1
# ----------------------------------------------------------------------

ECO12          := $(BUILD)/eco12
ECO12_SRC      := $(ECO12)/src
ECO12_SYNTH    := $(ECO12)/synth
ECO12_FLOW     := $(ECO12)/flow
ECO12_PATCHES  := $(ECO_PATCHES) eco/rtl_12.patch $(wildcard eco/test_12.patch)
ECO12_PREFIX   := eco12
ECO12_RTL       = $(ECO12_SRC)/rtl/cgp_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO12_SRC)/rtl/*.sv)))
# Revision cells, whose outputs the cone search takes as free values
ECO12_FREE     := u_regs.g_revision*

.PHONY: eco12-src eco12-synth eco12-layout eco12-gds

eco12-src:    $(ECO12)/design.json
eco12-synth:  $(ECO12_SYNTH)/cgp.v
eco12-layout: $(ECO12_FLOW)/6_eco.odb
eco12-gds:    $(ECO12_FLOW)/6_final.gds

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# The patches of release 1.1 first, then those of release 1.2
$(ECO12_SRC)/applied: $(call stamp,$(ECO12_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -s -p1 -d $(ECO12_SRC) < $$patch || exit 1; done
	touch $@

$(ECO12)/design.json: $(call stamp,eco/design_json.py) $(ECO12_SRC)/applied
	$(PYTHON) eco/design_json.py --source $(ECO12_SRC)/design.json --root $(ECO12_SRC) --out $@

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

ECO12_RTL_COPY := $(addprefix $(ECO12_SRC)/,$(wildcard rtl/*.sv) rtl/cgp_revision_cell.sv)

$(ECO12_RTL_COPY): $(ECO12_SRC)/applied ;

$(ECO12_SYNTH)/cgp.v: $(call stamp,$(SYNTH_SCRIPT) $(SDC) $(KIT)/release.txt $(ECO12_RTL_COPY))
	@mkdir -p $(ECO12_SYNTH)
	KIT_DIR=$(KIT) SYNTH_DIR=$(ECO12_SYNTH) RTL_FILES="$(ECO12_RTL)" SDC_FILE=$(SDC) \
	    SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(ECO12_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO12_SYNTH)/synth.log; exit 1; }
	@tail -4 $(ECO12_SYNTH)/synth.log

# ----------------------------------------------------------------------
# Layout, on the routed database of release 1.1
# ----------------------------------------------------------------------

# The stages write the final DEF and netlist beside their databases
$(ECO_FLOW)/6_final.def $(ECO_FLOW)/cgp_final.v: $(ECO_FLOW)/6_eco.odb ;
$(ECO12_FLOW)/6_final.def $(ECO12_FLOW)/cgp_final.v: $(ECO12_FLOW)/6_eco.odb ;

$(ECO12_FLOW)/0_released.odb: $(call stamp,$(ECO_FLOW)/6_eco.odb)
	@mkdir -p $(ECO12_FLOW)/reports
	cp $(ECO_FLOW)/6_eco.odb $@

$(ECO12_FLOW)/patch.json: $(call stamp,eco/cone_patch.py scripts/gatesim.py scripts/report.py \
        $(ECO_FLOW)/cgp_final.v) $(ECO12_SYNTH)/cgp.v
	@mkdir -p $(ECO12_FLOW)/reports
	$(PYTHON) eco/cone_patch.py --new $(ECO12_SYNTH)/cgp.v --layout $(ECO_FLOW)/cgp_final.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --inserted 'scan_out*' --free '$(ECO12_FREE)' \
	    --prefix $(ECO12_PREFIX) --out $@ --report $(ECO12_FLOW)/reports/cone.txt

# The spare plan is derived from the layout of release 1.1 (doc/spares.rst)
$(ECO12_FLOW)/spares.json: $(call stamp,eco/spare_plan.py scripts/check_spares.py scripts/check_scan.py \
        scripts/gatesim.py scripts/report.py $(ECO_FLOW)/6_final.def)
	@mkdir -p $(ECO12_FLOW)/reports
	$(PYTHON) eco/spare_plan.py --def $(ECO_FLOW)/6_final.def --lef-dir $(KIT)/lef \
	    --out $@ --tcl $(ECO12_FLOW)/spares.tcl --report $(ECO12_FLOW)/reports/spare_plan.txt

# The patch and the plan are judged by content, since a change of a script
# that they import rewrites them unchanged
$(ECO12_FLOW)/6_eco.odb: $(call stamp,eco/eco.tcl eco/eco_12.tcl flow/scan.tcl $(FLOW_COMMON) \
        $(ECO12_FLOW)/patch.json $(ECO12_FLOW)/spares.json $(ECO12_FLOW)/0_released.odb)
	FLOW_DIR=$(ECO12_FLOW) ECO_PATCH=$(ECO12_FLOW)/patch.tcl ECO_PREFIX=$(ECO12_PREFIX) \
	    ECO_STEPS=eco/eco_12.tcl ECO_SPARE_PLAN=$(ECO12_FLOW)/spares.tcl \
	    $(PNR) $(PNR_FLAGS) -log $(ECO12_FLOW)/eco.log eco/eco.tcl > /dev/null \
	    || { tail -20 $(ECO12_FLOW)/eco.log; exit 1; }
	@grep '^ECO:' $(ECO12_FLOW)/eco.log | grep -v 'clocked from\|revision cell\|in the chain'

$(ECO12_FLOW)/6_final.gds: $(call stamp,flow/stream_gds.py) $(ECO12_FLOW)/6_eco.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(ECO12_FLOW)/6_final.def -rd out=$@ > $(ECO12_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(ECO12_FLOW)/stream_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------

ECO12_VIEWS       := $(ECO12)/views
ECO12_VIEW_INPUTS := flow/views.tcl $(FLOW_COMMON) $(ECO12_FLOW)/6_eco.odb $(ECO12_VIEWS)/cgp_views.sdc \
                     $(VIEW_MODE_SDCS)

.PHONY: eco12-views eco12-views-commit

eco12-views: $(addprefix $(ECO12_VIEWS)/,$(VIEW_FILES))

eco12-views-commit: $(addprefix $(ECO12_VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views/1.2
	cp $^ views/1.2/

$(ECO12_VIEWS)/cgp_views.sdc: $(VIEWS)/cgp_views.sdc
	@mkdir -p $(ECO12_VIEWS)
	cp $< $@

$(ECO12_VIEWS)/raw/cgp_ss.lib $(ECO12_VIEWS)/raw/cgp.lef $(ECO12_VIEWS)/cgp.v $(ECO12_VIEWS)/cgp.spef \
        $(VIEW_MODES:%=$(ECO12_VIEWS)/cgp_%.sdc) &: $(call stamp,$(ECO12_VIEW_INPUTS))
	$(call view_session,ss,$(ECO12_VIEWS),$(ECO12_FLOW))

$(ECO12_VIEWS)/raw/cgp_ff.lib: $(call stamp,$(ECO12_VIEW_INPUTS)) $(ECO12_VIEWS)/cgp.spef
	$(call view_session,ff,$(ECO12_VIEWS),$(ECO12_FLOW))

$(ECO12_VIEWS)/cgp.gds: $(ECO12_FLOW)/6_final.gds
	@mkdir -p $(ECO12_VIEWS)
	cp $< $@

$(ECO12_VIEWS)/cgp.lef: $(ECO12_VIEWS)/raw/cgp.lef
	$(abstract_header)

$(ECO12_VIEWS)/cgp_%.lib: $(ECO12_VIEWS)/raw/cgp_%.lib
	$(liberty_header)

# ----------------------------------------------------------------------
# Frozen table and own checks on the layout of release 1.2
# ----------------------------------------------------------------------

ECO12_SIGNOFF_CONFIG := signoff/cgp_eco12.toml
ECO12_FROZEN          = $(PYTHON) eco/frozen_table.py --record $(ECO12_FLOW)/reports/eco_changes.txt \
                        --config $(ECO12_SIGNOFF_CONFIG) --start $(ECO_FLOW)/6_final.def

.PHONY: eco12-frozen-table eco12-frozen-check eco12-own-checks check-spares

eco12-frozen-table: $(ECO12_FLOW)/6_eco.odb
	$(ECO12_FROZEN) --write

eco12-frozen-check: $(ECO12_FLOW)/6_eco.odb
	$(ECO12_FROZEN)

check-spares:
	@mkdir -p $(ECO12)/checks
	$(PYTHON) scripts/check_spares.py --def $(ECO12_FLOW)/6_final.def --plan $(ECO12_FLOW)/spares.json \
	    --chains $(ECO12_FLOW)/reports/scan_chains.txt --revision 0x12 \
	    --lef-dir $(KIT)/lef --report $(ECO12)/checks/spares.txt

eco12-own-checks: $(ECO12_FLOW)/6_final.gds
	$(MAKE) check-spares
	$(MAKE) own-checks CHECKS=$(ECO12)/checks CLOCK_FLOW=$(ECO12_FLOW) XPROP_NETLIST=$(ECO12_SYNTH)/cgp.v \
	    FINAL_NETLIST=$(ECO12_FLOW)/cgp_final.v FINAL_DEF=$(ECO12_FLOW)/6_final.def \
	    FINAL_GDS=$(ECO12_FLOW)/6_final.gds SCAN_CHAINS=$(ECO12_FLOW)/reports/scan_chains.txt \
	    LATENCY_BENCH=$(ECO12_SRC)/tb/cgp_tb.sv LATENCY_CASES=$(ECO12_SRC)/tests/cases/ \
	    XPROP_BENCH=$(ECO12_SRC)/tests/xprop/reset_xprop_tb.sv \
	    VIEWS_CHECKED=views/1.2

# ----------------------------------------------------------------------
# Tests and sign-off of release 1.2
# ----------------------------------------------------------------------

.PHONY: eco12-test eco12-function eco12-signoff eco12-picture

eco12-test: $(ECO12)/design.json python-packages
	cd $(ECO12_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
	cd $(ECO12_SRC) && SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/run_bench.py
	cd $(ECO12_SRC) && SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/wrap/run_wrap.py
	cd $(ECO12_SRC) && SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/wrap/mutants.py

eco12-function: $(ECO12)/design.json
	signoff run $(ECO12_SIGNOFF_CONFIG) --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco12_function

eco12-signoff: $(ECO12)/design.json eco12-gds eco12-frozen-check eco12-own-checks eco12-views
	signoff run $(ECO12_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cgp_eco12

# Picture of the layout of release 1.2, with the spare clusters in a
# colour of their own
eco12-picture: $(ECO12_FLOW)/6_final.gds
	$(MAKE) picture PICTURE_DEF=$(ECO12_FLOW)/6_final.def PICTURE=$(ECO12_FLOW)/cgp.png PICTURE_SPARES=1

# Slack of the control registers, clocks and chain links of the spare
# flops, revision read paths and tie nets. The run on release 1.1 writes
# the register table that the run on release 1.2 is compared against.
ECO12_TIMING := $(ECO12)/timing

.PHONY: eco12-spare-timing

eco12-spare-timing:
	@mkdir -p $(ECO12_TIMING)
	FLOW_DIR=$(ECO_FLOW) TIMING_DB=6_eco TIMING_REPORT=$(ECO12_TIMING)/spare_timing_1.1.txt \
	    TIMING_REGISTERS=$(ECO12_TIMING)/registers_1.1.tsv \
	    $(PNR) $(PNR_FLAGS) -log $(ECO12_TIMING)/spare_timing_1.1.log scripts/spare_timing.tcl > /dev/null \
	    || { tail -20 $(ECO12_TIMING)/spare_timing_1.1.log; exit 1; }
	FLOW_DIR=$(ECO12_FLOW) TIMING_DB=6_eco TIMING_REPORT=$(ECO12_TIMING)/spare_timing.txt \
	    TIMING_BASE=$(ECO12_TIMING)/registers_1.1.tsv \
	    $(PNR) $(PNR_FLAGS) -log $(ECO12_TIMING)/spare_timing.log scripts/spare_timing.tcl > /dev/null \
	    || { tail -20 $(ECO12_TIMING)/spare_timing.log; exit 1; }
	@sed -n '/^Spare flops:/,/^Largest change/p' $(ECO12_TIMING)/spare_timing.txt
