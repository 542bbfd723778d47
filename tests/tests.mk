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

# Lane latency on the bank pins in RTL simulation
LATENCY_DIR := build/latency
lane-latency:
	@mkdir -p $(LATENCY_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pme_tb -Itb -Irtl \
		--Mdir $(LATENCY_DIR)/obj $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/pme_tb.sv > $(LATENCY_DIR)/build.log 2>&1
	$(LATENCY_DIR)/obj/Vpme_tb +test=workload +bank_trace +period_ns=0.937 > $(LATENCY_DIR)/workload.log
	python3 scripts/lane_latency.py $(LATENCY_DIR)/workload.log --convolutions $$(grep -c "^FIGURE turnaround_cycles" $(LATENCY_DIR)/workload.log)

# Constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_1_global_place.odb --out build/signoff_early

# What CI runs
ci: model-test cases-check function xprop-test ci-flow early
	$(MAKE) check-floorplan-test CHECK_DB=5_1_global_place.odb CHECK_LEGALIZE=1

test: ci

# Everything, from a clean checkout to GDS and the full sign-off
signoff: eco
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out build/signoff
	$(MAKE) own-checks

# Show that the latency script fails when one write comes a cycle late
lane-latency-test: lane-latency
	@awk '/^BANK .* write / && ++writes == 5000 {sub(/cycle [0-9]+/, "cycle " $$4 + 1)} {print}' \
		$(LATENCY_DIR)/workload.log > $(LATENCY_DIR)/late_write.log
	@if python3 scripts/lane_latency.py $(LATENCY_DIR)/late_write.log \
		--convolutions $$(grep -c "^FIGURE turnaround_cycles" $(LATENCY_DIR)/workload.log) > $(LATENCY_DIR)/late_write.out; then \
		echo "lane-latency-test: the script passed a late write"; exit 1; fi
	@grep "^lane_latency: FAIL, latencies" $(LATENCY_DIR)/late_write.out
	@echo "lane-latency-test: failed as expected on a late write"

# Scan shift through every chain of the final netlist, and its failure on a wrong chain length
scan-shift:
	bash scripts/scan_shift.sh
scan-shift-test: scan-shift
	@if bash scripts/scan_shift.sh +length0=1 > build/scan_shift/wrong_length.log 2>&1; then \
		echo "scan-shift-test: the test passed a wrong chain length"; exit 1; fi
	@grep "^scan: FAIL" build/scan_shift/wrong_length.log
	@echo "scan-shift-test: failed as expected on a wrong chain length"

# SLVT share of the final layout, and its failure with every cell on SLVT
vt-share:
	CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/vt_share.tcl
vt-share-test:
	@if CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_PATCH=tests/cases/vt_share_all_slvt.tcl $(OPENROAD) scripts/vt_share.tcl \
		> $(FLOW_DIR)/vt_share_bad.log 2>&1; then echo "vt-share-test: the check passed an all-SLVT layout"; exit 1; fi
	@grep "^vt_share: FAIL" $(FLOW_DIR)/vt_share_bad.log
	@echo "vt-share-test: failed as expected on an all-SLVT layout"

# The project's own checks on the final layout
own-checks: xprop-test xprop-netlist lane-latency-test lane-latency-netlist-test scan-shift-test vt-share vt-share-test stage-slack clock-report

# Lane latency on the bank pins in netlist simulation, and its failure when one write comes a cycle late
LATENCY_NETLIST_DIR := build/latency_netlist
.PHONY: lane-latency-netlist lane-latency-netlist-test
lane-latency-netlist:
	bash scripts/lane_latency_netlist.sh
lane-latency-netlist-test: lane-latency-netlist
	@awk '/^BANK .* write / && ++writes == 5000 {sub(/cycle [0-9]+/, "cycle " $$4 + 1)} {print}' \
		$(LATENCY_NETLIST_DIR)/lane.log > $(LATENCY_NETLIST_DIR)/late_write.log
	@if python3 scripts/lane_latency.py $(LATENCY_NETLIST_DIR)/late_write.log \
		--convolutions $$(grep -c "^FIGURE turnaround_cycles" $(LATENCY_NETLIST_DIR)/lane.log) > $(LATENCY_NETLIST_DIR)/late_write.out; then \
		echo "lane-latency-netlist-test: the script passed a late write"; exit 1; fi
	@grep "^lane_latency: FAIL, latencies" $(LATENCY_NETLIST_DIR)/late_write.out
	@echo "lane-latency-netlist-test: failed as expected on a late write"
