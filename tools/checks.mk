# ============================================================================
# checks.mk : equivalence, unknown-value, scan shift and CI targets
# ============================================================================

# This file is read ahead of the Makefile's own variables, so every variable
# here is expanded late and the layout is built by a recursive make.

# ---------------------------------------------------------------- tools
EQUIV_TOOL = eqcheck
SIM_TOOL   = poppy

CHECKS        = $(BUILD_ROOT)/checks
CHECK_THREADS = 4
KIT           = $(FLOW_HOME)/platforms/asap7
KIT_MODELS    = $(KIT)/verilog/stdcell

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call expect_failure,CASE,COMMAND,PATTERN): the command must fail and print the pattern
define expect_failure
	@mkdir -p $(CHECKS)/cases
	@if $(2) > $(CHECKS)/cases/$(1).out 2>&1; then \
	  echo "case $(1): did not fail"; false; \
	elif grep -q '$(3)' $(CHECKS)/cases/$(1).out; then \
	  echo "case $(1): failed as it must"; grep -m 3 '$(3)' $(CHECKS)/cases/$(1).out; \
	else \
	  echo "case $(1): failed, but not with '$(3)'"; tail -8 $(CHECKS)/cases/$(1).out; false; \
	fi
endef

# ---------------------------------------------------------------- equivalence
# The tile's last layout in CI against its RTL, with scan_en held at 0. The
# scan outputs are taken off both sides, since only the stitched netlist drives them.
EQUIV_STAGE ?= placed

# On the placed tile a budget of 900 s ended with no answer after 650 s, while
# 1800 s and 3600 s each gave a proof in about a minute.
EQUIV_WALL  ?= 1800
EQUIV        = $(CHECKS)/equiv
EQUIV_LIBS   = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                 $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# $(call equiv_inputs,FOLDER): reference, netlist and job, with the inputs one folder down
define equiv_inputs
	@$(MAKE) --no-print-directory $(TILE)/$(EQUIV_STAGE).odb
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/out
	$(SYNTH_TOOL) ref --top gavotte_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(call json_files,designs/gavotte_tile.json) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; false; }
	NETLIST_DEF=$(TILE)/$(EQUIV_STAGE).def NETLIST_FILE=$(1)/in/net.v NETLIST_REMOVED_PORTS='scan_out*' \
	  $(PNR_TOOL) -exit tools/equiv/write_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; false; }
	python3 tools/equiv/job.py --top gavotte_tile --reference in/ref.v --netlist in/net.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --clock core_clk --constant scan_en=0 \
	  --threads $(CHECK_THREADS) --wall $(EQUIV_WALL) \
	  --output $(1)/job.yaml
endef

ci-equiv:
	$(call equiv_inputs,$(EQUIV))
	@EQUIV_TOOL=$(EQUIV_TOOL) bash tools/equiv/run.sh $(EQUIV) equivalent

# One AND2 of the netlist made an OR2 must be found not equivalent.
case-equiv-gate-swap:
	$(call equiv_inputs,$(CHECKS)/equiv-gate-swap)
	python3 tests/cases/equiv_gate_swap.py $(CHECKS)/equiv-gate-swap/in/net.v $(CHECKS)/equiv-gate-swap/in/swapped.v
	mv $(CHECKS)/equiv-gate-swap/in/swapped.v $(CHECKS)/equiv-gate-swap/in/net.v
	@EQUIV_TOOL=$(EQUIV_TOOL) bash tools/equiv/run.sh $(CHECKS)/equiv-gate-swap different
	@echo "case equiv-gate-swap: failed as it must"

# ---------------------------------------------------------------- unknown values
XCHECK          = $(CHECKS)/xcheck
XCHECK_SOURCES  = $(call json_files,design.json) tb/fakeram_256x128.sv \
                  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/gavotte_xcheck_tb.sv

# $(call xcheck_run,NAME,PLUSARGS): the top from an unset start, verdict in NAME.log
define xcheck_run
	@mkdir -p $(XCHECK)
	@printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK)/sources.f
	$(SIM_TOOL) sim -f $(XCHECK)/sources.f --top gavotte_xcheck_tb --seed 1 --timescale 1ns/1ps \
	  -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(2) > $(XCHECK)/$(1).log 2>&1 \
	  || { grep -m 16 'xcheck:\|rror' $(XCHECK)/$(1).log || tail -16 $(XCHECK)/$(1).log; false; }
	@grep 'xcheck:' $(XCHECK)/$(1).log
	@grep -q '^xcheck: PASS' $(XCHECK)/$(1).log
endef

xcheck:
	$(call xcheck_run,xcheck,)

# Without the resets the ports stay unknown, which the check must report.
case-xcheck-skip-reset:
	$(call expect_failure,xcheck-skip-reset,$(MAKE) --no-print-directory xcheck-skip-reset,s_axis_h_tready is)

xcheck-skip-reset:
	$(call xcheck_run,skip_reset,+skip_reset)

# ---------------------------------------------------------------- scan shift
# Every chain of a stitched level, shifted at 10 ns with scan_en high. The
# netlists are written from the level's layout unless SCAN_NETLISTS names
# them, the level's own first.
SCAN_LEVEL    ?= gavotte_tile
SCAN_STAGE    ?= placed
# SCAN_SUFFIX=_recovered takes the layouts from the recovered folders (with
# SCAN_STAGE=final); the chains are those that the flow stitched.
# SCAN_TOP_SUFFIX names the top's folder where it differs from the tile's.
SCAN_SUFFIX   ?=
SCAN_TOP_SUFFIX ?= $(SCAN_SUFFIX)
SCAN_CHAINS   ?= $(BUILD_ROOT)/$(SCAN_LEVEL)/scan_chains.txt
SCAN_NETLISTS ?=
SCAN           = $(CHECKS)/scan$(SCAN_SUFFIX)$(filter-out $(SCAN_SUFFIX),$(SCAN_TOP_SUFFIX))
SCAN_MODELS    = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODELS)/empty.v tb/fakeram_256x128.sv

# $(call scan_run,NAME,TOP,CHAIN_FILE,NETLISTS): set-up and shift, failing on any wrong bit
define scan_run
	@rm -rf $(SCAN)/$(1) && mkdir -p $(SCAN)/$(1)
	python3 scripts/scan_shift.py --chains $(3) --top $(2) $(addprefix --netlist ,$(4)) \
	  $(addprefix --model ,$(SCAN_MODELS)) --bench tb/gavotte_scan_tb.sv --out $(SCAN)/$(1)
	$(SIM_TOOL) sim -f $(SCAN)/$(1)/sources.f --top gavotte_scan_tb --seed 1 -nospecify \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(SCAN)/$(1)/shift.log 2>&1 \
	  || { grep -m 16 'scan_shift:\|rror' $(SCAN)/$(1)/shift.log || tail -16 $(SCAN)/$(1)/shift.log; false; }
	@grep 'scan_shift:' $(SCAN)/$(1)/shift.log
	@grep -q '^scan_shift: PASS' $(SCAN)/$(1)/shift.log
endef

# $(call scan_netlist,LEVEL,EXTRA_LEFS,SUFFIX): netlist of the level's layout, with every port kept
define scan_netlist
	@test -f $(BUILD_ROOT)/$(1)$(3)/$(SCAN_STAGE).def \
	  || { echo "scan_shift: FAIL: layout $(BUILD_ROOT)/$(1)$(3)/$(SCAN_STAGE).def is missing"; false; }
	@mkdir -p $(SCAN)/netlists
	NETLIST_DEF=$(BUILD_ROOT)/$(1)$(3)/$(SCAN_STAGE).def NETLIST_FILE=$(SCAN)/netlists/$(1).v NETLIST_LEFS='$(strip $(2))' \
	  $(PNR_TOOL) -exit tools/equiv/write_netlist.tcl > $(SCAN)/netlists/$(1).log 2>&1 \
	  || { tail -20 $(SCAN)/netlists/$(1).log; false; }
endef

scan-shift:
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: FAIL: chain file $(SCAN_CHAINS) is missing"; false; }
ifeq ($(strip $(SCAN_NETLISTS)),)
	$(call scan_netlist,gavotte_tile,,$(SCAN_SUFFIX))
ifeq ($(SCAN_LEVEL),gavotte)
	$(call scan_netlist,gavotte,$(KIT)/lef/fakeram_256x128.lef $(BUILD_ROOT)/gavotte_tile$(SCAN_SUFFIX)/views/gavotte_tile.lef,$(SCAN_TOP_SUFFIX))
	$(call scan_run,gavotte,gavotte,$(SCAN_CHAINS),$(SCAN)/netlists/gavotte.v $(SCAN)/netlists/gavotte_tile.v)
else
	$(call scan_run,gavotte_tile,gavotte_tile,$(SCAN_CHAINS),$(SCAN)/netlists/gavotte_tile.v)
endif
else
	$(call scan_run,$(SCAN_LEVEL),$(SCAN_LEVEL),$(SCAN_CHAINS),$(SCAN_NETLISTS))
endif

# The hand-made chains must shift. A bypassed flop and missing inputs must fail.
CASE_CHAINS = tests/cases/scan_two_flop_chains.txt

case-scan-two-flop:
	$(call scan_run,case-two-flop,scan_two_flop,$(CASE_CHAINS),tests/cases/scan_two_flop.v)
	@echo "case scan-two-flop: passed as it must"

case-scan-broken:
	$(call expect_failure,scan-broken,$(MAKE) --no-print-directory scan-case \
	  SCAN_CASE_CHAINS=$(CASE_CHAINS) SCAN_CASE_NETLIST=tests/cases/scan_two_flop_broken.v,scan_shift: chain 0)

case-scan-missing-chains:
	$(call expect_failure,scan-missing-chains,$(MAKE) --no-print-directory scan-case \
	  SCAN_CASE_CHAINS=tests/cases/missing_chains.txt SCAN_CASE_NETLIST=tests/cases/scan_two_flop.v,chain file .* is missing)

case-scan-missing-netlist:
	$(call expect_failure,scan-missing-netlist,$(MAKE) --no-print-directory scan-case \
	  SCAN_CASE_CHAINS=$(CASE_CHAINS) SCAN_CASE_NETLIST=tests/cases/missing_netlist.v,netlist .* is missing)

scan-case:
	$(call scan_run,case-$(basename $(notdir $(SCAN_CASE_NETLIST))),scan_two_flop,$(SCAN_CASE_CHAINS),$(SCAN_CASE_NETLIST))

# ---------------------------------------------------------------- bad cases
CHECK_CASES = equiv-gate-swap xcheck-skip-reset scan-two-flop scan-broken scan-missing-chains scan-missing-netlist

check-cases:
	@mkdir -p $(CHECKS)/cases
	@as_required=0; other=0; \
	for name in $(CHECK_CASES); do \
	  if $(MAKE) --no-print-directory case-$$name > $(CHECKS)/cases/$$name.log 2>&1; then \
	    as_required=$$((as_required + 1)); grep '^case ' $(CHECKS)/cases/$$name.log; \
	  else \
	    other=$$((other + 1)); echo "case $$name: not as required"; tail -8 $(CHECKS)/cases/$$name.log; \
	  fi; \
	done; \
	echo "check cases: $$as_required as required, $$other not"; \
	[ $$other -eq 0 ]

# ---------------------------------------------------------------- CI
ci:
	bash scripts/ci.sh

.PHONY: ci-equiv case-equiv-gate-swap xcheck xcheck-skip-reset case-xcheck-skip-reset scan-shift \
        case-scan-two-flop case-scan-broken case-scan-missing-chains case-scan-missing-netlist scan-case \
        check-cases ci

# The Makefile's own first target stays the default goal.
.DEFAULT_GOAL :=
