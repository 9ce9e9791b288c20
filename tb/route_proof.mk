# Route stage completeness over every demand matrix

ROUTE_PROOF_DIR := build/route_proof
ROUTE_PROOF_RTL := rtl/oxb_pkg.sv rtl/oxb_route_match.sv
ROUTE_PROOF_BENCH := tb/oxb_route_proof.sv

.PHONY: route-proof route-proof-broken

route-proof:
	mkdir -p $(ROUTE_PROOF_DIR)
	$(call sim_run,oxb_route_proof,$(ROUTE_PROOF_RTL) rtl/oxb_route.sv $(ROUTE_PROOF_BENCH)) \
		> $(ROUTE_PROOF_DIR)/proof.log 2>&1 || { tail -n 20 $(ROUTE_PROOF_DIR)/proof.log; exit 1; }
	grep "^route proof:" $(ROUTE_PROOF_DIR)/proof.log
	grep -q "ROUTE PROOF PASS" $(ROUTE_PROOF_DIR)/proof.log

# The same proof on a copy whose second matching reuses colour 3. It passes
# only when the proof reports the broken colouring.
route-proof-broken:
	mkdir -p $(ROUTE_PROOF_DIR)/broken
	sed "s/taken_second\[c\] ? 2'd2 :/taken_second[c] ? 2'd3 :/" rtl/oxb_route.sv \
		> $(ROUTE_PROOF_DIR)/broken/oxb_route.sv
	! cmp -s rtl/oxb_route.sv $(ROUTE_PROOF_DIR)/broken/oxb_route.sv
	! $(call sim_run,oxb_route_proof,$(ROUTE_PROOF_RTL) $(ROUTE_PROOF_DIR)/broken/oxb_route.sv $(ROUTE_PROOF_BENCH)) \
		> $(ROUTE_PROOF_DIR)/broken/proof.log 2>&1
	grep "^route proof:" $(ROUTE_PROOF_DIR)/broken/proof.log
	grep -q "ROUTE PROOF FAIL" $(ROUTE_PROOF_DIR)/broken/proof.log
