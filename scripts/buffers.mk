# Repair buffers of the routed top, sorted by what their chains connect and
# how far they reach

buffers_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk

BUFFERS_DIR ?= build/repair_buffers
BUFFERS_DB ?= build/atu_top/6_final.odb

.PHONY: repair-buffers

repair-buffers:
	@test -f $(BUFFERS_DB) || { echo "FAIL repair-buffers: missing $(BUFFERS_DB)"; exit 1; }
	@mkdir -p $(BUFFERS_DIR)
	$(call layout,scripts/repair_buffers.tcl,$(BUFFERS_DIR)/atu_top.log,DB=$(BUFFERS_DB) OUTPUT=$(BUFFERS_DIR)/atu_top.tsv)
	python3 scripts/repair_buffers.py $(BUFFERS_DIR)/atu_top.tsv --title "Repair buffers of atu_top" > $(BUFFERS_DIR)/atu_top.rst
	@echo "repair-buffers: $(BUFFERS_DIR)/atu_top.rst"

.DEFAULT_GOAL := $(buffers_default_goal)
