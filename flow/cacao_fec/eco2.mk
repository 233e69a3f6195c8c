# metal-only ECO on the spare pool, in a folder beside the release build. ECO2_PATCH is a folder that holds
# either a layout patch (patch.tcl or patch.json) or a functional change: patches of the sources and the
# registers that they add and change (registers.txt), from which the patch is synthesized.
ECO2_PATCH ?= eco2/trial
ECO2_DIR ?= build/eco2
ECO2_OVERFLOW := eco2/overflow

# Largest distance from a gate's target to its spare. At SS an x1 pool cell drives about 6.5 kohm, so 40 um
# of wire (32 ohm/um, 0.173 fF/um, 6.9 fF) add 45 ps at its output and 4 ps of wire RC, about 6% of the period.
ECO2_REACH_UM := 40

ECO2_CHANGE = $(wildcard $(ECO2_PATCH)/registers.txt)
ECO2_PATCH_FILE = $(if $(ECO2_CHANGE),$(ECO2_DIR)/patch.tcl,$(firstword $(wildcard $(ECO2_PATCH)/patch.tcl $(ECO2_PATCH)/patch.json)))
ECO2_MAP = python3 $(FLOW_LIB)/eco_spares.py --def $(BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	--reach $(ECO2_REACH_UM)
ECO2_SOURCES := $(FLOW_LIB)/eco_spares.py $(FLOW_BLOCK)/eco2.mk

.PHONY: eco2 eco2-overflow-test eco2-scan-shift eco2-unloaded eco2-src eco2-synth eco2-patch
eco2: $(ECO2_DIR)/final.gds

# A functional change: the source patches applied to a copy of the release's sources, the patched RTL
# synthesized with the library limited to the pool's kinds, and the cones of its new and changed registers
ECO2_SRC := $(ECO2_DIR)/src
ECO2_SRC_PATCHES = $(sort $(wildcard $(ECO2_PATCH)/*.patch))
ECO2_COPIED := rtl tb model tests design.json
ECO2_NETLIST := $(ECO2_DIR)/synth/$(DESIGN).v
POOL_CELLS := $(SPARE_MASTERS) DFFHQNx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_NETLIST)
eco2-patch: $(ECO2_DIR)/patch.tcl

$(ECO2_DIR)/stamps/src: FORCE
	$(if $(ECO2_CHANGE),,$(error $(ECO2_PATCH) holds no registers.txt, so it is no functional change))
	$(call content_stamp,$(ECO2_SRC_PATCHES) eco2/relocate.py $(shell find $(ECO2_COPIED) -type f | sort))
$(ECO2_SRC)/design.json: $(ECO2_DIR)/stamps/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_SRC_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 eco2/relocate.py $(ECO2_SRC) > $(ECO2_SRC)/design.relocated.json
	mv $(ECO2_SRC)/design.relocated.json $@

$(ECO2_DIR)/stamps/synth: $(ECO2_SRC)/design.json FORCE
	$(call content_stamp,$(addprefix $(ECO2_SRC)/,$(RTL_FILES)) $(SDC_FUNC) tools/synth.tcl $(SETTINGS) $(FLOW_BLOCK)/eco2.mk)
$(ECO2_NETLIST): $(ECO2_DIR)/stamps/synth
	@mkdir -p $(ECO2_DIR)/logs
	SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_ONLY_CELLS="$(POOL_CELLS)" RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))" \
		$(SYNTHESIZE) > $(ECO2_DIR)/logs/synth.log 2>&1 || (tail -20 $(ECO2_DIR)/logs/synth.log; exit 1)

# the registers that the patch adds or changes must be the planned ones
$(ECO2_DIR)/patch.tcl: $(ECO2_NETLIST) $(NETLIST) $(FLOW_LIB)/eco_cones.py $(FLOW_LIB)/scan_chains.py $(ECO2_PATCH)/registers.txt
	python3 $(FLOW_LIB)/eco_cones.py --old $(NETLIST) --new $(ECO2_NETLIST) --prefix eco2_ \
		--planned $(ECO2_PATCH)/registers.txt --tcl $@ --summary $(ECO2_DIR)/patch.json

$(ECO2_DIR)/stamps/map: $(BUILD)/final.odb $(ECO2_PATCH_FILE) FORCE
	$(if $(ECO2_PATCH_FILE),,$(error no patch.tcl or patch.json in $(ECO2_PATCH)))
	$(call content_stamp,$(ECO2_PATCH_FILE) $(BUILD)/final.def $(BUILD)/scan_chains.txt $(ECO2_SOURCES))
$(ECO2_DIR)/assign.tcl: $(ECO2_DIR)/stamps/map
	@mkdir -p $(ECO2_DIR)/logs
	$(ECO2_MAP) --patch $(ECO2_PATCH_FILE) --tcl $@.new --summary $(ECO2_DIR)/spares.json \
		--chains $(BUILD)/scan_chains.txt --chains-out $(ECO2_DIR)/scan_chains.txt
	mv $@.new $@

$(ECO2_DIR)/stamps/eco2: $(ECO2_DIR)/assign.tcl FORCE
	$(call content_stamp,$(ECO2_DIR)/assign.tcl $(BUILD)/final.def $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_BLOCK)/eco2.tcl $(FLOW_SOURCES))
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/stamps/eco2
	ECO2_START=$(BUILD)/final.odb ECO2_ASSIGN=$(ECO2_DIR)/assign.tcl ECO2_REACH_UM=$(ECO2_REACH_UM) FLOW_DIR=$(ECO2_DIR) \
		$(LAYOUT) -log $(ECO2_DIR)/logs/eco2.log $(FLOW_BLOCK)/eco2.tcl > /dev/null || (tail -20 $(ECO2_DIR)/logs/eco2.log; exit 1)
	@grep '^cells \|^spares used\|^gates released\|^nets rerouted\|^hold buffers\|^eco2 \|^eco2_before \|^final ' $(ECO2_DIR)/logs/eco2.log

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.odb $(FLOW_LIB)/gds.py
	$(PYTHON_EXE) $(FLOW_LIB)/gds.py $(KLAYOUT_TECH) $@ $(ECO2_DIR)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) -- $(CELL_GDS) \
		> $(ECO2_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO2_DIR)/logs/gds.log; exit 1)

# the pool cannot hold this patch: the mapping must stop (status 2) with every line of the expected file
eco2-overflow-test:
	@mkdir -p $(ECO2_DIR)/overflow
	@status=0; $(ECO2_MAP) --patch $(ECO2_OVERFLOW)/patch.tcl --tcl $(ECO2_DIR)/overflow/assign.tcl \
		--summary $(ECO2_DIR)/overflow/spares.json > $(ECO2_DIR)/overflow/map.log 2>&1 || status=$$?; \
	cat $(ECO2_DIR)/overflow/map.log; \
	if [ $$status -ne 2 ]; then echo "the mapping ended with status $$status on the overflow patch, not 2"; exit 1; fi; \
	while read -r line; do grep -qF "$$line" $(ECO2_DIR)/overflow/map.log || { echo "eco2 overflow: missing '$$line'"; exit 1; }; \
	done < $(ECO2_OVERFLOW)/expected
	@echo "the mapping stops on the overflow patch as expected"

# the chains of the ECO netlist, used spare flops stitched in
eco2-scan-shift: $(ECO2_DIR)/final.odb
	python3 checks/scan_shift_check.py $(ECO2_DIR)/final.v $(ECO2_DIR)/scan_chains.txt --work $(ECO2_DIR)/scan_shift \
		--simulator "$(SIMULATE)" --models $(CELL_MODELS) --sources $(SRAM_MODELS)

# the pool and the gates that the ECO released may drive no load
eco2-unloaded: $(ECO2_DIR)/final.odb
	python3 checks/unloaded_check.py $(ECO2_DIR)/final.def --lef $(LEFS) --listed spare_ --listed-masters $(SPARE_MASTERS) \
		--listed-file $(ECO2_DIR)/released.txt

# the patched copy's bench, unit tests and four-state simulation
.PHONY: bench-eco2 model-test-eco2 unit-eco2 xprop-eco2
BENCH_ECO2_CHECKS ?= lock,design,bench
bench-eco2: $(ECO2_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco2.toml --only $(BENCH_ECO2_CHECKS) --out $(ECO2_DIR)/bench -j $(THREADS)
model-test-eco2: $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && python3 -m unittest discover -s model/tests -t .
unit-eco2: $(ECO2_SRC)/design.json
	$(ECO2_SRC)/tests/unit/run.sh $(ECO2_DIR)/unit
xprop-eco2: $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))" XPROP_DIR=$(ECO2_DIR)/xprop xprop

# views, own checks and sign-off of the ECO's layout: the release's rules on the ECO's folder, whose layout
# make takes as built
ECO2_MAKE = $(MAKE) --no-print-directory ECO=1 BUILD=$(ECO2_DIR)
.PHONY: eco2-views eco2-view-check eco2-own-checks check-eco2-spare-pool-built signoff-run-eco2 signoff-eco2 \
	eco2-clock eco2-reports picture-eco2
$(ECO2_DIR)/slice_sites.txt: $(ECO2_DIR)/final.odb
	cp $(BUILD)/slice_sites.txt $@
eco2-views: $(ECO2_DIR)/final.gds
	$(ECO2_MAKE) views
eco2-view-check: eco2-views
	$(ECO2_MAKE) view-check check-abstract
eco2-own-checks: $(ECO2_DIR)/final.gds $(ECO2_DIR)/slice_sites.txt
	$(ECO2_MAKE) -k own-checks

# the pool check on the ECO's layout as built, which a planted fault changes without a rebuild
check-eco2-spare-pool-built:
	$(ECO2_MAKE) check-spare-pool-built

SIGNOFF_ECO2_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-run-eco2: eco2-views
	signoff run signoff/$(DESIGN)_eco2.toml --out $(ECO2_DIR)/signoff -j $(THREADS) $(SIGNOFF_ECO2_FLAGS)

# the clock, power and timing reports of the ECO's sign-off run
eco2-clock:
	$(ECO2_MAKE) check-clock clock-levels
eco2-reports:
	$(ECO2_MAKE) -k power-breakdown timing-classes

# the worst paths into the ECO's new and changed registers and into the flops after its chain hops, on its
# sign-off run's layout and parasitics: into D in mode func, into SI in mode shift
ECO2_RUN ?= $(ECO2_DIR)/signoff
.PHONY: eco2-paths
eco2-paths:
	@python3 $(FLOW_LIB)/eco_path_groups.py $(ECO2_DIR)/spares.json $(ECO2_PATCH_FILE) $(ECO2_DIR)/path_groups.txt
	@for mode_corner in func/SS func/FF shift/SS shift/FF; do \
		mode=$${mode_corner%/*}; corner=$${mode_corner#*/}; \
		libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(ECO2_RUN)/timing/$$mode_corner/sta.tcl | tr -d '"'); \
		REVIEW_ODB=$(ECO2_RUN)/layout/final.odb REVIEW_SPEF=$(ECO2_RUN)/parasitics/$$corner.spef REVIEW_LIBS="$$libs" \
		REVIEW_SDC=constraints/$(DESIGN)_$$mode.sdc REVIEW_MODE=$$mode REVIEW_CORNER=$$corner \
		REVIEW_GROUPS=$(ECO2_DIR)/path_groups.txt \
		openroad -no_splash -no_init -threads $(THREADS) -exit $(FLOW_LIB)/eco_paths.tcl > $(ECO2_DIR)/logs/paths.log 2>&1; \
		status=$$?; grep '^func\|^shift\|rror' $(ECO2_DIR)/logs/paths.log; [ $$status -eq 0 ] || exit 1; \
	done

# which windows of sign-off DRC runs (their drc folders) hold the ECO's touched wires and used spares; more
# draws come from signoff run signoff/$(DESIGN)_eco2.toml --only drc --seed N --out DIR
ECO2_DRC_RUNS ?= $(ECO2_RUN)/drc
.PHONY: eco2-drc-windows
eco2-drc-windows:
	$(PYTHON_EXE) $(FLOW_LIB)/drc_windows.py $(ECO2_DIR)/final.def --nets $(ECO2_DIR)/nets_rerouted.txt \
		--cells $(ECO2_DIR)/spares_used.txt --runs $(ECO2_DRC_RUNS)

# release 3.1's layout from committed files, the ECO on it, and the sign-off command on that configuration,
# with -k so that the own checks run even when the command fails
signoff-eco2:
	@$(MAKE) --no-print-directory -k signoff-run-eco2 eco2-own-checks own-checks-selftest eco2-view-check \
		check-masks check-masks-selftest eco2-clock check-clock-selftest eco2-reports model-test-eco2 unit-eco2 \
		xprop-eco2 eco2-overflow-test eco2-paths eco2-drc-windows

# the change's area of the ECO's layout, with the used spares marked
ECO2_PICTURE ?= runs/$(DESIGN)_eco2.png
picture-eco2: $(ECO2_DIR)/final.odb
	PICTURE_DEF=$(ECO2_DIR)/final.def PICTURE_PNG=$(ECO2_DIR)/final.png PICTURE_RESOLUTION=0.1 PICTURE_CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(FLOW_LIB)/picture.tcl > $(ECO2_DIR)/logs/picture.log 2>&1
	sed 's/^/added /' $(ECO2_DIR)/spares_used.txt > $(ECO2_DIR)/marks.txt
	python3 $(FLOW_LIB)/picture_marks.py $(ECO2_DIR)/final.def $(ECO2_DIR)/marks.txt \
		$$(identify -format '%w %h' $(ECO2_DIR)/final.png) 0.1 $(ECO2_DIR)/marks.mvg $(ECO2_DIR)/marks.crop
	convert $(ECO2_DIR)/final.png -fill black -colorize 30 -draw "$$(cat $(ECO2_DIR)/marks.mvg)" \
		-crop $$(cat $(ECO2_DIR)/marks.crop) +repage -colors 64 $(ECO2_PICTURE)

# masks of the ECO against the release's, of which only the signal metals and their vias may change
MASK_LAYERS := --layers $(PLATFORM_DIR)/KLayout/asap7.lyp $(KLAYOUT_TECH)
.PHONY: check-masks
check-masks: $(BUILD)/final.gds $(ECO2_DIR)/final.gds
	@mkdir -p $(ECO2_DIR)/reports
	@$(PYTHON_EXE) checks/mask_diff.py $(BUILD)/final.gds $(ECO2_DIR)/final.gds $(MASK_LAYERS) > $(ECO2_DIR)/reports/masks.rpt; \
	status=$$?; cat $(ECO2_DIR)/reports/masks.rpt; exit $$status
SELFTEST_COMMAND_masks = $(PYTHON_EXE) checks/mask_diff.py $(CASES)/masks/start.gds $(CASES)/masks/bad.gds $(MASK_LAYERS)
