# ============================================================================
# handoff.mk : hand-off views of both levels, checked and listed
# ============================================================================

# ---------------------------------------------------------------- sources
# The databases handed off are the leakage-recovered levels (eco/eco.mk),
# both read first. Others are handed off by naming them, such as
# HANDOFF_TOP=$(TOP).
HANDOFF_TILE ?= $(RECOVER_TILE)
HANDOFF_TOP  ?= $(RECOVER_TOP)

HANDOFF      := $(BUILD_ROOT)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_FLOW := flow/handoff.tcl $(FLOW_LIB)
HANDOFF_KIT  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The top is timed on the tile's own hand-off Liberty, and the SRAM on the
# kit's one typical view.
HANDOFF_ENV_gavotte_tile :=
HANDOFF_ENV_gavotte      := TILE_VIEWS=$(HANDOFF)/gavotte_tile
HANDOFF_LIBS_gavotte_tile :=
HANDOFF_LIBS_gavotte      := $(HANDOFF_KIT)/fakeram_256x128.lib $(HANDOFF)/gavotte_tile/gavotte_tile_ss.lib

handoff_sdc    = constraints/$(1)_common.sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
handoff_files  = $(addprefix $(HANDOFF)/$(1)/$(1),.gds _pins.rst .lef .v _ss.lib _ff.lib _tt.lib \
                   _ss.spef _ff.spef _tt.spef _func.sdc _shift.sdc)
handoff_passes = $(HANDOFF_LOGS)/$(1)/check_func.pass $(HANDOFF_LOGS)/$(1)/check_shift.pass

# ---------------------------------------------------------------- one corner
# $(call handoff_corner,LEVEL,NAME,SOURCE,TAG,CORNER): Liberty and SPEF of the
# corner, and in the SS session also the abstract and the netlist.
define handoff_corner
$(eval $(call hashed,$(HANDOFF_LOGS)/$(1)/$(4).hash,$(3)/final.odb $(HANDOFF_FLOW) $(call handoff_sdc,$(1)) \
  $(if $(filter gavotte,$(1)),$(HANDOFF)/gavotte_tile/gavotte_tile_$(4).lib),$(3)))
$(HANDOFF)/$(1)/$(1)_$(4).lib $(HANDOFF)/$(1)/$(1)_$(4).spef $(if $(filter ss,$(4)),$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v) &: \
  $(HANDOFF_LOGS)/$(1)/$(4).hash
	$(call timed,$(HANDOFF_LOGS)/$(1),views_$(4),BUILD=$(3) LEVEL=$(1) CORNERS=$(5) SDC_DIR=constraints \
	  HANDOFF=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_LOGS)/$(1)/sdc $(HANDOFF_ENV_$(1)) $(call layout,flow/handoff.tcl))
handoff-$(2)-$(4): $(HANDOFF)/$(1)/$(1)_$(4).lib
endef

# ---------------------------------------------------------------- one mode
# $(call handoff_mode,LEVEL,NAME,SOURCE,MODE): the mode's SDC as the SS
# session of the database reads it, then read back against the netlist.
define handoff_mode
$(eval $(call hashed,$(HANDOFF_LOGS)/$(1)/$(4).hash,$(3)/final.odb $(HANDOFF_FLOW) $(call handoff_sdc,$(1)) \
  $(if $(filter gavotte,$(1)),$(HANDOFF)/gavotte_tile/gavotte_tile_ss.lib),$(3)))
$(HANDOFF)/$(1)/$(1)_$(4).sdc: $(HANDOFF_LOGS)/$(1)/$(4).hash
	$(call timed,$(HANDOFF_LOGS)/$(1),sdc_$(4),BUILD=$(3) LEVEL=$(1) CORNERS=slow SDC_DIR=constraints HANDOFF_MODE=$(4) \
	  HANDOFF=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_LOGS)/$(1)/sdc $(HANDOFF_ENV_$(1)) $(call layout,flow/handoff.tcl))
handoff-$(2)-$(4): $(HANDOFF)/$(1)/$(1)_$(4).sdc

$(eval $(call hashed,$(HANDOFF_LOGS)/$(1)/check_$(4).hash,$(HANDOFF)/$(1)/$(1)_$(4).sdc $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF_LIBS_$(1)) scripts/check_sdc_reads.tcl))
$(HANDOFF_LOGS)/$(1)/check_$(4).pass: $(HANDOFF_LOGS)/$(1)/check_$(4).hash
	@rm -f $$@
	@CHECK_TOP=$(1) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$(4).sdc \
	  CHECK_LIBERTY='$(HANDOFF_LIBS_$(1))' $(call layout,scripts/check_sdc_reads.tcl) > $(HANDOFF_LOGS)/$(1)/check_$(4).log 2>&1 \
	  || { grep '^check_sdc_reads' $(HANDOFF_LOGS)/$(1)/check_$(4).log || tail -20 $(HANDOFF_LOGS)/$(1)/check_$(4).log; false; }
	@grep '^check_sdc_reads: PASS' $(HANDOFF_LOGS)/$(1)/check_$(4).log | tee $$@
endef

# ---------------------------------------------------------------- one level
# $(call handoff_level,LEVEL,NAME,SOURCE): GDS, pin table, three corners and two modes
define handoff_level
$(eval $(call hashed,$(HANDOFF_LOGS)/$(1)/gds.hash,$(3)/final.gds,$(3)))
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LOGS)/$(1)/gds.hash
	@mkdir -p $$(@D)
	cp $(3)/final.gds $$@
handoff-$(2)-gds: $(HANDOFF)/$(1)/$(1).gds

$(eval $(call hashed,$(HANDOFF_LOGS)/$(1)/pins.hash,$(3)/final.odb scripts/pin_table.tcl,$(3)))
$(HANDOFF)/$(1)/$(1)_pins.rst: $(HANDOFF_LOGS)/$(1)/pins.hash
	@mkdir -p $$(@D)
	$(call timed,$(HANDOFF_LOGS)/$(1),pins,PIN_DB=$(3)/final.odb PIN_TABLE=$$@ $(call layout,scripts/pin_table.tcl))
handoff-$(2)-pins: $(HANDOFF)/$(1)/$(1)_pins.rst

$(call handoff_corner,$(1),$(2),$(3),ss,slow)
$(call handoff_corner,$(1),$(2),$(3),ff,fast)
$(call handoff_corner,$(1),$(2),$(3),tt,typical)
$(call handoff_mode,$(1),$(2),$(3),func)
$(call handoff_mode,$(1),$(2),$(3),shift)

handoff-$(2): $(call handoff_files,$(1))
handoff-$(2)-check: $(call handoff_passes,$(1))
.PHONY: handoff-$(2) handoff-$(2)-check $(foreach stage,gds pins ss ff tt func shift,handoff-$(2)-$(stage))
endef

$(eval $(call handoff_level,gavotte_tile,tile,$(HANDOFF_TILE)))
$(eval $(call handoff_level,gavotte,top,$(HANDOFF_TOP)))

# ---------------------------------------------------------------- check and its bad case
# The check must fail on an SDC that names a port the tile does not have.
handoff-check: handoff-tile-check handoff-top-check case-sdc-missing-port

case-sdc-missing-port: $(HANDOFF)/gavotte_tile/gavotte_tile.v
	$(call expect_failure,sdc-missing-port,CHECK_TOP=gavotte_tile CHECK_NETLIST=$< \
	  CHECK_SDC=tests/cases/bad/tile_missing_port.sdc CHECK_LIBERTY= $(call layout,scripts/check_sdc_reads.tcl),check_sdc_reads: .*bcast_op_valid.1.)

# ---------------------------------------------------------------- manifest
HANDOFF_SOURCES := gavotte_tile=$(HANDOFF_TILE) gavotte=$(HANDOFF_TOP)

HANDOFF_ALL     := $(foreach level,gavotte_tile gavotte,$(call handoff_files,$(level)) $(call handoff_passes,$(level)))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_ALL) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) $(addprefix --source ,$(HANDOFF_SOURCES)) --output $@
	@cat $@

handoff: $(HANDOFF)/MANIFEST.txt case-sdc-missing-port

.PHONY: handoff handoff-check case-sdc-missing-port
