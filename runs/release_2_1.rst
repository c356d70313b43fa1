.. ==========================================================================
.. release_2_1.rst : runs of release 2.1, spare cells and the level floor ECO
.. ==========================================================================

Release 2.1
===========

Release 2.1 lays both levels out again with spare modules (specification,
section 14) and makes the level floor ECO on the base top by rewiring
spares. The runs below are oldest first. Runs 57 to 62 and E1 to E6 were
made in the development build, the sign-off runs with their own output
folders; run 63 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout with an empty build folder. Figures are the flow's own estimates
unless a row names sign-off or an own check.

1. Runs
-------

The table gives each run, what it changed and what it showed.

.. list-table:: Runs of release 2.1
   :header-rows: 1
   :widths: 6 30 64

   * - run
     - change
     - result
   * - 57
     - first layout with spares (``a03ebf8``): spare stage, stitch stage
       keeps spares, repair leaves them
     - top 31 modules (589 cells), lane 8 (152); every spare fixed, tied
       and open (``make check-spares``); func slow +0.417 ns at the top,
       +0.658 ns in the lane; lane equivalence to the RTL with its 16
       spare flops free
   * - 58
     - lane sign-off at 125 MHz, development
     - ``parasitics`` failed on 40 nets: tie nets had their tie cells'
       names, which the extraction's name map holds twice; tie nets are
       named ``<cell>_tie`` since ``b6006d8``
   * - 59
     - both levels again with the SRAM advance read from the inputs'
       hold slack (``b6006d8``)
     - top hold buffers 165 (release 2.0's layout 262), 2 on SRAM inputs
       (74); lane 10 (11); func slow +0.553 ns at the top, hold +0.038 ns
       fast (``runs/hold_repair_2_1.rst``)
   * - 60
     - sign-off of both lanes and both base tops at both grades on run
       59's layout
     - lanes failed only the fault entry of the unmirrored work buffer,
       whose grid DEF the copy of a project over 3 GB leaves out (its
       needs list it since); tops failed only ``levels``, on those lane
       verdicts. Setup +1.373 / +0.699 ns (lane, 115 / 125 MHz), +1.175 /
       +0.580 ns (top), hold +0.032 / +0.033 ns; every own check of the
       base passed
   * - E1
     - ECO cells on the nearest free spare of their master
     - -10.38 ns: the decode wandered to the north band (850 um up and
       back), slews of 5 ns
   * - E2
     - read-back as a multiplexer (76 to 64 cells), local search on the
       nets' half perimeter
     - -7.96 ns on ``req_addr`` to the floor register
   * - E3
     - flops' ``Q`` kept on their scan nets, annealing with the compare's
       nets weighted, spare buffers on nets over 600 um
     - level compare -4.15 ns, response -0.88 ns; 106 slew violations
   * - E4
     - zones per critical group, annealing with a fixed seed,
       ``a22oi`` and ``nor2`` standing for ``nand2`` and inverters
     - response -0.86 to -2.9 ns and level -2.4 to -5 ns across seeds:
       the result follows where the few near spares fall, not the
       weights
   * - E5
     - the ECO's two-cycle exception on the level's sources to the status
       bits
     - worst path -2.28 ns from ``u_interp.est_valid`` and
       ``u_fifo.reserved_count`` to the status bits: one-cycle paths
       through the compare (design review, T2)
   * - 61
     - ECO top sign-off at 125 MHz, development, with the locked bench
     - ``template`` failed on 0x0138 answering OKAY (the bench patch was
       not yet written), ``parasitics`` on 33 nets of the six renamed
       flops written with plain brackets, ``electrical`` 70 pins, setup
       -2.004 ns; ``frozen`` 8 of 8
   * - E6
     - renamed flops written with escaped brackets; ``and2``, ``or2`` and
       inverters from spare ``mux2`` and ``xor2`` with a tie
     - 59 logic cells on 67 spares; -2.44 ns
   * - 62
     - ECO top sign-off at 125 MHz with the patched bench (``073e409``)
     - 28 checks passed; failed ``slack`` (-2.165 ns, 15 endpoints),
       ``electrical`` (119 slew pins, worst 2.857 ns; 2 capacitance),
       ``faults`` (the template via fault's clean run fails on flat
       timing), ``levels`` (lane verdicts of run 60), ``record`` (no row)
   * - 63
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
     - lanes **SIGNOFF PASS** at both grades (+1.373 / +0.699 ns setup,
       +0.032 ns hold); base tops **SIGNOFF PASS** at both grades
       (+1.175 / +0.580 ns, +0.033 ns); ECO tops **SIGNOFF OPEN** (-1.491 /
       -2.165 ns setup, 119 slew pins, the template via fault; all in
       ``signoff/pending``); layouts equal to runs 59 and E6

Run 64 is ``signoff run --release`` on run 63's layout, each run with its
own output folder: both lanes passed (31 checks, the record compared),
and both base tops failed on ten fault entries alone, because the build
folder had passed 3 GB with the ECO's and the checks' results, and
sign-off's copies of the project left out the routed files that those
entries read without listing them as needs. The entries list them now,
and the base tops' faults were run again with ``--only faults``:
14 of 14 passed at both grades (run 64, about 27 minutes each); every other check of those release runs had passed. The ECO configurations' release runs were not made.

Run 63 started at commit ``33ce9af`` and stopped after both levels' and
the ECO's layouts, because the sign-off rule read ``$(ECO)`` before the
ECO's include defined it; it went on at ``10453fb``, which fixes only
that, with the same layouts. Its DEF files equal those of runs 59 and 62
byte for byte.

2. Spare cells
--------------

The spare stage counted the cells of each region on a trial placement
and placed the modules as the specification's section 14.2 gives. The
north band and the spine take more modules for distance than by share,
since a row 5.4 mm long needs a module every 540 um to stay within
300 um. The check's reach is the largest distance from any row point to
the nearest spare of each kind.

.. table:: Spare map of the base (make check-spares)

   ========= ======= ===== ========== ========== ============
   level     modules cells flop reach gate reach buffer reach
   ========= ======= ===== ========== ========== ============
   top       31      589   267.6 um   269.3 um   282.1 um
   lane      8       152   162.7 um   164.2 um   172.6 um
   ========= ======= ===== ========== ========== ============

3. Level to FIFO
----------------

On the base the class ends at the level bits, since the status bits
follow the FIFO's write select alone: +1.055 ns routed at 125 MHz and
+1.729 ns at 115 MHz, from ``u_interp.lane[0]`` to
``u_fifo.g_word[2].word_reg[0]`` (``make path-classes``, run 60). The
ECO's compare puts the level's sources on the status bits too, with five
to nine spare gates in modules 450 um apart, and the two-cycle exception
(``constraints/level_floor_eco.sdc``) covers those paths after the proof
``level_sources_stable`` (abc pdr, 3 to 4 s): no source changes at the
edge before an estimate write. The early-write mutant fails it with an
11-step counterexample on ``metric_current``, which the estimate job
loads at the end of ``S_LANE``. The paths that stay one cycle are those
of ``est_valid`` and the FIFO's counters through the compare, which miss.

4. ECO
------

The ECO used these spares, by kind and region.

.. table:: Spares used by the ECO (build/stawell_eco/spares_used.tsv)

   ============== ==== ===== ==== ===== ===== ==== ==== ===
   region         flop mux2  nand nor2  a22oi inv  xor  buf
   ============== ==== ===== ==== ===== ===== ==== ==== ===
   ahb            0    2     0    2     1     0    0    1
   spine_west     5    8     4    8     3     0    1    4
   hub_south      0    1     3    4     2     2    0    1
   hub_channel    0    0     3    4     2     0    0    0
   north          1    3     0    0     0     0    0    2
   all            6    14    10   18    8     2    1    8
   ============== ==== ===== ==== ===== ===== ==== ==== ===

It changed 424 nets by sign-off's frozen count (66 of them new; the
router also moved neighbours' wires) and added 54,261 um of wire
(sign-off's wire length, 3,460,949 against 3,406,689 um). No cell was
added, moved, resized or swapped: ``make check-metal-only`` finds 90,921
cells equal, 6 renamed, and every layer below Metal1 equal in 275 GDS
cells, and sign-off's frozen check counts 6 cells added and 6 removed
(the renames) and none moved or resized.

The setup and hold of the base and ECO tops by mode at each grade are
given below, from sign-off (slow corner setup, fast corner hold).

.. table:: Base and ECO tops by mode (sign-off, run 63)

   ====== ======= ========== ========== ========== ==========
   top    grade   mode       setup slow hold fast  hold slow
   ====== ======= ========== ========== ========== ==========
   base   115 MHz func       +1.254     +0.033     +0.138
   base   115 MHz lanes_off  +1.340     +0.033     +0.138
   base   115 MHz scan_shift +22.759    +0.033     +0.138
   base   115 MHz mbist      +1.175     +0.033     +0.138
   base   125 MHz func       +0.580     +0.033     +0.138
   base   125 MHz lanes_off  +0.666     +0.033     +0.138
   base   125 MHz scan_shift +22.759    +0.033     +0.138
   base   125 MHz mbist      +0.640     +0.033     +0.138
   ECO    115 MHz func       -1.491     +0.032     +0.137
   ECO    115 MHz lanes_off  -1.491     +0.032     +0.137
   ECO    115 MHz scan_shift +22.759    +0.032     +0.137
   ECO    115 MHz mbist      -1.491     +0.032     +0.137
   ECO    125 MHz func       -2.165     +0.032     +0.137
   ECO    125 MHz lanes_off  -2.165     +0.032     +0.137
   ECO    125 MHz scan_shift +22.759    +0.032     +0.137
   ECO    125 MHz mbist      -2.165     +0.032     +0.137
   ====== ======= ========== ========== ========== ==========

The worst ECO path runs from ``u_interp.est_valid`` through the FIFO's
write gate into the level bits, then through the compare's spare gates
in ``hub_south`` and the hub channels, to the status bits of word 2. The
same ECO made with spares near enough would have a compare of two
modules; here the nearest five modules stand 290 to 490 um from the
FIFO. The transitions over the limit are on nets between modules, driven
by size-1 spares where no free ``buf_4`` stood near the driver.

5. Scan input timed in func
---------------------------

Release 2.0's worst flat setup path at both grades started at
``scan_in[15]`` and ended at ``SCD`` of ``u_lane2/u_butterfly.im_sin_q[12]``,
the first flop of lane 2's chain:

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by dsp_clk)
   Endpoint: u_lane2/u_butterfly.im_sin_q[12]$_DFF_P_
      1.600    3.861 ^ input external delay
               4.299 ^ input108/X (sg13g2_buf_2)      then 9 repeaters along the strip
               9.010 ^ u_lane2/u_butterfly.im_sin_q[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
     -0.362    9.458   library setup time
               0.448   slack (MET)

The flat run applies the lanes' case value: ``scan_en`` at 0 reaches all
973 ``SCE`` pins of lane 2, and adding the lane's own case values changes
nothing. The kit's Liberty gives the ``SCD`` setup and hold checks no
condition, so ``SCE`` at 0 does not disable them, and the top's limits
give the test pins 20% of ``dsp_clk`` in the functional modes. No case
value was missing and no constraint changed; the specification's
section 13.2, which said the test pins are timed in scan shift alone, is
corrected.

6. Not run or not met
---------------------

- The ECO top is not signed off: setup (-1.491 / -2.165 ns), transitions
  (119 pins, worst 2.857 ns), capacitance (two floor bits' nets), flat
  timing on the same paths, and the template via fault, whose clean run
  fails on them, stand in ``signoff/pending``. Release 2.0 stays the
  released block.
- The release runs of the ECO configurations were not made: with items
  open a release run can only fail.
- The spare rule and module were not changed for the ECO (design review,
  T1 and T3), and no second buffer per module was tried.
- The ECO's mapping was judged by the flow's estimate at each step; its
  zone radii, weights and seed were set once by reasoning, and the spread
  of E4 across seeds shows that no setting of them closes the ECO.
- The hold fixes not made and the clock targets missed are listed in
  ``runs/hold_repair_2_1.rst``.
- The equivalence fault of the ECO (two floor bits swapped) ends without
  a verdict of equivalence after about six minutes and names the two
  differing points; the checker gives no counterexample there.
