# ----------------------------------------------------------------------
# equiv.mk
# Equivalence of the cgp netlists against the RTL
# ----------------------------------------------------------------------

PYTHON         ?= python3
SYNTH          ?= gatesyn
EQUIV          ?= eqcheck
BUILD          ?= build
KIT            ?= $(BUILD)/kit
SYNTH_OUT      ?= $(BUILD)/synth
FLOW           ?= $(BUILD)/flow
NETLIST        ?= $(SYNTH_OUT)/cgp.v
RTL            ?= rtl/cgp_pkg.sv $(filter-out rtl/cgp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

EQUIV_NETLIST  ?= $(FLOW)/cgp_final.v
EQUIV_THREADS  ?= 8
EQUIV_WALL     ?= 1200
EQUIV_STAGES    = $(SYNTH_OUT)/stages

# Libraries as synthesis reads them, expanded once the kit is there
EQUIV_LIBS      = $(wildcard $(KIT)/lib/asap7sc7p5t_*VT_SS_*.lib) \
                  $(KIT)/lib/fakeram_256x64.lib $(KIT)/lib/fakeram7_256x34.lib

EQUIV_RUN       = $(PYTHON) tools/equiv.py --gatesyn $(SYNTH) --eqcheck $(EQUIV) \
                  --build $(BUILD) --stages $(EQUIV_STAGES) \
                  --template tools/equiv_job.yaml --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
                  $(addprefix --lib ,$(EQUIV_LIBS))

.PHONY: equiv equiv-synth

# Layout netlists carry scan chains, so scan_out is taken off both sides.
# The synthesis run is needed for its stage hints.
equiv: $(NETLIST)
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no $(EQUIV_NETLIST)"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(EQUIV_NETLIST) \
	    --name $(basename $(notdir $(EQUIV_NETLIST))) $(RTL)

equiv-synth: $(NETLIST)
	$(EQUIV_RUN) --netlist $(NETLIST) --name synth $(RTL)

# The release 1.1 netlist of the functional ECO against the patched RTL,
# with the stage hints of the patched synthesis
.PHONY: equiv-eco

equiv-eco: SYNTH_OUT = $(BUILD)/eco/synth
equiv-eco: $(BUILD)/eco/synth/cgp.v
	@test -f $(BUILD)/eco/flow/cgp_final.v || { echo "equiv: no $(BUILD)/eco/flow/cgp_final.v"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(BUILD)/eco/flow/cgp_final.v --name eco_final $(ECO_RTL)

# The release 1.2 netlist, with its revision and spare cells, against the
# RTL patched for release 1.2
.PHONY: equiv-eco12

equiv-eco12: SYNTH_OUT = $(BUILD)/eco12/synth
equiv-eco12: $(BUILD)/eco12/synth/cgp.v
	@test -f $(BUILD)/eco12/flow/cgp_final.v || { echo "equiv: no $(BUILD)/eco12/flow/cgp_final.v"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(BUILD)/eco12/flow/cgp_final.v --name eco12_final $(ECO12_RTL)

# Release 1.3 layout netlist, the spares that it uses included, against
# its patched RTL. The spare flop that holds STATUS bit 1 is named as the
# RTL register for the proof.
ECO13_STATUS_REGISTER := u_arbiter.requests_outstanding$$_DFF_P_

.PHONY: equiv-eco13

equiv-eco13: SYNTH_OUT = $(BUILD)/eco13/synth
equiv-eco13: $(BUILD)/eco13/synth/cgp.v
	@test -f $(BUILD)/eco13/flow/cgp_final.v || { echo "equiv: no $(BUILD)/eco13/flow/cgp_final.v"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(BUILD)/eco13/flow/cgp_final.v --name eco13_final \
	    $(foreach flop,$(shell awk '$$1 == "used_spare" && $$4 == "flop" {print $$2}' \
	        $(BUILD)/eco13/flow/reports/eco_changes.txt),--rename '$(flop)=$(ECO13_STATUS_REGISTER)') \
	    $(ECO13_RTL)

# Release 2.0, the 1.25 GHz grade, against the RTL of release 1.3 with the
# grade's own patches, with the stage hints of the grade's synthesis
.PHONY: equiv-g125

equiv-g125: SYNTH_OUT = $(BUILD)/g125/synth
equiv-g125: $(BUILD)/g125/synth/cgp.v
	@test -f $(BUILD)/g125/flow/cgp_final.v || { echo "equiv: no $(BUILD)/g125/flow/cgp_final.v"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(BUILD)/g125/flow/cgp_final.v --name g125_final $(G125_RTL)

# Release 2.1, the low-power revision of the grade, against its own RTL
# with the gated macro and register clocks
.PHONY: equiv-lp

equiv-lp: SYNTH_OUT = $(BUILD)/lp/synth
equiv-lp: $(BUILD)/lp/synth/cgp.v
	@test -f $(BUILD)/lp/flow/cgp_final.v || { echo "equiv: no $(BUILD)/lp/flow/cgp_final.v"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(BUILD)/lp/flow/cgp_final.v --name lp_final $(LP_RTL)

# Release 2.2, the functional ECO of 2.1 on its routed database, against
# its own RTL
.PHONY: equiv-lp22

equiv-lp22: SYNTH_OUT = $(BUILD)/lp22/synth
equiv-lp22: $(BUILD)/lp22/synth/cgp.v
	@test -f $(BUILD)/lp22/flow/cgp_final.v || { echo "equiv: no $(BUILD)/lp22/flow/cgp_final.v"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(BUILD)/lp22/flow/cgp_final.v --name lp22_final $(LP22_RTL)

# Release 2.3, the functional ECO of 2.2 on its routed database, against
# its own RTL
.PHONY: equiv-lp23

equiv-lp23: SYNTH_OUT = $(BUILD)/lp23/synth
equiv-lp23: $(BUILD)/lp23/synth/cgp.v
	@test -f $(BUILD)/lp23/flow/cgp_final.v || { echo "equiv: no $(BUILD)/lp23/flow/cgp_final.v"; exit 1; }
	$(EQUIV_RUN) --scan --netlist $(BUILD)/lp23/flow/cgp_final.v --name lp23_final $(LP23_RTL)
