# four-state simulation: no control output is unknown once the reset has acted

XPROP_DIR := $(BUILD)/xprop
XPROP_SOURCES = $(RTL_FILES) tb/sram/fakeram_256x128.sv tb/sram/fakeram_256x64.sv tests/unit/ICGx1_ASAP7_75t_R.sv tests/xprop/xprop_tb.sv

.PHONY: xprop xprop-selftest

xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_SOURCES) > $(XPROP_DIR)/files.f
	$(SIMULATE) -f $(XPROP_DIR)/files.f --top xprop_tb > $(XPROP_DIR)/xprop.log 2>&1 || { tail -5 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep '^XPROP PASS' $(XPROP_DIR)/xprop.log

# the same simulation must fail on a copy of the RTL whose dec_status has no reset and
# takes the FIFO head unqualified, so that it holds an unknown word in reset
xprop-selftest:
	@mkdir -p $(XPROP_DIR)/bad
	@sed -e '/dec_status <= 1.b0;/d' -e 's/dec_status <= pop & head/dec_status <= head/' rtl/cf_output_stream.sv > $(XPROP_DIR)/bad/cf_output_stream.sv
	@cmp -s rtl/cf_output_stream.sv $(XPROP_DIR)/bad/cf_output_stream.sv && { echo "the bad copy equals the RTL"; exit 1; } || true
	@printf '%s\n' $(subst rtl/cf_output_stream.sv,$(XPROP_DIR)/bad/cf_output_stream.sv,$(XPROP_SOURCES)) > $(XPROP_DIR)/bad/files.f
	@if $(SIMULATE) -f $(XPROP_DIR)/bad/files.f --top xprop_tb > $(XPROP_DIR)/bad/xprop.log 2>&1; then \
		echo "the four-state simulation passed an output without reset"; exit 1; fi
	@grep -q '^XPROP FAIL: control output unknown' $(XPROP_DIR)/bad/xprop.log
	@echo "four-state simulation rejects dec_status without reset, as expected"
