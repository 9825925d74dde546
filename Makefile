# ============================================================================
# Makefile : build, checks and hand-off of snowdrop-sbfd
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD  := $(ROOT)/build
LEVELS := sbfd_slice sbfd_top

include $(ROOT)/flow/sbfd_slice/Makefile.inc
include $(ROOT)/flow/sbfd_top/Makefile.inc
include $(ROOT)/tools/checks.mk

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
FAST_CHECKS   ?= lock,design,bench,mutants

.DEFAULT_GOAL := help

.PHONY: help test ci bench signoff signoff-slice signoff-top early \
        check-withdrawn check-floorplan views picture model

help:
	@echo "make test        checks of every landing (what CI runs)"
	@echo "make bench       the testbench in the simulators"
	@echo "make signoff     full rebuild and sign-off of both levels"
	@echo "make views       hand-off views of both levels"
	@echo "make slice-<stage> / top-<stage>   one flow stage"

# ============================================================================
# Checks of every landing
# ============================================================================
test: ci

ci:
	$(ROOT)/scripts/ci_checks.sh

bench:
	$(ROOT)/scripts/run_bench.sh

# ============================================================================
# Sign-off of both levels, the slice first
# ============================================================================
signoff: signoff-slice signoff-top

signoff-slice: slice-final
	$(SIGNOFF) run signoff/sbfd_slice.toml -j $(SIGNOFF_CORES)
	$(ROOT)/scripts/own_checks.sh sbfd_slice

signoff-top: top-final
	$(SIGNOFF) run signoff/sbfd_top.toml -j $(SIGNOFF_CORES)
	$(ROOT)/scripts/own_checks.sh sbfd_top

# ============================================================================
# Constraints and taps before routing
# ============================================================================
early: $(SLICE_BUILD)/placed.def
	$(SIGNOFF) run signoff/sbfd_slice.toml --early $(SLICE_BUILD)/placed.def \
	  --out $(BUILD)/signoff/sbfd_slice.early
