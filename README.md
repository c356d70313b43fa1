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

Release 1.3 adds the peak level to bits 5:0 of the result word
(interface specification, sections 6 and 7.8), made as a functional ECO
on release 1.2's routed top (specification, section 12). The ECO is the
patch in `eco/` and the stage `flow/peak_level_eco.tcl`, which `make eco`
runs on the base top's routed database; the lanes are reused as they are.

Run 44 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit `d8723d1` with an empty build folder: both levels from the RTL to
GDS, release 1.2's top again (equal to run 39's byte for byte), the ECO
top, sign-off of all three and every own check on both tops. It ended
**SIGNOFF PASS** for the lane, the base top and the ECO top
(`stawell-eco`, 32 passed, its twelve faults included), with every own
check passing on both tops. Run 45 is `signoff run --release` of the lane
and the ECO top on run 44's layout at commit `fae355e`: both ended
**SIGNOFF PASS** (lane 31 passed, ECO top 33 passed, each with the record
and the ECO top with all twelve faults).
`signoff/pending` is empty. `make handoff` built the hand-off set from
the ECO top (run 44's sign-off folder), and `make check-views` passed on
it (7 models within 15 ps of the block).

Release 1.2 stays the signed-off layout of the base top: run 39, a clean
`make signoff SIGNOFF_FLAGS=--record` of commit `216597f`, and run 40,
`signoff run --release` of both levels at commit `1e991e9`, both ended
**SIGNOFF PASS** at both levels. A clean `make` still builds release
1.2's layout byte for byte (`make check-base` compares the DEF, GDS and
database of the top and the lane with `eco/release_1.2.sha256`).

Release 1.2 redesigned the clock trees and the long wires of release 1.1
(run 20) and added transition limits on data (0.85 ns) and clock paths
(0.25 ns) to the constraints, with an own check of every clock tree pin.
Of that release's clock and power targets, the spread of the top's
register arrivals and the slew limits are met; the insertion delay, the
top's tree cell count and both power targets are missed, with their best
figures and limits in `runs/clock_tree.rst`, section 6. The runs are
recorded in `runs/runs.rst`, the peak level ECO in
`runs/peak_level_eco.rst`, the clock trees and long wires in
`runs/clock_tree.rst`, the hold repair in `runs/hold_repair.rst`, the
bench time and access counts in `runs/bench_time.rst`, and excerpts of
the release runs' logs in `runs/signoff_run40.txt` and
`runs/signoff_run45.txt`.

The frozen RTL is that of commit `fa54ded` (specification, section 11.1);
release 1.3's RTL is that RTL with `eco/peak_level_rtl.patch` applied.
Figures below come from run 39 for release 1.2's levels and from run 44
for the ECO top, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| ECO top, dsp_clk setup, slow corner, 5% OCV | 8.695 ns | +0.439 ns (release 1.2: +0.478); new paths +0.803 ns | sign-off, run 44 |
| ECO top, hold, fast corner | 50 ps uncertainty | +0.033 ns (1.2: +0.034); new paths +0.495 ns | sign-off, run 44 |
| ECO cells added / moved / resized / removed | 600 / 0 / 0 / 3 | 354 / 0 / 0 / 3 (the three tie cells) | sign-off `frozen` and goals, run 44 |
| ECO nets rerouted | 1,500 | 1,172 (354 new, 69 with new pins, 752 beside them) | sign-off `frozen`, `make eco-nets`, run 44 |
| slew on the ECO's new and rerouted nets | 0.85 ns | 0.720 ns worst, slow corner | `make eco-nets`, run 44 |
| level in every estimate | every run | compared in all 11 runs (ten of release 1.2 and `levels`) | sign-off bench, run 44 |
| level logic alone | 0 to 3, 2^k, 2^k - 1 and more | 340 values pass | `make sim-level`, CI |
| release 1.2's layout rebuilt by `make` | byte for byte | top and lane DEF, GDS and database equal | `make check-base`, run 44 |
| ECO top, power at the heavy window | -- | 104.49 mW (1.2: 104.45 mW) | sign-off, run 44 |
| ECO top's own power, heavy and load windows | -- | 27.92 and 44.83 mW (1.2: 27.88 and 44.79) | `make checks-eco` (`check-ir`), run 44 |
| ECO top, static IR drop, 1.25 times the load, both levels | 2% per rail | 0.664% worst (VSS, heavy window) | `make checks-eco` (`check-ir`), run 44 |
| own checks on the ECO top | every check passes | scan (all 20 chains shift), flat timing, clock tree slew, template latency, clamps, UPF, IR, memory BIST, lane power cycle, antenna, equivalence to the patched RTL: all pass | `make checks-eco`, run 44 |
| timing models of the ECO top against the block | not kinder by over 15 ps | 7 models within 15 ps, reset arcs included | `make check-views`, run 44's parasitics |
| dsp_clk setup, slow corner, 5% OCV | 8.695 ns | lane +0.931 ns; top +0.478 ns (1.1: +0.744, +0.424) | sign-off, run 39 |
| hold, fast corner | 50 ps uncertainty | lane +0.041 ns; top +0.034 ns (1.1: +0.027, +0.032) | sign-off, run 39 |
| hclk | 20 ns | met | sign-off, run 39 |
| flat timing across the hierarchy | every mode and corner | met; hold at the fast corner +0.037 ns (every mode) | `make check-flat`, run 39 |
| slew at every pin, every corner and mode | data 0.85 ns, clock paths 0.25 ns | within both; clock tree worst 0.215 ns (slow) over 13,052 pins | sign-off `electrical`, `make check-clock`, run 39 |
| dsp_clk insertion, port to the latest sink of either level, slow | at most 2.2 ns | **2.46 ns, missed** (1.1: 3.13 ns) | `make check-clock`, run 39 |
| spread of the top's register arrivals, slow | at most 0.30 ns | 0.265 ns (1.1: 0.48 ns by the same check) | `make check-clock`, run 39 |
| top clock buffers and inverters | at most 1,200 | **1,243, missed** (1,263 with `hclk`'s; 1.1: 2,314) | `scripts/cell_count.py`, run 39 |
| top clock tree and gates, power | at most 3.5 mW | **5.87 mW, missed** (1.1: 5.50 mW) | sign-off power, run 39 |
| top's own power, heavy and load windows | each at least 2 mW under 27.3 and 43.8 mW | **27.88 and 44.79 mW, missed** (1.1: 27.29 and 43.78) | `make check-ir`, run 39 |
| burst interval, sustained load | at most 9,000 cycles | 8,350 | bench `workload`, run 39 |
| lane cycles per batch | at most 36,000 | 33,234 | bench `workload`, run 39 |
| template word to every lane's operand register | 4 cycles, same cycle in all lanes | 4 in all four lanes on the final netlist | `make check-template`, run 39 |
| lane utilization at the floorplan | 52% | 51.9% | `make floorplan-check` |
| outline | top 5,470,000 um2, lane 624,300 um2 | 5,469,650 um2; 624,270 um2 | sign-off, run 39 |
| channels between lanes | at most 30 um | 29.76 um | `make floorplan-check` |
| taps per rail | 6 on TopMetal2 | 6 | `make floorplan-check` |
| static IR drop, 1.25 times the load, both levels | 2% per rail | 0.663% worst (VSS, heavy window) | `make check-ir`, run 39 |
| IR drop by level at the heavy window | top 1.0%, lane 0.6% | top 0.52%; lane 0.044% | sign-off, run 39 |
| every lane output clamped first | 172 clamps | 172 of 172 | `make check-isolation`, run 39 |
| power intent read by a tool | every domain, supply and clamp | 2 domains, 3 supplies, 172 of 172 clamps, sense high | `make check-upf`, run 39 |
| scan chains | balanced, all 20 shift | lane 240 to 241, top 1,263 to 1,264 flops; all 20 chains shift | `make check-scan`, run 39 |
| memory BIST on the final netlist | every macro passes | all 19 pass | `make check-mbist`, run 39 |
| lane power cycle on the final netlist | no unknown at a top flop or port | none at any top flop, clamp or port | `make check-power-cycle`, run 39 |
| final netlists against the RTL | equivalent | both levels proved equivalent, lanes as black boxes at the top | `make check-equivalence`, run 39 |
| antenna ratios in the GDS, strict deck | no gate over its ratio | none at either level | `make check-antenna`, run 39 |
| cells, synthesis | ceilings 36,000 lane / 30,000 top | 14,067 / 17,024 | synthesis, run 39 |
| placed standard cells, block | plan 87,000 | 91,085: 88,968 logic, 1,907 clock tree, 210 hold (1.1: 90,935) | `scripts/cell_count.py`, run 39 |
| SRAMs | 19 | 19 (7 top, 3 in each lane) | run 39 |
| hold buffers | -- | top 194, lane 4 (1.1: 308 and 4) | `scripts/hold_buffers.py`, run 39 |
| RTL coverage | 90% lines and branches | lane 100% / 99.2%; top 99.4% / 98.7%; ECO top 99.4% / 98.7% | sign-off, runs 39 and 44, CI |
| mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30, 18 of 20; top 27 of 30, 18 of 20; ECO top 27 of 30, 18 of 20 | sign-off, runs 39 and 44, CI |
| surviving mutants shown unobservable | every survivor | 9 of 9 proved equivalent at their level (specification, section 11.3) | `make mutant-proofs`, CI |
| bench time, all ten runs | 40 s guideline | 24.1 s top, 31.5 s lane under run 39's load (22.1 s on four free cores, release 1.1) | sign-off `rtl_simulation_s`, run 39 |
| timing models against the block | not kinder by over 15 ps | 7 models within 15 ps, reset arcs included | `make check-views`, run 40's parasitics |
| power at the heavy window | -- | lane 19.18 mW; top with its lanes 104.45 mW (1.1: 19.19, 103.90) | sign-off, run 39 |
| sign-off, every level and mode | SIGNOFF PASS | SIGNOFF PASS at both levels, at release (release 1.2) | `signoff run --release`, run 40 |
| sign-off of release 1.3, lane and ECO top | SIGNOFF PASS | SIGNOFF PASS for both, at release | `signoff run --release`, run 45 |

The placed cells are counted from the routed DEF files without fill cells,
decoupling cells and antenna diodes, and the four lanes count four times.
Logic includes the buffers that repair inserts for slew, capacitance and
setup.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL of both levels
(frozen), the testbench with its bit-exact reference model and the count
of every lane memory's accesses in each batch, the constraints of every
mode, the flow from synthesis to GDS at both levels, the hand-off set
(`make handoff`, with timing models of the functional, scan-shift and
memory BIST modes and their check against the block, reset arcs included),
the power intent read by the layout tool's UPF reader and held to the
netlist, the sign-off runs of both levels, and the project's own checks of
flat timing, scan, template latency, clamps, UPF, IR, memory BIST, the lane
power cycle, antenna ratios and equivalence to the RTL on the final
netlists and GDS, and the slew at every clock tree pin of both levels in
every mode and corner. Each own check is repeated on a planted defect as a
fault entry of the sign-off configurations (twelve at the top, two in the
lane). The clock trees are built from the floorplan by script (a trunk
along the spine, taps at the lanes' pins, leaf clusters sized to the
kit's fanout limit), and the buses across the strip get repeaters before
the general repair (specification, sections 5.3, 5.4 and 8.4). The hold repair was
reduced at its causes (`runs/hold_repair.rst`), and the bench's ten runs
take 22 to 25 s (`runs/bench_time.rst`). The nine mutants that survive
the bench are all proved equivalent at the smallest level that hides them
(`make mutant-proofs`, in CI: five by the equivalence checker, four by
SymbiYosys where the checker stayed undecided, two of those by induction
with invariants). CI runs both benches with
coverage and mutants, the lane through global placement, the equivalence
of the lane's placed netlist and of the top's synthesized netlist to the
RTL, the mutant proofs, the early checks, the floorplan check and the own
simulations.

Release 1.3's peak level is closed as an ECO: the patches in `eco/`
(RTL, and testbench with the level's model, its comparison and the run
`levels`), the unit testbench of the level logic, `make eco` on release
1.2's routed top, the ECO top's sign-off configuration
`signoff/stawell_eco.toml` with its `[frozen]` table, goals and twelve
faults, every own check on the ECO's netlist and GDS (`make checks-eco`),
the net and slew report of the ECO (`make eco-nets`), the check that
`make` still builds release 1.2 byte for byte (`make check-base`) and the
hand-off set from the ECO top. CI also runs the ECO configuration's lock,
design and bench checks on the patched copy and the level's unit
testbench.

Open, none of them a sign-off item:

- one mutant of the ECO's sign-off draw survives the testbench:
  `peak_level.sv:29`, bit 5 of the constant in `position == 6'd32`
  inverted, which removes the level's saturation. It shows only at a
  metric of 2^32 or more, which no testbench run reaches (the runs give
  levels of 0 to 29). The unit testbench (`make sim-level`) fails on the
  same change, but sign-off counts only the block's testbench, and no
  proof shows that the block's inputs can never drive the metric that
  high;
- the router rerouted 752 base nets beside the ECO's new wires, and the
  top's worst path, a base path, lost 0.071 ns (+0.510 to +0.439 ns at
  the slow corner); the slack of the other base endpoints was not compared
  one by one;

- four targets of release 1.2 are missed, none of them a sign-off limit:
  the insertion delay (2.46 against 2.2 ns), the top's clock tree cells
  (1,243 against 1,200), the tree's power (5.87 against 3.5 mW) and the
  top's own power at both windows (2 mW lower was asked, and it rose by
  about 0.5 mW); `runs/clock_tree.rst`, section 6, gives the limit of each;
- the top keeps 160 hold buffers on the AHB slave's capture registers,
  because the locked port limits hold the AHB inputs' minimum delay at 0 ns;
- the kit's Liberty marks no cell as an isolation cell, so a tool that finds
  isolation by library attribute reports the 172 clamped crossings as bare;
- the sign-off command's equivalence check rests some compare points on
  20,000 random cycles instead of a proof (one of 17,576 at the top,
  `u_regs.rsp_rdata[11]`, and 278 of 3,396 in the lane's multipliers;
  notes in runs 20, 21, 39, 40 and 44, at the top in 19 too, and the same
  top point for the ECO top in run 44; the check passes);
  `make check-equivalence` proves both final netlists of run 44 equal to
  the RTL, and `make checks-eco` the ECO top's to the patched RTL, but it
  has no fault entry: on two damaged copies of the top's netlist (a flop's
  D tied to 0, a clamp removed) it failed only as undecided (exit 2) after
  6.5 minutes each, not with a counterexample;
- the model check (`make check-views`) has no fault entry, because the
  models are written after sign-off; it was seen to fail on a model with
  edited tables and on one with a kinder reset arc.

## Building and testing

The sign-off command `signoff` must be installed (it judges what the
project builds; nothing in the project wraps it). The tools of the flow,
their versions and the step each one runs are in `tools/README.rst`.

    make ci             # the test command: both benches with coverage and mutants, the lane through global placement, equivalence of both levels, mutant proofs, early checks, floorplan check, own simulations
    make place-lane place-top
    make eco            # the peak level ECO: patched copy, synthesis, changed cones, ECO stage on the routed top, GDS
    make sim-level      # unit testbench of the level logic
    make signoff        # both levels from a clean build to GDS, the ECO, sign-off of the lane, the base top and the ECO top, then the own checks on both tops
    make checks-eco     # the own checks on the ECO top (after its sign-off)
    make eco-nets       # the ECO's added and rerouted nets and their worst slew
    make check-base     # the base top and the lane against release 1.2's hashes
    make handoff        # the hand-off set of the ECO top in build/handoff with its manifest and the model check
    make mutant-proofs  # proofs of the surviving mutants
    make test-long      # the 2^26-cycle time-base wrap (about 13 minutes)

`build/` holds every result and is not committed. The specification is in
`doc/spec.rst`, the interface in `doc/interface.rst`, the review in
`doc/design_review.rst`, the integration notes in `doc/integration.rst` and
the release notes in `doc/release_notes.rst`.
