# Simulator command of the sustained run's window (poppy)

# $(call simulate_roots,FILE_LIST,ROOTS,LOG): each name in ROOTS is a root
# module of the run
define simulate_roots
	$(SIM_TOOL) sim -f $(1) $(foreach root,$(2),--top $(root)) --threads $(SIM_THREADS) > $(3) 2>&1
endef
