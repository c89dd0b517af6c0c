# Simulator options of the activity run behind the IR report per tile instance (poppy)

# The bench sets no time unit, and a file list inherits the cells' 10 ps
# precision, which rounds the 0.8333 ns clock to 0.84 ns. The bench goes
# first in the list, under this unit.
IR_SIM_TIMESCALE := --timescale 1ns/1ps

# $(call simulate_activity,FILE_LIST,TOP,SCOPE,FROM_PS,TO_PS,SAIF,LOG)
# Toggle counts of SCOPE from FROM_PS to TO_PS, in SAIF. The run is cut at
# TO_PS, so its status must say that it ended there, and nothing else.
define simulate_activity
	$(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --activity $(6) --activity-scope $(3) \
	    --activity-from $(4) -timeout $(5) --status $(7).status --status-ended > $(7) 2>&1; \
	test "$$(sed -n 2p $(7).status)" = "timeout $(5)" || { cat $(7).status; tail -20 $(7); \
	    echo "FAIL activity run: not ended at $(5) ps"; exit 1; }
endef
