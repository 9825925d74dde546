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

# ============================================================================
# Hand-off views
# ============================================================================
HANDOFF := $(BUILD)/handoff

# The top's abstract and timing views, one corner a session as for the slice
.PHONY: top-views
top-views: $(TOP_STAMPS)/final.done
	$(call top_flow,run RUN_SCRIPT=$(SLICE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow)
	$(call top_flow,run RUN_SCRIPT=$(SLICE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast)

views: slice-views top-views
	mkdir -p $(HANDOFF)/sbfd_slice $(HANDOFF)/sbfd_top
	cp $(SLICE_BUILD)/final/sbfd_slice.gds $(SLICE_BUILD)/final/sbfd_slice.v $(HANDOFF)/sbfd_slice/
	cp $(SLICE_RESULTS)/sbfd_slice.lef $(SLICE_RESULTS)/sbfd_slice_slow.lib \
	   $(SLICE_RESULTS)/sbfd_slice_fast.lib $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/sbfd_slice/
	cp constraints/sbfd_slice/func.sdc $(HANDOFF)/sbfd_slice/sbfd_slice_func.sdc
	cp constraints/sbfd_slice/shift.sdc $(HANDOFF)/sbfd_slice/sbfd_slice_shift.sdc
	cp $(TOP_BUILD)/final/sbfd_top.gds $(TOP_BUILD)/final/sbfd_top.v $(HANDOFF)/sbfd_top/
	cp $(TOP_RESULTS)/sbfd_top.lef $(TOP_RESULTS)/sbfd_top_slow.lib \
	   $(TOP_RESULTS)/sbfd_top_fast.lib $(TOP_RESULTS)/6_final.spef $(HANDOFF)/sbfd_top/
	cp constraints/sbfd_top/func.sdc $(HANDOFF)/sbfd_top/sbfd_top_func.sdc
	cp constraints/sbfd_top/shift.sdc $(HANDOFF)/sbfd_top/sbfd_top_shift.sdc
	python3 scripts/pin_order.py $(HANDOFF)/sbfd_slice/sbfd_slice.lef > $(HANDOFF)/sbfd_slice/sbfd_slice_pins.txt
	python3 scripts/pin_order.py $(HANDOFF)/sbfd_top/sbfd_top.lef > $(HANDOFF)/sbfd_top/sbfd_top_pins.txt

# ============================================================================
# Layout pictures for the documents
# ============================================================================
picture: $(SLICE_STAMPS)/final.done $(TOP_STAMPS)/final.done
	mkdir -p doc/images
	LAYOUT_DEF=$(SLICE_BUILD)/final/sbfd_slice.def LAYOUT_IMAGE=doc/images/sbfd_slice.png LAYOUT_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
	LAYOUT_DEF=$(TOP_BUILD)/final/sbfd_top.def LAYOUT_IMAGE=doc/images/sbfd_top.png LAYOUT_RESOLUTION=1.0 \
	  LAYOUT_LEFS=$(TOP_SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
.PHONY: flat-timing
flat-timing:
	sta -no_splash -exit scripts/flat_timing.tcl
