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

# The lane's runs come first, because the top reads their reports.
signoff-runs:
	$(call signoff_step,signoff_sju_lane,signoff run signoff/sju_lane.toml)
	$(call signoff_step,signoff_sju_lane_shift,signoff run signoff/sju_lane_shift.toml)
	$(call signoff_step,signoff_sju,signoff run signoff/sju.toml)
	$(call signoff_step,signoff_sju_shift,signoff run signoff/sju_shift.toml)

own-checks: signoff-runs
	$(foreach check,$(OWN_CHECKS) $(OWN_NEGATIVE_CHECKS),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check))
	)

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

# Hand-off views for chip integration
HANDOFF := build/handoff
.PHONY: handoff
handoff: final-lane final-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sju_lane $(HANDOFF)/sju $(HANDOFF)/constraints
	cp $(LANE)/sju_lane.lef $(LANE)/sju_lane_SS.lib $(LANE)/sju_lane_TT.lib $(LANE)/sju_lane_FF.lib \
	  $(LANE)/9_final.gds $(LANE)/9_final.v $(LANE)/9_final.spef $(HANDOFF)/sju_lane/
	cp $(TOP)/9_final.gds $(TOP)/9_final.v $(TOP)/9_final.spef $(HANDOFF)/sju/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cd $(HANDOFF) && sha256sum $$(find . -type f | sort) > MANIFEST

# IR-drop maps of both cases at both levels, from the sign-off runs' pin voltages
IR_CONFIGS := sju_lane sju_lane-shift sju sju-shift
.PHONY: ir-maps
ir-maps:
	@for config in $(IR_CONFIGS); do for net in VDD VSS; do \
	  csv=build/signoff/$$config/ir/$$net.voltage.csv; \
	  test -f $$csv || { echo "no $$csv"; exit 1; }; \
	  python3 scripts/ir_map.py $$csv runs/img/ir_$${config}_$$net.png 200 0.7 || exit 1; \
	done; done
