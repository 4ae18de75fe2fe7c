Mutants of the RTL
==================

``signoff run signoff/tnr.toml --only mutants`` on the bench of 12 runs (commit 88e6ad6). The check draws 30
mutants over all modules (26 must be caught) and 20 more in control logic (14 must be caught).

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - verdict
   * - seed 1 (the default, as CI runs it)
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
     - the first access after a register port reset can start one ``cfg_clk`` cycle earlier; the specification
       fixes no such latency
   * - set 16, way 3: right half of the tile stuck done
     - a real fault that shows only when the window waits on that one way with its last row read first; ``slow``
       exposes about one way a block, and does not reach this one
   * - ``u_cur_in`` beat count, bit 2 of ``beat_q + 1`` inverted under ``tag_end``
     - not explained; the run that repeats it passes
   * - set 16's set clock gate forced open
     - equivalent, as the first
   * - set 25's pin count, bit 2 of ``pin_q - 1`` stuck at 0
     - equivalent: a pin count never exceeds 4

The test for the second fill protocol counterexample (an interleaved read pattern that could overflow the R skid
buffer) has never been seen to fail: with the RTL's rule that a skid-buffer beat which has lost the staging port
once wins it next, no beat is lost, and removing that rule as well hangs every run.
