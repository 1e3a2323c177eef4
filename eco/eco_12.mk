# ----------------------------------------------------------------------
# eco_12.mk
# Release 1.2 spares and revision field on release 1.1
# ----------------------------------------------------------------------

# The patches of release 1.1 first, then those of release 1.2
$(eval $(call release_sources,ECO12,$(BUILD)/eco12,$(ECO_PATCHES) eco/rtl_12.patch $(wildcard eco/test_12.patch)))

ECO12_FLOW     := $(ECO12)/flow
ECO12_PREFIX   := eco12
# Revision cells, whose outputs the cone search takes as free values
ECO12_FREE     := u_regs.g_revision*

.PHONY: eco12-src eco12-synth eco12-layout eco12-gds

eco12-src:    $(ECO12)/design.json
eco12-synth:  $(ECO12_SYNTH)/cgp.v
eco12-layout: $(ECO12_FLOW)/6_eco.odb
eco12-gds:    $(ECO12_FLOW)/6_final.gds

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

$(eval $(call release_synthesis,ECO12,$(SDC),rtl/cgp_revision_cell.sv))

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

$(eval $(call release_views,ECO12,$(ECO12_FLOW),views/1.2))

# ----------------------------------------------------------------------
# Frozen table and own checks on the layout of release 1.2
# ----------------------------------------------------------------------

ECO12_SIGNOFF_CONFIG := signoff/cgp_eco12.toml
ECO12_FROZEN          = $(PYTHON) eco/frozen_table.py --record $(ECO12_FLOW)/reports/eco_changes.txt \
                        --config $(ECO12_SIGNOFF_CONFIG) --start $(ECO_FLOW)/6_final.def

.PHONY: eco12-frozen-table eco12-frozen-check check-spares

eco12-frozen-table: $(ECO12_FLOW)/6_eco.odb
	$(ECO12_FROZEN) --write

eco12-frozen-check: $(ECO12_FLOW)/6_eco.odb
	$(ECO12_FROZEN)

check-spares:
	@mkdir -p $(ECO12)/checks
	$(PYTHON) scripts/check_spares.py --def $(ECO12_FLOW)/6_final.def --plan $(ECO12_FLOW)/spares.json \
	    --chains $(ECO12_FLOW)/reports/scan_chains.txt --revision 0x12 \
	    --lef-dir $(KIT)/lef --report $(ECO12)/checks/spares.txt

$(eval $(call release_own_checks,ECO12,$(ECO12_FLOW),views/1.2,check-spares))

# ----------------------------------------------------------------------
# Tests and sign-off of release 1.2
# ----------------------------------------------------------------------

$(eval $(call release_tests,ECO12,$(ECO12_SIGNOFF_CONFIG), \
    eco12-gds eco12-frozen-check eco12-own-checks eco12-views))

.PHONY: eco12-picture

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
