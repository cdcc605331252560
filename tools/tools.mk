# ============================================================================
# tools.mk : how each step of the layout flow is invoked
# ============================================================================

# ---------------------------------------------------------------- tools
SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr

# ---------------------------------------------------------------- steps
# $(call synthesize,TOP,OUTPUT_FOLDER,SDC,SOURCES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4)

# $(call layout,SCRIPT), with the stage's settings in the environment
layout = $(PNR_TOOL) -exit $(1)

# Settings of the router's own, which the layout scripts source by name
export LAYOUT_HOOKS := tools/hooks

# $(call layout_check,SCRIPT,ARGUMENTS), a script that only reads a saved stage
layout_check = $(PNR_TOOL) -exit $(1) $(2)

tool_versions = $(SYNTH_TOOL) --version && $(PNR_TOOL) --version
