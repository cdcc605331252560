# ============================================================================
# trial_tile.mk : trial metal-only ECO on the recovered tile
# ============================================================================

# The Makefile reads this file after eco/eco.mk. Everything the trial builds
# lies under TILE_TRIAL, and rtl/, the flow and build/ stay as they are.

# ---------------------------------------------------------------- folders
TILE_TRIAL          ?= /var/cache/gavotte-tiletrial
TILE_TRIAL_RELEASED ?= $(RECOVER_TILE)
TILE_TRIAL_TOP_OUT  ?= $(BUILD_ROOT)/signoff/gavotte_recovered
TILE_TRIAL_THREADS  ?= 4
TILE_TRIAL_REACH    ?= 40
TILE_TRIAL_CHECKS   ?= frozen,equiv,rtl,slack,drc,lvs,parasitics

TILE_TRIAL_SNAPSHOT := $(TILE_TRIAL)/released
TILE_TRIAL_RTL      := $(TILE_TRIAL)/rtl
TILE_TRIAL_SYNTH    := $(TILE_TRIAL)/synth
TILE_TRIAL_CHANGED  := $(TILE_TRIAL)/exponent_late
TILE_TRIAL_SIGNOFF  := $(TILE_TRIAL)/signoff
TILE_TRIAL_CHANGE   := eco/trial_tile/exponent_late.change
TILE_TRIAL_PATCH    := eco/trial_tile/exponent_late.patch

TILE_TRIAL_SOURCES   := rtl/gavotte_pkg.sv rtl/gavotte_clock_gate.sv $(sort $(wildcard rtl/gavotte_tile*.sv))
TILE_TRIAL_RTL_FILES := $(addprefix $(TILE_TRIAL_RTL)/,$(notdir $(TILE_TRIAL_SOURCES)))

# ---------------------------------------------------------------- release copy
# The released tile is copied, never built from here, so that a trial cannot
# start the flow. A copy is renewed only when the release differs, and its
# DEF and GDS must carry the sums of releases 1.2 to 2.0, which share the tile.
TILE_TRIAL_SNAPSHOT_FILES := $(addprefix $(TILE_TRIAL_SNAPSHOT)/,final.odb final.def final.gds \
                               $(addprefix views/,gavotte_tile.lef gavotte_tile_ss.lib gavotte_tile_ff.lib gavotte_tile_tt.lib))

$(TILE_TRIAL_SNAPSHOT)/%: FORCE
	@test -f $(TILE_TRIAL_RELEASED)/$* || { echo "tile-trial: no $(TILE_TRIAL_RELEASED)/$*"; false; }
	@mkdir -p $(@D)
	@cmp -s $(TILE_TRIAL_RELEASED)/$* $@ || cp $(TILE_TRIAL_RELEASED)/$* $@

$(TILE_TRIAL_SNAPSHOT)/checked: $(TILE_TRIAL_SNAPSHOT_FILES) flow/release_1.3.sha256
	grep -E '  build/gavotte_tile_recovered/final\.(def|gds)$$' flow/release_1.3.sha256 \
	  | sed 's#  build/gavotte_tile_recovered/#  $(TILE_TRIAL_SNAPSHOT)/#' | sha256sum --check
	touch $@

# ---------------------------------------------------------------- changed RTL
$(TILE_TRIAL_RTL)/patched: $(TILE_TRIAL_SOURCES) $(TILE_TRIAL_PATCH)
	rm -rf $(TILE_TRIAL_RTL) && mkdir -p $(TILE_TRIAL_RTL)
	cp $(TILE_TRIAL_SOURCES) $(TILE_TRIAL_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(TILE_TRIAL) < $(TILE_TRIAL_PATCH)
	touch $@

$(TILE_TRIAL_SYNTH)/synth.v: $(TILE_TRIAL_RTL)/patched $(TILE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),synth,THREADS=$(TILE_TRIAL_THREADS) $(call synthesize,gavotte_tile,$(@D),constraints/gavotte_tile_func.sdc,$(TILE_TRIAL_RTL_FILES)))

# The design file names the patched copy under the default folder, and is
# rewritten for another one.
$(TILE_TRIAL)/design.json: eco/trial_tile/design.json
	@mkdir -p $(@D)
	sed 's#/var/cache/gavotte-tiletrial/#$(TILE_TRIAL)/#' $< > $@

# ---------------------------------------------------------------- ECO
TILE_TRIAL_ENV = BUILD=$(TILE_TRIAL_CHANGED) LEVEL=gavotte_tile SDC=constraints/gavotte_tile_func.sdc \
                 THREADS=$(TILE_TRIAL_THREADS)

$(TILE_TRIAL_CHANGED)/final.odb: $(TILE_TRIAL_SNAPSHOT)/checked eco/metal_eco.tcl $(TILE_TRIAL_CHANGE) $(FLOW_LIB)
	@mkdir -p $(@D)
	$(call timed,$(@D),eco,$(TILE_TRIAL_ENV) $(BOTH_CORNERS) ECO_REACH=$(TILE_TRIAL_REACH) \
	  ECO_FROM=$(TILE_TRIAL_SNAPSHOT)/final.odb ECO_CHANGE=$(TILE_TRIAL_CHANGE) $(call layout,eco/metal_eco.tcl))
$(TILE_TRIAL_CHANGED)/final.def: $(TILE_TRIAL_CHANGED)/final.odb ;

$(TILE_TRIAL_CHANGED)/final.gds: $(TILE_TRIAL_CHANGED)/final.odb $(FLOW_LIB) flow/gds.tcl
	$(call timed,$(@D),gds,$(TILE_TRIAL_ENV) $(call layout,flow/gds.tcl))

# Each corner's view comes from a session with that corner alone.
TILE_TRIAL_VIEW_FILES := $(addprefix $(TILE_TRIAL_CHANGED)/views/,gavotte_tile.lef gavotte_tile_ss.lib \
                           gavotte_tile_ff.lib gavotte_tile_tt.lib)

$(TILE_TRIAL_VIEW_FILES) &: $(TILE_TRIAL_CHANGED)/final.odb $(FLOW_LIB) flow/gavotte_tile/views.tcl
	$(call timed,$(TILE_TRIAL_CHANGED),views_ss,$(TILE_TRIAL_ENV) CORNERS=slow $(call layout,flow/gavotte_tile/views.tcl))
	$(call timed,$(TILE_TRIAL_CHANGED),views_ff,$(TILE_TRIAL_ENV) CORNERS=fast $(call layout,flow/gavotte_tile/views.tcl))
	$(call timed,$(TILE_TRIAL_CHANGED),views_tt,$(TILE_TRIAL_ENV) CORNERS=typical $(call layout,flow/gavotte_tile/views.tcl))

# ---------------------------------------------------------------- sign-off
# The changed layout against the release (frozen), the resynthesised netlist
# (equiv), the patched RTL (rtl), timing, DRC and LVS. The parasitics check
# leaves the tile's netlist and SPEF where flat timing reads them.
tile-trial: $(TILE_TRIAL_CHANGED)/final.def $(TILE_TRIAL_CHANGED)/final.gds $(TILE_TRIAL_VIEW_FILES) \
            $(TILE_TRIAL_SYNTH)/synth.v $(TILE_TRIAL)/design.json
	@signoff run eco/trial_tile/gavotte_tile_trial.toml --only $(TILE_TRIAL_CHECKS) --out $(TILE_TRIAL_SIGNOFF) \
	  -j $(TILE_TRIAL_THREADS) -D scratch=$(TILE_TRIAL) -D design=$(TILE_TRIAL)/design.json \
	  > $(TILE_TRIAL)/signoff.log 2>&1; status=$$?; \
	  grep -hE "^ *(PASS|FAIL|ERROR) |^SIGNOFF" $(TILE_TRIAL)/signoff.log || tail -20 $(TILE_TRIAL)/signoff.log; exit $$status

# ---------------------------------------------------------------- flat timing
# The top's sign-off folder is taken as it is but for its timing scripts,
# whose library lists name the tile's views by the path of the build that
# made them. Their copies name the changed tile's views, as a new sign-off
# of the top would.
TILE_TRIAL_TOP := $(TILE_TRIAL)/top

$(TILE_TRIAL_TOP)/linked: $(TILE_TRIAL_VIEW_FILES)
	rm -rf $(TILE_TRIAL_TOP) && mkdir -p $(TILE_TRIAL_TOP)/layout $(TILE_TRIAL_TOP)/parasitics
	ln -s $(addprefix $(abspath $(TILE_TRIAL_TOP_OUT))/layout/,final.odb final.v) $(TILE_TRIAL_TOP)/layout/
	ln -s $(addprefix $(abspath $(TILE_TRIAL_TOP_OUT))/parasitics/,SS.spef FF.spef) $(TILE_TRIAL_TOP)/parasitics/
	for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(TILE_TRIAL_TOP)/timing/$$mode/$$corner; \
	  sed -E 's#"[^"]*/gavotte_tile_(ss|ff|tt)\.lib"#"$(TILE_TRIAL_CHANGED)/views/gavotte_tile_\1.lib"#' \
	    $(TILE_TRIAL_TOP_OUT)/timing/$$mode/$$corner/sta.tcl > $(TILE_TRIAL_TOP)/timing/$$mode/$$corner/sta.tcl; \
	  grep -q '"$(TILE_TRIAL_CHANGED)/views/gavotte_tile_' $(TILE_TRIAL_TOP)/timing/$$mode/$$corner/sta.tcl || exit 1; \
	done; done
	touch $@

# Sixteen changed tiles under the released top, each mode at SS and FF. The
# two corners of a mode run side by side, since a run holds about 11 GB.
TILE_TRIAL_FLAT_STA := sta -no_init -threads $(TILE_TRIAL_THREADS) -exit

tile-trial-flat: $(TILE_TRIAL_TOP)/linked
	@status=0; for mode in func shift; do \
	  pids=; for corner in SS FF; do \
	    log=$(TILE_TRIAL)/flat_$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner TOP_OUT=$(TILE_TRIAL_TOP) TILE_OUT=$(TILE_TRIAL_SIGNOFF) \
	      FLAT_PORTS=$(TILE_TRIAL)/flat_ports_$${mode}_$${corner}.txt \
	      /usr/bin/time -f '%e s wall, %M kB peak' -o $$log.time $(TILE_TRIAL_FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(TILE_TRIAL)/flat_$${mode}_$${corner}.log; \
	  grep -h "^flat_timing" $$log || { echo "flat_timing: no verdict in $$log"; status=1; }; \
	done; done; exit $$status

.PHONY: tile-trial tile-trial-flat
