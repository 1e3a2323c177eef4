# ----------------------------------------------------------------------
# ci.mk
# Tests, continuous integration and sign-off targets
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/cgp.toml
SIGNOFF_JOBS   ?= 4
SIGNOFF_OUT    := $(BUILD)/signoff

.PHONY: test bench model-test function early flow-check ci signoff

# ----------------------------------------------------------------------
# Testbench and reference model
# ----------------------------------------------------------------------

bench:
	SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/run_bench.py

# Python packages that the tests and the own checks import, installed if
# missing: pytest, and KLayout's module for the withdrawn-shape check
.PHONY: python-packages

python-packages:
	@$(PYTHON) -c "import pytest" 2> /dev/null || $(PYTHON) -m pip install --quiet pytest
	@$(PYTHON) -c "import klayout.db" 2> /dev/null || $(PYTHON) -m pip install --quiet klayout

model-test: python-packages
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_checks.py tests/test_gates.py tests/test_power_report.py

test: model-test bench
	SIMULATOR="$(SIMULATOR_RUN)" $(PYTHON) tests/wrap/run_wrap.py

# ----------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

early: $(FLOW)/2_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/2_3_detail_place.def \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

$(FLOW)/reports/7_checks.rpt: $(call stamp,flow/7_checks.tcl $(FLOW_COMMON) $(FLOW)/6_eco.odb)
	$(PNR) $(PNR_FLAGS) -log $(FLOW)/7_checks.log flow/7_checks.tcl > /dev/null \
	    || { tail -20 $(FLOW)/7_checks.log; exit 1; }

flow-check: $(FLOW)/reports/7_checks.rpt
	$(PYTHON) scripts/check_flow.py --reports $(FLOW)/reports \
	    --log $(FLOW)/7_checks.log --pending signoff/pending

ci: test function eco flow-check equiv early check eco-function eco-layout eco-frozen-check \
    eco12-function eco12-layout eco12-frozen-check eco13-function eco13-layout \
    g125-sdc g125-function g125-synth lp23-function lp23-synth lp115-function

# ----------------------------------------------------------------------
# Whole sign-off, from a clean checkout to GDS
# ----------------------------------------------------------------------

# The views are built first, so that sign-off compares the committed ones
# with them. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=

# Releases 1.0 to 1.3, each on the routed database of the one before,
# release 2.0 of the 1.25 GHz grade, and release 2.3 on the routed database
# of 2.2 and 2.1, at the limits of both grades. With make -j2 two sign-off
# runs go side by side once their layouts are built.
.PHONY: base-signoff

signoff: base-signoff eco-signoff eco12-signoff eco13-signoff g125-signoff lp23-signoff lp115-signoff

# The own checks never start a layout stage, so they follow the GDS here
base-signoff: gds
	$(MAKE) own-checks views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cgp
