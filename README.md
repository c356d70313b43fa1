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
VDD_SW. Release 2.1 is release 2.0 (the 125 MHz grade, signed off at 115
and 125 MHz) with spare modules laid out in both levels as a new base,
and a first metal-only ECO on the base top that adds the register
`LEVEL_FLOOR` and weak estimates by rewiring spare cells.

![Routed ECO top, west half: cell outlines, the used spare modules marked in red](runs/stawell_eco_route.png)

## Status

The base of release 2.1 (specification, section 14) carries 31 spare
modules of 19 cells at the top and 8 in each lane, placed and fixed by
region before global placement, with their own ties, the spare flops on
ungated `dsp_clk` leaves and in the scan chains. Both levels were laid
out again at release 2.0's outlines, floorplans and pins, with one flow
change at the cause of most hold buffers (the SRAM clock advance now
reads the SRAM inputs' hold slack). The RTL and the locked testbench are
release 2.0's.

The ECO (specification, sections 14.6 to 14.9) is a patch of the RTL and
of the testbench in `eco/`, synthesized from the spare modules' masters,
mapped onto 67 spare cells, and rewired on the base top's routed database
with no cell added, moved, resized or swapped. It passes the metal-only
check, the frozen comparison, equivalence to the patched RTL and the
patched testbench, but it misses setup by 2.165 ns at 125 MHz on
`est_valid` to the FIFO's status bits through the compare of size-1
spare gates, and the transition limit on 119 pins of its long nets. Each
miss stands in `signoff/pending` with its figure. **Release 2.0 therefore
stays the released block**, and release 2.1 is not released: its base is
signed off, its ECO top is not.

Run 63 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout)
gave **SIGNOFF PASS** for `stawell_lane`, `stawell_lane_125`, `stawell`
and `stawell_125`, and **SIGNOFF OPEN** for `stawell_eco` and
`stawell_eco_125`, whose every failing item is a `signoff/pending` row;
every own check of the base passed, and every own check of the ECO top
but flat timing (a pending row too). Run 64 is `signoff run --release`
on run 63's layout: **SIGNOFF PASS** for both lanes (31 checks, record compared), and
**SIGNOFF FAIL** for both base tops on their fault entries alone: by then
the build folder held the ECO's and the checks' results, the project
passed 3 GB, and sign-off's copies left out the routed files over 1 MB
that ten fault entries read without listing them as needs. Those entries
now list them (commit after `5692ec9`), and the base tops' faults were run
again with `--only faults`: 14 of 14 passed at both grades (run 64, about 27 minutes each); every other check of those release runs had passed. The ECO configurations' release
runs were not made, since their open items can only fail a release. `make handoff` built the set from the ECO
top; `make check-views` passed (7 models within 15 ps) and the manifest
records the ECO top's OPEN verdicts. A CI trial in a clean clone of
`5692ec9` with an empty HOME gave 14 passed, 0 failed, in 22.5 minutes,
over the 20-minute aim, with sign-off runs loading the machine beside it
(an earlier trial at `33ce9af`: 14 passed in 23.5 minutes, also loaded).

Release 2.0 stays rebuildable: `make signoff` in a checkout of its
release commit `cef509c` rebuilds it, and release 1.3 likewise at
`0b53b4c`. The runs of release 2.1 are recorded in `runs/release_2_1.rst`
and `runs/hold_repair_2_1.rst`, all runs in `runs/runs.rst`.

Figures below come from run 63, `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout (commits `33ce9af` and `10453fb`, see the run record),
whose layouts equal the development build's byte for byte, unless the row
names another run; release 2.0's figures are those of run 54.

| target | limit | 115 MHz grade | 125 MHz grade | run |
|---|---|---|---|---|
| lane setup, slow corner, 5% OCV | met | +1.373 ns (2.0: +1.429) | +0.699 ns (2.0: +0.755) | sign-off, run 63 |
| lane hold, fast corner | 50 ps uncertainty | +0.032 ns (2.0: +0.044) | +0.032 ns | sign-off, run 63 |
| base top setup, slow corner | met | +1.175 ns (2.0: +0.997) | +0.580 ns (2.0: +0.462) | sign-off, run 63 |
| base top hold, fast corner | 50 ps uncertainty | +0.033 ns (2.0: +0.039) | +0.033 ns | sign-off, run 63 |
| ECO top setup, slow corner | met | **-1.491 ns, missed** (same paths) | **-2.165 ns, missed** (est_valid to the status bits) | sign-off, run 63 |
| ECO top hold, fast corner | 50 ps uncertainty | +0.032 ns | +0.032 ns | sign-off, run 63 |
| flat timing, base top, every mode and corner | met | setup +1.175 ns, hold +0.032 ns | setup +0.580 ns, hold +0.032 ns | `make check-flat`, run 63 |
| flat timing, ECO top | met | **setup -1.491 ns, missed**, hold +0.137 ns | **setup -2.165 ns, missed** (est_valid to the status bits), hold +0.137 ns | `make checks-eco`, run 63 |
| transitions, ECO top | 0.85 ns | **119 pins over, worst 2.857 ns** (slow corner, as at 125 MHz) | **119 pins over, worst 2.857 ns** | sign-off `electrical`, run 63 |
| power at the heavy window, base top with lanes | -- | 105.86 mW (2.0: 104.73) | 115.25 mW (2.0: 114.02); ECO top 115.29 mW | sign-off, run 63 |
| lane power at the heavy window | -- | 19.41 mW | 21.12 mW | sign-off, run 63 |
| static IR drop, 1.25 times the load, both levels | 2% per rail | top 0.545%, lane 0.056% (sign-off) | 0.756% worst combined (VSS); top 0.590%, lane 0.060% | `make check-ir` and sign-off, run 63 |
| outline | top 5,470,000 um2, lane 624,300 um2 | 5,469,650 um2; 624,270 um2 (as 2.0) | same layout | sign-off `goals`, run 63 |
| top pins against release 1.3's table (as 2.0) | name, layer, edge, order, position, shape | all 257 equal, base and ECO top | same layout | `make check-pins`, run 63 |
| metal-only, ECO top against the base | no cell or layer below Metal1 changed | 90,921 cells equal (6 renamed), 275 GDS cells and every layer below Metal1 equal | same layout | `make check-metal-only`, run 63 |
| placed standard cells, block | plan 87,000 | 92,865: 89,497 logic, 1,966 clock tree, 205 hold, 1,197 spares (2.0: 91,704 without spares) | same layout | `scripts/cell_count.py`, run 63 |
| lane utilization | starts at 52% | 52.0% without spares, 52.7% with them | same layout | specification, section 14.2 |
| sign-off | SIGNOFF PASS | lane and base top **SIGNOFF PASS**; ECO top **SIGNOFF OPEN** (slack, electrical, one fault entry, all in `signoff/pending`) | lane and base top **SIGNOFF PASS**; ECO top **SIGNOFF OPEN**, as at 115 MHz | run 63 |

The project's own checks ran on run 63's final netlists and GDS, at
125 MHz where they depend on the clock, on the base top and on the ECO
top:

| check | target | base (lane and top) | ECO top | run |
|---|---|---|---|---|
| spare map | modules per region, ties within the module, reach 300 um top, 200 um lane | top 31 modules, 589 cells, reach 267.6 / 269.3 / 282.1 um (flop, gate, buffer); lane 8, 152, 162.7 / 164.2 / 172.6 um | 67 spares used, the rest tied and open | `make check-spares`, run 63 |
| template word to every lane's operand register | 4 cycles, same cycle in all lanes | 4 in all four lanes | 4 in all four lanes | `make check-template` |
| every lane output clamped first | 172 clamps | 172 of 172 | 172 of 172 | `make check-isolation` |
| power intent read by a tool | every domain, supply and clamp | matches the final netlist | matches the final netlist | `make check-upf` |
| scan chains | balanced, all 20 shift | all 20 chains shift | all 20 chains shift | `make check-scan` |
| memory BIST on the final netlist | every macro passes | all 19 pass | all 19 pass | `make check-mbist` |
| lane power cycle on the final netlist | no unknown at a top flop or port | none | none | `make check-power-cycle` |
| final netlists against the RTL | equivalent | both levels, 152 and 589 spare cells unobservable | equivalent to the patched RTL; fails on the fault with two floor bits swapped | `make check-equivalence`, `check-equivalence-eco`, run 63 |
| antenna ratios, strict deck | no gate over its ratio | none at either level | none | `make check-antenna` |
| slew at every clock tree pin | 0.25 ns | 0.204 ns worst over 13,299 pins | 0.204 ns worst over 13,299 pins | `make check-clock` |
| SRAM inputs and read path, all 19 SRAMs | met | inputs +2.167 ns, `A_DOUT` +0.881 ns, hold +0.033 ns | as the base (inputs +2.167 ns, hold +0.032 ns) | `make check-sram` |
| level to FIFO, routed | met | +1.055 ns (125), +1.729 ns (115) to the level bits | +0.927 ns (125), +1.601 ns (115) to the level bits; status bits on two cycles after the proof, missed from est_valid | `make path-classes`, `path-classes-eco` |
| level sources stable before an estimate write | proof, fails on the early-write mutant | proved; mutant fails (counterexample) | -- | `make mutant-proofs`, CI |
| hold buffers | -- | top 165 (2.0: 262), 2 on SRAM inputs (2.0: 74); lane 10 (2.0: 11) | as the base | `scripts/hold_buffers.py` |
| dsp_clk insertion and spread of the top's registers, slow (1.2 targets) | 2.2 ns, 0.30 ns | **2.448 ns and 0.350 ns, missed**; 1,254 tree buffers (target 1,200, missed) | -- | `make check-clock` |

## What is closed and what is open

Closed: the specification's section 14 (spare module, distribution rule
with its figures, tie-off, spares in the flow, metal-only rules by the
kit's layer map, the ECO's function and logic) and the interface's
`LEVEL_FLOOR` and status 3, both before the first recorded layout with
spares; the review of that plan (design review, section 7); the spare
stage of both levels and the spare map check; the base laid out again at
release 2.0's outlines and pins and signed off at both grades; the hold
repair taken back to its causes (one fix made); the ECO's RTL and
testbench patches, the mapping onto spares, the metal-only ECO stage,
the two-cycle exception with its proof, the metal-only check with its
faults, the ECO's sign-off configurations and own checks, the hand-off
set built from the ECO top, CI's bench runs of the ECO configurations.

Open:

- the ECO top misses setup (-2.165 ns at 125 MHz on `est_valid` to the
  FIFO's status bits, 15 endpoints) and transitions (119 pins over
  0.85 ns, worst 2.857 ns) and capacitance (two floor bits' nets), and
  flat timing fails on the same paths, so the template via fault cannot
  be told apart from its clean run; all stand in `signoff/pending`. The
  cause is the spare density against the ECO's span (design review, T1
  to T3); the spare rule was fixed before the ECO and not changed for it;
- release 2.1 is therefore not released, and release 2.0 stays the
  released block; the base tops' release runs failed on
  fault entries without their needs; the fault entries passed when run
  again, but no whole release run of the base tops has passed since;
- CI took 22.5 minutes in the last trial, over its 20-minute aim
- the hand-off set is built from the ECO top, whose manifest records its
  failing verdicts;
- the insertion delay (2.448 against 2.2 ns), the spread of the top's
  register arrivals (0.350 against 0.30 ns) and the tree's buffer count
  (1,254 against 1,200) miss release 1.2's clock targets;
- of the hold buffers, the 113 on crossing paths in scan shift and the
  lane's 10 from placement were not taken back at their causes
  (`runs/hold_repair_2_1.rst`);
- carried from release 2.0: the mutant at `peak_level.sv:29` survives
  (no tool-checked proof of the level's bound); sign-off's equivalence
  rests 278 lane points on random cycles; `make check-views` has no
  fault entry; the kit marks no isolation cell.

## Building and testing

The sign-off command `signoff` must be installed (it judges what the
project builds; nothing in the project wraps it). The tools of the flow,
their versions and the step each one runs are in `tools/README.rst`.

    make ci             # the test command: both grades' benches and the ECO's patched bench (115 MHz with coverage and mutants), the lane through global placement, equivalence of both levels, mutant proofs, early checks, floorplan check, own simulations
    make place-lane place-top
    make signoff        # both levels and the ECO top from a clean build to GDS, six sign-offs (lane, base top, ECO top at 115 and 125 MHz), then the own checks of the base and of the ECO top
    make checks         # the own checks alone (after sign-off): flat timing at both grades, SRAM pin slack, clock tree slew, IR, scan, template latency, clamps, UPF, memory BIST, lane power cycle, antenna, equivalence, pins, spare map
    make checks-eco     # the same on the ECO top, with the metal-only check, equivalence to the patched RTL and the path classes
    make eco            # the ECO top from the base top's routed database
    make path-classes   # the worst path of each class, placed and routed
    make sim-level sim-level-range sim-power-sequence
    make handoff        # the hand-off set in build/handoff with its manifest and the model check
    make mutant-proofs  # proofs of the surviving mutants
    make test-long      # the 2^26-cycle time-base wrap (about 13 minutes)

`build/` holds every result and is not committed. The specification is in
`doc/spec.rst`, the interface in `doc/interface.rst`, the review in
`doc/design_review.rst`, the integration notes in `doc/integration.rst` and
the release notes in `doc/release_notes.rst`.
