# ============================================================================
# checks.mk : gate-level runs and equivalence of the netlists
# ============================================================================
CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/gate_checks

include $(CHECKS_ROOT)/tools/tools.mk

# ============================================================================
# Netlists
# ============================================================================
# The last netlist of each flow: the final one, else one written from the
# latest stage's database, else synthesis's.
CHECKS_SLICE_RESULTS := $(CHECKS_ROOT)/build/sbfd_slice/results/asap7/sbfd_slice/base
CHECKS_TOP_RESULTS   := $(CHECKS_ROOT)/build/sbfd_top/results/asap7/sbfd_top/base
CHECKS_STAGES        := 5_route 4_cts 3_place 2_floorplan

checks_latest = $(firstword \
  $(wildcard $(1)/6_final.v) \
  $(patsubst $(1)/%.odb,$(CHECKS_BUILD)/$(2)_netlist/%.v, \
    $(firstword $(wildcard $(foreach stage,$(CHECKS_STAGES),$(1)/$(stage).odb)))) \
  $(3))

SLICE_CHECK_NETLIST ?= $(call checks_latest,$(CHECKS_SLICE_RESULTS),slice,$(CHECKS_ROOT)/build/sbfd_slice/synth/sbfd_slice.v)
TOP_CHECK_NETLIST   ?= $(call checks_latest,$(CHECKS_TOP_RESULTS),top,$(CHECKS_ROOT)/build/sbfd_top/synth/sbfd_top.v)

checks_write_netlist = mkdir -p $(dir $(2)) && \
                       CHECKS_DB=$(1) CHECKS_NETLIST=$(2) $(ROUTER_EXE) -exit -no_init \
                       $(CHECKS_ROOT)/tools/write_netlist.tcl >$(basename $(2)).log 2>&1

$(CHECKS_BUILD)/slice_netlist/%.v: $(CHECKS_SLICE_RESULTS)/%.odb
	$(call checks_write_netlist,$<,$@)

$(CHECKS_BUILD)/top_netlist/%.v: $(CHECKS_TOP_RESULTS)/%.odb
	$(call checks_write_netlist,$<,$@)

checks_env = SIMULATOR_EXE=$(SIMULATOR_EXE) SYNTH_EXE=$(SYNTH_EXE) \
             EQUIVALENCE_EXE=$(EQUIVALENCE_EXE) TOOL_THREADS=$(TOOL_THREADS)

# The top's final netlist runs with the slice's final netlist under each of
# its eight slice instances. Missing files fail in the scripts.
FINAL_TOP_NETLIST   ?= $(CHECKS_ROOT)/build/sbfd_top/final/sbfd_top.v
FINAL_SLICE_NETLIST ?= $(CHECKS_ROOT)/build/sbfd_slice/final/sbfd_slice.v

# ============================================================================
# Targets
# ============================================================================
.PHONY: scan-shift-slice scan-shift-top xcheck xcheck-top workload-gate \
        equivalence-slice equivalence-top

scan-shift-slice: $(SLICE_CHECK_NETLIST)
	$(checks_env) $(CHECKS_ROOT)/scripts/scan_shift.sh sbfd_slice \
	  $(CHECKS_BUILD)/scan_shift_slice $(SLICE_CHECK_NETLIST)

# The top's chains run through the slices, so both netlists are read.
scan-shift-top: $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST)
	$(checks_env) $(CHECKS_ROOT)/scripts/scan_shift.sh sbfd_top \
	  $(CHECKS_BUILD)/scan_shift_top $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST)

xcheck: $(SLICE_CHECK_NETLIST)
	$(checks_env) $(CHECKS_ROOT)/scripts/reset_xcheck.sh \
	  $(CHECKS_BUILD)/xcheck $(SLICE_CHECK_NETLIST)

xcheck-top:
	$(checks_env) $(CHECKS_ROOT)/scripts/reset_xcheck.sh \
	  $(CHECKS_BUILD)/xcheck_top $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST)

workload-gate:
	$(checks_env) $(CHECKS_ROOT)/scripts/four_state_bench.sh "+test=workload +seed=1" \
	  $(CHECKS_BUILD)/workload_gate $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)

equivalence-slice: $(SLICE_CHECK_NETLIST)
	$(checks_env) $(CHECKS_ROOT)/tools/equivalence.sh sbfd_slice \
	  $(SLICE_CHECK_NETLIST) $(CHECKS_BUILD)/equivalence_slice

equivalence-top: $(TOP_CHECK_NETLIST)
	$(checks_env) $(CHECKS_ROOT)/tools/equivalence.sh sbfd_top \
	  $(TOP_CHECK_NETLIST) $(CHECKS_BUILD)/equivalence_top
