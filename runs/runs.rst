.. ==========================================================================
.. runs.rst : every layout run of both levels
.. ==========================================================================

Runs
====

1. Table of runs
----------------

Every layout run that reached a new stage or changed a setting is listed
below, oldest first. WNS, TNS and hold are the flow's own figures at the
stage reached (slow corner for setup, fast corner for hold), and the
sign-off figures follow where a sign-off run was made. Overflow counts the
global-routing edges that have no free track. DRC is the router's count
after detailed routing. Area is the design area that the flow reports,
SRAMs and lanes included.

.. table:: Layout runs

   ===== ====== ============ ======== ======== ======== ========= ===== ========== ==============================
   run   level  stage        WNS ns   TNS ns   hold ns  overflow  DRC   area um2   record
   ===== ====== ============ ======== ======== ======== ========= ===== ========== ==============================
   1     lane   placement    +0.462   0.000    -0.357   --        --    433,025    first placement
   1     top    placement    +0.601   0.000    -0.455   --        --    4,071,018  first placement
   2     lane   GDS          +0.616   0.000    +0.083   0         0     440,569    first route, section 2
   2     top    GDS          +0.074   0.000    +0.057   0         0     4,083,272  first route, section 3
   3     top    GDS, ECO     +0.472   0.000    +0.135   0         0     4,094,291  first route, section 3
   4     lane   GDS, ECO     +0.965   0.000    +0.145   0         0     442,917    first route, section 2
   4     top    GDS, ECO     +0.645   0.000    +0.137   0         0     4,093,192  first route, section 3
   6     top    GDS, ECO     +0.600   0.000    +0.134   0         0     4,093,244  first route, section 3
   8     top    GDS, ECO     +0.463   0.000    +0.136   0         0     --         second route
   9     lane   GDS, ECO     +1.003   0.000    +0.145   0         0     443,087    third route
   9     top    GDS, ECO     +0.491   0.000    +0.138   0         0     4,095,483  third route
   10    lane   GDS, ECO     +0.771   0.000    +0.145   0         0     442,688    third route
   10    top    GDS, ECO     +0.423   0.000    +0.134   0         0     4,114,513  third route
   13    lane   GDS, ECO     +0.708   0.000    +0.076   0         0     441,884    hold repair, trial
   14    lane   GDS, ECO     +0.688   0.000    +0.066   0         0     439,798    hold repair, trial
   14    top    GDS, ECO     +0.513   0.000    +0.080   0         0     4,092,526  hold repair, trial
   15    top    GDS, ECO     +0.518   0.000    +0.081   0         0     4,101,669  hold repair, trial
   16    lane   GDS, ECO     +0.688   0.000    +0.031   0         0     --         hold repair, trial
   16    top    GDS, ECO     +0.396   0.000    +0.028   0         0     --         hold repair, trial
   17    lane   GDS, ECO     +0.688   0.000    +0.031   0         0     439,566    hold repair
   17    top    GDS, ECO     +0.433   0.000    +0.035   0         0     4,088,951  hold repair
   22    top    GDS, ECO     +0.426   0.000    +0.029   0         --    4,100,983  clock trees and long wires
   23    top    GDS, ECO     +0.404   0.000    +0.026   0         --    4,100,705  clock trees and long wires
   24    top    GDS, ECO     +0.545   0.000    +0.032   0         --    4,114,690  clock trees and long wires
   25    top    GDS, ECO     +0.428   0.000    +0.035   0         --    4,117,205  clock trees and long wires
   26    top    GDS, ECO     +0.473   0.000    +0.035   0         --    4,113,916  clock trees and long wires
   27    lane   GDS, ECO     +0.536   0.000    +0.033   0         --    441,716    clock trees and long wires
   27    top    GDS, ECO     +0.465   0.000    +0.032   0         --    4,114,743  clock trees and long wires
   29    top    GDS, ECO     +0.365   0.000    +0.043   0         --    4,108,376  clock trees and long wires
   30    top    GDS, ECO     -0.933   --       +0.030   0         --    4,116,844  clock trees and long wires
   31    top    GDS, ECO     +0.453   0.000    +0.034   0         --    --         clock trees and long wires
   32    top    GDS, ECO     +0.049   0.000    +0.029   0         --    4,111,773  clock trees and long wires
   33    top    GDS, ECO     +0.495   0.000    +0.031   0         --    4,105,452  clock trees and long wires
   34    top    GDS, ECO     -0.158   --       +0.038   0         --    4,109,801  clock trees and long wires
   35    top    GDS, ECO     +0.398   0.000    +0.032   0         --    4,105,860  clock trees and long wires
   36    lane   GDS, ECO     +0.876   0.000    +0.035   0         --    440,803    clock trees and long wires
   36    top    GDS, ECO     +0.495   0.000    +0.031   0         --    4,105,452  clock trees and long wires
   38    top    GDS, ECO     +0.487   0.000    +0.031   0         --    4,105,491  clock trees and long wires
   41    top    peak level   +0.334   0.000    +0.031   0         0     --         peak level ECO, run E1
   42    top    peak level   +0.422   0.000    +0.031   0         0     --         peak level ECO, run E2
   43    top    peak level   +0.424   0.000    +0.031   0         0     4,108,982  peak level ECO, run E3
   57    lane   GDS, spares  +0.658   0.000    +0.031   0         0     443,220    release 2.1, run 57
   57    top    GDS, spares  +0.417   0.000    +0.031   0         0     4,123,964  release 2.1, run 57
   59    lane   GDS, spares  +0.658   0.000    +0.031   0         0     443,220    release 2.1, run 59
   59    top    GDS, spares  +0.479   0.000    +0.036   0         0     4,118,252  release 2.1, run 59
   E1    top    floor ECO    -10.379  --       +0.109   0         0     --         release 2.1, run E1
   E2    top    floor ECO    -7.961   --       +0.121   0         0     --         release 2.1, run E2
   E3    top    floor ECO    -4.150   --       +0.121   0         0     --         release 2.1, run E3
   E5    top    floor ECO    -2.279   --       +0.160   0         0     --         release 2.1, run E5
   E6    top    floor ECO    -2.443   --       +0.160   0         0     --         release 2.1, run E6
   65    lane   GDS, spares  +0.658   0.000    +0.031   0         0     443,220    release 2.2, run 65
   65    top    GDS, spares  +0.404   0.000    +0.031   0         0     4,117,521  release 2.2, run 65
   67    top    GDS, spares  +0.397   0.000    +0.031   0         0     4,117,543  release 2.2, run 67
   ===== ====== ============ ======== ======== ======== ========= ===== ========== ==============================

Run 5 is a clean rebuild of both levels by ``make signoff``, which gave
the same DEF files as run 4, byte for byte, in 5 min 20 s from synthesis to
the top's GDS. Run 6 is the top again from global placement, after the
scan stitch was changed (section 3 of the first route's record), and run
7 is the same layout signed off with the pending list complete. Runs 9
to 11 are recorded in "Third route of both levels": run 9 is both levels
with the technology LEF's cut resistance, run 10 adds sign-off's max and
min RC to the flow and is ``make signoff`` in a clean checkout of commit
``5d44a20``, and run 11 is ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``6e1de5e``, whose layout is that of run 10 byte
for byte. Run 12 is the same at commit ``e2d41e0``, after the bench gained
more checks, again with the layout of run 10. In the first table the flow's figures of runs 9 and 10 are read
with the nominal and with the max and min RC respectively. The sign-off
runs on these layouts gave the figures below. ``runs/signoff.csv`` is
written by the sign-off command's ``--record`` (run 12), and
``runs/signoff_run12.txt`` is an excerpt of run 12's logs.
Runs 13 to 16 are trials of the hold repair from run 12's placements in a
scratch checkout, recorded in "Hold repair of both levels"; run 15 is a
clean build of commit ``516a42e`` that was not signed off. Run 17 is
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``01bac2d`` with an empty build folder, and wrote the record of both
levels. Run 18 is ``signoff run --release`` of both levels on run 17's
layout at commit ``3933f53``. Its top run failed on one fault entry whose
planted defect was too small for the new layout (a hundredfold resistance
on a short net), and run 19 is the top's release run again at commit
``fdcad37`` with that entry mended. ``runs/signoff_run19.txt`` is an
excerpt of the logs of the lane's run 18 and the top's run 19.
Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit ``dd55fd6`` with an empty build folder, after the testbench changes
of "Testbench time and memory access counts" (``runs/bench_time.rst``)
and the new antenna check; its layout equals run 17's, and it took 77
minutes. Run 21 is ``signoff run --release`` of both levels on run 20's
layout at commit ``1bbcf8c``, and ``runs/signoff_run21.txt`` is an excerpt
of its logs.
Runs 2 to 4 used a design description written for the run outside the
project, with the workload alone as bench run; run 5 used the project's
own, with nine bench runs.

.. table:: Sign-off runs

   ===== ====== ================ ========= ========= ===== ====== ==================================
   run   level  checks           setup ns  hold ns   DRC   IR %   verdict
   ===== ====== ================ ========= ========= ===== ====== ==================================
   2     lane   timing, layout   +0.251    +0.067    --    0.027  all passed
   2     lane   all              +0.251    +0.067    0     0.027  FAIL (structure, gatesim,
                                                                  mutants, goals, record)
   3     top    timing, layout   -0.129    +0.127    --    --     FAIL (slack, electrical,
                                                                  parasitics, power, ir)
   4     lane   all              +0.841    +0.127    0     0.027  FAIL (structure, gatesim,
                                                                  mutants)
   4     top    all but the      +0.127    +0.129    0     0.34   stopped after 23 min in the
                extra rules                                       first deck of extra rules
   5     lane   all              +0.841    +0.127    0     0.027  OPEN (mutants, structure)
   5     top    all              +0.091    +0.127    0     --     FAIL (mutants, rtl, structure,
                                                                  crossings), levels open
   6     top    all              +0.155    +0.120    0     0.32   FAIL (mutants, rtl), levels open
   7     top    all              +0.155    +0.120    0     0.32   OPEN (mutants, rtl, levels)
   8     lane   all, heavy load  +0.841    +0.127    0     0.043  FAIL (mutants, record); the
                                                                  mutants pass in CI since
   8     top    all, heavy load  -0.160    +0.120    6,144 0.47   FAIL (slack, rtl, mutants,
                                                                  drc), LVS not finished
   9     top    timing           -0.066    +0.114    --    --     setup open
   10    lane   all              +0.876    +0.143    0     0.043  PASS
   10    top    all              +0.466    +0.133    0     0.51   FAIL on pending rows that no
                                                                  longer fail and on recorded
                                                                  figures; mutants 24 of 30
   11    lane   all, recorded    +0.876    +0.143    0     0.043  PASS
   11    top    all, recorded    +0.466    +0.133    0     0.51   PASS
   12    lane   all, recorded    +0.876    +0.143    0     0.043  PASS
   12    top    all, recorded    +0.466    +0.133    0     0.51   PASS
   17    lane   all, recorded    +0.744    +0.027    0     0.041  PASS
   17    top    all, recorded    +0.424    +0.032    0     0.49   FAIL (faults: one entry's own
                                                                  command named a missing file)
   18    lane   all, release     +0.744    +0.027    0     0.041  PASS
   18    top    all, release     +0.424    +0.032    0     0.49   FAIL (faults: the flat-timing
                                                                  fault's damaged copy passed)
   19    top    all, release     +0.424    +0.032    0     0.49   PASS
   20    lane   all, recorded    +0.744    +0.027    0     0.041  PASS
   20    top    all, recorded    +0.424    +0.032    0     0.49   PASS
   21    lane   all, release     +0.744    +0.027    0     0.041  PASS
   21    top    all, release     +0.424    +0.032    0     0.49   PASS
   28    lane   all, recorded    +0.616    +0.030    0     0.050  PASS
   28    top    all, recorded    +0.443    +0.026    0     0.55   PASS
   37    lane   all, recorded    +0.931    +0.041    0     0.044  PASS
   37    top    all, recorded    --        --        0     --     FAIL (electrical: four pins of
                                                                  the test_mode net at 1.39 ns);
                                                                  stopped in the faults
   39    lane   all, recorded    +0.931    +0.041    0     0.044  PASS
   39    top    all, recorded    +0.478    +0.034    0     0.52   PASS
   40    lane   all, release     +0.931    +0.041    0     0.044  PASS
   40    top    all, release     +0.478    +0.034    0     0.52   PASS
   E3    ECO    logic, timing,   +0.439    +0.033    --    0.52   all passed
                layout
   44    lane   all, recorded    +0.931    +0.041    0     0.044  PASS
   44    top    all, recorded    +0.478    +0.034    0     0.52   PASS
   44    ECO    all, recorded    +0.439    +0.033    0     0.52   PASS
   45    lane   all, release     +0.931    +0.041    0     0.044  PASS
   45    ECO    all, release     +0.439    +0.033    0     0.52   PASS
   46    lane   slack, elec.     +0.796    +0.032    --    --     passed (125 MHz)
   46    top    slack, elec.     +0.462    +0.030    --    --     passed (125 MHz); pins moved
   47    top    slack, elec.     +0.426    +0.030    --    --     passed (125 MHz)
   48    top    slack, elec.     +0.432    +0.033    --    --     electrical failed (125 MHz)
   49    lane   all, recorded    +0.796    +0.032    0     0.050  FAIL (goals), both grades
   50    top    slack, elec.     -0.163    +0.029    --    --     slack, electrical failed
   51    top    slack, elec.     +0.462    +0.039    --    --     passed (125 MHz)
   54    lane   all, recorded    +1.429    +0.044    0     0.046  PASS (115 MHz)
   54    lane   all, recorded    +0.755    +0.044    0     0.050  PASS (125 MHz)
   54    top    all, recorded    +0.997    +0.039    0     0.528  FAIL (one fault entry), 115 MHz
   54    top    all, recorded    +0.462    +0.039    0     0.570  FAIL (one fault entry), 125 MHz
   55    top    all, recorded    +0.997    +0.039    0     0.528  PASS (115 MHz)
   55    top    all, recorded    +0.462    +0.039    0     0.570  PASS (125 MHz)
   56    lane   all, release     +1.429    +0.044    0     0.046  PASS (115 MHz)
   56    lane   all, release     +0.755    +0.044    0     0.050  PASS (125 MHz)
   56    top    all, release     +0.997    +0.039    0     0.528  PASS (115 MHz)
   56    top    all, release     +0.462    +0.039    0     0.570  PASS (125 MHz)
   58    lane   all              +0.699    +0.032    0     0.060  FAIL (parasitics), 125 MHz
   60    lane   all              +1.373    +0.032    0     0.056  FAIL (faults), 115 MHz
   60    lane   all              +0.699    +0.032    0     0.060  FAIL (faults), 125 MHz
   60    top    all              +1.175    +0.033    0     0.545  FAIL (levels), 115 MHz
   60    top    all              +0.580    +0.033    0     0.590  FAIL (levels), 125 MHz
   61    ECO    all              -2.004    +0.032    0     --     FAIL (bench, parasitics, slack,
                                                                  electrical and more), 125 MHz
   62    ECO    all              -2.165    +0.032    0     0.592  FAIL (slack, electrical, faults,
                                                                  levels, record), 125 MHz
   63    lane   all, recorded    +1.373    +0.032    0     0.056  PASS (115 MHz)
   63    lane   all, recorded    +0.699    +0.032    0     0.060  PASS (125 MHz)
   63    top    all, recorded    +1.175    +0.033    0     0.545  PASS (115 MHz)
   63    top    all, recorded    +0.580    +0.033    0     0.590  PASS (125 MHz)
   63    ECO    all, recorded    -1.491    +0.032    0     0.546  OPEN (slack, electrical, faults),
                                                                  115 MHz
   63    ECO    all, recorded    -2.165    +0.032    0     0.592  OPEN (slack, electrical, faults),
                                                                  125 MHz
   64    lane   all, release     +1.373    +0.032    0     0.056  PASS (115 MHz)
   64    lane   all, release     +0.699    +0.032    0     0.060  PASS (125 MHz)
   64    top    all, release     +1.175    +0.033    0     0.545  FAIL (faults without needs), 115 MHz
   64    top    all, release     +0.580    +0.033    0     0.590  FAIL (faults without needs), 125 MHz
   66    lane   all              +1.373    +0.032    0     0.056  PASS (115 MHz)
   66    lane   all              +0.699    +0.032    0     0.060  PASS (125 MHz)
   66    top    all              --        --        --    --     FAIL (electrical), stopped
   68    top    all              +0.965    +0.027    0     0.570  FAIL (faults, record), 115 MHz
   68    top    all              +0.430    +0.027    0     0.616  FAIL (faults, record), 125 MHz
   69    lane   all, recorded    +1.373    +0.032    0     0.056  PASS (115 MHz)
   69    lane   all, recorded    +0.699    +0.032    0     0.060  PASS (125 MHz)
   69    top    all, recorded    +0.965    +0.027    0     0.570  PASS (115 MHz)
   69    top    all, recorded    +0.430    +0.027    0     0.616  PASS (125 MHz)
   70    top    lock, design,    --        --        --    --     all passed, both grades
                bench
   ===== ====== ================ ========= ========= ===== ====== ==================================

Runs 22 to 40 are those of release 1.2, recorded in "Clock trees and
long wires" (``runs/clock_tree.rst``). Run 28 is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit ``fe04fc1``, run 37
the same at commit ``89f96e2``, stopped after its top failed, and run 39
the same at commit ``216597f``, whose layout equals run 38's; it took 75
minutes and wrote ``runs/signoff.csv``. Run 40 is ``signoff run
--release`` of both levels on run 39's layout at commit ``1e991e9``, and
``runs/signoff_run40.txt`` is an excerpt of its logs.

Runs 41 to 43 (E1 to E3) are the peak level ECO of release 1.3, recorded
in "Peak level ECO" (``runs/peak_level_eco.rst``); the ECO row is the top
after the ECO, sign-off configuration ``stawell_eco``. Run 44 is ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``d8723d1``: it rebuilt release 1.2's layout byte for byte, ran the ECO
(equal to run 43's DEF), signed off the lane, the base top and the ECO
top, and ran every own check on both tops, in 132 minutes. Run 45
is ``signoff run --release`` of the lane and the ECO top on run 44's
layout at commit ``fae355e``, and ``runs/signoff_run45.txt`` is an excerpt
of its logs.

Runs 46 to 56 are those of release 2.0, the 125 MHz grade, recorded in
"125 MHz grade" (``runs/release_2_0.rst``). Runs 46 to 48, 50 and 51 ran
sign-off's slack and electrical stages alone on development layouts. Runs
49, 52, 53 and 54 are ``make signoff SIGNOFF_FLAGS=--record`` in clean
checkouts; 49 failed the lanes' outline, 52 and 53 were stopped during
the tops, and run 54 (commit ``409735c``) ran all four configurations and
every own check. Run 55 is the tops' sign-off with ``--record`` again at
commit ``54c1ec2``, after one fault entry was replaced, and run 56 is
``signoff run --release`` of all four configurations on run 54's layout;
``runs/signoff_run56.txt`` is an excerpt of its logs.



Runs 57 to 64 are those of release 2.1, recorded in "Release 2.1"
(``runs/release_2_1.rst``) and "Hold repair of release 2.1's base"
(``runs/hold_repair_2_1.rst``). Runs 57 and 59 are the development
layouts with spares, and E1 to E6 the development ECOs, on run 57's base
top up to E4 and on run 59's after it, with the flow's slack of the ECO
stage. Runs 58 and 60 to 62 are
development sign-offs, each in a folder of its own. Run 63 is ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout (commits ``33ce9af``
and ``10453fb``), whose layouts equal runs 59 and E6 byte for byte, and
run 64 is ``signoff run --release`` of the configurations on run 63's
layout.

Runs 65 to 70 are those of release 2.2, recorded in "Release 2.2"
(``runs/release_2_2.rst``). Runs 65 and 67 are the development layouts,
66 and 68 development sign-offs, each in a folder of its own. Run 69 is
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout: its layouts
were built at commit ``c99b21c`` in an empty build folder, equal to the
lane of run 65 and the top of run 67 byte for byte, and its sign-off and checks ran at commit
``f25bfe0``, which changes only the testbench, the bench file lists and
scripts that no layout stage reads. Run 70 is the bench part of sign-off
(``--only lock,design,bench``) at both grades at commit ``b72ee65``.

