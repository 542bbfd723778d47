# Gyeongju-PME tests and sign-off targets

SIGNOFF_CONFIG := signoff/gyeongju_pme.toml

.PHONY: test model-test cases-check function xprop xprop-test lane-latency lane-latency-test early ci signoff

# Reference model proofs and the committed cases
model-test:
	python3 -m pytest -q tests/test_model.py

cases-check:
	python3 model/gen_cases.py --check

# Testbench on the RTL, with mutants, through the sign-off command
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff_function

# Four-state reset test on the RTL, and its failure with no reset
xprop:
	bash scripts/xprop.sh
xprop-test: xprop
	@if vvp -n build/xprop/xprop.vvp +no_reset | tee build/xprop/no_reset.log | grep -q "^xprop: PASS"; then \
		echo "xprop-test: the test passed a design that was never reset"; exit 1; fi
	@grep "^xprop: FAIL" build/xprop/no_reset.log
	@echo "xprop-test: failed as expected with no reset"

# Four-state reset test on the final netlist
xprop-netlist:
	bash scripts/xprop.sh $(FLOW_DIR)/6_final.v

# Lane latency on the bank pins in RTL simulation, for the workload and for
# reset_core, which must apply at least one core reset after power-up
LATENCY_DIR := build/latency
LATENCY_RUNS := workload:0 reset_core:1
lane-latency:
	@mkdir -p $(LATENCY_DIR)
	python3 scripts/lane_latency.py --write-monitor $(LATENCY_DIR)/reset_monitor.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pme_tb -Itb -Irtl \
		--Mdir $(LATENCY_DIR)/obj $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/pme_tb.sv \
		$(LATENCY_DIR)/reset_monitor.sv > $(LATENCY_DIR)/build.log 2>&1
	@failed=""; \
	for entry in $(LATENCY_RUNS); do \
		run=$${entry%:*}; \
		echo "lane-latency: running $$run"; \
		$(LATENCY_DIR)/obj/Vpme_tb +test=$$run +bank_trace +period_ns=0.937 > $(LATENCY_DIR)/$$run.log || true; \
		if ! grep -q "^BENCH PASS" $(LATENCY_DIR)/$$run.log; then \
			echo "lane-latency: FAIL, $$run did not pass"; failed="$$failed $$run"; continue; fi; \
		python3 scripts/lane_latency.py $(LATENCY_DIR)/$$run.log --min-resets $${entry#*:} || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "lane-latency: FAIL in$$failed"; exit 1; fi

# Constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_1_global_place.odb --out build/signoff_early

# What CI runs
ci: model-test cases-check function xprop-test ci-flow early
	$(MAKE) check-floorplan-test CHECK_DB=5_1_global_place.odb CHECK_LEGALIZE=1

test: ci

# Everything, from a clean checkout to GDS and the full sign-off
# The own checks run on with -k, so that one miss still lets every other check report
signoff: views
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out build/signoff
	$(MAKE) -k own-checks

# Bad bank traces for the latency script: a late write in the workload, a late
# write after the spectral-pass reset of reset_core, and the write lost at the
# last edge before the forward-pass reset stops the banks
# $(1) run folder
define latency_bad_logs
	@awk '/^BANK .* write / && ++writes == 5000 {sub(/cycle [0-9]+/, "cycle " $$4 + 1)} {print}' \
		$(1)/workload.log > $(1)/late_write.log
	@awk '/core reset in the spectral pass/ {after = 1} \
		after && /^BANK .* write / && ++writes == 5000 {sub(/cycle [0-9]+/, "cycle " $$4 + 1)} {print}' \
		$(1)/reset_core.log > $(1)/late_write_after_reset.log
	@awk '/core reset in forward pass/ {armed = 1} \
		armed && !due && /^RESET cycle [0-9]+ rst_n 0$$/ {due = $$3 + 2} \
		due && !lost && /^BANK .* write / && $$4 == due {lost = 1; next} {print}' \
		$(1)/reset_core.log > $(1)/lost_write_before_reset.log
endef

# Run the latency script on a bad trace and demand its failure
# $(1) trace without .log, $(2) fewest core resets, $(3) expected failure, $(4) target
define expect_latency_fail
	@if python3 scripts/lane_latency.py $(1).log --min-resets $(2) > $(1).out; then \
		echo "$(4): the script passed $(1).log"; exit 1; fi
	@grep "^lane_latency: FAIL, .*$(3)" $(1).out
endef

# Show that the latency script fails on each bad trace of the RTL runs
lane-latency-test: lane-latency
	$(call latency_bad_logs,$(LATENCY_DIR))
	$(call expect_latency_fail,$(LATENCY_DIR)/late_write,0,latencies,lane-latency-test)
	$(call expect_latency_fail,$(LATENCY_DIR)/late_write_after_reset,1,latencies,lane-latency-test)
	$(call expect_latency_fail,$(LATENCY_DIR)/lost_write_before_reset,1,never written,lane-latency-test)
	@echo "lane-latency-test: failed as expected on late and lost writes"

# Scan shift through every chain of the final netlist, and its failure on a
# wrong chain length and on a netlist with one scan input cut from its chain
SCAN_DIR := build/scan_shift
scan-shift:
	SCAN_WORK_DIR=$(SCAN_DIR) bash scripts/scan_shift.sh
scan-shift-test: scan-shift
	@if SCAN_WORK_DIR=$(SCAN_DIR) bash scripts/scan_shift.sh +length0=1 > $(SCAN_DIR)/wrong_length.log 2>&1; then \
		echo "scan-shift-test: the test passed a wrong chain length"; exit 1; fi
	@grep "^scan: FAIL" $(SCAN_DIR)/wrong_length.log
	@echo "scan-shift-test: failed as expected on a wrong chain length"
	@sed '0,/\.SI([^)]*)/s//.SI(cut_link)/' $(FLOW_DIR)/6_final.v > $(SCAN_DIR)/cut_link.v
	@if tclsh scripts/scan_chains.tcl $(SCAN_DIR)/cut_link.v > $(SCAN_DIR)/cut_link.log 2>&1; then \
		echo "scan-shift-test: the trace passed a chain with a cut link"; exit 1; fi
	@grep "^scan_chains: FAIL, chain .* is broken" $(SCAN_DIR)/cut_link.log
	@echo "scan-shift-test: failed as expected on a cut link"

# SLVT share of the final layout, and its failure with every cell on SLVT
vt-share:
	CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/vt_share.tcl
vt-share-test:
	@if CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_PATCH=tests/cases/vt_share_all_slvt.tcl $(OPENROAD) scripts/vt_share.tcl \
		> $(FLOW_DIR)/vt_share_bad.log 2>&1; then echo "vt-share-test: the check passed an all-SLVT layout"; exit 1; fi
	@grep "^vt_share: FAIL" $(FLOW_DIR)/vt_share_bad.log
	@echo "vt-share-test: failed as expected on an all-SLVT layout"

# The project's own checks on the final layout
own-checks: xprop-test xprop-netlist lane-latency-test lane-latency-netlist-test scan-shift-test vt-share vt-share-test stage-slack clock-report clock-report-test netlist-latency-figures hold-classes hold-buffers hold-buffers-test cell-count cell-count-test drc-markers view-check view-check-test

# Lane latency on the bank pins in netlist simulation, and the script's failure
# on late and lost writes
LATENCY_NETLIST_DIR := build/latency_netlist
NETLIST ?= $(FLOW_DIR)/6_final.v
.PHONY: lane-latency-netlist lane-latency-netlist-test
lane-latency-netlist:
	NETLIST=$(NETLIST) bash scripts/lane_latency_netlist.sh
lane-latency-netlist-test: lane-latency-netlist
	$(call latency_bad_logs,$(LATENCY_NETLIST_DIR))
	$(call expect_latency_fail,$(LATENCY_NETLIST_DIR)/late_write,0,latencies,lane-latency-netlist-test)
	$(call expect_latency_fail,$(LATENCY_NETLIST_DIR)/late_write_after_reset,1,latencies,lane-latency-netlist-test)
	$(call expect_latency_fail,$(LATENCY_NETLIST_DIR)/lost_write_before_reset,1,never written,lane-latency-netlist-test)
	@echo "lane-latency-netlist-test: failed as expected on late and lost writes"

# Convolution latencies quoted from the sign-off netlist simulations, and the
# script's failure on a changed figure and on a missing log
GATESIM_DIR ?= build/signoff/gatesim
FIGURES_TEST_DIR := $(LATENCY_NETLIST_DIR)/figures_test
.PHONY: netlist-latency-figures netlist-latency-figures-test
netlist-latency-figures:
	bash scripts/netlist_latency.sh $(GATESIM_DIR)
netlist-latency-figures-test: netlist-latency-figures
	@rm -rf $(FIGURES_TEST_DIR)
	@for netlist in synth final; do \
		mkdir -p $(FIGURES_TEST_DIR)/changed/$$netlist $(FIGURES_TEST_DIR)/missing/$$netlist; \
		cp $(GATESIM_DIR)/$$netlist/run.*.log $(FIGURES_TEST_DIR)/changed/$$netlist/; \
		cp $(GATESIM_DIR)/$$netlist/run.*.log $(FIGURES_TEST_DIR)/missing/$$netlist/; \
	done
	@sed -i '0,/^FIGURE turnaround_cycles 26940$$/s//FIGURE turnaround_cycles 26941/' \
		"$(FIGURES_TEST_DIR)/changed/final/run.test=workload.seed1.log"
	@grep -q "^FIGURE turnaround_cycles 26941" "$(FIGURES_TEST_DIR)/changed/final/run.test=workload.seed1.log"
	@rm $(FIGURES_TEST_DIR)/missing/synth/run.test=reset_core.*.log
	@if bash scripts/netlist_latency.sh $(FIGURES_TEST_DIR)/changed > $(FIGURES_TEST_DIR)/changed.out; then \
		echo "netlist-latency-figures-test: the script passed a changed figure"; exit 1; fi
	@grep "^netlist_latency: FAIL, final workload seed1 has 1 figures that differ" $(FIGURES_TEST_DIR)/changed.out
	@if bash scripts/netlist_latency.sh $(FIGURES_TEST_DIR)/missing > $(FIGURES_TEST_DIR)/missing.out; then \
		echo "netlist-latency-figures-test: the script passed a missing log"; exit 1; fi
	@grep "^netlist_latency: FAIL, no log of reset_core on the synth netlist" $(FIGURES_TEST_DIR)/missing.out
	@echo "netlist-latency-figures-test: failed as expected on a changed figure and a missing log"

# Testbench on the RTL in build/bench, with random starts enabled, for the
# failing cases below
BENCH_DIR := build/bench
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/pme_tb.sv
BENCH_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -Itb -Irtl
BENCH_RUNS := workload gaps extremes table reset_core reset_cfg reset_both handshake_sweep grant_low
.PHONY: cfg-ack-bound-test bank-conflict-test

$(BENCH_DIR)/obj/Vpme_tb: $(BENCH_FILES) tb/pme_tb_tasks.svh design.json
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module pme_tb --Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

$(BENCH_DIR)/conflict/Vbench_bank_conflict: $(BENCH_FILES) tb/pme_tb_tasks.svh design.json tests/cases/bench_bank_conflict.sv
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module bench_bank_conflict --Mdir $(BENCH_DIR)/conflict $(BENCH_FILES) \
		tests/cases/bench_bank_conflict.sv > $(BENCH_DIR)/conflict_build.log 2>&1

# Show that the acknowledge bound holds in the table run and fails there when
# every upper bound is one cfg_clk cycle short
cfg-ack-bound-test: $(BENCH_DIR)/obj/Vpme_tb
	@echo "cfg-ack-bound-test: table run with the bounds of the interface"
	@$(BENCH_DIR)/obj/Vpme_tb +test=table +period_ns=0.937 > $(BENCH_DIR)/ack_bound.log 2>&1 || true
	@grep "cfg_clk cycles$$" $(BENCH_DIR)/ack_bound.log
	@if ! grep -q "^BENCH PASS" $(BENCH_DIR)/ack_bound.log; then \
		echo "cfg-ack-bound-test: the table run failed with the interface's bounds"; exit 1; fi
	@echo "cfg-ack-bound-test: table run with every upper bound one cycle short"
	@$(BENCH_DIR)/obj/Vpme_tb +test=table +cfg_ack_narrow +period_ns=0.937 > $(BENCH_DIR)/ack_narrow.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(BENCH_DIR)/ack_narrow.log; then \
		echo "cfg-ack-bound-test: the bench passed a bound one cycle short"; exit 1; fi
	@grep "^BENCH FAIL cfg_ack of a .* cfg_clk cycles after the request edge, expected" $(BENCH_DIR)/ack_narrow.log
	@echo "cfg-ack-bound-test: failed as expected on a bound one cycle short"

# Show that the bank assertion fires on a forced read and write of one bank,
# and that no run from a random start trips it
bank-conflict-test: $(BENCH_DIR)/obj/Vpme_tb $(BENCH_DIR)/conflict/Vbench_bank_conflict
	@echo "bank-conflict-test: gaps run with a forced conflict"
	@$(BENCH_DIR)/conflict/Vbench_bank_conflict +test=gaps +period_ns=0.937 > $(BENCH_DIR)/conflict.log 2>&1 || true
	@grep "has a read and a write in one cycle" $(BENCH_DIR)/conflict.log
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		echo "bank-conflict-test: $$run from a random start"; \
		$(BENCH_DIR)/obj/Vpme_tb +verilator+rand+reset+2 +verilator+seed+7 +test=$$run +period_ns=0.937 \
			> $(BENCH_DIR)/random_start.$$run.log 2>&1 || true; \
		if grep "has a read and a write in one cycle" $(BENCH_DIR)/random_start.$$run.log; then failed="$$failed $$run"; \
		elif ! grep -q "^BENCH PASS" $(BENCH_DIR)/random_start.$$run.log; then \
			echo "bank-conflict-test: $$run did not pass from a random start"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bank-conflict-test: FAIL in$$failed"; exit 1; fi
	@echo "bank-conflict-test: the assertion fired on the forced conflict and in no run from a random start"

# Integration reports on the final layout: hold classes, DRC markers and the pin map
NOTES_DIR := build/notes
SIGNOFF_OUT ?= build/signoff
.PHONY: hold-classes hold-classes-test hold-buffers hold-buffers-test drc-markers drc-markers-test pin-map
.PHONY: cell-count cell-count-test clock-report-test

# Hold classes in both modes at every corner. Every pair runs even after a
# failure, so that one run shows them all.
HOLD_CORNERS := SS TT FF
hold-classes:
	@mkdir -p $(NOTES_DIR)
	@failed=""; \
	for corner in $(HOLD_CORNERS); do \
		for mode in func shift; do \
			log=$(NOTES_DIR)/hold_classes_$${mode}_$$corner.log; \
			echo "hold-classes: mode $$mode at $$corner, log in $$log"; \
			if ! FLOW_DIR=$(FLOW_DIR) SIGNOFF_DIR=$(SIGNOFF_OUT) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_WORK_DIR=$(NOTES_DIR) \
				$(OPENROAD) scripts/hold_classes.tcl 2>&1 | grep -v "STA-1010" | tee $$log || \
				! grep -q "^hold_classes: PASS" $$log; then \
				failed="$$failed $$mode/$$corner"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-classes: FAIL in$$failed"; exit 1; fi; \
	echo "hold-classes: PASS in both modes at $(HOLD_CORNERS)"

# Show that the hold classes fail with no parasitics and with parasitics of another design
hold-classes-test:
	@mkdir -p $(NOTES_DIR)/no_signoff
	@echo "hold-classes-test: no parasitics"
	@if FLOW_DIR=$(FLOW_DIR) SIGNOFF_DIR=$(NOTES_DIR)/no_signoff HOLD_WORK_DIR=$(NOTES_DIR) \
		$(OPENROAD) scripts/hold_classes.tcl > $(NOTES_DIR)/hold_no_spef.log 2>&1; then \
		echo "hold-classes-test: the report passed with no parasitics"; exit 1; fi
	@grep "^hold_classes: FAIL" $(NOTES_DIR)/hold_no_spef.log
	@echo "hold-classes-test: parasitics of another design"
	@if FLOW_DIR=$(FLOW_DIR) SIGNOFF_DIR=tests/cases/hold_foreign_parasitics HOLD_WORK_DIR=$(NOTES_DIR) \
		$(OPENROAD) scripts/hold_classes.tcl > $(NOTES_DIR)/hold_foreign_spef.log 2>&1; then \
		echo "hold-classes-test: the report passed with parasitics of another design"; exit 1; fi
	@grep "^hold_classes: FAIL" $(NOTES_DIR)/hold_foreign_spef.log
	@echo "hold-classes-test: both bad inputs failed as expected"

# The hold buffers by what they feed, and the report's failure on the placed
# database, which has none, and on a scan link buffer that also drives a gate
hold-buffers:
	@mkdir -p $(NOTES_DIR)
	@status=0; FLOW_DIR=$(FLOW_DIR) $(OPENROAD) scripts/hold_buffers.tcl > $(NOTES_DIR)/hold_buffers.log 2>&1 || status=$$?; \
		grep "^hold_buffers\|^   " $(NOTES_DIR)/hold_buffers.log; exit $$status
	@grep -q "^hold_buffers: PASS" $(NOTES_DIR)/hold_buffers.log

hold-buffers-test:
	@mkdir -p $(NOTES_DIR)
	@if HOLD_BUFFER_DB=$(FLOW_DIR)/5_2_place.odb $(OPENROAD) scripts/hold_buffers.tcl \
		> $(NOTES_DIR)/hold_buffers_placed.log 2>&1; then \
		echo "hold-buffers-test: the report passed on the placed database"; exit 1; fi
	@grep "^hold_buffers: FAIL" $(NOTES_DIR)/hold_buffers_placed.log
	@echo "hold-buffers-test: failed as expected on a database without hold buffers"
	@if FLOW_DIR=$(FLOW_DIR) CHECK_PATCH=tests/cases/hold_scan_link_drives_logic.tcl $(OPENROAD) scripts/hold_buffers.tcl \
		> $(NOTES_DIR)/hold_buffers_mixed.log 2>&1; then \
		echo "hold-buffers-test: the check passed a scan link buffer that drives a gate"; exit 1; fi
	@grep "^hold_buffers: scan_hold.* drives" $(NOTES_DIR)/hold_buffers_mixed.log
	@grep "^hold_buffers: FAIL, .* feed a scan input and functional pins" $(NOTES_DIR)/hold_buffers_mixed.log
	@echo "hold-buffers-test: failed as expected on a scan link buffer that drives a gate"

# Placed cells by class, and the check's failure with hold buffers added over the limit
cell-count:
	@mkdir -p $(NOTES_DIR)
	@CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/cell_count.tcl 2>&1 | grep "^cell_count\|^   " | tee $(NOTES_DIR)/cell_count.log
	@grep -q "^cell_count: PASS" $(NOTES_DIR)/cell_count.log

cell-count-test:
	@mkdir -p $(NOTES_DIR)
	@if CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_PATCH=tests/cases/cell_count_extra_hold.tcl $(OPENROAD) scripts/cell_count.tcl \
		> $(NOTES_DIR)/cell_count_extra_hold.log 2>&1; then \
		echo "cell-count-test: the check passed a layout with hold buffers over the limit"; exit 1; fi
	@grep "^cell_count: .* hold buffers added" $(NOTES_DIR)/cell_count_extra_hold.log
	@grep "^cell_count: FAIL, .* placed cells, above" $(NOTES_DIR)/cell_count_extra_hold.log
	@echo "cell-count-test: failed as expected with hold buffers over the limit"

# Show that the clock report fails with one clk leaf 200 ps late at slow
clock-report-test:
	@mkdir -p $(NOTES_DIR)
	@if INPUT_DB=$(FLOW_DIR)/6_final.odb SLOW_SPEF=$(FLOW_DIR)/6_final.spef FAST_SPEF=$(FLOW_DIR)/6_final.spef \
		CHECK_PATCH=tests/cases/clock_late_leaf.tcl $(OPENROAD) scripts/clock_report.tcl > $(NOTES_DIR)/clock_late_leaf.log 2>&1; then \
		echo "clock-report-test: the report passed a clk leaf 200 ps late"; exit 1; fi
	@grep "^clock_report: the wire .* 200 ps" $(NOTES_DIR)/clock_late_leaf.log
	@grep "^clock_report: FAIL, clk spread at slow" $(NOTES_DIR)/clock_late_leaf.log
	@echo "clock-report-test: failed as expected with a clk leaf 200 ps late"

pin-map:
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) scripts/pin_map.tcl

DRC_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
drc-markers:
	@mkdir -p $(NOTES_DIR)
	$(PYTHON_EXE) scripts/drc_markers.py --drc $(SIGNOFF_OUT)/drc --def $(FLOW_DIR)/6_final.def \
		--lef $(DRC_LEFS) | tee $(NOTES_DIR)/drc_markers.log

# Show that the marker table fails when the window reports are missing
drc-markers-test:
	@mkdir -p $(NOTES_DIR)
	@if $(PYTHON_EXE) scripts/drc_markers.py --drc tests/cases/drc_no_reports --def $(FLOW_DIR)/6_final.def \
		--lef $(DRC_LEFS) > $(NOTES_DIR)/drc_no_reports.log 2>&1; then \
		echo "drc-markers-test: the table passed with no window reports"; exit 1; fi
	@grep "^drc_markers: FAIL" $(NOTES_DIR)/drc_no_reports.log
	@echo "drc-markers-test: failed as expected with no window reports"
