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

# the same benches, each on its own unit as Yosys reads it, so that a construct the two tools read differently
# shows up before synthesis
FILL_READ_UNIT_tb_wcache := tnr_wcache
FILL_READ_UNIT_tb_tags := tnr_tags
FILL_READ_UNIT_tb_fill := tnr_fetch
FILL_READ_UNIT_tb_sched := tnr_sched
FILL_READ_KEEP_tb_wcache :=
FILL_READ_KEEP_tb_tags :=
FILL_READ_KEEP_tb_fill := $(addprefix $(FILL_RTL_DIR)/,tnr_decoder.sv tnr_wcache.sv tnr_wcache_queue.sv)
FILL_READ_KEEP_tb_sched := $(addprefix $(FILL_RTL_DIR)/,tnr_tags.sv tnr_fetch.sv tnr_decoder.sv tnr_wcache.sv \
	tnr_wcache_queue.sv)

.PHONY: unit-fill-read

define fill_read_bench
$(FILL_DIR)/read/$(1)/sim: tests/unit/fill/$(1).sv $(FILL_RTL_$(1)) $(FILL_COMMON) mk/fill.mk
	@mkdir -p $(FILL_DIR)/read/$(1)
	yosys -q -p "read_slang $(FILL_RTL_$(1)) $(FILL_COMMON) --top $(FILL_READ_UNIT_$(1)); \
		hierarchy -top $(FILL_READ_UNIT_$(1)); proc; opt_clean; bwmuxmap; demuxmap; opt_clean; \
		write_verilog -noattr $(FILL_DIR)/read/$(1)/unit.v"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(1) --Mdir $(FILL_DIR)/read/$(1) \
		-o sim $(FILL_DIR)/read/$(1)/unit.v $(FILL_READ_KEEP_$(1)) $(FILL_COMMON) tests/unit/fill/$(1).sv
endef

$(foreach b,$(FILL_BENCHES),$(eval $(call fill_read_bench,$(b))))

unit-fill-read: $(foreach b,$(FILL_BENCHES),$(FILL_DIR)/read/$(b)/sim)
	@failed=0; \
	for bench in $(FILL_BENCHES); do \
		$(FILL_DIR)/read/$$bench/sim +verilator+seed+$(FILL_SEED) > $(FILL_DIR)/read/$$bench.log 2>&1; code=$$?; \
		line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FILL_DIR)/read/$$bench.log | tail -n 1); \
		echo "$$bench as read: $${line:-no result line (exit $$code)}"; \
		case "$$line" in *" 0 failed") test $$code -eq 0 || failed=1 ;; *) failed=1 ;; esac; \
	done; \
	test $$failed -eq 0
