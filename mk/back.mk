# unit benches of the current input, lanes, register port and output

BACK_RTL ?= rtl
BACK_BUILD ?= build/unit/back
BACK_TESTS ?= lane regs cur_in out

back_files_lane := tnr_lane.sv tnr_clock_gate.sv
back_files_regs := tnr_regs.sv tnr_cfg_port.sv tnr_sync.sv tnr_reset_sync.sv tnr_clock_gate.sv
back_files_cur_in := tnr_cur_in.sv tnr_sram_64x256.sv tnr_clock_gate.sv
back_files_out := tnr_out.sv tnr_clock_gate.sv

.PHONY: unit-back

unit-back:
	@passed=0; failed=0; \
	for test in $(BACK_TESTS); do \
	  case $$test in \
	    lane) files="$(back_files_lane)" ;; \
	    regs) files="$(back_files_regs)" ;; \
	    cur_in) files="$(back_files_cur_in)" ;; \
	    out) files="$(back_files_out)" ;; \
	    *) files="" ;; \
	  esac; \
	  dir=$(BACK_BUILD)/$$test; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sources="tests/unit/back/$${test}_tb.sv tests/models/icg_model.sv tb/models/fakeram7_64x256.sv"; \
	  for file in $$files; do sources="$$sources $(BACK_RTL)/$$file"; done; \
	  if verilator --binary --timing -j 4 -Wno-fatal --top-module $${test}_tb -Mdir $$dir/obj \
	       $$sources > $$dir/build.log 2>&1 \
	     && timeout 120 $$dir/obj/V$${test}_tb > $$dir/run.log 2>&1 \
	     && grep -q '^TEST PASS' $$dir/run.log; then \
	    echo "$$test: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$test: FAIL (see $$dir)"; grep -h -m 5 "^$${test}:\|%Error" $$dir/build.log $$dir/run.log 2>/dev/null; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
