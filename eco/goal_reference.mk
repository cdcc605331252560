# ============================================================================
# goal_reference.mk : leakage goals held to the closed levels of the build
# ============================================================================

# The Makefile reads this file after eco/eco.mk, whose Vt measurement
# folder and settings the leakage floor uses.

# ---------------------------------------------------------------- closed levels
# The closed top's leakage comes from the sign-off's power check on that top
# alone, run when its report is missing or older than the top's layout. The
# closed tile's comes from its whole sign-off run.
GOAL_CLOSED_POWER := $(BUILD_ROOT)/signoff/gavotte_closed_power
GOAL_TOP_REPORT   ?= $(GOAL_CLOSED_POWER)/report.json
GOAL_TILE_REPORT  ?= $(BUILD_ROOT)/signoff/gavotte_tile/report.json

$(GOAL_CLOSED_POWER)/report.json: $(TOP)/final.def
	@mkdir -p $(@D)
	signoff run signoff/gavotte.toml --only power --out $(@D) -j 4 > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; rm -f $@; false; }
	@grep -h '^SIGNOFF' $(@D).log

# ---------------------------------------------------------------- check
# Each goal's value with X where the closed level's leakage stands. A value
# of another form stops the check.
GOAL_TOP_REFERENCE  = (leakage_power_mw - 0.5156) / (X - 0.5156)
GOAL_TILE_REFERENCE = leakage_power_mw / X

# $(call goal_reference,CONFIG,CLOSED_REPORT,REFERENCE)
goal_reference = python3 scripts/check_goal_reference.py --config $(1) --closed-report $(2) --reference '$(3)'

check-goal-reference: $(GOAL_TOP_REPORT)
	@status=0; \
	$(call goal_reference,signoff/gavotte_recovered.toml,$(GOAL_TOP_REPORT),$(GOAL_TOP_REFERENCE)) || status=1; \
	$(call goal_reference,signoff/gavotte_tile_recovered.toml,$(GOAL_TILE_REPORT),$(GOAL_TILE_REFERENCE)) || status=1; \
	exit $$status

# ---------------------------------------------------------------- bad cases
# The recovered top's configuration with release 1.0's closed top (run r08)
# in place of the build's must fail.
case-goal-reference-stale: $(GOAL_TOP_REPORT)
	@mkdir -p $(CHECKS)/cases
	sed -E 's#^(value *= *"\(leakage_power_mw - 0\.5156\) / \()[0-9.]+#\10.5465#' signoff/gavotte_recovered.toml \
	  > $(CHECKS)/cases/goal_reference_stale.toml
	$(call expect_failure,goal-reference-stale,$(call goal_reference,$(CHECKS)/cases/goal_reference_stale.toml,$(GOAL_TOP_REPORT),$(GOAL_TOP_REFERENCE)),^FAIL .*0.5465)

# A value without the closed figure, and a missing report, must stop the check.
case-goal-reference-unreadable: $(GOAL_TOP_REPORT)
	@mkdir -p $(CHECKS)/cases
	sed -E 's#^(value *= *"\(leakage_power_mw - 0\.5156\) / )\([0-9.]+ - 0\.5156\)#\10.0078#' signoff/gavotte_recovered.toml \
	  > $(CHECKS)/cases/goal_reference_folded.toml
	$(call expect_failure,goal-reference-folded,$(call goal_reference,$(CHECKS)/cases/goal_reference_folded.toml,$(GOAL_TOP_REPORT),$(GOAL_TOP_REFERENCE)),could not run: .* 0 goals)
	$(call expect_failure,goal-reference-no-report,$(call goal_reference,signoff/gavotte_recovered.toml,$(CHECKS)/cases/missing_report.json,$(GOAL_TOP_REFERENCE)),could not run: .*No such file)

# ---------------------------------------------------------------- leakage floor
# Each closed level with every L and SL cell swapped to its R twin, measured
# as the Vt report measures it. Its share of the closed leakage is the
# lowest that Vt swaps alone can reach.
$(VT_MEASURED)/gavotte_tile_floor.txt: $(RECOVER_TILE_FROM)/final.odb scripts/leakage_floor.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),gavotte_tile_floor,$(VT_TILE_ENV) BUILD=$(@D) VT_DB=$< VT_OUT=$@ CORNERS=typical \
	  $(call layout,scripts/leakage_floor.tcl))
$(VT_MEASURED)/gavotte_floor.txt: $(RECOVER_TOP_FROM)/final.odb $(RECOVER_TILE_VIEW_FILES) $(RECOVER_TILE_TT_VIEW) scripts/leakage_floor.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),gavotte_floor,$(VT_TOP_ENV) BUILD=$(@D) VT_DB=$< VT_OUT=$@ CORNERS=typical \
	  $(call layout,scripts/leakage_floor.tcl))

leakage-floor: $(VT_MEASURED)/gavotte_tile_floor.txt $(VT_MEASURED)/gavotte_floor.txt

.PHONY: check-goal-reference case-goal-reference-stale case-goal-reference-unreadable leakage-floor
