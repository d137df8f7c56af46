# Project checks beside sign-off: flat timing across the levels, the targets, and the bench with probes

CHECKS_DIR := build/checks
.PHONY: flat-timing flat-timing-bad targets targets-bad bench-probes latency-bad static-pins-bad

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
FLAT_PORT_SDC     ?= build/signoff/sju/timing/{mode}/{corner}/effective.sdc
FLAT_DIR          ?= $(CHECKS_DIR)/flat_timing
FLAT_SUMMARY      ?= $(CHECKS_DIR)/flat_timing.txt

# flat_timing MODES,CORNERS,SDC,FOLDER,SUMMARY
flat_timing = $(PYTHON_EXE) scripts/flat_timing.py --modes "$(1)" --corners "$(2)" --sdc "$(3)" \
  --top-netlist "$(FLAT_TOP_NETLIST)" --lane-netlist "$(FLAT_LANE_NETLIST)" \
  --top-spef "$(FLAT_TOP_SPEF)" --lane-spef "$(FLAT_LANE_SPEF)" \
  --port-sdc "$(FLAT_PORT_SDC)" --clock-tree $(FLAT_CLOCK_TREE) --jobs 4 --output $(4) --summary $(5)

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

# Bench with probes
# tb/sju_tb_probes.sv binds into every lane and prefetch memory to time each group from
# its prefetch read and to watch the lanes' static pins. Sign-off's bench may not reach
# inside the design, so these runs are our own: every run of design.json's bench on the
# RTL, or with PROBES_LEVEL lane, top or both on the final netlists, from a random start.
PROBES_LEVEL        ?= rtl
PROBES_LANE_NETLIST ?= $(LANE)/9_final.v
PROBES_TOP_NETLIST  ?= $(TOP)/9_final.v
PROBES_DIR          ?= $(CHECKS_DIR)/bench_probes_$(PROBES_LEVEL)
PROBES_SEED         ?= 1
PROBES_MACROS       := $(wildcard macros/*.sv)
PROBES_BENCH        := tb/sju_tb_probes.sv +define+SJU_TB_PROBES tb/sju_tb.sv
PROBES_RUNS          = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
# The runs take seconds, so the C++ is compiled without optimization, which saves minutes.
PROBES_VERILATOR    := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module sju_tb -o bench --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Itb

PROBES_NETLISTS_lane := $(PROBES_LANE_NETLIST)
PROBES_NETLISTS_top  := $(PROBES_TOP_NETLIST)
PROBES_NETLISTS_both := $(PROBES_LANE_NETLIST) $(PROBES_TOP_NETLIST)
PROBES_RTL_rtl  := $(TOP_SOURCES)
PROBES_RTL_lane := $(PKG_FILES) $(COMMON_FILES) $(TOP_FILES)
PROBES_RTL_top  := $(PKG_FILES) $(COMMON_FILES) $(LANE_FILES)
PROBES_RTL_both :=
PROBES_START := $(if $(filter rtl,$(PROBES_LEVEL)),,+verilator+rand+reset+2 +verilator+seed+$(PROBES_SEED))

# probes_build DIR,SOURCES: the bench with its probes, built in DIR/obj
define probes_build
	@mkdir -p $(1)
	@echo "building the bench with probes in $(1)"
	@$(PROBES_VERILATOR) --Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# probes_run DIR,NAME,PLUSARGS: one run, its log in DIR/NAME.log
probes_run = $(1)/obj/bench $(3) +period_ns=1 > $(1)/$(2).log 2>&1

bench-probes:
	@test "$(filter $(PROBES_LEVEL),rtl lane top both)" || { echo "PROBES_LEVEL must be rtl, lane, top or both"; exit 1; }
	@mkdir -p $(PROBES_DIR)
	@$(if $(PROBES_NETLISTS_$(PROBES_LEVEL)),python3 -c 'import sys; sys.path.insert(0, "scripts/netsim"); import cells; \
	  cells.build("$(PROBES_DIR)/asap7_cells.v", "$(PROBES_NETLISTS_$(PROBES_LEVEL))".split())')
	$(call probes_build,$(PROBES_DIR),$(if $(PROBES_NETLISTS_$(PROBES_LEVEL)),$(PROBES_DIR)/asap7_cells.v) \
	  $(PROBES_NETLISTS_$(PROBES_LEVEL)) $(PROBES_MACROS) $(PROBES_RTL_$(PROBES_LEVEL)) $(PROBES_BENCH))
	@failed=0; for run in $(PROBES_RUNS); do \
	  plusargs=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr '=,' '_-'); \
	  $(call probes_run,$(PROBES_DIR),$$name,$$plusargs $(PROBES_START)); \
	  if grep -q '^BENCH PASS$$' $(PROBES_DIR)/$$name.log && ! grep -q -e '^BENCH FAIL' -e '^%Error' $(PROBES_DIR)/$$name.log; \
	  then echo "PASS $$name"; \
	  else echo "FAIL $$name: $$(grep -m1 -e '^BENCH FAIL' -e '^%Error' $(PROBES_DIR)/$$name.log)"; failed=1; fi; \
	  grep -e '^prefetch latency:' -e '^static lane pins:' -e 'listed miss:' $(PROBES_DIR)/$$name.log | sed 's/^/  /'; \
	done; exit $$failed

# With one register stage added behind the lane's output buffer the fastest uncontended
# group takes nine cycles, and with four every uncontended group misses the bound of 11.
LATENCY_BAD_DIR := $(CHECKS_DIR)/latency_bad
LATENCY_BAD_RUN := +test=intersect

latency-bad:
	@for stages in 1 4; do \
	  rm -rf $(LATENCY_BAD_DIR)/stages$$stages && mkdir -p $(LATENCY_BAD_DIR)/stages$$stages && \
	  cp -r rtl $(LATENCY_BAD_DIR)/stages$$stages/ && \
	  patch -s -d $(LATENCY_BAD_DIR)/stages$$stages -p1 < tests/cases/lane_output_stages.patch && \
	  sed -i "s/localparam int EXTRA_STAGES = 1;/localparam int EXTRA_STAGES = $$stages;/" \
	    $(LATENCY_BAD_DIR)/stages$$stages/rtl/lane/sju_lane.sv || exit 1; \
	done
	$(call probes_build,$(LATENCY_BAD_DIR)/stages1,$(PROBES_MACROS) $(addprefix $(LATENCY_BAD_DIR)/stages1/,$(TOP_SOURCES)) $(PROBES_BENCH))
	$(call probes_build,$(LATENCY_BAD_DIR)/stages4,$(PROBES_MACROS) $(addprefix $(LATENCY_BAD_DIR)/stages4/,$(TOP_SOURCES)) $(PROBES_BENCH))
	@$(call probes_run,$(LATENCY_BAD_DIR)/stages1,run,$(LATENCY_BAD_RUN)); \
	  grep -e 'check failed' -e '^BENCH' $(LATENCY_BAD_DIR)/stages1/run.log | head -3; \
	  grep -q '^BENCH FAIL' $(LATENCY_BAD_DIR)/stages1/run.log && \
	  grep -q 'check failed: the fastest uncontended group took 9 cycles from its prefetch read' $(LATENCY_BAD_DIR)/stages1/run.log || \
	  { echo "one more stage did not fail the prefetch latency check"; exit 1; }
	@$(call probes_run,$(LATENCY_BAD_DIR)/stages4,run,$(LATENCY_BAD_RUN)); \
	  grep -e 'check failed' -e '^BENCH' $(LATENCY_BAD_DIR)/stages4/run.log | head -3; \
	  grep -q '^BENCH FAIL' $(LATENCY_BAD_DIR)/stages4/run.log && \
	  grep -q 'check failed: join[0-3]: uncontended group .* reached the output 12 cycles after its prefetch read' \
	    $(LATENCY_BAD_DIR)/stages4/run.log || { echo "four more stages did not fail the bound of 11 cycles"; exit 1; }

# Lane 1's mbist_en and scan_en, each forced high for three cycles in mid-traffic, must
# fail their checks. Without its listed miss the BIST run fails on the RTL as it stands,
# where mbist_en rises with the lanes' reset release; once that is fixed, this part fails
# and the listed miss goes.
STATIC_BAD_DIR := $(CHECKS_DIR)/static_pins_bad

static-pins-bad:
	$(call probes_build,$(STATIC_BAD_DIR),$(PROBES_MACROS) $(TOP_SOURCES) tests/cases/static_pins_force.sv $(PROBES_BENCH))
	@$(call probes_run,$(STATIC_BAD_DIR),mbist_en,+test=workload +force_static=mbist_en); \
	  grep -m2 -e 'check failed' $(STATIC_BAD_DIR)/mbist_en.log; \
	  grep -q '^BENCH FAIL' $(STATIC_BAD_DIR)/mbist_en.log && \
	  grep -q 'check failed: lane 1 mbist_en changed at edge 2000 and the lane ran at edge 2001 with no reset between' \
	    $(STATIC_BAD_DIR)/mbist_en.log || { echo "a forced mbist_en did not fail its check"; exit 1; }
	@$(call probes_run,$(STATIC_BAD_DIR),scan_en,+test=workload +force_static=scan_en); \
	  grep -m2 -e 'check failed' $(STATIC_BAD_DIR)/scan_en.log; \
	  grep -q '^BENCH FAIL' $(STATIC_BAD_DIR)/scan_en.log && \
	  grep -q "check failed: lane 1 scan_en changed at edge 2000 and the lane's clock rose at edge 2001, before" \
	    $(STATIC_BAD_DIR)/scan_en.log || { echo "a forced scan_en did not fail its check"; exit 1; }
	@$(call probes_run,$(STATIC_BAD_DIR),bist_strict,+test=bist +static_pins_strict); \
	  grep -m1 -e 'check failed' $(STATIC_BAD_DIR)/bist_strict.log; \
	  grep -q '^BENCH FAIL' $(STATIC_BAD_DIR)/bist_strict.log && \
	  grep -q 'check failed: lane [0-3] mbist_en changed at edge 12 and the lane ran at edge 13 with no reset between' \
	    $(STATIC_BAD_DIR)/bist_strict.log || { echo "the BIST run passed without the listed miss: remove it from tb/sju_tb_probes.sv"; exit 1; }
