Sign-off from a clean checkout (run f3)
=======================================

Run f3 is one ``make signoff SIGNOFF_FLAGS="--record -j 7"`` in a fresh clone of commit
e17010c with an empty ``build/``: every stage from synthesis to the GDS, then
``signoff run signoff/qdm_slice.toml`` in full (both modes, every corner, drc and lvs,
the function checks), then the project's own checks. The machine ran other flow jobs
beside it, so its stage times are longer than a quiet machine's.

Stage ends (database written), from the files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - start
     - 21:30
     -
   * - synthesis
     - 21:32
     - 2 min
   * - floorplan, pins, power grid
     - 21:33
     - 1 min
   * - global placement
     - 22:16
     - 43 min
   * - detailed placement, scan stitching
     - 22:18
     - 2 min
   * - clock tree
     - 22:25
     - 7 min
   * - global route
     - 22:43
     - 18 min
   * - detailed route, three antenna rounds
     - 00:24
     - 101 min
   * - timing ECO
     - 01:08
     - 44 min
   * - finish (fill, GDS, extraction)
     - 01:20
     - 12 min
   * - ``signoff run`` in full
     - 02:17
     - 58 min
   * - own checks
     - 02:30
     - 13 min

``make signoff`` took 300 min in all and exited 0, since every open check has its row in
``signoff/pending``.

Every database from synthesis to ``6_final.odb``, and the final netlist, is byte for
byte the one of runs f1 and f2 (compared with ``cmp``); only the GDS files differ, which
was not examined further (a GDS header carries the date it was written). The ECO stage
printed the same figures as f2. The flow therefore repeats exactly at 8 threads, and the
sign-off of f3 judges the f2 layout.

Sign-off
--------

``signoff run`` 1.6d, in full at 7 jobs, 58 min: **SIGNOFF OPEN**, 24 checks pass, four
are open and each stands in ``signoff/pending``. The lock check read N/A in the clone,
which had no locked limits beside it; in the project's own checkout the lock check
passes (2 of 2 items, in run f4's sign-off).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - pass: 236 KLayout rules, 0 markers; the GDS holds every shape and cell of the
       database (58 min of the run)
   * - lvs
     - pass: 561,775 instances, 76,454 nets and 181 ports compared; SRAMs as black boxes
   * - equiv, crossings, structure, rtl, gatesim, bench, coverage, mutants
     - pass: coverage 100% of lines and 99.85% of branches, mutants 96.7% (29 of 30)
       and 90% in control, gate simulation of 12 bench runs from 4 starts each on both
       netlists
   * - routing, parasitics, corners, grid, placement, macros, size, design
     - pass: 0 router markers, 0 opens or shorts, met1 to met4
   * - power, ir
     - pass: 121.6 mW on ``test=workload`` at tt, drop 0.41% on VDD and 0.39% on VSS
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - open: setup +0.099 ns at ss; hold -0.027 ns at ss, -0.122 ns at tt, -0.102 ns at
       ff on one scan link, ``din0[16]`` of SRAM 0's write register into
       ``ss_write_data[9]/SCD``, in both modes
   * - clocks
     - open: clock-pin slew 589 ps at tt on 914 of 5,772 pins; port skew 0.953 ns at ss
       (3 of 84 port registers) and 0.517 ns at tt (2)
   * - electrical
     - open: 167 slew and 17 capacitance misses at ss, 3 capacitance misses at tt, 1 at
       ff
   * - antenna
     - open: 1 net, ``din0[10]`` of SRAM 5

The own checks that ``make signoff`` runs after the command all passed: the four-state
reset check (4,243 core and 2,652 fabric edges), the loop latencies (restore 7 cycles,
carrier loop 11 cycles), the floorplan and scan checks, the hold-buffer share (541
buffers, 0.98% of the cell area), the banned-cell check (none of 27), the scan shift
simulation through all eight chains on the final netlist, and each own check on its
planted fault. ``runs/signoff.csv`` holds this run's figures (``--record``).
