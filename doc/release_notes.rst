.. ==========================================================================
.. release_notes.rst : releases of the block
.. ==========================================================================

Stawell-PTE release 2.2
=======================

1. Release
----------

Release 2.2 of ``stawell`` carries the level floor of release 2.1's ECO
top in its RTL, repairs three faults of the top's control logic that every
earlier release has, and is laid out again from the RTL with the spare
modules of release 2.1 (specification, section 15). The lane is release
2.1's, unchanged. ``make signoff`` builds both levels from the RTL, runs
the sign-off of the lane and the top at 115 and 125 MHz and every own
check, and ``make handoff`` builds the set from the top.

Run 69, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout, gave
SIGNOFF PASS for the lane and the top at both grades, with every own
check passing. The release runs (``signoff run --release``) of release
2.2 have not been made.

2. Changes since release 2.1
----------------------------

*For the chip.* ``LEVEL_FLOOR`` (0x0138) and status 3 behave as in release
2.1's ECO top (interface specification, sections 5.4, 6 and 8.1). Ports,
modes, memories, partitions, outline, pin order and pin positions are
those of release 2.0.

*Repairs.* Each repair restores a rule of the interface specification.

- An access to a ``dsp_clk`` register or template that an ``hresetn``
  reset cuts takes effect once, with its own address, direction and data,
  or not at all (section 3).
- A dispatch decision selects only among the entries that were eligible
  when its first pass visited them, so the earliest deadline of a batch is
  always in lane 0 and estimates leave in deadline order (sections 5.2 and
  5.4). A burst stored after that visit waits for the next batch.
- No decision starts while an expired entry waits for its report, unless
  its window is being written. With ``m_est_ready`` high the report enters
  the FIFO at most 34,200 cycles after the expiry or the window's end
  (section 5.1).

*Layout.* The repair stage mends electrical misses that remain on the
extracted wires in a second round, and the clamp enable tree removes
synthesis's fanout buffers in rounds. The two-cycle paths of release
2.1's ECO are not used.

3. Figures
----------

The figures of release 2.2 are given below against release 2.1's base.

.. table:: Release 2.2 (run 69) against the release 2.1 base (run 63)

   ================================= ================= =================
   figure                            2.1 base          2.2
   ================================= ================= =================
   top setup, 115 / 125 MHz          +1.175 / +0.580   +0.965 / +0.430
   top hold, fast corner             +0.033            +0.027
   lane setup, 115 / 125 MHz         +1.373 / +0.699   as 2.1
   lane hold                         +0.032            as 2.1
   power at 125 MHz, top with lanes  115.25 mW         115.64 mW
   placed cells, block               92,865            92,848
   ================================= ================= =================

4. Known limits
---------------

Those of release 2.1's base stand, except the three faults, which are
repaired. The integration notes give a ``POWER`` write behind another
``dsp_clk`` register access a bound of 9 ``hclk`` cycles that rests on a
reading of the RTL for a pipelined master; the runs placed the address
phase one cycle later and saw at most 8.

Stawell-PTE release 2.1
=======================

1. Release
----------

Release 2.1 of ``stawell`` is release 2.0 with spare modules laid out in
both levels, which forms the 2.1 base and is signed off at both grades,
and a first metal-only ECO on the base top that adds the ``LEVEL_FLOOR``
register and weak estimates (specification, section 14). ``make
signoff`` builds the lane and the base top from the RTL, runs the ECO on
the base top's routed database, and runs the sign-off of all six
configurations (the lane, the base top and the ECO top, each at 115 and
125 MHz) and every own check on both tops.

Run 63, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout, gave
SIGNOFF PASS for the lane and the base top at 115 and 125 MHz, with every
own check of both levels passing, and SIGNOFF OPEN for the ECO top at
both grades, whose failing items all stood in ``signoff/pending``. The
release runs of the lane and the base top are recorded in the README and
in ``runs/release_2_1.rst``.

Every miss of the ECO top stood in ``signoff/pending`` with its figure,
at commit ``2348f49``. The misses are setup from ``est_valid`` to the FIFO's status bits through
the spare compare, and slew on the long nets driven by size-1 spares. The
spare module and its distribution rule were fixed before the ECO was
planned and were not changed for it. While the ECO top is not signed off, release 2.0
stays the released block. Release 2.0 is rebuilt by ``make signoff`` in a
checkout of its release commit ``cef509c``, and ``make handoff`` there
builds its hand-off set.

2. Changes since release 2.0
----------------------------

*For the chip.* Offset 0x0138 answers OKAY only in the ECO top, where it
is ``LEVEL_FLOOR`` (RW, bits 5:0, reset 0). An estimate whose level is
below the floor is written into the result FIFO with status 3 (weak), a
floor of 0 disables it, and missed and rejected reports are unchanged. A
floor applies to estimates written into the FIFO after its write takes
effect, and words already queued or at the port never change (interface
specification, sections 5.4, 6 and 8.1). In the base, as in release 2.0,
every access to 0x0138 ends with ERROR, so software can find the feature
by reading that offset. Ports, modes, memories, partitions, outline, pin
order and pin positions are those of release 2.0, and ``make handoff``
builds the set from the ECO top.

*Spares.* The top holds 31 spare modules (589 cells) and each lane 8 (152
cells), placed by region before global placement and fixed. Their flops
lengthen the top's four scan chains by 15 or 16 flops each and each lane
chain by 4. The spare map check (``make check-spares``) holds their ties,
open outputs, scan connection and reach in both levels, and the
integration notes, section 9, give the spares of each region and kind.

*Hold repair.* The clock tree stage now advances each SRAM clock by the
hold slack of its inputs, until the worst hold slack into its SRAMs
reaches 0.10 ns at both the fast and the slow corner, with release 2.0's
0.20 ns as the least advance. In the flow's figures this takes the top's
hold buffers from 262 to 165, those on SRAM inputs from 74 to 2, and each
lane's from 11 to 10.

*ECO.* The level floor logic is one module, ``level_floor``, synthesized
from the spare masters alone and mapped onto 67 spares of the top: 6
flops, 14 ``mux2``, 10 ``nand2``, 18 ``nor2``, 2 inverters, 8 ``a22oi``,
1 ``xor2`` and 8 ``buf_4``. No cell is added, removed, moved or resized,
and no layer below ``Metal1`` changes, which ``make check-metal-only``
compares with the base. The RTL and testbench changes are patches in
``eco/``, and the frozen RTL, testbench and scripts still build the base.
The paths from the level's sources to the FIFO's status bits are
two-cycle paths in the ECO's constraints alone, after a proof that those
sources never change at the edge before an estimate write.

3. Figures
----------

The figures of the base and the ECO top are given below against release
2.0.

.. table:: Release 2.1 against release 2.0 (run 63 and run 54)

   ================================= ================= ================= =================
   figure                            release 2.0       2.1 base          2.1 ECO top
   ================================= ================= ================= =================
   top setup, 115 / 125 MHz          +0.997 / +0.462   +1.175 / +0.580   -1.491 / -2.165
   top hold, fast corner             +0.039            +0.033            +0.032
   lane setup, 115 / 125 MHz         +1.429 / +0.755   +1.373 / +0.699   as the base
   lane hold                         +0.044            +0.032            as the base
   power at 125 MHz, top with lanes  114.02 mW         115.25 mW         115.29 mW
   worst combined IR drop            0.713%            0.756%            0.757%
   placed cells, block               91,704            92,865 (1,197     92,865 (67 spares
                                                       spares)           used)
   hold buffers, top and lane        262 and 11        165 and 10        as the base
   slew pins over 0.85 ns            0                 0                 119
   ================================= ================= ================= =================

4. Known limits
---------------

Those of release 2.0 stand, the three faults of the top's control logic
included, in the base and the ECO top alike, with the ECO top's misses of
section 1. In the ECO top the west spine and the AHB region have no
``mux2``, ``nor2`` or buffer spare left, so a later ECO near the register
block takes them from farther regions.

Stawell-PTE release 2.0
=======================

1. Release
----------

Release 2.0 of ``stawell`` is the 125 MHz grade of the specification,
section 13: release 1.3's function, ports, modes, memories, partitions,
outline and pins, laid out again from the RTL at 8.000 ns and signed off
at 115 and 125 MHz on the same layout. Run 54 is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit ``409735c``; both lanes
ended SIGNOFF PASS there, and both tops passed every check but one fault
entry whose planted defect no longer applied on this layout. With that
entry replaced, run 55 signed both tops off again with ``--record`` at
commit ``54c1ec2`` (SIGNOFF PASS), and run 56, ``signoff run --release``
of all four configurations on run 54's layout, ended SIGNOFF PASS for
each. Every own check passed on run 54's netlists and GDS. ``make
handoff`` builds the hand-off set from the 125 MHz sign-off.

2. Changes since release 1.3
----------------------------

The peak level is ordinary RTL (``rtl/top/peak_level.sv``), and the
testbench is release 1.3's with the level merged, locked for this
release. ``tpl_bcast`` holds the access's template and half in registers
of its own, for timing (specification, section 13.5); what the ports show
is unchanged. The constraints take the ``dsp_clk`` period and setup
uncertainty of each grade as a pair from ``DSP_GRADE``. The placement
stage builds a buffered tree for the clamp enable from one ``LANE_ISO``
register at the middle of the spine. The top's pins are placed from a
table of release 1.3's abstract, and the lane keeps release 1.3's 190
rows. The hand-off set carries the SDC of each grade.

The table compares release 2.0 with release 1.3 (runs 44 and 54; setup
at the slow corner, hold at the fast corner).

.. table:: Release 2.0 against release 1.3

   ============================================== ============= ============= =============
   figure                                         1.3, 115 MHz  2.0, 115 MHz  2.0, 125 MHz
   ============================================== ============= ============= =============
   setup slack, lane                              +0.931 ns     +1.429 ns     +0.755 ns
   setup slack, top                               +0.439 ns     +0.997 ns     +0.462 ns
   hold slack, lane                               +0.041 ns     +0.044 ns     +0.044 ns
   hold slack, top                                +0.033 ns     +0.039 ns     +0.039 ns
   burst interval of 9,000 cycles                 78.3 us       78.3 us       72.0 us
   power at the heavy window, top with lanes      104.49 mW     104.73 mW     114.02 mW
   static IR drop, both levels, worst rail        0.664%        --            0.713%
   placed cells, block                            91,436        91,704        91,704
   hold buffers, top / lane                       194 / 4       262 / 11      262 / 11
   ============================================== ============= ============= =============

3. Known limits
---------------

The open items of the README stand. The saturation of the level (from a
metric of 2^32) cannot be reached by the block's inputs by a hand
derivation, and was not shown by simulation or proof. The insertion
delay and the spread of the top's register arrivals miss release 1.2's
clock targets, which are not sign-off limits.

Three faults of the top's control logic, present from release 1.0 on,
are repaired in release 2.2 (its section 2).

- An ``hresetn`` reset alone that cuts a ``dsp_clk`` register or template
  access can let the next transfer's address phase, sampled during the
  reset, replace the cut request's address and direction. The request is
  then carried out with the new address and the old write data, so a
  register or template word can take a value that was not written to it,
  and a read can become a write (interface specification, section 3).
- A burst whose window is stored while a dispatch decision runs can be
  selected in a later pass and sent to a later lane than bursts with later
  deadlines, so the batch's estimates do not leave in deadline order
  (sections 5.2 and 5.4).
- Under a stream that keeps every batch at four bursts, the report of an
  expired entry can be withheld for as long as the load lasts, and a
  stored window keeps its capture slot meanwhile (sections 5.1 and 5.4).

Stawell-PTE release 1.3
=======================

1. Release
----------

Release 1.3 of ``stawell`` is release 1.2's routed top with the peak
level ECO of the specification, section 12, built by ``make eco`` and
signed off in run 44, a clean ``make signoff SIGNOFF_FLAGS=--record`` of
commit ``d8723d1``, which ended SIGNOFF PASS for the lane, release 1.2's
top and the ECO top with every own check passing on both tops. Run 45 is
``signoff run --release`` of the lane and the ECO top on that layout at
commit ``fae355e``: both ended SIGNOFF PASS (lane 31 passed, ECO top 33
passed, with the record and, at the ECO top, all twelve faults). ``make
handoff`` builds the hand-off set
from the ECO top. The lanes are release 1.2's, reused as they are.

2. Changes since release 1.2
----------------------------

Bits 5:0 of the result word carry the level of the best candidate's
metric, two steps for each doubling, 0 below 2 and 63 from
``3 x 2^30`` on (interface specification, section 7.8). Missed and
rejected reports keep 0 there. The estimate takes no extra cycle, and no
port, register, mode or limit changed. The 24 flops of those bits were
already in release 1.2 with their D pins tied low; the ECO drives them
from 186 new gates and 168 repair buffers and removes the three tie cells.
No cell of release 1.2 moved or changed size. The testbench patch models
the level, compares it in every estimate and adds the run ``levels``, and
a unit testbench drives the level logic over 340 values
(``make sim-level``).

The table compares the ECO top with release 1.2's top (runs 39 and 44,
slow corner for setup, fast corner for hold).

.. table:: Release 1.3 against release 1.2

   ============================================== ============= =============
   figure                                         release 1.2   release 1.3
   ============================================== ============= =============
   setup slack, top                               +0.478 ns     +0.439 ns
   setup slack, new paths                         --            +0.803 ns
   hold slack, top                                +0.034 ns     +0.033 ns
   hold slack, new paths                          --            +0.495 ns
   cell area                                      557,696 um2   561,187 um2
   wire length                                    3,578.7 mm    3,636.0 mm
   power at the heavy window, top with lanes      104.45 mW     104.49 mW
   top's own power, heavy and load windows        27.88,        27.92,
                                                  44.79 mW      44.83 mW
   static IR drop, both levels, worst rail        0.663%        0.664%
   ============================================== ============= =============

3. Known limits
---------------

Those of release 1.2 stand. Levels of 32 and more, and the saturation,
are reached by the unit testbench only, since no testbench run drives
the metric that high. The router rerouted 752 base nets beside the new
wires, which cost the worst base path 0.07 ns.

Stawell-PTE release 1.2
=======================

1. Release
----------

Release 1.2 of ``stawell`` is the layout of run 39, built by ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``216597f``. Both levels were signed off by ``signoff run --release`` on
that layout in run 40 at commit ``1e991e9``: both levels ended SIGNOFF PASS (lane 31 passed, top 32 passed, with the record and all twelve faults). ``make handoff``
builds the hand-off set from run 40's folders. The RTL, the limits, the
modes and the testbench are those of release 1.1.

2. Changes since release 1.1
----------------------------

Both levels' constraints limit the transition to 0.85 ns on data and
0.25 ns on clock paths (specification, section 5.4), and an own check
reads the slew at every clock tree pin of both levels in every mode and
corner (``make check-clock``, with a fault entry). The top's ``dsp_clk``
tree starts from a trunk along the spine with a tap at each lane pin, and
both levels' trees are built from ``sg13g2_buf_8`` and ``sg13g2_buf_16``
with clusters of eight within 250 um, ``sg13g2_buf_4`` driving the top's
leaf clusters, and wire values measured on the routed trunk (section 5.3).
Before the general repair, the top's long nets are buffered with
``sg13g2_buf_4`` at most 800 um apart (section 8.4). The routed-database
repair also mends the test ports' nets, which case analysis hides from the
flow's timer.

.. table:: Release 1.2 against release 1.1 (slow corner unless stated)

   ============================================== ============= =============
   figure                                         release 1.1   release 1.2
   ============================================== ============= =============
   ``dsp_clk`` insertion to the latest sink       3.13 ns       2.46 ns
   spread of the top's register arrivals          0.48 ns       0.265 ns
   top ``dsp_clk`` tree cells                     2,314         1,243
   lane tree cells                                245           161
   mean register arrival in the lane              1.31 ns       1.18 ns
   top tree and gates, heavy window               5.50 mW       5.87 mW
   top's own power, heavy and load windows        27.3, 43.8 mW 27.88, 44.79 mW
   setup slack, lane and top                      +0.744,       +0.931,
                                                  +0.424 ns     +0.478 ns
   hold slack at the fast corner, lane and top    +0.027,       +0.041,
                                                  +0.032 ns     +0.034 ns
   hold buffers, top                              308           194
   ============================================== ============= =============

3. Known limits
---------------

Those of release 1.1 stand. Four targets set for this release were missed
(insertion delay, the top's tree cells, the tree's power and the top's own
power); the run record "Clock trees and long wires" gives the best figure
and the limit of each. ``hclk``'s tree now reaches its registers at 0.72 to
0.75 ns at the slow corner (0.46 to 0.53 ns before), which the timing
models hold.

Stawell-PTE release 1.1
=======================

1. Release
----------

Release 1.1 of ``stawell`` is the layout of run 20, built by ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``dd55fd6``. The RTL, constraints and layout stages are those of release
1.0, and the layout is the same as run 17's. Both levels were signed off
by ``signoff run --release`` on that layout in run 21 at commit
``1bbcf8c``: both ended SIGNOFF PASS (lane 31 passed, top 32 passed with
the record and all eleven faults). ``make handoff`` builds the hand-off set from
run 20's layout, with a manifest that names run 21.

2. Changes since release 1.0
----------------------------

The testbench counts every lane memory's reads and writes in each batch
against the stage rule, plants a late-element fault in a lane work buffer
in its memory BIST run, and preloads the templates in nine of its ten
runs, which brought the set from 35.7 s to 22.1 s of simulation. Two
surviving mutants are now caught, and the other five that had no proof are
proved equivalent at groups of modules or under the lane's held reset, so
every survivor is either caught or shown equivalent. A strict antenna check
of both GDS files joined the own checks, with a fault entry, and the model
check now compares the reset ports' arcs. The power figures moved with
the bench's windows (top 103.90 mW at the heavy window, against 103.97).

3. Known limits
---------------

Those of release 1.0 stand, except the reset arcs, which are now compared,
and the surviving mutants, which are all shown equivalent. A chip that
bounds its reset distribution with a maximum delay that ignores clock
latency credits the block's clock insertion through the models' reset
arcs (integration notes, section 1).

Stawell-PTE release 1.0
=======================

1. Release
----------

Release 1.0 of ``stawell`` is the layout of run 17, built by ``make
signoff`` from a clean checkout of commit ``01bac2d``. Both levels were then
signed off by ``signoff run --release`` on that layout, at later commits
whose RTL, constraints and layout stages are those of ``01bac2d``; only the
top's view script gained the test modes. The lane
ended
SIGNOFF PASS in run 18 at commit ``3933f53``. The top ended SIGNOFF PASS in
run 19 at commit ``fdcad37``, with the record and all ten faults included,
after one more fault entry was mended. The RTL is frozen at commit
``fa54ded``. ``make handoff`` builds the hand-off set of the integration notes, section
1, with a manifest of every file, its source and its hash.

2. Changes since the first sign-off
-----------------------------------

The hold repair now works to a margin of 0.03 ns over the 50 ps
uncertainty, pads only the endpoints that miss it, and clocks the SRAMs
0.2 ns ahead of their registers at the fast corner. The top carries 308
hold buffers and each lane 4, against 2,483 and 342 before. The timing
models now cover scan shift and memory BIST at the slow and fast corners,
are written from sign-off's parasitics of each corner, and are checked
against the block's own port timing. The UPF now lists the lane outputs
as isolation elements and is read by the layout tool's UPF reader.

3. Figures
----------

The main figures of the release are given below, from run 17.

.. table:: Release figures

   ================================ ================ ================
   figure                           lane             top
   ================================ ================ ================
   setup slack, slow corner         +0.744 ns        +0.424 ns
   hold slack, fast corner          +0.027 ns        +0.032 ns
   power at the heavy window        19.19 mW         103.97 mW with
                                                     the lanes
   static IR drop                   0.041%           0.49%
   placed standard cells            15,734           27,999
   SRAMs                            3                7
   ================================ ================ ================

4. Known limits
---------------

The kit's Liberty marks no cell as an isolation cell, so a chip tool that
finds isolation by library attribute reports the 172 clamped lane outputs
as bare; the clamps are ``sg13g2_and2_1`` cells named
``u_port<n>.u_clamp.g_bit[<bit>].u_and``. The AHB inputs are constrained
with a minimum input delay of 0 ns, which costs 160 hold buffers at their
capture registers; a chip that guarantees more can say so and a later
release can drop them. The reset ports' arcs in the timing models were not
compared with the block's timing. Seven surviving mutants of the
testbench are neither killed nor proved equivalent (specification, section
11.3). The three faults of the top's control logic in release 2.0's known
limits are present in this release and in every later one up to release
2.1.
