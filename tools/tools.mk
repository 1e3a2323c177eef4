# ----------------------------------------------------------------------
# tools.mk
# Tool commands and options for the flow
# ----------------------------------------------------------------------

# Synthesis
SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_THREADS  = 8
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, with OpenROAD's commands and variables
PNR            = laypnr
PNR_THREADS    = 8
PNR_FLAGS      = -threads $(PNR_THREADS) -no_splash -exit
# The router's own commands, which flow/open.tcl calls through hooks
PNR_HOOKS      = tools/pnr_hooks.tcl
export PNR_HOOKS

# Simulation and equivalence
SIMULATOR      = poppy
SIMULATOR_RUN  = $(SIMULATOR) sim
EQUIV          = eqcheck

# Open tools for the picture and the stream-out
KLAYOUT        = klayout
