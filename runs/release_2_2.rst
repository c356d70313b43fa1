.. ==========================================================================
.. release_2_2.rst : runs of release 2.2, the level floor in the RTL
.. ==========================================================================

Release 2.2
===========

Release 2.2 lays the top out again from the RTL, with the level floor
folded in and three faults of the control logic repaired (specification,
section 15). The lane's RTL did not change, and its layout came out equal
to release 2.1's byte for byte. Runs 65 to 68 were made in the development
build, each sign-off run in a folder of its own; run 69 is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder.
Figures are the flow's own estimates unless a row names sign-off or an own
check.

1. Runs
-------

The table gives each run, what it changed and what it showed.

.. list-table:: Runs of release 2.2
   :header-rows: 1
   :widths: 6 30 64

   * - run
     - change
     - result
   * - 65
     - both levels from the RTL with the level floor and the repairs
       (``85317fa``, repairs uncommitted)
     - placement of the top stopped in the clamp enable tree: a
       synthesis fanout buffer still drove a lower one when it was
       checked. Removed in rounds since ``de58164``; then routed with
       func slow +0.404 ns at 125 MHz and hold +0.031 ns, no overflow,
       0 DRC
   * - 66
     - sign-off of both lanes at both grades, and of both tops
     - lanes **SIGNOFF PASS** (+1.373 / +0.699 ns, hold +0.032 ns, as
       release 2.1). The tops' runs were stopped once ``electrical``
       had failed: ``u_tpl0``'s
       ``A_DOUT[23]`` at 73.5 fF against 64 fF, and a size-1 buffer's net
       at 0.875 ns against 0.85 ns, which ``repair_design`` had left on
       the flow's own report too; the locked pending list's row for
       ``stawell_125:bench`` has a reason of two words, which sign-off
       refuses, so the project's copy keeps only the rows it needs
   * - 67
     - second round of the repair stage on extracted wires
       (``ea44eb8``)
     - 2 misses mended (a buffer beside the SRAM pin, the buffer sized
       to ``buf_4``), 0 DRC, flow report clean; the lane has no miss and
       its layout is unchanged
   * - 68
     - sign-off of both tops on run 67's layout
     - a first try read a GDS that had not been remade after run 67 and
       failed ``lvs`` (stopped); on the remade GDS every check passed but ``record`` (new layout) and ``faults``: the
       scan-enable fault's clean run failed, because repair had remapped
       two lane scan outputs' test-mode gates into ``nor2b`` and
       ``nand2`` cells that the chain trace did not follow. The trace
       takes them since ``dea9845``, and ``make check-scan`` then shifted
       all 20 chains. Setup +0.965 / +0.430 ns (115 / 125 MHz), hold
       +0.027 ns, power 106.22 / 115.64 mW
   * - 69
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout:
       layouts built at ``c99b21c`` in an empty build folder, sign-off
       and checks at ``f25bfe0``
     - lanes and tops **SIGNOFF PASS** at both grades; every own check
       passed; layouts equal to run 65's lane and run 67's top byte for
       byte; sign-off and checks took 88 minutes, beside CI trials
   * - 70
     - the bench part of sign-off (``--only lock,design,bench``) at both
       grades at ``b72ee65``, which adds a 10 ps pause to the pipelined
       hresetn cut
     - 16 of 16 bench items at both grades; lock and design passed

2. Tests of the repairs
-----------------------

Each repair has a test in the testbench, written from the interface
specification, which the simulator and the sign-off's bench both run.
The table gives what each showed on release 2.1's RTL (the RTL at
``85317fa``, with the level floor folded in; simulator and Verilator, both
grades) and on release 2.2's (simulator at 8.000 ns, the runs alone).

.. table:: Tests of the repairs

   ========================= ====================================== ======================
   test                      release 2.1's RTL                      release 2.2's RTL
   ========================= ====================================== ======================
   ``ahb_reset_pipeline``    115 MHz: 38 of 240 cuts of a           0 of 240 in both
                             ``BATCH_LATENCY`` write left           variants; at 125 MHz
                             ``IRQ_ENABLE`` at 0x0B, 42 of 240 cuts 141 cut writes took
                             of a ``STATUS`` read at 0x05, cuts     effect once
                             23.6 to 39.9 ns after the sampling
                             edge; 125 MHz: 26 and 26 of 240
   ``store_during_decision`` last beat 14 to 24 cycles after the    X left for the next
                             edge: (P, X, Q); 29 to 44: (P, Q, X);  batch at all 8 points,
                             7 of 8 points fail at each grade       which it led in lane 0
   ``expiry_saturated``      a batch started while a burst expired  reports after 32,773
                             32,801 cycles before waited; no report and 30,709 cycles, the
                             36,300 cycles after expiry (no window) slot taken again 2
                             or 36,249 after the window's end       cycles later
   ========================= ====================================== ======================

``ready_stall``, an existing test, also fails on release 2.1's RTL once
the model follows the rule of section 5.1: the block started a decision
while two expired entries waited, and the slot count then disagreed
(``s_axis_tready`` low with at most 7 slots in use). It passes on release
2.2's RTL.

Sign-off allows the bench twelve runs, and release 2.1's bench had twelve
with ``floor``. The three tests therefore run inside the runs of
``ahb_reset``, ``decision_reject`` and ``deadlines``, after those tests
and a reset of both domains, and each runs alone under its own name in
the simulator (``make sim-bench-NAME``). Those three runs fail on release
2.1's RTL and pass on release 2.2's (simulator, 8.695 ns).

The tests have these known weaknesses.

- ``expiry_saturated`` fails on release 2.1's RTL only because its two
  expired bursts take table entries 8 and 11, which the old RTL never
  visited while the FIFO had a free place; it relies on free entries being
  taken lowest first. Its bound and no-decision checks are general.
- ``store_during_decision`` samples 8 points from 14 to 49 cycles, not
  every cycle; on release 2.2's RTL every point left X for the next
  batch (125 MHz), so the outcome with X in lane 0 of the same batch was
  not seen there.
- ``ahb_reset_pipeline`` sees two phases of ``dsp_clk`` against ``hclk`` at
  125 MHz, the only two that 20 ns and 8 ns give.
- The report bound is checked only while ``m_est_ready`` stays high, and
  the check that no batch starts while a report is owed reads ``STATUS``,
  which ``ready_stall`` does not poll.
- Verilator applied an ``hresetn`` assertion only at the next ``hclk``
  edge unless the bench paused after it; the pipelined cut pauses 10 ps.
  The existing reset tasks were not checked for the same effect.

3. Figures
----------

The figures of run 69 are given below against release 2.1's base (run
63). Setup is at the slow corner and hold at the fast corner, worst over
the modes.

.. table:: Release 2.2 against release 2.1's base (sign-off, run 69)

   ====================================== ================ ================
   figure                                 2.1 base         2.2
   ====================================== ================ ================
   top setup, 115 / 125 MHz               +1.175 / +0.580  +0.965 / +0.430
   top hold                               +0.033           +0.027
   lane setup, 115 / 125 MHz              +1.373 / +0.699  +1.373 / +0.699
   flat setup, 115 / 125 MHz              +1.175 / +0.580  +0.964 / +0.429
   level to FIFO, 115 / 125 MHz           +1.729 / +1.055  +1.379 / +0.705
   SRAM ``A_DOUT`` worst                  +0.881           +0.522
   power at 125 MHz, top with lanes       115.25 mW        115.64 mW
   worst combined IR drop                 0.756%           0.772%
   placed cells, block                    92,865           92,848
   hold buffers, top                      165              150
   spread of the top's register arrivals  0.350 ns         0.417 ns
   ====================================== ================ ================

The worst top path at 125 MHz in func is ``scan_in[14]`` into lane 2
(+0.430 ns), a test pin that the locked limits time in func as in release
2.1, followed by the interpolator's ``mask`` to ``denominator_zero``
(+0.507 ns) and the read-out's slot register to a lane's read-out word
through a chain of size-1 fanout buffers (+0.520 ns). The level class now
ends at the FIFO's status bits, through the floor's compare, with
+0.705 ns. The worst SRAM read path is ``u_tpl0``'s ``A_DOUT``
(+0.522 ns); its loss against release 2.1 was not analysed.

4. Continuous integration
-------------------------

A CI trial in a clean clone of ``b72ee65`` with an empty HOME ran beside
run 69's sign-off and took 30 minutes; it failed one step,
``mutant-proofs``, because the template pass harness left the new level
floor's override open (commit ``1e4cd74`` mends it; ``make mutant-proofs``
then gave 9 of 9 and 4 of 4 as expected). A second trial in a clean
clone of ``1e4cd74`` with an empty HOME passed all 12 steps in 30
minutes (1,803 s), over the 20-minute aim; it ran beside run 69's own
checks for its first part, and no trial ran on an idle machine.
