# ============================================================================
# trial.mk : trial metal-only ECO on the released top
# ============================================================================

# The Makefile reads this file after eco/eco.mk. Everything the trial builds
# lies under ECO_TRIAL, and rtl/, the flow and build/ stay as they are.

# ---------------------------------------------------------------- folders
ECO_TRIAL         ?= /var/cache/gavotte-eco
ECO_RELEASED      ?= $(RECOVER_TOP)
ECO_RELEASED_TILE ?= $(RECOVER_TILE)
ECO_THREADS       ?= 4
ECO_REACH         ?= 40

ECO_SNAPSHOT := $(ECO_TRIAL)/released
ECO_RTL      := $(ECO_TRIAL)/rtl
ECO_SYNTH    := $(ECO_TRIAL)/synth
ECO_CHANGED  := $(ECO_TRIAL)/irq_late
ECO_REFUSED  := $(ECO_TRIAL)/needs_new_cell
ECO_SIGNOFF  := $(ECO_TRIAL)/signoff

ECO_RTL_FILES := $(addprefix $(ECO_RTL)/,$(notdir $(RTL_FILES)))

# ---------------------------------------------------------------- release copy
# The released databases are copied, never built from here, so that a trial
# cannot start the flow. A copy is renewed only when the release differs.
ECO_SNAPSHOT_FILES := $(ECO_SNAPSHOT)/final.odb $(ECO_SNAPSHOT)/final.def \
                      $(addprefix $(ECO_SNAPSHOT)/tile/,gavotte_tile.lef gavotte_tile_ss.lib \
                        gavotte_tile_ff.lib gavotte_tile_tt.lib final.gds)

eco_source = $(if $(filter tile/final.gds,$(1)),$(ECO_RELEASED_TILE)/final.gds,$(if \
             $(filter tile/%,$(1)),$(ECO_RELEASED_TILE)/views/$(notdir $(1)),$(ECO_RELEASED)/$(1)))

$(ECO_SNAPSHOT)/%: FORCE
	@test -f $(call eco_source,$*) || { echo "eco-trial: no $(call eco_source,$*); run make recover first"; false; }
	@mkdir -p $(@D)
	@cmp -s $(call eco_source,$*) $@ || cp $(call eco_source,$*) $@

# ---------------------------------------------------------------- changed RTL
# The trial changes a copy of rtl/, the frozen RTL of the release.
$(ECO_RTL)/patched: $(RTL_FILES) eco/trial/irq_late.patch
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	patch -p1 -d $(ECO_TRIAL) < eco/trial/irq_late.patch
	touch $@

$(ECO_SYNTH)/synth.v: $(ECO_RTL)/patched $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),synth,THREADS=$(ECO_THREADS) $(call synthesize,gavotte,$(@D),constraints/gavotte_func.sdc,$(ECO_RTL_FILES)))

# The design file names the patched copy under the default folder, and is
# rewritten for another one.
$(ECO_TRIAL)/design.json: eco/trial/design.json
	@mkdir -p $(@D)
	sed 's#/var/cache/gavotte-eco/#$(ECO_TRIAL)/#' $< > $@

# ---------------------------------------------------------------- ECO
ECO_ENV = LEVEL=gavotte SDC=constraints/gavotte_func.sdc TILE_VIEWS=$(ECO_SNAPSHOT)/tile \
          THREADS=$(ECO_THREADS) ECO_REACH=$(ECO_REACH) ECO_FROM=$(ECO_SNAPSHOT)/final.odb

$(ECO_CHANGED)/final.odb: $(ECO_SNAPSHOT_FILES) eco/metal_eco.tcl eco/trial/irq_late.change $(FLOW_LIB)
	@mkdir -p $(@D)
	$(call timed,$(@D),eco,$(ECO_ENV) $(BOTH_CORNERS) BUILD=$(@D) ECO_CHANGE=eco/trial/irq_late.change \
	  $(call layout,eco/metal_eco.tcl))
$(ECO_CHANGED)/final.def: $(ECO_CHANGED)/final.odb ;

# The top is streamed with empty tile cells, which the released tile's GDS then fills.
$(ECO_CHANGED)/final.gds: $(ECO_CHANGED)/final.odb $(ECO_SNAPSHOT)/tile/final.gds flow/gds.tcl scripts/merge_gds.py
	$(call timed,$(@D),gds,$(ECO_ENV) BUILD=$(@D) $(call layout,flow/gds.tcl))
	$(call timed,$(@D),gds_merge,klayout -zz -rd top_gds=$(@D)/streamed.gds -rd block_gds=$(ECO_SNAPSHOT)/tile/final.gds \
	  -rd top_cell=gavotte -rd output=$@ -r scripts/merge_gds.py)

# ---------------------------------------------------------------- targets
# The changed layout against the release (frozen), the resynthesised netlist
# (equiv), the patched RTL (rtl), and the timing and clock tree of the
# changed layout (slack, clocks).
ECO_CHECKS ?= frozen,equiv,rtl,slack,clocks
eco-trial: $(ECO_CHANGED)/final.def $(ECO_CHANGED)/final.gds $(ECO_SYNTH)/synth.v $(ECO_TRIAL)/design.json
	@signoff run eco/trial/gavotte_eco_trial.toml --only $(ECO_CHECKS) --out $(ECO_SIGNOFF) -j $(ECO_THREADS) \
	  -D scratch=$(ECO_TRIAL) -D design=$(ECO_TRIAL)/design.json > $(ECO_TRIAL)/signoff.log 2>&1; status=$$?; \
	  grep -hE "^ *(PASS|FAIL|ERROR) |^SIGNOFF" $(ECO_TRIAL)/signoff.log || tail -20 $(ECO_TRIAL)/signoff.log; exit $$status

# A change that needs a cell no spare gives must be refused, with nothing written.
eco-trial-new-cell: CHECKS = $(ECO_TRIAL)/checks
eco-trial-new-cell: $(ECO_SNAPSHOT_FILES)
	@rm -rf $(ECO_REFUSED)
	$(call expect_failure,eco-needs-new-cell,$(ECO_ENV) BUILD=$(ECO_REFUSED) \
	  ECO_CHANGE=eco/trial/needs_new_cell.change $(call layout,eco/metal_eco.tcl),metal_eco: refused)
	@test ! -e $(ECO_REFUSED)/final.odb || { echo "case eco-needs-new-cell: a database was written"; false; }

.PHONY: eco-trial eco-trial-new-cell
