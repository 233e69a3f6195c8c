# metal-only ECO on the spare pool of the release's routed database, in a folder beside the release build.
# METAL_ECO_PATCH is a folder that holds either a functional change (patches of the sources and the registers
# that they add and change, registers.txt), from which the patch is synthesized, or a layout patch (patch.tcl
# or patch.json, or generate.py, which writes the patch from the start netlist).
METAL_ECO_PATCH ?= eco/trial
METAL_ECO_DIR ?= $(METAL_ECO_BUILD)
METAL_ECO_OVERFLOW := eco/overflow

# Largest distance from a gate's target to its spare. At SS an x1 pool cell drives about 6.5 kohm, so 40 um
# of wire (32 ohm/um, 0.173 fF/um, 6.9 fF) add 45 ps at its output and 4 ps of wire RC, about 6% of the period.
METAL_ECO_REACH_UM := 40

METAL_ECO_CHANGE = $(wildcard $(METAL_ECO_PATCH)/registers.txt)
METAL_ECO_COMMITTED = $(firstword $(wildcard $(METAL_ECO_PATCH)/patch.tcl $(METAL_ECO_PATCH)/patch.json))
METAL_ECO_GENERATED = $(METAL_ECO_DIR)/$(notdir $(METAL_ECO_PATCH))/patch.tcl
METAL_ECO_PATCH_FILE = $(if $(METAL_ECO_CHANGE),$(METAL_ECO_DIR)/patch.tcl,$(or $(METAL_ECO_COMMITTED),$(if \
	$(wildcard $(METAL_ECO_PATCH)/generate.py),$(METAL_ECO_GENERATED))))
METAL_ECO_MAP = python3 $(FLOW_LIB)/eco_spares.py --def $(BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	--reach $(METAL_ECO_REACH_UM)
METAL_ECO_SOURCES := $(FLOW_LIB)/eco_spares.py $(FLOW_LIB)/metal_eco.mk

.PHONY: metal-eco metal-eco-overflow-test metal-eco-scan-shift metal-eco-unloaded metal-eco-src metal-eco-synth \
	metal-eco-patch metal-eco-eco1-reach
metal-eco: $(METAL_ECO_DIR)/final.gds

# The sources of the ECO's sign-off: a copy of the release's, with a functional change's patches applied. The
# reference netlist is the patched RTL synthesized with the library limited to the pool's kinds, from which
# the cones of the new and changed registers come, or for a layout patch, which changes no function, the
# release's own synthesized netlist.
METAL_ECO_SRC := $(METAL_ECO_DIR)/src
METAL_ECO_SRC_PATCHES = $(if $(METAL_ECO_CHANGE),$(sort $(wildcard $(METAL_ECO_PATCH)/*.patch)))
METAL_ECO_COPIED := rtl tb model tests design.json
METAL_ECO_NETLIST := $(METAL_ECO_DIR)/synth/$(DESIGN).v
POOL_CELLS := $(SPARE_MASTERS) DFFHQNx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
metal-eco-src: $(METAL_ECO_SRC)/design.json
metal-eco-synth: $(METAL_ECO_NETLIST)
metal-eco-patch: $(METAL_ECO_PATCH_FILE)

$(METAL_ECO_DIR)/stamps/src: FORCE
	$(call content_stamp,$(METAL_ECO_SRC_PATCHES) eco/relocate.py $(shell find $(METAL_ECO_COPIED) -type f | sort))
$(METAL_ECO_SRC)/design.json: $(METAL_ECO_DIR)/stamps/src
	rm -rf $(METAL_ECO_SRC) && mkdir -p $(METAL_ECO_SRC)
	cp -r $(METAL_ECO_COPIED) $(METAL_ECO_SRC)/
	for patch in $(METAL_ECO_SRC_PATCHES); do patch -s -p1 -d $(METAL_ECO_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(METAL_ECO_SRC) > $(METAL_ECO_SRC)/design.relocated.json
	mv $(METAL_ECO_SRC)/design.relocated.json $@

ifeq ($(METAL_ECO_CHANGE),)
$(METAL_ECO_NETLIST): $(NETLIST)
	@mkdir -p $(@D)
	cp $< $@
else
$(METAL_ECO_DIR)/stamps/synth: $(METAL_ECO_SRC)/design.json FORCE
	$(call content_stamp,$(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES)) $(SDC_FUNC) tools/synth.tcl $(SETTINGS) $(FLOW_LIB)/metal_eco.mk)
$(METAL_ECO_NETLIST): $(METAL_ECO_DIR)/stamps/synth
	@mkdir -p $(METAL_ECO_DIR)/logs
	SYNTH_DIR=$(METAL_ECO_DIR)/synth SYNTH_ONLY_CELLS="$(POOL_CELLS)" RTL_FILES="$(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES))" \
		$(SYNTHESIZE) > $(METAL_ECO_DIR)/logs/synth.log 2>&1 || (tail -20 $(METAL_ECO_DIR)/logs/synth.log; exit 1)
endif

# the registers that the patch adds or changes must be the planned ones
$(METAL_ECO_DIR)/patch.tcl: $(METAL_ECO_NETLIST) $(NETLIST) $(FLOW_LIB)/eco_cones.py $(FLOW_LIB)/scan_chains.py $(METAL_ECO_PATCH)/registers.txt
	python3 $(FLOW_LIB)/eco_cones.py --old $(NETLIST) --new $(METAL_ECO_NETLIST) --prefix eco_ \
		--planned $(METAL_ECO_PATCH)/registers.txt --tcl $@ --summary $(METAL_ECO_DIR)/patch.json

# a layout patch written from the start netlist, since generated names differ from one layout to the next
$(METAL_ECO_GENERATED): $(BUILD)/final.odb $(METAL_ECO_PATCH)/generate.py
	python3 $(METAL_ECO_PATCH)/generate.py $(BUILD)/final.v $@

# the stage starts from the release's layout only; METAL_ECO_START_CHECK= takes another
METAL_ECO_START_CHECK ?= check-release-layout
$(METAL_ECO_DIR)/stamps/map: $(BUILD)/final.odb $(METAL_ECO_PATCH_FILE) FORCE | $(METAL_ECO_START_CHECK)
	$(if $(METAL_ECO_PATCH_FILE),,$(error no patch.tcl, patch.json or generate.py in $(METAL_ECO_PATCH)))
	$(call content_stamp,$(METAL_ECO_PATCH_FILE) $(BUILD)/final.def $(BUILD)/scan_chains.txt $(METAL_ECO_SOURCES))
$(METAL_ECO_DIR)/assign.tcl: $(METAL_ECO_DIR)/stamps/map
	@mkdir -p $(METAL_ECO_DIR)/logs
	$(METAL_ECO_MAP) --patch $(METAL_ECO_PATCH_FILE) --tcl $@.new --summary $(METAL_ECO_DIR)/spares.json \
		--chains $(BUILD)/scan_chains.txt --chains-out $(METAL_ECO_DIR)/scan_chains.txt
	mv $@.new $@

$(METAL_ECO_DIR)/stamps/stage: $(METAL_ECO_DIR)/assign.tcl FORCE
	$(call content_stamp,$(METAL_ECO_DIR)/assign.tcl $(BUILD)/final.def $(SDC_FUNC) $(SDC_SHIFT) $(STAGES)/metal_eco.tcl $(FLOW_SOURCES))
$(METAL_ECO_DIR)/final.odb: $(METAL_ECO_DIR)/stamps/stage
	METAL_ECO_START=$(BUILD)/final.odb METAL_ECO_ASSIGN=$(METAL_ECO_DIR)/assign.tcl METAL_ECO_REACH_UM=$(METAL_ECO_REACH_UM) \
		FLOW_DIR=$(METAL_ECO_DIR) $(LAYOUT) -log $(METAL_ECO_DIR)/logs/metal_eco.log $(STAGES)/metal_eco.tcl > /dev/null \
		|| (tail -20 $(METAL_ECO_DIR)/logs/metal_eco.log; exit 1)
	@grep '^cells \|^spares used\|^gates released\|^nets rerouted\|^hold buffers\|^metal_eco \|^metal_eco_before \|^final ' \
		$(METAL_ECO_DIR)/logs/metal_eco.log

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.odb $(FLOW_LIB)/gds.py
	$(PYTHON_EXE) $(FLOW_LIB)/gds.py $(KLAYOUT_TECH) $@ $(METAL_ECO_DIR)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) -- $(CELL_GDS) \
		> $(METAL_ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(METAL_ECO_DIR)/logs/gds.log; exit 1)

# The pool cannot hold this patch. The mapping must stop (status 2) at its first miss with every line of the
# expected file, and with --keep-going it must go past that miss and still end with status 2.
METAL_ECO_MISS := has no free spare within
metal-eco-overflow-test:
	@mkdir -p $(METAL_ECO_DIR)/overflow
	@status=0; $(METAL_ECO_MAP) --patch $(METAL_ECO_OVERFLOW)/patch.tcl --tcl $(METAL_ECO_DIR)/overflow/assign.tcl \
		--summary $(METAL_ECO_DIR)/overflow/spares.json > $(METAL_ECO_DIR)/overflow/map.log 2>&1 || status=$$?; \
	cat $(METAL_ECO_DIR)/overflow/map.log; \
	if [ $$status -ne 2 ]; then echo "the mapping ended with status $$status on the overflow patch, not 2"; exit 1; fi; \
	while read -r line; do grep -qF "$$line" $(METAL_ECO_DIR)/overflow/map.log || { echo "overflow: missing '$$line'"; exit 1; }; \
	done < $(METAL_ECO_OVERFLOW)/expected; \
	misses=$$(grep -cF "$(METAL_ECO_MISS)" $(METAL_ECO_DIR)/overflow/map.log); \
	if [ $$misses -ne 1 ]; then echo "the mapping went on past its first miss without --keep-going ($$misses misses)"; exit 1; fi
	@status=0; $(METAL_ECO_MAP) --patch $(METAL_ECO_OVERFLOW)/patch.tcl --tcl $(METAL_ECO_DIR)/overflow/assign.tcl \
		--summary $(METAL_ECO_DIR)/overflow/spares.json --keep-going > $(METAL_ECO_DIR)/overflow/keep_going.log 2>&1 || status=$$?; \
	grep -v "$(METAL_ECO_MISS)" $(METAL_ECO_DIR)/overflow/keep_going.log; \
	misses=$$(grep -cF "$(METAL_ECO_MISS)" $(METAL_ECO_DIR)/overflow/keep_going.log); \
	if [ $$status -ne 2 ] || [ $$misses -lt 2 ] || [ -e $(METAL_ECO_DIR)/overflow/assign.tcl ]; then \
		echo "with --keep-going the mapping ended with status $$status after $$misses misses"; exit 1; fi
	@printf 'set eco_gates {\n}\n' > $(METAL_ECO_DIR)/overflow/empty.tcl
	@status=0; $(METAL_ECO_MAP) --patch $(METAL_ECO_DIR)/overflow/empty.tcl --tcl $(METAL_ECO_DIR)/overflow/empty_assign.tcl \
		--summary $(METAL_ECO_DIR)/overflow/empty.json > $(METAL_ECO_DIR)/overflow/empty.log 2>&1 || status=$$?; \
	cat $(METAL_ECO_DIR)/overflow/empty.log; \
	if [ $$status -ne 2 ] || ! grep -q 'holds no gate' $(METAL_ECO_DIR)/overflow/empty.log; then \
		echo "the mapping took an empty patch (status $$status)"; exit 1; fi
	@echo "the mapping stops on the overflow patch as expected, goes on past its misses with --keep-going, and refuses an empty patch"

# ECO 1's corrected-bit count mapped onto the release layout's pool, without layout. eco_cones.py finds the
# added registers as the difference of two netlists: a copy of the RTL without the count, synthesized as the
# release is, and the sources on the pool's kinds, whose cones are the count's.
METAL_ECO_ECO1 := $(METAL_ECO_DIR)/eco1
METAL_ECO_ECO1_RTL = $(addprefix $(METAL_ECO_ECO1)/src/,$(RTL_FILES))
$(METAL_ECO_ECO1)/stamps/src: FORCE
	$(call content_stamp,eco/eco1/no_count.patch $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SETTINGS))
$(METAL_ECO_ECO1)/without/$(DESIGN).v: $(METAL_ECO_ECO1)/stamps/src
	rm -rf $(METAL_ECO_ECO1)/src && mkdir -p $(METAL_ECO_ECO1)/src $(METAL_ECO_ECO1)/logs
	cp -r rtl $(METAL_ECO_ECO1)/src/
	patch -s -p1 -d $(METAL_ECO_ECO1)/src < eco/eco1/no_count.patch
	SYNTH_DIR=$(METAL_ECO_ECO1)/without RTL_FILES="$(METAL_ECO_ECO1_RTL)" \
		$(SYNTHESIZE) > $(METAL_ECO_ECO1)/logs/without.log 2>&1 || (tail -20 $(METAL_ECO_ECO1)/logs/without.log; exit 1)
$(METAL_ECO_ECO1)/pool/$(DESIGN).v: $(METAL_ECO_ECO1)/stamps/src
	@mkdir -p $(METAL_ECO_ECO1)/logs
	SYNTH_DIR=$(METAL_ECO_ECO1)/pool SYNTH_ONLY_CELLS="$(POOL_CELLS)" \
		$(SYNTHESIZE) > $(METAL_ECO_ECO1)/logs/pool.log 2>&1 || (tail -20 $(METAL_ECO_ECO1)/logs/pool.log; exit 1)
$(METAL_ECO_ECO1)/patch.tcl: $(METAL_ECO_ECO1)/without/$(DESIGN).v $(METAL_ECO_ECO1)/pool/$(DESIGN).v \
		$(FLOW_LIB)/eco_cones.py eco/eco1/registers.txt
	python3 $(FLOW_LIB)/eco_cones.py --old $(METAL_ECO_ECO1)/without/$(DESIGN).v --new $(METAL_ECO_ECO1)/pool/$(DESIGN).v \
		--prefix eco_ --planned eco/eco1/registers.txt --tcl $@ --summary $(METAL_ECO_ECO1)/patch.json

# every gate and flop that has no spare within reach is listed, and the share that has one is given
metal-eco-eco1-reach: $(METAL_ECO_ECO1)/patch.tcl $(BUILD)/final.odb
	@status=0; $(METAL_ECO_MAP) --patch $< --tcl $(METAL_ECO_ECO1)/assign.tcl --summary $(METAL_ECO_ECO1)/spares.json \
		--keep-going > $(METAL_ECO_ECO1)/map.log 2>&1 || status=$$?; \
	cat $(METAL_ECO_ECO1)/map.log; [ $$status -eq 0 ] || [ $$status -eq 2 ]

# the chains of the ECO netlist, used spare flops stitched in
metal-eco-scan-shift: $(METAL_ECO_DIR)/final.odb
	python3 checks/scan_shift_check.py $(METAL_ECO_DIR)/final.v $(METAL_ECO_DIR)/scan_chains.txt --work $(METAL_ECO_DIR)/scan_shift \
		--simulator "$(SIMULATE)" --models $(CELL_MODELS) --sources $(SRAM_MODELS)

# the pool and the gates that the ECO released may drive no load
metal-eco-unloaded: $(METAL_ECO_DIR)/final.odb
	python3 checks/unloaded_check.py $(METAL_ECO_DIR)/final.def --lef $(LEFS) --listed spare_ --listed-masters $(SPARE_MASTERS) \
		--listed-file $(METAL_ECO_DIR)/released.txt

# the copy's bench, unit tests and four-state simulation
.PHONY: metal-eco-bench metal-eco-model-test metal-eco-unit metal-eco-xprop
METAL_ECO_BENCH_CHECKS ?= lock,design,bench
metal-eco-bench: $(METAL_ECO_SRC)/design.json
	signoff run signoff/$(LEVEL)_metal_eco.toml --only $(METAL_ECO_BENCH_CHECKS) --out $(METAL_ECO_DIR)/bench -j $(THREADS)
metal-eco-model-test: $(METAL_ECO_SRC)/design.json
	cd $(METAL_ECO_SRC) && python3 -m unittest discover -s model/tests -t .
metal-eco-unit: $(METAL_ECO_SRC)/design.json
	$(METAL_ECO_SRC)/tests/unit/run.sh $(METAL_ECO_DIR)/unit
metal-eco-xprop: $(METAL_ECO_SRC)/design.json
	@$(MAKE) --no-print-directory RTL_FILES="$(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES))" XPROP_DIR=$(METAL_ECO_DIR)/xprop xprop

# views, own checks and sign-off of the ECO's layout: the release's rules on the ECO's folder, whose layout
# make takes as built
METAL_ECO_MAKE = $(MAKE) --no-print-directory ECO=1 BUILD=$(METAL_ECO_DIR)
.PHONY: metal-eco-views metal-eco-view-check metal-eco-own-checks check-metal-eco-spare-pool-built signoff-run-metal-eco \
	signoff-metal-eco metal-eco-clock metal-eco-reports picture-metal-eco
$(METAL_ECO_DIR)/slice_sites.txt: $(METAL_ECO_DIR)/final.odb
	cp $(BUILD)/slice_sites.txt $@
metal-eco-views: $(METAL_ECO_DIR)/final.gds
	$(METAL_ECO_MAKE) views
metal-eco-view-check: metal-eco-views
	$(METAL_ECO_MAKE) view-check check-abstract
metal-eco-own-checks: $(METAL_ECO_DIR)/final.gds $(METAL_ECO_DIR)/slice_sites.txt
	$(METAL_ECO_MAKE) -k own-checks

# the pool check on the ECO's layout as built, which a planted fault changes without a rebuild
check-metal-eco-spare-pool-built:
	$(METAL_ECO_MAKE) check-spare-pool-built

SIGNOFF_METAL_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-run-metal-eco: metal-eco-views $(METAL_ECO_SRC)/design.json $(METAL_ECO_NETLIST)
	signoff run signoff/$(LEVEL)_metal_eco.toml --out $(METAL_ECO_DIR)/signoff -j $(THREADS) $(SIGNOFF_METAL_ECO_FLAGS)

# the clock, power and timing reports of the ECO's sign-off run
metal-eco-clock:
	$(METAL_ECO_MAKE) check-clock clock-levels
metal-eco-reports:
	$(METAL_ECO_MAKE) -k power-breakdown timing-classes

# the worst paths into the ECO's new and changed registers and into the flops after its chain hops, on its
# sign-off run's layout and parasitics: into D in mode func, into SI in mode shift
METAL_ECO_RUN ?= $(METAL_ECO_DIR)/signoff
.PHONY: metal-eco-paths
metal-eco-paths:
	@python3 $(FLOW_LIB)/eco_path_groups.py $(METAL_ECO_DIR)/spares.json $(METAL_ECO_PATCH_FILE) $(METAL_ECO_DIR)/path_groups.txt
	@for mode_corner in func/SS func/FF shift/SS shift/FF; do \
		mode=$${mode_corner%/*}; corner=$${mode_corner#*/}; \
		libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(METAL_ECO_RUN)/timing/$$mode_corner/sta.tcl | tr -d '"'); \
		REVIEW_ODB=$(METAL_ECO_RUN)/layout/final.odb REVIEW_SPEF=$(METAL_ECO_RUN)/parasitics/$$corner.spef REVIEW_LIBS="$$libs" \
		REVIEW_SDC=constraints/$(DESIGN)_$$mode.sdc REVIEW_MODE=$$mode REVIEW_CORNER=$$corner \
		REVIEW_GROUPS=$(METAL_ECO_DIR)/path_groups.txt \
		openroad -no_splash -no_init -threads $(THREADS) -exit $(FLOW_LIB)/eco_paths.tcl > $(METAL_ECO_DIR)/logs/paths.log 2>&1; \
		status=$$?; grep '^func\|^shift\|rror' $(METAL_ECO_DIR)/logs/paths.log; [ $$status -eq 0 ] || exit 1; \
	done

# which windows of sign-off DRC runs (their drc folders) hold the ECO's touched wires and used spares; more
# draws come from signoff run signoff/$(LEVEL)_metal_eco.toml --only drc --seed N --out DIR
METAL_ECO_DRC_RUNS ?= $(METAL_ECO_RUN)/drc
.PHONY: metal-eco-drc-windows
metal-eco-drc-windows:
	$(PYTHON_EXE) $(FLOW_LIB)/drc_windows.py $(METAL_ECO_DIR)/final.def --nets $(METAL_ECO_DIR)/nets_rerouted.txt \
		--cells $(METAL_ECO_DIR)/spares_used.txt --runs $(METAL_ECO_DRC_RUNS)

# the release's layout from committed files, the ECO on it, and the sign-off command on that configuration,
# with -k so that the own checks run even when the command fails
signoff-metal-eco:
	@$(MAKE) --no-print-directory -k signoff-run-metal-eco metal-eco-own-checks own-checks-selftest metal-eco-view-check \
		check-masks check-masks-selftest metal-eco-clock check-clock-selftest metal-eco-reports metal-eco-model-test \
		metal-eco-unit metal-eco-xprop metal-eco-overflow-test metal-eco-paths metal-eco-drc-windows

# the change's area of the ECO's layout, with the used spares marked
METAL_ECO_PICTURE ?= runs/$(LEVEL)_metal_eco.png
picture-metal-eco: $(METAL_ECO_DIR)/final.odb
	PICTURE_DEF=$(METAL_ECO_DIR)/final.def PICTURE_PNG=$(METAL_ECO_DIR)/final.png PICTURE_RESOLUTION=0.1 PICTURE_CELLS_ONLY=1 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_LIB)/picture.tcl > $(METAL_ECO_DIR)/logs/picture.log 2>&1
	sed 's/^/added /' $(METAL_ECO_DIR)/spares_used.txt > $(METAL_ECO_DIR)/marks.txt
	python3 $(FLOW_LIB)/picture_marks.py $(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/marks.txt \
		$$(identify -format '%w %h' $(METAL_ECO_DIR)/final.png) 0.1 $(METAL_ECO_DIR)/marks.mvg $(METAL_ECO_DIR)/marks.crop
	convert $(METAL_ECO_DIR)/final.png -fill black -colorize 30 -draw "$$(cat $(METAL_ECO_DIR)/marks.mvg)" \
		-crop $$(cat $(METAL_ECO_DIR)/marks.crop) +repage -colors 64 $(METAL_ECO_PICTURE)

# masks of the ECO against the release's, of which only the signal metals and their vias may change
MASK_LAYERS := --layers $(PLATFORM_DIR)/KLayout/asap7.lyp $(KLAYOUT_TECH)
.PHONY: check-masks
check-masks: $(BUILD)/final.gds $(METAL_ECO_DIR)/final.gds
	@mkdir -p $(METAL_ECO_DIR)/reports
	@$(PYTHON_EXE) checks/mask_diff.py $(BUILD)/final.gds $(METAL_ECO_DIR)/final.gds $(MASK_LAYERS) > $(METAL_ECO_DIR)/reports/masks.rpt; \
	status=$$?; cat $(METAL_ECO_DIR)/reports/masks.rpt; exit $$status
SELFTEST_COMMAND_masks = $(PYTHON_EXE) checks/mask_diff.py $(CASES)/masks/start.gds $(CASES)/masks/bad.gds $(MASK_LAYERS)
