Mutants of the RTL
==================

The sign-off's mutants check draws 30 mutants over all modules, of which 26 must be caught, and 20 more in control
logic, of which 14 must be caught. A mutant is caught when a bench run fails or hangs on it. Every draw below is the
default one (seed 1), as CI runs it, unless a seed is named.

Default draw (seed 1)
---------------------

``signoff run signoff/tnr.toml --only mutants --out build/so_mutants -j 3`` at commit 57d7ae6, on the RTL of
1b4c4a4 and the bench of 12 runs with the cases added in 8bc57f9, passed in 316 s.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - replaced
     - verdict
   * - all
     - 30 of 30
     - 4 and 9, set aside by the check's own rule without proof and drawn again
     - pass
   * - control
     - 18 of 20
     - 94 and 110, proved equivalent by the check
     - pass

The draw was run again with the ``second`` and ``ways`` cases of c3ecea3, by ``signoff run signoff/tnr.toml --only
coverage,mutants -j 3 --out build/signoff/mutants_seed_1`` at commit d960090. Coverage passed in 53 s (1,322 of
1,322 lines and 505 of 505 branches) and mutants in 305 s, with the same 50 mutants and the same result: 30 of 30
and 18 of 20, 4 and 9 set aside, 94 and 110 proved equivalent, 98 and 111 surviving.

Mutants 0 (the reset value of ``u_cur_in.out_of_step_q`` inverted) and 15 (``u_cfg_port.u_sync_idle`` first stage
without reset) are the survivors of the draw before 1b4c4a4 that ``make check-survivors`` applies. They now fail the
runs ``framing`` and ``reset_cfg``. Two mutants survive, and neither can change an output under legal inputs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 98
     - ``rtl/tnr_fetch.sv`` line 228: the condition of ``if (slot_enable)`` stuck at 1 in the logic of
       ``u_fetch.g_slot[1].way_q``
     - equivalent in functional operation
   * - 111
     - ``rtl/tnr_tags.sv`` line 259: bit 2 of ``pin_q[w] - 3'd1`` stuck at 0 in the logic of
       ``u_tags.g_set[25].pin_q``, the mutation that was mutant 110 of the draw before 1b4c4a4
     - equivalent, since no pin count exceeds 4

Slot table hold (mutant 98)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The set and way registers of each staging slot in ``tnr_fetch`` are clocked through a gate whose enable is
``slot_enable``, so the ``if (slot_enable)`` under the gate only acts while the gate is open for another reason. The
gate is forced open while ``core_rst`` is asserted, and opened by ``scan_en``, which is held low in functional
operation as the gates' test enable. The mutant therefore differs from the RTL only in that ``way_q`` of slot 1
loads ``fill_way`` in every reset cycle.

A value loaded in reset is never used. Reset leaves every staging slot idle in ``tnr_tags``, and ``way_q`` of slot 1
is read for a decoder only on the hand-off of a burst on ARID 1, which ``tnr_fetch`` issues after the fill of slot 1
has written ``way_q`` in both designs. The decoders' tile registers and the pipeline registers behind them are
also open in reset and may take the value, but each is loaded again from the next hand-off before a valid flag
marks it. The interface
specification (section Resets) has the AXI partner share ``core_rst_n``, so no response from before a reset arrives
after it. An output could differ only with a read response on an ID that has no burst outstanding, or with
``scan_en`` high in functional operation. Neither is a legal input, so no bench run can catch the mutant. The check
judges it with every input free, so it stays a survivor there.

Pin count decrement (mutant 111)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A way's pin count in ``tnr_tags`` rises by one on each lookup reply for the way, falls by one when the unpin of a
retiring block names it, and stays when both come in one cycle. Bit 2 of ``pin_q - 1`` is 1 only for a count of 0,
5, 6 or 7, so the mutant changes a decrement only from one of those counts. Neither an unpin of a zero count nor a
count above 4 can occur:

- A block's footprint has at most four consecutive tile columns and four consecutive tile rows, so its lookups
  fall in different sets and it pins one way of a set at most once. Its ring entry records the set and way of every
  reply, and its unpin names exactly those ways.
- The ring holds at most four blocks. The unpin of a retiring block reaches the tags in the cycle after the
  retirement, before the first lookup of a block admitted in its place, so at most four blocks hold pins at any time.
- Counts are cleared only by ``core_rst`` and ``pass_start``, which also empty the ring and cancel a pending unpin.
  An abort empties the ring without unpins, and no block is admitted again before the pass ends.

``make check-pin-bound`` supports the argument by simulation, which is not a proof. It makes every bench run with a
checker bound into ``tnr_tags`` that fails on a pin count above 4. At commit a8fe607 every run passed, with a highest
count of 3 (2 in ``edges``, ``tiles`` and ``reset_cfg``, 0 in ``regs``). A copy of ``tnr_sched`` that unpins the
ways of the next block in the ring fails it in ``workload`` (set 14, way 0 wraps to 7). No run then reached a count
of 4, which needs four blocks in flight that share a tile. At commit 7cab307, with the ``second`` case of c3ecea3, in
which eight blocks share tile (5, 3), the check passed again, and the runs that play ``second`` (``framing``,
``reset_core`` and ``scan_reset``) reach a count of 4. The bad copy still fails ``workload`` with set 14, way 0 at 7.

Draw on the RTL with the port stages
------------------------------------

The port stages of 353636c, made for the 1.1 GHz grade (run record "Release 1.2, first attempt at 909 ps"), move
the default draw. CI's function sign-off on a clean clone of 65bf336, with the cases of c3ecea3, passed: 29 of 30
over all modules (one more proved equivalent by the check and one set aside by its rule) and 17 of 20 in control
logic (two more proved equivalent). Lines and branches are covered in full. Four mutants survive.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - handling
   * - 31 (all)
     - ``rtl/tnr_tags.sv`` line 254: ``u_tags.g_set[16].half_q[3]`` stuck at 1, the mutation of mutant 29 of the
       draw before 1b4c4a4
     - open. ``make check-survivors`` applies the same change to a copy of the RTL and run ``slow`` fails on it,
       yet the check's own simulation of the mutant passes every run. The cause was not found
   * - 90 (control)
     - ``rtl/tnr_out.sv`` line 138: the reset term of the output valid flag stuck at 0 while ``out_tready`` is high
     - a miss for the check. The testbench holds ``out_tready`` low in reset, so no case can reach it. The unit
       testbench of ``tnr_out`` holds it high through a core reset with beats waiting and fails on it, which
       ``make check-survivors`` requires, but the check does not count unit testbenches
   * - 99 (control)
     - mutant 98 of the draw below, renumbered
     - argued equivalent under legal inputs (section Slot table hold)
   * - 111 (control)
     - as mutant 111 below
     - argued equivalent under legal inputs (section Pin count decrement)

The draw of seed 2 was not run on this RTL.

The pass-end repair of 45ad1ff adds a flop to ``tnr_regs`` and moves the default draw again. The function sign-off
of a CI run on a clean clone of 3e68e40 (the RTL of 45ad1ff; ``signoff run signoff/tnr.toml -j 2 --only
lock,design,bench,coverage,mutants`` in ``make ci`` on four cores) passed in 495 s: 29 of 30 over all modules (one set aside by the check's rule) and 17 of 20 in control logic (two more proved
equivalent by the check). Lines and branches are covered in full. Four mutants survive, and mutant 31 of the draw
above is no longer drawn.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - handling
   * - 4 (all)
     - ``rtl/tnr_tags.sv`` line 222: the ``|half_here`` term of ``u_tags.g_set[10].set_enable`` stuck at 1, so
       the set's clock gate is open in every cycle
     - argued equivalent (section Set gate open)
   * - 90 (control)
     - as mutant 90 above
     - a miss for the check, as above
   * - 99 (control)
     - as mutant 99 above (line 254 since the comment of 45ad1ff)
     - argued equivalent under legal inputs (section Slot table hold)
   * - 111 (control)
     - as mutant 111 below
     - argued equivalent under legal inputs (section Pin count decrement)

Set gate open (mutant 4)
~~~~~~~~~~~~~~~~~~~~~~~~

The registers of a tag set behind ``set_clk`` are ``valid_q``, ``half_q``, ``pin_q`` and ``lru_q``. In a cycle in
which the RTL's gate is closed, ``pass_start``, ``lookup_here``, ``unpin_here`` and every ``half_here`` bit are low.
``fill_here`` is then low too, since ``fill_valid_q`` is set only with ``reply_valid_q`` (both from ``do_fill``, both
cleared together), so ``fill_here`` implies ``lookup_here``. Each register's next value in such a cycle is its own:
``lru_q`` loads only on ``lookup_here``, ``pin_q`` moves only on a pin up or down, which need ``lookup_here`` or
``unpin_here``, ``half_q`` ORs in zero, and ``valid_q`` sets only on ``fill_here``. The mutant opens the gate in
those cycles and loads the same values, so no register differs. This is an argument from reading the RTL, not a
proof.

Second draw (seed 2)
--------------------

``signoff run signoff/tnr.toml --only mutants --seed 2 -j 3 --out build/signoff/mutants_seed_2`` at commit aa63bb7,
on the RTL of release 1.1, passed in 285 s. The same command at commit d960090, on the same RTL with the cases of
c3ecea3, passed in 206 s and drew the same 50 mutants. Neither run proved a mutant equivalent or set one aside.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - aa63bb7
     - d960090
   * - all
     - 26 of 30
     - 26 of 30
     - 29 of 30
   * - control
     - 14 of 20
     - 17 of 20
     - 18 of 20

The seven survivors at aa63bb7 are answered as follows. Four of them are caught by the cases of c3ecea3, one is
argued equivalent under legal inputs, and two are misses that only a change of the testbench can catch.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 12
     - ``rtl/tnr_clock_gate.sv`` line 12: ``force_open`` inverted in ``enable | force_open`` of
       ``u_tags.g_set[25].u_gate_set``, so set 25's gate is open in every cycle out of reset and, in reset, only
       when the set has an event
     - argued equivalent under legal inputs; still a survivor at d960090
   * - 17
     - ``rtl/tnr_tags.sv`` line 256: ``pin_up`` inverted in ``pin_up && !pin_down`` for way 2 of set 14, so the
       way's pin count rises on every edge of the set's gated clock that carries no event of the way, and holds on
       the way's own lookups
     - case ``second``; caught by ``reset_core`` at output beat 1,627 (``framing`` and ``scan_reset`` fail at the
       same beat)
   * - 19
     - ``rtl/tnr_tags.sv`` line 259: ``pin_q[w] - 3'd1`` becomes ``pin_q[w] - 3'd0`` for way 0 of set 29, so an
       unpin never lowers the way's count
     - case ``second``; caught by ``reset_core`` at output beat 1,051 (``framing`` and ``scan_reset`` as well)
   * - 29
     - ``rtl/tnr_tags.sv`` line 216: ``half_done[3]`` stuck at 1 in ``half_here`` of set 13, right half, way 3, so
       that half counts as written whenever the head of bank 3's write queue holds an address of set 13, way 3,
       whether or not a row 7 word is written
     - case ``ways``; caught by ``slow`` at output beat 511 of its third pass
   * - 92
     - ``rtl/tnr_tags.sv`` line 271: ``reply_way_q == 2'(w)`` stuck at 0 in ``tag_enable`` of set 1, way 3, so the
       way's tag is not written at a fill and keeps the value it loaded in reset
     - case ``second``; caught by ``scan_reset`` at output beat 313 of its last pass
   * - 104
     - ``rtl/tnr_regs.sv`` line 348: the drain wait after an abort loads 11 instead of 15
     - miss
   * - 107
     - ``rtl/tnr_fetch.sv`` line 440: ``offer_bypass`` stuck at 0 in ``tile_valid`` of decoder 0
     - miss

Tag sets reached by the new cases (mutants 17, 19, 29 and 92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases are described in the test case document (Test cases, section Cases). The ``second`` case now has 32 blocks
whose footprints of 3 x 3 tiles each reach at most one of tag sets 1, 29 and 14, and the ``ways`` case has a second
block row. Each mutant was run on the check's mutated netlist from a start of all ones, as the check runs it, and
from one of zeros, and failed at the same output beat as the copy of the RTL that ``make check-survivors`` builds.

In set 29, tile (5, 3) is pinned in way 0 by blocks 5 to 10, 14 and 16. With mutant 19 the way's count only rises,
and the eighth pin takes it from 7 to 0. Block 18 then looks up (13, 3) while blocks 15, 16 and 17 hold ways 1, 0
and 2, and the LRU tree points to ways 0 and 1, because way 2 was used last. The RTL replaces way 3, the only
unpinned way. The mutant takes way 0 for free and overwrites (5, 3) under block 16, whose output is the first to
differ.

In set 14, block 27 looks up (14, 13) while blocks 24, 25 and 26 hold ways 3, 2 and 0. The tree points to ways 2
and 3, which are pinned, so the RTL replaces way 1. With mutant 17 the count of way 2 depends on how many edges the
set's gate has given since the pass started, counting lookups and unpins of the other ways and the row 7 writes of
every fill. The second use of (6, 5), by block 23, was chosen in simulation. With it the run fails at block 25, the
block that holds way 2, so the mutant found that way free at block 27's lookup. Of the six choices of extra blocks
on (6, 5) and (14, 9) that were tried, this is the only one that failed, so this kill depends on the exact number of
events of set 14 before block 27.

The tag registers have no reset, and their gates are forced open in reset, so each one loads the tag in the fill
registers, which at idle is the tag of the last block's first footprint tile. In ``second`` that tile is (2, 8),
whose tag is also the tag of (1, 8). The ``scan_reset`` run plays ``second``, resets the core and plays it again. In
the second pass set 1 fills ways 0 to 3 with (1, 8), (1, 0), (1, 4) and (9, 0), and block 4 looks up (1, 8) again.
With mutant 92 way 3 still holds the tag of (1, 8), both way 0 and way 3 match, the hit encoding gives way 3, and
block 4 is filtered against the samples of (9, 0). The other plays of ``second`` follow a reset during another
pass or an abort, and they pass, since the stale tag there matches no lookup.

The second block row of ``ways`` makes (13, 5) the fourth tile of set 13, so it takes way 3, and the last block
reads it in full. In the third pass of ``slow`` the beat after the start of its last group comes 300 cycles late, so
the left half of row 7 is written long before the right half. With mutant 29 the right half counts as written as soon
as the tile's earlier right-half rows pass the head of bank 3's queue, way 3 turns ready on the left half of row 7
alone, and block 7 reads the old contents of the right half of row 7 (beat 511 is its last beat).

Set gate open out of reset (mutant 12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is an argument of equivalence under legal inputs, not a proof. The mutant opens set 25's gate in tnr_tags in
every cycle out of reset and, in reset, only when the set has an event.

Out of reset the extra edges change nothing, as with the set gates of the seed-1 draw at commit 88e6ad6. Every update
of the set's registers is conditioned on its own event: ``lru_q`` on a lookup of the set, ``valid_q`` and ``half_q``
on a fill or on ``half_here`` (``half_q`` is ORed with zero otherwise), and ``pin_q`` on a pin or unpin of the way.

In reset, set 25's valid, half, pin and LRU registers keep their values instead of clearing. Nothing reads them
before the next ``pass_start``, which clears them in both designs through a gate that is open in both. The set's
``line_ready`` is read only by the scheduler's readiness check of an admitted block, and its eligibility and pin
counts only by a lookup, which only an admitted block issues. A block is admitted only while ``pass_busy`` is high,
and after a reset that needs a ``pass_start``. With ``scan_en`` high every gate is open in both designs. This reading
finds no input sequence, legal or not, that makes an output differ. The check's own proof did not finish within its
time on a design of this size, so the mutant stays a survivor.

Misses (mutants 104 and 107)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants change only when an output moves, and the testbench checks output timing too loosely to see either.
No case can change that, so each is a miss until the testbench gains a timing check.

Mutant 104 shortens the wait of an aborted pass for lane results from 15 to 11 cycles. The pass ends when that wait
has run out, no read is outstanding and no output beat is held, so the mutant clears ``BUSY`` and raises
``ABORTED`` and ``cfg_irq`` up to 4 core cycles early when the other two conditions are met within 11 cycles of the
abort. No lane result reaches the output either way, since ``tnr_out`` accepts results only while the pass is busy
and not draining and the window stops issuing lane steps at the abort. The only abort with blocks in flight, in the
``framing`` run, holds the output for 100 cycles after the abort, so ``BUSY`` then waits for the held beat in both
designs. The ``regs`` run aborts passes with nothing in flight, but it reads only the status values, not the cycle
in which ``BUSY`` fell. Catching the mutant needs a testbench that times ``cfg_irq`` from the abort of a pass with
nothing outstanding.

Mutant 107 stops decoder 0 from taking a tile whose beat 0 is at the port register while the decoder's hand-off
queue is empty. Such a tile goes through the queue instead, and the decoder reads beat 0 back from the staging
buffer, where it is always written. Output values
and their order are unchanged, and only their timing moves. The stripe of the ``workload`` run takes 9,868 cycles
instead of 9,865, and that of the ``latency`` run 9,898 instead of 9,895, against the testbench's limit of 10,240.
The ``scan_reset`` run compares output timing only between two passes of the same design. A case that brought the
stripe within 3 cycles of the limit would not be a test of the design, so catching the mutant needs a testbench
check of the decoder latency budget (Staffa-TNR specification, section Decoder latency) at the ports.

Bench time
~~~~~~~~~~

``signoff run signoff/tnr.toml --only design,bench -j 3`` passed before and after the cases of c3ecea3, at aa63bb7
(``build/signoff/bench_before``) and at c3ecea3 (``build/signoff/bench``). Only the runs that play ``second`` or
``ways`` grew. Wall times vary with the load of the machine.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated after
     - wall before
     - wall after
   * - ``framing``
     - 15 us
     - 18 us
     - 0.35 s
     - 0.37 s
   * - ``reset_core``
     - 5 us
     - 7 us
     - 0.20 s
     - 0.20 s
   * - ``slow``
     - 53 us
     - 55 us
     - 1.07 s
     - 1.35 s
   * - ``scan_reset``
     - 7 us
     - 11 us
     - 0.13 s
     - 0.32 s
   * - all 12 runs
     - 150 us
     - 161 us
     - 3.35 s
     - 3.90 s

The bench check itself, with its Verilator build, took 19.6 s before and 24.6 s after. The gatesim check, which
repeats every run on the synthesized and final netlists, was not run with the new cases, because this build folder
holds no flow results. The unmutated RTL passed all 12 runs from three random starts (``+verilator+rand+reset+2``,
seeds 3, 7 and 11) on the check's build of the seed-2 draw.

Checks of earlier survivors
---------------------------

``make check-survivors`` applies each survivor of the draw before 1b4c4a4 that a bench case now catches, and
mutants 17, 19, 29 and 92 of the seed-2 draw, to a copy of the RTL, and requires its run to fail. ``make
check-pair-bad`` shows the test of the second fill protocol counterexample fail on the rule that the pipeline model
rejected. Both were run on the RTL of 1b4c4a4 at commit a8fe607 and passed, and ``make check-survivors`` was run
again at commit d960090 on the RTL of release 1.1 and passed with the same results for mutants 0, 15 and 29:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - mutant 0, run ``framing``
     - fails at output beat 0 of case ``short_first``
   * - mutant 15, run ``reset_cfg``
     - fails: the first access after a ``cfg_rst_n`` reset is acknowledged after 24.0 ns instead of 20.0 ns
   * - mutant 29 (set 16, way 3 ready on the left half of row 7), run ``slow``
     - fails at output beat 255 of case ``ways``
   * - seed-2 mutant 17, run ``reset_core``
     - fails at output beat 1,627 of case ``second``
   * - seed-2 mutant 19, run ``reset_core``
     - fails at output beat 1,051 of case ``second``
   * - seed-2 mutant 29, run ``slow``
     - fails at output beat 511 of case ``ways``
   * - seed-2 mutant 92, run ``scan_reset``
     - fails at output beat 313 of case ``second``
   * - interleaved pairs on the rejected rule
     - hang after 245 of 8,748 current beats
   * - the same traffic without pairs on the rejected rule
     - both passes finish (the run then fails only because no pair was played)
   * - interleaved pairs on the RTL
     - pass, with 133 pairs played

Draw at commit 88e6ad6
----------------------

``signoff run signoff/tnr.toml --only mutants`` on the bench of 12 runs at commit 88e6ad6:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - verdict
   * - seed 1
     - 27 of 30
     - 17 of 20
     - pass
   * - seed 2
     - 27 of 30
     - 18 of 20
     - pass

The first run, on the ten-run bench, caught 25 of 30 and failed. The runs ``slow`` (case ``churn``, reads answered
after 200 to 400 cycles with the fill protocol counterexamples as read traffic) and ``scan_reset`` (functional
operation with ``scan_mode`` high and resets at the pins) were added for its survivors, and so were checks that
inputs offered past a pass stay on the ports and that ``cfg_irq`` follows each sticky bit with its enable alone.

Survivors at seed 1, with the reading of each. None was shown equivalent by the check's own proof, which does not
finish on a design of this size.

.. list-table::
   :header-rows: 1

   * - mutant
     - reading
   * - set 10's tag set clock gate held open (``|half_here`` stuck at 1)
     - equivalent: every update of the set is also conditioned on its own event
   * - ``u_cfg_port.u_sync_idle`` first stage without reset
     - caught by ``reset_cfg`` since 8bc57f9: the first access after a register port reset started one ``cfg_clk``
       cycle earlier
   * - set 16, way 3: right half of the tile stuck done
     - caught by ``slow`` since 8bc57f9, which holds the last group of the first fill of a set's way 3 in case
       ``ways``
   * - ``u_cur_in`` beat count, bit 2 of ``beat_q + 1`` inverted under ``tag_end``
     - equivalent: the count is compared only with 0 and 80, and with bit 2 of every increment inverted it still
       leaves 0 once and first reaches 80 after exactly 80 increments
   * - set 16's set clock gate forced open
     - equivalent, as the first
   * - set 25's pin count, bit 2 of ``pin_q - 1`` stuck at 0
     - equivalent: a pin count never exceeds 4 (mutant 111 of the current draw)
