.. ==========================================================================
.. peak_level_eco.rst : runs of the peak level ECO, release 1.3
.. ==========================================================================

Peak level ECO
==============

1. Runs
-------

The ECO of release 1.3 (specification, section 12) was run three times on
release 1.2's routed top, each run taking under a minute for the whole
stage, placement to fill. Each run was judged by a sign-off run of the
ECO configuration with logic, timing and layout only. The runs differ only
in how the cone of the 24 changed D pins was taken into the database.

.. table:: ECO runs (layout runs 41 to 43)

   ===== ======== ========== ======== ========= ========== =============================================
   run   cone     cells      touched  flow WNS  nets       equivalence with the patched synthesis
         cells    added      nets     ns, slow  routed
   ===== ======== ========== ======== ========= ========== =============================================
   E1    193      375        88       +0.334    460        24 registers differ (every changed D pin)
   E2    179      345        72       +0.422    414        8 registers differ (bits 4 and 5)
   E3    186      354        72       +0.424    423        equivalent; ``rtl`` equivalent too
   ===== ======== ========== ======== ========= ========== =============================================

Structural comparison of the cones was tried first and dropped before any
layout run: synthesis of the patched RTL maps unchanged logic with other
buffers and sizes, and 7,897 endpoints compared as changed. Cones are
compared on 1,024 patterns instead, and exactly the 24 D pins of the FIFO's
bits 5:0 differ, as expected. Without reuse their cones hold 513 cells of
the patched synthesis, most of them the lane multiplexers of the 264 metric
bits.

Run E1 reused gates of the base's synthesized netlist wherever a cone net's
patterns matched, by instance name in the database. Sign-off's ``equiv``
found all 24 registers wrong, and the workload's level 58 where the model
gave 26. Layout repair of release 1.2 rebuilds and swaps gates under their
old names, so a synthesized gate's name does not give its function in the
routed database. Run E2 matched gates on the routed netlist instead, and
``equiv`` still found bits 4 and 5 wrong in all four words. A gate agreed
with a cone net on all 1,024 uniform patterns but not in general: the high
bits of the level depend on wide conditions over the metric's upper bits,
which uniform patterns almost never exercise. Run E3 draws the patterns in
eight groups of 3 to 97% ones and reuses only nets with at least 32 ones
and 32 zeros, and ``equiv`` and ``rtl`` pass. Equal patterns stay a
heuristic, and the equivalence checks are the proof.

Run E3 reuses 33 outputs of the base's metric multiplexer and three of its
repair's gates, and reads ``metric_current`` directly. Repair added 92
buffers for slew and length and 57 for setup, removed 11 of its own and
resized 462 of the new cells. The three tie cells that held the 24 D pins
low lost their last load and were removed. Legalization moved 48 new cells
over 12 rows, the farthest by 90 um, since the rows around the
interpolator are full.

2. Layout against release 1.2
-----------------------------

Sign-off's ``frozen`` check found no base cell moved or resized, and the
three tie cells as the only removed cells. ``make eco-nets`` compares the
nets of both DEF files, and the table gives its counts with sign-off's.

.. table:: Cells and nets of run E3

   ================================ ======== ============================================
   figure                           value    source
   ================================ ======== ============================================
   cells added                      354      sign-off ``frozen``, 186 cone and 168 repair
   cells removed                    3        the tie cells, listed under ``[frozen]``
   cells moved or resized           0        sign-off ``frozen``
   nets added                       354      ``make eco-nets``
   base nets with new pins          69       ``make eco-nets``
   base nets rerouted only          752      ``make eco-nets``
   nets rerouted                    1,172    sign-off ``frozen``
   wire length                      +57.3 mm sign-off, 3,578.7 to 3,636.0 mm
   ================================ ======== ============================================

Run 44 rebuilt the same ECO from a clean checkout: its DEF equals run E3's
byte for byte, and its sign-off figures equal those above. The routed ECO
top is pictured in ``runs/stawell_eco_route.png`` (``make pictures``).

Of the nets that the router rerouted, 752 only lie next to new wires. The
router reroutes them to make room, as the ECO notes of the sign-off
command's help say it does.

3. Timing, slew and power
-------------------------

The table compares the sign-off figures of release 1.2 (run 40) with
those of the ECO top (run E3, equal to runs 44 and 45). Setup is at the slow corner and hold at the fast
corner, both with 5% OCV.

.. table:: Release 1.2 against the ECO top

   =================================== ============ ============
   figure                              release 1.2  ECO, run E3
   =================================== ============ ============
   setup, func, slow                   +0.478 ns    +0.439 ns
   setup, lanes_off and mbist, slow    +0.919 ns    +0.803 ns
   setup, func, fast                   +3.543 ns    +3.540 ns
   hold, func, fast                    +0.034 ns    +0.033 ns
   hold, func, slow                    +0.148 ns    +0.137 ns
   power at the heavy window           104.45 mW    104.49 mW
   static IR drop, heavy window        0.522%       0.522%
   =================================== ============ ============

The new paths end at the 24 D pins. Their worst setup slack is +0.803 ns
at the slow corner, from ``u_interp.lane[0]`` through the lane and
candidate multiplexers and the leading-one encoder to
``u_fifo.g_word[1].word_reg[1]``; it is the worst path of the
``lanes_off`` and ``mbist`` modes. Their worst hold slack is +0.495 ns at
the fast corner, from ``u_fifo.reserved_count[1]`` through the write
enable. The worst path of the top is still the base's, from
``u_regs.lane_iso`` to ``u_port0.top_pk_data[1]``, but it lost 0.071 ns
(+0.510 to +0.439 ns) when the router moved wires of the clamp outputs
beside the new nets. No other base path was compared endpoint by
endpoint.

The worst slew on each kind of net, from ``make eco-nets`` on sign-off's
netlist and slow-corner parasitics, is within the 0.85 ns limit of the
constraints. The base nets that gained loads rose from 0.429 to 0.685 ns.

.. table:: Worst slew at the slow corner

   ======================= ====== ============ =========== ===========================
   nets                    count  release 1.2  ECO         worst pin (ECO)
   ======================= ====== ============ =========== ===========================
   added                   354    --           0.688 ns    ``eco_cone_95/A2``
   base, with new pins     69     0.429 ns     0.685 ns    ``eco_cone_76/B1``
   base, rerouted only     752    0.689 ns     0.720 ns    ``load_slew18033/A``
   ======================= ====== ============ =========== ===========================

4. Not checked
--------------

- The slack of every base endpoint before and after was not compared;
  only the worst paths of each mode and corner were read.
- Reuse by equal patterns is not proved by the ECO step itself. A wrong
  reuse is found only by sign-off's ``equiv`` and ``rtl`` and by
  ``make check-equivalence`` on the ECO netlist.
- The level logic's upper range is reached by the unit testbench alone.
  The testbench's runs give levels of 0 to 29, so levels of 32 and more,
  and the saturation from ``Q = 3 x 2^30``, are never exercised on the RTL
  or the netlists.
