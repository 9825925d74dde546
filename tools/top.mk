# ============================================================================
# top.mk : tool calls of the top level
# ============================================================================

# ============================================================================
# Top synthesis
# ============================================================================
# $(1) repository root, $(2) output folder, $(3) log file, $(4) slice view
top_synthesis = $(SYNTH_EXE) --run-record $(2)/synth.run.json \
                $(1)/tools/top_synth.tcl $(1) $(2) $(TOOL_THREADS) $(4) \
                >$(3) 2>&1

# ============================================================================
# Router settings
# ============================================================================
# Sourced by the layout after each stage loads its design.
TOP_ROUTING_TCL = $(TOP_ROOT)/tools/top_routing.tcl

# Sourced by the final report ahead of extraction.
TOP_EXTRACTION_TCL = $(TOP_ROOT)/tools/top_extraction.tcl

# Sign-off's extraction of the routed design, for the final report and
# the repair of the routed design. OpenROAD runs it on a DEF.
TOP_PARASITICS_TCL = $(TOP_ROOT)/tools/top_parasitics.tcl
TOP_EXTRACTOR_EXE ?= /usr/local/bin/openroad

# Repair of the routed design, sourced by the filler step.
TOP_ECO_TCL = $(TOP_ROOT)/tools/top_eco.tcl
