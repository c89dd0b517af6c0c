# Simulator command line of the project's own checks (poppy, four-state)
SIM_THREADS ?= 3

# $(call simulate,FILE_LIST,TOP,LOG): the status is the simulator's own
define simulate
	$(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) > $(3) 2>&1
endef
