# ----------------------------------------------------------------------
# eco.mk
# Release 1.1 functional ECO on the released layout
# ----------------------------------------------------------------------

ECO_SOURCES   := design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/*.py tests/cases/*.* \
                   tests/wrap/*.py tests/xprop/*.sv tests/scan/*.sv)

$(eval $(call release_sources,ECO,$(BUILD)/eco,eco/rtl.patch $(wildcard eco/test.patch)))

ECO_FLOW      := $(ECO)/flow
ECO_PREFIX    := eco11
# Expanded when used, since the kit is built by the same make run
ECO_LIBS       = $(wildcard $(KIT)/lib/asap7sc7p5t_*_SS_nldm_*.lib) $(KIT)/lib/fakeram_256x64.lib \
                 $(KIT)/lib/fakeram7_256x34.lib

.PHONY: eco-src eco-synth eco-layout eco-gds

eco-src:    $(ECO)/design.json
eco-synth:  $(ECO_SYNTH)/cgp.v
eco-layout: $(ECO_FLOW)/6_eco.odb
eco-gds:    $(ECO_FLOW)/6_final.gds

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

$(eval $(call release_synthesis,ECO,$(SDC)))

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

$(eval $(call release_views,ECO,$(ECO_FLOW),views/1.1))

# ----------------------------------------------------------------------
# Frozen table and own checks on the ECO's layout
# ----------------------------------------------------------------------

.PHONY: eco-frozen-table eco-frozen-check

eco-frozen-table: $(ECO_FLOW)/6_eco.odb
	$(PYTHON) eco/frozen_table.py --record $(ECO_FLOW)/reports/eco_changes.txt \
	    --config signoff/cgp_eco.toml --write

eco-frozen-check: $(ECO_FLOW)/6_eco.odb
	$(PYTHON) eco/frozen_table.py --record $(ECO_FLOW)/reports/eco_changes.txt \
	    --config signoff/cgp_eco.toml

$(eval $(call release_own_checks,ECO,$(ECO_FLOW),views/1.1))

# ----------------------------------------------------------------------
# Tests and sign-off of release 1.1
# ----------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/cgp_eco.toml

# The tests include the counter wrap test and its hand-made counter
# mutants, of which sign-off's mutant 111 of release 1.1 is mutant 110 of
# release 1.0.
$(eval $(call release_tests,ECO,$(ECO_SIGNOFF_CONFIG),eco-gds eco-frozen-check eco-own-checks eco-views))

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
