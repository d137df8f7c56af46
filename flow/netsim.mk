# Netlist simulations of the final netlists: scan shift, memory BIST and the four-state
# reset run, each with a negative run that must fail

LANE_NETLIST ?= $(LANE)/9_final.v
TOP_NETLIST  ?= $(TOP)/9_final.v
LANE_CHAINS  ?= $(LANE)/reports/chains.json
TOP_CHAINS   ?= $(TOP)/reports/chains.json

NETSIM_DIR := build/netsim
NETSIM     := python3 scripts/netsim/netsim.py --lane-netlist $(LANE_NETLIST) --top-netlist $(TOP_NETLIST)
NETSIM_CHAINS := --lane-chains $(LANE_CHAINS) --top-chains $(TOP_CHAINS)

# One macro of each kind: lane 2's second prefetch memory, lane 3's return ring, the
# descriptor memory
NETSIM_FAULTS := u_lane2.u_fetch.u_prefetch.u_memory_b 'g_ring[3]' u_desc_queue

.PHONY: netsim-scan netsim-bist netsim-reset netsim-scan-bad netsim-bist-bad netsim-reset-bad

netsim-scan:
	$(NETSIM) scan $(NETSIM_CHAINS) --work $(NETSIM_DIR)/scan

netsim-bist:
	$(NETSIM) bist --work $(NETSIM_DIR)/bist

netsim-reset:
	$(NETSIM) reset --work $(NETSIM_DIR)/reset

# negative runs: exit status 1, a failed check, and the line that names the fault

netsim-scan-bad:
	@mkdir -p $(NETSIM_DIR)
	@$(NETSIM) scan $(NETSIM_CHAINS) --work $(NETSIM_DIR)/scan_bad_chain --break-chain 7 \
	  > $(NETSIM_DIR)/scan_bad_chain.out 2>&1; status=$$?; cat $(NETSIM_DIR)/scan_bad_chain.out; \
	  test $$status -eq 1 && grep -q '^FAIL netsim scan: ' $(NETSIM_DIR)/scan_bad_chain.out \
	  && grep -q '^netsim scan: chain 7: scan_out never follows scan_in' $(NETSIM_DIR)/scan_bad_chain.out
	@$(NETSIM) scan $(NETSIM_CHAINS) --work $(NETSIM_DIR)/scan_bad_gate --stop-gate shift_lane2 \
	  > $(NETSIM_DIR)/scan_bad_gate.out 2>&1; status=$$?; cat $(NETSIM_DIR)/scan_bad_gate.out; \
	  test $$status -eq 1 && grep -q '^FAIL netsim scan: ' $(NETSIM_DIR)/scan_bad_gate.out \
	  && grep -q '^netsim scan: shift 1: shift_lane2 pulses differ from the frames' $(NETSIM_DIR)/scan_bad_gate.out

netsim-bist-bad:
	@mkdir -p $(NETSIM_DIR)
	@for target in $(NETSIM_FAULTS); do \
	  $(NETSIM) bist --work $(NETSIM_DIR)/bist_bad --fault "$$target" > $(NETSIM_DIR)/bist_bad.out 2>&1; \
	  status=$$?; cat $(NETSIM_DIR)/bist_bad.out; \
	  test $$status -eq 1 && grep '^NETSIM FAULT' $(NETSIM_DIR)/bist_bad.out | grep -qF "$$target" \
	    && grep -q '^FAIL netsim bist: NETSIM BIST FAIL: mbist_fail high' $(NETSIM_DIR)/bist_bad.out || exit 1; \
	done

netsim-reset-bad:
	@mkdir -p $(NETSIM_DIR)
	@$(NETSIM) reset --work $(NETSIM_DIR)/reset_bad --levels gate --unknown-reset lite_rst_n \
	  > $(NETSIM_DIR)/reset_bad.out 2>&1; status=$$?; cat $(NETSIM_DIR)/reset_bad.out; \
	  test $$status -eq 1 && grep -q '^netsim reset gate: NETSIM RESET ERROR .* s_axil_awready is x' $(NETSIM_DIR)/reset_bad.out \
	  && grep -q '^FAIL netsim reset: gate FAIL' $(NETSIM_DIR)/reset_bad.out
