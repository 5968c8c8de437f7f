# ============================================================================
# tools.mk
# Tool names and command lines for the build
# ============================================================================

THREADS       ?= 8

GATESYN       ?= gatesyn
LAYPNR        ?= laypnr
EQCHECK       ?= eqcheck
OPENROAD      ?= openroad
POPPY         ?= poppy

# Synthesis: script, then key and value pairs
SYNTH          = $(GATESYN) tools/synth.tcl threads $(THREADS)

# Equivalence reference from the RTL
SYNTH_REF      = $(GATESYN) ref

# Layout stages, one session a stage; the log is kept beside the database
PNR            = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Pictures and checks that read the DEF
OPENROAD_RUN   = $(OPENROAD) -threads $(THREADS) -no_splash -exit

# Pictures are drawn without a display under Qt offscreen
OPENROAD_IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN)

# Router options for the nets of a metal-only change
METAL_ROUTE_HOOK = tools/metal_route.tcl

# Equivalence of the placed netlist with the RTL
EQUIVALENCE    = tools/eqcheck.sh

# Equivalence of a mutated RTL with the design: level, patch, folder, sources,
# libraries, LEFs, SDC, black boxes
EQUIVALENCE_MUTANT = tools/eqcheck_mutant.sh

# Simulation in four states: file list, include folder, top module. A failed
# check ends the run with exit code 1
SIMULATE       = $(POPPY) sim --threads $(THREADS) --seed 1 -f $(1) +incdir+$(2) --top $(3)

# Netlists with the kit's cell models, their specify blocks left out
SIMULATE_GATES = $(call SIMULATE,$(1),$(2),$(3)) -nospecify

# The bench as sign-off's mutants check runs it, with the RTL's assertions
# left out. The compile takes no more threads than the run
SIMULATE_BENCH = $(call SIMULATE,$(1),$(2),$(3)) --no-assert --build-threads $(THREADS)

# A missing tool fails the build at once
TOOL_COMMANDS  = $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD) $(POPPY) verilator signoff

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: check-tools
