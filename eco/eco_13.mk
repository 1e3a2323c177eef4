# ----------------------------------------------------------------------
# eco_13.mk
# Release 1.3, a metal-only change on release 1.2: STATUS bit 1 and
# revision 0x13, made from the spare cells
# ----------------------------------------------------------------------

# The patches of releases 1.1 and 1.2 first, then those of release 1.3,
# the bench's in name order
$(eval $(call release_sources,ECO13,$(BUILD)/eco13,$(ECO12_PATCHES) eco/rtl_13.patch $(sort $(wildcard eco/test_13*.patch))))

ECO13_FLOW     := $(ECO13)/flow

.PHONY: eco13-src eco13-synth eco13-layout eco13-gds

eco13-src:    $(ECO13)/design.json
eco13-synth:  $(ECO13_SYNTH)/cgp.v
eco13-layout: $(ECO13_FLOW)/6_eco.odb
eco13-gds:    $(ECO13_FLOW)/6_final.gds

# ----------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist that equivalence reads
# ----------------------------------------------------------------------

$(eval $(call release_synthesis,ECO13,$(SDC),rtl/cgp_revision_cell.sv))

# ----------------------------------------------------------------------
# Tests and sign-off of release 1.3
# ----------------------------------------------------------------------

ECO13_SIGNOFF_CONFIG := signoff/cgp_eco13.toml

$(eval $(call release_tests,ECO13,$(ECO13_SIGNOFF_CONFIG), \
    $(ECO13_SYNTH)/cgp.v eco13-gds eco13-own-checks eco13-views))

.PHONY: eco13-faults

# Faults of the change, each put into a copy of the patched RTL, against
# which the patched bench must fail (eco/faults.py lists them)
eco13-faults: $(ECO13)/design.json
	$(PYTHON) eco/faults.py --release 1.3 --source $(ECO13_SRC) --work $(ECO13)/faults \
	    --report $(ECO13)/faults.txt

# ----------------------------------------------------------------------
# Layout, on the routed database of release 1.2, in metal only
# ----------------------------------------------------------------------

$(ECO13_FLOW)/6_final.def $(ECO13_FLOW)/cgp_final.v: $(ECO13_FLOW)/6_eco.odb ;
$(ECO13_FLOW)/reports/eco_changes.txt: $(ECO13_FLOW)/6_patched.def ;
$(ECO12_FLOW)/reports/scan_chains.txt: $(ECO12_FLOW)/6_eco.odb ;

$(ECO13_FLOW)/0_released.odb: $(call stamp,$(ECO12_FLOW)/6_eco.odb)
	@mkdir -p $(ECO13_FLOW)/reports
	cp $(ECO12_FLOW)/6_eco.odb $@

# Setup slack through the read logic of release 1.2
$(ECO13_FLOW)/read_slack.txt: $(call stamp,eco/read_slack.tcl $(FLOW_COMMON) $(ECO12_FLOW)/6_eco.odb)
	@mkdir -p $(ECO13_FLOW)/reports
	FLOW_DIR=$(ECO12_FLOW) SLACK_REPORT=$@ $(PNR) $(PNR_FLAGS) -log $(ECO13_FLOW)/read_slack.log \
	    eco/read_slack.tcl > /dev/null || { tail -20 $(ECO13_FLOW)/read_slack.log; exit 1; }

# Spares for each gate of the change (doc/eco_13.rst)
$(ECO13_FLOW)/spare_map.json: $(call stamp,eco/spare_map.py eco/cone_patch.py scripts/check_spares.py \
        scripts/gatesim.py $(ECO12_FLOW)/cgp_final.v $(ECO12_FLOW)/6_final.def $(ECO12_FLOW)/spares.json \
        $(ECO13_FLOW)/read_slack.txt)
	$(PYTHON) eco/spare_map.py --netlist $(ECO12_FLOW)/cgp_final.v --def $(ECO12_FLOW)/6_final.def \
	    --plan $(ECO12_FLOW)/spares.json --lef-dir $(KIT)/lef $(addprefix --lib ,$(ECO_LIBS)) \
	    --slack $(ECO13_FLOW)/read_slack.txt --out $@ --report $(ECO13_FLOW)/reports/spare_map.txt > /dev/null

ECO13_STAGE = FLOW_DIR=$(ECO13_FLOW) ECO_SPARE_MAP=$(ECO13_FLOW)/spare_map.tcl \
              $(PNR) $(PNR_FLAGS) -log $(ECO13_FLOW)/$(1).log eco/eco_13.tcl > /dev/null \
              || { tail -20 $(ECO13_FLOW)/$(1).log; exit 1; }

$(ECO13_FLOW)/6_patched.def: $(call stamp,eco/eco_13.tcl $(FLOW_COMMON) $(ECO13_FLOW)/spare_map.json \
        $(ECO13_FLOW)/0_released.odb)
	ECO13_STEP=patch $(call ECO13_STAGE,patch)
	@grep '^ECO:' $(ECO13_FLOW)/patch.log

# The router's own check and the antenna check of the changed nets must
# find nothing
$(ECO13_FLOW)/6_routed_changed.def: $(call stamp,eco/eco_13.tcl $(FLOW_COMMON) $(ECO13_FLOW)/spare_map.json \
        $(ECO13_FLOW)/6_patched.def)
	ECO13_STEP=route $(call ECO13_STAGE,route)
	@grep '^ECO:' $(ECO13_FLOW)/route.log
	@test -f $(ECO13_FLOW)/reports/eco_drc.rpt && test ! -s $(ECO13_FLOW)/reports/eco_drc.rpt \
	    || { echo "eco13: router violations in $(ECO13_FLOW)/reports/eco_drc.rpt"; rm -f $@; exit 1; }
	@grep -q '^ECO: 0 nets with antenna violations' $(ECO13_FLOW)/route.log \
	    || { echo "eco13: antenna violations or no antenna check in $(ECO13_FLOW)/route.log"; rm -f $@; exit 1; }

$(ECO13_FLOW)/6_spliced.def: $(call stamp,eco/splice_def.py $(ECO13_FLOW)/6_routed_changed.def)
	$(PYTHON) eco/splice_def.py --into $(ECO13_FLOW)/6_patched.def --routed $(ECO13_FLOW)/6_routed_changed.def \
	    --record $(ECO13_FLOW)/reports/eco_changes.txt --out $@

# The chains keep their order, so their record is that of release 1.2
$(ECO13_FLOW)/6_eco.odb: $(call stamp,eco/eco_13.tcl $(FLOW_COMMON) $(ECO13_FLOW)/6_spliced.def \
        $(ECO12_FLOW)/reports/scan_chains.txt)
	cp $(ECO13_FLOW)/6_spliced.def $(ECO13_FLOW)/6_final.def
	cp $(ECO12_FLOW)/reports/scan_chains.txt $(ECO13_FLOW)/reports/scan_chains.txt
	ECO13_STEP=final $(call ECO13_STAGE,final)
	@awk '/^worst slack/ {print "eco13: " $$0; if ($$4 + 0 < 0) bad = 1} END {exit bad}' $(ECO13_FLOW)/final.log \
	    || { echo "eco13: negative slack"; rm -f $@; exit 1; }

$(ECO13_FLOW)/6_final.gds: $(call stamp,flow/stream_gds.py) $(ECO13_FLOW)/6_eco.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd kit=$(KIT) \
	    -rd def_file=$(ECO13_FLOW)/6_final.def -rd out=$@ > $(ECO13_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(ECO13_FLOW)/stream_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Spare check and picture of release 1.3
# ----------------------------------------------------------------------

.PHONY: check-spares-13 eco13-picture

# The plan is that of release 1.2, and the change record names the spares
# that release 1.3 takes
check-spares-13:
	@mkdir -p $(ECO13)/checks
	$(PYTHON) scripts/check_spares.py --def $(ECO13_FLOW)/6_final.def --plan $(ECO12_FLOW)/spares.json \
	    --chains $(ECO13_FLOW)/reports/scan_chains.txt --revision 0x13 \
	    --used $(ECO13_FLOW)/reports/eco_changes.txt --lef-dir $(KIT)/lef --report $(ECO13)/checks/spares.txt

# Picture of the layout of release 1.3, with the used spares and the
# rerouted nets drawn over the spare clusters
eco13-picture: $(ECO13_FLOW)/6_final.gds
	$(MAKE) picture PICTURE_DEF=$(ECO13_FLOW)/6_final.def PICTURE=$(ECO13_FLOW)/cgp.png PICTURE_SPARES=1 \
	    PICTURE_USED=$(ECO13_FLOW)/reports/eco_changes.txt

# The picture rule stamps only its script and DEF, so the record is added
# to redraw the picture when the record alone changes
$(ECO13_FLOW)/cgp.png: $(call stamp,$(ECO13_FLOW)/reports/eco_changes.txt)

# ----------------------------------------------------------------------
# Hand-off views of release 1.3
# ----------------------------------------------------------------------

$(eval $(call release_views,ECO13,$(ECO13_FLOW),views/1.3))

# ----------------------------------------------------------------------
# Own checks of release 1.3
# ----------------------------------------------------------------------

.PHONY: eco13-cells

# Cells added, removed, resized and moved against release 1.2, by name,
# master and place. It stands in for sign-off's cell figures, which count a
# cell without nets as absent (signoff/pending).
eco13-cells: $(ECO13_FLOW)/6_eco.odb
	@mkdir -p $(ECO13)/checks
	$(PYTHON) eco/frozen_cells.py --start $(ECO12_FLOW)/6_final.def --final $(ECO13_FLOW)/6_final.def \
	    --report $(ECO13)/checks/cells.txt

$(eval $(call release_own_checks,ECO13,$(ECO13_FLOW),views/1.3,check-spares-13 eco13-cells, \
    $(ECO13_SYNTH)/cgp.v))
