# Trials that decided the flow, run on the placed database; none writes a
# stage's database

.PHONY: trial-gate-copies
trial-gate-copies:
	@test -n "$(TRIAL)" || { echo "trial-gate-copies: give TRIAL=name"; exit 1; }
	@test -f $(FLOW_DIR)/5_2_place.odb || { echo "trial-gate-copies: no $(FLOW_DIR)/5_2_place.odb, run make place first"; exit 1; }
	@OPENROAD="$(OPENROAD)" runs/trials/gate_copies.sh $(TRIAL)
