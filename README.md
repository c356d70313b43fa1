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
VDD_SW. Release 2.2 is laid out from the RTL with the level floor
(`LEVEL_FLOOR`, weak estimates) in the top's RTL and three faults of the
top's control logic repaired, on release 2.1's spare modules, at release
2.0's outline and pins, and signed off at 115 and 125 MHz.

![Routed top: the four lanes, the hub of SRAM columns between lanes 1 and 2, the spine along the south edge](runs/stawell_route.png)

## Status

Run 69 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout) gave
**SIGNOFF PASS** for `stawell_lane`, `stawell_lane_125`, `stawell` and
`stawell_125`, and every own check passed, so release 2.2 is signed off
at both grades. `signoff/pending` is gone and the testbench's pending
list (`tb/pending`) holds no row. The release runs (`signoff run
--release`) of release 2.2 and `make handoff` were not run in this
release; the hand-off set is built from the top by `make handoff`. A CI
trial in a clean clone of `1e4cd74` with an empty HOME is recorded in
`runs/release_2_2.rst`.

The three repairs (specification, section 15.2; interface specification,
sections 3, 5.1 and 5.2) are carried by release 2.2 and by no earlier
release: an access cut by `hresetn` takes effect once with its own fields
or not at all, a burst stored during a dispatch decision waits for the
next batch instead of taking a later lane, and no decision starts while
an expired entry waits for its report. Each has a test in the testbench
(`ahb_reset_pipeline`, `store_during_decision`, `expiry_saturated`) that
fails on release 2.1's RTL and passes on release 2.2's at both grades;
sign-off allows the bench twelve runs, so they run inside the runs of
`ahb_reset`, `decision_reject` and `deadlines`.

Release 2.1's level floor ECO (specification, section 14) is no longer
built: its patches, scripts, make includes and sign-off configurations
stay in `eco/`, `scripts/`, `flow/eco_spares.tcl`, `mk/eco*.mk`,
`mk/metal_only.mk` and `signoff/stawell_eco*.toml`, outside the build and
CI, and `make signoff` in a checkout of commit `2348f49` runs them, as
release 2.0 is rebuilt at `cef509c` and release 1.3 at `0b53b4c`. The runs
of release 2.2 are recorded in `runs/release_2_2.rst`, all runs in
`runs/runs.rst`.

Figures below come from run 69, `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout, whose layouts were built at commit `c99b21c` and whose
sign-off and checks ran at `f25bfe0` (later commits change the testbench's
pipelined hresetn cut by a 10 ps pause, a proof harness and documents;
run 70 passed the bench at both grades at `b72ee65`), unless the row names
another run; release 2.1's are those of run 63.

| target | limit | 115 MHz grade | 125 MHz grade | run |
|---|---|---|---|---|
| lane setup, slow corner, 5% OCV | met | +1.373 ns (as 2.1) | +0.699 ns (as 2.1) | sign-off, run 69 |
| lane hold, fast corner | 50 ps uncertainty | +0.032 ns | +0.032 ns | sign-off, run 69 |
| top setup, slow corner, every mode | met | +0.965 ns (2.1 base: +1.175) | +0.430 ns (2.1 base: +0.580) | sign-off, run 69 |
| top hold, fast corner | 50 ps uncertainty | +0.027 ns (2.1 base: +0.033) | +0.027 ns | sign-off, run 69 |
| flat timing, every mode and corner | met | setup +0.964 ns, hold +0.027 ns | setup +0.429 ns, hold +0.027 ns | `make check-flat`, run 69 |
| power at the heavy window, top with lanes | -- | 106.22 mW (2.1 base: 105.86) | 115.64 mW (2.1 base: 115.25) | sign-off, run 69 |
| lane power at the heavy window | -- | 19.41 mW | 21.12 mW | sign-off, run 69 |
| static IR drop, 1.25 times the load, both levels | 2% per rail | top 0.570%, lane 0.056% (sign-off) | 0.772% worst combined (VSS); top 0.616%, lane 0.060% | `make check-ir` and sign-off, run 69 |
| outline | top 5,470,000 um2, lane 624,300 um2 | 5,469,650 um2; 624,270 um2 (as 2.0) | same layout | sign-off `goals`, run 69 |
| top pins against release 1.3's table | name, layer, edge, order, position, shape | all 257 equal | same layout | `make check-pins`, run 69 |
| placed standard cells, block | plan 87,000 | 92,848: 89,518 logic, 1,943 clock tree, 190 hold, 1,197 spares (2.1: 92,865) | same layout | `scripts/cell_count.py`, run 69 |
| lane utilization | starts at 52% | 52.0% without spares, 52.7% with them (as 2.1) | same layout | specification, section 14.2 |
| sign-off | SIGNOFF PASS | lane and top **SIGNOFF PASS** | lane and top **SIGNOFF PASS** | run 69 |

The project's own checks ran on run 69's final netlists and GDS, at
125 MHz where they depend on the clock:

| check | target | result | run |
|---|---|---|---|
| spare map | modules per region, ties within the module, reach 300 um top, 200 um lane | top 31 modules, 589 cells, reach 267.6 / 269.3 / 282.1 um (flop, gate, buffer); lane 8, 152, 162.7 / 164.2 / 172.6 um; none used | `make check-spares`, run 69 |
| template word to every lane's operand register | 4 cycles, same cycle in all lanes | 4 in all four lanes | `make check-template`, run 69 |
| every lane output clamped first | 172 clamps | 172 of 172 | `make check-isolation`, run 69 |
| power intent read by a tool | every domain, supply and clamp | matches the final netlist | `make check-upf`, run 69 |
| scan chains | balanced, all 20 shift | all 20 chains shift (top 4 of 1,285 flops, lanes 244 and 245) | `make check-scan`, run 69 |
| memory BIST on the final netlist | every macro passes | all 19 pass | `make check-mbist`, run 69 |
| lane power cycle on the final netlist | no unknown at a top flop or port | none | `make check-power-cycle`, run 69 |
| final netlists against the RTL | equivalent | both levels, 152 and 589 spare cells unobservable | `make check-equivalence`, run 69 |
| antenna ratios, strict deck | no gate over its ratio | none at either level | `make check-antenna`, run 69 |
| slew at every clock tree pin | 0.25 ns | 0.208 ns worst over 13,275 pins | `make check-clock`, run 69 |
| SRAM inputs and read path, all 19 SRAMs | met | inputs +2.267 ns, `A_DOUT` +0.522 ns (2.1: +0.881), hold +0.027 ns | `make check-sram`, run 69 |
| level to FIFO, routed | met | +0.705 ns (125), +1.379 ns (115), from `u_interp.lane[1]` to status bit 63 of FIFO word 2; one-cycle paths (2.1 ECO top: two-cycle, and missed from `est_valid`) | `make path-classes`, run 69 |
| hold buffers | -- | top 150 (2.1: 165), 6 on SRAM inputs (2.1: 2); lane 10 | `scripts/hold_buffers.py`, run 69 |
| dsp_clk insertion and spread of the top's registers, slow (1.2 targets) | 2.2 ns, 0.30 ns | **2.441 ns and 0.417 ns, missed** (2.1: 2.448 and 0.350); 1,231 tree buffers (target 1,200, missed) | `make check-clock`, run 69 |


## What is closed and what is open

Closed: the level floor in the RTL and the testbench; the three repairs
with their tests, the interface's sections 5.1 and 5.2, the crossing
reason of the AHB slave's held fields, the specification's section 15 and
the release notes' known limits of every release that carries the
faults; the top laid out again from the RTL, with the clamp enable tree,
the repair stage and the scan chain trace mended where the new netlist
showed them short; the document corrections of the interface
specification (sections 3, 4.3, 5.4, 8.1 and 10), the integration notes'
POWER write delays behind another access, measured by `make
sim-power-sequence`, and the specification's tap positions.

Open:

- the release runs of release 2.2 (`signoff run --release`) and `make
  handoff` were not run;
- CI took 30 minutes in a trial beside the record run's sign-off (over
  its 20-minute aim); the trial of the final commit is recorded in
  `runs/release_2_2.rst`;
- the insertion delay (2.441 against 2.2 ns), the spread of the top's
  register arrivals (0.417 against 0.30 ns, worse than release 2.1's
  0.350) and the tree's buffer count (1,231 against 1,200) miss release
  1.2's clock targets, which are not sign-off limits;
- of the top's 150 hold buffers, 112 at flop data pins driven by logic
  (most on crossing paths in scan shift) and the lane's 10 were not taken
  back at their causes;
- weaknesses of the repair tests (`runs/release_2_2.rst`, section 2): the
  expiry test relies on free table entries being taken lowest first, the
  order test samples 8 points of 14 to 49 cycles and on release 2.2 saw X
  only left for the next batch, the hresetn sweep sees two clock phases at
  125 MHz, the report bound is checked only while `m_est_ready` stays
  high, and the existing reset tasks were not checked for the simulator
  effect that the pipelined cut works round;
- the 34,200-cycle report bound of the interface specification, section
  5.1, is derived from the batch step budgets and checked by the
  testbench, not proved;
- the repairs were not put to a design review; the POWER write bound of 9
  `hclk` cycles behind another access rests on the RTL for a pipelined
  master, since the runs saw at most 8;
- carried from release 2.0: the mutant at `peak_level.sv:29` survives (no
  tool-checked proof of the level's bound); sign-off's equivalence rests
  278 lane points on random cycles; `make check-views` has no fault entry;
  the kit marks no isolation cell.

## Building and testing

The sign-off command `signoff` must be installed (it judges what the
project builds; nothing in the project wraps it). The tools of the flow,
their versions and the step each one runs are in `tools/README.rst`.

    make ci             # the test command: both grades' benches (115 MHz with coverage and mutants), the lane through global placement, equivalence of both levels, mutant proofs, early checks, floorplan check, own simulations
    make place-lane place-top
    make signoff        # both levels from a clean build to GDS, four sign-offs (lane and top at 115 and 125 MHz), then the own checks
    make checks         # the own checks alone (after sign-off): flat timing at both grades, SRAM pin slack, clock tree slew, IR, scan, template latency, clamps, UPF, memory BIST, lane power cycle, antenna, equivalence, pins, spare map
    make path-classes   # the worst path of each class, placed and routed
    make sim-level sim-level-range sim-power-sequence
    make handoff        # the hand-off set in build/handoff with its manifest and the model check
    make mutant-proofs  # proofs of the surviving mutants
    make test-long      # the 2^26-cycle time-base wrap (about 13 minutes)

`build/` holds every result and is not committed. The specification is in
`doc/spec.rst`, the interface in `doc/interface.rst`, the review in
`doc/design_review.rst`, the integration notes in `doc/integration.rst` and
the release notes in `doc/release_notes.rst`.
