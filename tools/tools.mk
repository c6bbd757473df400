# ============================================================================
# tools.mk
# Synthesis and equivalence rules for gatesyn and eqcheck
# ============================================================================

SYNTH_TOOL   := gatesyn
EQUIV_TOOL   := eqcheck
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy

# laypnr can take an ECO round back, wires and all, which the top's rounds
# use when this file is given
LAYOUT_HOOKS_tmu_top := tools/hooks/layout.tcl

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------

tools-check:
	@for tool in $(SYNTH_TOOL) $(EQUIV_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "tools.mk: $$tool is not on PATH"; exit 1; }; \
	done

tools-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(EQUIV_TOOL) --version | head -1
	@$(LAYOUT_TOOL) -version 2>&1 | head -1
	@$(SIM_TOOL) --version 2>&1 | head -1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stamp holds the checksum of every input and the tool's version, so a
# level is synthesized again only when one of them changes.
build/%/synth.sum: tools-force
	@mkdir -p $(@D)
	@{ $(SYNTH_TOOL) --version | head -1; echo "$* $(SYNTH_BLACKBOX_$*) $(SYNTH_THREADS)"; \
	   cat $(KIT_SUM); sha256sum $(SYNTH_FILES) tools/synth.tcl constraints/$*_func.sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.v: build/%/synth.sum $(KIT_SUM).done
	@echo "synthesis: $*"
	@rm -rf build/$*/stages
	@$(SYNTH_TOOL) tools/synth.tcl $* build/$* $(KIT_DIR) constraints/$*_func.sdc $(SYNTH_THREADS) \
	  $(SYNTH_FILES) $(addprefix -blackbox=,$(SYNTH_BLACKBOX_$*)) > build/$*/synth.log 2>&1 \
	  || { tail -30 build/$*/synth.log; false; }
	@grep -E '^Note: \[FLOW-04[0-2]\]' build/$*/synth.log || true

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference reads the sources that synthesis read, so the kit's clock
# gate cell stands in both designs. Against the behavioural gate, whose latch
# has no partner in the netlist, the slice took over 400 s where this takes
# 16 s. The command is shared with the CI step, which logs it itself.
EQUIV_BUDGET ?= 900
equiv_run = sh tools/eqcheck.sh $(1) $(EQUIV_NETLIST_$(1)) build/$(1)/stages build/$(1)/eqcheck \
  $(KIT_DIR) $(CLOCKS_$(1)) $(THREADS) $(EQUIV_BUDGET) $(SYNTH_FILES) \
  $(addprefix -blackbox=,$(SYNTH_BLACKBOX_$(1)))

.SECONDEXPANSION:
equiv-%: build/%/synth.v $$(EQUIV_NETLIST_$$*)
	@echo "equivalence: $* ($(EQUIV_NETLIST_$*))"
	@$(call equiv_run,$*) > build/$*/eqcheck.log 2>&1 || { tail -30 build/$*/eqcheck.log; false; }
	@grep 'Verdict' build/$*/eqcheck.log

.PRECIOUS: build/%/synth.sum

.PHONY: tools-check tools-versions tools-force
tools-force:
