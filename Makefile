include flow/cacao_fec/config.mk
include tools/tools.mk

BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/cacao_fec_func.sdc
SDC_SHIFT := constraints/cacao_fec_shift.sdc
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(DESIGN)

export SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS
export DESIGN THREADS SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS RC_FILE DONT_USE
export SDC_FUNC SDC_SHIFT FLOW_LIB FLOW_BLOCK RTL_FILES
export FLOW_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SDC := $(SDC_FUNC)
export NETLIST := $(BUILD)/synth/$(DESIGN).v

.PHONY: all flow synth floorplan place equiv check-floorplan check-floorplan-selftest early bench ci picture clean-flow FORCE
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
FLOW_SOURCES := $(SETTINGS) $(filter-out $(FLOW_LIB)/picture.tcl,$(wildcard $(FLOW_LIB)/*.tcl))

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
	$(EQUIVALENCE) $(BUILD)/equiv $(BUILD)/place.proof.v $(SYNTH_DIR)/stages > $(BUILD)/logs/equiv.log 2>&1 || (tail -20 $(BUILD)/logs/equiv.log; exit 1)
	touch $@
equiv: $(BUILD)/equiv/passed

# floorplan and scan targets on the placed design, and the check's own bad input
LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
check-floorplan: $(BUILD)/place.odb
	python3 checks/floorplan_check.py $(BUILD)/place.def --lef $(LEFS)

check-floorplan-selftest:
	@mkdir -p $(BUILD)/logs
	@if python3 checks/floorplan_check.py tests/cases/floorplan/bad_outline.def --lef $(LEFS) > $(BUILD)/logs/floorplan_selftest.log; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(BUILD)/logs/floorplan_selftest.log || { echo "missing: $$line"; exit 1; }; done < tests/cases/floorplan/bad_outline.expected
	@echo "floorplan check rejects tests/cases/floorplan/bad_outline.def as expected"

# constraints and taps of the placed design, before routing
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def --out $(BUILD)/early -j $(THREADS)

# sign-off of the sources alone
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/bench -j $(THREADS)

ci: bench place equiv early check-floorplan check-floorplan-selftest

# a picture of the placed design
PICTURE ?= runs/$(DESIGN)_place.png
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/place.png -resize 70% -colors 32 $(PICTURE)

clean-flow:
	rm -rf $(BUILD)
