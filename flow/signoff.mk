# make signoff: both levels to GDS, the sign-off runs of both IR cases, and the project's
# own checks. Each step's outcome goes to build/signoff_results; the target fails when
# any step failed, after all have run.

SIGNOFF_RESULTS := build/signoff_results
OWN_CHECKS := chain-doc netsim-scan netsim-bist netsim-reset flat-timing targets
OWN_NEGATIVE_CHECKS := chain-doc-bad netsim-scan-bad netsim-bist-bad netsim-reset-bad flat-timing-bad targets-bad

# signoff_step NAME,COMMAND
define signoff_step
@start=$$(date +%s); \
  if ( $(2) ) > $(SIGNOFF_RESULTS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$$result $(1) ($$(( $$(date +%s) - start )) s): $$(tail -1 $(SIGNOFF_RESULTS)/$(1).log)" | tee -a $(SIGNOFF_RESULTS)/results
endef

.PHONY: signoff signoff-start signoff-runs own-checks
signoff: signoff-start
	$(MAKE) --no-print-directory final-lane final-top
	@$(MAKE) --no-print-directory -k signoff-runs own-checks || true
	@echo; cat $(SIGNOFF_RESULTS)/results
	@! grep -q '^FAIL' $(SIGNOFF_RESULTS)/results

signoff-start:
	@rm -rf $(SIGNOFF_RESULTS) && mkdir -p $(SIGNOFF_RESULTS) && touch $(SIGNOFF_RESULTS)/results

# One sign-off run a configuration, each on SIGNOFF_CORES cores, so that with make -j2 the
# two IR cases of a level run side by side. The lane's runs come first, because the top
# reads their reports. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_LANE_RUNS := signoff-run-sju_lane signoff-run-sju_lane_shift
SIGNOFF_TOP_RUNS  := signoff-run-sju signoff-run-sju_shift
.PHONY: $(SIGNOFF_LANE_RUNS) $(SIGNOFF_TOP_RUNS)
signoff-runs: $(SIGNOFF_LANE_RUNS) $(SIGNOFF_TOP_RUNS)
$(SIGNOFF_TOP_RUNS): $(SIGNOFF_LANE_RUNS)
$(foreach run,$(SIGNOFF_LANE_RUNS) $(SIGNOFF_TOP_RUNS),$(eval $(run): ; \
  $$(call signoff_step,signoff_$(run:signoff-run-%=%),signoff run signoff/$(run:signoff-run-%=%).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS))))

# One step a check, after the sign-off runs, in the way of the sign-off runs above. A
# single recipe with a foreach across its lines stopped make before any check ran (run
# r14: "unterminated call to function 'foreach'").
OWN_CHECK_STEPS := $(addprefix own-check-,$(OWN_CHECKS) $(OWN_NEGATIVE_CHECKS))
.PHONY: $(OWN_CHECK_STEPS)
own-checks: $(OWN_CHECK_STEPS)
$(foreach check,$(OWN_CHECKS) $(OWN_NEGATIVE_CHECKS),$(eval own-check-$(check): signoff-runs ; \
  $$(call signoff_step,$(check),$$(MAKE) --no-print-directory $(check))))

# Chain and group description, traced from the final databases
.PHONY: chain-doc chain-doc-bad
chain-doc: $(LANE)/9_final.odb $(TOP)/9_final.odb
	$(OPENROAD_PYTHON) scripts/chain_doc.py $(LANE)/9_final.odb $(TOP)/9_final.odb build/scan_chains.rst
	diff doc/scan_chains.rst build/scan_chains.rst

# A lane whose chains were never stitched must be refused: its scan outputs still hang on
# the ties that the RTL gives them.
chain-doc-bad: $(LANE)/5_place.odb $(TOP)/9_final.odb
	! $(OPENROAD_PYTHON) scripts/chain_doc.py $(LANE)/5_place.odb $(TOP)/9_final.odb build/scan_chains_bad.rst \
	  > build/chain_doc_bad.log 2>&1
	grep '^FAIL lane chain [0-9]*: chain passes .*(TIELO' build/chain_doc_bad.log

# IR-drop maps of both cases at both levels, from the sign-off runs' pin voltages
IR_CONFIGS := sju_lane sju_lane-shift sju sju-shift
.PHONY: ir-maps
ir-maps:
	@for config in $(IR_CONFIGS); do for net in VDD VSS; do \
	  csv=build/signoff/$$config/ir/$$net.voltage.csv; \
	  test -f $$csv || { echo "no $$csv"; exit 1; }; \
	  python3 scripts/ir_map.py $$csv runs/img/ir_$${config}_$$net.png 200 0.7 || exit 1; \
	done; done

# Hand-off views for chip integration
# The views are written from the final databases by rules that name no build/ file as a
# prerequisite, so that handoff-views, handoff-check and handoff-bad never start a
# rebuild. handoff brings both levels up to date first.
HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_BAD := $(HANDOFF)/bad
HANDOFF_LEVELS := sju_lane sju
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := SS TT FF
HANDOFF_STEMS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_FILES := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF)/constraints/$(stem).sdc) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach view,lef gds v spef,$(HANDOFF)/$(level)/$(level).$(view)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib)) \
  $(HANDOFF)/scan/sju_scan_chains.json \
  $(foreach config,$(IR_CONFIGS),$(foreach net,VDD VSS,$(HANDOFF)/ir/ir_$(config)_$(net).png))
HANDOFF_CHECK_FILES := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_CHECKS)/sdc_$(stem).txt) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/lef_$(level).txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/lib_$(level)_$(corner).txt)) \
  $(HANDOFF_CHECKS)/chains.txt

# What each level's timing models are held to. Sign-off's macro check already holds the
# lane's Liberty pins to its LEF and RTL, so only the top's pins are checked here.
HANDOFF_REPORTS_sju_lane := build/signoff/sju_lane/timing build/signoff/sju_lane-shift/timing
HANDOFF_REPORTS_sju := build/signoff/sju/timing build/signoff/sju-shift/timing
HANDOFF_LIB_CHECK_sju_lane := --clocks clk
HANDOFF_LIB_CHECK_sju := --clocks clk lite_clk --pins --supplies VDD VSS

# handoff_sta LEVEL,SDC,CORNER: the netlist and parasitics of a level in a plain OpenSTA
# session under one SDC
handoff_sta = LIBS="$(LIB_FILES_$(3)) $(MACRO_LIBS) $(if $(filter sju,$(1)),$(LANE)/sju_lane_$(3).lib)" \
  NETLIST=$(HANDOFF)/$(1)/$(1).v DESIGN=$(1) SPEF=$(HANDOFF)/$(1)/$(1).spef SDC=$(2) \
  sta -no_init -no_splash -exit scripts/check_sdc.tcl

.PHONY: handoff handoff-views handoff-check handoff-bad
handoff: final-lane final-top
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check
	cd $(HANDOFF) && sha256sum $$(find . -type f -not -name MANIFEST -not -path './logs/*' -not -path './checks/*' \
	  -not -path './bad/*' | sort) > MANIFEST
	cat $(HANDOFF)/MANIFEST

handoff-views: $(HANDOFF_FILES)

handoff-check: handoff-views $(HANDOFF_CHECK_FILES)
	@tail -qn 1 $(HANDOFF_CHECK_FILES)

# Lane views, copied
$(HANDOFF)/sju_lane/sju_lane.lef:
	mkdir -p $(dir $@) && cp $(LANE)/sju_lane.lef $@
$(HANDOFF)/sju_lane/sju_lane_%.lib:
	mkdir -p $(dir $@) && cp $(LANE)/sju_lane_$*.lib $@

# Layout, netlist and parasitics of each level under the block's name
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds:
	mkdir -p $$(dir $$@) && cp build/$(1)/9_final.gds $$@
$(HANDOFF)/$(1)/$(1).v:
	mkdir -p $$(dir $$@) && cp build/$(1)/9_final.v $$@
$(HANDOFF)/$(1)/$(1).spef:
	mkdir -p $$(dir $$@) && cp build/$(1)/9_final.spef $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# The top's abstract and timing models. Each model reads the functional constraints of
# its corner.
$(HANDOFF)/sju/sju.lef:
	$(call run,$(HANDOFF_LOGS)/sju_lef.log, \
	  mkdir -p $(dir $@) && VIEW=lef LEVEL_DIR=$(TOP) OUTPUT=$@ $(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/sju/sju_%.lib: $(HANDOFF)/constraints/sju_func_%.sdc
	$(call run,$(HANDOFF_LOGS)/sju_lib_$*.log, \
	  mkdir -p $(dir $@) && VIEW=lib CORNER=$* LEVEL_DIR=$(TOP) LANE_LIB=$(LANE)/sju_lane_$*.lib SDC_FILE=$< OUTPUT=$@ \
	    $(OPENROAD) flow/handoff.tcl)

# Constraints of each level, mode and corner, standing alone. In a fresh OpenSTA session
# on the netlist each one must read without a message and give the worst slack that the
# constraints gave in the session that wrote it.
define handoff_sdc
$(HANDOFF)/constraints/$(1)_$(2)_$(3).sdc:
	$$(call run,$(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log, \
	  mkdir -p $$(dir $$@) && LEVEL=$(1) MODE=$(2) CORNER=$(3) LEVEL_DIR=build/$(1) OUTPUT=$$@ \
	    $(if $(filter sju,$(1)),LANE_LIB=$(LANE)/sju_lane_$(3).lib) $$(OPENROAD) scripts/handoff_sdc.tcl)

$(HANDOFF_CHECKS)/sdc_$(1)_$(2)_$(3).txt: $(HANDOFF)/constraints/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef
	$$(call run,$(HANDOFF_LOGS)/check_sdc_$(1)_$(2)_$(3).log,$$(call handoff_sta,$(1),$$<,$(3)))
	mkdir -p $$(dir $$@) && python3 scripts/check_views.py sdc $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log \
	  $(HANDOFF_LOGS)/check_sdc_$(1)_$(2)_$(3).log > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Abstracts against the final databases, timing models against the netlists' ports and the
# sign-off reports of their corner
define handoff_view_checks
$(HANDOFF_CHECKS)/lef_$(1).txt: $(HANDOFF)/$(1)/$(1).lef
	mkdir -p $$(dir $$@) && $$(OPENROAD_PYTHON) scripts/check_views.py lef $$< build/$(1)/9_final.odb > $$@

$(HANDOFF_CHECKS)/lib_$(1)_%.txt: $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/constraints/$(1)_func_%.sdc
	mkdir -p $$(dir $$@) && python3 scripts/check_views.py lib $$< $(HANDOFF)/$(1)/$(1).v --corner $$* \
	  --sdc $(HANDOFF)/constraints/$(1)_func_$$*.sdc --reports $$(HANDOFF_REPORTS_$(1)) $$(HANDOFF_LIB_CHECK_$(1)) > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_view_checks,$(level))))

# Scan chains and shift groups for the pattern generator, traced in the final databases,
# and their agreement with doc/scan_chains.rst
$(HANDOFF)/scan/sju_scan_chains.json: $(HANDOFF)/constraints/sju_shift_SS.sdc
	$(call run,$(HANDOFF_LOGS)/scan_chains.log, \
	  mkdir -p $(dir $@) && $(OPENROAD_PYTHON) scripts/handoff_chains.py $(LANE)/9_final.odb $(TOP)/9_final.odb $< $@)

$(HANDOFF_CHECKS)/chains.txt: $(HANDOFF)/scan/sju_scan_chains.json
	mkdir -p $(dir $@) && python3 scripts/check_views.py chains $< doc/scan_chains.rst > $@

# IR-drop maps of both cases, as make ir-maps drew them
$(HANDOFF)/ir/%.png: runs/img/%.png
	mkdir -p $(dir $@) && cp $< $@

# Negative runs: a copy of a view with one fault must fail its check with that finding.
# The Liberty copy doubles the combinational arc with the largest delay, which the check
# holds from both sides.
handoff-bad: $(HANDOFF_CHECK_FILES)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_bad_views.py drop-pin $(HANDOFF)/sju/sju.lef $(HANDOFF_BAD)/sju.lef
	! $(OPENROAD_PYTHON) scripts/check_views.py lef $(HANDOFF_BAD)/sju.lef $(TOP)/9_final.odb > $(HANDOFF_BAD)/lef.txt
	grep '^FAIL port .* of the database has no LEF pin' $(HANDOFF_BAD)/lef.txt
	python3 scripts/handoff_bad_views.py scale-arc $(HANDOFF)/sju/sju_SS.lib $(HANDOFF_BAD)/sju_SS.lib \
	  $$(awk '$$3 == "combinational" && $$6 > worst {worst = $$6; pin = $$1} END {print pin}' \
	    $(HANDOFF_CHECKS)/lib_sju_SS.txt) combinational
	! python3 scripts/check_views.py lib $(HANDOFF_BAD)/sju_SS.lib $(HANDOFF)/sju/sju.v --corner SS \
	  --sdc $(HANDOFF)/constraints/sju_func_SS.sdc --reports $(HANDOFF_REPORTS_sju) $(HANDOFF_LIB_CHECK_sju) \
	  > $(HANDOFF_BAD)/lib.txt
	grep '^FAIL pin .* combinational .* in the Liberty file' $(HANDOFF_BAD)/lib.txt
	python3 scripts/handoff_bad_views.py drop-line $(HANDOFF)/constraints/sju_lane_func_SS.sdc \
	  $(HANDOFF_BAD)/sju_lane_func_SS.sdc 'set_clock_uncertainty -setup'
	$(call handoff_sta,sju_lane,$(HANDOFF_BAD)/sju_lane_func_SS.sdc,SS) > $(HANDOFF_BAD)/sdc.log 2>&1
	! python3 scripts/check_views.py sdc $(HANDOFF_LOGS)/sdc_sju_lane_func_SS.log $(HANDOFF_BAD)/sdc.log \
	  > $(HANDOFF_BAD)/sdc.txt
	grep '^FAIL worst setup slack' $(HANDOFF_BAD)/sdc.txt
	python3 scripts/handoff_bad_views.py lengthen-chain doc/scan_chains.rst $(HANDOFF_BAD)/scan_chains.rst
	! python3 scripts/check_views.py chains $(HANDOFF)/scan/sju_scan_chains.json $(HANDOFF_BAD)/scan_chains.rst \
	  > $(HANDOFF_BAD)/chains.txt
	grep '^FAIL chain 0: length' $(HANDOFF_BAD)/chains.txt
