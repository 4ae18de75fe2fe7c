# bench runs on copies of the RTL with one rule changed, each of which must fail

PAIR_BAD_BUILD := build/checks/pair_bad
PAIR_ONLY := +pair_share=100 +single_gap=8
SURVIVOR_BUILD := build/checks/survivors

.PHONY: check-pair-bad check-survivors

# Counterexample 2 of the fill protocol on a copy of tnr_fetch with the rule that the pipeline model rejected:
# axi_rready from the skid count alone, and decoder reads that always win the staging port. In the slow run's
# first pass every burst that is not played in an interleaved pair is followed by 8 cycles without rvalid. The
# run must hang on a lost beat, the same traffic without pairs must finish both passes, and the RTL as it is must
# pass with pairs.
check-pair-bad:
	@mkdir -p $(PAIR_BAD_BUILD)
	@sed -e "s/rready_q <= (3'(skid_count_d) + 3'(rready_q)) <= 3'd1;/rready_q <= skid_count_d <= 2'd1;/" \
		-e "s/assign write_first = (skid_count_q != 2'd0) \&\& read_won_q;/assign write_first = 1'b0;/" \
		rtl/tnr_fetch.sv > $(PAIR_BAD_BUILD)/tnr_fetch.sv
	@grep -q "rready_q <= skid_count_d <= 2'd1;" $(PAIR_BAD_BUILD)/tnr_fetch.sv \
		&& grep -q "assign write_first = 1'b0;" $(PAIR_BAD_BUILD)/tnr_fetch.sv \
		|| { echo "CHECK-PAIR-BAD FAIL: sed did not change both rules of tnr_fetch"; exit 1; }
	@failed=0; \
	rtl="$(subst rtl/tnr_fetch.sv,$(PAIR_BAD_BUILD)/tnr_fetch.sv,$(BENCH_RTL))"; \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(PAIR_BAD_BUILD)/bad BENCH_RTL="$$rtl" TEST=slow \
		BENCH_PLUSARGS="$(PAIR_ONLY)" > $(PAIR_BAD_BUILD)/pairs_changed.txt 2>&1 \
		&& { echo "CHECK-PAIR-BAD FAIL: the pairs passed on the changed rules"; failed=1; }; \
	cp $(PAIR_BAD_BUILD)/bad/logs/slow.log $(PAIR_BAD_BUILD)/pairs_changed.log; \
	echo "pairs on the changed rules: $$(grep -m 1 '^BENCH FAIL' $(PAIR_BAD_BUILD)/pairs_changed.log)"; \
	grep -q '^BENCH FAIL no progress' $(PAIR_BAD_BUILD)/pairs_changed.log \
		|| { echo "CHECK-PAIR-BAD FAIL: the pairs did not end on a hang"; failed=1; }; \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(PAIR_BAD_BUILD)/bad BENCH_RTL="$$rtl" TEST=slow \
		BENCH_PLUSARGS="+pair_share=0 +single_gap=8" > $(PAIR_BAD_BUILD)/singles_changed.txt 2>&1; \
	cp $(PAIR_BAD_BUILD)/bad/logs/slow.log $(PAIR_BAD_BUILD)/singles_changed.log; \
	echo "no pairs on the changed rules: $$(grep -c '^case churn' $(PAIR_BAD_BUILD)/singles_changed.log) passes, $$(grep -m 1 '^BENCH FAIL' $(PAIR_BAD_BUILD)/singles_changed.log)"; \
	grep -q '^BENCH FAIL no interleaved pair of bursts was played' $(PAIR_BAD_BUILD)/singles_changed.log \
		&& test $$(grep -c '^case churn' $(PAIR_BAD_BUILD)/singles_changed.log) -eq 2 \
		|| { echo "CHECK-PAIR-BAD FAIL: the traffic without pairs did not finish on the changed rules"; failed=1; }; \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(PAIR_BAD_BUILD)/rtl TEST=slow BENCH_PLUSARGS="$(PAIR_ONLY)" \
		> $(PAIR_BAD_BUILD)/pairs_rtl.txt 2>&1 || { echo "CHECK-PAIR-BAD FAIL: the pairs failed on the RTL"; failed=1; }; \
	echo "pairs on the RTL: $$(grep 'interleaved pairs' $(PAIR_BAD_BUILD)/rtl/logs/slow.log | head -n 1 | sed 's/.*; //'), $$(grep -v '^- ' $(PAIR_BAD_BUILD)/rtl/logs/slow.log | tail -n 1)"; \
	test $$failed -eq 0 && echo "CHECK-PAIR-BAD PASS: interleaved pairs lose a beat on the rejected rule and pass on the RTL"

# Each survivor of the recorded mutant draw, and each of the seed-2 draw that a case now catches, applied to a copy of
# the RTL, with the bench run that must fail on it. Mutant 15 takes the reset off the first stage of the idle
# synchronizer only, so that instance gets a module of its own. The synchronizer already loads stage_q from async_in
# out of reset, so its copy must hold that line twice. Each seed-2 mutant changes one way of one set of tnr_tags.
# Mutant 90 of the draw after the port stages takes the reset off the output valid flag while out_tready is high.
# The top-level bench holds out_tready low in reset, so the unit bench of tnr_out, which holds it high through a
# core reset with beats waiting, is the run that must fail.
check-survivors:
	@mkdir -p $(SURVIVOR_BUILD)/m0 $(SURVIVOR_BUILD)/m15 $(SURVIVOR_BUILD)/m29 $(SURVIVOR_BUILD)/m90 \
		$(SURVIVOR_BUILD)/seed2_m17 $(SURVIVOR_BUILD)/seed2_m19 $(SURVIVOR_BUILD)/seed2_m29 $(SURVIVOR_BUILD)/seed2_m92
	@sed "/if (rst || clear) begin/,/end else begin/s/out_of_step_q <= 1'b0;/out_of_step_q <= 1'b1;/" \
		rtl/tnr_cur_in.sv > $(SURVIVOR_BUILD)/m0/tnr_cur_in.sv
	@sed -e "s/^module tnr_sync /module tnr_sync_idle_mutant /" -e "s/stage_q <= '0;/stage_q <= async_in;/" \
		rtl/tnr_sync.sv > $(SURVIVOR_BUILD)/m15/tnr_sync_idle_mutant.sv
	@sed "s/^  tnr_sync u_sync_idle (/  tnr_sync_idle_mutant u_sync_idle (/" rtl/tnr_cfg_port.sv \
		> $(SURVIVOR_BUILD)/m15/tnr_cfg_port.sv
	@sed "s/half_q\[w\] <= half_q\[w\] | {/half_q[w] <= half_q[w] | ((s == 16 \&\& w == 3) ? 2'b10 : 2'b00) | {/" \
		rtl/tnr_tags.sv > $(SURVIVOR_BUILD)/m29/tnr_tags.sv
	@sed "s/if (pin_up \&\& !pin_down) begin/if (((s == 14 \&\& w == 2) ? !pin_up : pin_up) \&\& !pin_down) begin/" \
		rtl/tnr_tags.sv > $(SURVIVOR_BUILD)/seed2_m17/tnr_tags.sv
	@sed "s/pin_q\[w\] <= pin_q\[w\] - 3'd1;/pin_q[w] <= pin_q[w] - ((s == 29 \&\& w == 0) ? 3'd0 : 3'd1);/" \
		rtl/tnr_tags.sv > $(SURVIVOR_BUILD)/seed2_m19/tnr_tags.sv
	@sed "s/half_here\[h\]\[w\] = half_done\[2 \* (s \& 3) + h\] \&\&/half_here[h][w] = (half_done[2 * (s \& 3) + h] || (s == 13 \&\& h == 1 \&\& w == 3)) \&\&/" \
		rtl/tnr_tags.sv > $(SURVIVOR_BUILD)/seed2_m29/tnr_tags.sv
	@sed "s/assign tag_enable = \(.*\) \&\& (reply_way_q == 2'(w));/assign tag_enable = \1 \&\& !(s == 1 \&\& w == 3) \&\& (reply_way_q == 2'(w));/" \
		rtl/tnr_tags.sv > $(SURVIVOR_BUILD)/seed2_m92/tnr_tags.sv
	@sed "s/valid_q <= out_tready ? (!rst \&\& offer_valid)/valid_q <= out_tready ? offer_valid/" rtl/tnr_out.sv \
		> $(SURVIVOR_BUILD)/m90/tnr_out.sv
	@cp rtl/tnr_clock_gate.sv $(SURVIVOR_BUILD)/m90/
	@changed=1; \
	grep -q "out_of_step_q <= 1'b1;" $(SURVIVOR_BUILD)/m0/tnr_cur_in.sv || changed=0; \
	test $$(grep -c "stage_q <= async_in;" $(SURVIVOR_BUILD)/m15/tnr_sync_idle_mutant.sv) -eq 2 || changed=0; \
	grep -q "tnr_sync_idle_mutant u_sync_idle" $(SURVIVOR_BUILD)/m15/tnr_cfg_port.sv || changed=0; \
	grep -q "(s == 16 && w == 3)" $(SURVIVOR_BUILD)/m29/tnr_tags.sv || changed=0; \
	grep -q "(s == 14 && w == 2) ? !pin_up : pin_up" $(SURVIVOR_BUILD)/seed2_m17/tnr_tags.sv || changed=0; \
	grep -q "(s == 29 && w == 0) ? 3'd0 : 3'd1" $(SURVIVOR_BUILD)/seed2_m19/tnr_tags.sv || changed=0; \
	grep -q "|| (s == 13 && h == 1 && w == 3))" $(SURVIVOR_BUILD)/seed2_m29/tnr_tags.sv || changed=0; \
	grep -q "!(s == 1 && w == 3) && (reply_way_q" $(SURVIVOR_BUILD)/seed2_m92/tnr_tags.sv || changed=0; \
	grep -q "valid_q <= out_tready ? offer_valid :" $(SURVIVOR_BUILD)/m90/tnr_out.sv || changed=0; \
	test $$changed -eq 1 || { echo "CHECK-SURVIVORS FAIL: sed left a mutation out"; exit 1; }
	@failed=0; \
	for case in "m0|mutant 0|framing|rtl/tnr_cur_in.sv|$(SURVIVOR_BUILD)/m0/tnr_cur_in.sv" \
		"m15|mutant 15|reset_cfg|rtl/tnr_cfg_port.sv|$(SURVIVOR_BUILD)/m15/tnr_cfg_port.sv $(SURVIVOR_BUILD)/m15/tnr_sync_idle_mutant.sv" \
		"m29|mutant 29|slow|rtl/tnr_tags.sv|$(SURVIVOR_BUILD)/m29/tnr_tags.sv" \
		"seed2_m17|seed-2 mutant 17|reset_core|rtl/tnr_tags.sv|$(SURVIVOR_BUILD)/seed2_m17/tnr_tags.sv" \
		"seed2_m19|seed-2 mutant 19|reset_core|rtl/tnr_tags.sv|$(SURVIVOR_BUILD)/seed2_m19/tnr_tags.sv" \
		"seed2_m29|seed-2 mutant 29|slow|rtl/tnr_tags.sv|$(SURVIVOR_BUILD)/seed2_m29/tnr_tags.sv" \
		"seed2_m92|seed-2 mutant 92|scan_reset|rtl/tnr_tags.sv|$(SURVIVOR_BUILD)/seed2_m92/tnr_tags.sv"; do \
		IFS='|' read -r name label test file copy <<< "$$case"; \
		rtl=$$(echo " $(BENCH_RTL) " | sed "s# $$file # $$copy #"); \
		if $(MAKE) --no-print-directory bench BENCH_DIR=$(SURVIVOR_BUILD)/$$name/tb BENCH_RTL="$$rtl" TEST=$$test \
			> $(SURVIVOR_BUILD)/$$name.log 2>&1; then \
			echo "CHECK-SURVIVORS FAIL: $$label passed run $$test"; failed=1; \
		elif ! grep -q '^BENCH FAIL' $(SURVIVOR_BUILD)/$$name/tb/logs/$$test.log; then \
			echo "CHECK-SURVIVORS FAIL: run $$test of $$label ended without a bench verdict"; failed=1; \
		else \
			echo "$$label, run $$test: $$(grep -m 1 '^BENCH FAIL' $(SURVIVOR_BUILD)/$$name/tb/logs/$$test.log)"; \
		fi; \
	done; \
	if $(MAKE) --no-print-directory unit-back BACK_TESTS=out BACK_RTL=$(SURVIVOR_BUILD)/m90 \
		BACK_BUILD=$(SURVIVOR_BUILD)/m90/unit > $(SURVIVOR_BUILD)/m90.log 2>&1; then \
		echo "CHECK-SURVIVORS FAIL: mutant 90 passed the unit bench of tnr_out"; failed=1; \
	elif ! grep -q '^out: .*out_tvalid high in reset' $(SURVIVOR_BUILD)/m90/unit/out/run.log; then \
		echo "CHECK-SURVIVORS FAIL: the unit bench of tnr_out failed mutant 90 for another reason"; failed=1; \
	else \
		echo "mutant 90, unit bench of tnr_out: $$(grep -m 1 '^out: ' $(SURVIVOR_BUILD)/m90/unit/out/run.log)"; \
	fi; \
	test $$failed -eq 0 && echo "CHECK-SURVIVORS PASS: each survivor fails its run"

# The pin count mutant (bit 2 of a decrement stuck at 0, mutant 110 of the draw before 1b4c4a4 and 111 of the
# current one) changes nothing while every pin count stays at 4 or less. Every bench run is made on the RTL with tnr_pin_bound bound into tnr_tags, which fails
# on a count above 4, and it must fail on a copy of tnr_sched that unpins the ways of the next block in the ring,
# where an unpin of a zero count wraps to 7.
PIN_BOUND_BUILD := build/checks/pin_bound
PIN_BOUND_MODELS = $(BENCH_MODELS) tests/bounds/tnr_pin_bound.sv

.PHONY: check-pin-bound

check-pin-bound:
	@mkdir -p $(PIN_BOUND_BUILD)/bad
	@sed "s/unpin_ways_q <= entry_set_ways\[head_q\];/unpin_ways_q <= entry_set_ways[head_q + 2'd1];/" \
		rtl/tnr_sched.sv > $(PIN_BOUND_BUILD)/bad/tnr_sched.sv
	@grep -q "unpin_ways_q <= entry_set_ways\[head_q + 2'd1\];" $(PIN_BOUND_BUILD)/bad/tnr_sched.sv \
		|| { echo "CHECK-PIN-BOUND FAIL: sed did not change the unpinned ways of tnr_sched"; exit 1; }
	@failed=0; \
	for test in $(BENCH_TESTS); do \
		$(MAKE) --no-print-directory bench BENCH_DIR=$(PIN_BOUND_BUILD)/rtl TEST=$$test \
			BENCH_MODELS="$(PIN_BOUND_MODELS)" > $(PIN_BOUND_BUILD)/$$test.txt 2>&1 \
			|| { echo "CHECK-PIN-BOUND FAIL: run $$test failed with the bound in place"; failed=1; }; \
		highest=$$(grep -m 1 '^- pin bound: highest pin count' $(PIN_BOUND_BUILD)/rtl/logs/$$test.log | sed 's/.* //'); \
		test -n "$$highest" || { echo "CHECK-PIN-BOUND FAIL: run $$test printed no highest pin count"; failed=1; }; \
		echo "run $$test: highest pin count $$highest"; \
	done; \
	rtl=$$(echo " $(BENCH_RTL) " | sed "s# rtl/tnr_sched.sv # $(PIN_BOUND_BUILD)/bad/tnr_sched.sv #"); \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(PIN_BOUND_BUILD)/bad/tb BENCH_RTL="$$rtl" TEST=workload \
		BENCH_MODELS="$(PIN_BOUND_MODELS)" > $(PIN_BOUND_BUILD)/bad.txt 2>&1 \
		&& { echo "CHECK-PIN-BOUND FAIL: run workload passed on the copy that unpins the next block's ways"; failed=1; }; \
	bad=$$(grep -m 1 'PIN BOUND FAIL' $(PIN_BOUND_BUILD)/bad/tb/logs/workload.log | sed 's/.*PIN BOUND FAIL/PIN BOUND FAIL/'); \
	test -n "$$bad" || { echo "CHECK-PIN-BOUND FAIL: the copy that unpins the next block's ways kept the bound"; failed=1; }; \
	echo "copy that unpins the next block's ways, run workload: $$bad"; \
	test $$failed -eq 0 && echo "CHECK-PIN-BOUND PASS: no pin count above 4 in any run, and the bound fails on the bad copy"
