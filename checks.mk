# ----------------------------------------------------------------------
# checks.mk
# Own checks of scan, reset, layout, latency and withdrawn macros
# ----------------------------------------------------------------------

CHECKS          := $(BUILD)/checks
CHECK_PNR       = $(PNR) -threads 4 -no_splash -exit

.PHONY: own-checks check-scan check-xprop check-layout check-latency check-withdrawn check-views

# The two netlist simulation builds use 4 threads each, so they run one at a time
.NOTPARALLEL: own-checks

own-checks: check-scan check-xprop check-layout check-latency check-withdrawn check-views

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Each defaults to the final stage. A netlist named $(CHECKS)/STAGE.v is
# written from $(FLOW)/STAGE.odb, so an earlier stage can be checked with,
# for example, SCAN_NETLIST=$(CHECKS)/2_2_scan_stitch.v. The clock tree
# stage stitches the chains again, so a netlist from before it needs
# SCAN_CHAINS=$(FLOW)/reports/scan_chains.txt.
FINAL_NETLIST     ?= $(FLOW)/cgp_final.v
FINAL_DEF         ?= $(FLOW)/6_final.def
FINAL_GDS         ?= $(FLOW)/6_final.gds

SCAN_NETLIST      ?= $(FINAL_NETLIST)
SCAN_CHAINS       ?= $(lastword $(wildcard $(FLOW)/reports/scan_chains.txt $(FLOW)/reports/3_cts_scan_chains.txt))
XPROP_NETLIST     ?= $(NETLIST)
XPROP_FINAL       ?= $(FINAL_NETLIST)
XPROP_BENCH       ?= tests/xprop/reset_xprop_tb.sv
LAYOUT_DEF        ?= $(FINAL_DEF)
# The final DEF is written by the ECO stage, whose database is 6_eco
CLOCK_STAGE       ?= $(patsubst 6_final,6_eco,$(basename $(notdir $(LAYOUT_DEF))))
LATENCY_NETLIST   ?= $(FINAL_NETLIST)
LATENCY_BENCH     ?= tb/cgp_tb.sv
LATENCY_CASES     ?= tests/cases/
WITHDRAWN_NETLIST ?= $(FINAL_NETLIST)
WITHDRAWN_GDS     ?= $(FINAL_GDS)

# Only files under $(CHECKS) are made here. The flow's own outputs are
# never prerequisites, so that a check cannot start a layout stage.
check_inputs = $(filter $(CHECKS)/%,$(1))

# ----------------------------------------------------------------------
# Stage netlists and clock reports
# ----------------------------------------------------------------------

$(CHECKS)/%.v: FORCE
	@mkdir -p $(CHECKS)
	@test -f $(FLOW)/$*.odb || { echo "no database $(FLOW)/$*.odb"; exit 1; }
	@if [ ! -f $@ ] || [ $(FLOW)/$*.odb -nt $@ ]; then \
	    NETLIST_STAGE=$* NETLIST_OUT=$@ $(CHECK_PNR) -log $(CHECKS)/$*_netlist.log \
	        scripts/write_netlist.tcl > /dev/null \
	    || { tail -20 $(CHECKS)/$*_netlist.log; rm -f $@; exit 1; }; fi

# CLOCK_FLOW names the folder of the database whose clock tree is read
CLOCK_FLOW ?= $(FLOW)

$(CHECKS)/clock_%.rpt: FORCE
	@mkdir -p $(CHECKS)
	@test -f $(CLOCK_FLOW)/$*.odb || { echo "no database $(CLOCK_FLOW)/$*.odb"; exit 1; }
	@if [ ! -f $@ ] || [ $(CLOCK_FLOW)/$*.odb -nt $@ ]; then \
	    FLOW_DIR=$(CLOCK_FLOW) CLOCK_STAGE=$* CLOCK_REPORT=$@ $(CHECK_PNR) -log $(CHECKS)/clock_$*.log \
	        scripts/clock_report.tcl > /dev/null \
	    || { tail -20 $(CHECKS)/clock_$*.log; rm -f $@; exit 1; }; fi

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check-scan: $(call check_inputs,$(SCAN_NETLIST))
	$(PYTHON) scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(CHECKS)/scan --report $(CHECKS)/scan.txt

check-xprop: $(call check_inputs,$(XPROP_NETLIST) $(XPROP_FINAL))
	SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) scripts/check_xprop.py --netlist $(XPROP_NETLIST) \
	    --bench $(XPROP_BENCH) --work $(CHECKS)/xprop \
	    --netlist $(XPROP_FINAL) --report $(CHECKS)/xprop.txt

check-layout: $(CHECKS)/clock_$(CLOCK_STAGE).rpt
	$(PYTHON) scripts/check_layout.py --def $(LAYOUT_DEF) \
	    --clock-report $(CHECKS)/clock_$(CLOCK_STAGE).rpt --settings flow/settings.tcl \
	    --report $(CHECKS)/layout.txt

check-latency: $(call check_inputs,$(LATENCY_NETLIST))
	$(PYTHON) scripts/check_latency.py --netlist $(LATENCY_NETLIST) --bench $(LATENCY_BENCH) \
	    --cases $(LATENCY_CASES) --work $(CHECKS)/latency --report $(CHECKS)/latency.txt \
	    $(if $(LATENCY_PERIOD),--period-ns $(LATENCY_PERIOD))

check-withdrawn: python-packages $(call check_inputs,$(WITHDRAWN_NETLIST))
	$(PYTHON) scripts/check_withdrawn.py --netlist $(WITHDRAWN_NETLIST) --gds $(WITHDRAWN_GDS) \
	    --report $(CHECKS)/withdrawn.txt

# The committed views unless VIEWS_CHECKED names a build of them, with
# bars from the functional SDC. The tests then run the check on copies
# with one fault each (an l2_valid arc over its bar, a port without an
# arc, a missing or cut file, an abstract without its M8 pins) and expect
# it to fail on every one.
VIEWS_CHECKED ?= views

# A grade names its own design description and sign-off configuration
VIEWS_DESIGN ?=
VIEWS_CONFIG ?=

check-views: python-packages
	$(PYTHON) scripts/check_views.py --sdc $(SDC) --lef $(VIEWS_CHECKED)/cgp.lef \
	    $(if $(VIEWS_DESIGN),--design $(VIEWS_DESIGN) --config $(VIEWS_CONFIG)) \
	    $(foreach corner,$(VIEW_CORNERS),--liberty $(VIEWS_CHECKED)/cgp_$(corner).lib) \
	    --report $(CHECKS)/views.txt
	$(PYTHON) -m pytest -q tests/cases/views
