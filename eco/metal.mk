# ============================================================================
# metal.mk : metal-only change of the recovered top, release 1.3
# ============================================================================

# The Makefile reads this file after eco/eco.mk. The change is made on the
# recovered top of release 1.2 (RECOVER_TOP), in metal and vias alone, and
# is judged against rtl/, which holds the changed RTL.

# ---------------------------------------------------------------- settings
METAL        ?= $(BUILD_ROOT)/gavotte_metal
METAL_CHANGE := eco/addr_err.change
METAL_REACH  ?= 40

METAL_ENV = BUILD=$(METAL) LEVEL=gavotte SDC=constraints/gavotte_func.sdc \
            TILE_VIEWS=$(RECOVER_TILE)/views ECO_REACH=$(METAL_REACH)

# ---------------------------------------------------------------- changed RTL
# Equivalence compares the changed layout with this synthesis of rtl/.
$(eval $(call hashed,$(METAL)/synth/synth.hash,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl,$(RTL_FILES)))
$(METAL)/synth/synth.v: $(METAL)/synth/synth.hash
	$(call timed,$(@D),synth,$(call synthesize,gavotte,$(@D),constraints/gavotte_func.sdc,$(RTL_FILES)))

# ---------------------------------------------------------------- change
$(eval $(call hashed,$(METAL)/eco.hash,$(RECOVER_TOP)/final.odb $(RECOVER_TILE_VIEW_FILES) $(TOP_SDC) \
  $(FLOW_LIB) eco/metal_eco.tcl $(METAL_CHANGE),$(METAL_REACH)))
$(METAL)/final.odb: $(METAL)/eco.hash
	$(call timed,$(METAL),eco,$(METAL_ENV) ECO_FROM=$(RECOVER_TOP)/final.odb ECO_CHANGE=$(METAL_CHANGE) \
	  $(BOTH_CORNERS) $(call layout,eco/metal_eco.tcl))
$(METAL)/final.def $(METAL)/final.v: $(METAL)/final.odb ;

# The top is streamed with empty tile cells, which the recovered tile's GDS then fills.
$(eval $(call hashed,$(METAL)/gds.hash,$(METAL)/final.odb $(RECOVER_TILE)/final.gds $(FLOW_LIB) flow/gds.tcl scripts/merge_gds.py))
$(METAL)/final.gds: $(METAL)/gds.hash
	$(call timed,$(METAL),gds,$(METAL_ENV) $(call layout,flow/gds.tcl))
	$(call timed,$(METAL),gds_merge,klayout -zz -rd top_gds=$(METAL)/streamed.gds \
	  -rd block_gds=$(RECOVER_TILE)/final.gds -rd top_cell=gavotte -rd output=$@ -r scripts/merge_gds.py)

$(METAL)/pictures/final.png: $(METAL)/final.odb scripts/layout_picture.tcl
	$(call picture,$(METAL_ENV),$(METAL)/final.def,$@)

# The changed top keeps the recovered top's cells, spares included.
check-vt: $(METAL)/final.def

# ---------------------------------------------------------------- targets
metal: $(METAL)/final.def $(METAL)/final.gds $(METAL)/synth/synth.v $(METAL)/pictures/final.png

.PHONY: metal check-base case-check-base
