# LEVEL names the layout: the block cacao_fec, or the square-outline derivative cacao_fec_sq
LEVEL ?= cacao_fec
include flow/$(LEVEL)/config.mk
include tools/tools.mk

BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/cacao_fec_func.sdc
SDC_SHIFT := constraints/cacao_fec_shift.sdc
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(LEVEL)
STAGES := $(FLOW_LIB)/stages

export SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS
export DESIGN THREADS SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS RC_FILE EXTRACTION_RULES DONT_USE
export SDC_FUNC SDC_SHIFT FLOW_LIB FLOW_BLOCK RTL_FILES
export FLOW_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SDC := $(SDC_FUNC)
export NETLIST := $(BUILD)/synth/$(DESIGN).v

OWN_CHECKS := utilization slvt slice-sites pass-through pins-layers pin-order scan-shift unloaded spare-pool

.PHONY: picture-final signoff signoff-run all flow synth floorplan place clock groute route eco gds views own-checks own-checks-selftest $(addprefix check-,$(OWN_CHECKS)) equiv check-floorplan check-floorplan-selftest early bench model-test unit review-paths ci picture clean-flow FORCE
all: flow
flow: place
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
clock: $(BUILD)/clock.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# content stamps, so that a stage reruns only when the hash of its inputs or settings changes
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(THREADS) $(VT_LIST) $(DONT_USE) $(RTL_FILES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS := flow/$(LEVEL)/config.mk flow/lib/kit.mk tools/tools.mk
FLOW_SOURCES := $(SETTINGS) $(addprefix $(FLOW_LIB)/,stage.tcl checks.tcl scan.tcl placement.tcl spares.tcl hold_report.tcl)
FLOORPLAN_SOURCES := $(addprefix $(FLOW_BLOCK)/,floorplan.tcl setup.tcl pins.tcl pdn.tcl slices.tcl) $(STAGES)/setup.tcl \
	$(addprefix $(STAGES)/,floorplan.tcl tracks.tcl pins.tcl pdn.tcl slices.tcl)

# the release's stages; a make call on an ECO's folder (ECO=1) takes its layout as built
ifeq ($(ECO),)
$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SETTINGS))
$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)

$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(SDC_FUNC) $(FLOORPLAN_SOURCES) $(FLOW_SOURCES))
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(LAYOUT) -log $(BUILD)/logs/floorplan.log $(FLOW_BLOCK)/floorplan.tcl > /dev/null || (tail -20 $(BUILD)/logs/floorplan.log; exit 1)

$(BUILD)/stamps/place: $(BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/floorplan.def $(SDC_FUNC) $(STAGES)/place.tcl $(FLOW_SOURCES))
$(BUILD)/place.odb: $(BUILD)/stamps/place
	$(LAYOUT) -log $(BUILD)/logs/place.log $(STAGES)/place.tcl > /dev/null || (tail -20 $(BUILD)/logs/place.log; exit 1)

$(BUILD)/stamps/clock: $(BUILD)/place.odb FORCE
	$(call content_stamp,$(BUILD)/place.def $(SDC_FUNC) $(FLOW_BLOCK)/clock.tcl $(STAGES)/clock.tcl $(FLOW_LIB)/clock.tcl $(LAYOUT_HOOKS) $(FLOW_SOURCES))
$(BUILD)/clock.odb: $(BUILD)/stamps/clock
	$(LAYOUT) -log $(BUILD)/logs/clock.log $(FLOW_BLOCK)/clock.tcl > /dev/null || (tail -20 $(BUILD)/logs/clock.log; exit 1)

$(BUILD)/stamps/groute: $(BUILD)/clock.odb FORCE
	$(call content_stamp,$(BUILD)/clock.def $(SDC_FUNC) $(STAGES)/groute.tcl $(FLOW_SOURCES))
$(BUILD)/groute.odb: $(BUILD)/stamps/groute
	$(LAYOUT) -log $(BUILD)/logs/groute.log $(STAGES)/groute.tcl > /dev/null || (tail -20 $(BUILD)/logs/groute.log; exit 1)

$(BUILD)/stamps/route: $(BUILD)/groute.odb FORCE
	$(call content_stamp,$(BUILD)/groute.def $(BUILD)/groute.guide $(SDC_FUNC) $(STAGES)/route.tcl $(FLOW_SOURCES))
$(BUILD)/route.odb: $(BUILD)/stamps/route
	$(LAYOUT) -log $(BUILD)/logs/route.log $(STAGES)/route.tcl > /dev/null || (tail -20 $(BUILD)/logs/route.log; exit 1)

# last repairs on the routed layout
$(BUILD)/stamps/eco: $(BUILD)/route.odb FORCE
	$(call content_stamp,$(BUILD)/route.def $(SDC_FUNC) $(FLOW_BLOCK)/eco.tcl $(STAGES)/eco.tcl $(FLOW_LIB)/clock_trim.tcl $(FLOW_SOURCES))
$(BUILD)/final.odb: $(BUILD)/stamps/eco
	$(LAYOUT) -log $(BUILD)/logs/eco.log $(FLOW_BLOCK)/eco.tcl > /dev/null || (tail -20 $(BUILD)/logs/eco.log; exit 1)
endif

PYTHON_EXE ?= python3

# GDS with the kit's cell layouts
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
ifeq ($(ECO),)
$(BUILD)/final.gds: $(BUILD)/final.odb $(FLOW_LIB)/gds.py
	$(PYTHON_EXE) $(FLOW_LIB)/gds.py $(KLAYOUT_TECH) $@ $(BUILD)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) -- $(CELL_GDS) > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)
endif

# hand-off views
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(LEVEL),.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc _scan.txt)
views: $(VIEW_FILES)

# The layout and the tools name the design, cacao_fec at either level. The derivative's views take its own
# name instead, so that one library can hold both macros, and the block's are copies.
DESIGN_VIEWS := $(BUILD)/design_views
ifeq ($(LEVEL),$(DESIGN))
VIEW_RENAME :=
name_view = cp $(1) $(2)
else
VIEW_RENAME := $(FLOW_LIB)/views_rename.py
name_view = $(PYTHON_EXE) $(VIEW_RENAME) $(DESIGN) $(LEVEL) $(1) $(2)
endif

$(BUILD)/$(DESIGN)_nodrive.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(VIEWS)/$(LEVEL)_%.lib: $(BUILD)/final.odb $(BUILD)/$(DESIGN)_nodrive.sdc $(STAGES)/views.tcl $(FLOW_LIB)/stage.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SDC=$(BUILD)/$(DESIGN)_nodrive.sdc VIEW_NAME=$(LEVEL) VIEW_FILE=$@ \
		$(LAYOUT) -log $(BUILD)/logs/views_$*.log $(STAGES)/views.tcl > /dev/null || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
$(DESIGN_VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb $(STAGES)/views_lef.tcl
	@mkdir -p $(@D)
	VIEW_FILE=$@ $(LAYOUT) -log $(BUILD)/logs/views_lef.log $(STAGES)/views_lef.tcl > /dev/null || (tail -20 $(BUILD)/logs/views_lef.log; exit 1)
$(DESIGN_VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final.odb constraints/$(DESIGN)_%.sdc $(STAGES)/views_sdc.tcl $(FLOW_LIB)/stage.tcl
	@mkdir -p $(@D)
	VIEW_SDC=constraints/$(DESIGN)_$*.sdc VIEW_FILE=$@ \
		$(LAYOUT) -log $(BUILD)/logs/views_$*.log $(STAGES)/views_sdc.tcl > /dev/null || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
$(VIEWS)/$(LEVEL).lef: $(DESIGN_VIEWS)/$(DESIGN).lef $(VIEW_RENAME)
	@mkdir -p $(@D)
	$(call name_view,$<,$@)
.SECONDARY: $(DESIGN_VIEWS)/$(DESIGN)_func.sdc $(DESIGN_VIEWS)/$(DESIGN)_shift.sdc
$(VIEWS)/$(LEVEL)_%.sdc: $(DESIGN_VIEWS)/$(DESIGN)_%.sdc $(VIEW_RENAME)
	@mkdir -p $(@D)
	$(call name_view,$<,$@)
$(VIEWS)/$(LEVEL)_scan.txt: $(VIEWS)/$(LEVEL).v $(BUILD)/final.odb $(FLOW_LIB)/scan_chains.py
	@mkdir -p $(@D)
	python3 $(FLOW_LIB)/scan_chains.py $< $(BUILD)/scan_chains.txt $@
$(VIEWS)/$(LEVEL).%: $(BUILD)/final.% $(VIEW_RENAME)
	@mkdir -p $(@D)
	$(call name_view,$<,$@)

# the views read back against the level's layout: the abstract against the die and the pin plan, and each
# Liberty model against the flat layout under the same constraints
.PHONY: view-check
VIEW_CHECK := $(BUILD)/view_check
$(VIEW_CHECK)/block_%.txt: $(BUILD)/final.odb $(SDC_FUNC) $(FLOW_LIB)/view_check.tcl
	@mkdir -p $(@D)
	VIEW_SIDE=block VIEW_CORNER=$* VIEW_NAME=$(LEVEL) $(LAYOUT) -log $(BUILD)/logs/view_check_block_$*.log $(FLOW_LIB)/view_check.tcl > /dev/null || (tail -20 $(BUILD)/logs/view_check_block_$*.log; exit 1)
view-check: $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_slow.lib $(VIEWS)/$(LEVEL)_fast.lib $(VIEW_CHECK)/block_slow.txt $(VIEW_CHECK)/block_fast.txt
	@failed=0; for corner in slow fast; do \
		rm -f $(VIEW_CHECK)/$$corner.rpt; \
		VIEW_SIDE=model VIEW_CORNER=$$corner VIEW_NAME=$(LEVEL) $(LAYOUT) -log $(BUILD)/logs/view_check_$$corner.log $(FLOW_LIB)/view_check.tcl > /dev/null || failed=1; \
		if [ -f $(VIEW_CHECK)/$$corner.rpt ]; then cat $(VIEW_CHECK)/$$corner.rpt; else tail -20 $(BUILD)/logs/view_check_$$corner.log; failed=1; fi; \
	done; exit $$failed

# Both levels' abstracts and Liberty models read together, as a library that holds both macros. Each level
# gives its die's aspect (width over height), and its views lie in the BUILD folder of its config.mk.
LIBRARY_LEVELS := cacao_fec cacao_fec_sq
LIBRARY_ASPECT_cacao_fec := 1.6
LIBRARY_ASPECT_cacao_fec_sq := 1.0
level_views = $(shell sed -n 's/^BUILD ?= //p' flow/$(1)/config.mk)/views/$(1)
LIBRARY_VIEWS = $(foreach level,$(LIBRARY_LEVELS),$(level) $(LIBRARY_ASPECT_$(level)) \
	$(addprefix $(call level_views,$(level)),.lef _slow.lib _fast.lib))
LIBRARY_CHECK = LIBRARY_VIEWS="$(1)" LIBRARY_REPORT=$(2) $(LAYOUT) -log $(BUILD)/logs/$(3).log $(FLOW_LIB)/view_library.tcl > /dev/null
.PHONY: view-check-library library-views check-view-library-selftest
library-views:
	@$(foreach level,$(LIBRARY_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) \
		$(addprefix $(call level_views,$(level)),.lef _slow.lib _fast.lib) &&) true
view-check-library: library-views
	@mkdir -p $(VIEW_CHECK) $(BUILD)/logs
	@rm -f $(VIEW_CHECK)/library.rpt; \
	$(call LIBRARY_CHECK,$(LIBRARY_VIEWS),$(VIEW_CHECK)/library.rpt,view_library); status=$$?; \
	if [ -f $(VIEW_CHECK)/library.rpt ]; then cat $(VIEW_CHECK)/library.rpt; else tail -20 $(BUILD)/logs/view_library.log; status=1; fi; \
	exit $$status

# the derivative's abstract with its macro under the block's name must fail
LIBRARY_SELFTEST := $(BUILD)/view_library_selftest
LIBRARY_SELFTEST_LEF = $(call level_views,cacao_fec_sq).lef
check-view-library-selftest: library-views
	@mkdir -p $(LIBRARY_SELFTEST) $(BUILD)/logs
	@sed 's/\bcacao_fec_sq\b/cacao_fec/' $(LIBRARY_SELFTEST_LEF) > $(LIBRARY_SELFTEST)/cacao_fec_sq.lef
	@if cmp -s $(LIBRARY_SELFTEST_LEF) $(LIBRARY_SELFTEST)/cacao_fec_sq.lef; then echo "the bad copy equals the abstract"; exit 1; fi
	@rm -f $(LIBRARY_SELFTEST)/library.rpt; \
	if $(call LIBRARY_CHECK,$(subst $(LIBRARY_SELFTEST_LEF),$(LIBRARY_SELFTEST)/cacao_fec_sq.lef,$(LIBRARY_VIEWS)),$(LIBRARY_SELFTEST)/library.rpt,view_library_selftest); then \
		echo "the library check passed a derivative abstract under the block's name"; exit 1; fi; \
	while read -r line; do grep -qF "$$line" $(LIBRARY_SELFTEST)/library.rpt || { \
		echo "view-library: missing '$$line'"; tail -20 $(BUILD)/logs/view_library_selftest.log; exit 1; }; done < $(CASES)/view-library/bad.expected; \
	grep 'MISS\|FAIL' $(LIBRARY_SELFTEST)/library.rpt; \
	echo "the library check rejects a derivative abstract under the block's name as expected"

# the release's layout, byte for byte: the level's RELEASE_DEF_SHA256 and RELEASE_GDS_SHA256 (its config.mk),
# from which every metal-only ECO starts
.PHONY: check-release-layout check-release-layout-selftest
check-release-layout: $(BUILD)/final.gds
	@if [ -z "$(RELEASE_DEF_SHA256)" ] || [ -z "$(RELEASE_GDS_SHA256)" ]; then echo "$(LEVEL) has no released layout yet"; exit 1; fi
	@echo "$(RELEASE_DEF_SHA256)  $(BUILD)/final.def" | sha256sum --check --quiet \
		&& echo "$(RELEASE_GDS_SHA256)  $(BUILD)/final.gds" | sha256sum --check --quiet \
		&& echo "the layout is $(RELEASE_NAME)'s"

# a DEF with one strap a unit wider must fail
check-release-layout-selftest: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/release_selftest
	@sed '0,/ROUTED M8 1600 /s//ROUTED M8 1601 /' $(BUILD)/final.def > $(BUILD)/release_selftest/final.def
	@if cmp -s $(BUILD)/final.def $(BUILD)/release_selftest/final.def; then echo "the bad copy equals the DEF"; exit 1; fi
	@if echo "$(RELEASE_DEF_SHA256)  $(BUILD)/release_selftest/final.def" | sha256sum --check --quiet 2>/dev/null; then \
		echo "the release layout check passed a changed DEF"; exit 1; fi
	@echo "the release layout check rejects a changed DEF as expected"

# the abstract must stay the level's first release's, byte for byte: ABSTRACT_SHA256 in its config.mk
.PHONY: check-abstract check-abstract-selftest
check-abstract: $(VIEWS)/$(LEVEL).lef
	@echo "$(ABSTRACT_SHA256)  $<" | sha256sum --check --quiet && echo "the abstract equals $(ABSTRACT_RELEASE)'s"

# one pin moved by one grid step must fail
check-abstract-selftest: $(VIEWS)/$(LEVEL).lef
	@mkdir -p $(BUILD)/abstract_selftest
	@sed '0,/$(ABSTRACT_SELFTEST_PIN)/s//$(ABSTRACT_SELFTEST_MOVED)/' $< > $(BUILD)/abstract_selftest/$(LEVEL).lef
	@if cmp -s $< $(BUILD)/abstract_selftest/$(LEVEL).lef; then echo "the bad copy equals the abstract"; exit 1; fi
	@if echo "$(ABSTRACT_SHA256)  $(BUILD)/abstract_selftest/$(LEVEL).lef" | sha256sum --check --quiet 2>/dev/null; then \
		echo "the abstract check passed a moved pin"; exit 1; fi
	@echo "the abstract check rejects a moved pin as expected"

# the placed netlist against the RTL
$(BUILD)/stamps/equiv: $(BUILD)/place.odb FORCE
	$(call content_stamp,$(BUILD)/place.proof.v $(RTL_FILES) tools/equiv.sh)
$(BUILD)/equiv/passed: $(BUILD)/stamps/equiv
	$(EQUIVALENCE) $(BUILD)/equiv $(BUILD)/place.proof.v $(SYNTH_DIR)/stages > $(BUILD)/logs/equiv.log 2>&1 || (tail -20 $(BUILD)/logs/equiv.log; exit 1)
	touch $@
equiv: $(BUILD)/equiv/passed

# floorplan and scan targets, with the level's figures (its checks.mk)
LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
include flow/$(LEVEL)/checks.mk
FLOORPLAN_CHECK = python3 checks/floorplan_check.py $(1) --lef $(LEFS) --floorplan $(FLOW_BLOCK)/floorplan.tcl \
	--config $(FLOW_BLOCK)/config.mk --aspect $(OUTLINE_ASPECT) --pass-rows $(PASS_ROWS) --lane-array $(LANE_ARRAY)
check-floorplan: $(BUILD)/place.odb
	$(call FLOORPLAN_CHECK,$(BUILD)/place.def)

# the floorplan check on the placed layout as built
.PHONY: check-floorplan-built
check-floorplan-built:
	$(call FLOORPLAN_CHECK,$(BUILD)/place.def)

FLOORPLAN_CASE ?= tests/cases/floorplan/bad_outline
check-floorplan-selftest:
	@mkdir -p $(BUILD)/logs
	@if $(call FLOORPLAN_CHECK,$(FLOORPLAN_CASE).def) > $(BUILD)/logs/floorplan_selftest.log; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(BUILD)/logs/floorplan_selftest.log || { echo "missing: $$line"; exit 1; }; done < $(FLOORPLAN_CASE).expected
	@echo "floorplan check rejects $(FLOORPLAN_CASE).def as expected"

# own checks of the routed layout; the spare pool's cells may drive no load
SPARE_MASTERS := $(addsuffix _ASAP7_75t_R,SDFHx1 FAx1 XOR2x2 INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO22x1 BUFx2)
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SRAM_MODELS := tb/sram/fakeram_256x128.sv tb/sram/fakeram_256x64.sv
OUTLINE := --die $(DIE_AREA) --core $(CORE_AREA) --aspect $(OUTLINE_ASPECT)

CHECK_COMMAND_utilization = python3 checks/utilization_check.py $(BUILD)/final.def --lef $(LEFS) $(OUTLINE)
CHECK_COMMAND_slvt = python3 checks/slvt_check.py $(BUILD)/final.def
CHECK_COMMAND_slice-sites = python3 checks/slice_sites_check.py $(BUILD)/slice_sites.txt $(BUILD)/final.def
CHECK_COMMAND_pass-through = python3 checks/pass_through_check.py $(BUILD)/final.v $(BUILD)/final.def
CHECK_COMMAND_pins-layers = python3 checks/pins_layers_check.py $(BUILD)/final.def
CHECK_COMMAND_pin-order = python3 checks/pin_order_check.py $(BUILD)/final.def --plan $(FLOW_BLOCK)/pins.tcl
# On an ECO's folder the spares that it used must drive loads, and the cells that it released may not. A tie
# whose spares the ECO took all has no load left, so ties join the listed class there.
ECO_USED = $(if $(ECO),--used $(BUILD)/spares_used.txt)
CHECK_COMMAND_unloaded = python3 checks/unloaded_check.py $(BUILD)/final.def --lef $(LEFS) --listed spare_ \
	--listed-masters $(SPARE_MASTERS) $(if $(ECO),TIELOx1_ASAP7_75t_R) $(ECO_USED) $(if $(ECO),--listed-file $(BUILD)/released.txt)
CHECK_COMMAND_spare-pool = python3 checks/spare_pool_check.py $(BUILD)/final.def $(BUILD)/scan_chains.txt --lef $(LEFS) $(ECO_USED)
CHECK_COMMAND_scan-shift = python3 checks/scan_shift_check.py $(BUILD)/final.v $(BUILD)/scan_chains.txt --work $(BUILD)/scan_shift \
	--simulator "$(SIMULATE)" --models $(CELL_MODELS) --sources $(SRAM_MODELS)

$(addprefix check-,$(OWN_CHECKS)): check-%: $(BUILD)/final.odb
	$(CHECK_COMMAND_$*)

# the pool as placed, before the tree
.PHONY: check-spare-pool-placed
check-spare-pool-placed: $(BUILD)/place.odb
	python3 checks/spare_pool_check.py $(BUILD)/place.def $(BUILD)/scan_chains_place.txt --lef $(LEFS) --clock-nets clk

# the own checks on the layout as built, which a planted fault changes without a rebuild
OWN_CHECKS_BUILT := $(addsuffix -built,$(addprefix check-,$(OWN_CHECKS)))
.PHONY: own-checks-built $(OWN_CHECKS_BUILT)
$(OWN_CHECKS_BUILT): check-%-built:
	$(CHECK_COMMAND_$*)
own-checks-built: $(OWN_CHECKS_BUILT)

# bad inputs must fail with every line of their .expected file; a level's checks.mk may give a check a bad
# input of its own (SELFTEST_CASE_<check>)
CASES := tests/cases
selftest_case = $(or $(SELFTEST_CASE_$(1)),$(CASES)/$(1))
SELFTEST_COMMAND_utilization = python3 checks/utilization_check.py $(call selftest_case,utilization)/bad.def --lef $(LEFS) $(OUTLINE)
SELFTEST_COMMAND_outline = python3 checks/utilization_check.py $(call selftest_case,outline)/bad.def --lef $(LEFS) $(OUTLINE)
SELFTEST_COMMAND_slvt = python3 checks/slvt_check.py $(CASES)/slvt/bad.def
SELFTEST_COMMAND_slice-sites = python3 checks/slice_sites_check.py $(CASES)/slice-sites/bad_sites.txt $(CASES)/slice-sites/bad.def
SELFTEST_COMMAND_pass-through = python3 checks/pass_through_check.py $(CASES)/pass-through/bad.v $(CASES)/pass-through/bad.def
SELFTEST_COMMAND_pins-layers = python3 checks/pins_layers_check.py $(CASES)/pins-layers/bad.def
SELFTEST_COMMAND_pin-order = python3 checks/pin_order_check.py $(CASES)/pin-order/bad.def --plan $(FLOW_BLOCK)/pins.tcl
SELFTEST_COMMAND_unloaded = python3 checks/unloaded_check.py $(CASES)/unloaded/bad.def --lef $(LEFS) \
	--listed spare_ --listed-masters $(SPARE_MASTERS) --listed-file $(CASES)/unloaded/released.txt --used $(CASES)/unloaded/used.txt
SELFTEST_COMMAND_spare-pool = python3 checks/spare_pool_check.py $(CASES)/spare-pool/bad.def $(CASES)/spare-pool/bad_chains.txt \
	--lef $(LEFS) --clusters lane=1 spine=1 control=0 output=0 --used $(CASES)/spare-pool/used.txt
SELFTEST_COMMAND_scan-shift = python3 checks/scan_shift_check.py $(CASES)/scan-shift/bad.v $(CASES)/scan-shift/bad_chains.txt \
	--work $(BUILD)/scan_shift_selftest --simulator "$(SIMULATE)" --models $(CELL_MODELS)
SELFTEST_COMMAND_drc-windows = $(PYTHON_EXE) $(FLOW_LIB)/drc_coverage.py $(CASES)/drc-windows/bad
check-%-selftest:
	@mkdir -p $(BUILD)/logs
	@if $(SELFTEST_COMMAND_$*) > $(BUILD)/logs/$*_selftest.log 2>&1; then \
		echo "the $* check passed its bad input"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(BUILD)/logs/$*_selftest.log || { echo "$*: missing '$$line'"; cat $(BUILD)/logs/$*_selftest.log; exit 1; }; done < $(call selftest_case,$*)/bad.expected
	@echo "the $* check rejects its bad input as expected"

own-checks: $(addprefix check-,$(OWN_CHECKS))
own-checks-selftest: $(addsuffix -selftest,$(addprefix check-,$(OWN_CHECKS) outline masks drc-windows))

# early sign-off of the placed design
early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def --out $(BUILD)/early -j $(THREADS)

# bench, coverage and mutants
bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/bench -j $(THREADS)

# The bench of the sign-off command holds twelve runs, so these two gave way to the converged family.
# They run here on the unit tests' simulator, with the bench's testbench, sources and macro models, and
# the unit tests' model of the clock gate cell, since the simulator cannot read the kit's.
BENCH_EXTRA := $(BUILD)/bench-extra
BENCH_EXTRA_JOBS ?= 3
BENCH_SETTING = $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; print($(1))')
.PHONY: bench-extra
bench-extra:
	@mkdir -p $(BENCH_EXTRA)
	verilator --binary --timing -j $(BENCH_EXTRA_JOBS) -Wno-fatal --timescale $(call BENCH_SETTING,bench["timescale"]) \
		--Mdir $(BENCH_EXTRA)/obj --top-module $(call BENCH_SETTING,bench["top"]) -o bench \
		$(RTL_FILES) tests/unit/ICGx1_ASAP7_75t_R.sv $(call BENCH_SETTING," ".join(bench["files"])) \
		> $(BENCH_EXTRA)/build.log 2>&1 \
		|| (tail -20 $(BENCH_EXTRA)/build.log; exit 1)
	@failed=0; for run in "+test=backpressure +cases=config" "+test=stalls +cases=workload +seed=1"; do \
		log=$(BENCH_EXTRA)/$$(echo "$$run" | tr -d + | tr ' =' '_-').log; \
		$(BENCH_EXTRA)/obj/bench $$run +period_ns=0.8 +cases_dir=$(call BENCH_SETTING,bench["data"][0]) > $$log 2>&1; \
		grep '^test \|^BENCH' $$log; \
		grep -qx 'BENCH PASS' $$log || { echo "$$run: no BENCH PASS, see $$log"; failed=1; }; \
	done; exit $$failed

# unit tests of the reference model and of the decode engine
model-test:
	python3 -m unittest discover -s model/tests -t .
unit:
	tests/unit/run.sh $(BUILD)/unit
.PHONY: unit-selftest
unit-selftest:
	tests/unit/selftest.sh $(BUILD)/unit-selftest

include tests/xprop/xprop.mk
ifeq ($(ECO),)
include $(FLOW_LIB)/metal_eco.mk
endif

ci: bench bench-extra model-test unit-selftest xprop xprop-selftest place equiv early check-floorplan check-floorplan-selftest check-spare-pool-placed own-checks-selftest check-clock-selftest ci-derivative

# the derivative through global placement, with the floorplan stage's stop and its early sign-off
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) --no-print-directory -k LEVEL=cacao_fec_sq place early

# full sign-off, with -k so that the own checks run even when the command fails
# A level's abstract is held by sha256 once it has been released; until then the view check alone reads it.
SIGNOFF_ABSTRACT_CHECKS := $(if $(ABSTRACT_SHA256),check-abstract check-abstract-selftest)
SIGNOFF_FLAGS ?=
# the sign-off command's jobs, which change no result, unlike the layout's THREADS
SIGNOFF_JOBS ?= $(THREADS)
signoff-run: views
	signoff run signoff/$(LEVEL).toml --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff:
	@$(MAKE) --no-print-directory -k signoff-run own-checks own-checks-selftest view-check view-check-library check-view-library-selftest \
		$(SIGNOFF_ABSTRACT_CHECKS) \
		check-clock check-clock-selftest hold-classes power-breakdown clock-levels timing-classes converged-paths model-test unit unit-selftest bench-extra xprop \
		metal-eco-overflow-test

# a picture of the placed design
PICTURE ?= runs/$(LEVEL)_place.png
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/place.png -resize 70% -colors 32 $(PICTURE)

# a picture of the final layout
FINAL_PICTURE ?= runs/$(LEVEL)_final.png
picture-final: $(BUILD)/final.odb
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1
	convert $(BUILD)/final.png -resize 70% -colors 32 $(FINAL_PICTURE)

# the clock tree over a picture of the final layout, colored by level
CLOCK_PICTURE ?= runs/$(LEVEL)_clock.png
.PHONY: picture-clock
picture-clock: $(BUILD)/final.odb
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/clock.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/logs/picture_clock.log 2>&1
	python3 $(FLOW_LIB)/clock_picture.py $(BUILD)/final.def $$(identify -format '%w %h' $(BUILD)/clock.png) 0.25 $(BUILD)/clock.mvg
	convert $(BUILD)/clock.png -fill black -colorize 60 -draw "$$(cat $(BUILD)/clock.mvg)" -resize 70% -colors 32 $(CLOCK_PICTURE)

# the spare pool marked on a picture of the final layout
SPARES_PICTURE ?= runs/$(LEVEL)_spares.png
.PHONY: picture-spares
picture-spares: $(BUILD)/final.odb
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/spares.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/logs/picture_spares.log 2>&1
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[^ ]*\) .*/added \1/p' $(BUILD)/final.def > $(BUILD)/spares.txt
	python3 $(FLOW_LIB)/picture_marks.py $(BUILD)/final.def $(BUILD)/spares.txt \
		$$(identify -format '%w %h' $(BUILD)/spares.png) 0.25 $(BUILD)/spares.mvg
	convert $(BUILD)/spares.png -fill black -colorize 50 -draw "$$(cat $(BUILD)/spares.mvg)" -resize 70% -colors 32 $(SPARES_PICTURE)

clean-flow:
	rm -rf $(BUILD)

# timing of the review's layout findings on a sign-off run
REVIEW_RUN ?= $(BUILD)/signoff
review-paths:
	@for mode_corner in func/SS func/FF shift/SS shift/FF; do \
		mode=$${mode_corner%/*}; corner=$${mode_corner#*/}; \
		libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(REVIEW_RUN)/timing/$$mode_corner/sta.tcl | tr -d '"'); \
		REVIEW_ODB=$(REVIEW_RUN)/layout/final.odb REVIEW_SPEF=$(REVIEW_RUN)/parasitics/$$corner.spef REVIEW_LIBS="$$libs" \
		REVIEW_SDC=constraints/$(DESIGN)_$$mode.sdc REVIEW_TITLE="$$mode $$corner" \
		openroad -no_splash -no_init -threads $(THREADS) -exit $(FLOW_LIB)/review_paths.tcl | grep -A8 '^=='; \
	done

# DRC of the whole die: sign-off's DRC checks a draw of the die's windows, and --seed draws others. Each draw
# runs in a folder of its own, since a run empties its folder. The seeds are the release's, chosen by the
# windows that each draws (flow/lib/drc_screen.sh lists them on the release's GDS).
DRC_SEEDS ?= 8 28 4 31 21 9 20 27 39 6 25 22 14 23
DRC_JOBS ?= 4
DRC_DRAWS := $(BUILD)/drc
DRC_RUNS = $(BUILD)/signoff $(addprefix $(DRC_DRAWS)/seed-,$(DRC_SEEDS))
.PHONY: drc-draws drc-windows
drc-draws: $(addsuffix /report.json,$(addprefix $(DRC_DRAWS)/seed-,$(DRC_SEEDS)))
$(DRC_DRAWS)/seed-%/report.json: $(BUILD)/final.gds
	@mkdir -p $(DRC_DRAWS)
	signoff run signoff/$(LEVEL).toml --only drc --seed $* --out $(DRC_DRAWS)/seed-$* -j $(DRC_JOBS) \
		> $(DRC_DRAWS)/seed-$*.log 2>&1 || (tail -5 $(DRC_DRAWS)/seed-$*.log; exit 1)
	@tail -1 $(DRC_DRAWS)/seed-$*.log
drc-windows:
	$(PYTHON_EXE) $(FLOW_LIB)/drc_coverage.py $(DRC_RUNS) --gds $(BUILD)/final.gds

# the windows that other seeds would draw, from runs stopped before the deck
SCREEN_SEEDS ?=
.PHONY: drc-screen
drc-screen: $(BUILD)/final.gds
	$(FLOW_LIB)/drc_screen.sh signoff/$(LEVEL).toml $(DRC_DRAWS)/screen $(SCREEN_SEEDS)
	$(PYTHON_EXE) $(FLOW_LIB)/drc_coverage.py --list $(addprefix $(DRC_DRAWS)/screen/seed-,$(SCREEN_SEEDS))

# the worst paths into the converged iteration's registers and the status bits that carry it, on a sign-off
# run: into D in mode func, into SI in mode shift; a group without a path fails
CONVERGED_GROUPS := $(FLOW_LIB)/converged_paths.txt
.PHONY: converged-paths
converged-paths:
	@mkdir -p $(BUILD)/logs
	@for mode_corner in func/SS func/FF shift/SS shift/FF; do \
		mode=$${mode_corner%/*}; corner=$${mode_corner#*/}; log=$(BUILD)/logs/converged_paths_$${mode}_$$corner.log; \
		libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(TIMING_RUN)/timing/$$mode_corner/sta.tcl | tr -d '"'); \
		REVIEW_ODB=$(TIMING_RUN)/layout/final.odb REVIEW_SPEF=$(TIMING_RUN)/parasitics/$$corner.spef REVIEW_LIBS="$$libs" \
		REVIEW_SDC=constraints/$(DESIGN)_$$mode.sdc REVIEW_MODE=$$mode REVIEW_CORNER=$$corner REVIEW_GROUPS=$(CONVERGED_GROUPS) \
		openroad -no_splash -no_init -threads $(THREADS) -exit $(FLOW_LIB)/eco_paths.tcl > $$log 2>&1; \
		status=$$?; grep '^func\|^shift\|rror' $$log; \
		if [ $$status -ne 0 ] || grep -q 'no path' $$log; then echo "converged-paths: see $$log"; exit 1; fi; \
	done

# clock arrival by tree level on a sign-off run, one corner per session
# the router cannot read the run's database, so it takes the run's DEF instead
CLOCK_RUN ?= $(BUILD)/signoff
CLOCK_MAX_MEAN_PS ?= 240
CLOCK_MAX_SPREAD_PS ?= 25
CLOCK_REPORTS := $(BUILD)/reports
CLOCK_LEVELS = REVIEW_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(CLOCK_RUN)/timing/func/$$corner/sta.tcl | tr -d '"')" \
	REVIEW_LEFS="$(LEFS)" REVIEW_DEF=$(CLOCK_RUN)/layout/final.def REVIEW_SPEF=$(CLOCK_RUN)/parasitics/$$corner.spef \
	REVIEW_SDC=$(SDC_FUNC) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_REPORTS)/$$stem.rpt \
	$(LAYOUT) -log $(BUILD)/logs/$$stem.log $(FLOW_LIB)/clock_levels.tcl > /dev/null
.PHONY: clock-levels check-clock check-clock-selftest

clock-levels:
	@mkdir -p $(CLOCK_REPORTS) $(BUILD)/logs
	@failed=0; for corner in SS FF; do \
		stem=clock_levels_$$corner; rm -f $(CLOCK_REPORTS)/$$stem.rpt; \
		CLOCK_MAX_MEAN_PS= CLOCK_MAX_SPREAD_PS= $(CLOCK_LEVELS) || failed=1; \
		if [ -f $(CLOCK_REPORTS)/$$stem.rpt ]; then cat $(CLOCK_REPORTS)/$$stem.rpt; else tail -20 $(BUILD)/logs/$$stem.log; failed=1; fi; \
		echo; \
	done; exit $$failed

check-clock:
	@mkdir -p $(CLOCK_REPORTS) $(BUILD)/logs
	@corner=SS; stem=clock_check_SS; rm -f $(CLOCK_REPORTS)/$$stem.rpt; \
	CLOCK_MAX_MEAN_PS=$(CLOCK_MAX_MEAN_PS) CLOCK_MAX_SPREAD_PS=$(CLOCK_MAX_SPREAD_PS) $(CLOCK_LEVELS); status=$$?; \
	grep -s '^CLOCK\|^register clock pins:' $(CLOCK_REPORTS)/$$stem.rpt || tail -20 $(BUILD)/logs/$$stem.log; \
	[ $$status -eq 0 ] && grep -qs '^CLOCK PASS' $(CLOCK_REPORTS)/$$stem.rpt

# a small committed layout, in which two delay cells stand ahead of one register, must break the spread limit
CLOCK_CASE := $(CASES)/clock
check-clock-selftest:
	@mkdir -p $(CLOCK_REPORTS) $(BUILD)/logs
	@stem=clock_selftest_SS; rm -f $(CLOCK_REPORTS)/$$stem.rpt; \
	if REVIEW_LIBS="$(SLOW_LIBS)" REVIEW_LEFS="$(LEFS)" REVIEW_DEF=$(CLOCK_CASE)/bad.def REVIEW_SPEF=$(CLOCK_CASE)/bad.spef \
		REVIEW_SDC=$(CLOCK_CASE)/bad.sdc CLOCK_CORNER=SS CLOCK_REPORT=$(CLOCK_REPORTS)/$$stem.rpt \
		CLOCK_MAX_MEAN_PS=$(CLOCK_MAX_MEAN_PS) CLOCK_MAX_SPREAD_PS=$(CLOCK_MAX_SPREAD_PS) \
		$(LAYOUT) -log $(BUILD)/logs/$$stem.log $(FLOW_LIB)/clock_levels.tcl > /dev/null; then \
		echo "the clock check passed a tree with a delay chain ahead of one register"; exit 1; fi; \
	while read -r line; do grep -qF "$$line" $(CLOCK_REPORTS)/$$stem.rpt || { \
		echo "clock: missing '$$line'"; tail -20 $(BUILD)/logs/$$stem.log; exit 1; }; done < $(CLOCK_CASE)/bad.expected; \
	grep '^levels above\|^CLOCK' $(CLOCK_REPORTS)/$$stem.rpt; \
	echo "the clock check rejects a delay chain ahead of one register as expected"

# hold repair by class at each stage that repairs hold
.PHONY: hold-classes
hold-classes: $(BUILD)/final.odb
	python3 $(FLOW_LIB)/hold_classes.py $(BUILD)/reports clock groute eco

# power by class, register group, macro and clock gate of a sign-off run
POWER_RUN ?= $(BUILD)/signoff
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/reports
	python3 $(FLOW_LIB)/power_breakdown.py $(POWER_RUN) > $(BUILD)/reports/power_breakdown.tmp
	mv $(BUILD)/reports/power_breakdown.tmp $(BUILD)/reports/power_breakdown.rpt
	@cat $(BUILD)/reports/power_breakdown.rpt

# the static drop of each rail split by superposition into the macros' part and the logic's, with a sign-off
# run's instance powers, layer resistances and source points (DROP_RUN) on the final database
DROP_RUN ?= $(BUILD)/signoff
DROP_SPLIT := $(BUILD)/drop_split
.PHONY: drop-split
drop-split: $(BUILD)/final.odb
	python3 $(FLOW_LIB)/drop_probe.py inputs $(DROP_RUN) $(DROP_SPLIT)
	@for net in VDD VSS; do for keep in all macros logic; do \
		SPLIT_ODB=$(BUILD)/final.odb SPLIT_DIR=$(DROP_SPLIT) SPLIT_NET=$$net SPLIT_KEEP=$$keep SPLIT_OUT=$(DROP_SPLIT)/$${keep}_$$net.csv \
			$(LAYOUT) -log $(DROP_SPLIT)/$${keep}_$$net.log $(FLOW_LIB)/drop_split.tcl > /dev/null || { tail -5 $(DROP_SPLIT)/$${keep}_$$net.log; exit 1; }; \
		grep -h 'drop_split:\|Percentage\|PSM-9101' $(DROP_SPLIT)/$${keep}_$$net.log; \
	done; done
	python3 $(FLOW_LIB)/drop_probe.py split $(foreach net,VDD VSS,$(foreach keep,all macros logic,$(DROP_SPLIT)/$(keep)_$(net).csv))

# slack by path class on a sign-off run's layout and parasitics, one corner per session
# OpenROAD runs it, since the router neither reads the run's database nor times the output ports from
# their reference pin as sign-off does (tools notes)
TIMING_RUN ?= $(BUILD)/signoff
TIMING_CASES ?= func/SS/max func/SS/min func/FF/max func/FF/min shift/SS/max shift/SS/min shift/FF/max shift/FF/min
TIMING_REPORTS := $(BUILD)/reports/timing_classes
.PHONY: timing-classes
timing-classes:
	@mkdir -p $(TIMING_REPORTS) $(BUILD)/logs
	@for case in $(TIMING_CASES); do \
		mode=$${case%%/*}; rest=$${case#*/}; corner=$${rest%/*}; kind=$${rest#*/}; stem=$${mode}_$${corner}_$${kind}; \
		rm -rf $(TIMING_REPORTS)/$$stem $(TIMING_REPORTS)/$$stem.rpt; \
		REVIEW_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(TIMING_RUN)/timing/$$mode/$$corner/sta.tcl | tr -d '"')" \
		REVIEW_ODB=$(TIMING_RUN)/layout/final.odb REVIEW_SPEF=$(TIMING_RUN)/parasitics/$$corner.spef \
		REVIEW_SDC=constraints/$(DESIGN)_$$mode.sdc TIMING_KIND=$$kind TIMING_OUT=$(TIMING_REPORTS)/$$stem \
		openroad -no_splash -no_init -threads 2 -exit $(FLOW_LIB)/timing_classes.tcl > $(BUILD)/logs/timing_$$stem.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	for case in $(TIMING_CASES); do \
		mode=$${case%%/*}; rest=$${case#*/}; corner=$${rest%/*}; kind=$${rest#*/}; stem=$${mode}_$${corner}_$${kind}; \
		echo "== $$mode $$corner $$kind"; \
		python3 $(FLOW_LIB)/timing_classes.py $(TIMING_REPORTS)/$$stem constraints/$(DESIGN)_$$mode.sdc \
			> $(TIMING_REPORTS)/$$stem.rpt || { tail -5 $(BUILD)/logs/timing_$$stem.log; failed=1; }; \
		cat $(TIMING_REPORTS)/$$stem.rpt; \
	done; exit $$failed
