# Stawell-PTE

Stawell-PTE is the burst preamble rate and timing estimator of a TDMA
satellite return-link hub demodulator. The channelizer delivers each burst
as a 512-sample window on a 32-bit AXI4-Stream, announced ahead with its
slot deadline. The block keeps up to eight windows, dispatches up to four at
a time in earliest-deadline order to four lane partitions, and each lane
correlates its window with three rate-stretched preamble templates by FFT.
A shared interpolator turns the correlation peaks into symbol rate, timing
and carrier phase step for the burst demodulator. AHB-Lite loads the
templates and the configuration.

The block is built in IHP SG13G2 for a 115 MHz processing clock in two
levels: the always-on top `stawell` with seven SRAMs, and four instances of
the hardened lane partition `stawell_lane` with three SRAMs each, on the
switched supply VDD_SW.

![Routed top level, lanes 0 and 1 west of the hub, lanes 2 and 3 mirrored east](runs/stawell_route.png)

## Status

Both levels are signed off. In run 12 the sign-off command ends
**SIGNOFF PASS** on the lane (29 checks passed) and on the top (30 passed);
frozen, rebuilt, faults and, in a run that writes the figures, record are
not applicable. The project's own checks all pass on the final netlists,
and `signoff/pending` is empty. The excerpt of the run's logs is in
`runs/signoff_run12.txt`, and the runs are recorded in `runs/runs.rst`.

Figures below come from run 12 in `runs/runs.rst`: `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `e2d41e0` with an
empty build folder, which rebuilt both levels from the RTL to GDS in 46
minutes with the sign-off runs and own checks (the layout is byte for byte
that of run 10, commit `5d44a20`). The RTL is frozen at commit
`fa54ded`, its last change (specification, section 11.1); a later RTL
change needs a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| dsp_clk setup, slow corner, 5% OCV | 8.695 ns | lane +0.876 ns; top +0.466 ns | sign-off, run 12 |
| hold, fast corner | 50 ps uncertainty | lane +0.143 ns; top +0.133 ns | sign-off, run 12 |
| hclk | 20 ns | met | sign-off, run 12 |
| flat timing across the hierarchy | every mode and corner | met, worst setup +0.466 ns (func slow), hold +0.127 ns (fast); reset into lane 3 in mbist +1.993 ns | `make check-flat`, run 12 |
| burst interval, sustained load | at most 9,000 cycles | 8,350 | bench `workload` |
| lane cycles per batch | at most 36,000 | 33,234 | bench `workload` |
| template word to every lane's operand register | 4 cycles, same cycle in all lanes | 4 in all four lanes on the final netlist | `make check-template`, run 12 |
| lane utilization at the floorplan | 52% | 51.9% | `make floorplan-check` |
| channels between lanes | at most 30 um | 29.76 um | `make floorplan-check` |
| taps per rail | 6 on TopMetal2 | 6 | `make floorplan-check` |
| static IR drop, 1.25 times the load, both levels | 2% per rail | 0.650% worst (VDD, heavy window), load step 0.602% | `make check-ir`, run 12 |
| IR drop by level at the heavy window | top 1.0%, lane 0.6% | top 0.51% VDD, 0.48% VSS, 0.14% VDD_SW; lane 0.043% | sign-off, run 12 |
| every lane output clamped first | 172 clamps | 172 of 172 | `make check-isolation`, run 12 |
| scan chains | balanced, all 20 shift | lane 240 to 241, top 1,263 to 1,264 flops; all 20 chains shift | `make check-scan`, run 12 |
| memory BIST on the final netlist | every macro passes | all 19 pass | `make check-mbist`, run 12 |
| lane power cycle on the final netlist | no unknown at a top flop or port | none at any top flop, clamp or port; next batch matches the model | `make check-power-cycle`, run 12 |
| cells, lane / top | ceilings 36,000 / 30,000 | 14,067 / 17,024 (plan 18,000 / 15,000) | synthesis |
| RTL coverage | 90% lines and branches | lane 100% / 99.2%; top 99.4% / 98.7% | sign-off run 12, CI |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26 of 30, 18 of 20; top 27 of 30, 18 of 20 | sign-off run 12, CI |
| power at the heavy window | -- | lane 19.24 mW; top with its lanes 105.1 mW | sign-off, run 12 |
| sign-off, every level and mode | SIGNOFF PASS | SIGNOFF PASS at both levels | sign-off, run 12 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL of both levels
(frozen), the testbench with its bit-exact reference model, the
constraints of every mode, the flow from synthesis to GDS at both levels,
the hand-off views of the lane and of the top (`make views-top`, listed in
`doc/integration.rst`), the sign-off runs of both levels, and the
project's own checks of flat timing, scan, template latency, clamps, IR,
memory BIST and the lane power cycle on the final netlists. CI runs both
benches with coverage and mutants, the lane through global placement, the
equivalence of the lane's placed netlist and of the top's synthesized
netlist to the RTL, the early checks, the floorplan check and the own
simulations.

Open, none of them a sign-off item:

- the UPF (`constraints/stawell.upf`) has not been read by any tool;
- the timing model of the top covers functional mode only;
- five top mutants survive in the last draws (`tpl_bcast.sv:69`,
  `capture.sv:212`, `lane_control.sv:76`, and in control logic
  `divider.sv:35` and `dispatcher.sv:123`); each was run against the bench
  and reasoned to be unobservable at the ports, but none is proved
  equivalent;
- six lane mutants survive in run 12's draws (`march_engine.sv:108`
  and `:90`, `sram_512x32.sv:25`, `lane_control.sv:101` and `:97`,
  `peak_tracker.sv:41`); the first session judged them unobservable at the
  ports (registers reloaded before use, a clock gate open during reset, a
  BIST clock inverted at zero delay), but that reasoning was not written
  into the repository or checked again, and none is proved;
- the bench's runs take 29 to 45 s together depending on load, against
  the sign-off command's 40 s guideline;
- the SDC sets no clock-path slew limit, so no clock-pin slew is measured
  beyond the sign-off command's own check (63 ps worst at the top).

## Building and testing

The sign-off command `signoff` must be installed (it judges what the
project builds; nothing in the project wraps it). The tools of the flow,
their versions and the step each one runs are in `tools/README.rst`.

    make ci          # the test command: both benches with coverage and mutants, the lane through global placement, equivalence of both levels, early checks, floorplan check, own simulations
    make place-lane place-top
    make views-top   # the top's hand-off views (abstract, Liberty per corner, netlist, SPEF, SDC per mode, pin order)
    make signoff     # every level from a clean build to GDS, the top's views, sign-off of both levels, then the own checks
    make test-long   # the 2^26-cycle time-base wrap (about 13 minutes)

`build/` holds every result and is not committed. The specification is in
`doc/spec.rst`, the interface in `doc/interface.rst`, the review in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.
