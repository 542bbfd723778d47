# Gyeongju-PME back end

# Libraries of both corners, as the platform lists them
BACKEND_VT := $(or $(ASAP7_USE_VT),RVT)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
corner_libs = $(foreach vt,$(BACKEND_VT),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(strip $(call corner_libs,SS) $(MACRO_LIBS))
FAST_LIBS := $(strip $(call corner_libs,FF) $(MACRO_LIBS))
PYTHON_EXE ?= python3
export SLOW_LIBS FAST_LIBS FLOW_HOME PYTHON_EXE

# Settings that every back-end stage's hash includes
BACKEND_SETTINGS = ASAP7_USE_VT=$(ASAP7_USE_VT) NUM_CORES=$(NUM_CORES) CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN)

BACKEND_COMMON := flow/backend.mk flow/config.mk constraints/gyeongju_pme.func.sdc
REPORTS := $(FLOW_DIR)/reports
VIEWS := $(FLOW_DIR)/views

# Parasitics for the ECO, from a sign-off run of the same database; empty
# takes the finish stage's own extraction
ECO_PARASITICS ?=

.PHONY: cts route finish eco views clock-report stage-slack

cts: place
	$(call stage,cts,6_1_cts.odb,$(FLOW_DIR)/place.hash $(BACKEND_COMMON) $(SCRIPTS)/cts.tcl,$(BACKEND_SETTINGS),\
		INPUT_DB=$(FLOW_DIR)/5_2_place.odb OUTPUT_DB=$(FLOW_DIR)/6_1_cts.odb \
		REPORT_DIR=$(REPORTS)/cts $(OPENROAD) $(SCRIPTS)/cts.tcl)

route: cts
	$(call stage,route,6_3_route.odb,$(FLOW_DIR)/cts.hash $(BACKEND_COMMON) $(SCRIPTS)/route.tcl,$(BACKEND_SETTINGS),\
		INPUT_DB=$(FLOW_DIR)/6_1_cts.odb GLOBAL_ROUTE_DB=$(FLOW_DIR)/6_2_global_route.odb \
		OUTPUT_DB=$(FLOW_DIR)/6_3_route.odb REPORT_DIR=$(REPORTS)/route $(OPENROAD) $(SCRIPTS)/route.tcl)

finish: route
	$(call stage,finish,6_4_finish.gds,$(FLOW_DIR)/route.hash $(BACKEND_COMMON) $(SCRIPTS)/finish.tcl,$(BACKEND_SETTINGS),\
		INPUT_DB=$(FLOW_DIR)/6_3_route.odb OUTPUT_PREFIX=$(abspath $(FLOW_DIR))/6_4_finish \
		$(OPENROAD) $(SCRIPTS)/finish.tcl)

# The ECO writes 6_5_eco.odb, and the finish script then writes the final
# database, DEF, netlist, GDS and SPEF from it
eco: finish
	$(call stage,eco,6_5_eco.odb,$(FLOW_DIR)/finish.hash $(BACKEND_COMMON) $(SCRIPTS)/eco.tcl \
		$(wildcard $(ECO_PARASITICS)/*.spef),$(BACKEND_SETTINGS),\
		INPUT_DB=$(FLOW_DIR)/6_4_finish.odb OUTPUT_DB=$(FLOW_DIR)/6_5_eco.odb \
		SIGNOFF_PARASITICS=$(or $(ECO_PARASITICS),none) ROUTED_SPEF=$(FLOW_DIR)/6_4_finish.spef \
		REPORT_DIR=$(REPORTS)/eco $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$(call stage,final,6_final.gds,$(FLOW_DIR)/eco.hash $(BACKEND_COMMON) $(SCRIPTS)/finish.tcl,$(BACKEND_SETTINGS),\
		INPUT_DB=$(FLOW_DIR)/6_5_eco.odb OUTPUT_PREFIX=$(abspath $(FLOW_DIR))/6_final \
		$(OPENROAD) $(SCRIPTS)/finish.tcl)

# Each Liberty view is written in a session of its own
views: eco
	$(call stage,views,views/gyeongju_pme.spef,$(FLOW_DIR)/final.hash $(BACKEND_COMMON) $(SCRIPTS)/views.tcl \
		constraints/gyeongju_pme.shift.sdc,$(BACKEND_SETTINGS),\
		VIEW=abstract VIEWS_DIR=$(VIEWS) INPUT_DB=$(FLOW_DIR)/6_final.odb INPUT_GDS=$(FLOW_DIR)/6_final.gds \
		HANDOFF_SDC="$(wildcard constraints/*.sdc)" $(OPENROAD) $(SCRIPTS)/views.tcl)
	$(call stage,views_slow,views/gyeongju_pme_ss.lib,$(FLOW_DIR)/views.hash $(SCRIPTS)/views.tcl,$(BACKEND_SETTINGS),\
		VIEW=slow VIEWS_DIR=$(VIEWS) INPUT_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) $(SCRIPTS)/views.tcl)
	$(call stage,views_fast,views/gyeongju_pme_ff.lib,$(FLOW_DIR)/views.hash $(SCRIPTS)/views.tcl,$(BACKEND_SETTINGS),\
		VIEW=fast VIEWS_DIR=$(VIEWS) INPUT_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) $(SCRIPTS)/views.tcl)

# Reports on the final database
clock-report:
	INPUT_DB=$(FLOW_DIR)/6_final.odb SLOW_SPEF=$(FLOW_DIR)/6_final.spef FAST_SPEF=$(FLOW_DIR)/6_final.spef \
		$(OPENROAD) scripts/clock_report.tcl

stage-slack:
	INPUT_DB=$(FLOW_DIR)/6_final.odb SLOW_SPEF=$(FLOW_DIR)/6_final.spef \
		$(OPENROAD) scripts/stage_slack.tcl
