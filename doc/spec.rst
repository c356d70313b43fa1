.. ==========================================================================
.. spec.rst : block specification, floorplan and clocking
.. ==========================================================================

Stawell-PTE specification
=========================

Stawell-PTE is the burst preamble rate and timing estimator of a TDMA
satellite return-link hub demodulator. For every burst that the channelizer
announces, it estimates the symbol rate, the timing and the carrier
frequency from the burst's preamble and hands the result to the burst
demodulator. The block is built in IHP SG13G2 for a 115 MHz processing
clock as a strip of about 5,840 x 1,120 um, set between the channelizer on
its north edge and the burst demodulator on its south edge.

The ports, registers, transfer rules, results and arithmetic are specified
in *Stawell-PTE interface*, cited below as the interface specification
with its section. Where the two
documents differ, the interface specification governs.

1. Design
---------

The block has two levels. The always-on top ``stawell`` holds capture,
scheduling, the template memories, the interpolator, the registers and the
isolation clamps. Four instances of the hardened lane partition
``stawell_lane`` hold the transforms and sit on the switched supply. The
names below are used by the sign-off limits and must be kept.

.. table:: Levels, clocks and modes

   ================= ==========================================================
   item              names
   ================= ==========================================================
   levels            ``stawell`` (top), ``stawell_lane`` (partition)
   lane instances    ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``
   clocks            ``dsp_clk`` 115 MHz (8.695 ns), ``hclk`` 50 MHz (20 ns),
                     asynchronous, scan shift 20 MHz (50 ns) on both clock ports
   resets            ``dsp_rst_n``, ``hresetn``, lane ``rst_n`` from the top
   top modes         ``func``, ``lanes_off``, ``scan_shift``, ``mbist``
   lane modes        ``func``, ``scan_shift``, ``mbist``
   sizing parameter  ``DESC_DEPTH``, 16 to 32 descriptor table entries
   ================= ==========================================================

2. Data flow
------------

2.1 Bursts
~~~~~~~~~~

A burst is announced on the sample stream by a one-beat transfer that holds
its identifier and its deadline in cycles. The deadline counts from the
first cycle in which the announcement was presented, so cycles that it waits
at the port are taken off it (interface specification, section 4.3). On
entry the deadline is added to a 26-bit free-running time base, and every
later comparison uses the signed difference, so the block needs no time
reference from outside. A reset of the ``dsp_clk`` domain clears the time
base and the descriptor table together.

The burst's window follows as 512 beats of ``{I, Q}`` samples. Windows of
different bursts may arrive in any order, but a window never precedes its
own announcement. A window whose identifier matches no waiting entry is
dropped and counted. An announcement is never back-pressured by the table
because the windows behind it would then be blocked. It is rejected and
reported instead when the table is full or when an entry with the same
identifier is still waiting for its window (interface specification, section
4.3).

Selected bursts leave the descriptor table at dispatch, and stored bursts
can take at most eight entries. The channelizer may therefore announce at
most ``DESC_DEPTH`` - 8 bursts ahead of their windows, and within that limit
no announcement is rejected for a full table (interface specification,
section 4.4).

2.2 Top units
~~~~~~~~~~~~~

The top units are listed below in data-flow order.

.. table:: Top units

   ==================== =========================================================
   unit                 function
   ==================== =========================================================
   capture              packs sample pairs, writes a free capture slot and binds
                        it to its descriptor
   descriptor table     ``DESC_DEPTH`` entries of identifier, deadline, state and
                        slot, scanned continuously for expiry
   dispatcher           picks up to four stored windows, earliest deadline first,
                        and starts a batch
   batch sequencer      issues one command stream to all four lanes and reads the
                        templates on the lanes' fixed schedule
   capture read-out     streams each selected window to its lane at one sample a
                        cycle, all lanes aligned
   template broadcast   delivers each template word to the operand registers of
                        all lanes in the same cycle
   isolation            an AND clamp on every lane output, followed by a top
                        register
   interpolator         reduces the peak records as they arrive, then computes
                        rate, timing and phase by iterative divider and CORDIC
   estimate output      four-entry FIFO and valid/ready port to the demodulator
   AHB-Lite slave       templates, configuration, status, power and BIST control,
                        crossing to ``dsp_clk`` by request and acknowledge
   memory BIST          March C- engine for the seven top memories and sequencer
                        for the lanes' engines
   ==================== =========================================================

2.3 Expiry and dispatch
~~~~~~~~~~~~~~~~~~~~~~~

An entry expires when it can no longer finish before its deadline, that is
when its deadline is earlier than the time base plus ``BATCH_LATENCY``. The
table is scanned continuously, also while dispatch is held, and an entry
found late keeps a sticky expired mark. Without that mark an entry left
unselected for 2^25 cycles (0.29 s) after its deadline would look valid
again when the 26-bit difference wraps. An expired entry is retired with
status "missed" as soon as the estimate FIFO has an unreserved place for its
report. A selected burst is never retired (interface specification, section
5.1).

A batch starts only when no batch is running, the estimate FIFO is empty and
has no reserved place, ``HOLD``, ``TPL_LOAD``, ``LANE_ISO`` and
``LANE_RESET`` are all 0, ``test_mode`` is low and memory BIST is idle. The
dispatcher then selects up to four stored entries that have not expired,
earliest deadline first, and gives the earliest to lane 0. At dispatch one
FIFO place is reserved for each selected burst and is released when that
burst's estimate is written. Reports of missed bursts take only unreserved
places. One rejected report can wait in a holding register, and a further
rejection while it is full is counted in ``LOST_COUNT`` (interface
specification, sections 5.2 and 5.4). These rules give every estimate of a
batch its place even while ``m_est_ready`` is held low, and they keep a
batch from starting while the lanes are off, clamped or in reset.

2.4 Lane
~~~~~~~~

A lane contains a radix-2 decimation-in-frequency FFT engine that completes
one butterfly every two cycles, with one SRAM read and one write each cycle
and ping-pong between its two work buffers. It also contains a twiddle ROM,
a spectral multiplier ahead of the first inverse stage, a magnitude peak
tracker after the last stage, a March C- engine for its three memories, and
its controller. The arithmetic is fixed point and bit exact to the reference
model (interface specification, section 7).

The last forward stage writes the held spectrum through bit-reversed
addresses, so the spectrum is held in natural bin order. The first inverse
stage then reads it in butterfly order (``k``, ``k`` + 256), which is also
the order in which the template words are broadcast (interface
specification, sections 7.3 and 11.2). The peak tracker's compare and update
of the running maximum and its lag is a single-cycle loop with the magnitude
squarer pipelined ahead of it. Because the last inverse stage writes in
bit-reversed order, the peak and its two neighbours are read back from the
work buffer at the end of each inverse transform (three reads), before the
next transform overwrites it. The tracker keeps only the maximum's magnitude
and lag, so the peak's own sample is read again too.

2.5 Batch
~~~~~~~~~

All four lanes run one batch in lockstep. The steps and their budgets are
derived below, with 10 cycles of pipeline drain per transform stage.

.. table:: Batch budget

   ==================================== ===================== ==========
   step                                 derivation            cycles
   ==================================== ===================== ==========
   dispatch decision                    at most               200
   load window into work buffer 0       512 + 8               520
   forward transform                    9 x (512 + 10)        4,698
   six inverse transforms with records  6 x (4,698 + 16)      28,284
   estimates                            at most               400
   lane, load to last peak record       520 + 4,698 + 28,284  33,502
   batch                                sum of the steps      34,102
   ==================================== ===================== ==========

A lane therefore needs 33,502 of its 36,000 cycles, and a batch of four
bursts gives one burst about every 8,530 cycles against the required 9,000.

3. Memories
-----------

The block contains 19 SRAM macros of the PDK, each with a BIST port and each
behind a wrapper that ties ``A_DLY`` to 1 and puts no logic on ``A_DOUT``.
They are listed below.

.. table:: Memories

   ======================= =================================== ===== ======================================
   memories                macro                               count organisation
   ======================= =================================== ===== ======================================
   capture ``u_cap0..3``   ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 4     two consecutive samples of one window
                                                                     a word, slots 2j and 2j+1 in SRAM j
   template ``u_tpl0..2``  ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 3     one per candidate, word k holds bin k
                                                                     of half B and half A
   lane memories           ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 12    held spectrum, work buffer 0 and work
                                                                     buffer 1 in each lane, one complex
                                                                     sample a word
   ======================= =================================== ===== ======================================

Capture SRAM j holds slot 2j at addresses 0 to 255 and slot 2j+1 at
addresses 256 to 511. Each slot owns one phase of its SRAM, so slot 2j is
read or written on even cycles and slot 2j+1 on odd cycles. A window read
out at one sample a cycle needs one read every two cycles, and an arriving
window needs one write every two cycles on its own slot's phase. Any four
slots can therefore be read out while any free slot fills at full rate, and
read-out never stalls the stream. Odd-slot data arrives one cycle later and
is aligned by one register on the even slots' path. A completed sample pair
that misses its phase waits one cycle in a holding register.

Templates are written over AHB through the bit mask, one half of a word at
a time, only while ``TPL_LOAD`` is set and no batch is running (interface
specification, section 8.2). Setting ``TPL_LOAD`` holds dispatch after the
running batch, so a batch never uses a partly loaded template.

4. Ports
--------

The top ports and their rules are given in the interface specification,
section 2. They are placed by interface on the edges below.

.. table:: Top port placement

   ================= ======================================================= ======== =================
   interface         ports                                                   clock    edge
   ================= ======================================================= ======== =================
   sample stream     ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, dsp_clk  north, over the hub
                     ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tid``
   clock and reset   ``dsp_clk``, ``dsp_rst_n``                                       north, hub centre
   estimates         ``m_est_data``, ``m_est_valid``, ``m_est_ready``        dsp_clk  south, under the hub
   AHB-Lite          ``hclk``, ``hresetn``, ``ahb_*``, ``irq``               hclk     west
   test              ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``   shift    west
   ================= ======================================================= ======== =================

The lane ports are given in the interface specification, section 11.1. They
sit in the hub-facing half of the lane's south edge and face the spine.

5. Modes and clocks
-------------------

5.1 Clocks
~~~~~~~~~~

The clocks are constrained as below, at the slow corner (1.08 V, 125 C)
with 5% OCV, and for hold also at the fast corner (1.32 V, -40 C). The
PDK characterizes its SRAMs for the fast corner at -55 C, and those models
are used there. The setup uncertainty is 3% of each period and the hold
uncertainty is 50 ps.

.. table:: Clocks

   =========== ========== ============ =================== =====================
   clock       period     setup unc.   modes               source
   =========== ========== ============ =================== =====================
   ``dsp_clk`` 8.695 ns   0.261 ns     func, lanes_off,    ``dsp_clk`` port
                                       mbist
   ``hclk``    20 ns      0.6 ns       func, lanes_off,    ``hclk`` port
                                       mbist
   shift       50 ns      1.5 ns       scan_shift          both clock ports
   =========== ========== ============ =================== =====================

``dsp_clk`` and ``hclk`` are asynchronous. Every crossing goes through the
two-flop synchronizer wrapper, and data that crosses is held stable and
qualified by a synchronized request and acknowledge.

5.2 Modes
~~~~~~~~~

Each mode is set by case analysis as below. The test modes run with
VDD_SW on.

.. table:: Mode case analysis

   ============== ============= =========== ============ =========== ===============================
   mode           ``test_mode`` ``scan_en`` ``LANE_ISO`` levels      notes
   ============== ============= =========== ============ =========== ===============================
   ``func``       0             0           0            top, lane
   ``lanes_off``  0             0           1            top         every clamp output is constant
   ``scan_shift`` 1             1           any          top, lane   50 ns clock on both clock ports
   ``mbist``      1             0           any          top, lane   BIST ports selected, ``dsp_clk``
                                                                     at speed
   ============== ============= =========== ============ =========== ===============================

In ``lanes_off`` the case value is set on the output of the ``LANE_ISO``
register, so no path from a lane output is timed.

5.3 Clock structure
~~~~~~~~~~~~~~~~~~~

``dsp_clk`` enters on the north edge at x = 2,710 um, near the centre of
the hub, and the lanes' clock pins sit on their south edges at x = 548,
1,438, 4,002 and 4,892 um. The top's tree is built in two steps from the
floorplan. A script first places a trunk of ``sg13g2_buf_16`` drivers,
finding the port, the lanes and the hub's SRAMs by query.

* A centre driver on the spine, 25 um below the lanes' south edge and under
  the port, fed by the port's root buffer over the 850 um drop.
* A trunk each way along the spine to a side driver midway between that
  side's two lane pins (x = 993 and 4,447 um). A repeater stands wherever a
  run would exceed 900 um, so each 1,720 um run has one.
* A tap (``sg13g2_buf_8``) 12 um south of each lane pin, fed by its side
  driver and driving the lane pin alone.
* Every other sink of the port net is moved to the driver of its region:
  the hub's 3,661 registers and 14 SRAM clock pins to the centre driver, the
  spine and north band of each side to that side's driver.

The trunk is then held, and the tree builder builds the trees below it and
below the 106 clock gates. Leaf clusters hold at most 8 sinks, the kit's
fanout limit, within 250 um. Each is driven by an ``sg13g2_buf_4``, which
spends half the energy of an ``sg13g2_buf_8`` a transition, and the levels
above use ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone, since smaller cells
and inverters gave 10 to 30% more tree cells. It balances every branch within 0.15 ns, through
the trunk and the gates, against each lane's own insertion delay from the
lane's timing view, so that the top's registers and the lanes' registers
share one arrival. Clock nets above the leaves are routed on Metal4 to
TopMetal1. The tree is built with Metal4 and Metal5 at 0.78 ohm/um and
0.20 fF/um, as extracted on the routed trunk at the slow corner, because
the platform's values (0.68 ohm/um, 0.086 fF/um) left out the coupling
capacitance and gave a tree that arrived 0.3 to 0.4 ns later once routed
(run record "Clock trees and long wires").

The lane's tree is built by the tree builder alone, from its south-edge
pin, with ``sg13g2_buf_8`` and ``sg13g2_buf_16``, the same cluster limits
and wire values and a skew limit of 0.10 ns. Its leaves are
``sg13g2_buf_8``, because ``sg13g2_buf_4`` leaves made the lane's tree
0.06 ns later, and cells of size 4 and below throughout gave one to three
more levels.

The figures below are the design targets at the slow corner. The
measured values are given in the run record.

.. table:: Clock tree targets

   ======================================= ========== ===========================================
   figure                                  target     basis
   ======================================= ========== ===========================================
   port to the latest sink of either level 2.2 ns     a quarter of the period
   spread of the top's register arrivals   0.30 ns    skew limit and what routing adds
   top clock buffers and inverters         1,200      4,958 sinks need 620 leaf drivers at a
                                                      fanout of 8, plus the gates' own clusters
                                                      and the upper levels
   top tree and gates, power               3.5 mW     release 1.1 less a third
   ======================================= ========== ===========================================

The SRAM clock pins are advanced on purpose. An SRAM input needs 0.32 to
0.34 ns of hold at the fast corner against -0.10 to 0 ns for a flop, while
the read path is the tightest in the block (section 9.1) and the inputs
have over 1 ns of setup in hand. After the tree is built, each SRAM's leaf
clock buffer is moved to the first tree net of the same polarity that runs
at least 0.2 ns ahead of it at the fast corner, and far enough ahead at
both corners to bring the worst hold slack into its SRAMs to 0.10 ns, and
tree buffers that the move leaves without loads are removed. The need is
measured from the inputs' own hold slack from release 2.1 on, since the
registers that drive an SRAM sit on other branches than its leaf (run
record "Hold repair of release 2.1's base"). The SRAM inputs then keep at
least 2.1 ns of setup at 125 MHz. Hold repair then works to a margin
of 0.03 ns over the 50 ps uncertainty, on the same extracted wires as
sign-off (run record "Hold repair of both levels").

5.4 Transition limits
~~~~~~~~~~~~~~~~~~~~~

Both levels' constraints set the transition limits below, at every corner.
Sign-off holds data pins to them, and the clock tree check (section 11.2)
holds every pin of both levels' clock trees, in every mode.

.. table:: Transition limits

   =========== ======= =======================================================
   path        limit   derivation
   =========== ======= =======================================================
   clock       0.25 ns sign-off holds register clock pins to 150 ps at the
                       typical corner, and release 1.1's clock arrivals were
                       1.6 times as long at the slow corner (2.68 against
                       1.70 ns), so 0.15 x 1.6 = 0.24 ns, rounded up
   data        0.85 ns about 10% of the 8.695 ns period, between the 0.64
                       and 1.26 ns points of the cells' input transition
                       index, which runs from 0.019 to 2.51 ns
   =========== ======= =======================================================

At the top, repair keeps a 40% margin on the data limit. Case analysis
holds ``test_mode`` and ``scan_en`` constant in every mode, so the nets of
those ports are repaired once more on the routed layout with their case
values lifted, since sign-off holds them to the limit as well.

5.5 Resets
~~~~~~~~~~

Both resets assert asynchronously and are released through the reset
synchronizer wrapper of their own clock. Their minimum length, the effect
of each reset alone and the behaviour of the ports during reset are given in
the interface specification, section 3. The lanes' ``rst_n`` comes from the
``LANE_RESET`` register in functional use, and from the ``dsp_rst_n`` pin in
test mode, where the synchronizers are bypassed.

6. Power
--------

6.1 Domains and isolation
~~~~~~~~~~~~~~~~~~~~~~~~~

The top is on VDD, which is always on, and the four lanes are on VDD_SW.
Both supplies are 1.2 V and share VSS. VDD_SW is switched on the board, so
no switch cell is placed in the block. The UPF declares the two domains,
their supply states, and an isolation strategy at the parent on every lane
output with clamp value 0, mapped onto the RTL clamps. The isolation signal
is the net ``LANE_ISO`` AND NOT ``test_mode``.

``LANE_ISO`` and ``LANE_RESET`` are ``dsp_clk`` registers written over AHB,
and both reset to 1. They are scan flops, so test mode overrides both to
keep shift and BIST from being cut by them. A write to ``POWER`` that sets
either bit while a batch is running ends with ERROR and has no effect
(interface specification, section 8.1).

6.2 Power sequences
~~~~~~~~~~~~~~~~~~~

The chip's power manager switches VDD_SW on the board and must keep the
power-up and power-down sequences of the interface specification,
section 9, which order the supply, ``CTRL.HOLD``, ``LANE_RESET`` and
``LANE_ISO``. While the lanes are off the top goes on accepting
announcements and windows, and bursts that reach their deadline are
reported as missed. Note that a reset of ``dsp_rst_n`` alone sets
``LANE_ISO`` and ``LANE_RESET`` again, so the power-up steps from the
``POWER`` writes on must be repeated before the next batch.

6.3 Grid
~~~~~~~~

The lane grid is Metal5 horizontal and TopMetal1 vertical. Metal5 crosses
the SRAMs' Metal4 supply pins, and the lane's supply pins are on TopMetal1.
The top runs horizontal TopMetal2 trunks of VDD, VDD_SW and VSS along the
full length of the strip, joined to the lane pins and to the top's
TopMetal1 straps by TopVia2. Top signals stay at or below TopMetal1.

Each rail enters through six taps on TopMetal2, one at the centre of each
sixth of the length, that is at x = (2i + 1) x 5,439.84 / 12 um for i = 0
to 5 (453, 1,360, 2,267, 3,173, 4,080 and 4,987 um). Over the lanes the
VDD_SW and VSS trunks alternate at a pitch of at most 150 um and land on
every lane TopMetal1 supply strap. The lane's own IR analysis feeds its grid
only at these landing points, so the drop along its TopMetal1 straps is
counted at the lane level.

6.4 IR drop budget
~~~~~~~~~~~~~~~~~~

The heaviest load is all four lanes in the first stage of a template pass
while a window arrives at full rate. Static drop is proportional to the
current and adds across the two levels, so the 2% limit at 1.25 times that
load becomes 2% / 1.25 = 1.6% at the load itself. It is divided between the
levels as below. The top takes the larger share because its trunks carry
the current of all four lanes along the strip.

.. table:: IR drop budget per rail at the heaviest load

   ================ ======== ========
   part             share    at 1.2 V
   ================ ======== ========
   top              1.0%     12.0 mV
   lane             0.6%     7.2 mV
   sum              1.6%     19.2 mV
   sum x 1.25       2.0%     24.0 mV
   ================ ======== ========

The load step of a batch, with four capture SRAMs reading and a window
arriving, draws about 1.4 times the template pass's power on VDD and the
hub's VSS. The IR analysis therefore also covers that window, and each rail
is held to its budget at the worse of the two.

7. Test
-------

Both levels have full mux-D scan with ``sg13g2_sdfrbp_1`` flops and
integrated clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en``)
behind the clock gate wrapper. The chains are balanced within each level.
Chain 0 holds the 95 ``hclk`` flops first, then a lockup latch ahead of the
``dsp_clk`` flops. The lengths below are those of the first placement.

.. table:: Scan chains

   ========== ================== =====================
   level      chains             length
   ========== ================== =====================
   top        0 to 3             1,263 to 1,264 flops
   lane k     4k + 4 to 4k + 7   240 to 241 flops
   ========== ================== =====================

In test mode the reset synchronizers are bypassed so that the resets are
controlled from the pins, and neither ``LANE_ISO`` nor ``LANE_RESET`` acts.

Memory BIST runs March C- through every macro's BIST port at ``dsp_clk``
speed, started by ``MBIST_CTRL.START`` with ``test_mode`` high. The write is
accepted only in test mode (interface specification, sections 8.1 and 10).
The top engine tests its seven memories one at a time, and each lane's
engine tests its three in turn, so only one top macro and one macro in each
lane are active at once and BIST power stays below the functional heaviest
load. March C- makes 10 accesses per word, so one macro takes 10 x 512 =
5,120 cycles and the top's seven take 35,840 cycles, which sets the BIST
time. A lane's three take 15,360 cycles.

8. Floorplan
------------

8.1 Regions
~~~~~~~~~~~

The floorplan follows the data flow. The hub sits at the centre, which
shortens the template broadcast and the read-out to two lane widths and
makes lanes 0 and 3, and lanes 1 and 2, symmetric. The die was planned at
5,840 x 1,120 um. With the lane outline of section 8.3 it is
5,439.84 x 1,005.48 um (5.47 mm2), with the core 20 um inside it, and the
regions of the routed layout are given below in um.

.. table:: Floorplan regions

   ================ ================================ ============ ======================================
   region           x                                y            contents
   ================ ================================ ============ ======================================
   lane 0, lane 1   20 to 880, 910 to 1,770          155 to 881   ``u_lane0``, ``u_lane1``, R0
   hub              1,800 to 3,640                   20 to 985    seven SRAMs, capture, scheduler,
                                                                  interpolator, BIST, registers
   lane 2, lane 3   3,670 to 4,530, 4,560 to 5,420   155 to 881   ``u_lane2``, ``u_lane3``, MY
   spine            20 to 1,770, 3,670 to 5,420      20 to 155    pipeline registers, clamps, AHB slave
                                                                  at the west end
   channels         880 to 910, 1,770 to 1,800,      155 to 881   30 um between neighbouring lanes and
                    3,640 to 3,670, 4,530 to 4,560                between lane and hub
   ================ ================================ ============ ======================================

8.2 Hub
~~~~~~~

The seven hub SRAMs stand rotated (191 x 784 um) side by side in facing
pairs, from west to east capture 0 and 1, template 0 and 1, template 2
alone, and capture 2 and 3. Each pair shares a channel of about 100 um that
holds its ``A_DOUT`` registers and opens to the north edge (stream) and to
the hub's south band (spine, interpolator, estimates). Seven macros of
191.34 um, four channels of 100 um and three gaps of 20 um take 1,799 um,
so the hub is 1,840 um wide.

8.3 Lane
~~~~~~~~

The lane uses Metal1 to TopMetal1. The held spectrum and work buffer 0 lie
along its north edge with their pins facing south, work buffer 1 lies in
the south corner away from the hub with its pins facing north, and the
datapath fills the band between them. The lane's pins sit in the
hub-facing half of its south edge.

The lane outline is set by utilization. Standard-cell area after scan
insertion is 52% of the core area outside the macros and their 10 um halos
at the floorplan. The outline is derived below.

.. table:: Lane outline

   ======================================= ==================================== ==========
   quantity                                derivation                           value
   ======================================= ==================================== ==========
   standard-cell area                      18,000 cells x 18 um2                0.33 mm2
   free area                               0.33 mm2 / 0.52                      0.63 mm2
   macros with halos                       3 x (436.64 x 211.34 um)             0.28 mm2
   lane area                               0.63 + 3 x 0.092 mm2                 0.91 mm2
   planned outline                         960 x 950 um                         0.912 mm2
   synthesized cell area after scan        14,070 cells                         0.18 mm2
   final core height                       0.18 mm2 / 0.52 + macros, 853 um     718 um
                                           wide
   final outline                           core plus the 3.4 um ring            860 x 726 um
   die size                                four lanes, hub, channels, spine     5,440 x 1,005 um
   ======================================= ==================================== ==========

Synthesis gave 184,515 um2 of standard cells after the scan swap, against
the 324,000 um2 planned, so the lane was resized to keep 52%. Its width is
set by the two SRAMs on the north edge, and the floorplan check measures
51.9% (run record "First placement of both levels"). The die follows at
5,439.84 x 1,005.48 um, and the supply taps move with it to x = 453, 1,360,
2,267, 3,173, 4,080 and 4,987 um.

8.4 Long wires
~~~~~~~~~~~~~~

The buses that cross the strip (the template broadcast, the capture
read-out and the lane outputs) run in hops of up to 1.4 mm between
register stages (section 9.3). Their long horizontal runs are routed on
Metal5. Before the general repair, every net of the top is buffered with
``sg13g2_buf_4`` alone, the other buffers being barred for that pass, so
that no wire runs more than 800 um unbuffered. The general repair then has
every cell and makes the local fixes of slew, load and timing. The spacing
and cell are derived below at the slow corner.

.. table:: Repeater derivation

   ================================== ===================================== =============
   quantity                           derivation                            value
   ================================== ===================================== =============
   Metal5 resistance                  0.103 ohm/sq at 0.2 um                0.52 ohm/um
   wire capacitance with coupling     712 pF over 3.60 m of wire, release   0.20 fF/um
                                      1.1 sign-off
   ``sg13g2_buf_4`` drive             Liberty delay and transition slopes   1.09, 1.55
                                                                            kohm
   ``sg13g2_buf_4`` input, intrinsic  Liberty                               3.5 fF,
                                                                            0.19 ns
   delay-optimal spacing              sqrt(2 (t0 + Rd Cin) / (r c))         1.9 mm
   load of an 800 um segment          800 x 0.20 fF + next input            0.165 pF
   slew at the segment's end          1.55 kohm x 0.165 pF, plus 0.03 ns    0.29 ns
                                      of wire
   delay of a segment                 0.19 + 1.09 x 0.165 + wire            0.44 ns
   ================================== ===================================== =============

The wire's own delay matters little on this process at the slow corner,
so the spacing is set by the driver's slew. At 800 um a ``sg13g2_buf_4``
leaves a third of the data limit, which holds the repair's 40% margin
with room for local loads. A ``sg13g2_buf_2`` would use the whole of that
margin (0.51 ns) and a ``sg13g2_buf_1`` would pass the limit (1.0 ns),
while a ``sg13g2_buf_8`` adds 2.3 times the input load and 1.6 times the
area for slew that is not needed.

9. Timing budgets
-----------------

9.1 SRAM read
~~~~~~~~~~~~~

The PDK's SRAMs take 6.4 to 6.6 ns from clock to ``A_DOUT`` at the slow
corner. The read path is budgeted below for the slow end of that range.

.. table:: SRAM read path

   ================================ ===========
   item                             ns
   ================================ ===========
   period                           8.695
   setup uncertainty                -0.261
   clock to ``A_DOUT`` with 5% OCV  -6.93
   left for skew, wire and setup    1.50
   ================================ ===========

Every ``A_DOUT`` bit therefore goes straight into a flop placed at the pin.
The 16 x 16 multipliers take two pipeline stages.

9.2 Ports
~~~~~~~~~

The external delays and the time left inside the block are given below.

.. table:: Port budgets

   ============================= ========= =========== ===================== ==========
   ports                         clock     external    derivation            internal
   ============================= ========= =========== ===================== ==========
   ``s_axis_*`` inputs           dsp_clk   3.5 ns      8.695 - 3.5 - 0.261   4.93 ns
   ``m_est_*`` outputs           dsp_clk   3.5 ns      8.695 - 3.5 - 0.261   4.93 ns
   ``ahb_*`` and ``irq``         hclk      9 ns        20 - 9 - 0.6          10.4 ns
   ============================= ========= =========== ===================== ==========

9.3 Template broadcast
~~~~~~~~~~~~~~~~~~~~~~

Each template word must reach the operand register of every lane within
four cycles of its read, in the same cycle in all lanes. The stages below
have the same depth for every lane. Measured along the spine from the hub
centre (x = 2,920 um), the farthest lane pin is 2,420 um away in both
directions (x = 500 and 5,340 um).

.. table:: Template broadcast stages

   ======= ========================================= ======================
   cycle   register                                  hop from previous
   ======= ========================================= ======================
   0       template SRAM samples the address
   1       hub register at the ``A_DOUT`` pins       1.50 ns left
   2       spine register                            about 1 mm
   3       top register beside the lane's pins       at most about 1.4 mm
   4       lane operand register                     inside the lane
   ======= ========================================= ======================

Because a word reaches the lane's pins three cycles after its read, the
sequencer reads the first template word of an inverse command in cycle
``TPL_LEAD`` - 3 as counted at the lane's pins (interface specification,
section 11.2). The capture read-out and the peak records use the same spine
register stages with free latency. Every lane output passes its clamp and
then a top register beside the lane's pins.

Long paths are fixed in the RTL until placed slow-corner timing, with scan
flops, clock gates, OCV and uncertainty, is within 5% of the period.

10. Size
--------

The plan's estimate by unit is given below beside the first synthesis.
Level totals are the flow's flat synthesis with registers kept, and unit
figures come from a synthesis that keeps the hierarchy, so the units do not
add up exactly to the totals. ``DESC_DEPTH`` was set at the first synthesis,
within 16 to 32, to bring the top nearest 15,000 cells: the top came to
24,626 cells at 32 entries and 22,432 at 16 before the interpolator's state
was clock gated, so the table has 16 entries, and the channelizer may have
eight bursts announced ahead of their windows.

The top is 14% over its plan, mostly in the interpolator, which keeps about
260 bits of record state for each lane, and in the read-out, whose 64-bit
four-way multiplexer ahead of each lane lets two lanes read one capture
memory. The lane is 22% under its plan, mostly because the twiddle ROM and
the controller came out far smaller than estimated. The planned sizes in
the sign-off limits are left as they are.

.. table:: Cell count by unit

   ========================================== ========= ================
   unit                                       planned   synthesized
   ========================================== ========= ================
   descriptor table and dispatcher            3,700     2,920 (16 entries)
   interpolator and peak reduction            4,500     6,209
   capture, read-out, estimate FIFO           2,100     3,707
   template broadcast                         800       524
   AHB slave, registers, crossings            1,800     1,464
   clamps and spine registers                 1,200     1,099
   memory BIST and lane sequencer             900       781
   batch sequencer, time base                 --        551
   top total                                  15,000    17,076
   butterfly and complex multiplier           3,500     5,210
   spectral multiplier                        2,800     4,545
   twiddle ROM                                2,000     709
   peak tracker                               2,200     1,907
   SRAM ports, address generators,            6,500     793
   controller, pipeline registers
   March C- engine and lane BIST              1,000     365
   lane total                                 18,000    14,070
   block total (top and four lanes)           87,000    73,356
   ``DESC_DEPTH``                             32        16
   ========================================== ========= ================

Layout adds the clock trees, the repair buffers and the hold buffers. The
placed standard cells of run 17 are given below, counted by
``scripts/cell_count.py`` from the routed DEF files, without fill cells,
decoupling cells and antenna diodes. The block holds 19 SRAMs, seven at
the top and three in each lane.

.. table:: Placed standard cells, run 17

   ============================ ========= ======= ====== ========= =======
   level                        logic     tree    hold   all       SRAMs
   ============================ ========= ======= ====== ========= =======
   lane, each                   15,485    245     4      15,734    3
   top                          25,377    2,314   308    27,999    7
   block (four lanes and top)   87,317    3,294   324    90,935    19
   ============================ ========= ======= ====== ========= =======

The corrected sizes are therefore 17,076 synthesized and 27,999 placed
cells for the top, and 14,070 synthesized and 15,734 placed cells for each
lane, 90,935 placed cells in all against the plan's 87,000. Logic here
includes the buffers that repair inserts for slew, capacitance and setup.

11. Sign-off
------------

Each level has its own sign-off configuration, which includes that level's
locked limits. The lane is the main partition and is signed off first. The
testbench prints two throughput figures, which the limits hold.

.. table:: Throughput figures

   ============================================= ============ ======================================
   line printed by the testbench                 limit        measured over
   ============================================= ============ ======================================
   ``FIGURE burst_interval_cycles N``            9,000        mean cycles between estimates in the
                                                              sustained workload, after the first
                                                              batch
   ``FIGURE lane_cycles N``                      36,000       longest batch, from the load command
                                                              to the last peak record
   ============================================= ============ ======================================

The sustained workload saturates the stream with windows back to back and
announcements ahead, because an offered rate of exactly one burst per 9,000
cycles would count the first burst's latency and queueing in the mean.

11.1 RTL freeze
~~~~~~~~~~~~~~~

The RTL of both levels is frozen at the commit that the README names.
Coverage of the testbench is at least 90% of lines and of branches at both
levels, and is checked in CI. A later change to the RTL needs a reason from
a report, a review or a failing test, and the commit that makes it names
that reason.

11.2 Own checks
~~~~~~~~~~~~~~~

The project's own scripts measure what the sign-off command does not. They
cover utilization, channel widths, the tap count, the combined IR drop of
both levels times 1.25, flat timing across the hierarchy, chain balance,
the template broadcast latency, the antenna ratios of both GDS files and
the equivalence of both final netlists to the RTL.
The antenna check runs the kit's deck with only diodes of over 0.16 um2
relaxing a net's ratio, because the kit's deck also counts a driver that
only a higher metal joins, which leaves a missing diode at a lane's edge
unseen. They also run a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, a lane power cycle on the final netlist and memory
BIST on the final netlist. The power intent is read by the layout tool's
UPF reader and held to the final netlists, and the hand-off timing models
are held to the block's own port timing. Each of these checks but the
model check and the equivalence check is also run on a copy with a planted
defect, as a fault entry of the sign-off configurations, so that every
sign-off run shows it failing. The model check was seen to fail on a
timing model with edited tables and on one with a kinder reset arc. The
equivalence check failed on two damaged copies of the top's netlist only
as undecided, after 6.5 minutes each, so neither has a fault entry.

The clock tree check (``make check-clock``) times the flat design from
both levels' sign-off netlists and parasitics in every mode at the slow,
typical and fast corners. It follows each clock from its port through
buffers, inverters, clock gates and any other combinational cell, into
the lanes, down to the clock pins of registers, latches and SRAMs. The
worst slew at every pin on the way, inputs and outputs of tree cells and
clock pins alike, must stay within the clock path transition limit of the
constraints. A branch that a mode gates off is held to the same limit.
The check fails on a tree without clock pins, a pin without a slew, a tree
net without parasitics and constraints without a clock path limit. It
also records the ``dsp_clk`` arrivals at the sinks of both levels, the
spread and mean of the top's register arrivals, the arrival just inside
each lane's clock pin and the tree cells of each level. Its fault entry
raises the resistance of one leaf net of the top.

11.3 Surviving mutants
~~~~~~~~~~~~~~~~~~~~~~

Eleven mutants survived the testbench in the sign-off draws of runs 12 and
17. Two of them are now caught by testbench checks: the count of every
lane memory's reads and writes in each batch, and a late-element fault that
the ``mbist`` run plants in lane 0's work buffer 1. The other nine survive
run 20 and are compared with the unchanged RTL (``make mutant-proofs``).
Each comparison applies the mutant to a copy of the RTL, starts from a
reset held for two clock edges, lets the reset assert again at any time,
and holds ``scan_en`` at 0. A register that the mutant leaves without reset
may start at any value, and SRAMs and black boxes are compared at their
pins. The compared level is the smallest module, or group of modules, at
whose ports the mutant can differ. A group is a wrapper that connects the
real modules as the design does and leaves every other input free, except
for a condition that the RTL guarantees and the wrapper states. The
equivalence checker makes each comparison. Where it found no relation
between the registers within its budget, SymbiYosys makes the same
comparison on a miter of the two levels (marked "formal"): its PDR engine on
the outputs alone, or, where PDR was undecided after 45 minutes, induction
over four cycles on a miter that compares every register but the listed
free ones, with invariants that the same run proves (marked "induction").
The PDR flow finds the counterexample of ``tpl_bcast.sv:69`` at its own
module in 2 s. The induction harnesses fail on a deliberately wrong
mutant (the candidate loaded inverted) of either group, in the base case at
step 11 for the template group and in the induction step for lane control.
All nine are shown equivalent at their level, as listed below.

.. table:: Surviving mutants and their comparison

   ======================== ============================ ========================== ==================================================
   module:line              mutant                       result                     argument
   ======================== ============================ ========================== ==================================================
   ``capture.sv:212``       ``wr_slot`` without reset    equivalent (capture)       ``wr_slot`` is read only through ``wr_fire``, and
                                                                                    ``wr_valid`` rises on the same ``pair_clk`` edge
                                                                                    that loads ``wr_slot``.
   ``lane_control.sv:76``   ``op[1]`` stuck at 0 in the  equivalent (lane control)  A start needs ``ctl_op`` of 2 or less, so ``op``
                            forward decode                                          holds 0, 1 or 2, for which the forward flag does
                                                                                    not change.
   ``divider.sv:35``        ``count[2]`` read inverted   equivalent (divider)       The stored count runs 10, 13, 8, 11, 14, 9, 12, 7,
                                                                                    2, 5 and reads as 14, 9, 12, 15, 10, 13, 8, 3, 6,
                                                                                    1, so ``done`` still rises after ten steps. The
                                                                                    idle count is never read.
   ``march_engine.sv:90``   ``drain_count[1]`` inverted  equivalent (lane BIST)     With a read latency of 2 the drain runs 2, 3, 0
                            outside the running state                               instead of 2, 1, 0 and ends in the same cycle. The
                                                                                    count is reloaded before each drain.
   ``march_engine.sv:108``  ``check_valid`` without      equivalent (lane BIST,     The BIST clock runs while ``rst_n`` is low and
                            reset                        reset held for 4 edges,    ``bist_ren`` is then 0, so every edge of reset
                                                         formal)                    shifts a 0 into the three bits of ``check_valid``
                                                                                    and three edges clear it. The checker was
                                                                                    undecided after 600 s.
   ``peak_tracker.sv:41``   ``input_valid`` without      equivalent (peak tracker,  Lane control decodes ``sample_valid`` from
                            reset                        reset held for 4 edges)    ``busy``, which the reset clears, so one edge of
                                                                                    reset clears ``input_valid``. The registers after
                                                                                    it are reset.
   ``dispatcher.sv:123``    ``pick_slots`` not cleared   not equivalent             ``pick_slots`` keeps the last batch's slots at and
                            when a decision starts       (dispatcher), equivalent   above ``pick_count``, which restarts from 0 with
                                                         (dispatcher and read-out,  every decision. The read-out loads every lane's
                                                         formal)                    slot at ``dispatch`` but uses it only where
                                                                                    ``lane_loaded``, its copy of ``pick_mask``, is
                                                                                    set. The checker passed on one thread (72 s) and
                                                                                    was undecided on three (273 s).
   ``tpl_bcast.sv:69``      ``cand_q`` loads             not equivalent (template   ``cand_q`` differs only in the cycle after a pass
                            ``pass_cand`` in every cycle broadcast), equivalent     start and while the sequencer's candidate is 3
                            without a pass start         (sequencer, broadcast,     outside a pass. The sequencer keeps its candidate
                                                         lane port and registers,   until its next command, which waits for
                                                         induction, free            ``lane_done``, and no lane reports done before the
                                                         ``cand_q``)                518-cycle broadcast of an inverse command has
                                                                                    ended. The invariants fix the read window's shape,
                                                                                    keep the sequencer waiting through it, and tie
                                                                                    both copies of ``cand_q`` to the candidate from
                                                                                    its second cycle on.
   ``lane_control.sv:101``  ``cand`` without reset       equivalent (lane control   ``cand`` is loaded by every start and read only
                                                         and peak tracker, reset    into beat 0 of a peak record. A record needs
                                                         held for 4 edges,          ``position`` at 511, which takes 512 samples of
                                                         induction, free ``cand``   an inverse command, so a start has loaded
                                                         and the tracker's          ``cand`` first. The invariants tie the tracker's
                                                         unreset datapath)          valid bits and position to the count of the last
                                                                                    inverse stage and list the states of the record.
   ``sram_512x32.sv:25``    ``A_BIST_CLK`` of work       caught by the testbench    The late-element fault in lane 0's work buffer 1
                            buffer 1 inverted            (``mbist``)                is found only by the first read of the last March
                                                                                    element, which the inverted BIST clock shifts.
   ``lane_control.sv:97``   read window of 520 words     caught by the testbench    Every stage keeps its source SRAM reading for
                                                         (every run)                extra counts, so the reads of each batch exceed
                                                                                    the counts of the stage rule.
   ======================== ============================ ========================== ==================================================

An undecided comparison would not count as shown. The comparisons marked "reset held
for 4 edges" let the lane's reset assert at any time but release it only
after four edges of ``dsp_clk``. The top holds it for at least 16 edges:
the reset pins last at least 160 ns (interface specification, section 3),
which is 18 edges, and a ``LANE_RESET`` pulse needs two ``POWER`` writes,
whose requests reach ``dsp_clk`` one request and acknowledge handshake
apart (135 ns).

12. Peak level ECO
------------------

Release 1.3 adds the peak level to the result word (interface
specification, sections 6 and 7.8). The burst demodulator compares it with
a threshold of its own to drop weak detections. The change is made as a
functional ECO on the routed top of release 1.2. The lanes are not
changed, and their GDS and views are reused as they are.

From release 2.0 on, the level is ordinary RTL (``rtl/top/peak_level.sv``)
and is synthesized and laid out with the rest of the top. The ECO flow
below is release 1.3's. Its patches, scripts and sign-off configuration
are no longer in the head, and ``make signoff`` in a checkout of release
1.3's commit rebuilds that release.

12.1 Logic
~~~~~~~~~~

The level is formed by the new module ``peak_level`` in the interpolator,
from the metric of the best candidate. The metrics of candidates 0 and 1
stay in the lane's metric registers, and that of candidate 2 in
``metric_current``, which the estimate job loads in its ``S_LANE`` state.
The interpolator holds the lane counter, ``best_cand`` and these registers
from ``S_LANE`` until it leaves ``S_PRESENT``, and the FIFO writes the word
in ``S_PRESENT``, since an estimate always has a reserved place. The level
therefore needs no register of its own and the estimate takes no extra
cycle. Once written, the level stays in the FIFO's word register however
long ``m_est_ready`` is low. The burst interval and the lane cycles are
unchanged. The FIFO's source multiplexer writes 0 into bits 5:0 of missed
and rejected reports, as before.

Synthesis of release 1.2 kept the 24 flops of bits 5:0 of the FIFO's
words (``u_fifo.g_word[e].word_reg[5:0]``), scan-stitched on their entry's
gated clock, with their D pins tied low by three tie cells, and the read
multiplexer to ``m_est_data[5:0]``. The ECO therefore adds no flop, no
port and no clock gate. It drives the 24 D pins from new logic and
changes no other register's next state. The three tie cells are left
without a load and are removed.

The new paths run from the lane counter and the metric registers, which
lie 3.7 to 4.1 mm from the west edge at heights of 0.02 to 0.92 mm,
through the lane and candidate multiplexers and the leading-one encoder to
the FIFO, 2.31 to 2.37 mm from the west edge near the south edge. The
farthest register is about 2.6 mm of Manhattan wire from the FIFO, so the
repeater rule of section 8.4 gives up to three repeaters a path. No timing
exception is added: the paths are timed in one cycle.

12.2 ECO flow
~~~~~~~~~~~~~

The RTL and testbench changes are the patches ``eco/peak_level_rtl.patch``
and ``eco/peak_level_bench.patch``, which make applies to a copy of
``rtl/`` and ``tb/`` in ``build/eco/src``. The frozen RTL, testbench and
scripts are not edited, and a clean ``make`` still builds release 1.2's
database byte for byte. ``make eco`` then runs these steps.

1. The patched RTL is synthesized with the base's synthesis script and
   constraints. Registers keep their names.
2. ``scripts/eco_cone.py`` evaluates the D-pin cone of every register and
   the cone of every output port in the base's and the patched synthesis
   on 1,024 patterns of the registers' outputs, the ports and the macro
   pins. The patterns are drawn by name, in groups with 3 to 97% ones, so
   that both netlists see the same values. Endpoints whose patterns differ
   are changed. The step fails unless they are exactly the 24 D pins
   above.
3. The changed cones are taken from the patched synthesis back to
   register outputs, ports and macro pins. A cone net whose patterns equal
   those of a gate output in the base's routed netlist is taken from that
   gate instead of being copied, where that output's patterns have at
   least 32 ones and 32 zeros. Equal patterns are not a proof: the
   equivalence checks of sign-off and of the project prove the result.
4. In the base's routed database the cone's cells are created under the
   names ``eco_cone_N``, their inputs join the nets of the named register
   outputs and reused gates, and the changed D pins move from the tie nets
   to the cone's outputs. Tie cells left without a load are removed.
5. Fill cells are removed. Each new cell starts at the mean of the pins of
   its base neighbours, and one with only new neighbours at the mean of
   theirs, over twelve passes. Every base cell is locked from here until
   routing, while the detailed placer legalizes the new cells.
6. Every base cell and every net that the ECO does not touch is set
   dont_touch. Repeaters at the 800 um spacing, design repair with the
   base's margins, and setup and hold repair then act on the new and
   touched nets alone. Cells that repair adds are renamed ``eco_*``.
7. The wires of every net on a new cell's pins and of every touched base
   net are removed, and incremental global routing, detailed routing and
   antenna repair rebuild them. Fill cells and the supply connections
   follow, as in the base's repair stage.
8. The database, DEF, GDS, views and netlist are written to
   ``build/stawell_eco``.

12.3 Frozen layout
~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration ``stawell_eco`` includes the top's locked
limits unchanged. Its ``[frozen]`` table starts from release 1.2's routed
top and holds the ports, pins, pin order, outline, placement and clock
tree. The three removed tie cells are the only exceptions. ``equiv``
compares the final netlist with the patched RTL's synthesis, and ``rtl``
with the patched RTL.

The ECO's own targets are held as goals. They are set from the patch's
needs, as the table below shows.

.. table:: ECO targets

   =============== ========= ===========================================================
   figure          bound     reason
   =============== ========= ===========================================================
   cells_added     600       the changed cones' gates in the patched synthesis (513 if
                             none were reused) and the repeaters for up to 2.6 mm of
                             wire on 72 touched nets
   cells_moved     0         base cells are locked while the new ones are placed
   cells_resized   0         base cells are dont_touch during repair
   cells_removed   3         the tie cells of the 24 D pins, left without a load
   nets_rerouted   1,500     about 420 nets on new pins and touched base nets, and
                             their neighbours, which the detailed router moves as
                             well (1,172 in runs E3 and 44)
   =============== ========= ===========================================================

12.4 Checks
~~~~~~~~~~~

``make signoff`` builds and signs off the lane, the base top and the ECO
top, and runs every own check on the ECO's final netlist and GDS as well.
The scan check shifts through every chain of the ECO netlist, which keeps
the base's chains, since no flop is added. The testbench compares the
level in every estimate of every run, and a unit testbench drives the
level logic at ``Q`` of 0 to 3, at every power of two, one below and one
above it, at ``3 x 2^k`` and one below it, and at the saturating values.
CI runs the ECO configuration's lock, design and testbench checks on the
patched copy and the unit testbench.

The testbench's runs give levels of 0 to 29, since their windows never
drive a metric near ``2^32``. Levels of 32 and more, and the saturation,
are therefore reached by the unit testbench alone. Of the mutants that
sign-off drew over the patched RTL in run 44, one survivor lies in
``peak_level``: bit 5 of the constant in ``position == 6'd32`` inverted,
which removes the saturation. The unit testbench fails on that change (11
of its 340 values), but sign-off counts only the block's testbench, and
no proof shows that the block's inputs cannot drive the metric to
``2^32``.

13. Speed grades
----------------

Release 2.0 is the block at two speed grades. The 125 MHz grade serves a
hub whose processing clock runs at 125 MHz, so the 9,000-cycle burst
interval takes 72.0 us instead of 78.3 us (13,889 bursts a second against
12,778). Function, ports, modes, memories, partitions, outline, pin order
and pin positions are those of release 1.3, so a chip floorplanned with
release 1.3's abstract takes release 2.0 in its place. One layout of each
level is built at 8.000 ns and signed off at both grades.

13.1 Clocks
~~~~~~~~~~~

The grades differ in ``dsp_clk`` alone, as the table below gives. The
setup uncertainty is 3% of the period, rounded up to the picosecond, and
the constraints take each grade's period and uncertainty as a pair, since
3% of 8.695 ns (0.26085 ns) lies under the 0.261 ns that the 115 MHz grade
requires. ``hclk`` stays at 50 MHz, scan shift at 20 MHz and the hold
uncertainty at 50 ps in both grades.

.. table:: dsp_clk by grade

   ======== ========== ============ ======================= ==================
   grade    period     setup unc.   burst interval          bursts a second
   ======== ========== ============ ======================= ==================
   115 MHz  8.695 ns   0.261 ns     9,000 cycles, 78.3 us   12,778
   125 MHz  8.000 ns   0.240 ns     9,000 cycles, 72.0 us   13,889
   ======== ========== ============ ======================= ==================

The constraints of each level read the grade from ``DSP_GRADE`` (115 or
125). Synthesis and layout build the 125 MHz grade. The sign-off
configurations ``stawell_lane`` and ``stawell`` include the locked limits
of the 115 MHz grade and set 115 in every mode. ``stawell_lane_125`` and
``stawell_125`` include the locked limits of the 125 MHz grade, which are
those of the 115 MHz grade with ``dsp_clk`` at 8.000 ns and 0.240 ns, and
set 125. Each level's other settings are shared by its two
configurations. Each grade has its own
design file whose clock period is passed to the testbench, so the power
workload runs ``dsp_clk`` at the period of the constraints it is judged
with, and the top of each grade takes the lanes' power from the lane's
sign-off at the same grade.

13.2 Budgets at 8.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Every path in one ``dsp_clk`` cycle loses 0.674 ns of slack at 125 MHz
(0.695 ns of period less 0.021 ns of uncertainty). The port budgets stay
in nanoseconds, as the neighbours give them, so the time left inside the
block shrinks as below. The test pins get 20% of their clock outside in
every mode: of the 50 ns shift clock in scan shift, and of ``dsp_clk`` in
the functional modes (1.6 ns at 125 MHz), where ``scan_en`` is held low
but the kit's scan flops still check setup and hold at ``SCD``. So a path
from ``scan_in`` to the first flop of a lane's chain is timed in ``func``
with 6.4 ns inside the block, and it was the worst flat setup path of
release 2.0 at both grades (+0.448 ns at 125 MHz, run record "Release
2.1").

.. table:: Port budgets at 125 MHz

   ============================= ========= =========== ===================== ==========
   ports                         clock     external    derivation            internal
   ============================= ========= =========== ===================== ==========
   ``s_axis_*`` inputs           dsp_clk   3.5 ns      8.000 - 3.5 - 0.240   4.26 ns
   ``m_est_*`` outputs           dsp_clk   3.5 ns      8.000 - 3.5 - 0.240   4.26 ns
   ``ahb_*`` and ``irq``         hclk      9 ns        20 - 9 - 0.6          10.4 ns
   ============================= ========= =========== ===================== ==========

The SRAM read path keeps 0.83 ns for skew, wire and the flop's setup, as
the table below shows.

.. table:: SRAM read path at 125 MHz

   ================================ ===========
   item                             ns
   ================================ ===========
   period                           8.000
   setup uncertainty                -0.240
   clock to ``A_DOUT`` with 5% OCV  -6.93
   left for skew, wire and setup    0.83
   ================================ ===========

The SRAM clock advance of section 5.3 moves slack from the SRAM inputs to
the read path. The inputs had at least 1.35 ns of setup before the advance
of 0.5 to 0.75 ns at the slow corner, and lose 0.674 ns at 125 MHz, so
about +0.18 to -0.07 ns remain. The advance is therefore not increased.
Both SRAM paths are budgeted together and reported together, the worst
setup into every SRAM input pin and out of every ``A_DOUT`` at the slow
corner in ``func`` and ``mbist``. A shortfall on the read path is closed
at the ``A_DOUT`` flops, which stand at the pins. A shortfall on an
input is closed at the register that launches it, by placing it at the
SRAM's pins, and the advance of that SRAM is not raised to help its read
path.

The template broadcast keeps its four stages and its latency of four
cycles in every lane (section 9.3), and the capture read-out and peak
records keep their spine stages. Their hops of about 1 to 1.4 mm lose
0.674 ns each. The lane's worst path had +0.931 ns at 115 MHz, about
+0.26 ns at 125 MHz.

13.3 Clamp enable
~~~~~~~~~~~~~~~~~

The worst top path of release 1.3 runs from ``LANE_ISO`` through a clamp
of lane 0 to its port register (+0.439 ns at 115 MHz, about -0.235 ns at
125 MHz). In that layout the register sat near the west edge with the
control registers, and the 172 clamp enables hung on one net that repair
had strung with small buffers along the strip, 5.4 ns from the register
to the farthest clamp. The fix is in the layout, not the RTL. The single
``LANE_ISO`` register and its isolation gate stand at the middle of the
spine, and a buffered tree balanced to the four lanes drives the clamps.
A driver at the centre feeds one driver each way along the spine, midway
between that side's two lanes, each of which feeds a driver at the centre
of each lane's clamps, with repeaters at the 800 um spacing of section
8.4. The lane drivers feed the clamps through leaf buffers of at
most eight loads. The tree's cells and nets are kept out of timing and
design repair. The register stays one flop, so the ``lanes_off`` case
analysis and the UPF's isolation signal are unchanged. In ``func``
``LANE_ISO`` is not held by case analysis (the 0 of section 5.2 is its
functional value), so the paths from it through the clamps to the port
registers are timed in ``func`` at both grades.

13.4 Pins
~~~~~~~~~

Release 1.3 placed its pins by interface regions, and the placer put each
pin where its logic lay, so a new netlist moves them. The top's floorplan
therefore places every signal pin at its layer, position and size in
release 1.3's abstract, read from the pin table
``tests/cases/release_1.3_pins.tsv`` that ``scripts/pin_table.py``
generated from that abstract. The own check ``make check-pins`` compares
the new abstract with the same table, pin by pin, and the supply rails by
layer and shape. A pin may move along its edge only where a report shows
the need, and the integration notes then list the move.

The lane's outline is release 1.3's as well. Its floorplan takes a fixed
190 rows instead of sizing the core from the cell area, which for the
125 MHz netlist rounds up to 191 rows (run 49: 627,520 um2 against the
624,300 um2 limit). In 190 rows the lane starts at 52.0% utilization.

13.5 RTL
~~~~~~~~

Release 2.0's RTL is release 1.3's with the peak level merged and the one
change for timing below. An RTL change for timing must follow a report's
path, and is listed here with the report, path, mode and corner that call
for it, and in the run record. No change may alter what the ports show
beyond what the interface specification leaves free, since the reference
model belongs to the locked testbench.

.. list-table:: RTL changes for timing
   :header-rows: 1
   :widths: 22 40 38

   * - report
     - path, mode and corner
     - change
   * - sign-off ``slack`` of ``stawell_125``, run 50 (-0.163 ns; the flow
       read -0.247 ns)
     - ``u_ahb.req_addr[2]`` to ``u_port3.spine_tpl_data[19]``, ``func``,
       slow corner. The request register near the west edge selects the
       template word that is broadcast to the spine register of lane 3,
       4.1 mm and a 3:1 multiplexer in one cycle.
     - ``tpl_bcast`` holds the access's template and half (``tpl_sel``,
       ``tpl_half``) in registers of its own from ``tpl_req``, so the word
       multiplexer's select comes from beside it. The request stays
       unchanged until its acknowledge, so the word read back is the same.

13.6 Power and checks
~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. The heavy window's 104.5 mW at
115 MHz becomes about 114 mW at 125 MHz, and the IR drop at 1.25 times
that load is estimated at about 0.72% on the worst rail, inside the 2%
budget and the 1.0% / 0.6% split of section 6. Power and IR are analysed
at 125 MHz, the binding grade.

``make signoff`` builds both levels from a clean checkout, runs the four
sign-offs, and runs every own check on the final netlists and GDS. The
checks that depend on the clock (clock tree slew, combined IR, the
netlist simulations) run at 125 MHz, and flat timing runs at both grades,
each against the top's sign-off at that grade. The top abstract's pins are
compared with a table of release 1.3's, generated from its LEF. The
hand-off set gives one GDS, LEF, netlist and SPEF, Liberty per corner and
mode, and the SDC of each grade.

14. Release 2.1: spare cells and a metal-only ECO
-------------------------------------------------

Release 2.0 has no spare cells, so any change to it after tape-out needs new
base layers. Release 2.1 is release 2.0 with spare modules laid out in both
levels, which forms the 2.1 base and is signed off at both grades, and a
first metal-only ECO on the base top that adds the ``LEVEL_FLOOR`` register
and weak estimates. The ECO rewires spare cells and changes no layer below
Metal1 and no cell's placement. Ports, modes, memories, partitions,
outline, pin order and pin positions are those of release 2.0, so the chip
takes release 2.1 in its place. After reset the ECO top behaves as release
2.0 does, except that offset 0x0138 answers OKAY instead of ERROR
(interface specification, section 8.1).

From release 2.2 on, the level floor is ordinary RTL
(``rtl/top/level_floor.sv``) and is synthesized and laid out with the rest
of the top, on a base that keeps the spare modules of sections 14.1 to
14.4 (section 15). The ECO flow of sections 14.5 to 14.9 is release 2.1's.
Its patches, scripts, make includes and sign-off configurations stay in
the tree but are no longer called by the build or CI, and ``make
signoff`` in a checkout of commit ``2348f49`` runs them.

14.1 Spare module
~~~~~~~~~~~~~~~~~

Every spare cell belongs to a spare module of 19 cells in two adjacent rows
of about 41 um. The first row holds the two flops with the ties ``low0``
and ``high0``, and the second the gates with the ties ``low1`` to
``low3``. A module covers 306.6 um2. Its cells and the use that each kind
is kept for are listed below.

.. table:: Spare module

   ================ ======================== =====================================================
   cells            master                   kept for
   ================ ======================== =====================================================
   ``flop0..1``     ``sg13g2_sdfrbp_1``      new register bits, already clocked, in a scan chain
                                             and with a reset pin
   ``mux0..1``      ``sg13g2_mux2_1``        the hold multiplexer of a register with an enable,
                                             and selection
   ``nand0..1``     ``sg13g2_nand2_1``       decodes and comparisons
   ``nor0..1``      ``sg13g2_nor2_1``        decodes and comparisons
   ``inv0..1``      ``sg13g2_inv_1``         polarity
   ``aoi0``         ``sg13g2_a22oi_1``       two AND terms merged in one cell
   ``xor0``         ``sg13g2_xor2_1``        equality and magnitude compares
   ``buf0``         ``sg13g2_buf_4``         a long net or one at its fanout limit
   ``dly0``         ``sg13g2_dlygate4sd3_1`` hold on a new short path
   ``low0..3``      ``sg13g2_tielo``         the module's own ties low
   ``high0``        ``sg13g2_tiehi``         the module's own tie high, for the flop resets
   ================ ======================== =====================================================

Instances are named ``spare_<region>_<NN>_<cell>``, where ``NN`` counts
the region's modules from 00, and the tie nets
``spare_<region>_<NN>_low<k>_tie`` and ``spare_<region>_<NN>_high0_tie``.
No net shares a name with an instance, because the extraction's name map
then holds one name twice and sign-off reads such a net as unextracted.
The scan stitch names each spare flop's ``Q`` net ``<instance>_scan_q``.

14.2 Distribution
~~~~~~~~~~~~~~~~~

The modules are spread by a rule that was fixed before the ECO was
planned and is not changed for it. The spare stage counts the standard
cells of each region on a trial global placement, then unplaces every
movable cell again. A level has ceil(s x N / 19) modules by share, with N
its standard cells and s 2% at the top and 1% in the lane, split over the
regions in proportion to their cells by largest remainder. Each region is
then raised to the least count that puts every point of every row segment
within 300 um of a module centre at the top and within 200 um in the lane
(Euclidean). The bands take a line of modules along x at their middle row,
the hub channels a line along y in each channel, and the lane a grid.

The top's regions are found by query of the rows after the floorplan, with
the lanes' edges and the hub's x range (section 8.1) read from the
database.

- ``north``: rows at or above the lanes' top edge, along the whole strip.
- ``spine_west`` and ``spine_east``: rows below the lanes' bottom edge,
  west and east of the hub.
- ``hub_south``: rows below the lanes' bottom edge within the hub's x
  range.
- ``hub_channel``: rows within the hub's x range between the lanes' bottom
  and top edges, which are the four channels between the SRAM columns.
- ``ahb``: the cells of the AHB slave (``u_ahb.*``), which lie in the
  west spine and are not counted in ``spine_west``. Its modules are
  placed at the centroid of those cells.

The lane has one region, ``core``, which holds every row segment. The
figures below come from a run of the spare stage on the base, whose
netlist is release 2.0's. The AHB slave's 185 cells are those that keep
the ``u_ahb`` prefix after synthesis, and the region takes one module
although its share rounds to none.

.. table:: Spare modules by region

   =============== =============== ========= ============ ========
   region          standard cells  by share  for distance placed
   =============== =============== ========= ============ ========
   ``north``       2,684           3         10           10
   ``spine_west``  2,231           3         4            4
   ``spine_east``  2,977           3         4            4
   ``hub_south``   3,083           3         4            4
   ``hub_channel`` 5,897           6         8            8
   ``ahb``         185             0         --           1
   top             17,057          18        --           31
   lane ``core``   14,148          8         6            8
   =============== =============== ========= ============ ========

The farthest row point lies 274 um from a module in the north band, 233 um
in the spine and the hub's south band and 198 um in the channels. In the
lane the eight modules stand on a grid of four columns and two lines, and
the farthest point lies 167 um away. The top holds 589 spare cells
(9,506 um2) and each lane 152 (2,453 um2). Spare cells are counted apart
from the logic in the cell tables of section 10, and the lane's
utilization of 52.0% at the floorplan becomes 52.7% with its spares.

14.3 Tie-off
~~~~~~~~~~~~

Every spare input is tied within its own module, to a tie cell with at
most 8 loads. Ties shared by a whole level would give nets of hundreds of
pins over millimetres, which fail the fanout and slew limits and which
repair would buffer with cells that are not spares. The inputs are
connected as below.

.. table:: Spare inputs

   ================ ================================== ====================================== =========
   input kind       pins                               connection                             tie loads
   ================ ================================== ====================================== =========
   flop clock       ``CLK`` of both flops              the level's ungated ``dsp_clk`` port   --
                                                       net, a leaf after the clock tree
   flop scan enable ``SCE``                            ``scan_en``                            --
   flop scan data   ``SCD``                            the previous element of a scan chain   --
   flop data        ``D``                              ``low0``                               8
   flop reset       ``RESET_B``                        ``high0``                              2
   multiplexer      ``A0``, ``A1``, ``S`` of both      ``low0``, with the flops' ``D``        8
   nand, nor        ``A``, ``B`` of the four gates     ``low1``                               8
   inv, a22oi, xor  every input of the two inverters,  ``low2``                               8
                    the a22oi and the xor
   buf_4, dlygate   ``A`` of both                      ``low3``                               2
   ================ ================================== ====================================== =========

Every output is open (``Q_N``, ``X``, ``Y``), except a flop's ``Q``, which
feeds the next element of its scan chain alone.

14.4 Spares in the flow
~~~~~~~~~~~~~~~~~~~~~~~

*Placement.* The spare stage runs after the grid and before global
placement. It places every module on two rows at its centre and fixes its
cells, so global placement puts the logic around them and no later stage
moves them.

*Clock tree.* The spare flops are sinks of the ungated ``dsp_clk`` port
net, so at the top the trunk step moves them to their region's driver like
any other register. The tree builder puts them in leaf clusters of at most
8 sinks and balances them with the other leaves, so a flop that the ECO
uses is already clocked at the tree's common arrival. Gated leaves are not
used, because the gated leaves near the FIFO tick only on FIFO writes and
a register on them would lose its writes.

*Repair.* The spare gates, ties and tie nets are dont_touch in every
stage, so no repair stage sizes, buffers or removes them. The spare flops
are not dont_touch, because the stitch stage and the tree builder must
connect their scan and clock pins, so their fixed places hold them, and
the spare map check holds their masters. Unused spares stay unused.

*Scan.* The stitch stage takes the spare flops into the level's chains
like any other flop, and the chains stay balanced within one flop. The
top's 62 spare flops lengthen its four chains by 15 or 16 flops each, and
a lane's 16 lengthen each of its chains by 4. An ECO that uses a spare
flop changes no chain.

*Equivalence.* With ``scan_en`` held low an unused spare reaches no
register and no port, since its outputs are open and a flop's ``Q`` feeds
only the next scan data input. The equivalence checks therefore treat
unused spares as unobservable and name each of them, by its
``spare_*`` instance, instead of passing unmatched cells in general.

14.5 Metal-only rules
~~~~~~~~~~~~~~~~~~~~~

The ECO's layout is the base top's routed database with nets changed and
nothing else. No cell is added, removed, moved, resized or swapped, and no
repair stage that inserts or sizes cells runs. Hold and slew on new paths
are fixed only with spare buffers and delay cells. The ECO's GDS holds
exactly the base's cell references, each with the same cell, position and
orientation, and the lane's GDS is the base's.

The layers that the ECO may change are the interconnect layers of the
kit's KLayout layer map, given below with their GDS layer numbers. Each
may carry its drawing (0), pin (2) and text (25) purposes.

.. table:: Layers that the ECO may change

   =============== ========== ================================================
   layer           GDS layer  use
   =============== ========== ================================================
   ``Metal1``      8          cell pins and local routing
   ``Via1``        19
   ``Metal2``      10
   ``Via2``        29
   ``Metal3``      30
   ``Via3``        49
   ``Metal4``      50
   ``Via4``        66
   ``Metal5``      67         long horizontal runs, lane grid
   ``TopVia1``     125
   ``TopMetal1``   126        top signals and straps, lane grid
   ``TopVia2``     133        top only
   ``TopMetal2``   134        top only, supply trunks
   =============== ========== ================================================

The rule allows ``TopVia2`` and ``TopMetal2`` to change at the top, where
they carry the rails. The ECO's signal routing keeps to ``Metal1`` to
``TopMetal1``, as the base's does (section 6.3).

Every layer below ``Metal1`` must equal the base's. The standard cells and
the SRAMs, and so both GDS files, contain the layers below, as drawn and
as marked. The kit's other layers below ``Metal1``, such as ``nSD`` (7/0),
``ThickGateOx`` (44/0), ``PWell`` (46/0) and ``SalBlock`` (28/0), are in
neither GDS file and must stay absent.

.. table:: Layers below Metal1 that must equal the base's

   =================== ========== ================================================
   layer               GDS        contents
   =================== ========== ================================================
   ``Activ``           1/0        active area of cells and SRAMs
   ``GatPoly``         5/0        gate poly
   ``Cont``            6/0        contacts to active and poly
   ``pSD``             14/0       p+ implant
   ``NWell``           31/0       n-well
   ``DigiBnd``         16/0       SRAM marker
   ``SRAM``            25/0       SRAM marker
   ``TEXT``            63/0       cell labels
   ``Recog.diode``     99/31      antenna diode marker, top only
   ``prBoundary``      189/4      cell and macro outlines
   unnamed             235/4      a marker of the 512x32 SRAM that the layer map
                                  does not name
   =================== ========== ================================================

14.6 Weak estimates
~~~~~~~~~~~~~~~~~~~

The ECO adds the register ``LEVEL_FLOOR`` (0x0138, bits 5:0, reset 0) in
the ``dsp_clk`` register block. An estimate whose level is below the floor
is written into the result FIFO with status 3 (weak) and every other field
as an estimate, and missed and rejected reports are unchanged. The
comparison is made only when the FIFO writes the word, so a word in the
FIFO or at the port never changes (interface specification, sections 5.4,
6 and 8.1).

The new logic is held in one module, ``level_floor``
(``rtl/top/level_floor.sv``), instance ``u_floor`` of ``stawell``. Its
ports join nets that exist in the base netlist, as below.

.. table:: level_floor ports

   ======================== ===== ====== ===================================================
   port                     dir   width  base net
   ======================== ===== ====== ===================================================
   ``clk``                  in    1      ungated ``dsp_clk``
   ``rst_n``                in    1      the register block's synchronized ``dsp_clk`` reset
   ``req_valid``            in    1      AHB slave's ``dsp_clk`` request registers
   ``req_write``            in    1      AHB slave's ``dsp_clk`` request registers
   ``req_addr``             in    16     AHB slave's ``dsp_clk`` request registers
   ``req_wdata``            in    6      bits 5:0 of the request's write data
   ``rsp_error_next``       in    1      next state of the register block's ``rsp_error``
   ``rsp_rdata_next``       in    6      next state of ``rsp_rdata[5:0]``
   ``rsp_error_floor``      out   1      new next state of ``rsp_error``
   ``rsp_rdata_floor``      out   6      new next state of ``rsp_rdata[5:0]``
   ``write_status``         in    2      the FIFO's ``write_data[63:62]``
   ``write_level``          in    6      the FIFO's ``write_data[5:0]``
   ``write_status_floor``   out   2      new ``write_data[63:62]`` at every word register
   ======================== ===== ====== ===================================================

The module computes the following, with ``floor`` the six register bits.
In the base an access to an unmapped offset gives a next state of error 1
and data 0, so the floor is ORed into the data of a read and the error is
cleared at 0x0138::

   select             = (req_addr == 16'h0138)
   write              = req_valid & req_write & select
   read               = req_valid & ~req_write & select
   floor              <= write ? req_wdata : floor
   rsp_rdata_floor[i] = rsp_rdata_next[i] | (read & floor[i])
   rsp_error_floor    = rsp_error_next & ~(req_valid & select)
   weak               = (write_status == 2'b00) & (write_level < floor)
   write_status_floor = write_status | {weak, weak}

The patched RTL's register block also decodes 0x0138, so that its write
and refusal logic see a mapped RW register. That changes nothing else.

The change holds the six flops with their hold multiplexers, the 16-bit
address decode, the read-back, the error clear, a 6-bit comparison and the
status bits. Synthesized from the spare masters alone (with ``and2`` and
``or2``, which a spare ``mux2`` with one data input on a tie builds) it
takes 59 cells: 6 flops, 12 ``mux2``, 15 ``nand2``, 18 ``nor2``, 3
inverters, 3 ``a22oi``, one ``and2`` and one ``or2``. A spare ``a22oi``
with ``B1`` and ``B2`` left on their tie stands for a ``nand2``, and a
``nor2`` or an ``xor2`` with one input on a tie for an inverter. The top
holds 62 spares of each two-a-module kind and 31 of the others. The six flops are spare flops,
already clocked from ungated ``dsp_clk`` leaves and in a chain. Their
``RESET_B`` moves from the module's ``high0`` to the register block's
synchronized reset, through a spare ``sg13g2_buf_4`` where that net is at
its fanout limit. A lane's reset would clear the floor on every
power-down, and the raw pin has no synchronizer.

The RTL change and the testbench change are patches in ``eco/``, which
make applies to a copy. The testbench patch changes the register test,
which expects ERROR at 0x0138, and the model, which rejects status 3. The
frozen RTL, testbench and scripts are not edited, so a clean ``make``
still builds the base. The ECO stage then runs these steps.

1. ``level_floor.sv`` is synthesized alone, with the spare masters as the
   only cells allowed.
2. Each of its cells is mapped to a free spare of its master, or of a
   master that stands for it, within a zone: the compare near the FIFO's
   cut points, the response override near the register block's, the rest
   near the other ports. Annealing with a fixed seed then shortens the
   nets, and a spare ``buf_4`` beside its driver takes each net over
   600 um while buffers near the driver last.
3. The six spare flops are renamed to the names that the patched
   synthesis gives the floor register. An instance name is on no mask.
4. On the base top's routed database, with every object found by query,
   the inputs of the mapped spares leave their tie nets and join the new
   nets, and the ``D`` pins of ``rsp_error``, ``rsp_rdata[5:0]`` and the
   FIFO words' status bits move to the module's outputs.
5. The changed nets are routed incrementally, and the database, DEF, GDS,
   views and netlist are written for the ECO top.

14.7 Level path
~~~~~~~~~~~~~~~

The paths from the level's sources to the FIFO form a path class of their
own. They start at the interpolator's lane counter (``u_interp.lane``), its
candidate registers (``u_interp.g_lane[k].cand_reg``) and its metric
registers (``u_interp.g_lane[k].g_metric[c].metric_reg`` and
``u_interp.metric_current``). They end at the status bits 63:62 and the
level bits 5:0 of the FIFO's words (``u_fifo.g_word[e].word_reg``).
Release 1.3 had +0.803 ns on them at 115 MHz, which is about +0.13 ns at
125 MHz, and release 2.0's classes did not list them. The compare adds
about 25 size-1 spare cells in four or more stages, across modules that
stand 360 to 540 um apart (section 14.2), or about 2 ns at the slow
corner. The class is measured on the 2.1 base at both grades before the
ECO is planned.

If one cycle cannot be met with spare gates, the sources must first be
shown stable for at least two cycles before every estimate write, by a
proof or a testbench assertion that fails on a mutant writing one cycle
earlier. Only then are the paths from those sources to those bits
constrained as two-cycle paths, in the ECO's constraints alone. The
interpolator holds all of them from ``S_LANE`` until it leaves
``S_PRESENT``, in which the FIFO writes the estimate (section 12.1).

14.8 Sign-off
~~~~~~~~~~~~~

Release 2.1 has six sign-off configurations, as below. The two of the ECO
top include the top's locked limits of their grade unchanged. Their
``[frozen]`` table starts from the base top's routed database and holds
the ports, pins, pin order, outline, placement, clock tree and the layers
below ``Metal1``. Their own goals hold the cells added, removed, moved and
resized at 0.

.. table:: Sign-off configurations of release 2.1

   ===================== ========================== ======== ===============================
   configuration         design                     grade    limits
   ===================== ========================== ======== ===============================
   ``stawell_lane``      lane with spares           115 MHz  lane, 115 MHz
   ``stawell_lane_125``  lane with spares           125 MHz  lane, 125 MHz
   ``stawell``           base top with spares       115 MHz  top, 115 MHz
   ``stawell_125``       base top with spares       125 MHz  top, 125 MHz
   ``stawell_eco``       ECO top                    115 MHz  top, 115 MHz, and ``[frozen]``
   ``stawell_eco_125``   ECO top                    125 MHz  top, 125 MHz, and ``[frozen]``
   ===================== ========================== ======== ===============================

Equivalence of the ECO top maps the six used spare flops to the patched
RTL's floor register explicitly, by the names of step 3, and the
metal-only comparison matches cells by master, position and orientation,
with the list of renamed instances recorded. Every own check runs on the
ECO top's netlist and GDS as on a base top, and on the base top as well. The spare map check runs on both levels. It counts the spares
of each region and kind, requires every spare input to be tied within its
module to a tie of at most 8 loads and every output to be open, with a
flop's ``Q`` only in a scan chain, and holds the farthest row point from a
spare flop, a spare gate (mux, nand, nor, inv, a22oi, xor) and a spare
buffer (``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``) to the level's
distance limit. It writes the spare table, one row for each spare cell
with its level, region, module, instance, master, position and state (used
or free).

The hand-off set is built from the ECO top, and its abstract and pins equal
release 2.0's. Release 2.0 stays rebuildable, since ``make signoff`` in a
checkout of its release commit ``cef509c`` rebuilds it.

14.9 Outcome of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The ECO was made with spares alone and passes the metal-only check, the
frozen comparison and equivalence to the patched RTL, but it does not meet
timing and transition limits. The ECO's nets between spare modules run
450 um and more, and six floor bits and the response override cross
1.1 to 2 mm between the AHB slave, the register block and the FIFO, all
driven by size-1 spares except where one of the eight free ``buf_4`` near
a driver takes the net. ``est_valid`` reaches the FIFO's status bits
through the compare in one cycle (design review, T2), which the two-cycle
exception does not cover. The misses stood in ``signoff/pending`` at
commit ``2348f49`` with their figures, and release 2.0 stayed the released
block. The spare module
and rule are not changed for this ECO. A later ECO of this kind needs
spares nearer the logic that it changes, or a buffer in each module
beside the gates.

15. Release 2.2: level floor in the RTL and three repairs
----------------------------------------------------------

Release 2.2 is laid out again from the RTL. The RTL is release 2.1's ECO
top, with the level floor of section 14.6 in the top's RTL, and three
repairs of the top's control logic. Ports, modes, memories, partitions,
outline, pin order and pin positions are those of release 2.0. The spare
modules are placed by the rule of section 14.2 on the new netlist, and
the lane is release 2.1's lane, unchanged.

15.1 Level floor
~~~~~~~~~~~~~~~~

The module ``level_floor`` and the register block's decode of 0x0138 are
those of section 14.6. Synthesized and placed with the rest of the top,
the paths from the level's sources to the FIFO's status bits are one-cycle
paths like every other, in the level path class of section 14.7. The
two-cycle paths of release 2.1's ECO constraints and the proof behind them
are not used.

15.2 Repairs
~~~~~~~~~~~~

The three repairs are listed below with the rule that each restores.

.. table:: Repairs of release 2.2

   ===================== ======================================== ============================================
   unit                  change                                   rule (interface specification)
   ===================== ======================================== ============================================
   ``ahb_slave``         the held address and direction load      an access cut by ``hresetn`` takes effect
                         only while the synchronized ``hclk``     once or not at all (section 3)
                         reset is released
   ``dispatcher``        passes after the first take only the     the earliest deadline goes to lane 0, and
                         entries eligible in the first pass       estimates leave in deadline order (5.2, 5.4)
   ``desc_table``,       no decision starts while an expired      every burst gives one result, within the
   ``stawell``           entry waits for its report, unless its   bound of section 5.1
                         window is being written
   ===================== ======================================== ============================================

A request cut by ``hresetn`` can still be issued by the ``dsp_clk`` side up
to two ``dsp_clk`` cycles after the reset asserts, so its held fields must
not change during the reset. The first pass of a decision records which
entries were eligible at its visit, 16 flops at a table depth of 16. A
decision held for reports starts once they are written, which with the
FIFO empty takes at most one scan of the table (``DESC_DEPTH`` + 4
cycles).

15.3 Sign-off
~~~~~~~~~~~~~

Release 2.2 has four sign-off configurations, ``stawell_lane`` and
``stawell`` at 115 MHz and ``stawell_lane_125`` and ``stawell_125`` at
125 MHz, with the locked limits of their names. ``make signoff`` builds
both levels from the RTL, runs the four sign-offs and every own check, and
``make handoff`` builds the set from the top. The testbench holds one test
for each repair (``ahb_reset_pipeline``, ``store_during_decision`` and
``expiry_saturated``), which fail on release 2.1's RTL.
