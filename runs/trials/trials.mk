# Trials that decided the flow, run on the placed database; none writes a
# stage's database

.PHONY: trial-gate-copies
trial-gate-copies:
	@test -n "$(TRIAL)" || { echo "trial-gate-copies: give TRIAL=name"; exit 1; }
	@test -f $(FLOW_DIR)/5_2_place.odb || { echo "trial-gate-copies: no $(FLOW_DIR)/5_2_place.odb, run make place first"; exit 1; }
	@OPENROAD="$(OPENROAD)" runs/trials/gate_copies.sh $(TRIAL)

# LVT cells of the final layout returned to RVT where setup keeps a floor
VT_CANDIDATE ?= 150
VT_FLOOR ?= 145
.PHONY: trial-vt-recovery
trial-vt-recovery:
	@test -f $(FLOW_DIR)/6_final.odb || { echo "trial-vt-recovery: no $(FLOW_DIR)/6_final.odb, run make eco first"; exit 1; }
	@mkdir -p $(FLOW_DIR)/trials
	@echo "trial-vt-recovery: log in $(FLOW_DIR)/trials/vt_recovery.log"
	@INPUT_DB=$(FLOW_DIR)/6_final.odb INPUT_SPEF=$(FLOW_DIR)/6_final.spef VT_CANDIDATE=$(VT_CANDIDATE) VT_FLOOR=$(VT_FLOOR) \
		$(OPENROAD) runs/trials/vt_recovery.tcl > $(FLOW_DIR)/trials/vt_recovery.log 2>&1 || { tail -20 $(FLOW_DIR)/trials/vt_recovery.log; exit 1; }
	@grep "^vt_recovery" $(FLOW_DIR)/trials/vt_recovery.log
