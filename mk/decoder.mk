DECODER_BUILD := build/unit/decoder
DECODER_RTL ?= rtl/tnr_decoder.sv
DECODER_SEED ?= 1
DECODER_SOURCES = tests/models/icg_model.sv rtl/tnr_clock_gate.sv $(DECODER_RTL) tests/unit/decoder/tnr_decoder_tb.sv
DECODER_LIBS = AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120

.PHONY: unit-decoder lint-decoder timing-decoder

unit-decoder:
	mkdir -p $(DECODER_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tnr_decoder_tb \
	  -Mdir $(DECODER_BUILD)/obj -o tnr_decoder_tb $(DECODER_SOURCES)
	$(DECODER_BUILD)/obj/tnr_decoder_tb +verilator+seed+$(DECODER_SEED)

lint-decoder:
	verilator --lint-only -Wall --top-module tnr_decoder rtl/tnr_decoder.sv rtl/tnr_clock_gate.sv tests/models/icg_model.sv
	yosys -q -p "read_slang rtl/tnr_decoder.sv rtl/tnr_clock_gate.sv tests/models/icg_model.sv --top tnr_decoder; hierarchy -top tnr_decoder; proc; opt; stat"

# quick loop check on the LVT SS libraries, without placement or wires
timing-decoder:
	mkdir -p $(DECODER_BUILD)/lib
	for name in $(DECODER_LIBS); do \
	  gunzip -c $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$$name.lib.gz > $(DECODER_BUILD)/lib/asap7sc7p5t_$$name.lib; \
	done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(DECODER_BUILD)/lib/
	yosys -q -l $(DECODER_BUILD)/synth.log -c tests/unit/decoder/synth.tcl
	openroad -no_init -exit tests/unit/decoder/loop.tcl | tee $(DECODER_BUILD)/loop.log
