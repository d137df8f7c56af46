# Netlist simulations of the final netlists: scan shift and capture, memory BIST and the
# four-state reset run, each with a negative run that must fail

LANE_NETLIST ?= $(LANE)/9_final.v
TOP_NETLIST  ?= $(TOP)/9_final.v
LANE_CHAINS  ?= $(LANE)/reports/chains.json
TOP_CHAINS   ?= $(TOP)/reports/chains.json
# the capture's reference
LANE_SYNTH   ?= $(LANE)/1_synth.v
TOP_SYNTH    ?= $(TOP)/1_synth.v

NETSIM_DIR := build/netsim
NETSIM     := python3 scripts/netsim/netsim.py --lane-netlist $(LANE_NETLIST) --top-netlist $(TOP_NETLIST)

# load, capture and unload patterns, each capture compared bit for bit
NETSIM_CAPTURES := 8
NETSIM_CHAINS := --lane-chains $(LANE_CHAINS) --top-chains $(TOP_CHAINS) \
  --lane-synth $(LANE_SYNTH) --top-synth $(TOP_SYNTH) --captures $(NETSIM_CAPTURES)

# A lane register whose D input an AND2 drives, the synchronous reset of u_control.idle
# (lane reset and requests_idle). The OR2 in its place shows only in a capture with the
# lane reset released. One top register drives all four lane resets, and from seed 7 it
# releases them in five of the eight captures on run r14 (captures 2, 4, 5, 7 and 8).
NETSIM_SWAP := sju_lane/u_control.idle$$_SDFF_PN0_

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
	@$(NETSIM) scan $(NETSIM_CHAINS) --work $(NETSIM_DIR)/scan_bad_capture --swap-gate '$(NETSIM_SWAP)' \
	  > $(NETSIM_DIR)/scan_bad_capture.out 2>&1; status=$$?; cat $(NETSIM_DIR)/scan_bad_capture.out; \
	  test $$status -eq 1 && grep -q '^FAIL netsim scan: ' $(NETSIM_DIR)/scan_bad_capture.out \
	  && grep -qF 'netsim scan: capture: ' $(NETSIM_DIR)/scan_bad_capture.out \
	  && grep '^netsim scan: capture [0-9]*: chain [0-9]* position [0-9]* u_lane[0-3]\.' $(NETSIM_DIR)/scan_bad_capture.out \
	    | grep -qF '$(lastword $(subst /, ,$(NETSIM_SWAP))) unloads'
	@$(NETSIM) scan $(NETSIM_CHAINS) --work $(NETSIM_DIR)/scan_bad_enable --enable-late 8 \
	  > $(NETSIM_DIR)/scan_bad_enable.out 2>&1; status=$$?; cat $(NETSIM_DIR)/scan_bad_enable.out; \
	  test $$status -eq 1 && grep -q '^FAIL netsim scan: ' $(NETSIM_DIR)/scan_bad_enable.out \
	  && grep -q '^netsim scan: NETSIM SCAN ERROR: internal scan enable rose at [0-9.]* ns and shift_top pulsed 4 clk cycles later' \
	    $(NETSIM_DIR)/scan_bad_enable.out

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
