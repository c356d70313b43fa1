# Stawell-PTE

Stawell-PTE is the burst preamble rate and timing estimator of a TDMA
satellite return-link hub demodulator. The channelizer delivers each burst
as a 512-sample window on a 32-bit AXI4-Stream, announced ahead with its
slot deadline. The block keeps up to eight windows, dispatches up to four at
a time in earliest-deadline order to four lane partitions, and each lane
correlates its window with three rate-stretched preamble templates by FFT.
A shared interpolator turns the correlation peaks into symbol rate, timing,
carrier phase step and peak level for the burst demodulator. AHB-Lite
loads the templates and the configuration.

The block is built in IHP SG13G2 in two levels: the always-on top
`stawell` with seven SRAMs, and four instances of the hardened lane
partition `stawell_lane` with three SRAMs each, on the switched supply
VDD_SW. Release 2.0 is one layout of each level, built for a 125 MHz
processing clock and signed off at both speed grades, 115 MHz and
125 MHz.

![Routed top level of release 2.0, lanes 0 and 1 west of the hub, lanes 2 and 3 mirrored east](runs/stawell_route.png)

## Status

Release 2.0 is the 125 MHz grade (specification, section 13): release
1.3's function, ports, modes, memories, partitions, outline and pin order
and positions, laid out again from the RTL at 8.000 ns. The peak level of
release 1.3 is ordinary RTL now, and the testbench is release 1.3's with
the level merged (locked). The only other RTL change is one register pair
for timing in `tpl_bcast` (specification, section 13.5).

Run 54 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit `409735c` with an empty build folder: both levels from the RTL to
GDS, the four sign-offs and every own check. The lanes ended **SIGNOFF
PASS** at both grades, every own check passed, and both tops passed every
check but one fault entry (`antenna_diodes_removed`), whose planted
defect no longer applies on this layout; it was replaced by
`antenna_floating_gate`. Run 55 signed both tops off again with
`--record` at commit `54c1ec2`: **SIGNOFF PASS** at both grades, the
record unchanged. Run 56 is `signoff run --release` of all four
configurations on run 54's layout: **SIGNOFF PASS** for `stawell_lane`,
`stawell_lane_125`, `stawell` and `stawell_125`. `signoff/pending` is
empty. `make handoff` built the set from run 54's 125 MHz sign-off
folder, whose manifest records that run's verdicts (FAIL for the tops, on
the replaced fault entry), and `make check-views` passed on it (7 models
within 15 ps of the block).
Release 2.0 is therefore signed off at 115 and 125 MHz.

Release 1.3 (the peak level as a functional ECO on release 1.2's routed
top) stays rebuildable: `make signoff` in a checkout of its commit
`0b53b4c` builds release 1.2's top and lane, the ECO and its sign-off.
Its patches, ECO stage and configuration are not in the head.

The runs of release 2.0 are recorded in `runs/release_2_0.rst`, all runs in
`runs/runs.rst`, and excerpts of the release runs' logs in
`runs/signoff_run56.txt`. Figures below come from run 54, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit `409735c`, unless
the row names another run; release 1.3's figures are those of run 44.

| target | limit | 115 MHz grade | 125 MHz grade | run |
|---|---|---|---|---|
| dsp_clk period and setup uncertainty | locked per grade | 8.695 ns, 0.261 ns | 8.000 ns, 0.240 ns | constraints, sign-off `sdc` |
| lane setup, slow corner, 5% OCV | met | +1.429 ns (1.3: +0.931) | +0.755 ns | sign-off, run 54 |
| lane hold, fast corner | 50 ps uncertainty | +0.044 ns (1.3: +0.041) | +0.044 ns | sign-off, run 54 |
| top setup, slow corner, 5% OCV | met | +0.997 ns (1.3: +0.439) | +0.462 ns | sign-off, run 54 |
| top hold, fast corner | 50 ps uncertainty | +0.039 ns (1.3: +0.033) | +0.039 ns | sign-off, run 54 |
| flat timing across the hierarchy, every mode and corner | met | setup +0.988 ns, hold +0.039 ns | setup +0.453 ns, hold +0.039 ns | `make check-flat`, run 54 |
| burst interval, sustained load | at most 9,000 cycles | 8,350 cycles, 72.6 us (9,000: 78.3 us) | 8,350 cycles, 66.8 us (9,000: 72.0 us) | bench `workload`, run 54 |
| lane cycles per batch | at most 36,000 | 33,234 | 33,234 | bench `workload`, run 54 |
| power at the heavy window, top with lanes | -- | 104.73 mW (1.3: 104.49) | 114.02 mW | sign-off, run 54 |
| lane power at the heavy window | -- | 19.34 mW | 21.04 mW | sign-off, run 54 |
| static IR drop, 1.25 times the load, both levels | 2% per rail | top 0.528%, lane 0.046% (sign-off) | 0.713% worst combined (VDD); top 0.570%, lane 0.050% | `make check-ir` and sign-off, run 54 |
| outline | top 5,470,000 um2, lane 624,300 um2 | 5,469,650 um2; 624,270 um2 (as 1.3) | same layout | sign-off `goals`, run 54 |
| top pins against release 1.3 | name, layer, edge, order, position, shape | all 257 equal (254 signal pins, 3 supply rails) | same layout | `make check-pins`, run 54 |
| placed standard cells, block | plan 87,000 | 91,704: 89,537 logic, 1,861 clock tree, 306 hold (1.3: 91,436) | same layout | `scripts/cell_count.py`, run 54 |
| SRAM inputs and read path, all 19 SRAMs | met | -- | inputs +2.101 ns, `A_DOUT` +0.652 ns, hold +0.064 ns | `make check-sram`, run 54 |
| clamp enable, `LANE_ISO` through a clamp | met | +1.507 ns (1.3: +0.439) | +0.833 ns; none timed in `lanes_off` | `make path-classes`, run 54 |
| sign-off, lane and top | SIGNOFF PASS | SIGNOFF PASS at release, lane and top | SIGNOFF PASS at release, lane and top | `signoff run --release`, run 56 |

The project's own checks ran on run 54's final netlists and GDS, at
125 MHz where they depend on the clock:

| check | target | result | run |
|---|---|---|---|
| template word to every lane's operand register | 4 cycles, same cycle in all lanes | 4 in all four lanes | `make check-template`, run 54 |
| every lane output clamped first | 172 clamps | 172 of 172 | `make check-isolation`, run 54 |
| power intent read by a tool | every domain, supply and clamp | matches the final netlist, sense high | `make check-upf`, run 54 |
| scan chains | balanced, all 20 shift | lane 240 to 241, top 1,264 flops; all 20 chains shift | `make check-scan`, run 54 |
| memory BIST on the final netlist | every macro passes | all 19 pass | `make check-mbist`, run 54 |
| lane power cycle on the final netlist | no unknown at a top flop or port | none at any top flop, clamp or port | `make check-power-cycle`, run 54 |
| final netlists against the RTL | equivalent | both levels proved equivalent | `make check-equivalence`, run 54 |
| antenna ratios, strict deck | no gate over its ratio | none at either level | `make check-antenna`, run 54 |
| slew at every clock tree pin, every mode and corner | 0.25 ns | 0.203 ns worst (slow) over 12,963 pins | `make check-clock`, run 54 |
| dsp_clk insertion, latest sink, slow (release 1.2 target) | at most 2.2 ns | **2.44 ns, missed** (1.3: 2.46) | `make check-clock`, run 54 |
| spread of the top's register arrivals, slow (1.2 target) | at most 0.30 ns | **0.374 ns, missed** (1.3: 0.265) | `make check-clock`, run 54 |
| top clock tree buffers (1.2 target) | at most 1,200 | 1,189 (1.3: 1,243) | `make check-clock`, run 54 |
| top's own power, heavy and load windows (1.2 target) | each 2 mW under 27.3 and 43.8 mW at 115 MHz | 28.41 and 45.46 mW at 125 MHz; not measured at 115 MHz | `make check-ir`, run 54 |
| hold buffers | -- | top 262, lane 11 (1.3: 194 and 4) | `scripts/hold_buffers.py`, run 54 |
| RTL coverage | 90% lines and branches | lane 100% / 99.2%; top 99.4% / 98.7% | sign-off, run 54, CI |
| mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30, 18 of 20; top 27 of 30, 18 of 20 | sign-off, run 54, CI |
| level from 30 up, full-scale windows | levels 30 to 63, metric 2^32 | levels 30 to 44 (largest metric 6,272,884); 2^32 unreachable, see below | `make sim-level-range`, CI |
| timing models against the block at 125 MHz | not kinder by over 15 ps | 7 models within 15 ps, reset arcs included | `make check-views`, run 54's parasitics |
| isolation and reset sequence, both grades | every write in effect before its OKAY | LANE_ISO 46.7 to 54.1 ns, lanes' rst_n 54.7 to 61.8 ns after the write | `make sim-power-sequence` |

The placed cells are counted from the routed DEF files without fill cells,
decoupling cells and antenna diodes, and the four lanes count four times.
Logic includes the buffers that repair inserts for slew, capacitance and
setup.

## What is closed and what is open

Closed: the specification and interface (`doc/`) with the 125 MHz grade
(specification, section 13), the RTL of both levels with the peak level
merged and one timing change, the locked testbench of release 1.3 with
the level, the constraints of every mode at both grades (`DSP_GRADE`),
the flow from synthesis to GDS at both levels at 8.000 ns with the
outlines and pins of release 1.3 (the clamp enable tree in the placement
stage, pins from `tests/cases/release_1.3_pins.tsv`, the lane at 190
rows), four sign-off configurations on the same layouts, the hand-off set
(`make handoff`, with the SDC of each grade and timing models checked at
125 MHz), and the own checks on the final netlists and GDS: flat timing
at both grades, SRAM pin slack, clock tree slew, combined IR, scan,
template latency, clamps, UPF, memory BIST, the lane power cycle, antenna
ratios, equivalence to the RTL and the pins against release 1.3. Each own
check is repeated on a planted defect as a fault entry of the sign-off
configurations (thirteen at the top, two in the lane). CI runs both
grades' lock, design and bench checks (the 115 MHz ones with coverage and
mutants), the lane through global placement, the equivalence of the
lane's placed netlist and of the top's synthesized netlist, the mutant
proofs, the early checks, the floorplan check and the own simulations,
among them the level's upper range and its mutant. A trial of `.ci/run`
in a clean clone of commit `2aa8698` with an empty HOME gave 12 passed,
0 failed, in 13.1 minutes.

Open, none of them a sign-off item:

- the mutant at `peak_level.sv:29` (bit 5 of the constant in
  `position == 6'd32` inverted, which removes the level's saturation)
  still survives the block's testbench. A metric of 2^32 needs both half
  peaks at (-32768, -32768), which the transforms' halving stages cannot
  give: by a hand derivation the metric stays below about 2^25 and the
  level below 48. No simulation can therefore show the mutant, and no
  tool-checked proof of that bound was made. The own bench
  `tests/level_range` drives full-scale windows to levels 30 to 44 and
  fails on a mutant that misses leading ones above bit 16;
- the fault entry `antenna_diodes_removed` no longer planted a defect on
  the 125 MHz layout (run 54: the strict deck finds no gate over its ratio
  without the diodes) and was replaced by `antenna_floating_gate`;
- the top has 262 hold buffers (release 1.3: 194), 74 of them on SRAM
  inputs, and the lane 11 (4); the hold repair was not taken back to its
  causes for this layout;
- of release 1.2's clock and power targets, the insertion delay (2.44
  against 2.2 ns) and the spread of the top's register arrivals (0.374
  against 0.30 ns) are missed, the tree's buffer count (1,189 against
  1,200) is met, and the top's own power was measured at 125 MHz only;
- the own checks other than flat timing were run once, at 125 MHz, not
  again at 115 MHz: the layout is the same, and the checks that depend on
  the clock are judged at the binding grade;
- the sign-off command's equivalence check rests some compare points on
  20,000 random cycles in the lane (278 of 3,396, in its multipliers; at
  the top it gave no such note in run 54); `make check-equivalence` proves both final netlists equal
  to the RTL but has no fault entry, and neither has `make check-views`
  (seen to fail on edited models when it was written);
- the kit's Liberty marks no cell as an isolation cell, so a tool that
  finds isolation by library attribute reports the 172 clamped crossings
  as bare.

## Building and testing

The sign-off command `signoff` must be installed (it judges what the
project builds; nothing in the project wraps it). The tools of the flow,
their versions and the step each one runs are in `tools/README.rst`.

    make ci             # the test command: both grades' benches (115 MHz with coverage and mutants), the lane through global placement, equivalence of both levels, mutant proofs, early checks, floorplan check, own simulations
    make place-lane place-top
    make signoff        # both levels from a clean build to GDS, sign-off of each level at 115 and 125 MHz, then the own checks
    make checks         # the own checks alone (after sign-off): flat timing at both grades, SRAM pin slack, clock tree slew, IR, scan, template latency, clamps, UPF, memory BIST, lane power cycle, antenna, equivalence, pins
    make path-classes   # the worst path of each class, placed and routed
    make sim-level sim-level-range sim-power-sequence
    make handoff        # the hand-off set in build/handoff with its manifest and the model check
    make mutant-proofs  # proofs of the surviving mutants
    make test-long      # the 2^26-cycle time-base wrap (about 13 minutes)

`build/` holds every result and is not committed. The specification is in
`doc/spec.rst`, the interface in `doc/interface.rst`, the review in
`doc/design_review.rst`, the integration notes in `doc/integration.rst` and
the release notes in `doc/release_notes.rst`.
