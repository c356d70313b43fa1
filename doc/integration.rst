.. ==========================================================================
.. integration.rst : hand-over and integration notes for the chip
.. ==========================================================================

Stawell-PTE integration notes
=============================

Stawell-PTE is delivered as one hard block, ``stawell``, for the hub
demodulator chip in IHP SG13G2. It is a strip of 5,439.84 x 1,005.48 um
placed between the channelizer on its north edge and the burst demodulator
on its south edge. The block contains four lane partitions on the switched
supply VDD_SW. The rest of the block, which holds the templates, deadlines
and registers, is on the always-on supply VDD. Ports, registers and sequences
are specified in *Stawell-PTE interface*, cited below as the interface
specification with its section, and the design in *Stawell-PTE
specification*.

1. Hand-over set
----------------

The block is handed over with the views below. Each is built from the
repository by ``make views-top`` (``make signoff`` builds them too) into
``build/stawell/views``, except the GDS, which ``make route-top`` writes.

.. table:: Hand-over set

   ================================ ================================================ ========================
   view                             content                                          file
   ================================ ================================================ ========================
   GDS                              merged layout of ``stawell`` with its lanes      ``final.gds``
   abstract (LEF)                   outline, pins with antenna values, TopMetal2     ``stawell.lef``
                                    supply trunks, every layer blocked over the die
   timing model (Liberty)           one per corner, slow (1.08 V, 125 C), typical    ``stawell_CORNER.lib``
                                    and fast (1.32 V, -40 C, SRAMs at -55 C), each
                                    written in a session of its own, functional
                                    mode
   netlist                          final routed netlist of ``stawell`` without      ``stawell.v``
                                    fill cells
   parasitics (SPEF)                extracted from the final layout, with couplings  ``stawell_slow.spef``
   constraints (SDC)                one per mode, flat, port budgets as numbers      ``stawell_MODE.sdc``
   UPF                              domains, supply states and isolation strategy    ``constraints/stawell.upf``
   pin order                        every pin with its edge, layer and position      ``stawell_pins.rst``
   isolation and reset sequence     power-up and power-down steps                    interface specification,
                                                                                     section 9
   ================================ ================================================ ========================

The timing model covers functional mode only. Scan shift, memory BIST and
lanes-off timing is signed off inside the block, and the chip needs only
the test pins' budgets of section 3 for them. The SPEF is written once,
because the kit's extraction rules hold one model; sign-off raises its
capacitance by 12% at the slow corner and lowers it by 12% at the fast
one. No tool has checked the UPF.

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
and 66 on the south edge on Metal4, and 142 on the west edge on Metal3.
The east edge has no pins. The pin order view lists every pin with its
edge, layer and the centre of its shape, sorted by edge and position.

.. table:: Pin sides

   ================ ================================================ =========================
   edge             pins                                             faces
   ================ ================================================ =========================
   north            ``s_axis_*``, over the hub                       channelizer
   north            ``dsp_clk``, ``dsp_rst_n``, at the hub centre    clock and reset source
   south            ``m_est_*``, under the hub                       burst demodulator
   west             ``hclk``, ``hresetn``, ``ahb_*``, ``irq``        AHB interconnect
   west             ``test_mode``, ``scan_en``, ``scan_in``,         test controller
                    ``scan_out``
   ================ ================================================ =========================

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
   ``dsp_clk``   115 MHz                20 MHz in scan shift
   ``hclk``      50 MHz, asynchronous   20 MHz in scan shift
   ``dsp_rst_n`` at least 160 ns low    8 ``hclk`` cycles, asynchronous assertion
   ``hresetn``   at least 160 ns low    8 ``hclk`` cycles, asynchronous assertion
   ============= ====================== ==========================================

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
are balanced. The lengths are those of run 10 (``make check-scan``).

.. table:: Scan chains

   ========= ========= =======================
   chains    level     length
   ========= ========= =======================
   0 to 3    top       1,263 to 1,264 flops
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
   cycles (about 313 us at 115 MHz).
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
