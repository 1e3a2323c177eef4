# ----------------------------------------------------------------------
# release.mk
# Rule sets shared by the releases after 1.0
# ----------------------------------------------------------------------

# Each set is added with $(eval $(call SET,PREFIX,...)), where PREFIX names
# the release's variables (ECO12). Its targets take the name of the
# release's folder (eco12-views). Apart from the parameters, every
# reference is escaped, so the rules read as they would if written out.
#
# Continued recipe lines end in \$(empty), because a define folds a bare
# backslash and newline into one space. The commands then run and print
# as written.

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# release_sources PREFIX, FOLDER, PATCHES, DESIGN_ARGUMENTS: ECO_SOURCES
# copied to FOLDER/src with PATCHES applied in order, and the design
# description of the copy
#
# DESIGN_ARGUMENTS are not stamped, so design.json must be removed by
# hand when they change.
define release_sources
$(1)         := $(2)
$(1)_NAME    := $(notdir $(2))
$(1)_SRC     := $(2)/src
$(1)_SYNTH   := $(2)/synth
$(1)_VIEWS   := $(2)/views
$(1)_PATCHES := $(3)
$(1)_RTL      = $$($(1)_SRC)/rtl/cgp_pkg.sv $$(filter-out %_pkg.sv,$$(sort $$(wildcard $$($(1)_SRC)/rtl/*.sv)))

$$($(1)_SRC)/applied: $$(call stamp,$$($(1)_PATCHES) $$(ECO_SOURCES))
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r --parents $$(ECO_SOURCES) $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do patch -s -p1 -d $$($(1)_SRC) < $$$$patch || exit 1; done
	touch $$@

$$($(1))/design.json: $$(call stamp,eco/design_json.py) $$($(1)_SRC)/applied
	$$(PYTHON) eco/design_json.py --source $$($(1)_SRC)/design.json --root $$($(1)_SRC) --out $$@$(if $(4), $(4))
endef

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# release_synthesis PREFIX, SDC, ADDED_RTL, ENVIRONMENT: netlist of the
# patched RTL under SDC, where ADDED_RTL lists the RTL files that the
# patches create and ENVIRONMENT is passed to synthesis
#
# Synthesis is redone when the content of the patched RTL changes, not when
# a change of a test patch alone rewrites the copy.
define release_synthesis
$(1)_RTL_COPY := $$(addprefix $$($(1)_SRC)/,$$(wildcard rtl/*.sv) $(3))

$$($(1)_RTL_COPY): $$($(1)_SRC)/applied ;

$$($(1)_SYNTH)/cgp.v: $$(call stamp,$$(SYNTH_SCRIPT) $(2) $$(KIT)/release.txt $$($(1)_RTL_COPY))
	@mkdir -p $$($(1)_SYNTH)
	$(if $(4),$(4) )KIT_DIR=$$(KIT) SYNTH_DIR=$$($(1)_SYNTH) RTL_FILES="$$($(1)_RTL)" SDC_FILE=$(2) \$(empty)
	    SYNTH_THREADS=$$(SYNTH_THREADS) $$(SYNTH_RUN) > $$($(1)_SYNTH)/synth.log 2>&1 \$(empty)
	    || { tail -20 $$($(1)_SYNTH)/synth.log; exit 1; }
	@tail -4 $$($(1)_SYNTH)/synth.log
endef

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# release_views PREFIX, LAYOUT, COMMITTED, SDC: the views of the final
# database in LAYOUT, of which the committed ones are copied to COMMITTED.
# The timing views come from SDC without its driving cells, by default from
# the functional constraints of release 1.0.
define release_views
$(1)_VIEW_INPUTS := flow/views.tcl $$(FLOW_COMMON) $(2)/6_eco.odb $$($(1)_VIEWS)/cgp_views.sdc \
                    $$(VIEW_MODE_SDCS)

.PHONY: $$($(1)_NAME)-views $$($(1)_NAME)-views-commit

$$($(1)_NAME)-views: $$(addprefix $$($(1)_VIEWS)/,$$(VIEW_FILES))

$$($(1)_NAME)-views-commit: $$(addprefix $$($(1)_VIEWS)/,$$(COMMITTED_VIEWS))
	@mkdir -p $(3)
	cp $$^ $(3)/

$$($(1)_VIEWS)/cgp_views.sdc: $(if $(4),$$(call stamp,$(4)),$$(VIEWS)/cgp_views.sdc)
	@mkdir -p $$($(1)_VIEWS)
	$(if $(4),grep -v '^ *set_driving_cell' $(4) > $$@,cp $$< $$@)

$$($(1)_VIEWS)/raw/cgp_ss.lib $$($(1)_VIEWS)/raw/cgp.lef $$($(1)_VIEWS)/cgp.v $$($(1)_VIEWS)/cgp.spef \
        $$(VIEW_MODES:%=$$($(1)_VIEWS)/cgp_%.sdc) &: $$(call stamp,$$($(1)_VIEW_INPUTS))
	$$(call view_session,ss,$$($(1)_VIEWS),$(2))

$$($(1)_VIEWS)/raw/cgp_ff.lib: $$(call stamp,$$($(1)_VIEW_INPUTS)) $$($(1)_VIEWS)/cgp.spef
	$$(call view_session,ff,$$($(1)_VIEWS),$(2))

$$($(1)_VIEWS)/cgp.gds: $(2)/6_final.gds
	@mkdir -p $$($(1)_VIEWS)
	cp $$< $$@

$$($(1)_VIEWS)/cgp.lef: $$($(1)_VIEWS)/raw/cgp.lef
	$$(abstract_header)

$$($(1)_VIEWS)/cgp_%.lib: $$($(1)_VIEWS)/raw/cgp_%.lib
	$$(liberty_header)
endef

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

# release_own_checks PREFIX, LAYOUT, COMMITTED, FIRST, PREREQUISITES,
# SETTINGS: the own checks of release 1.0 on the release's netlists, the
# layout in LAYOUT and the views in COMMITTED, with their outputs under the
# release's folder. The targets in FIRST are made before them. SETTINGS
# (SDC=...) go to the own checks, not to FIRST.
define release_own_checks
.PHONY: $$($(1)_NAME)-own-checks

$$($(1)_NAME)-own-checks: $(2)/6_final.gds $(5)
$(if $(4),	$$(MAKE) $(4))
	$$(MAKE) own-checks CHECKS=$$($(1))/checks CLOCK_FLOW=$(2) XPROP_NETLIST=$$($(1)_SYNTH)/cgp.v \$(empty)
	    FINAL_NETLIST=$(2)/cgp_final.v FINAL_DEF=$(2)/6_final.def \$(empty)
	    FINAL_GDS=$(2)/6_final.gds SCAN_CHAINS=$(2)/reports/scan_chains.txt \$(empty)
	    LATENCY_BENCH=$$($(1)_SRC)/tb/cgp_tb.sv LATENCY_CASES=$$($(1)_SRC)/tests/cases/ \$(empty)
	    XPROP_BENCH=$$($(1)_SRC)/tests/xprop/reset_xprop_tb.sv \$(empty)
	    VIEWS_CHECKED=$(3)$(if $(6), $(6))
endef

# ----------------------------------------------------------------------
# Tests and sign-off
# ----------------------------------------------------------------------

# release_tests PREFIX, CONFIG, PREREQUISITES: the patched model's tests
# and every testbench in the copy, and the sign-off runs of CONFIG, the
# full one after PREREQUISITES
define release_tests
.PHONY: $$($(1)_NAME)-test $$($(1)_NAME)-function $$($(1)_NAME)-signoff

$$($(1)_NAME)-test: $$($(1))/design.json python-packages
	cd $$($(1)_SRC) && $$(PYTHON) -m pytest -q tests/test_model.py
	cd $$($(1)_SRC) && SIMULATOR="$$(SIMULATOR_RUN)" $$(PYTHON) tests/run_bench.py
	cd $$($(1)_SRC) && SIMULATOR="$$(SIMULATOR_RUN)" $$(PYTHON) tests/wrap/run_wrap.py
	cd $$($(1)_SRC) && SIMULATOR="$$(SIMULATOR_RUN)" $$(PYTHON) tests/wrap/mutants.py

$$($(1)_NAME)-function: $$($(1))/design.json
	signoff run $(2) --only lock,design,bench \$(empty)
	    -j $$(SIGNOFF_JOBS) --out $$(SIGNOFF_OUT)/$$($(1)_NAME)_function

$$($(1)_NAME)-signoff: $$($(1))/design.json $(3)
	signoff run $(2) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $$(SIGNOFF_OUT)/cgp_$$($(1)_NAME)
endef
