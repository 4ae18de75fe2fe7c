# FILL_RTL_DIR and FILL_DIR may point at a modified copy of the design and its own build folder
FILL_RTL_DIR ?= rtl
FILL_DIR ?= build/unit/fill
FILL_SEED ?= 1
FILL_COMMON := $(FILL_RTL_DIR)/tnr_clock_gate.sv $(FILL_RTL_DIR)/tnr_sram_256x64.sv $(FILL_RTL_DIR)/tnr_sram_64x256.sv \
	tests/models/icg_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
FILL_BENCHES := tb_wcache tb_tags tb_fill tb_sched
FILL_RTL_tb_wcache := $(addprefix $(FILL_RTL_DIR)/,tnr_wcache.sv tnr_wcache_queue.sv)
FILL_RTL_tb_tags := $(FILL_RTL_DIR)/tnr_tags.sv
FILL_RTL_tb_fill := $(addprefix $(FILL_RTL_DIR)/,tnr_fetch.sv tnr_decoder.sv tnr_wcache.sv tnr_wcache_queue.sv)
FILL_RTL_tb_sched := $(addprefix $(FILL_RTL_DIR)/,tnr_sched.sv tnr_tags.sv tnr_fetch.sv tnr_decoder.sv \
	tnr_wcache.sv tnr_wcache_queue.sv)

.PHONY: unit-fill

define fill_bench
$(FILL_DIR)/$(1)/sim: tests/unit/fill/$(1).sv $(FILL_RTL_$(1)) $(FILL_COMMON) mk/fill.mk
	@mkdir -p $(FILL_DIR)/$(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(1) --Mdir $(FILL_DIR)/$(1) -o sim \
		$(FILL_RTL_$(1)) $(FILL_COMMON) tests/unit/fill/$(1).sv
endef

$(foreach b,$(FILL_BENCHES),$(eval $(call fill_bench,$(b))))

# every bench ends with its own count line, and a bench that ends without one counts as failed
unit-fill: $(foreach b,$(FILL_BENCHES),$(FILL_DIR)/$(b)/sim)
	@passed=0; failed=0; \
	for bench in $(FILL_BENCHES); do \
		$(FILL_DIR)/$$bench/sim +verilator+seed+$(FILL_SEED) > $(FILL_DIR)/$$bench.log 2>&1; code=$$?; \
		grep -E '^(FAIL|FIGURE|aligner latency)' $(FILL_DIR)/$$bench.log | head -n 20; \
		line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FILL_DIR)/$$bench.log | tail -n 1); \
		if [ -z "$$line" ]; then echo "$$bench: no result line (exit $$code)"; failed=$$((failed + 1)); continue; fi; \
		echo "$$bench: $$line"; \
		passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); \
		failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
		if [ $$code -ne 0 ] && [ $$(echo $$line | cut -d' ' -f3) -eq 0 ]; then echo "$$bench: exit $$code"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FILL_UNITS := tnr_wcache tnr_sched tnr_tags tnr_fetch
FILL_LINT_FILES := $(addprefix $(FILL_RTL_DIR)/,tnr_wcache.sv tnr_wcache_queue.sv tnr_sched.sv tnr_tags.sv tnr_fetch.sv tnr_clock_gate.sv \
	tnr_sram_256x64.sv tnr_sram_64x256.sv) tests/models/icg_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv

.PHONY: lint-fill

lint-fill:
	@for unit in $(FILL_UNITS); do \
		verilator --lint-only -Wall --top-module $$unit $(FILL_LINT_FILES) || exit 1; \
		yosys -q -p "read_slang $(FILL_LINT_FILES) --top $$unit; hierarchy -top $$unit; proc; opt; stat" > /dev/null || exit 1; \
		echo "$$unit: lint and read clean"; \
	done
