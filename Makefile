include flow/cacao_fec/config.mk
include tools/tools.mk

BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/cacao_fec_func.sdc
SDC_SHIFT := constraints/cacao_fec_shift.sdc
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(DESIGN)

export DESIGN THREADS SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS RC_FILE DONT_USE
export SDC_FUNC SDC_SHIFT FLOW_LIB FLOW_BLOCK RTL_FILES
export FLOW_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SDC := $(SDC_FUNC)
export NETLIST := $(BUILD)/synth/$(DESIGN).v

.PHONY: all flow synth floorplan place equiv ci clean-flow FORCE
all: flow
flow: place
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# A stage runs again when the content of its inputs or settings changes, not their dates.
# $(call content_stamp,FILES) rewrites the stamp only when the hash of the files and the settings differs.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(THREADS) $(VT_LIST) $(DONT_USE) $(RTL_FILES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS := Makefile flow/$(DESIGN)/config.mk tools/tools.mk
FLOW_SOURCES := $(SETTINGS) $(wildcard $(FLOW_LIB)/*.tcl)

$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SETTINGS))
$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)

$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(SDC_FUNC) $(wildcard $(FLOW_BLOCK)/*.tcl) $(FLOW_SOURCES))
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(LAYOUT) -log $(BUILD)/logs/floorplan.log $(FLOW_BLOCK)/floorplan.tcl > /dev/null || (tail -20 $(BUILD)/logs/floorplan.log; exit 1)

$(BUILD)/stamps/place: $(BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/floorplan.def $(SDC_FUNC) $(FLOW_BLOCK)/place.tcl $(FLOW_SOURCES))
$(BUILD)/place.odb: $(BUILD)/stamps/place
	$(LAYOUT) -log $(BUILD)/logs/place.log $(FLOW_BLOCK)/place.tcl > /dev/null || (tail -20 $(BUILD)/logs/place.log; exit 1)

# the placed netlist against the RTL
$(BUILD)/stamps/equiv: $(BUILD)/place.odb FORCE
	$(call content_stamp,$(BUILD)/place.proof.v $(RTL_FILES) tools/equiv.sh)
$(BUILD)/equiv/passed: $(BUILD)/stamps/equiv
	tools/equiv.sh $(BUILD)/equiv $(BUILD)/place.proof.v $(SYNTH_DIR)/stages > $(BUILD)/logs/equiv.log 2>&1 || (tail -20 $(BUILD)/logs/equiv.log; exit 1)
	touch $@
equiv: $(BUILD)/equiv/passed

clean-flow:
	rm -rf $(BUILD)
