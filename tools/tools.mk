# ---------------------------------------------------------------------------
# tools.mk  Commands that run each step of the flow
# ---------------------------------------------------------------------------

THREADS ?= 4

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,FOLDER,FILE_LIST,SDC,CANDIDATES)
synthesize = mkdir -p $(1) && \
    gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) > $(1)/synth.log 2>&1 || \
    { tail -n 20 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null || \
    { tail -n 20 $(2); exit 1; }

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# $(call simulate,WORDS)
simulate = poppy sim --threads $(THREADS) $(1)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(call prove,FOLDER,FILE_LIST,CANDIDATES,NETLIST,HINTS)
# NETLIST is a Verilog netlist or a layout database. Only an equivalent
# result exits 0.
prove = tclsh tools/eq_job.tcl $(1) $(2) $(3) $(4) $(5) $(THREADS)

# $(call prove_release,FOLDER,FILE_LIST,CANDIDATES,NETLIST,HINTS,GOLDEN_FILE_LIST)
# The golden is an earlier release's RTL, and clock gates count as enables.
prove_release = tclsh tools/eq_job.tcl $(1) $(2) $(3) $(4) $(5) $(THREADS) $(6)

# Four-state simulation of the top after reset, sources in XPROP_FILES
XPROP_SIM = $(call simulate,-nospecify -f $(XPROP_FILES) --top hpu_xprop_tb --seed 1)

# Directed runs of a bench, top in DIRECTED_TOP, sources in DIRECTED_FILES
# and plusargs in DIRECTED_ARGS
DIRECTED_SIM = $(call simulate,-nospecify -f $(DIRECTED_FILES) --top $(DIRECTED_TOP) --seed 1 $(DIRECTED_ARGS))

# ---------------------------------------------------------------------------
# Installed tools
# ---------------------------------------------------------------------------
TOOLS = gatesyn laypnr poppy eqcheck
