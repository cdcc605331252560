# ============================================================================
# eco.mk : leakage recovery of both routed levels
# ============================================================================

# The Makefile reads this file after its own stages, whose folders, settings
# and stage macros it uses, and before the hand-off, which is made from the
# recovered databases.

# ---------------------------------------------------------------- folders
# Each level recovers a copy of its closed database. The source folders may
# name a copy elsewhere, so that a trial leaves the flow's own folders alone.
RECOVER_TILE_FROM ?= $(TILE)
RECOVER_TOP_FROM  ?= $(TOP)
RECOVER_TILE      ?= $(BUILD_ROOT)/gavotte_tile_recovered
RECOVER_TOP       ?= $(BUILD_ROOT)/gavotte_recovered

# ---------------------------------------------------------------- settings
# Setup margins in ps at SS, as the recovery times it. The tile keeps the
# 5 ps of the flow's own setup repair. Its earlier 20 ps covered a flat
# reading 15 to 20 ps below its own run, which was the router's timer (r11);
# flat timing in OpenSTA reads each tile's own slack, and the recovered tile
# of release 1.1 timed 2.4 ps above its margin at sign-off. The top takes
# the same 5 ps, since it reads the sign-off's own extraction of the closed
# top and leaves out the router's delay for gate inputs that switch
# together: its closed and recovered layouts of run r17 then read within
# 0.4 ps of the sign-off's setup.
TILE_SETUP_MARGIN ?= 5
TOP_SETUP_MARGIN  ?= 5
HOLD_MARGIN       ?= 8

RECOVER_TILE_ENV = BUILD=$(RECOVER_TILE) LEVEL=gavotte_tile SDC=constraints/gavotte_tile_func.sdc \
                   SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) KEEP_PORT_PATHS=1
RECOVER_TOP_ENV  = BUILD=$(RECOVER_TOP) LEVEL=gavotte SDC=constraints/gavotte_func.sdc \
                   TILE_VIEWS=$(RECOVER_TILE)/views SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)

RECOVER_TILE_VIEW_FILES := $(RECOVER_TILE)/views/gavotte_tile.lef $(RECOVER_TILE)/views/gavotte_tile_ss.lib \
                           $(RECOVER_TILE)/views/gavotte_tile_ff.lib
RECOVER_TILE_TT_VIEW    := $(RECOVER_TILE)/views/gavotte_tile_tt.lib

# ---------------------------------------------------------------- tile
$(eval $(call hashed,$(RECOVER_TILE)/recover.hash,$(RECOVER_TILE_FROM)/final.odb $(TILE_SDC) $(FLOW_LIB) eco/recover.tcl,$(TILE_SETUP_MARGIN) $(HOLD_MARGIN) keep_port_paths))
$(RECOVER_TILE)/final.odb: $(RECOVER_TILE)/recover.hash
	$(call timed,$(RECOVER_TILE),recover,$(RECOVER_TILE_ENV) RECOVER_FROM=$(RECOVER_TILE_FROM)/final.odb \
	  $(BOTH_CORNERS) $(call layout,eco/recover.tcl))
$(RECOVER_TILE)/final.def: $(RECOVER_TILE)/final.odb ;

# Each corner's view comes from a session with that corner alone.
$(eval $(call hashed,$(RECOVER_TILE)/views.hash,$(RECOVER_TILE)/final.odb $(FLOW_LIB) flow/gavotte_tile/views.tcl))
$(RECOVER_TILE_VIEW_FILES) $(RECOVER_TILE_TT_VIEW) &: $(RECOVER_TILE)/views.hash
	$(call timed,$(RECOVER_TILE),views_ss,$(RECOVER_TILE_ENV) CORNERS=slow $(call layout,flow/gavotte_tile/views.tcl))
	$(call timed,$(RECOVER_TILE),views_ff,$(RECOVER_TILE_ENV) CORNERS=fast $(call layout,flow/gavotte_tile/views.tcl))
	$(call timed,$(RECOVER_TILE),views_tt,$(RECOVER_TILE_ENV) CORNERS=typical $(call layout,flow/gavotte_tile/views.tcl))

$(eval $(call hashed,$(RECOVER_TILE)/gds.hash,$(RECOVER_TILE)/final.odb $(FLOW_LIB) flow/gds.tcl))
$(RECOVER_TILE)/final.gds: $(RECOVER_TILE)/gds.hash
	$(call timed,$(RECOVER_TILE),gds,$(RECOVER_TILE_ENV) $(call layout,flow/gds.tcl))

# ---------------------------------------------------------------- top
# The top is timed with the recovered tile's views and merged with its GDS.
# Its parasitics are the sign-off's extraction of the closed top, from the
# sign-off's parasitics step on that top alone. A Vt swap moves no wire, so
# they serve the recovered top as well.
RECOVER_TOP_PARASITICS := $(BUILD_ROOT)/signoff/gavotte_closed_parasitics
RECOVER_TOP_SPEF       := $(RECOVER_TOP_PARASITICS)/parasitics/SS.spef

$(eval $(call hashed,$(RECOVER_TOP_PARASITICS).hash,$(RECOVER_TOP_FROM)/final.def $(TILE_VIEW_FILES) signoff/gavotte.toml))
$(RECOVER_TOP_SPEF): $(RECOVER_TOP_PARASITICS).hash
	@mkdir -p $(RECOVER_TOP_PARASITICS)
	signoff run signoff/gavotte.toml --only parasitics --out $(RECOVER_TOP_PARASITICS) -j 4 \
	  > $(RECOVER_TOP_PARASITICS).log 2>&1 || { tail -20 $(RECOVER_TOP_PARASITICS).log; false; }
	@test -s $@

$(eval $(call hashed,$(RECOVER_TOP)/recover.hash,$(RECOVER_TOP_FROM)/final.odb $(RECOVER_TOP_SPEF) $(RECOVER_TILE_VIEW_FILES) $(TOP_SDC) $(FLOW_LIB) eco/recover.tcl $(LAYOUT_HOOKS)/gavotte_recover.tcl,$(TOP_SETUP_MARGIN) $(HOLD_MARGIN)))
$(RECOVER_TOP)/final.odb: $(RECOVER_TOP)/recover.hash
	$(call timed,$(RECOVER_TOP),recover,$(RECOVER_TOP_ENV) RECOVER_FROM=$(RECOVER_TOP_FROM)/final.odb \
	  RECOVER_SPEF=$(RECOVER_TOP_SPEF) $(BOTH_CORNERS) $(call layout,eco/recover.tcl))
$(RECOVER_TOP)/final.def: $(RECOVER_TOP)/final.odb ;

$(eval $(call hashed,$(RECOVER_TOP)/gds.hash,$(RECOVER_TOP)/final.odb $(RECOVER_TILE)/final.gds $(FLOW_LIB) flow/gds.tcl scripts/merge_gds.py))
$(RECOVER_TOP)/final.gds: $(RECOVER_TOP)/gds.hash
	$(call timed,$(RECOVER_TOP),gds,$(RECOVER_TOP_ENV) $(call layout,flow/gds.tcl))
	$(call timed,$(RECOVER_TOP),gds_merge,klayout -zz -rd top_gds=$(RECOVER_TOP)/streamed.gds \
	  -rd block_gds=$(RECOVER_TILE)/final.gds -rd top_cell=gavotte -rd output=$@ -r scripts/merge_gds.py)

# The layout picture of the recovered top.
$(RECOVER_TOP)/pictures/final.png: $(RECOVER_TOP)/final.odb scripts/layout_picture.tcl
	$(call picture,$(RECOVER_TOP_ENV),$(RECOVER_TOP)/final.def,$@)

# ---------------------------------------------------------------- Vt report
# Both databases of a level are measured by one script with the same
# libraries. The top reads the recovered tile's views in both.
VT_MEASURED ?= $(BUILD_ROOT)/vt_report
VT_REPORT   ?= runs/vt_recovery.rst
VT_NOTES    ?=

# $(call vt_measure,FOLDER,NAME,DATABASE,ENVIRONMENT)
vt_measure = $(call timed,$(1),$(2),$(4) BUILD=$(1) VT_DB=$(3) VT_OUT=$(1)/$(2).txt CORNERS=typical \
             $(call layout,scripts/vt_report.tcl))

VT_TILE_ENV = LEVEL=gavotte_tile SDC=constraints/gavotte_tile_func.sdc
VT_TOP_ENV  = LEVEL=gavotte SDC=constraints/gavotte_func.sdc TILE_VIEWS=$(RECOVER_TILE)/views

$(VT_MEASURED)/gavotte_tile_closed.txt: $(RECOVER_TILE_FROM)/final.odb scripts/vt_report.tcl
	@mkdir -p $(@D)
	$(call vt_measure,$(@D),gavotte_tile_closed,$<,$(VT_TILE_ENV))
$(VT_MEASURED)/gavotte_tile_recovered.txt: $(RECOVER_TILE)/final.odb scripts/vt_report.tcl
	@mkdir -p $(@D)
	$(call vt_measure,$(@D),gavotte_tile_recovered,$<,$(VT_TILE_ENV))
$(VT_MEASURED)/gavotte_closed.txt: $(RECOVER_TOP_FROM)/final.odb $(RECOVER_TILE_VIEW_FILES) $(RECOVER_TILE_TT_VIEW) scripts/vt_report.tcl
	@mkdir -p $(@D)
	$(call vt_measure,$(@D),gavotte_closed,$<,$(VT_TOP_ENV))
$(VT_MEASURED)/gavotte_recovered.txt: $(RECOVER_TOP)/final.odb $(RECOVER_TILE_VIEW_FILES) $(RECOVER_TILE_TT_VIEW) scripts/vt_report.tcl
	@mkdir -p $(@D)
	$(call vt_measure,$(@D),gavotte_recovered,$<,$(VT_TOP_ENV))

vt-report: $(foreach level,gavotte_tile gavotte,$(VT_MEASURED)/$(level)_closed.txt $(VT_MEASURED)/$(level)_recovered.txt)
	python3 scripts/vt_report.py --output $(VT_REPORT) $(VT_NOTES) \
	  --level gavotte_tile $(VT_MEASURED)/gavotte_tile_closed.txt $(VT_MEASURED)/gavotte_tile_recovered.txt $(RECOVER_TILE)/recover_summary.txt \
	  --level gavotte $(VT_MEASURED)/gavotte_closed.txt $(VT_MEASURED)/gavotte_recovered.txt $(RECOVER_TOP)/recover_summary.txt

# ---------------------------------------------------------------- Vt check
check-vt: $(RECOVER_TILE)/final.def $(RECOVER_TOP)/final.def
	python3 scripts/check_vt.py $^

# Too few RVT cells must fail the check, and so must a DEF it cannot read.
test-check-vt:
	$(call expect_failure,vt-low-rvt,python3 scripts/check_vt.py tests/cases/bad/vt_low_rvt.def,FAIL *rvt_share)
	$(call expect_failure,vt-truncated,python3 scripts/check_vt.py tests/cases/bad/vt_truncated.def,ERROR .* declared)
	$(call expect_failure,vt-missing,python3 scripts/check_vt.py tests/cases/bad/vt_missing.def,ERROR .* No such file)

# ---------------------------------------------------------------- targets
recover-tile: $(RECOVER_TILE)/final.def $(RECOVER_TILE)/final.gds $(RECOVER_TILE_VIEW_FILES) $(RECOVER_TILE_TT_VIEW)
recover-top: $(RECOVER_TOP)/final.def $(RECOVER_TOP)/final.gds $(RECOVER_TOP)/pictures/final.png
recover: recover-tile recover-top

.PHONY: recover recover-tile recover-top vt-report check-vt test-check-vt
