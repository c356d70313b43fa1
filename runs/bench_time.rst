.. ==========================================================================
.. bench_time.rst : testbench time and the last bench-killable mutants
.. ==========================================================================

Testbench time and memory access counts
=======================================

The ten runs of the testbench took 29 to 45 s of simulation together at
release 1.0 (``rtl_simulation_s`` of the sign-off reports), depending on
the machine's load, against the sign-off command's guideline of 40 s. Most
of that time went into loading the three template memories over AHB in
every run, about 70,000 ``dsp_clk`` cycles a run. Two surviving lane
mutants were also still observable at the lane memories' pins.

1. Changes
----------

Nine of the ten runs now preload the templates into the memory models and
write only the two strongest bins of each template half over AHB. Those
words are preloaded negated, so a write that is lost or goes to the wrong
word changes the estimates and fails the run. The ``template`` run still
loads every word over AHB. The simulated cycles of the whole set fell from
2,061,658 to 1,358,008. No run or check was dropped, and the coverage of
both levels is unchanged (lane 100% lines and 99.2% branches, top 99.4% and
98.7%).

Each lane memory model now counts the functional reads and writes at its
pins, and every batch is held to the counts that the specification's stage
rule gives (one read and one write a cycle, sections 2.4 and 2.5). The
load, nine forward stages, six inverse passes and the three read-back words
of each pass give 3,072 reads and 512 writes of the held spectrum, 14,866
reads and 17,920 writes of one work buffer and 14,336 of each on the other.
With the mutant at ``lane_control.sv:97`` (a stage keeps its source reading
for 520 counts) every run fails, with the message below.

.. code-block:: text

   BENCH ERROR at 333374.2 ns: lane 0 memory accesses in batch 1: held 3114/512,
   work0 15011/17920, work1 14476/14336 (reads/writes), expected held 3072/512,
   work0 14866/17920, work1 14336/14336 (reads/writes)

The ``mbist`` run also plants a late-element fault in lane 0's work buffer
1, found only by the first read of the last March element, which follows
the last write of the element before. It kills the mutant at
``sram_512x32.sv:25``, whose inverted BIST clock shifts that read.

The count of the read-back differed from the specification's wording,
which named only the peak's two neighbours. The design reads the peak's
own word as well, because the tracker keeps only the maximum's magnitude
and lag, and the specification now says three words.

2. Results
----------

The figures below are the simulator's wall time of each run, from
``signoff run signoff/stawell.toml --only lock,design,bench`` pinned to
the same four cores, once with the testbench of release 1.0 and once with
the new one, on a machine that ran other jobs on its other cores.

.. table:: Bench time per run, s

   ================= ============= =======
   run               release 1.0   new
   ================= ============= =======
   workload          4.45          3.64
   ready_stall       3.62          2.39
   decision_reject   2.16          1.28
   order_drop        2.47          1.30
   deadlines         3.48          1.95
   dsp_reset         2.53          1.48
   ahb_reset         3.51          1.75
   mbist             5.01          2.68
   lanes_off         4.11          1.86
   template          4.38          3.79
   all runs          35.65         22.08
   ================= ============= =======

Other runs of the new testbench gave 18.3 to 24.2 s under other loads.
Most of the saving comes from the preload, and the access count's own cost
was not measured apart. The preload moves the bench's power windows, so
the sign-off record was renewed (run 20).
