.. ==========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ==========================================================================

Stawell-PTE design review
=========================

Each review read the plan against the requirements alone, and no layout
or sign-off was run in any review. A finding was accepted only with a
concrete failing case, worked step by step through the plan. The fixes are
now part of *Stawell-PTE specification* and of *Stawell-PTE interface*
(cited as the interface specification), and the last column names the test
or run that must cover each one.

1. First review
---------------

The first review made three passes over the whole plan, one each for
ordinary operation, limits and mode changes, and budgets. A finding seen in
more than one pass is listed once below.

.. list-table:: First review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The dispatcher picks slots 0 to 3, so capture SRAMs 0 and 1 each feed
       two lanes at one word every two cycles, half the rate needed. The
       lockstep load stalls or corrupts work buffer 0. Of the 70 ways to
       pick four of eight stored windows, 54 share an SRAM.
     - high
     - Each slot owns one phase of its SRAM for reads and writes (slot 2j
       even, slot 2j+1 odd), and odd-slot data is aligned by one register.
     - Bench run with both slots of one SRAM in a batch while a window
       arrives at full rate, and an assertion that ``cap_valid`` is high for
       512 consecutive cycles in every loaded lane.
   * - R2
     - The peak neighbours were read after all six inverse transforms, but
       with two work buffers each transform's first stage overwrites the
       previous one's output. Timing and rate come out wrong for every
       burst.
     - high
     - The neighbours are read back and the peak record is sent at the end
       of each inverse transform, within 16 cycles, and the budget is kept.
     - Bench comparison of every peak record, neighbours included, with the
       reference model, including a burst whose best peak is candidate 0,
       half A.
   * - R3
     - Each batch delivers 24 peak records of about 105 bits without a
       ready, about 2,500 flops missing from the size estimate. With
       ``m_est_ready`` low for about 10,000 cycles the next batch
       overwrites unsent estimates.
     - medium
     - The interpolator reduces each pass's four records as they arrive, and
       the estimates wait in a four-entry FIFO that dispatch must find free.
       The size estimate was corrected. The FIFO rule was settled later
       (second review, S1).
     - Bench run with ``m_est_ready`` held low for more than two batches,
       then released, checking that no estimate is lost or reordered.
   * - R4
     - A window that arrives before its own announcement is dropped, and
       the descriptor that follows never binds and retires as missed.
     - medium
     - The stream rule is that a window never precedes its own
       announcement, while windows of different bursts may come in any
       order. A window without a waiting descriptor is dropped and counted.
     - Bench run with windows of different bursts out of order and one
       window without an announcement, checking ``DROP_COUNT`` and that
       later bursts are unaffected.
   * - R5
     - Absolute deadlines were compared with a counter that starts at reset.
       After a reset of the ``dsp_clk`` domain alone, half of all deadlines
       look past and every burst is missed.
     - high
     - Deadlines are given relative to the announcement and made absolute on
       entry against a 26-bit time base, compared by signed difference. A
       ``dsp_clk`` reset clears the time base and the table together.
     - Bench run with deadlines across the time-base wrap and a
       ``dsp_rst_n`` reset in mid-traffic.
   * - R6
     - ``LANE_RESET`` and ``LANE_ISO`` are scan flops. In shift a 1 passing
       ``LANE_RESET`` clears every lane flop and a 1 passing ``LANE_ISO``
       cuts the lane chains at the clamps, so 16 of 20 chains fail. In BIST
       both are still 1 after reset, so the lane BIST never runs.
     - high
     - The clamp enable is ``LANE_ISO`` AND NOT ``test_mode``, which is also
       the UPF isolation signal, and in test mode the lanes' ``rst_n`` comes
       from the bypassed pin reset.
     - Scan shift simulation through all 20 chains on the final netlist with
       random values in ``LANE_ISO`` and ``LANE_RESET``, and memory BIST on
       the final netlist straight after reset.
   * - R7
     - While ``dsp_rst_n`` is held, the AHB handshake waits for an
       acknowledge that never comes and the bus hangs. A reset pulse between
       the acknowledge and its sampling in ``hclk`` repeats the access after
       the release.
     - high
     - A flag in the ``hclk`` domain ends every access to the ``dsp_clk``
       side with ERROR during that reset and drops a waiting request on both
       sides. Each reset lasts at least 8 ``hclk`` cycles.
     - Bench runs with each reset alone in mid-traffic and in each cycle of a
       handshake, an access in the first cycle after each reset, and both
       resets at minimum length, alone and together, from a random start
       state.
   * - R8
     - The 33rd announcement is back-pressured by the full table, so the
       windows behind it never enter, nothing dispatches and all 32 bursts
       are missed.
     - medium
     - A full table drops the announcement, counts it and reports it as
       rejected. The announcement limit was settled later (second review,
       S5).
     - Bench run that announces more bursts ahead than the limit allows.
   * - R9
     - The dispatcher takes a burst due in 5,000 cycles with three due in
       40,000. Its estimate leaves about 28,800 cycles late with normal
       status, and a fifth burst misses too. An entry retired during the
       decision lets a new window overwrite its slot before read-out.
     - medium
     - An entry whose deadline falls before the time base plus
       ``BATCH_LATENCY`` is retired as missed, and a selected entry is never
       retired. Expiry was made continuous later (second review, S3).
     - Bench run with one infeasible and four feasible bursts, and an
       assertion that a slot is never written between its selection and the
       end of its read-out.
   * - R10
     - In sustained traffic the lanes are idle only about 200 cycles between
       batches, so a template load of 1,024 writes straddles a batch, which
       uses half-old and half-new templates without an error.
     - medium
     - ``CTRL.TPL_LOAD`` holds dispatch after the running batch, and any
       other template access ends with ERROR.
     - Bench run that reloads a template during sustained traffic and checks
       every estimate against the model with the template in force.
   * - R11
     - The batch load step, with four capture SRAMs reading every other
       cycle and a window arriving, draws about 20 mW against about 12.5 mW
       in the template pass. That ratio of about 1.4 on VDD and the hub's
       VSS exceeds the 1.25 factor.
     - medium
     - The IR analysis also covers the load step, and each rail is held to
       its budget at the worse of the two windows.
     - IR runs at both windows, recorded with the runs.
   * - R12
     - The lane analysis fed its TopMetal1 pins along their whole length and
       the top analysis sank the lane current at the TopVia2 landings, so
       the drop along the lane straps was in neither figure. With a trunk on
       the south edge only it reaches about 0.5%.
     - medium
     - TopMetal2 VDD_SW and VSS trunks run over the lanes at most 150 um
       apart, and the lane analysis feeds its grid at those landings only.
     - Lane IR run with the landing points as sources, and the script that
       adds both levels and scales by 1.25.
   * - R13
     - Offering exactly one burst per 9,000 cycles, the mean interval counts
       the first burst's latency and queueing and reads above 9,000 (9,870
       at 40 bursts), although the capacity is about 8,430.
     - medium
     - The sustained workload saturates the stream and is measured after the
       first batch.
     - Sustained workload run printing ``burst_interval_cycles`` and
       ``lane_cycles``, held by the sign-off limits.
   * - R14
     - Seven rotated SRAMs, four 100 um channels and three 20 um gaps need
       1,799 um of the 1,800 um hub.
     - low
     - The hub is 1,840 um wide, with the templates moved to its centre to
       shorten the broadcast.
     - Floorplan check of macro positions, halos and channel widths.

2. Second review
----------------

The second review took the fixed plan and worked its scheduling and power
control through long idle periods, back-pressure and resets. Its cases were
settled in the interface specification, at the sections named below.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix as settled
     - covered by
   * - S1
     - Batch 1's estimates are computed after the lanes go idle, so an empty
       FIFO lets batch 2 start. With ``m_est_ready`` low for a batch, batch
       2's estimates find no room, and missed and rejected reports also take
       places that nobody counted. Bursts are left without a result.
     - high
     - One FIFO place is reserved per selected burst from dispatch until its
       estimate is written, and dispatch needs an empty FIFO with no
       reservation. Missed reports take only unreserved places. One rejected
       report waits in a holding register and a further one is counted in
       ``LOST_COUNT`` (interface specification, sections 5.2 and 5.4).
     - Bench run with ``m_est_ready`` low across batches while bursts are
       missed and rejected, checking one result for every announced burst
       and every lost report counted.
   * - S2
     - After a ``dsp_rst_n`` reset alone ``LANE_ISO`` and ``LANE_RESET``
       return to 1. A window arrives, a batch starts on lanes in reset,
       ``ctl_done`` never comes and the sequencer hangs. The same happens
       with the lanes off or clamped.
     - high
     - Dispatch also needs ``LANE_ISO`` = 0, ``LANE_RESET`` = 0,
       ``HOLD`` = 0, ``test_mode`` low and memory BIST idle, and a
       ``POWER`` write that sets ``LANE_ISO`` or ``LANE_RESET`` during a
       batch ends with ERROR (interface specification, sections 5.2 and
       8.1).
     - Bench run with a ``dsp_rst_n`` reset alone followed by stored
       windows, checking that no batch starts before the power-up writes,
       and a ``POWER`` write during a batch.
   * - S3
     - Entries were retired only at a selection. If no selection happens
       for 0.29 s after a deadline, for example while the lanes are off, the
       26-bit signed difference wraps and expired bursts look valid again.
     - high
     - Expiry is evaluated continuously with a sticky mark, and an expired
       entry is retired as soon as the FIFO has an unreserved place, also
       while dispatch is held (interface specification, section 5.1).
     - Long simulation of its own across the time-base wrap (more than 2^25
       cycles) with dispatch held, too long for the bench.
   * - S4
     - An announcement stalled at the port while all capture slots are in
       use keeps its full deadline on entry, so the stall time is added to
       it and the burst can be dispatched after it is due.
     - medium
     - The deadline counts from the announcement's first cycle with
       ``s_axis_tvalid`` high, and the stall cycles are subtracted on entry
       (interface specification, section 4.3).
     - Bench run that stalls an announcement behind eight full slots and
       checks its expiry against the unstalled deadline.
   * - S5
     - A channelizer that keeps to the announcement limit of ``DESC_DEPTH``
       still overflows the table, because stored and selected bursts also
       take entries, and bursts within the limit are rejected.
     - medium
     - Selected bursts leave the table at dispatch, and the channelizer may
       announce at most ``DESC_DEPTH`` - 8 bursts ahead of their windows
       (interface specification, section 4.4).
     - Bench run that keeps ``DESC_DEPTH`` - 8 bursts announced ahead with
       eight windows stored, checking that none is rejected and that one
       more is.

3. Clock and long-wire review
-----------------------------

The clock trees and repeaters of release 1.2 (specification, sections
5.3, 5.4 and 8.4) were reviewed against the requirements alone, on the
plan as it stood when the first routed run started; the review ended after
the second. The review recomputed the plan's figures from the kit's
Liberty tables, with a flat timing model of the trunk and a modelled lane
tree in OpenSTA. The plan it read estimated the tree's wires with the
platform's Metal5 values and hung the hub's taps on the centre driver;
the fixes below changed that.

.. list-table:: Clock and long-wire review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - One centre driver carried both 860 um trunk runs and four hub taps,
       about 3.3 mm of wire. At 0.2 fF/um its loads see 0.37 to 0.39 ns of
       slew at the slow corner, over the 0.25 ns clock limit.
     - high
     - The hub's sinks hang on the centre driver without taps, and the tree
       builder buffers them below it; each trunk run has a repeater within
       900 um. The built tree's worst clock pin is 0.215 ns at the slow
       corner.
     - ``make check-clock`` in every mode and corner, run 39
   * - C2
     - The 0.25 ns limit scales 150 ps at typical by the delay ratio of
       1.6, but slews scale by 1.26 to 1.54, so a pin just within 0.25 ns
       at slow can be over 150 ps at typical.
     - high
     - Kept. Sign-off's own clocks check holds every register clock pin
       to 150 ps at typical, and the clock tree check holds every tree pin
       to 0.25 ns at every corner, so both limits are checked.
     - sign-off ``clocks`` and ``make check-clock``, run 39
   * - C3
     - The tree was estimated at 0.086 fF/um, Metal5 without coupling,
       against 0.2 fF/um extracted. At 0.2 fF/um the port to lane pin delay
       is 1.39 ns and the latest sink 2.5 to 2.6 ns, over the 2.2 ns target.
     - medium
     - Metal4 and Metal5 take the extracted 0.78 ohm/um and 0.20 fF/um
       while the tree is built. The insertion target is still missed
       (2.46 ns), as the run record explains.
     - run record "Clock trees and long wires", runs 25 and 28
   * - C4
     - The hub SRAMs' clock advance is set at the fast corner, while hold
       at ``A_DIN`` also binds at the slow corner (0.87 to 1.05 ns). An
       advance of 0.22 ns at fast misses hold by 0.094 ns at slow.
     - medium
     - Kept. The advance only turns hold into setup, and the hold repair
       at both corners pads what is left, on extracted wires.
     - sign-off ``slack`` hold at every corner, run 39
   * - C5
     - The lane's plan had no SRAM clock rule, so a balanced lane tree
       misses hold into the 512x32 SRAMs' ``A_DIN`` by 0.39 ns at slow.
     - medium
     - The SRAM clock advance of section 5.3 applies to the lane as well;
       the plan had left it out. Hold repair pads the rest.
     - sign-off ``slack`` hold of the lane, run 39
   * - C6
     - The 3.5 mW target for tree and gates is below the least such a tree
       can take at typical: 14.2 pF of clock pins and 516 leaf drivers give
       3.95 mW before any wire.
     - medium
     - Target kept as set for this release, and reported against the
       measured figure.
     - run record "Clock trees and long wires", section 4
   * - C7
     - The first segment of a long net is driven by a register, SRAM or
       clamp, not a repeater. A flop's Q at 165 fF has a 1.04 ns
       transition, and an SRAM output allows 64 fF.
     - low
     - The general repair after the repeater pass sizes and buffers those
       drivers; sign-off holds every data pin to 0.85 ns.
     - sign-off ``electrical``, run 39
   * - C8
     - The plan covers ``dsp_clk`` only, not ``hclk`` or the shift clock.
     - low
     - ``hclk`` serves the AHB slave alone and is built by the tree
       builder with the same cells; the shift clock runs on both ports'
       trees. Both are in the clock tree check.
     - ``make check-clock`` in ``scan_shift`` and every mode, run 39

4. Tests by name
----------------

The tests named descriptively above are the testbench runs and the own
simulations listed below. Testbench runs are selected with ``+test=NAME``,
and own simulations are make targets. Every testbench run passes on the
RTL and on both final netlists, and the own checks on the final netlists
pass on run 12 (see the README).

.. table:: Tests of each finding

   ======== ================================================ ==================
   finding  testbench runs and own simulations               assertions
   ======== ================================================ ==================
   R1       ``workload``                                     ``cap_valid`` 512
                                                             cycles per load
   R2       ``workload``                                     
   R3       ``ready_stall``                                  
   R4       ``order_drop``                                   
   R5       ``dsp_reset``, ``deadlines``, ``sim-wrap``       
   R6       ``mbist`` (RTL), ``check-scan`` and              
            ``check-mbist`` on the final netlists            
   R7       ``dsp_reset``, ``ahb_reset``,                    
            ``sim-random-start``                             
   R8       ``order_drop``                                   
   R9       ``deadlines``                                    slot not written
                                                             before read-out
                                                             ends
   R10      ``template``                                     
   R11      ``check-ir`` at both windows                     
   R12      lane IR analysis fed at the landings             
   R13      ``workload`` (``burst_interval_cycles``,         
            ``lane_cycles``)                                 
   R14      ``floorplan-check``                              
   S1       ``ready_stall``                                  
   S2       ``dsp_reset``, ``lanes_off``                     
   S3       ``sim-wrap``                                     
   S4       ``deadlines``                                    
   S5       ``order_drop``                                   
   ======== ================================================ ==================

One case was found while the RTL was integrated, not in a review. A
rejected report could enter the FIFO during a dispatch decision and leave
the batch one reserved place short, so with ``m_est_ready`` low its last
estimate would meet a full FIFO. Reports of both kinds now wait for the
decision to end (interface specification, section 5.4).

A second look at the same rule showed that a report could still enter in
the very cycle in which a decision may start, because the decision's own
flag rises one cycle later. Reports now also wait while a decision may
start. The bench run ``decision_reject`` presents a rejection next to the
start of a decision with ``m_est_ready`` low and checks that the batch
finds its four places.

5. Peak level ECO review
------------------------

The plan of release 1.3 (specification, section 12, and interface
specification, section 7.8, as first written) was reviewed against the
requirements alone before the first ECO run. The review worked the level
formula at boundary values, recomputed the wire lengths and timing of the
new paths, and followed each step of the ECO flow. Its findings, the
ECO's own risks (X1 to X6) and their cover are listed below.

.. list-table:: Peak level ECO review findings and risks
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - Cones compared by their cells and boundary names count a register
       as changed when synthesis maps its unchanged logic differently,
       and miss two cones with the same cells wired differently.
     - high
     - Cones are compared by function on 1,024 patterns of mixed density,
       and the step fails unless exactly the 24 D pins change. Structural
       comparison had marked 7,897 endpoints as changed.
     - ``make eco`` (``scripts/eco_cone.py --expect``), sign-off ``equiv``
   * - E2
     - The unit test's values have all bits below the leading one equal,
       so a level that takes ``b`` as the OR of the lower bits passes
       (``Q`` = 5 gives 4, the OR gives 5).
     - medium
     - The unit testbench adds ``2^k + 1``, ``3 x 2^k`` and
       ``3 x 2^k - 1`` for every ``k``.
     - ``make sim-level``
   * - E3
     - The level already reaches 63 at ``Q = 3 x 2^30``, not only from
       ``2^32``.
     - low
     - Interface specification, section 7.8, says so; the unit testbench
       drives both values.
     - ``make sim-level``
   * - E4
     - The plan said the inputs hold still while the word is presented,
       but ``S_LANE`` of the next lane reloads ``metric_current`` while a
       written word waits for ``m_est_ready``.
     - medium
     - The level only has to be right in the cycle in which the FIFO
       writes the word, in ``S_PRESENT``, where the lane, ``best_cand``
       and the metrics are those of the presented lane. The FIFO then
       holds it. Specification, section 12.1, says so.
     - testbench ``ready_stall`` and every run, which compare the level
       of every estimate
   * - E5
     - Missed and rejected reports must carry 0 in bits 5:0.
     - medium
     - The FIFO's source multiplexer already writes 0 there; the new
       logic only feeds the estimate's input. The patched testbench keeps
       the check that reports have 0 in bits 5:0.
     - testbench ``order_drop``, ``deadlines``, ``decision_reject``
   * - E6
     - The farthest metric register is 2.25 to 2.7 mm of wire from the
       FIFO, not 1.8 mm, so up to three repeaters a path.
     - low
     - Distances recomputed in section 12.1. Repair inserts the
       repeaters; the new paths meet setup by 0.80 ns at the slow corner.
     - sign-off ``slack`` and ``electrical``, ``make eco-nets``
   * - E7
     - Cells with only new neighbours have no position to average, and
       repair buffers could be legalized with base cells free to move.
     - medium
     - Such cells take the mean of their new neighbours over twelve
       passes. Base cells stay locked from placement to routing.
     - ``frozen`` placement (no cell moved), run E3
   * - E8
     - Base nets that gain a load slow existing paths, and their dont_touch
       drivers can't be resized.
     - medium
     - Gate reuse cut the touched base nets to 72. Repair buffers them
       where needed. Sign-off times every endpoint, and the run record
       lists the base paths whose slack changed.
     - sign-off ``slack``, run record "Peak level ECO"
   * - E9
     - Flops with D tied low are what synthesis removes; without them the
       ECO would need new flops, new clock pins and new scan cells.
     - high
     - Release 1.2 kept all 24 (``set_register_policy keep``). The cone
       step fails if an endpoint is missing in either netlist, and the
       ECO stage fails if a register is missing in the database.
     - ``make eco``, ``frozen`` clock tree, ``make check-scan`` on the
       ECO netlist
   * - E10
     - Tie cells left without a load stay in the layout.
     - low
     - The three are removed and listed under ``[frozen]`` except.
     - ``frozen``, goal ``cells_removed``
   * - E11
     - No check shows that the new timing model has arcs to
       ``m_est_data[5:0]`` like bits 63:6.
     - low
     - The hand-off is rebuilt from the ECO's database and sign-off
       parasitics, and ``make check-views`` holds every model's arcs to
       the ECO's own port timing.
     - ``make handoff``, ``make check-views``
   * - X1
     - Gate reuse by equal patterns is not a proof; a gate equal on every
       pattern but not in general gives a wrong level.
     - high
     - Seen in run E2 (bits 4 and 5 of eight registers). Patterns now come
       in groups of 3 to 97% ones; only nets with at least 32 ones and 32
       zeros are reused.
     - sign-off ``equiv`` and ``rtl``, ``make check-equivalence`` on the
       ECO netlist
   * - X2
     - Layout repair restructures synthesized gates, so a gate name of the
       base's synthesis can hold another function in the routed database.
     - high
     - Seen in run E1 (24 registers wrong). Gates are matched on the
       routed netlist.
     - sign-off ``equiv``
   * - X3
     - New paths into flops on gated clocks could meet hold only on the
       flow's estimate.
     - low
     - The 24 flops keep their clocks; the new paths are long. Hold on
       them is 0.08 ns or more at the fast corner.
     - sign-off ``slack`` hold, ``make check-flat``
   * - X4
     - Scan chains through the 24 flops could be broken by the D pin moves.
     - low
     - Only D pins move; SCD, SCE and clocks stay.
     - ``make check-scan`` on the ECO netlist
   * - X5
     - The detailed router reroutes base nets beside the new wires, which
       can slow base paths that the ECO does not touch.
     - medium
     - Accepted. The worst base path lost 0.07 ns (0.510 to 0.439 ns at
       the slow corner) and still has the least slack of the top.
     - sign-off ``slack``, run record "Peak level ECO"
   * - X6
     - A clean ``make`` could drift from release 1.2 once ECO files are in
       the tree.
     - medium
     - The base's DEF and GDS and the lane's are compared with release
       1.2's hashes.
     - ``make check-base``

The locked testbench is not edited. Its changes for the level are the
patch ``eco/peak_level_bench.patch``, which adds the level's model and
comparison and the run ``levels`` and weakens no check. Its hunks touch the
lines below (line numbers of the locked files).

.. table:: Lines of the locked testbench that the patch touches

   ========================== ============ ===============================================
   file                       lines        change
   ========================== ============ ===============================================
   ``stawell_model_pkg.sv``   127 to 133   ``result_word`` takes a level, 0 by default
   ``stawell_model_pkg.sv``   136 to 144   the level goes into bits 5:0;
                                           ``metric_level`` computes it from the metric
   ``stawell_model_pkg.sv``   344 to 356   an estimate's word takes the level of
                                           ``Q[c*]``; ``describe_word`` prints it
   ``stawell_model_pkg.sv``   741 to 747   the check of bits 5:0 at 0 applies to every
                                           status but estimate; estimates are compared
                                           as whole words, level included
   ``stawell_tb.sv``          1207 to 1220 the run prints the range of levels it saw
   ``stawell_tb_tests.svh``   1206 to 1211 new run ``levels``: eight bursts with windows
                                           scaled from 1.25 down to 0
   ``stawell_tb_tests.svh``   1312 to 1317 ``levels`` added to the run list
   ========================== ============ ===============================================

6. Speed grade review
---------------------

The plan of release 2.0 (specification, section 13, as first written) was
reviewed against the requirements and the rest of the specification alone
before the first 125 MHz layout was read. The review recomputed the
budgets at 8.000 ns, worked the SRAM paths with the clock advance, the
clamp enable and the two grades' sign-off through the plan, and found the
four faults V1 to V4. The findings G1 to G5 of the architecture's own
review of the grade are listed with them.

.. list-table:: Speed grade review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - V1
     - SRAM inputs had at least 1.35 ns before an advance of up to
       0.75 ns and lose 0.674 ns at 125 MHz, so -0.07 ns, and the plan's
       only remedy (the ``A_DOUT`` flops) is for the other path.
     - high
     - Both paths are reported together for all 19 macros, and a
       shortfall on an input is closed at its launching register, placed
       at the SRAM's pins; the advance is not raised. The layouts at
       8.000 ns showed no shortfall (inputs at least +1.37 ns in run 46).
     - ``make check-sram``, sign-off ``slack`` of both 125 MHz runs
   * - V2
     - The port table budgeted the test pins as 1.6 ns on ``dsp_clk``,
       but they are timed in scan shift alone, on the 50 ns shift clock.
     - low
     - The row is removed; the test pins keep 20% of the shift clock in
       both grades (the constraints were already so).
     - sign-off ``sdc`` and ``constrained`` of all four runs
   * - V3
     - With ``LANE_ISO`` held at 0 by case analysis in ``func``, the
       clamp enable tree would be timed in no mode.
     - low
     - ``LANE_ISO`` is free in ``func``; only ``lanes_off`` sets it.
       Section 13.3 says so.
     - sign-off ``slack`` in ``func`` at both grades, ``make check-flat``
   * - V4
     - The plan did not say which limits the 125 MHz configurations
       include.
     - low
     - Each configuration includes its grade's locked limits; section
       13.1 says so.
     - ``signoff lock``, sign-off ``sdc``
   * - G1
     - ``LANE_ISO`` through lane 0's clamp to its port register had
       +0.439 ns at 115 MHz, about -0.235 ns at 8.000 ns.
     - high
     - One ``LANE_ISO`` register and its gate at the middle of the spine,
       with a buffered tree balanced to the four lanes, built in the
       placement stage; no copy, so the ``lanes_off`` case analysis and
       the UPF are unchanged.
     - sign-off ``slack`` in ``func`` and ``lanes_off`` at 8.000 ns,
       ``make check-flat``, ``check-isolation``, ``check-upf``,
       ``check-power-cycle``
   * - G2
     - The power workload would run at 8.695 ns for the 125 MHz grade,
       and the 125 MHz top would take the lanes' power from the 115 MHz
       run.
     - medium
     - One design file per grade with its ``dsp_clk`` period; the
       125 MHz top names the lane's 125 MHz sign-off as the lanes'
       report.
     - sign-off ``power`` and ``ir`` of ``stawell_lane_125`` and
       ``stawell_125``
   * - G3
     - 3% of 8.695 ns is 0.26085 ns, under the locked 0.261 ns.
     - medium
     - The constraints take period and uncertainty as pairs per grade
       (8.695 / 0.261 and 8.000 / 0.240 ns) from ``DSP_GRADE``.
     - sign-off ``sdc`` of all four runs
   * - G4
     - The SRAM clock advance cannot add read-path time without taking
       it from the inputs.
     - medium
     - The advance is unchanged; both paths are budgeted and reported
       together, and hold is checked at the fast corner.
     - ``make check-sram`` (both levels' macros, flat, ``func`` and
       ``mbist``)
   * - G5
     - The locked testbench must be release 1.3's with the level merged,
       and no RTL change may alter what the ports show.
     - low
     - The first commit of release 2.0 applies both of release 1.3's
       patches; ``tb/`` is not edited afterwards, and no other RTL change
       was made.
     - ``signoff lock``, sign-off ``bench`` of all four runs

7. Spare cell and ECO review
----------------------------

The plan of release 2.1 (specification, section 14, as first written) was
reviewed against the requirements and the rest of the specification alone,
with the base top's first routed layout with spares at hand. The review
worked the spare counts and distances, the tie loads, scan, clock and reset
of the spare flops, the ECO's logic on the base's timing at 125 MHz, the
AHB behaviour of 0x0138 and the metal-only rules through the plan, and
found the seven faults T1 to T7. The findings S1 to S5 of the
architecture's own review of the release are listed with them. The
covers named ``signoff/pending`` refer to that list at commit
``2348f49``; from release 2.2 on the level floor is built from the RTL,
and the ECO top is no longer signed off.

.. list-table:: Spare cell and ECO review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - T1
     - The ECO's nets between spare modules run 450 um and more, and the
       floor bits about 1.6 mm, from size-1 spares, which gives 2 to 3 ns
       transitions against the 0.85 ns limit; the plan places no repeater.
     - high
     - The mapping puts a spare ``buf_4`` beside the driver of every net
       over 600 um while buffers near it last (eight used). A second
       buffer in each module was not added: the module and the rule were
       fixed before the ECO was planned and are not changed for it. The
       remaining transitions are misses of the ECO top (section 14.9).
     - sign-off ``electrical`` of ``stawell_eco`` and
       ``stawell_eco_125``, ``signoff/pending``
   * - T2
     - The compare reads the FIFO's write data, in which ``est_write``
       gates the level, so ``est_valid`` to the status bits through the
       compare is a one-cycle path that the two-cycle exception cannot
       cover.
     - medium
     - No fix at the cut: the base netlist merges the gate into the level
       bits' last cells, so no base net carries the ungated level. The
       path stays one cycle and is listed as a miss of the ECO top.
     - sign-off ``slack`` of the ECO top, ``signoff/pending``
   * - T3
     - The response override sits on one-cycle paths with +1.75 to
       +2.06 ns, and only one spare module lies within 100 um of the
       ``rsp_rdata`` registers.
     - medium
     - Spare regions for the register block and the FIFO were not added,
       since that would shape the rule for this ECO. The mapping keeps the
       override's cells in a zone around the register block; what is
       still late is listed.
     - sign-off ``slack`` of the ECO top, ``signoff/pending``
   * - T4
     - Renamed flops read as six cells removed and six added in the frozen
       check, against goals of 0.
     - medium
     - The six old and new names stand under the frozen table's
       exceptions with their reason, and the two goals are exactly 6.
       ``make check-metal-only`` compares cells by master, place and
       orientation with the rename list.
     - sign-off ``frozen`` and ``goals`` of the ECO top,
       ``make check-metal-only``
   * - T5
     - On the ECO top the spare map check would miss the renamed flops and
       could fail the distance rule.
     - low
     - The check reads the used list with the new names and counts used
       spares in the distance rule; the rule is the base's.
     - ``make check-spares-top`` in ``checks-eco``
   * - T6
     - The SRAM cells hold resistor markers on Metal1 to Metal3 (purpose
       29), which section 14.5 neither allows to change nor requires to
       equal the base.
     - low
     - The metal-only check takes every purpose of Metal1 and above as
       changeable and compares every cell definition below Metal1; the
       SRAM cells come from the kit's GDS in both tops.
     - ``make check-metal-only``
   * - T7
     - A setup multicycle alone moves the hold check by a cycle.
     - low
     - The exception gives ``-setup 2`` and ``-hold 1`` on the same
       points, with its reason.
     - sign-off ``slack`` (hold) of the ECO top, ``constraints/
       level_floor_eco.sdc``
   * - S1
     - A compare at the FIFO's read would change a word while it is
       presented.
     - high
     - The compare is made at the FIFO's write only; a floor applies to
       estimates written after it takes effect.
     - testbench test ``floor`` of the patched bench (a word held with
       ``m_est_ready`` low keeps its status)
   * - S2
     - The compare of spare gates may not fit the level path in one
       cycle.
     - high
     - The level-to-FIFO class is measured on the base; the paths from
       the level's sources to the status bits take two cycles in the
       ECO's constraints, after a proof that the sources never change at
       the edge before an estimate write.
     - ``make mutant-proofs`` (``level_sources``), and its early-write
       mutant failing; ``make path-classes``; ECO top ``slack``
   * - S3
     - The spare flops' clock and reset: full leaves, gated leaves near
       the FIFO, a lane's reset or the raw pin.
     - high
     - Spare flops hang on the ungated ``dsp_clk`` net before the tree and
       are stitched into the chains in the base; the floor's reset comes
       from the register block's synchronized reset through a spare
       buffer.
     - ``make check-clock``, ``check-scan`` on the ECO top, sign-off
       ``electrical``; the patched bench's reset and power-cycle cases
   * - S4
     - Spare inputs tied to the level's few ties would fail fanout and
       slew, and repair would buffer them.
     - medium
     - Each module has its own ties of at most 8 loads; ties and tie nets
       are dont_touch.
     - sign-off ``electrical`` of both levels, ``make check-spares``
   * - S5
     - The reused flops' names in equivalence and in the metal-only
       comparison.
     - medium
     - The six flops take the patched synthesis' names; the metal-only
       check matches cells by master, place and orientation with the
       rename list.
     - sign-off ``equiv`` of the ECO top, ``make check-equivalence-eco``
       and its fault ``floor_bits_swapped``, ``make check-metal-only``

The speed grade review's V2 said that the test pins are timed in scan
shift alone. The top's limits also give them 20% of ``dsp_clk`` in the
functional modes, and the kit's scan flops check ``SCD`` whatever
``scan_en`` holds, so ``scan_in[15]`` into the first flop of lane 2's
chain is release 2.0's worst flat setup path in ``func`` at both grades.
The flat run applies the lanes' ``scan_en`` case value (all 973 ``SCE``
pins of lane 2 at 0), so no case value was missing. Section 13.2 of the
specification is corrected, and the path keeps its budget.
