# ----------------------------------------------------------------------
# eco.mk
# Release 1.1 functional ECO on the released layout
# ----------------------------------------------------------------------

ECO           := $(BUILD)/eco
ECO_SRC       := $(ECO)/src
ECO_SYNTH     := $(ECO)/synth
ECO_FLOW      := $(ECO)/flow
ECO_PATCHES   := eco/rtl.patch $(wildcard eco/test.patch)
ECO_PREFIX    := eco11
ECO_SOURCES   := design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/*.py tests/cases/*.* \
                   tests/wrap/*.py tests/xprop/*.sv tests/scan/*.sv)
ECO_RTL        = $(ECO_SRC)/rtl/cgp_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
# Expanded when used, since the kit is built by the same make run
ECO_LIBS       = $(wildcard $(KIT)/lib/asap7sc7p5t_*_SS_nldm_*.lib) $(KIT)/lib/fakeram_256x64.lib \
                 $(KIT)/lib/fakeram7_256x34.lib

.PHONY: eco-src eco-synth eco-layout eco-gds

eco-src:    $(ECO)/design.json
eco-synth:  $(ECO_SYNTH)/cgp.v
eco-layout: $(ECO_FLOW)/6_eco.odb
eco-gds:    $(ECO_FLOW)/6_final.gds

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

$(ECO_SRC)/applied: $(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO)/design.json: $(call stamp,eco/design_json.py) $(ECO_SRC)/applied
	$(PYTHON) eco/design_json.py --source $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# Synthesis is redone when the content of the patched RTL changes, not when
# a change of the test patch alone rewrites the copy
ECO_RTL_COPY := $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.sv))

$(ECO_RTL_COPY): $(ECO_SRC)/applied ;

$(ECO_SYNTH)/cgp.v: $(call stamp,$(SYNTH_SCRIPT) $(SDC) $(KIT)/release.txt $(ECO_RTL_COPY))
	@mkdir -p $(ECO_SYNTH)
	KIT_DIR=$(KIT) SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(SDC) \
	    SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@tail -4 $(ECO_SYNTH)/synth.log

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

$(ECO_FLOW)/0_released.odb: $(call stamp,$(FLOW)/6_eco.odb)
	@mkdir -p $(ECO_FLOW)/reports
	cp $(FLOW)/6_eco.odb $@

$(ECO_FLOW)/patch.json: $(call stamp,eco/cone_patch.py scripts/gatesim.py scripts/report.py $(FLOW)/cgp_final.v) $(ECO_SYNTH)/cgp.v
	@mkdir -p $(ECO_FLOW)/reports
	$(PYTHON) eco/cone_patch.py --new $(ECO_SYNTH)/cgp.v --layout $(FLOW)/cgp_final.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --inserted 'scan_out*' --prefix $(ECO_PREFIX) \
	    --out $@ --report $(ECO_FLOW)/reports/cone.txt

$(ECO_FLOW)/6_eco.odb: $(call stamp,eco/eco.tcl flow/scan.tcl $(FLOW_COMMON)) \
        $(ECO_FLOW)/patch.json $(ECO_FLOW)/0_released.odb
	FLOW_DIR=$(ECO_FLOW) ECO_PATCH=$(ECO_FLOW)/patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
	    $(PNR) $(PNR_FLAGS) -log $(ECO_FLOW)/eco.log eco/eco.tcl > /dev/null \
	    || { tail -20 $(ECO_FLOW)/eco.log; exit 1; }
	@grep '^ECO:' $(ECO_FLOW)/eco.log

$(ECO_FLOW)/6_final.gds: $(call stamp,flow/stream_gds.py) $(ECO_FLOW)/6_eco.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(ECO_FLOW)/6_final.def -rd out=$@ > $(ECO_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/stream_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------

ECO_VIEWS       := $(ECO)/views
ECO_VIEW_INPUTS := flow/views.tcl $(FLOW_COMMON) $(ECO_FLOW)/6_eco.odb $(ECO_VIEWS)/cgp_views.sdc \
                   $(VIEW_MODE_SDCS)

.PHONY: eco-views eco-views-commit

eco-views: $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES))

eco-views-commit: $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views/1.1
	cp $^ views/1.1/

$(ECO_VIEWS)/cgp_views.sdc: $(VIEWS)/cgp_views.sdc
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/raw/cgp_ss.lib $(ECO_VIEWS)/raw/cgp.lef $(ECO_VIEWS)/cgp.v $(ECO_VIEWS)/cgp.spef \
        $(VIEW_MODES:%=$(ECO_VIEWS)/cgp_%.sdc) &: $(call stamp,$(ECO_VIEW_INPUTS))
	$(call view_session,ss,$(ECO_VIEWS),$(ECO_FLOW))

$(ECO_VIEWS)/raw/cgp_ff.lib: $(call stamp,$(ECO_VIEW_INPUTS)) $(ECO_VIEWS)/cgp.spef
	$(call view_session,ff,$(ECO_VIEWS),$(ECO_FLOW))

$(ECO_VIEWS)/cgp.gds: $(ECO_FLOW)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/cgp.lef: $(ECO_VIEWS)/raw/cgp.lef
	$(abstract_header)

$(ECO_VIEWS)/cgp_%.lib: $(ECO_VIEWS)/raw/cgp_%.lib
	$(liberty_header)

# ----------------------------------------------------------------------
# Frozen table and own checks on the ECO's layout
# ----------------------------------------------------------------------

.PHONY: eco-frozen-table eco-frozen-check eco-own-checks

eco-frozen-table: $(ECO_FLOW)/6_eco.odb
	$(PYTHON) eco/frozen_table.py --record $(ECO_FLOW)/reports/eco_changes.txt \
	    --config signoff/cgp_eco.toml --write

eco-frozen-check: $(ECO_FLOW)/6_eco.odb
	$(PYTHON) eco/frozen_table.py --record $(ECO_FLOW)/reports/eco_changes.txt \
	    --config signoff/cgp_eco.toml

# The own checks of release 1.0 run again on the ECO's netlists, layout
# and views, with their outputs under the ECO's folder.
eco-own-checks: $(ECO_FLOW)/6_final.gds
	$(MAKE) own-checks CHECKS=$(ECO)/checks CLOCK_FLOW=$(ECO_FLOW) XPROP_NETLIST=$(ECO_SYNTH)/cgp.v \
	    FINAL_NETLIST=$(ECO_FLOW)/cgp_final.v FINAL_DEF=$(ECO_FLOW)/6_final.def \
	    FINAL_GDS=$(ECO_FLOW)/6_final.gds SCAN_CHAINS=$(ECO_FLOW)/reports/scan_chains.txt \
	    LATENCY_BENCH=$(ECO_SRC)/tb/cgp_tb.sv LATENCY_CASES=$(ECO_SRC)/tests/cases/ \
	    XPROP_BENCH=$(ECO_SRC)/tests/xprop/reset_xprop_tb.sv \
	    VIEWS_CHECKED=views/1.1

# ----------------------------------------------------------------------
# Tests and sign-off of release 1.1
# ----------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/cgp_eco.toml

.PHONY: eco-test eco-function eco-signoff

# The patched model's tests, every testbench run, the counter wrap test and
# its hand-made counter mutants (sign-off's mutant 111 of release 1.1 is
# mutant 110 of release 1.0), in the copy
eco-test: $(ECO)/design.json python-packages
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
	cd $(ECO_SRC) && SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/run_bench.py
	cd $(ECO_SRC) && SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/wrap/run_wrap.py
	cd $(ECO_SRC) && SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/wrap/mutants.py

eco-function: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_function

eco-signoff: $(ECO)/design.json eco-gds eco-frozen-check eco-own-checks eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cgp_eco

# Faults of the change, each put into a copy of the patched RTL, against
# which the patched bench must fail (eco/faults.py lists them)
.PHONY: eco-faults

eco-faults: $(ECO)/design.json
	$(PYTHON) eco/faults.py --source $(ECO_SRC) --work $(ECO)/faults --report $(ECO)/faults.txt

# Picture of the ECO's layout, as doc/images/cgp_layout_1.1.png shows it
.PHONY: eco-picture

eco-picture: $(ECO_FLOW)/6_final.gds
	$(MAKE) picture PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE=$(ECO_FLOW)/cgp.png

# Trace of the cells that the stage's repair added: the net each was put
# on, its loads and worst hold path, and the same endpoints' hold slack on
# the database that the stage started from (runs/r11_eco.rst, section 9)
.PHONY: eco-trace

eco-trace: $(ECO_FLOW)/6_eco.odb
	FLOW_DIR=$(ECO_FLOW) TRACE_DB=6_eco TRACE_RECORD=$(ECO_FLOW)/reports/eco_changes.txt \
	    TRACE_REPORT=$(ECO_FLOW)/reports/repair_trace.txt \
	    $(PNR) $(PNR_FLAGS) -log $(ECO_FLOW)/trace.log scripts/trace_repair.tcl > /dev/null \
	    || { tail -20 $(ECO_FLOW)/trace.log; exit 1; }
	FLOW_DIR=$(ECO_FLOW) TRACE_DB=0_released TRACE_RECORD=$(ECO_FLOW)/reports/eco_changes.txt \
	    TRACE_ENDPOINTS=$(ECO_FLOW)/reports/repair_trace.txt \
	    TRACE_REPORT=$(ECO_FLOW)/reports/repair_released.txt \
	    $(PNR) $(PNR_FLAGS) -log $(ECO_FLOW)/trace_released.log scripts/trace_repair.tcl > /dev/null \
	    || { tail -20 $(ECO_FLOW)/trace_released.log; exit 1; }
