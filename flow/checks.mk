# Project checks beside sign-off: flat timing across the levels, and the targets

CHECKS_DIR := build/checks
.PHONY: flat-timing flat-timing-bad targets targets-bad

# Flat timing
# One OpenSTA session for each mode and corner, four at a time with one thread each.
# {mode} and {corner} stand for each session's own.
FLAT_MODES        ?= func shift bist
FLAT_CORNERS      ?= SS FF TT
FLAT_TOP_NETLIST  ?= $(TOP)/9_final.v
FLAT_LANE_NETLIST ?= $(LANE)/9_final.v
FLAT_TOP_SPEF     ?= $(TOP)/9_final.spef
FLAT_LANE_SPEF    ?= $(LANE)/9_final.spef
FLAT_SDC          ?= constraints/sju_{mode}.sdc
FLAT_CLOCK_TREE   ?= 1
FLAT_DIR          ?= $(CHECKS_DIR)/flat_timing
FLAT_SUMMARY      ?= $(CHECKS_DIR)/flat_timing.txt

# flat_timing MODES,CORNERS,SDC,FOLDER,SUMMARY
flat_timing = $(PYTHON_EXE) scripts/flat_timing.py --modes "$(1)" --corners "$(2)" --sdc "$(3)" \
  --top-netlist "$(FLAT_TOP_NETLIST)" --lane-netlist "$(FLAT_LANE_NETLIST)" \
  --top-spef "$(FLAT_TOP_SPEF)" --lane-spef "$(FLAT_LANE_SPEF)" \
  --clock-tree $(FLAT_CLOCK_TREE) --jobs 4 --output $(4) --summary $(5)

flat-timing:
	@$(call flat_timing,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_SDC),$(FLAT_DIR),$(FLAT_SUMMARY))

# With clk cut to 600 ps the functional run must fail on a negative setup slack.
FLAT_CUT_SDC    := tests/cases/flat_timing_cut_clk.sdc
FLAT_CUT_CORNER ?= SS

flat-timing-bad:
	@if $(call flat_timing,func,$(FLAT_CUT_CORNER),$(FLAT_CUT_SDC),$(FLAT_DIR)_bad,$(CHECKS_DIR)/flat_timing_bad.txt); then \
	  echo "flat timing passed with clk cut to 600 ps"; exit 1; fi
	@grep "^func $(FLAT_CUT_CORNER) FAIL .*setup slack -" $(CHECKS_DIR)/flat_timing_bad.txt > /dev/null || \
	  { echo "flat timing failed, but not on setup slack"; exit 1; }

# Targets
TARGETS_LANE_DB     ?= $(LANE)/9_final.odb
TARGETS_TOP_DB      ?= $(TOP)/9_final.odb
TARGETS_LANE_CHAINS ?= $(LANE)/reports/chains.json
TARGETS_TOP_CHAINS  ?= $(TOP)/reports/chains.json
# Both IR cases, each from the sign-off reports of the two levels
TARGETS_IR          ?= --ir union build/signoff/sju/report.json build/signoff/sju_lane/report.json \
  --ir shift build/signoff/sju-shift/report.json build/signoff/sju_lane-shift/report.json

targets:
	@mkdir -p $(CHECKS_DIR)
	@$(OPENROAD_PYTHON) scripts/check_targets.py --lane-db $(TARGETS_LANE_DB) --top-db $(TARGETS_TOP_DB) \
	  --lane-chains $(TARGETS_LANE_CHAINS) --top-chains $(TARGETS_TOP_CHAINS) $(TARGETS_IR) \
	  --output $(CHECKS_DIR)/targets.txt > $(CHECKS_DIR)/targets.log 2>&1; \
	  status=$$?; grep -v '^\[' $(CHECKS_DIR)/targets.log; exit $$status

# Every target must fail on the cases: a lane at 7% with SLVT hold buffers, a 2:1 top with a
# wide channel and pins out of order, chains of 241 and 239 with a lockup latch missing, and
# IR drops that add to 2.75%. Only the lane's chain length holds there.
TARGETS_BAD := slvt_share_sju_lane hold_buffers_sju_lane slvt_share_sju hold_buffers_sju lane_utilization \
  outline top_channels south_pin_order lockup_latches_sju_lane chain_length_sju chain_balance_sju \
  lockup_latches_sju ir_drop_sum_union

targets-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(OPENROAD_PYTHON) scripts/check_targets.py --lane-db tests/cases/targets_bad_lane.def \
	    --top-db tests/cases/targets_bad_top.def --lef tests/cases/targets_lane.lef \
	    --lane-chains tests/cases/targets_bad_chains_sju_lane.json --top-chains tests/cases/targets_bad_chains_sju.json \
	    --ir union tests/cases/targets_bad_ir_sju.json tests/cases/targets_bad_ir_sju_lane.json \
	    --output $(CHECKS_DIR)/targets_bad.txt > $(CHECKS_DIR)/targets_bad.log 2>&1; then \
	  echo "the targets passed on bad cases"; exit 1; fi
	@cat $(CHECKS_DIR)/targets_bad.txt
	@for name in $(TARGETS_BAD); do \
	  grep -q "^$$name .* FAIL$$" $(CHECKS_DIR)/targets_bad.txt || { echo "no FAIL line for $$name"; exit 1; }; \
	done
