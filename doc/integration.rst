.. ==========================================================================
.. integration.rst : hand-over and integration notes for the chip
.. ==========================================================================

Stawell-PTE integration notes
=============================

Stawell-PTE is delivered as one hard block, ``stawell``, for the hub
demodulator chip in IHP SG13G2. It is a strip of 5,439.84 x 1,005.48 um
placed between the channelizer on its north edge and the burst demodulator
on its south edge. Release 2.0 is one layout signed off at two speed grades
of the processing clock ``dsp_clk``, 115 MHz and 125 MHz, with the
function, ports, outline, pin positions and power intent of release 1.3,
so a chip floorplanned with release 1.3's abstract takes it in its place.
Release 2.1 adds spare cells to both levels and, in its ECO top, the
``LEVEL_FLOOR`` register and weak estimates (sections 8 and 9), with
release 2.0's ports, modes, outline, pin order and pin positions. Release
2.2 has the level floor in its RTL, is laid out from the RTL with the
spare modules, and repairs three faults of the top's control logic
(release notes), with the same ports, modes, outline and pins. The
block contains four lane partitions on the switched supply VDD_SW. The rest of the block, which holds the templates, deadlines
and registers, is on the always-on supply VDD. Ports, registers and sequences
are specified in *Stawell-PTE interface*, cited below as the interface
specification with its section, and the design in *Stawell-PTE
specification*.

1. Hand-over set
----------------

``make handoff`` builds the set below from a clean checkout into
``build/handoff``. It runs the layout and sign-off first where their
results are missing or older than the layout, and writes a manifest
(``manifest.txt``) that names every file with its SHA-256, its source, the
commit it was built from and the sign-off verdict of both levels.

.. table:: Hand-over set

   ================================ ================================================ ================================
   view                             content                                          file
   ================================ ================================================ ================================
   GDS                              merged layout of ``stawell`` with its lanes      ``stawell.gds``
   abstract (LEF)                   outline, pins with antenna values, TopMetal2     ``stawell.lef``
                                    supply trunks, every layer blocked over the die
   timing model, functional         slow (1.08 V, 125 C), typical and fast           ``stawell_CORNER.lib``
                                    (1.32 V, -40 C, SRAMs at -55 C)
   timing model, scan shift         slow and fast                                    ``stawell_scan_shift_CORNER.lib``
   timing model, memory BIST        slow and fast                                    ``stawell_mbist_CORNER.lib``
   netlist                          final routed netlist without fill cells          ``stawell.v``
   parasitics (SPEF)                extracted from the final layout, with couplings  ``stawell_slow.spef``
   constraints (SDC)                one per mode and grade, flat, port budgets as    ``stawell_MODE_GRADE.sdc``
                                    numbers (GRADE 115 or 125)
   UPF                              domains, supply states and isolation strategy    ``stawell.upf``
   pin order                        every pin with its edge, layer and position      ``stawell_pins.rst``
   ================================ ================================================ ================================

Release 2.0's set is built from the top laid out at 125 MHz
(specification, section 13). Its pins (name, layer, edge, order, position
and shape), outline and supply rails equal release 1.3's, as ``make
check-pins`` shows against a table generated from release 1.3's abstract,
and no pin has moved. ``m_est_data[5:0]`` carry the peak level (interface
specification, section 7.8), as in release 1.3. The timing models and the
netlist, SPEF and abstract serve both grades, since the grades differ in
the clock alone; the chip applies the period and uncertainty of its grade,
as the SDC files of that grade state.

From release 2.2 on, ``make handoff`` builds the set from the top with the
parasitics of its 125 MHz sign-off, and the manifest records the verdicts
of the top and the lane at both grades. The top's abstract and pins equal
release 2.0's. Release 2.1's set, built from its ECO top, is made by the
same target in a checkout of commit ``2348f49``, and release 2.0's in a
checkout of its release commit ``cef509c``.

Each timing model is written in a session of its own, with that corner's
libraries alone and with the parasitics that sign-off extracted for that
corner. The models hold no OCV on their delay arcs, so the chip applies its
own 5% early and late derates to them and its own clock uncertainty. The
lanes-off mode needs no model of its own, since its port timing is that of
the functional mode with the lanes' outputs held at 0.

``make check-views`` compares every model with the block's own timing at
its ports in the same mode and corner, port by port and edge by edge, and
fails where a model is kinder than the block by more than 15 ps (a smaller
setup or hold requirement, a shorter latest or a longer earliest clock to
output). The worst ports of each model are given below, as the model and
the block give them.

.. Generated by scripts/check_views.py (make check-views) on run 54's hand-off set.

.. table:: Timing models against the block at 125 MHz, run 54's parasitics (ns)

   ========== ====== ======= =================== ======== ======== ================
   mode       corner clock   figure              model ns block ns worst port
   ========== ====== ======= =================== ======== ======== ================
   func       fast   dsp_clk hold                0.790    0.790    s_axis_tdata[13]
   func       fast   dsp_clk max clock to output 2.715    2.715    scan_out[3]
   func       fast   dsp_clk min clock to output 1.113    1.114    m_est_data[61]
   func       fast   dsp_clk setup               1.014    1.014    scan_in[15]
   func       fast   hclk    hold                0.026    0.025    ahb_hwdata[14]
   func       fast   hclk    max clock to output 0.629    0.629    ahb_hrdata[12]
   func       fast   hclk    min clock to output 0.483    0.483    irq
   func       fast   hclk    setup               1.088    1.088    dsp_rst_n
   func       typ    dsp_clk hold                1.142    1.141    s_axis_tdata[13]
   func       typ    dsp_clk max clock to output 4.316    4.316    scan_out[3]
   func       typ    dsp_clk min clock to output 1.650    1.651    m_est_data[61]
   func       typ    dsp_clk setup               1.874    1.875    scan_in[15]
   func       typ    hclk    hold                0.006    0.004    ahb_hwdata[14]
   func       typ    hclk    max clock to output 0.968    0.968    ahb_hrdata[12]
   func       typ    hclk    min clock to output 0.727    0.727    irq
   func       typ    hclk    setup               1.649    1.649    dsp_rst_n
   func       slow   dsp_clk hold                1.762    1.761    s_axis_tdata[13]
   func       slow   dsp_clk max clock to output 7.140    7.136    scan_out[3]
   func       slow   dsp_clk min clock to output 2.595    2.596    m_est_data[61]
   func       slow   dsp_clk setup               3.433    3.434    scan_in[15]
   func       slow   hclk    hold                -0.013   -0.021   ahb_hwdata[14]
   func       slow   hclk    max clock to output 1.579    1.578    ahb_hrdata[12]
   func       slow   hclk    min clock to output 1.165    1.165    irq
   func       slow   hclk    setup               2.659    2.659    dsp_rst_n
   scan_shift slow   dsp_clk hold                1.762    1.761    s_axis_tdata[13]
   scan_shift slow   dsp_clk max clock to output 7.701    7.692    scan_out[13]
   scan_shift slow   dsp_clk min clock to output 2.595    2.596    m_est_data[61]
   scan_shift slow   dsp_clk setup               4.407    4.407    dsp_rst_n
   scan_shift slow   hclk    hold                0.227    0.227    scan_in[0]
   scan_shift slow   hclk    max clock to output 1.579    1.578    ahb_hrdata[12]
   scan_shift slow   hclk    min clock to output 1.165    1.165    irq
   scan_shift slow   hclk    setup               2.659    2.659    dsp_rst_n
   scan_shift fast   dsp_clk hold                0.790    0.790    s_axis_tdata[13]
   scan_shift fast   dsp_clk max clock to output 3.027    3.027    scan_out[12]
   scan_shift fast   dsp_clk min clock to output 1.113    1.114    m_est_data[61]
   scan_shift fast   dsp_clk setup               1.805    1.805    dsp_rst_n
   scan_shift fast   hclk    hold                0.112    0.112    scan_in[0]
   scan_shift fast   hclk    max clock to output 0.629    0.629    ahb_hrdata[12]
   scan_shift fast   hclk    min clock to output 0.483    0.483    irq
   scan_shift fast   hclk    setup               1.088    1.088    dsp_rst_n
   mbist      slow   dsp_clk hold                1.762    1.761    s_axis_tdata[13]
   mbist      slow   dsp_clk max clock to output 7.701    7.692    scan_out[13]
   mbist      slow   dsp_clk min clock to output 2.595    2.596    m_est_data[61]
   mbist      slow   dsp_clk setup               4.407    4.407    dsp_rst_n
   mbist      slow   hclk    hold                -0.013   -0.021   ahb_hwdata[14]
   mbist      slow   hclk    max clock to output 1.579    1.578    ahb_hrdata[12]
   mbist      slow   hclk    min clock to output 1.165    1.165    irq
   mbist      slow   hclk    setup               2.659    2.659    dsp_rst_n
   mbist      fast   dsp_clk hold                0.790    0.790    s_axis_tdata[13]
   mbist      fast   dsp_clk max clock to output 3.027    3.027    scan_out[12]
   mbist      fast   dsp_clk min clock to output 1.113    1.114    m_est_data[61]
   mbist      fast   dsp_clk setup               1.805    1.805    dsp_rst_n
   mbist      fast   hclk    hold                0.026    0.025    ahb_hwdata[14]
   mbist      fast   hclk    max clock to output 0.629    0.629    ahb_hrdata[12]
   mbist      fast   hclk    min clock to output 0.483    0.483    irq
   mbist      fast   hclk    setup               1.088    1.088    dsp_rst_n
   ========== ====== ======= =================== ======== ======== ================

The reset ports are bounded inside the block by maximum delays that ignore
clock latency, which a timing model cannot state. The models give each
reset port a setup arc against its clock instead (and a hold arc in scan
shift), which is the block's recovery or removal check at the same pins
with the clock insertion taken off. The model check holds these arcs to
the block's clocked figures by the same rule, listed below. A chip that
bounds its reset distribution by a maximum delay that ignores clock
latency would, through these arcs, credit the block's clock insertion
delay (at the slow corner 2.436 ns of ``dsp_clk`` and 0.306 ns of ``hclk``
at the first reset synchronizer flops). The reset ports should therefore
be timed at the chip as clocked checks, or with those insertion delays
added.

The reset arcs are given below. The lanes' own views state their reset
recovery as a setup arc, so the block's check at ``u_lane3/rst_n`` reads as
setup.

.. Generated by scripts/check_views.py (make check-views) on run 54's hand-off set.

.. table:: Reset arcs of the timing models against the block at 125 MHz, run 54's parasitics (ns)

   ========== ====== ========= ====== ======= =========== ======== ======== ====================================================
   mode       corner port      figure clock   block check model ns block ns worst pin
   ========== ====== ========= ====== ======= =========== ======== ======== ====================================================
   func       fast   dsp_rst_n setup  dsp_clk recovery    0.417    0.416    u_ahb.u_dsp_reset.meta$_DFF_PN0_/RESET_B
   func       fast   dsp_rst_n setup  hclk    recovery    1.088    1.088    u_ahb.u_dsp_flag_sync.meta$_DFF_PN1_/RESET_B
   func       fast   hresetn   setup  hclk    recovery    -0.041   -0.041   u_ahb.u_hclk_reset.held$_DFF_PN0_/RESET_B
   func       typ    dsp_rst_n setup  dsp_clk recovery    0.686    0.686    u_ahb.u_dsp_reset.meta$_DFF_PN0_/RESET_B
   func       typ    dsp_rst_n setup  hclk    recovery    1.649    1.649    u_ahb.u_dsp_flag_sync.meta$_DFF_PN1_/RESET_B
   func       typ    hresetn   setup  hclk    recovery    -0.044   -0.044   u_ahb.u_hclk_reset.held$_DFF_PN0_/RESET_B
   func       slow   dsp_rst_n setup  dsp_clk recovery    1.194    1.196    u_ahb.u_dsp_reset.meta$_DFF_PN0_/RESET_B
   func       slow   dsp_rst_n setup  hclk    recovery    2.659    2.659    u_ahb.u_dsp_flag_sync.meta$_DFF_PN1_/RESET_B
   func       slow   hresetn   setup  hclk    recovery    -0.043   -0.043   u_ahb.u_hclk_reset.held$_DFF_PN0_/RESET_B
   scan_shift slow   dsp_rst_n hold   dsp_clk removal     -0.086   -0.087   u_reset_sync.held$_DFF_PN0_/RESET_B
   scan_shift slow   dsp_rst_n setup  dsp_clk recovery    4.407    4.407    u_interp.u_divider.divisor_q[20]$_DFFE_PP0P_/RESET_B
   scan_shift slow   dsp_rst_n hold   hclk    removal     -2.294   -2.295   u_ahb.u_dsp_flag_sync.q$_DFF_PN1_/RESET_B
   scan_shift slow   dsp_rst_n setup  hclk    recovery    2.659    2.659    u_ahb.u_dsp_flag_sync.meta$_DFF_PN1_/RESET_B
   scan_shift slow   hresetn   hold   hclk    removal     0.154    0.154    u_ahb.u_hclk_reset.meta$_DFF_PN0_/RESET_B
   scan_shift slow   hresetn   setup  hclk    recovery    0.750    0.750    u_ahb.u_ack_sync.meta$_DFF_PP0_/RESET_B
   scan_shift fast   dsp_rst_n hold   dsp_clk removal     0.023    0.023    u_reset_sync.held$_DFF_PN0_/RESET_B
   scan_shift fast   dsp_rst_n setup  dsp_clk recovery    1.805    1.805    u_interp.u_divider.divisor_q[20]$_DFFE_PP0P_/RESET_B
   scan_shift fast   dsp_rst_n hold   hclk    removal     -0.934   -0.933   u_ahb.u_dsp_flag_sync.q$_DFF_PN1_/RESET_B
   scan_shift fast   dsp_rst_n setup  hclk    recovery    1.088    1.088    u_ahb.u_dsp_flag_sync.meta$_DFF_PN1_/RESET_B
   scan_shift fast   hresetn   hold   hclk    removal     0.087    0.087    u_ahb.u_hclk_reset.meta$_DFF_PN0_/RESET_B
   scan_shift fast   hresetn   setup  hclk    recovery    0.270    0.270    u_ahb.u_ack_sync.meta$_DFF_PP0_/RESET_B
   mbist      slow   dsp_rst_n setup  dsp_clk recovery    4.407    4.407    u_interp.u_divider.divisor_q[20]$_DFFE_PP0P_/RESET_B
   mbist      slow   dsp_rst_n setup  hclk    recovery    2.659    2.659    u_ahb.u_dsp_flag_sync.meta$_DFF_PN1_/RESET_B
   mbist      slow   hresetn   setup  hclk    recovery    0.750    0.750    u_ahb.u_ack_sync.meta$_DFF_PP0_/RESET_B
   mbist      fast   dsp_rst_n setup  dsp_clk recovery    1.805    1.805    u_interp.u_divider.divisor_q[20]$_DFFE_PP0P_/RESET_B
   mbist      fast   dsp_rst_n setup  hclk    recovery    1.088    1.088    u_ahb.u_dsp_flag_sync.meta$_DFF_PN1_/RESET_B
   mbist      fast   hresetn   setup  hclk    recovery    0.270    0.270    u_ahb.u_ack_sync.meta$_DFF_PP0_/RESET_B
   ========== ====== ========= ====== ======= =========== ======== ======== ====================================================

The SPEF is written once, because the kit's
extraction rules hold one model. Sign-off raises its capacitance by 12% at
the slow corner and lowers it by 12% at the fast one.

2. Supplies
-----------

The block has the three rails below. Both supplies are 1.2 V and share VSS.
VDD_SW is switched on the board, and the block contains no power switch.

.. table:: Rails

   ========= ======== ============== ==========================================
   rail      voltage  switched       supplies
   ========= ======== ============== ==========================================
   VDD       1.2 V    no             top logic, the seven top SRAMs, clamps
   VDD_SW    1.2 V    on the board   the four lanes and their twelve SRAMs
   VSS       0 V      no             both domains
   ========= ======== ============== ==========================================

Each rail is a set of horizontal TopMetal2 trunks along the full length of
the block (VDD 7, VDD_SW 5 and VSS 13, 10 um wide, with one more VDD
trunk over the hub), given as pins in the abstract. The block's IR budget
assumes that the chip grid feeds every trunk at six points, at the x
positions below (um from the block's west edge).

.. table:: Supply feed points

   ===== ========
   tap   x
   ===== ========
   0     453
   1     1,360
   2     2,267
   3     3,173
   4     4,080
   5     4,987
   ===== ========

The grid below the trunks is on TopMetal1 and Metal5. The chip grid must
reach all six feed points of every rail, because the block's IR budget
assumes a source at each of them. The block uses every layer up to
TopMetal2, so the chip should not route over it.

3. Pins
-------

The pins are placed by interface on the edges below, 46 on the north edge
and 66 on the south edge on Metal4, and 142 on the west edge on Metal3, at
a pitch of 0.96 um (north and south) and 0.84 um (west). The east edge has
no pins. Positions are the pin centres in um from the block's south-west
corner, and the pin order view lists every pin in this order.

.. table:: Pins by edge

   ====== ======= ============================================== ===== ===================== ===================
   edge   layer   pins                                           count position              faces
   ====== ======= ============================================== ===== ===================== ===================
   north  Metal4  ``s_axis_*``                                   44    x 1,900.80-1,942.08   channelizer
   north  Metal4  ``dsp_clk``, ``dsp_rst_n``                     2     x 2,710.08, 2,711.04  clock and reset
   south  Metal4  ``m_est_*``                                    66    x 2,827.20-2,889.60   burst demodulator
   west   Metal3  ``scan_en``, ``scan_in[19:0]``,                42    y 25.20-59.64         test controller
                  ``scan_out[19:0]``, ``test_mode``
   west   Metal3  ``ahb_*``, ``hclk``, ``hresetn``, ``irq``      100   y 61.32-144.48        AHB interconnect
   ====== ======= ============================================== ===== ===================== ===================

The block was constrained with the external delays below, with every port
driven by ``sg13g2_buf_2`` and loaded with 15 fF. Test pins take 20% of the
period of the clock that times them, in shift and in the other modes. The
chip's paths to and from the ports must fit within them.

.. table:: Port constraints

   ====================== ========= ===================== =====================
   ports                  clock     input delay           output delay
   ====================== ========= ===================== =====================
   ``s_axis_*``           dsp_clk   3.5 ns                3.5 ns
   ``m_est_*``            dsp_clk   3.5 ns                3.5 ns
   ``ahb_*``, ``irq``     hclk      9 ns                  9 ns
   ====================== ========= ===================== =====================

4. Clocks and resets
--------------------

The block takes two asynchronous clocks and one reset for each. The chip
must supply them as below.

.. table:: Clocks and resets

   ============= ====================== ==========================================
   pin           requirement            notes
   ============= ====================== ==========================================
   ``dsp_clk``   115 or 125 MHz, by     20 MHz in scan shift
                 grade
   ``hclk``      50 MHz, asynchronous   20 MHz in scan shift
   ``dsp_rst_n`` at least 160 ns low    8 ``hclk`` cycles, asynchronous assertion
   ``hresetn``   at least 160 ns low    8 ``hclk`` cycles, asynchronous assertion
   ============= ====================== ==========================================

The block is signed off at the two grades below on the same layout. A
grade sets the ``dsp_clk`` period and its setup uncertainty; hold
uncertainty (50 ps), ``hclk`` and scan shift are the same in both.

.. table:: Speed grades

   ======== ========= ============ ======================= ================ ===========================
   grade    period    setup unc.   burst interval          bursts a second  SDC files and sign-off
   ======== ========= ============ ======================= ================ ===========================
   115 MHz  8.695 ns  0.261 ns     9,000 cycles, 78.3 us   12,778           ``stawell_MODE_115.sdc``,
                                                                            ``stawell_lane``, ``stawell``
   125 MHz  8.000 ns  0.240 ns     9,000 cycles, 72.0 us   13,889           ``stawell_MODE_125.sdc``,
                                                                            ``stawell_lane_125``,
                                                                            ``stawell_125``
   ======== ========= ============ ======================= ================ ===========================

The clock trees inside the block have the insertion delays below, from
the clock pin to the clock pins of the top's registers, SRAMs and lane
partitions. The ``dsp_clk`` figures are those of the clock tree check with
sign-off's parasitics of run 54. The ``hclk`` figures are the layout
flow's extraction of run 39's layout; they were not measured again on
release 2.0's. The earliest ``dsp_clk`` sinks are
the lanes' clock pins, behind which each lane adds its own tree (about
1.1 to 1.2 ns at the slow corner). The port timing of the models already holds
these delays.

.. table:: Clock insertion delay, runs 54 and 39

   =========== ================ ================
   clock       slow corner      fast corner
   =========== ================ ================
   ``dsp_clk`` 1.12 to 2.44 ns  0.53 to 1.07 ns
   ``hclk``    0.72 to 0.75 ns  0.27 to 0.29 ns
   =========== ================ ================

Each reset may be asserted alone. Its effect on the other domain and on the
ports is given in the interface specification, section 3. Note that a reset
of ``dsp_rst_n`` alone puts the lanes back into reset and isolation, so the
power manager must repeat the power-up writes afterwards (section 7).

5. Test mode and scan
---------------------

``test_mode`` is static and selects the test modes. In test mode the reset
synchronizers are bypassed, so ``dsp_rst_n`` and ``hresetn`` reset the
flops directly and must be held high during shift and capture unless a
reset is intended. ``LANE_ISO`` and ``LANE_RESET`` have no effect in test
mode, and VDD_SW must be on.

The block has 20 scan chains, shifted at 20 MHz with ``test_mode`` and
``scan_en`` high. They belong to the levels below, and each level's chains
are balanced. The lengths are those of run 54 (``make check-scan``).

.. table:: Scan chains

   ========= ========= =======================
   chains    level     length
   ========= ========= =======================
   0 to 3    top       1,264 flops
   4 to 7    lane 0    240 to 241 flops
   8 to 11   lane 1    240 to 241 flops
   12 to 15  lane 2    240 to 241 flops
   16 to 19  lane 3    240 to 241 flops
   ========= ========= =======================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The lane chains pass
the isolation clamps, which are transparent in test mode.

6. Memory BIST
--------------

Memory BIST tests all 19 SRAMs with March C- at ``dsp_clk`` speed. It is run
as follows.

1. Switch VDD_SW on, drive ``test_mode`` high and ``scan_en`` low, and
   apply both resets for at least their minimum length.
2. Write 1 to ``MBIST_CTRL.START`` over AHB. The write is accepted only in
   test mode and while no batch is running, and ends with ERROR otherwise.
3. Wait for ``MBIST_STATUS.DONE``, or for ``irq`` with
   ``IRQ_ENABLE`` bit 0 set. The test takes about 36,000 ``dsp_clk``
   cycles (about 313 us at 115 MHz and 288 us at 125 MHz).
4. Read ``MBIST_STATUS``. ``FAIL`` reports a failure, and bits 8 to 26
   give the result of each memory (interface specification, section 8.1).

All memories, the templates included, hold zeros after BIST, so the
templates must be loaded again before functional use.

7. Power manager
----------------

The chip's power manager controls the board switch of VDD_SW and must keep
the power-up and power-down sequences of the interface specification,
section 9. They order the supply, ``CTRL.HOLD`` and the ``POWER`` register
so that the lanes are always clamped and reset while their supply is off or
ramping. A ``POWER`` write that sets ``LANE_ISO`` or ``LANE_RESET`` while a
batch is running ends with ERROR, which is why power-down waits for
``STATUS.BUSY`` = 0 first.

The templates, deadlines, stored windows and registers are on VDD and are
kept while the lanes are off. The top goes on accepting announcements and
windows, no batch starts, and bursts that reach their deadline are reported
as missed. After power-up the next batch gives the same results as before
the power cycle.

The UPF gives the two domains, the supply states and the isolation
strategy on the 172 lane outputs. ``make check-upf`` reads it with the
layout tool's UPF reader onto the routed top and holds the domains,
supplies, power states, every clamp, the isolation control and its sense to
the final netlists. The clamps are ``sg13g2_and2_1`` cells, which the kit's
Liberty does not mark as isolation cells, so a chip tool that finds
isolation by library attribute reports the 172 crossings as unisolated.

The power cycle on the final netlists (``make check-power-cycle``) runs
the sequences with the times below, with the lanes' outputs and state
unknown while VDD_SW is off, and finds no unknown value at any top flop,
clamp or port. These are the shortest times that were run; the chip may
take longer at every step.

.. table:: Power cycle as run on the final netlists

   ===================================================== ======================= =============
   step                                                  time run                at 50 MHz
   ===================================================== ======================= =============
   ``CTRL.HOLD`` set to ``STATUS.BUSY`` = 0              end of the running      --
                                                         batch
   ``POWER`` = 0b01, then ``POWER`` = 0b11               back to back, one AHB   --
                                                         write each
   VDD_SW off                                            3,000 ``dsp_clk``       26 us
                                                         cycles and more, with
                                                         stream traffic
   VDD_SW on to ``POWER`` = 0b01                         8 ``hclk`` cycles       160 ns
   ``POWER`` = 0b01 to ``POWER`` = 0b00                  8 ``hclk`` cycles       160 ns
   ``POWER`` = 0b00 to ``CTRL.HOLD`` cleared             next AHB write          --
   ===================================================== ======================= =============

7.1 Sequence delays
~~~~~~~~~~~~~~~~~~~

A ``POWER`` write is carried from ``hclk`` to ``dsp_clk`` through a
two-flop synchronizer, and its response returns through another. The write
takes effect in the ``dsp_clk`` register block, where ``LANE_ISO`` drives
the clamp enable (``iso_en``) directly and ``LANE_RESET`` reaches the lanes'
``rst_n`` through one more ``dsp_clk`` register. The response is sent only
after the register has changed, so every effect of a write, including the
lanes' ``rst_n``, is in place before the write completes with OKAY. The
power manager can therefore take the end of each ``POWER`` write as the
point at which its step holds.

The delays below were measured in RTL simulation of the power cycle
(``make sim-power-sequence``), at ``dsp_clk`` periods of 8.695 ns (115 MHz)
and 8.000 ns (125 MHz) with ``hclk`` at 50 MHz. The target makes two runs
at each period. The first contains six ``POWER`` writes, two of each
power-up and one of each power-down step, each with the crossing idle. The
second adds eight power-down and power-up sequences before the first
batch, with dispatch held and the lane supply on, in which each of the 32
``POWER`` writes directly follows a ``STATUS`` read, as in the power-down
step. The testbench places such a write's address phase in the ``hclk``
cycle after the read completes. The figures with the crossing idle come
from the first run, and those back to back from the second. A crossing's
delay depends on the phase of ``dsp_clk`` against ``hclk`` at the write,
so each delay is given as the range seen in the runs beside the range that
the synchronizer depth allows. A synchronizer flop that resolves late can
add one cycle of its own clock to that range.

The following table gives every delay from the ``hclk`` edge that samples
the write's address phase.

.. table:: Delays of one POWER write

   ================================= ======================= ======================= ===============================
   event                             115 MHz, measured       125 MHz, measured       bound from the RTL
   ================================= ======================= ======================= ===============================
   register and clamps change        48.0 to 54.1 ns         46.7 to 50.7 ns         1 ``hclk`` + 3 to 4 ``dsp_clk``
                                     (5.5 to 6.2 ``dsp_clk`` (5.8 to 6.3 ``dsp_clk`` cycles (46.1 to 54.8 ns at
                                     cycles) with the        cycles) with the        115 MHz, 44.0 to 52.0 ns at
                                     crossing idle, 47.1 to  crossing idle, 70.7 ns  125 MHz) with the crossing
                                     73.0 ns (5.4 to 8.4)    (8.8) back to back      idle, up to 3 ``hclk`` + 4
                                     back to back                                    ``dsp_clk`` (94.8 ns, 92.0 ns)
                                                                                     back to back
   lanes' ``rst_n`` changes          56.7 to 61.8 ns         54.7 to 58.7 ns         1 ``hclk`` + 4 to 5 ``dsp_clk``
                                     (6.5 to 7.1 ``dsp_clk`` (6.8 to 7.3 ``dsp_clk`` cycles (54.8 to 63.5 ns at
                                     cycles) with the        cycles) with the        115 MHz, 52.0 to 60.0 ns at
                                     crossing idle, 56.2 to  crossing idle, 78.7 ns  125 MHz) with the crossing
                                     81.6 ns (6.5 to 9.4)    (9.8) back to back      idle, up to 3 ``hclk`` + 5
                                     back to back                                    ``dsp_clk`` (103.5 ns,
                                                                                     100.0 ns) back to back
   write completes with OKAY         120 to 140 ns           120 ns (6 ``hclk``      6 to 7 ``hclk`` cycles with
                                     (6 to 7 ``hclk``        cycles) with the        the crossing idle; up to 9
                                     cycles) with the        crossing idle, 140 ns   (180 ns) when the address
                                     crossing idle, 120 to   (7) back to back        phase follows another
                                     160 ns (6 to 8) back                            ``dsp_clk`` register access
                                     to back                                         back to back
   ================================= ======================= ======================= ===============================

The register is ``LANE_ISO`` or ``LANE_RESET``, whichever the write
changes, and the clamps switch in the same cycle as ``LANE_ISO``. A write
completes at the ``hclk`` edge at which ``ahb_hreadyout`` is sampled high.
A write whose address phase follows another ``dsp_clk`` register access
back to back raises its request only after that access's acknowledge has
fallen, which takes up to two ``hclk`` cycles more. The bounds of that
case include an address phase in the last cycle of the previous access, as
a pipelined master places it, one ``hclk`` cycle earlier than the
testbench does. That placement was not simulated. At 125 MHz five
``dsp_clk`` periods equal two ``hclk`` periods, so a run sees only a few
phases, and the upper ends of the bounds were not reached.

The sequences of the interface specification, section 9, then give the
gaps below at the lanes' pins. In the first run the address phase of the
power-down write 0b11 came 2 ``hclk`` cycles after the end of 0b01, and
that of the power-up write 0b00 came 10 ``hclk`` cycles after the end of
0b01. The gaps grow with any wait that the power manager adds.

.. table:: Gaps at the lane pins within each sequence

   ============================================ ========================== ==========================
   gap                                          115 MHz, measured          125 MHz, measured
   ============================================ ========================== ==========================
   clamps on (0b01) to ``rst_n`` low (0b11)     182.6 ns (21 ``dsp_clk``)  168.0 ns (21 ``dsp_clk``)
   ``rst_n`` high (0b01) to clamps off (0b00)   313.1 to 330.4 ns          312.0 ns (39 ``dsp_clk``)
                                                (36 to 38 ``dsp_clk``)
   ============================================ ========================== ==========================

7.2 Delays after dsp_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~

An assertion of ``dsp_rst_n`` sets ``LANE_ISO`` and ``LANE_RESET`` and
pulls the lanes' ``rst_n`` low asynchronously, with no clock edge between.
The simulated power cycle contains one such reset, at power-on, where
``LANE_ISO``, ``LANE_RESET``, ``iso_en`` and the lanes' ``rst_n`` left
their unknown state at the assertion itself (0 ns in RTL simulation).
A reset with the lanes running, which the power cycle does not contain,
has the same path.

On the release the ``dsp_clk`` domain leaves reset on the second
``dsp_clk`` edge after the pin rises. ``LANE_ISO`` and ``LANE_RESET`` stay
1 and the lanes' ``rst_n`` stays low until the power manager runs the
power-up sequence again. Its first write must wait for
``HSTATUS.DSP_IN_RESET`` to clear, because a ``POWER`` write before then
ends with ERROR.

.. table:: Delays from the dsp_rst_n release

   ================================ ===================== ===================== ==========================
   event                            115 MHz, measured     125 MHz, measured     bound from the RTL
   ================================ ===================== ===================== ==========================
   ``dsp_clk`` domain out of reset  16.4 ns               15.0 ns               1 to 2 ``dsp_clk`` cycles
                                    (1.9 ``dsp_clk``)     (1.9 ``dsp_clk``)     (8.7 to 17.4 ns at 115 MHz,
                                                                                8.0 to 16.0 ns at 125 MHz)
   ``LANE_ISO``, ``LANE_RESET``,    no change             no change             no change until a
   lanes' ``rst_n``                                                             ``POWER`` write
   ``DSP_IN_RESET`` clears          not measured          not measured          2 to 3 ``hclk`` cycles
                                                                                (40 to 60 ns)
   ================================ ===================== ===================== ==========================

The power-on reset of the simulation asserts ``hresetn`` with
``dsp_rst_n``, which holds ``DSP_IN_RESET`` clear, so the flag's delay was
not measured there. The bench releases ``dsp_rst_n`` 1 ns after a
``dsp_clk`` edge, which is why both measured releases sit 1 ns below the
upper bound.

8. Level floor
--------------

Release 2.1's ECO top and release 2.2 have the register below, with which
software marks estimates of a low peak level as weak (interface
specification, sections 8 and 8.1).

.. table:: Level floor register

   ========= ============== ====== ===== ==================================================
   offset    name           access reset fields
   ========= ============== ====== ===== ==================================================
   0x0138    LEVEL_FLOOR    RW     0     [5:0] level floor, [31:6] read 0 and ignored
                                         on writes
   ========= ============== ====== ===== ==================================================

An estimate whose level (``m_est_data[5:0]``) is below the floor is written
into the result FIFO with status 3 (weak). Every other field is that of the
estimate. A floor of 0 makes no estimate weak, and missed and rejected
reports are unchanged at any floor (interface specification, sections 5.4
and 6). The burst demodulator must accept status 3 before software sets a
floor above 0.

The level is compared with the floor only when the FIFO writes the word.
A new floor applies to every estimate written into the FIFO after the
register write takes effect in the ``dsp_clk`` domain, which is before the
write's AHB response. Words already queued in the FIFO and the word
presented at the port never change. Whether an estimate written in the same
``dsp_clk`` cycle as the register write sees the old or the new floor is
free. Estimates are written only while a batch runs, so a floor written
while ``STATUS.BUSY`` is 0 and ``CTRL.HOLD`` is set applies to the whole
next batch.

The floor is a ``dsp_clk`` register. ``dsp_rst_n`` clears it to 0, so
software must write it again after that reset. ``hresetn`` and a lane
power cycle leave it unchanged.

In release 2.0 and the release 2.1 base, 0x0138 is unmapped, and every
access to it ends with ERROR and has no effect. ``ID`` reads 0x5354_0001
in all three, so software finds the register by reading 0x0138, which
answers OKAY with the floor (0 after reset) in release 2.1's ECO top and
in release 2.2. The read
must be made while ``HSTATUS.DSP_IN_RESET`` is clear, because every access
to a ``dsp_clk`` register ends with ERROR while that flag is set. The
responses are given below.

.. table:: Responses at 0x0138

   ==================== ================================= ===============================
   design               word read                         word write
   ==================== ================================= ===============================
   release 2.0          ERROR                             ERROR, no effect
   release 2.1 base     ERROR                             ERROR, no effect
   release 2.1 ECO top  OKAY, floor in bits 5:0           OKAY, bits 5:0 loaded
   release 2.2          OKAY, floor in bits 5:0           OKAY, bits 5:0 loaded
   ==================== ================================= ===============================

9. Spare cells
--------------

Both levels of releases 2.1 and 2.2 contain spare modules for later metal-only
ECOs. A module holds 19 cells on two adjacent rows: two scan flops
(``sg13g2_sdfrbp_1``), two each of ``sg13g2_mux2_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_a22oi_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``, and five
ties (four ``sg13g2_tielo`` and one ``sg13g2_tiehi``) that hold the
module's own inputs. The flops are clocked from the ungated ``dsp_clk``
net, have their reset pins on the module's tie high and sit in the level's
scan chains, so a used flop changes no chain. Every output is open except
a flop's ``Q``, which feeds the next element of its chain.
The module, the distribution rule and the tie-off are given in the
specification, sections 14.1 to 14.3. A later ECO must keep to the
metal-only rules of its section 14.5, in which no cell is added, removed,
moved or resized and no layer below ``Metal1`` changes.

The top's modules are spread over six regions, as below. The gates are
counted by kind, the buffers are ``sg13g2_buf_4`` and the delay cells
``sg13g2_dlygate4sd3_1``.

.. table:: Spare cells of the top by region

   =============== ======= ===== ==== ==== ==== ==== ===== ==== ======= ===== ====
   region          modules flops mux2 nand nor  inv  a22oi xor2 buffers delay ties
   =============== ======= ===== ==== ==== ==== ==== ===== ==== ======= ===== ====
   ``north``       10      20    20   20   20   20   10    10   10      10    50
   ``spine_west``  4       8     8    8    8    8    4     4    4       4     20
   ``spine_east``  4       8     8    8    8    8    4     4    4       4     20
   ``hub_south``   4       8     8    8    8    8    4     4    4       4     20
   ``hub_channel`` 8       16    16   16   16   16   8     8    8       8     40
   ``ahb``         1       2     2    2    2    2    1     1    1       1     5
   top             31      62    62   62   62   62   31    31   31      31    155
   =============== ======= ===== ==== ==== ==== ==== ===== ==== ======= ===== ====

Each lane has one region, ``core``, with the modules below on a grid of
four columns and two lines. The four lanes are instances of one layout, so
each holds the same spares at the same places within the lane.

.. table:: Spare cells of a lane

   =============== ======= ===== ==== ==== ==== ==== ===== ==== ======= ===== ====
   region          modules flops mux2 nand nor  inv  a22oi xor2 buffers delay ties
   =============== ======= ===== ==== ==== ==== ==== ===== ==== ======= ===== ====
   ``core``        8       16    16   16   16   16   8     8    8       8     40
   =============== ======= ===== ==== ==== ==== ==== ===== ==== ======= ===== ====

In release 2.2 the level floor is part of the RTL, so every spare of both
levels is free. Release 2.1's level floor ECO used 67 spares of its top and
none of the lane. They are given below by region and kind, with the spares
of each kind that remained free in that ECO top. Ties are not counted.

.. table:: Spares used by the level floor ECO

   =============== ===== ==== ==== ==== ==== ===== ==== ======= ===== =====
   region          flops mux2 nand nor  inv  a22oi xor2 buffers delay cells
   =============== ===== ==== ==== ==== ==== ===== ==== ======= ===== =====
   ``north``       1     3    --   --   --   --    --   2       --    6
   ``spine_west``  5     8    4    8    --   3     1    4       --    33
   ``spine_east``  --    --   --   --   --   --    --   --      --    0
   ``hub_south``   --    1    3    4    2    2     --   1       --    13
   ``hub_channel`` --    --   3    4    --   2     --   --      --    9
   ``ahb``         --    2    --   2    --   1     --   1       --    6
   used            6     14   10   18   2    8     1    8       0     67
   free            56    48   52   44   60   23    30   23      31    367
   =============== ===== ==== ==== ==== ==== ===== ==== ======= ===== =====

In that ECO top the west spine and the AHB region, which lie around the
register block, had no ``mux2``, ``nor`` or buffer left.

The spare map check (``make check-spares``) writes one row for every spare
cell of a level, with its level, region, module, instance, master,
placement point (``x_um``, ``y_um``, in um from the level's south-west
corner), orientation and state (used or free). It writes
``build/checks/spares/stawell.tsv`` and
``build/checks/spares/stawell_lane.tsv``. These tables are generated, not
committed, and the target regenerates them on every build. The counts
above were taken from them. At commit ``2348f49``, ``make checks-eco``
also writes release 2.1's ECO top's table under
``build/checks/eco/spares``, and ``make eco`` lists its used spares, with
the ECO cell that each one takes and the new names of the six flops, in
``build/stawell_eco/spares_used.tsv``.

10. Models behind the views
---------------------------

The SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_1P_512x32_c2_bm_bist``. Their Liberty views exist at the slow,
typical and fast corners, and timing, power and the timing models use them
at each corner; the fast views are characterized at -55 C where the cells'
are at -40 C. Layout checks treat the SRAMs as black boxes: DRC and LVS
stop at their abstracts and GDS cells as the kit gives them. The
simulations of the final netlists (scan shift, memory BIST, power cycle,
sign-off's gate-level run) use the testbench's behavioural SRAM models,
which follow the kit's datasheet for the ports the block uses, not the
kit's own Verilog. The lanes are black boxes in the top's LVS and DRC and
are checked in their own sign-off run, at the GDS that the top uses.

11. Not checked
---------------

- The chip-level flat timing with these models, and the models' accuracy
  beyond the block's ports, are not the block's to check.
- DRC density was not checked, and the kit's extra rules were left out of
  the top's DRC run (they run on one core and took over half an hour).
- No silicon, no SPICE-level simulation and no dynamic IR drop analysis
  were run.
- The free spares of the top and the lane's spares were used by no ECO.
  Only their placement, ties, clock, scan and reach were checked, by the
  spare map check and the scan and clock checks.
