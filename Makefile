# Gyeongju-PME build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

NUM_CORES ?= 8
LANES ?= 2
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/gyeongju_pme/base

include flow/config.mk
CHECK_SETTINGS ?=
ifneq ($(CHECK_SETTINGS),)
include $(CHECK_SETTINGS)
endif

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line of every synthesis run. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export NUM_CORES FLOW_DIR PLATFORM_DIR DONT_USE_CELLS
export SDC_FILE := $(abspath constraints/gyeongju_pme.func.sdc)

PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# Run a stage only when the hash of its inputs has changed
# $(1) stage, $(2) output, $(3) input files, $(4) settings, $(5) command
define stage
	@mkdir -p $(FLOW_DIR)
	@hash=$$( { cat $(3); echo "$(4)"; } | sha256sum | cut -c1-16 ); \
	if [ -f $(FLOW_DIR)/$(2) ] && [ "$$(cat $(FLOW_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged, kept $(FLOW_DIR)/$(2)"; \
	else \
		echo "$(1): running, log in $(FLOW_DIR)/$(1).log"; \
		rm -f $(FLOW_DIR)/$(1).hash; \
		( $(5) ) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
		echo "$$hash" > $(FLOW_DIR)/$(1).hash; \
		echo "$(1): done"; \
	fi
endef

# Settings that each stage reads
settings = $(foreach name,$(1),$(name)=$($(name)))
SYNTH_SETTINGS := $(call settings,PLATFORM DESIGN_NAME VERILOG_TOP_PARAMS CORNER ASAP7_USE_VT \
	SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ADDER_MAP_FILE SYNTH_ARGS ABC_AREA DONT_USE_CELLS)
FLOORPLAN_SETTINGS := $(call settings,ASAP7_USE_VT CORE_UTILIZATION CORE_MARGIN MACRO_HALO CHANNEL_MIN_WIDTH CHANNEL_DENSITY)
PLACE_SETTINGS := $(call settings,ASAP7_USE_VT PLACE_DENSITY PLACE_DONT_USE MACRO_HALO FEED_DENSITY)
DETAIL_PLACE_SETTINGS := $(PLACE_SETTINGS) $(call settings,PLACE_SETUP_MARGIN)

RTL := $(sort $(wildcard rtl/*.sv))
SCRIPTS := flow/scripts
STAGE_COMMON := $(SCRIPTS)/common.tcl constraints/gyeongju_pme.func.sdc

.PHONY: synth floorplan pdn scan global_place place picture picture-final ci-flow check-floorplan check-floorplan-test

synth:
	$(call stage,synth,1_synth.v,$(RTL) constraints/gyeongju_pme.func.sdc,$(SYNTH_SETTINGS),\
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
			NUM_CORES=$(NUM_CORES) LANES=$(LANES) DONT_USE_CELLS='$(DONT_USE_CELLS)' clean_synth synth && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v && \
		cp $(ORFS_WORK)/reports/asap7/gyeongju_pme/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt)
	@awk '/design hierarchy/ {found = 1} found && $$3 == "gyeongju_pme" {print "synth: " $$1 " cells, " $$2 " um2 with the macros"; exit}' $(FLOW_DIR)/1_synth_stat.txt

floorplan: synth
	$(call stage,floorplan,2_floorplan.odb,$(FLOW_DIR)/synth.hash $(STAGE_COMMON) $(SCRIPTS)/floorplan.tcl,$(FLOORPLAN_SETTINGS),\
		$(OPENROAD) $(SCRIPTS)/floorplan.tcl)
	$(call stage,pdn,3_pdn.odb,$(FLOW_DIR)/floorplan.hash $(SCRIPTS)/common.tcl $(SCRIPTS)/pdn.tcl,,\
		$(OPENROAD) $(SCRIPTS)/pdn.tcl)

scan: floorplan
	$(call stage,scan,4_scan.odb,$(FLOW_DIR)/pdn.hash $(STAGE_COMMON) $(SCRIPTS)/scan.tcl,$(PLACE_SETTINGS),\
		$(OPENROAD) $(SCRIPTS)/scan.tcl)

global_place: scan
	$(call stage,global_place,5_1_global_place.odb,$(FLOW_DIR)/scan.hash $(STAGE_COMMON) $(SCRIPTS)/place.tcl,$(PLACE_SETTINGS),\
		PLACE_STEP=global $(OPENROAD) $(SCRIPTS)/place.tcl)

place: global_place
	$(call stage,place,5_2_place.odb,$(FLOW_DIR)/global_place.hash $(STAGE_COMMON) $(SCRIPTS)/place.tcl $(SCRIPTS)/spares.tcl,$(DETAIL_PLACE_SETTINGS),\
		PLACE_STEP=detail $(OPENROAD) $(SCRIPTS)/place.tcl)

# Draw the placed layout and its M6 congestion after a trial global route
picture:
	PICTURE_DB=5_2_place.odb PICTURE_ROUTE=1 PICTURE_DUMP=$(FLOW_DIR)/picture.txt $(OPENROAD) $(SCRIPTS)/picture.tcl > $(FLOW_DIR)/picture.log
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(FLOW_DIR)/picture.txt $(FLOW_DIR)/layout.png $(FLOW_DIR)/congestion_m6.png

# Draw the final layout: cells by unit, spare gates in magenta, fill left out
picture-final:
	PICTURE_DB=6_final.odb PICTURE_ROUTE=0 PICTURE_DUMP=$(FLOW_DIR)/picture_final.txt $(OPENROAD) $(SCRIPTS)/picture.tcl > $(FLOW_DIR)/picture_final.log
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(FLOW_DIR)/picture_final.txt $(FLOW_DIR)/layout_final.png

# Hold a placed database to the floorplan and scan targets
CHECK_DB ?= 5_2_place.odb
CHECK_LEGALIZE ?= 0
check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_LEGALIZE=$(CHECK_LEGALIZE) $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: global_place
	$(MAKE) check-floorplan CHECK_DB=5_1_global_place.odb CHECK_LEGALIZE=1

# Show that the check fails on a wrong setting, a pin on the wrong edge and a feed out of its fence
check-floorplan-test:
	@echo "check-floorplan-test: top routing layer M8"
	@if $(MAKE) -s check-floorplan CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=tests/cases/flow_top_layer_m8.mk > $(FLOW_DIR)/check_m8.log 2>&1; then \
		echo "check-floorplan-test: the check passed a top layer of M8"; exit 1; fi
	@grep "^FAIL: top routing layer" $(FLOW_DIR)/check_m8.log
	@echo "check-floorplan-test: pin moved to the wrong edge"
	@CHECK_DB=$(CHECK_DB) CHECK_LEGALIZE=$(CHECK_LEGALIZE) CHECK_PATCH=tests/cases/flow_pin_on_north_edge.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_pin.log 2>&1 && \
		{ echo "check-floorplan-test: the check passed a west pin on the north edge"; exit 1; } || true
	@grep "^FAIL: every pin on its edge" $(FLOW_DIR)/check_pin.log
	@echo "check-floorplan-test: feed register moved out of its fence"
	@CHECK_DB=$(CHECK_DB) CHECK_LEGALIZE=$(CHECK_LEGALIZE) CHECK_PATCH=tests/cases/flow_feed_outside_fence.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_feed.log 2>&1 && \
		{ echo "check-floorplan-test: the check passed a feed register outside its fence"; exit 1; } || true
	@grep "^FAIL: feed 0 cells in their fence" $(FLOW_DIR)/check_feed.log
	@echo "check-floorplan-test: all three bad cases failed as expected"

include flow/backend.mk
include tests/tests.mk
include runs/trials/trials.mk
