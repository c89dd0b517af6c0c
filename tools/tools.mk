# The tools behind each step; see tools/README.rst.
# synthesis: gatesyn, layout: laypnr, simulation: poppy, equivalence: eqcheck

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

SIGNOFF_HOME ?= /opt/signoff
export SIGNOFF_HOME

# $(call synthesize,OUT,ENVIRONMENT): the environment names the level's sources and settings
define synthesize
	$(2) $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# $(call layout,SCRIPT,LOG,ENVIRONMENT)
define layout
	$(3) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
