Closure run g3: a repair stage that keeps the unchanged wires
=============================================================

Run g3 is the layout that signs off. Its RTL is that of commit 1da179d (the frozen RTL with
the slicer fix of case C5), its stages up to the route are those of trial g2h (global route
stage of commit 9b72a6c, with the slew repair after the diodes), and its repair stage is
that of commit ce1e882. The clean checkout of the release run rebuilt ``4_cts.odb``,
``5_1_grt.odb`` and ``5_route.odb`` byte for byte equal to trial g2h's (MD5 compared).

Cause and fix
-------------

Runs g2 to g2g repaired on sign-off's extraction and then routed the whole design again;
each full route gave back the margin that the round had repaired (g2g: setup from +0.010
ns to -0.490 ns). The repair stage now edits, legalizes the new and resized cells around
the locked unchanged ones, removes the wires of the nets whose pins changed or moved, and
routes those nets in the same session, every other net keeping its wire
(``flow/lib/kept_wires.tcl``, shared with the kit-update ECO). Three more changes:

- Hold repair saw no shift path in runs g2 to g2g: the functional SDC's case analysis on
  ``scan_en`` and ``test_mode`` outlasted a later reading with both left free. It is now
  removed first (``read_mode`` in ``flow/qdm_slice/repair.tcl``). This was the cause of g2g's
  scan-link hold miss at tt.
- Setup is repaired by sizing and pin swaps alone, to a 0.15 ns margin at ss.
- A pin without access point (DRT-1231) ends the session; ``repair.sh`` starts the round
  again with that cell's nets unrouted too. It did not occur in g3.

Repair rounds (``build/qdm_slice/logs/5_3_repair.log``)
-------------------------------------------------------

Round 1, on the routed database's own extraction (functional mode at ss): 1 endpoint below
0 ns, 5 below 0.15 ns, 49 below 0.4 ns. One driver of the save clock cloned for its 5 far
leaf buffers, one ``clkbuf_8`` for the six configuration registers at 0.247 ns of clock
slew at ss, 6 of the drivers of 49 slew and capacitance pins upsized, then repair_design
(205 slew and 9 capacitance misses on the Liberty's wire load for the changed nets, 163
cells resized, 28 buffers), setup (5 endpoints, 5 cells upsized) and hold at ss, tt and ff
(30 endpoints, 30 buffers, on the SRAM write-data registers behind the cloned save clock).
60 cells added, 174 resized, 71 moved, 601 nets routed again: the router's passes went
12,459, 5,203, 4,595, 2,328, 1,029, 601 ... 17 and 0. Antenna rounds: 30 nets (83 diodes),
then 5 (34 diodes), each routed to 0 violations. Round 1 took 38 minutes.

Round 2, on round 1's extraction: functional setup met (0 endpoints below 0 ns, 3 below
0.15 ns), hold met at every corner (ff +0.015 ns with scan free), 14 pins over the slew
limit at ss, all on one net: a ``clkbuf_2`` that round 1's repair_design inserted drives
three SRAM address drivers over 1,586 um, and the antenna rounds then put diodes on it
(3.02 ns of slew). 7 cells added, 13 resized, 9 moved, 42 nets routed again; antenna rounds
of 7 and 1 nets; every route ended at 0 violations. Two rounds took 62 minutes in all.

The stage's report on its own extraction: setup +0.116 ns at ss (functional mode), hold
+0.045 ns at ff, +0.091 ns at tt, +0.130 ns at ss, no slew, capacitance or fanout miss, 602
hold buffers.

Sign-off
--------

``signoff run signoff/qdm_slice.toml --record`` on the final database of the working build
gave every check a pass; its only failures were the three rows of ``signoff/pending``
(slack, clocks, electrical) that no longer failed. They were removed and
``runs/signoff.csv`` renewed (commit dc0f259).

The release run is one ``make signoff`` in a clean clone with an empty ``build/``: ``make
route`` was started at commit e3e7d93, and ``make signoff`` at commit 75ed8a8, whose changes
touch no input of the stages up to the route; the clone was brought to commit dc0f259 (the
emptied pending list and the renewed record) before the sign-off step ran. Its verdict:

.. code-block:: text

   SIGNOFF PASS qdm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(``lock`` is not applicable in a clone outside the project's folder, as in CI.) The own
checks that followed passed: ``xcheck``, ``loops``, ``check-floorplan``, ``hold-share``,
``banned-cells``, ``scan-shift`` and ``own-faults``.

Figures of the working build's sign-off (``build/signoff/qdm_slice/report.json``), which
the release run's record check found within 2%:

- setup +0.116 ns at ss (``u_equalizer.step_half[2]`` to
  ``u_equalizer.g_lane[1].tree_term_q[25]/D``); hold +0.045 ns at ff
  (``u_ahb_slave.xfer_rdata[9]`` to ``ss_write_data[127]/SCD``), +0.101 ns at tt; removal
  +0.061 ns at ff on ``u_core_reset_sync.release_n`` to ``u_warm_start.mse_hold[13]/RESET_B``
- clock-pin slew 129.3 ps at tt (at most 150); port skew 0.351 ns at ss on core_clk (at most
  0.5), 0.041 ns on ahb_hclk
- no slew, capacitance or fanout miss at any corner (worst slew 0.386 ns at an SRAM address
  pin at ss; worst SRAM read-data load 19.5 fF against 27.6 fF at tt)
- no antenna net; DRC clean (236 KLayout rules); LVS clean (SRAMs as black boxes); 0 router
  violations, 0 opens, 0 shorts; 4,328,667 um of wire, 601,791 vias
- IR drop 0.42% (7.5 mV); power 123.1 mW on the workload (estimates, as the SRAM's view is
  typical only, with 3 mW for each SRAM); cell area 653,712 um2, utilization 48.3%
- hold buffers 1.10% of cell area (640 buffers, ``make hold-share``)

The incremental global routes of the repair rounds wrote no congestion report and printed
no overflow.

Kit-update ECO on g3
--------------------

Run u6 is ``make eco`` on g3's final database (commit ce1e882's ECO, setup margin 0.05 ns):
the update costs 0.42 ns at ss (setup +0.116 ns to -0.304 ns on 29 endpoints, 18 slew misses
at ss, hold unchanged). The ECO added 7 cells, resized 33, moved 17 and routed 97 nets again;
its extraction with the updated rules gives setup -0.064 ns at ss on five tap-bank endpoints
(``u_carrier.stage[4]`` to ``taps_flat[75]``), 0.12 ns below the ECO session's own estimate
of +0.056 ns, hold met at every corner, and 2 pins 0.01 to 0.02 ns over the slew limit at ss.
The release run's ``make eco-signoff`` ran this same ECO and gave SIGNOFF FAIL for
``qdm_slice_eco``: slack and electrical as above; size, equivalence and gate simulation
could not run, since ``eco-signoff`` did not build ``frozen_synth.v`` (now a prerequisite);
and ``runs/signoff.csv`` has no ``qdm_slice_eco`` row yet. Its own checks passed:
``eco-check`` (0 banned instances, 8 of 8 macros in place, 141,887 of 141,904 frozen
standard cells in place, 99.99%), ``eco-check-faults``, ``eco-hold-share`` and
``eco-banned-cells``.

Run u7 (commit 8328472) repaired setup to a 0.2 ns margin and slew and capacitance with
margins in one round; its detailed route of 653 changed nets stalled and was stopped. Runs
u8 and u9 moved the ECO to two rounds, the second on the first round's own extraction; u9
passed every check of its sign-off. Both are recorded in ``runs/kit_update.rst``.

Not run or not renewed
----------------------

- ``doc/integration.rst`` now gives run g3's figures (insertion delay, port spread, power,
  IR drop) and run u9's; the pin orders in ``doc/`` come from g3's final database.
- The release run's ECO (u6) and the working build's u6 are the same ECO (same commit and
  database); their figures were not compared file by file.
