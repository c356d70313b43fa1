.. ==========================================================================
.. hold_repair_2_1.rst : hold buffers and clock spread of release 2.1's base
.. ==========================================================================

Hold repair of release 2.1's base
=================================

Release 2.1 lays both levels out again with the placement, clock tree and
repair scripts of release 2.0. The release 2.0 layout, rebuilt from the
committed flow, carries 262 hold buffers at the top and 11 in each lane
(``scripts/hold_buffers.py`` on the final DEF files), and the top's register
arrivals spread over 0.387 ns at the slow corner on the flow's extraction
(sign-off read 0.374 ns). This record takes the buffers back to their
causes, as "Hold repair of both levels" did for runs 12 to 17, and gives
the fixes. Figures are the flow's own. The two trials of section 4 were run at
the clock tree stage alone, from the rebuilt placement, in a scratch build
folder at four threads.

1. Classes
----------

Each chain of hold buffers is classified by the worst hold path through the
pin it ends at, timed before the repair of the stage that inserted it. The
repair command sizes cells for setup before it pads hold, so some ends above
the 0.03 ns margin before the command still got buffers. The table gives
the buffers by class and stage.

.. table:: Hold buffers of the rebuilt release 2.0 layout by cause

   ===================================== ===== === ====== === === ================== ===================
   class                                 place cts groute eco all failing scene      slack before repair
   ===================================== ===== === ====== === === ================== ===================
   top, ``u_ahb`` requests from ``hclk`` --    110 3      --  113 scan_shift, slow   -0.586 to +0.001 ns
   top, ``u_cap0`` and ``u_cap1`` data   1     58  16     --  75  func, both corners -0.289 to +0.05 ns
   top, ``u_tpl0`` and ``u_tpl1`` BIST   --    4   --     --  4   func, slow         -0.246 to +0.018 ns
   top, stream inputs                    --    33  12     --  45  func, fast         -0.006 to +0.046 ns
   top, scan data pins                   --    17  8      --  25  fast               -0.026 to +0.069 ns
   top, all                              1     222 39     --  262
   lane, SRAM inputs                     10    --  --     --  10  ideal clocks       -0.292 ns
   lane, ``scan_in[0]`` to ``SCD``       --    --  --     1   1   fast               +0.028 ns
   ===================================== ===== === ====== === === ================== ===================

2. Causes
---------

**Crossing paths in scan shift.** The constraints leave hold between
``dsp_clk`` and ``hclk`` unchecked in every mode but scan shift, where the
tester drives both clocks. The ``hclk`` tree reaches its registers at
0.59 ns at the slow corner and the west side of the ``dsp_clk`` tree at
1.87 ns, so the held request words miss by up to 0.59 ns. The timer checks
the ``D`` pins in scan shift although ``scan_en`` selects ``SCD`` there,
since the kit's scan flop states its ``D`` hold without a condition. In that
record these buffers were taken for the AHB ports' 0 ns minimum
input delay; in this layout every one of them is on a register-to-register
path in scan shift.

.. code-block:: text

   Startpoint: u_ahb.held_wdata[0]$_DFFE_PP_ (clocked by hclk)
   Endpoint: u_ahb.req_wdata[0]$_DFFE_PP0P_ (clocked by dsp_clk)
   Mode: scan_shift   Corner: scan_shift_slow
     0.589 ^ u_ahb.held_wdata[0]$_DFFE_PP_/CLK
     1.212 v u_ahb.req_wdata[0]$_DFFE_PP0P_/D
     1.870 ^ u_ahb.req_wdata[0]$_DFFE_PP0P_/CLK
    -0.221   library hold time
    -0.487   slack (VIOLATED)

**SRAM clock advance.** The clock tree stage measures each SRAM leaf's
advance against the leaf's own arrival, at the fast corner alone. The leaf
of ``u_cap0`` and ``u_cap1`` (all four clock pins) was moved 0.272 ns
ahead, but the write data registers behind ``u_capture.u_pair_gate`` are
clocked 0.19 ns before that leaf. The SRAM clock then led them by 0.08 ns
at the fast corner and 0.27 ns at the slow one, where the inputs need about
0.26 and 0.59 ns: the SRAM's hold is 0.31 to 0.39 ns in the fast Liberty
and 0.89 to 0.98 ns in the slow one. Global routing took another 0.05 ns
off the lead (16 more buffers). The same registers reach ``u_cap2`` and
``u_cap3`` over longer wires, with +0.25 ns in hand. ``u_tpl0`` and
``u_tpl1`` share one leaf, which led the BIST engine's registers by only
0.075 ns at the slow corner.

**Stream inputs.** The locked port limits hold the stream's ``-min`` input
delay at 0 ns against the register nearest the mean arrival. The capture
registers behind ``u_capture.u_beat_gate`` sit at that mean, but hold
compares the reference's early arrival with their late one, 0.09 ns apart
after the tree and 0.13 ns after global routing. The ends miss only the
0.03 ns margin, with one small cell each.

**Scan paths.** Chain neighbours on branches far apart in the tree keep
their buffers: ``u_port2`` registers on the east side driver (0.83 ns at the
fast corner) feed registers behind the ``u_interp`` gates (1.01 ns), and
``u_fifo`` words (0.92 ns) feed ``u_readout.g_lane[2].word_q`` (1.17 ns after
global routing).

**Lane.** The setup repair of the placement stage also pads hold, with
ideal clocks and before the SRAM clocks are advanced. Its ten buffers stay
to the end, where those paths keep +0.19 to +0.48 ns at the fast corner,
more than the buffers' own delay (0.07 to 0.29 ns).

3. Clock arrival spread
-----------------------

The top's register arrivals at the slow corner, in ``func``, are given
below after the tree (placement estimates) and on the final layout.

.. table:: Spread of the top's register arrivals, slow corner

   ======================= =========================================== ===========================================
   figure                  after the tree                              final layout
   ======================= =========================================== ===========================================
   earliest                1.865 ns, ``u_ahb`` (west driver, ungated)  2.082 ns, ``u_interp.part_one`` (east
                                                                       driver, ungated, x = 3,636 um)
   latest                  2.163 ns, ``u_fifo.g_word[2]`` (centre,     2.469 ns, ``u_bcast.g_hub[1]`` (centre,
                           gated)                                      gated, 12 levels)
   spread                  0.298 ns                                    0.387 ns
   1st to 99th percentile  1.870 to 2.143 ns                           2.157 to 2.394 ns
   ======================= =========================================== ===========================================

Few registers set the spread: 47 arrive after 2.40 ns and 8 before
2.151 ns. At the late end are the subtrees of ``u_bcast.g_hub[1].u_gate``
and ``u_readout.g_lane[2].u_word_gate`` below the centre driver, which routing made 0.33 to 0.38 ns later against
0.26 ns on average. Both keep at least 1 ns of setup, so neither is skewed
on purpose. At the early end are the 8 ``u_interp`` registers at x = 3,630
to 3,705 um on the east driver's branch. The trunk script hangs every sink
east of the last SRAM column (3,619.5 um) on the side driver, and the tree
pads that short branch with lightly loaded buffers, which routing delays
less than the hub's loaded nets.

4. Trials at the clock tree stage
---------------------------------

The first trial sets ``sram_clock_advance`` to 0.45 ns at the top. The
second keeps 0.20 ns as the least advance and moves each SRAM leaf until
the worst hold slack into the SRAMs it clocks reaches a new setting,
``sram_hold_aim`` (0.10 ns), at both the fast and the slow corner. It moved
the capture pair's leaf 0.519 ns ahead (0.421 ns needed, 1.059 ns at the
slow corner against 0.820 ns) and the template pair's 0.407 ns (0.381 ns
needed), and left the others at 0.20 ns. The baseline rerun at four threads
gave a DEF equal to the rebuilt layout's. The table gives the top after the
tree stage's repair.

.. table:: Top after the clock tree stage (flow estimates)

   ======================================= ========== ========== ==========
   figure                                  baseline   trial 1    trial 2
   ======================================= ========== ========== ==========
   hold buffers, all                       223        165        155
   on SRAM inputs                          63         1          2
   on ``u_ahb`` crossing paths             110        108        108
   on stream inputs                        33         32         28
   on scan data pins                       17         24         17
   hold slack, fast / slow                 +0.031 /   +0.030 /   +0.032 /
                                           +0.078 ns  +0.080 ns  +0.125 ns
   setup slack, slow                       +0.614 ns  +0.936 ns  +0.615 ns
   least setup into an SRAM input          2.121 ns   1.677 ns   1.699 ns
   least setup out of ``A_DOUT``           0.614 ns   0.936 ns   0.615 ns
   least hold out of ``A_DOUT``, fast      2.026 ns   1.755 ns   1.818 ns
   register spread after the tree, slow    0.298 ns   0.373 ns   0.316 ns
   ======================================= ========== ========== ==========

Both trials clear the SRAM class. The first also gives the SRAM read path,
the top's worst, 0.32 ns more, but four of its leaves hang on two nets of
the hub's east half, which made 1,243 registers below ``clkbuf_1_1_0`` up to
0.075 ns later and added seven buffers on scan paths.

5. Fixes
--------

The first change below was made (commit ``b6006d8``); the others were not,
for the reasons given.

.. list-table:: Changes at the causes
   :header-rows: 1
   :widths: 34 20 46

   * - change
     - where
     - outcome
   * - SRAM leaves moved by their inputs' hold slack at both corners,
       with ``sram_hold_aim`` of 0.10 ns
     - clock tree stage
     - made: on the routed base of release 2.1 the top has 165 hold
       buffers against 262, 2 of them on SRAM inputs against 74, and the
       least setup into an SRAM input is +2.167 ns at 125 MHz
       (``make check-sram``, development run of the base)
   * - placement's hold buffers removed before the tree
     - clock tree stage
     - not made: the cause is placement's setup repair, which pads hold
       with ideal clocks, and taking its buffers out later treats the
       symptom; the lane keeps its 10
   * - crossing hold in scan shift left unchecked at ``D`` pins
     - constraints of the top
     - not made: it is a timing exception across clocks in a test mode,
       for 113 cells, and the ``hclk`` tree's delay is the other way; both
       were left for a release that changes the constraints
   * - sinks near the SRAM columns taken into the hub's tree
     - clock trunk
     - not made: estimated 0.32 ns against the 0.30 ns target, not tried
       through routing

The spread of the top's register arrivals on the base of release 2.1 is
0.350 ns at the slow corner (``make check-clock``, development run), still
over release 1.2's 0.30 ns target, and the top's tree holds 1,254 buffers,
the 62 spare flops among its sinks, against that release's 1,200. The
stream inputs keep their buffers, because the locked port limits fix the
input delay, and the scan paths would need chains stitched by branch.
