.. ==========================================================================
.. release_2_0.rst : runs of the 125 MHz grade, release 2.0
.. ==========================================================================

125 MHz grade
=============

Release 2.0 lays both levels out again from the merged RTL at 8.000 ns
(specification, section 13) and signs each layout off at 115 and 125 MHz.
The runs below are oldest first. Runs 46 to 48, 50 and 51 were made in the
development build and judged by sign-off's ``slack`` and ``electrical``
stages alone (``--only``). Runs 49, 52, 53 and 54 are ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder,
run 55 is the tops' sign-off with ``--record`` again after one fault
entry was replaced, and run 56 is the release run of all four
configurations.

1. Runs
-------

Each run and what it changed are listed below, with sign-off's setup slack
at the slow corner and hold slack at the fast corner at 125 MHz.

.. list-table:: Runs of the 125 MHz grade (setup and hold in ns)
   :header-rows: 1
   :widths: 6 14 30 12 12 26

   * - run
     - commit
     - change
     - lane
     - top
     - result
   * - 46
     - ``fef42b9`` and the tree
     - first layout at 8.000 ns, with the clamp enable tree
     - +0.796, +0.032
     - +0.462, +0.030
     - top pins moved: ``check-pins`` found 220 differences
   * - 47
     - ``ea3f62d``
     - pins placed from release 1.3's table
     - as 46
     - +0.426, +0.030
     - ``check-pins`` passes
   * - 48
     - ``ea3f62d``
     - experiment: placement without the clamp enable tree
     - as 46
     - +0.432, +0.033
     - ``electrical`` fails: two pins at 0.865 and 0.853 ns (0.85 ns limit)
   * - 49
     - ``8cddcdc``
     - ``make signoff --record``, clean
     - +0.796, +0.032
     - as 47
     - both lanes fail ``goals``: die area 627,520 um2 (at most 624,300); the tops pass all but ``levels``; stopped during the tops' faults
   * - 50
     - ``dd8d27a``
     - lane outline fixed at 190 rows
     - +0.755, +0.044
     - **-0.163**, +0.029
     - the top fails ``slack`` and ``electrical``
   * - 51
     - ``c1dedf6``
     - template access select held beside its multiplexer (RTL)
     - as 50
     - +0.462, +0.039
     - both pass
   * - 52
     - ``c1dedf6``
     - ``make signoff --record``, clean
     - +0.755, +0.044
     - --
     - both lanes SIGNOFF PASS; stopped during the tops, when CI's floorplan check (in a trial clone) failed on the pin groups taken out of the top's settings
   * - 53
     - ``4e0116b``
     - ``make signoff --record``, clean
     - +0.755, +0.044
     - --
     - both lanes SIGNOFF PASS; stopped during the tops, when ``check-pins`` was seen, in a scratch copy without the layout's databases, to rebuild the layout over a planted fault
   * - 54
     - ``409735c``
     - ``make signoff --record``, clean (section 6)
     - +0.755, +0.044
     - +0.462, +0.039
     - both lanes SIGNOFF PASS; both tops fail one fault entry alone; every own check passes
   * - 55
     - ``54c1ec2``
     - the tops' sign-off with ``--record`` again, fault entry replaced
     - --
     - +0.462, +0.039 (125); +0.997, +0.039 (115)
     - both tops SIGNOFF PASS, 31 passed each with all 13 faults; the record's rows unchanged
   * - 56
     - ``04703d9``, ``54c1ec2``
     - ``signoff run --release`` of all four configurations
     - as 54
     - as 54
     - SIGNOFF PASS for all four: lanes 31 passed, tops 32 passed, each with the record compared (``runs/signoff_run56.txt``)

Layouts repeat exactly at six threads: the DEF and GDS files of runs 52
to 54 equal run 51's byte for byte, as run 49's top equalled run 47's.

2. Clamp enable
---------------

In release 1.3 ``LANE_ISO`` stood with the control registers near the west
edge, and repair had strung the 172 clamp enables on small buffers along
the strip, 5.4 ns from the register to the farthest clamp (+0.439 ns at
115 MHz, about -0.235 ns at 125 MHz). The placement stage now moves the
register and the gates that form ``iso_en`` to the middle of the spine
and builds the tree of section 13.3 of the specification
(``flow/iso_tree.tcl``). It replaced synthesis's 21 fanout buffers with a
centre driver, one repeater and one driver each way, four lane drivers and
24 leaves.

Run 48 is the same layout without the tree. The table gives the worst
path from ``LANE_ISO`` through a clamp at 125 MHz, in func at the slow
corner (``make path-classes``).

.. table:: Clamp enable path with and without the tree

   ===================================== =============== =============== ===============
   stage                                 run 48, no tree run 47, tree    run 51, tree
   ===================================== =============== =============== ===============
   placement, flow estimate              +0.713 ns       +2.669 ns       +2.067 ns
   routed, flat with sign-off's wires    +0.470 ns       +1.995 ns       +0.833 ns
   ===================================== =============== =============== ===============

Without the tree the flow's repair on the routed database still closed
the path, but with two pins over the slew limit, and the path kept only
0.47 ns. With the tree it has 0.8 to 2 ns, and in ``lanes_off`` no path
through a clamp is timed (run 51: "no timed path" for the class), as the
case analysis on the one register requires.

3. Pins
-------

Release 1.3 placed its pins by interface regions, and the placer put each
pin where its logic lay. With the merged netlist at 8.000 ns run 46 moved
the pins (``make check-pins``: 220 differences, the stream pins 4.8 um
east and ``m_est_valid`` 436 um east among them). From run 47 the floorplan
places every signal pin at its layer, position and size in release 1.3's
abstract, from ``tests/cases/release_1.3_pins.tsv``, and all 257 pins,
supply rails included, equal release 1.3's.

4. Lane outline
---------------

The lane's floorplan sized the core from the synthesized cell area at 52%.
The 125 MHz netlist (14,151 cells, 184,822 um2 with scan flops) rounded up
to 191 rows, 3.78 um more than release 1.3, and in run 49 both lane
sign-offs failed the locked die area goal (627,520 against 624,300 um2).
From run 50 the lane takes a fixed 190 rows, release 1.3's outline
(860.16 x 725.76 um), and starts at 52.0%.

5. Template access select
-------------------------

Run 50's top missed setup by 0.163 ns at 125 MHz (the flow read
-0.247 ns), on one path in func at the slow corner:

.. code-block:: text

   Startpoint: u_ahb.req_addr[2]$_DFFE_PP0P_      (x = 600 um)
   Endpoint: u_port3.spine_tpl_data[19]$_DFF_PP0_ (x = 4,687 um)
     3.601 ^ _15778_/Y (sg13g2_a22oi_1)    select decode, x = 2,065 um
     6.799 ^ _16528_/X (sg13g2_a21o_1)     word multiplexer, 0.216 pF, slew 1.359 ns
     9.644 ^ u_port3.spine_tpl_data[19]$_DFF_PP0_/D
    -0.247   slack (VIOLATED)

The request register near the west edge selects, through ``tpl_sel`` and
``tpl_half``, which template word the 3:1 multiplexer in the hub
broadcasts to the spine registers, and lane 3's is 4.1 mm away. The
multiplexer's output net was detoured in the hub's channels and failed
the slew limit. Run 51 holds the access's template and half in registers
of ``tpl_bcast`` from ``tpl_req`` (specification, section 13.5), and the
spine hop's worst path is now the broadcast itself, from
``u_bcast.access_delay[1]`` (+0.501 ns flat).

6. Sign-off at both grades
--------------------------

Run 54 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit ``409735c`` with an empty build folder. Its layout equals runs 51
and 52 byte for byte. Its sign-off stage was started a second time after
a release run of the lanes, given without its own ``--out``, had emptied
the lanes' sign-off folders; make found the layout up to date and ran the
four sign-offs and the own checks again. Both lanes ended SIGNOFF PASS
(30 passed each). Both tops passed 30 checks and failed one fault entry,
``antenna_diodes_removed``: on this layout the strict antenna deck finds
no gate over its ratio with the 496 diodes beside the lanes' pins taken
out, so the entry no longer plants a defect. It is replaced by
``antenna_floating_gate`` (an inverter whose input sits on 1,500 um2 of
Metal1 alone), which the antenna check was seen to fail on by hand
(``ANTENNA FAIL stawell: 14 shapes over the ratio``). Run 55 signed both tops off again with ``--record`` at commit
``54c1ec2``, which holds that entry and run 54's record, and both ended
SIGNOFF PASS (31 passed, all 13 faults) with the record's rows unchanged.
Run 56 is ``signoff run --release`` of the four configurations on the
same layout (the lanes at ``04703d9``, the tops at ``54c1ec2``), each in a
folder of its own: all four ended SIGNOFF PASS, the record included.

The table gives sign-off's worst slack of each level, mode and corner at
both grades (ns; hold at the fast corner, setup at the slow corner).

.. table:: Sign-off slack by grade, run 54

   =========== ========== ================ ================ ================ ================
   level       mode       setup, 115 MHz   setup, 125 MHz   hold, 115 MHz    hold, 125 MHz
   =========== ========== ================ ================ ================ ================
   lane        func       +1.429           +0.755           +0.044           +0.044
   lane        mbist      +1.429           +0.755           +0.044           +0.044
   lane        scan_shift +30.951          +30.951          +0.044           +0.044
   top         func       +0.997           +0.462           +0.050           +0.050
   top         lanes_off  +0.998           +0.463           +0.050           +0.050
   top         mbist      +0.997           +0.462           +0.050           +0.050
   top         scan_shift +23.002          +23.002          +0.039           +0.039
   =========== ========== ================ ================ ================ ================

Flat timing across the hierarchy (``make check-flat``) reads the lanes'
netlists into the top and agrees with the tops' own runs within 0.016 ns:
setup +0.453 ns at 125 MHz and +0.988 ns at 115 MHz (func, slow), hold
+0.050 ns (func, fast) and +0.039 ns (scan shift, fast) at both. The
worst flat setup path at both grades runs from ``scan_in[15]`` into lane
2's butterfly.

7. Path classes
---------------

The worst setup path of each class at 125 MHz in func, slow corner, is
given below: placed (flow estimate) and routed (flat, sign-off's
parasitics), from ``make path-classes`` on run 54's layout.

.. table:: Worst setup slack by path class, run 54 (ns, slow corner, func unless named)

   =============== ================ ================ ================ ================
   class           placed, 125      routed, 125      lanes_off, 125   routed, 115     
   =============== ================ ================ ================ ================
   SRAM read       +0.332           +0.652           +0.652           +1.326
   SRAM inputs     +1.898           +2.436           +2.436           +3.110
   clamp enable    +2.067           +0.833           none timed       +1.507
   spine hop in    +1.630           +0.501           +0.501           +1.175
   spine hop out   +6.479           +6.190           +6.190           +6.864
   read-out hop    +6.748           +6.475           +6.475           +7.149
   input ports     +1.284           +1.268           +1.269           +1.942
   output ports    +0.908           +0.796           +0.796           +1.470
   lane datapath   0.541 (lane)     +0.755           +0.755           +1.429
   =============== ================ ================ ================ ================

The worst routed paths at 125 MHz are the SRAM read (``u_cap2`` to its
read-out register, +0.652 ns), the spine hop into lane 3's template
register (+0.501 ns, from ``u_bcast.access_delay[1]``) and the lane's
datapath (+0.755 ns). The clamp enable ends at lane 3's port register
(+0.833 ns). The read-out hop and the spine hop out have 6 ns and more,
since both ends stand beside the lane's pins. The top's own sign-off
reads +0.462 ns with the lanes as timing models, and flat timing reads
+0.453 ns on a path from ``scan_in[15]`` into lane 2's butterfly, which
none of the classes above covers.


8. SRAM paths
-------------

``make check-sram`` times the flat design at 125 MHz and gives, for all 19
SRAMs, the worst setup into the inputs of port A and out of ``A_DOUT`` at
the slow corner, and hold into the inputs at the fast corner, in func and
mbist. The clock advance is unchanged from release 1.3.

.. table:: SRAM pin slack at 125 MHz, run 54 (ns; setup at the slow corner, hold at the fast; generated by ``scripts/sram_table.py``)

   =======================  =============  ==============  ==============  ===============  ============  =============  =============  ==============
   macro                    func setup in  func setup out  mbist setup in  mbist setup out  func hold in  func hold out  mbist hold in  mbist hold out
   =======================  =============  ==============  ==============  ===============  ============  =============  =============  ==============
   u_cap0.u_macro           2.436          0.794           2.436           0.794            0.064         2.033          0.064          2.033
   u_cap1.u_macro           3.119          0.681           3.119           0.681            0.070         2.022          0.070          2.022
   u_cap2.u_macro           3.510          0.652           3.510           0.652            0.082         2.071          0.082          2.071
   u_cap3.u_macro           3.065          0.654           3.065           0.654            0.130         2.102          0.130          2.102
   u_lane0/u_held.u_macro   2.187          1.098           2.187           1.098            0.065         2.013          0.065          2.013
   u_lane0/u_work0.u_macro  2.101          1.076           2.101           1.076            0.125         1.881          0.125          1.881
   u_lane0/u_work1.u_macro  2.187          1.033           2.187           1.033            0.113         1.903          0.113          1.903
   u_lane1/u_held.u_macro   2.187          1.098           2.187           1.098            0.065         2.013          0.065          2.013
   u_lane1/u_work0.u_macro  2.101          1.076           2.101           1.076            0.125         1.881          0.125          1.881
   u_lane1/u_work1.u_macro  2.187          1.033           2.187           1.033            0.113         1.903          0.113          1.903
   u_lane2/u_held.u_macro   2.187          1.098           2.187           1.098            0.065         2.013          0.065          2.013
   u_lane2/u_work0.u_macro  2.101          1.076           2.101           1.076            0.125         1.881          0.125          1.881
   u_lane2/u_work1.u_macro  2.187          1.033           2.187           1.033            0.113         1.903          0.113          1.903
   u_lane3/u_held.u_macro   2.187          1.098           2.187           1.098            0.065         2.013          0.065          2.013
   u_lane3/u_work0.u_macro  2.101          1.076           2.101           1.076            0.125         1.881          0.125          1.881
   u_lane3/u_work1.u_macro  2.187          1.033           2.187           1.033            0.113         1.903          0.113          1.903
   u_tpl0.u_macro           2.954          0.770           2.954           0.770            0.072         1.997          0.072          1.997
   u_tpl1.u_macro           3.216          0.923           3.216           0.923            0.067         1.997          0.067          1.997
   u_tpl2.u_macro           2.534          0.854           2.534           0.854            0.236         2.052          0.236          2.052
   =======================  =============  ==============  ==============  ===============  ============  =============  =============  ==============

Every input has at least +2.101 ns of setup (lane 0's first work buffer)
and +0.064 ns of hold (``u_cap0``), and every ``A_DOUT`` at least
+0.652 ns (``u_cap2``). The plan review's case V1 (-0.07 ns into the
inputs) did not arise: the inputs' worst paths run from the BIST engine
and the lane's controller, not from registers across the strip. The
figures of func and mbist are equal, since the port A pins that the BIST
drives are timed in both modes and hold the worst paths of both.


9. Cells, clock and power
-------------------------

The cells, clock tree and power of release 2.0 are compared with release
1.3 below (run 44 for 1.3; ``scripts/cell_count.py``,
``scripts/hold_buffers.py``, ``make check-clock`` and sign-off power).

.. table:: Cells, clock tree and power

   ============================================== ================ ================
   figure                                         release 1.3      release 2.0
   ============================================== ================ ================
   placed cells, block (logic, tree, hold)        91,436 (89,319,  91,704 (89,537,
                                                  1,907, 210)      1,861, 306)
   synthesis cells, lane / top                    14,067 / 17,219  14,151 / 17,356
   hold buffers, top / lane                       194 / 4          262 / 11
   top clock tree buffers (``make check-clock``)  1,243 (1.2)      1,189
   dsp_clk insertion, slow, latest sink           2.46 ns (1.2)    2.44 ns
   spread of the top's register arrivals, slow    0.265 ns (1.2)   0.374 ns
   power at the heavy window, lane, 115 / 125 MHz 19.18 mW / --    19.34 / 21.04 mW
   power at the heavy window, top with lanes      104.49 mW / --   104.73 / 114.02 mW
   IR drop of the top, heavy window, 115 / 125    0.522% / --      0.528% / 0.570%
   IR drop of the lane, heavy window, 115 / 125   0.044% / --      0.046% / 0.050%
   ============================================== ================ ================

Power at 125 MHz is 8.9% above 115 MHz (114.02 against 104.73 mW) for the
top with its lanes and 8.8% for a lane, as the clock ratio (8.7%) leads
one to expect. The hold buffers grew at the top, 74 of them on SRAM input
pins and 96 on flop data pins driven by logic; they were not reduced
further in this release. The spread of the top's register arrivals rose
above release 1.2's target of 0.30 ns, which is not a sign-off limit, and
the tree's buffer count fell under its target of 1,200.

The combined IR check (``make check-ir``) adds the lanes' own drop to the
top's at 1.25 times the load, at 125 MHz: 0.713% on VDD from sign-off's
figures (limit 2%), 0.692% at the heavy window and 0.615% at the load
window. The top's own cells draw 28.41 mW at the heavy window and
45.46 mW at the load window at 125 MHz (release 1.3: 27.92 and 44.83 mW at
115 MHz).

10. Not checked
---------------

- The hold repair was not taken back to its causes as in "Hold repair of
  both levels"; the top has 68 more hold buffers than release 1.3.
- The path classes are read on the worst path of each class alone; other
  endpoints of a class were not compared one by one between runs.
- The experiment of run 48 was judged by the slack and electrical stages
  only.
