# ============================================================================
# tools.mk : tool programs for synthesis, layout and checks
# ============================================================================

# ============================================================================
# Programs
# ============================================================================
SYNTH_EXE       ?= /usr/local/bin/gatesyn
ROUTER_EXE      ?= /usr/local/bin/laypnr
SIMULATOR_EXE   ?= /usr/local/bin/poppy
EQUIVALENCE_EXE ?= /usr/local/bin/eqcheck

TOOL_THREADS    ?= 4

# ============================================================================
# Slice synthesis
# ============================================================================
# $(1) repository root, $(2) output folder, $(3) log file
slice_synthesis = $(SYNTH_EXE) --run-record $(2)/synth.run.json \
                  $(1)/tools/sbfd_slice_synth.tcl $(1) $(2) $(TOOL_THREADS) \
                  >$(3) 2>&1
