.. ==========================================================================
.. third_route.rst : extraction, lane GDS and reset budget
.. ==========================================================================

Third route of both levels
==========================

Run 8 left the top with a setup miss that the flow did not see, a DRC
failure inside lane 3, an RTL comparison that failed on 65 registers, and
a flat-timing miss on the test-mode reset. Runs 9 and 10 rebuilt both
levels from synthesis. Run 10 is ``make signoff`` in a clean checkout of
commit ``5d44a20`` with an empty build folder, and runs 11 and 12 the
same with the figures recorded, at commits ``6e1de5e`` and ``e2d41e0``.
This record gives the causes, the fixes, and the figures before and
after.

1. Setup at sign-off against the flow
-------------------------------------

On runs 7 and 8 sign-off read the AHB read path 0.6 ns worse than the
flow's own extraction did. Two differences were found.

The platform's wire values also set the cut resistance in the database,
to a tenth of the technology LEF's value, and the flow's extraction read
it from there. A probe of the routed database printed the following.

.. code-block:: text

   Via1 before 2.0
   Via1 after 0.002

Sign-off extracts with the LEF's cut resistances (20 ohm for Via1 to Via4,
4 and 2.2 ohm for the top vias). The flow now puts those values back after
the platform's (``wire_values`` in ``flow/common.tcl``). This alone moved
sign-off's worst path from -0.160 ns to -0.066 ns on run 9, while the flow
still read +0.53 ns.

The second difference is the corner's RC. Sign-off's SPEF files carry
``*C_UNIT 1.12 PF`` at the slow corner and ``0.88`` at the fast one, so
sign-off times the slow corner with 12% more wire capacitance. The flow
now writes the extracted SPEF once and reads a copy with each corner's
capacitance unit into every scene. On the run-9 database the flow then
read -0.115 ns on the same path (u_regs.lane_iso through lane 0's clamp to
u_port0.top_pk_data), against sign-off's -0.066 ns, and the repair stage
on the routed database reached +0.364 ns with no router violation.

2. DRC inside lane 3
--------------------

The top's DRC of run 8 flagged 6,144 markers of ``metal1_pin_Offgrid`` in
lane 3. The shapes belong to the kit's 512 x 32 SRAM, whose bit-line driver
cell carries Metal1 pin boxes 1 nm off the 5 nm grid
(``box (1,3900;601,4500)`` in ``RM_IHPSG13_1P_BLDRV``). The lane's own DRC
passes because the SRAM is a black box there. At the top the lane is a
black box only if its GDS is the file of a passing lane run, and the
lane's GDS had been written again after its sign-off run, with a new time
stamp in its header:

.. code-block:: text

   lane report.json  final.gds  c446cb7e...   02:49:07
   lane final.gds    (written)  d91efe20...   02:50:14

The GDS merge now writes no time stamps, so the same database gives the
same bytes. On run 10 the top's DRC and LVS both note the lane as "passed
in" the lane's report and pass.

3. RTL comparison of 65 registers
---------------------------------

The expiry flags of the descriptor table were a one-bit unpacked array.
The RTL reader of the comparison numbers such an array's bits in reverse
(its ``expired[0]`` is entry 15), while synthesis keeps the entry number,
so each flag was paired with the mirrored entry, and through ``ready_any``
and ``start_ok`` the dispatcher's pick list and state differed too. With
the entries paired by number, every register's next state was found equal
in an own comparison, and the equivalence checker proved the top's
synthesized and routed netlists equal to the RTL. Each entry now keeps
its flag in a register of its own. On run 10 the rtl check passes.

4. Test-mode reset into the lanes
---------------------------------

Flat timing found the reset from ``dsp_rst_n`` into lane 3 0.087 ns short
in mbist, while the top's own run passed. The lane's timing view takes
the lane's clock insertion delay (1.09 ns at the slow corner) off the
recovery check at its ``rst_n`` pin, and the maximum delay on the reset
ignores clock latency. The top's constraints now hold the reset to the
lanes' pins 1.2 ns inside the period.

5. Figures
----------

The table gives the sign-off figures of the top before and after. Run 9
was judged for timing only.

.. table:: Top before and after

   ================================= ============ ============ ============
   figure                            run 8        run 9        run 10
   ================================= ============ ============ ============
   setup, sign-off                   -0.160 ns    -0.066 ns    +0.466 ns
   setup, flow after repair          +0.463 ns    +0.531 ns    +0.423 ns
   hold, sign-off                    +0.120 ns    +0.114 ns    +0.133 ns
   DRC markers                       6,144        --           0
   LVS                               not judged   --           pass
   registers differing (rtl)         65           --           0
   flat timing, mbist slow           -0.087 ns    --           +0.532 ns
   reset into lane 3, flat           -0.087 ns    --           +1.993 ns
   IR drop, VDD heavy window         0.47%        --           0.51%
   ================================= ============ ============ ============

The lane on run 10 passes every check (SIGNOFF PASS), with setup
+0.876 ns and hold +0.143 ns. The top's run 10 ended FAIL only on pending
rows that no longer failed (rtl, slack, DRC), on the recorded figures,
which moved with the layout, and with its mutant count open (24 of 30).
The pending rows were then removed, and the bench gained the checks that
reach four of the six surviving mutants.

Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit ``6e1de5e``. It rebuilt both levels to the same DEF and GDS files as
run 10, byte for byte, in 52 minutes with the sign-off runs and own checks.
Both levels end SIGNOFF PASS. The top's mutants are 27 of 30 (control 15
of 20), and its coverage 99.4% of lines and 98.7% of branches. Own checks
on run 11: flat timing met in every mode and corner, 20 scan chains
shift, template depth 4 in all lanes, 172 of 172 clamps first, all 19
memories pass BIST, no unknown reaches a top flop or port in the lane
power cycle, and the combined IR drop is 0.650% worst.

Run 11 left five control-logic mutants of the top alive. The bench then
gained three checks (a late entry that must stay expired after
``BATCH_LATENCY`` is lowered, ``STATUS.STAGE`` against the time spent in a
step, and a planted fault that only the last March element finds), and
every compare fails on an unknown bit. Run 12, the same command at commit
``e2d41e0``, gave the same layout and both levels SIGNOFF PASS again, in
46 minutes. The top's mutants are 27 of 30 and 18 of 20 in control logic.

Five mutants of the top survive in these draws (``tpl_bcast.sv:69``,
``capture.sv:212``, ``lane_control.sv:76``, ``divider.sv:35`` and
``dispatcher.sv:123``). Each was run against the bench and reasoned to be
unobservable at the ports, and none is proved equivalent.
