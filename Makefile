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
SIGNOFF_FLAGS ?=
FAST_CHECKS   ?= lock,design,bench,mutants

.DEFAULT_GOAL := help

.PHONY: help test ci bench signoff signoff-slice signoff-top early \
        check-withdrawn check-floorplan views picture model \
        congestion-map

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
	$(SIGNOFF) run signoff/sbfd_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(ROOT)/scripts/own_checks.sh sbfd_slice

signoff-top: top-final
	$(SIGNOFF) run signoff/sbfd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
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
# Each level's views come from its final database, a corner a session.
# The slice's are the LEF and Liberty files that the top is built with.
HANDOFF      := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

SLICE_TYPICAL_LIBS := $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TOP_TYPICAL_LIBS   := $$(TC_NLDM_LIB_FILES) $(TOP_SLICE_RESULTS)/sbfd_slice_typical.lib

.PHONY: top-views handoff-slice handoff-top

top-views: $(TOP_STAMPS)/views.done

$(TOP_RESULTS)/6_final_views.sdc: $(TOP_STAMPS)/final.done
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc >$@

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/final.done $(TOP_RESULTS)/6_final_views.sdc \
                          $(SLICE_FLOW_DIR)/views.tcl
	$(call top_flow,run RUN_SCRIPT=$(SLICE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow)
	$(call top_flow,run RUN_SCRIPT=$(SLICE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast)
	$(call top_flow,run RUN_SCRIPT=$(SLICE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical \
	  TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)')
	touch $@

# ---------------------------------------------------------------- timing reports
# $(1) level, $(2) flow call, $(3) corner, $(4) mode, $(5) typical libraries
handoff_timing = $(call $(2),run RUN_SCRIPT=$(SLICE_FLOW_DIR)/timing_report.tcl \
                   RUN_LOG_NAME_STEM=timing_$(3)_$(4) CORNERS=$(3) REPORT_MODE=$(4) \
                   REPORT_SDC=$(ROOT)/constraints/$(1)/$(4).sdc \
                   REPORT_FILE=$(BUILD)/$(1)/handoff/timing_$(3)_$(4).rpt \
                   REPORT_SDC_OUT=$(BUILD)/$(1)/handoff/$(4)_$(3).sdc \
                   TYPICAL_LIB_FILES='$(5)')

handoff_reports = $(addprefix $(BUILD)/$(1)/handoff/timing_, \
                    slow_func.rpt slow_shift.rpt fast_func.rpt fast_shift.rpt typical_func.rpt)

# Setup and hold at SS and FF in both modes, and the typical corner for
# the clock insertion. Each mode's SDC is written out with the slow corner.
$(HANDOFF)/sbfd_slice/sbfd_slice_timing.rpt: $(SLICE_STAMPS)/final.done $(SLICE_FLOW_DIR)/timing_report.tcl \
                                             $(addprefix constraints/sbfd_slice/,func.sdc shift.sdc)
	mkdir -p $(BUILD)/sbfd_slice/handoff $(@D)
	$(call handoff_timing,sbfd_slice,slice_flow,slow,func,$(SLICE_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_slice,slice_flow,slow,shift,$(SLICE_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_slice,slice_flow,fast,func,$(SLICE_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_slice,slice_flow,fast,shift,$(SLICE_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_slice,slice_flow,typical,func,$(SLICE_TYPICAL_LIBS))
	cat $(call handoff_reports,sbfd_slice) >$@

$(HANDOFF)/sbfd_top/sbfd_top_timing.rpt: $(TOP_STAMPS)/final.done $(SLICE_FLOW_DIR)/timing_report.tcl \
                                         $(addprefix constraints/sbfd_top/,func.sdc shift.sdc)
	mkdir -p $(BUILD)/sbfd_top/handoff $(@D)
	$(call handoff_timing,sbfd_top,top_flow,slow,func,$(TOP_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_top,top_flow,slow,shift,$(TOP_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_top,top_flow,fast,func,$(TOP_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_top,top_flow,fast,shift,$(TOP_TYPICAL_LIBS))
	$(call handoff_timing,sbfd_top,top_flow,typical,func,$(TOP_TYPICAL_LIBS))
	cat $(call handoff_reports,sbfd_top) >$@

# ---------------------------------------------------------------- drop reports
# The slice at the typical corner, with 3 mW for each SRAM, against its
# 0.6% share of the drop.
$(HANDOFF)/sbfd_slice/sbfd_slice_ir.rpt: $(SLICE_STAMPS)/final.done $(SLICE_RESULTS)/6_final_views.sdc \
                                         $(SLICE_FLOW_DIR)/ir_report.tcl
	mkdir -p $(@D)
	$(call slice_flow,run RUN_SCRIPT=$(SLICE_FLOW_DIR)/ir_report.tcl RUN_LOG_NAME_STEM=ir CORNERS=typical \
	  TYPICAL_LIB_FILES='$(SLICE_TYPICAL_LIBS)' REPORT_VOLTS=0.7 REPORT_LIMIT_PCT=0.6 REPORT_FILE=$@)

# The router's drop analysis draws each slice's current at one node, so
# the top's report is the project's own grid solution against its 2.4%.
# A slice draws the power of its own sign-off, and the top's cells that
# of the top's sign-off power report, without which the report fails.
TOP_CELL_POWER ?= $(BUILD)/signoff/sbfd_top/power/instances.tsv
HANDOFF_KIT    = $(FLOW_HOME)/platforms/asap7

$(HANDOFF)/sbfd_top/sbfd_top_ir.rpt: $(TOP_STAMPS)/final.done $(SLICE_STAMPS)/views.done scripts/ir_grid.py
	mkdir -p $(@D)
	OMP_NUM_THREADS=$(TOOL_THREADS) OPENBLAS_NUM_THREADS=$(TOOL_THREADS) \
	python3 scripts/ir_grid.py $(TOP_BUILD)/final/sbfd_top.def \
	  --tech-lef $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef --slice-lef $(TOP_SLICE_LEF) \
	  --platform $(HANDOFF_KIT) --parasitics flow/sbfd_top/parasitics.tcl \
	  --slice-mw $$(awk -F, '$$1 == "sbfd_slice" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv | tail -1) \
	  --cells $(TOP_CELL_POWER) >$@.new
	mv $@.new $@

# ---------------------------------------------------------------- hand-off folder
# ASAP7's extraction rules hold one corner, so every corner's SPEF is the
# same extraction. The written SDC names the slow library in each
# set_driving_cell; the hand-off copy leaves the library to the corner.
# $(1) level, $(2) results folder
define handoff_copy
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(2)/$(1).lef $(HANDOFF)/$(1)/
	for corner in $(VIEW_CORNERS); do \
	  cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(1)/ && \
	  cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  sed 's/ -library [^ ]*//' $(BUILD)/$(1)/handoff/$${mode}_slow.sdc >$(HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; \
	done
	python3 scripts/pin_order.py $(HANDOFF)/$(1)/$(1).lef >$(HANDOFF)/$(1)/$(1)_pins.txt
endef

handoff-slice: $(SLICE_STAMPS)/views.done $(HANDOFF)/sbfd_slice/sbfd_slice_timing.rpt \
               $(HANDOFF)/sbfd_slice/sbfd_slice_ir.rpt
	$(call handoff_copy,sbfd_slice,$(SLICE_RESULTS))

handoff-top: $(TOP_STAMPS)/views.done $(HANDOFF)/sbfd_top/sbfd_top_timing.rpt \
             $(HANDOFF)/sbfd_top/sbfd_top_ir.rpt
	$(call handoff_copy,sbfd_top,$(TOP_RESULTS))

views: handoff-slice handoff-top
	cd $(HANDOFF) && ls -l sbfd_slice sbfd_top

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

# The global router's overflow by region, and its map, from the top's
# congestion report and placed DEF.
.PHONY: congestion-map
congestion-map: $(TOP_BUILD)/placed.def
	mkdir -p doc/images
	python3 scripts/congestion_map.py $(TOP_BUILD)/reports/asap7/sbfd_top/base/congestion.rpt \
	  $(TOP_BUILD)/placed.def --slice-lef $(TOP_SLICE_LEF) \
	  --layers $(TOP_BUILD)/logs/asap7/sbfd_top/base/5_1_grt.log \
	  --image doc/images/sbfd_top_congestion.png --nets 4

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
.PHONY: flat-timing
flat-timing:
	sta -no_splash -exit scripts/flat_timing.tcl
