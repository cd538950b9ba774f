# Continuous integration and the project's own checks, included by the Makefile

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := build/signoff
CHECKS := build/checks
comma := ,

include tools/eqcheck/equiv.mk

# CI stops the flow at placement, before the chains are stitched, so there the scan check
# fails at both levels and is reported as open. It must come off this list once CI runs the
# scan stage.
CHECK_STAGE := place
CHECK_OPEN := bgs_lane:scan bgs_top:scan

# ci
# Steps run in this order and the first failure ends the run. Steps left unrun are listed
# before the summary.
CI_STEPS := lock lane-signoff top-signoff flow equiv lane-early top-early selftest checks

.PHONY: ci check-floorplan check-selftest lane-equiv $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; left=""; \
	for step in $(CI_STEPS); do \
	  if [ $$failed -gt 0 ]; then left="$$left $$step"; continue; fi; \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	if [ -n "$$left" ]; then echo "not run:$$left"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A sign-off call passes on exit 0 with a PASS or PARTIAL verdict line.
# $(call signoff_run,ARGUMENTS,LOG)
signoff_run = mkdir -p $(dir $(2)) && status=0 && { $(SIGNOFF) $(1) > $(2) 2>&1 || status=$$?; }; \
  grep -E '^(SIGNOFF (PASS|PARTIAL|FAIL|ERROR)|LOCK )' $(2) || tail -20 $(2); \
  [ $$status -eq 0 ] && grep -Eq '^(SIGNOFF (PASS|PARTIAL)|LOCK PASS)' $(2)

ci-lock:
	@$(call signoff_run,lock,$(SIGNOFF_OUT)/ci_lock.log)

ci-lane-signoff:
	@rm -rf $(SIGNOFF_OUT)/ci_lane
	@$(call signoff_run,run signoff/bgs_lane.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_lane,$(SIGNOFF_OUT)/ci_lane.log)

ci-top-signoff:
	@rm -rf $(SIGNOFF_OUT)/ci_top
	@$(call signoff_run,run signoff/bgs_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top,$(SIGNOFF_OUT)/ci_top.log)

ci-equiv: lane-equiv

ci-lane-early: $(LANE)/place.def
	@rm -rf $(SIGNOFF_OUT)/early_lane
	@$(call signoff_run,run signoff/bgs_lane.toml --early $(LANE)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_lane,$(SIGNOFF_OUT)/early_lane.log)

# The top's early run times the lanes at SS, TT and FF, and placement builds only the SS
# model, so the TT and FF models are made here.
ci-top-early: $(TOP)/place.def $(TOP)/place.png $(LANE)/bgs_lane_tt.lib $(LANE)/bgs_lane_ff.lib
	@rm -rf $(SIGNOFF_OUT)/early_top
	@$(call signoff_run,run signoff/bgs_top.toml --early $(TOP)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_top,$(SIGNOFF_OUT)/early_top.log)

ci-selftest: check-selftest
ci-checks: check-floorplan

# equivalence of the placed lane netlist with the lane RTL
lane-equiv: $(LANE)/netlist.v $(LANE)/synth.v
	@$(call lane_equivalence,$(LANE)/netlist.v,$(STD_LIBS) $(LIB_DIR)/fakeram_256x64.lib,build/equiv/bgs_lane,$(LANE_RTL),constraints/bgs_lane.func.sdc,$(LANE)/synth.v)

# floorplan and scan checks
check-floorplan: $(LANE)/floorplan.odb $(LANE)/place.def $(TOP)/place.def $(LANE)/bgs_lane.lef
	@CHECK_STAGE=$(CHECK_STAGE) OPENROAD=$(OPENROAD) scripts/check_all.sh $(CHECKS) '$(CHECK_OPEN)'

check-selftest: $(LANE)/floorplan.odb $(LANE)/place.def $(TOP)/place.def $(LANE)/bgs_lane.lef
	@OPENROAD=$(OPENROAD) scripts/check_selftest.sh $(CHECKS)/selftest
