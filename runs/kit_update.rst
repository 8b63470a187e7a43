Kit update on the signed routing of run f3
==========================================

The kit owner's update bans the delay-gate and delay-metal buffers, the clock buffers
and inverters of drive 1 and the 2111 AOI and OAI gates, and raises the wire
capacitance of met1, met2 and met3 by 10%. This record gives what the update costs on
the routed database of run f3 (``build/qdm_slice/6_final.odb``, md5 ``fa163403db6a``)
and the ECO that repairs it.

Updated views
-------------

``make kit-update`` runs ``scripts/kit_update.py``, which reads the installed kit,
leaves it unchanged and writes its views under ``build/kit_update/``:

- ``dont_use.txt``, the banned cells, classified by the Liberty function of their
  output and by their drive at each of the three sign-off corners, which must agree;
- ``setRC.tcl``, the platform's layer RC with met1 to met3 capacitance times 1.10;
- ``rules.openrcx.sky130A.{min,nom,max}.calibre``, the kit's OpenRCX rules with the
  coupling and fringe capacitance of every met1, met2 and met3 table times 1.10.
  Resistance tables and the other layers are unchanged.

The script stops when a banned family, a layer or a capacitance table is missing.
``make kit-update-faults`` feeds it three planted bad inputs from
``tests/cases/kit_update/`` (a Liberty without the a2111oi gates, a layer RC without
met2, rules without met3) and passes only if each run stops with its message.

From ``build/kit_update/kit_update.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Kit
     - Updated
   * - Banned cells
     - none
     - 27: 6 delay buffers, 6 clock buffers and 2 clock inverters of drive 1,
       13 cells of the 2111 functions (the same 27 that ``check_banned_cells.tcl`` bans)
   * - met1 layer RC (pF/um)
     - 1.72375e-04
     - 1.89613e-04
   * - met2 layer RC (pF/um)
     - 1.36233e-04
     - 1.49856e-04
   * - met3 layer RC (pF/um)
     - 2.14962e-04
     - 2.36458e-04
   * - Max rules, met1 over substrate at 0.14 um spacing, coupling and fringe (pF/um)
     - 9.88048e-05, 1.0111e-05
     - 1.08685e-04, 1.11221e-05

Cost on run f3 (run u1)
-----------------------

Run u1 is ``make -j4 kit-cost``. ``eco/parasitics.tcl`` extracts the f3 database
with the kit's and with the updated rules (max RC at ss, nominal at tt, min RC at
ff, the kit's resistance per cut), and ``eco/corner_timing.tcl`` times each mode at
each corner in a session of its own, as sign-off does. The SPEF files from the kit's
rules equal those of the f3 sign-off but for their date line, and every figure in the
kit column equals the f3 sign-off's.

Total net capacitance rises by 9.5% at every corner (815.0 to 892.2 pF at ss). The
functional mode loses 0.404 ns of setup at ss, and 85 endpoints fail.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns), kit / updated
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew misses
     - Capacitance misses
   * - func, ss
     - +0.099 / -0.305
     - 0.000 / -9.364 (85 endpoints)
     - -0.027 / -0.082
     - 167 / 982
     - 17 / 80
   * - func, tt
     - +2.546 / +2.474
     - 0.000 / 0.000
     - -0.122 / -0.150
     - 0 / 1
     - 3 / 13
   * - func, ff
     - +3.097 / +3.053
     - 0.000 / 0.000
     - -0.102 / -0.118
     - 0 / 0
     - 1 / 3
   * - shift, ss
     - +3.954 / +3.548
     - 0.000 / 0.000
     - -0.027 / -0.082
     - 167 / 982
     - 17 / 80
   * - shift, tt
     - +8.219 / +8.018
     - 0.000 / 0.000
     - -0.122 / -0.150
     - 0 / 1
     - 3 / 13
   * - shift, ff
     - +9.788 / +9.689
     - 0.000 / 0.000
     - -0.102 / -0.118
     - 0 / 0
     - 1 / 3

The worst functional path at ss after the update runs from ``u_carrier.stage[7]``
into ``u_carrier.product_ci[24]`` (slack -0.305 ns). The hold miss stays on the scan
link into ``ss_write_data[9]`` that f3 missed, and at tt a second endpoint,
``ss_write_data[220]``, misses by 3 ps. Slew and capacitance
misses are counted by ``report_check_types`` with the SRAM's run-time view, so its
address and mask pins are held to the SDC's 1.5 ns. Fanout has no miss before or
after.

A flow that must absorb the update without an ECO needs about 0.41 ns more setup
margin at ss in the functional mode than run f3 had.

ECO on the frozen database
--------------------------

``make -j4 eco`` (rules in ``eco/eco.mk``, build folder ``build/qdm_slice_eco``)
copies the database and synthesized netlist of the run in ``ECO_SOURCE`` (by default
``build/qdm_slice``, which held f3) to ``frozen.odb`` and ``frozen_synth.v`` once, so
that a later run of the main flow leaves the ECO's start alone. To start from another
run, you must delete both copies and the cost folder ``build/kit_update/cost`` and set
``ECO_SOURCE``, because the copy rule has no prerequisite. ``eco/kit_eco.tcl`` then
reads the frozen database at ss, tt and ff, keeps the flow's and the update's banned
cells out, takes the updated layer RC, reads the updated extraction of u1 at each
corner (``read_spef -corner``) and works as follows:

1. It swaps every banned instance to the same family at drive 2, and stops where the
   family has none. The f3 database has no banned instance.
2. It removes the fill and takes the driver of every signal net that misses slew or
   capacitance on the extracted wires one drive up in its own family. Clock nets,
   ports and the SRAMs are left alone, and so are clock and delay cells.
3. ``repair_design`` buffers what sizing left. Setup is repaired in the functional
   mode with scan and test held off, by sizing and pin swaps alone, and hold at all
   three corners with scan and test free, so that the shift paths are repaired too.
4. Each hold buffer is put beside its load. Each buffer of ``repair_design`` is put
   beside the driver of its input. It is sized up where its net's half-perimeter at
   0.25 fF/um, with 3 fF a load, exceeds a load set below the ss Liberty limit of its
   drive (0.12 pF for ``buf_2`` up to 0.75 pF for ``buf_12``).
5. It locks every unchanged cell, legalizes the new and resized cells between them,
   and sets the locked cells back to their own status.
6. It removes the wires of every net whose pins changed or moved, routes them again
   (incremental global route, then detailed route), repairs antennas in at most
   ``ECO_ANTENNA_ROUNDS`` rounds (2 by default) while the count falls, fills and writes
   ``kit_eco.odb``, ``.def``, ``.v`` and ``.gds``.

The ECO's database is then extracted with the updated rules and timed as in u1
(``build/qdm_slice_eco/timing.txt``).

Since run u8 the ECO works in two rounds of the same script (``ECO_ROUND``). Round 1 does
the above on the frozen database with the update's parasitics and writes
``kit_eco_1.odb``, which is extracted with the updated rules and timed
(``build/qdm_slice_eco/round_1``, table in ``timing_round_1.txt``). Round 2 reads
``kit_eco_1.odb`` with that extraction, so that every kept wire is timed as it is, repairs
the same way with margins of 5% on slew and capacitance and 0.05 ns on setup, locks every
cell of round 1, and writes ``kit_eco.odb`` and its GDS. The script runs at 8 threads.

``make eco-check`` runs ``eco/check_kept.py`` on the instance placements of both
databases: no instance of a banned cell, every macro at its frozen place and
orientation, and at least 95% of the frozen standard cells (fill aside) at their frozen
place. ``make eco-check-faults`` plants a moved macro, 6.25% of the cells moved by one
site and one ``clkbuf_1`` into a copy of the ECO's placements, and passes only if the
check fails on all three. It did on the placements of run u2 (93.71% kept, 7 of 8
macros, 1 banned instance).

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - u2
     - Every move of ``repair_timing``, three antenna rounds
     - Routed with 0 markers, 1 antenna net. Hold met at every corner, but setup at ss
       fell to -2.576 ns: a cloned gate (``clone22699``) was placed 435 um from its
       inputs, and ``_009141_`` went from 0.5 to 152 fF. Stopped
   * - u3a
     - Placement estimates ahead of the SPEF, so that repair sees the wires of the nets
       it changes
     - ``repair_design`` stopped with EST-0104 (inconsistent parasitics state)
   * - u3
     - Setup repaired by sizing and pin swaps alone (no cloning, buffering or buffer
       removal), antenna rounds only while the count falls, two at most
     - 98 cells resized and 11 pin swaps for setup (+0.053 ns as the repair estimated
       it), 12 hold buffers. Legalization moved one cell 87.5 um. Routed with 0
       markers. Antenna nets 7, then 1 after the first round and 0 after the second.
       The session ended after fill and the VDD supply check without writing a
       database, and its log shows no error, so u3 has no extracted timing
   * - u4a
     - Drivers of slew and capacitance misses upsized before ``repair_design``, and
       every new buffer put beside its load where it has one, else beside its driver
     - Two repeaters of ``repair_design`` (``wire22678``, ``wire22680``, both
       ``buf_1``) were moved 726 and 733 um to their single load, which left their
       drivers a wire of that length. Stopped in detailed route
   * - u4
     - As u4a, but only hold buffers go beside their load. Every buffer of
       ``repair_design`` goes beside its driver and is sized for its wire. One
       antenna round, to fit the time left
     - See below

Run u2 took 97 min: 33 min for the first detailed route (8 of them pin access) and
15 to 19 min for each antenna round, of which pin access took 10 to 14. Its changes against the frozen database, as the script and
``check_kept.py`` count them:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Cells added before antenna repair
     - 38: 12 hold buffers (``clkdlybuf4s50_2``), 22 buffers of ``repair_design``,
       4 clones
   * - Antenna diodes added
     - 71
   * - Cells resized
     - 121 (43 by ``repair_design``, 88 by setup repair)
   * - Cells moved
     - 56, the farthest by 19.3 um
   * - Cells removed
     - 0
   * - Frozen standard cells in place
     - 137,885 of 137,941 (99.96%)
   * - Nets routed again
     - 409 by the script's count, 1,232 by sign-off's ``nets_rerouted``

Timing of run u2 on its own extraction with the updated rules, against the frozen
database with the same rules (u1):

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew misses
     - Capacitance misses
   * - ss
     - -0.305 / -2.576 (270 endpoints)
     - -0.082 / +0.164
     - 982 / 364
     - 80 / 45
   * - tt
     - +2.474 / +2.474
     - -0.150 / +0.064
     - 1 / 37
     - 13 / 15
   * - ff
     - +3.053 / +3.052
     - -0.118 / +0.055
     - 0 / 34
     - 3 / 5

The shift mode gave the same hold and electrical figures, and setup of +3.549 ns at
ss. Most new slew misses lie on one net of the buffer ``wire22683``, which
``repair_design`` sized without wires on its output and to which antenna repair later
added 11 diodes (4.60 ns at ss). The remaining antenna net is ``net18703`` into
``place18702/A``, on met3 (side-area ratio 4,114 against 3,826). The SRAM 5 net of
f3 (``din0[10]``) is no longer flagged.

Sign-off trial
~~~~~~~~~~~~~~

``signoff/qdm_slice_eco.toml`` includes the specification's limits, gives each
corner the updated rules, points at ``kit_eco.odb`` and ``kit_eco.gds``, and checks
the ECO's netlist against ``frozen_synth.v``, the synthesized netlist of f3. The
ECO's own ``kit_eco.v`` is not named there, because sign-off writes the final
netlist from the database. Its ``[frozen]`` table starts on ``frozen.odb`` and keeps
ports, pins, pin order and outline. A goal holds moved and removed cells to 5% of
the 137,941 frozen standard cells.

``signoff run signoff/qdm_slice_eco.toml --only frozen,goals,corners --out
build/qdm_slice_eco/signoff_trial -j 4`` on run u2 (signoff 1.6d)::

    PASS  frozen       4 of 4 items passed, 294 s
    PASS  corners      15 of 15 items passed, 447 s
            note: ss_100C_1v60 takes the project's own build/kit_update/rules.openrcx.sky130A.max.calibre as given
    ERROR goals        1 of 3 items passed, 0 s
            error bench_cycles_per_symbol: this run measured no figure bench_cycles_per_symbol; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
    figures: frozen_cells_displaced_pct=0.040597

The two goal errors come from the limits' own goals, whose figures only the bench
and placement checks measure, so they are expected with ``--only``. Sign-off counted
56 cells moved, 0 removed, 38 added and 121 resized, as the script did.

Run u4
~~~~~~

Run u4 is ``make -j4 eco ECO_ANTENNA_ROUNDS=1`` with ``eco/kit_eco.tcl`` as committed
while it ran (the commit changed only comments after the start). Sizing the drivers first took most
of the electrical misses away from ``repair_design``, and legalization moved no cell
far. Setup repair made the same 98 resizes and 11 pin swaps as in u3.

.. list-table::
   :header-rows: 1

   * - Step
     - u3
     - u4
   * - Drivers upsized ahead of ``repair_design``
     - none
     - 97 of 107 (10 had no larger drive)
   * - Slew and capacitance misses found by ``repair_design``
     - 109, 32
     - 24, 31
   * - ``repair_design``
     - 43 resized, 22 buffers on 132 nets
     - 2 resized, 12 buffers on 47 nets
   * - Hold buffers
     - 12
     - 12, each moved 1.9 to 9.5 um to its load
   * - Largest move in legalization
     - 87.5 um
     - 28.1 um (an upsized SRAM data flop)
   * - Cells added, resized, moved (before antenna repair)
     - 34, 129, 60
     - 24, 185, 98
   * - Nets routed again
     - 421
     - 536
   * - Antenna nets after the first detailed route
     - 7
     - 19
   * - Diodes in the first antenna round
     - 47
     - 164
   * - Antenna nets at the end
     - 0, after two rounds
     - 9, after one round

The 12 buffers of ``repair_design`` were moved 19 to 154 um to their drivers. Seven
were sized up (five from ``buf_1`` to ``buf_2``, and ``wire22678`` and ``wire22680``
from ``buf_1`` to ``buf_4`` for 813 and 773 um of wire). The first detailed route took
29 min (9 of them pin access) and ended with 0 markers. The antenna round took 21 min
and also ended with 0 markers.

The script ended with a Tcl error (``invalid command name "_eco.odb,"``) after it had
written and renamed every output. Its comments had been edited while the session ran,
and OpenROAD reads the script as it runs it, so the tail it read had shifted. Make
therefore failed the ECO rule, and a second ``make -j4 eco`` extracted and timed the
written database. You must not edit ``eco/kit_eco.tcl`` while a run reads it.

Timing of run u4 on its own extraction with the updated rules
(``build/qdm_slice_eco/timing.txt``), against f3 with the kit's rules and with the
updated rules (u1):

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Setup WNS (ns), f3 / u1 / u4
     - Hold WNS (ns)
     - Slew misses
     - Capacitance misses
   * - ss
     - +0.099 / -0.305 / -0.099 (9 endpoints, TNS -0.453)
     - -0.027 / -0.082 / +0.133
     - 167 / 982 / 110
     - 17 / 80 / 33
   * - tt
     - +2.546 / +2.474 / +2.476
     - -0.122 / -0.150 / +0.063
     - 0 / 1 / 1
     - 3 / 13 / 12
   * - ff
     - +3.097 / +3.053 / +3.054
     - -0.102 / -0.118 / +0.046
     - 0 / 0 / 0
     - 1 / 3 / 3

The shift mode gave the same hold and electrical figures, and setup of +3.562 ns at
ss. Run u4 is the best ECO so far. It meets hold at every corner and has fewer slew
misses at ss than f3 had, but it still misses setup at ss by 0.099 ns on 9 endpoints
and has twice the capacitance misses of f3 there. It also leaves 9 antenna nets,
because only one antenna round fitted the time. Its paths, the 9 antenna nets and
the diodes' share of the slew misses have not been read yet.

Run u5 on run g2g's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run u5 is ``make eco`` at commit ee368c7 on run g2g's ``6_final`` (which is not signed
off: setup -0.490 ns at ss). The first attempt of the same script stopped in legalization:
five SRAM tie cells, which the repair stage had legalized with every cell free, failed the
padding check against their locked neighbours (DPL-0033); tie cells now stay free. The next
stopped in the router on ``u_equalizer.g_lane[4].product_ii[12]$_DFF_PN0_/RESET_B``
(DRT-1231, a pin without access point on a net that the ECO had not touched); the ECO now
notes such a cell, starts again, and removes that cell's six nets' wires as well, which
passed it.

What the update costs on g2g's database before any repair, timed by the ECO on the
updated extraction:

.. code-block:: text

   kit_eco: before
     ss setup_wns_ns -0.895 setup_tns_ns -11.055 hold_wns_ns -0.055 hold_tns_ns -0.055
     tt setup_wns_ns 2.446 setup_tns_ns 0.000 hold_wns_ns -0.063 hold_tns_ns -0.077
     ff setup_wns_ns 3.029 setup_tns_ns 0.000 hold_wns_ns -0.055 hold_tns_ns -0.141
     electrical_misses 1583

Against sign-off's -0.490 ns on the kit's rules, the update costs 0.405 ns of setup at ss,
as on f3 (0.404 ns). The ECO upsized 38 of 41 drivers, ``repair_design`` added 246 buffers
on 134 nets and resized 8, setup repair (sizing and pin swaps only) reached +0.053 ns on its
estimate with 20 resizes and 4 swaps, and hold repair added 35 buffers. 281 cells were
added, 61 resized and 37 moved; 499 nets were routed again with the other wires kept, and
the router's passes went from 12,336 to 0 in ten passes.
One antenna round left no antenna net, and the ECO wrote its database and GDS. Its own
timing on the updated extraction (``build/qdm_slice_eco/timing``, one session a corner and
mode):

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew, capacitance, fanout misses
   * - ss
     - -0.004 (1 endpoint)
     - +0.061
     - 839, 71, 28
   * - tt
     - +2.428
     - -0.055 (2 endpoints)
     - 41, 66, 28
   * - ff
     - +3.025
     - -0.025 (2 endpoints)
     - 0, 66, 28

The shift mode gave the same hold and electrical figures and +3.125 ns of setup at ss.
``make eco-check`` passed: 0 banned instances, 8 of 8 macros in place, 152,936 of 152,973
frozen standard cells in place (99.98%). The ECO met setup better than its frozen start
(-0.490 ns on the kit's rules), since its setup repair on the updated extraction also
reached the paths that g2g's repair stage had left; hold at tt and ff, the slew misses (as
on the frozen database, mostly diode pins) and 28 fanout misses stay. Sign-off passed fanout on the
frozen database and counts antenna diodes as capacitance, not as fanout, so these may be
diode loads; that was not looked up. The ``eco`` target then stopped on the cost table, which reads
the kit-cost summaries that it did not list as prerequisites; it now does. No sign-off run
was made on u5.

Runs u6 to u8 on run g3's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run g3 is the signed database (``runs/closure_g3.rst``). What the update costs on it before
any repair, timed by the ECO on the updated extraction (``kit_eco: before``):

.. code-block:: text

   ss setup_wns_ns -0.304 setup_tns_ns -2.341 hold_wns_ns 0.142 hold_tns_ns 0.000
   tt setup_wns_ns 2.490 setup_tns_ns 0.000 hold_wns_ns 0.042 hold_tns_ns 0.000
   ff setup_wns_ns 3.057 setup_tns_ns 0.000 hold_wns_ns 0.039 hold_tns_ns 0.000
   electrical_misses 18

Setup at ss falls from +0.116 ns (sign-off of g3) to -0.304 ns on 29 endpoints, 0.42 ns;
18 pins miss slew at ss; hold stays met.

- Run u6 (one round, setup margin 0.05 ns, ``closure_g3``): 7 cells added, 33 resized, 17
  moved, 97 nets routed again. Extracted: setup -0.064 ns at ss on five tap-bank endpoints,
  against +0.056 ns on the session's own estimate; two slew pins at ss. Its sign-off in the
  release run of g3 failed on slack and electrical.
- Run u7 (one round, commit 8328472: slew margin 20%, capacitance 15%, setup 0.2 ns):
  ``repair_design`` found 177 slew misses with the margin, resized 133 cells and added 17
  buffers; setup repair resized 84 more and ended at +0.009 ns on its estimate ("Unable to
  repair all setup violations"). 25 cells added, 211 resized, 86 moved, 653 nets to route
  again. The detailed route began with 35,653 violations (mostly met1 and met2 shorts) and
  had 8,094 after eight passes in 75 minutes, against 12,459 to 17 in the repair stage of
  g3 for 601 nets. It was stopped as not converging, and has no database.
- Run u8 (two rounds, commit 03bd2f0 without the pin-swap and slow-net changes): round 1
  repeated u6 at 8 threads (33 resized, 7 hold buffers, 97 nets; extracted setup -0.064 ns,
  two slew pins). Round 2 on that extraction found the same two slew pins, on one net: a
  ``nand3_4`` (the largest ``nand3``) drives one buffer 490 um away with 1.51 ns of slew;
  neither the upsizing step nor ``repair_design`` changed it. Setup repair swapped pins on 3
  cells and resized 6, and its table ended at +0.007 ns; the extracted result was -0.054 ns on
  5 endpoints (``u_carrier.stage[1]`` to ``taps_flat[256]``). The same 6 resizes alone, on
  the same parasitics in a session of their own, gave -0.018 ns: the resize keeps each net's
  read parasitics (``report_net`` shows the same wire capacitance after ``replace_cell``),
  so the rest of the gap is put down to the pin swaps, whose moved pins the read parasitics
  do not name, and to the reroute. That cause is reasoned, not shown net by net. The ECO
  now skips pin swaps and buffers a net whose slew its largest-drive driver cannot mend.
  A trial of sizing alone on round 1's parasitics crashed (signal 11 in the global router's
  callback, since the trial session had no incremental global route) and gave no figure.
- Run u9 (two rounds, commit 03bd2f0; ``make -j3 eco``, 34 min to the timing table): round 1 without pin swaps
  resized 38 cells and added 7 hold buffers (7 added, 38 resized, 20 moved, 110 nets routed
  again, from 1,302 router violations to none in seven passes, one antenna round on 2 nets);
  its table ended at +0.052 ns and its extraction gave -0.053 ns on 2 endpoints, so the gap
  of about 0.1 ns stayed without pin swaps and its cause is not known. Round 2 buffered the
  slow ``nand3_4`` net, resized 2 cells (1 added, 2 resized, 1 moved, 6 nets routed again)
  and ended at +0.050 ns; extracted, +0.030 ns. Timing of u9 on its own extraction with the
  updated rules (``build/qdm_slice_eco/timing.txt``), against the update's cost on g3:

  .. list-table::
     :header-rows: 1

     * - Figure (functional mode)
       - g3 with the update, before the ECO
       - u9
     * - Setup at ss
       - -0.304 ns, 29 endpoints
       - +0.030 ns, none failing
     * - Hold at ss, tt, ff
       - +0.142, +0.042, +0.039 ns
       - +0.145, +0.073, +0.054 ns
     * - Slew, capacitance and fanout misses at ss
       - 18, 0, 0
       - 0, 0, 0

  The shift mode gave +3.110 ns of setup at ss and the same hold and electrical figures.

Run u10: the same ECO on the shared round steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps of a round (reading the corners and parasitics, hold repair, legalization, the
route of the changed nets, fill and writing) moved from ``eco/kit_eco.tcl`` into
``flow/lib/eco_round.tcl``, which the power ECO uses too, and the ECO's make rules now rerun
on the content of their inputs. Run u10 repeated both rounds with these scripts in a second
checkout, from copies of run g3's database, the kit update's views and the cost SPEFs.
``kit_eco_1.odb``, ``kit_eco.odb`` and ``kit_eco.v`` equal run u9's byte for byte (md5
``3b982661``, ``ea4fad6e`` and ``4a1ab31f``); the GDS differs in its date only. The working
build took u10's outputs and stamps, so u9's figures stand for the ECO database.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- No ``signoff run`` of the slack, electrical, clocks, antenna, routing, drc, lvs,
  equivalence or function checks on any ECO database. The u1 timing used the same
  extraction and the same timer as sign-off and matched its f3 figures, but it is not
  sign-off.
- ``make eco`` as a whole (ECO, extraction and timing in one call) ran for u2 only.
  u3 wrote no database, and u4's extraction and timing ran in a second call.
  ``make eco-check`` passed on u4 (0 banned instances, 8 of 8 macros in place, 137,843
  of 137,941 frozen standard cells in place, 99.93%). ``make eco-signoff`` and a
  sign-off trial have not run on u4.
- The upsizing step skips a missing pin without counting it, and the repeater sizes
  rest on an assumed 0.25 fF/um, which no extraction has checked.
- ``[[goal]]`` in ``signoff/qdm_slice_eco.toml`` now names the 152,973 standard cells of
  run g2g's final database (``make eco-check``), so it must change when the ECO starts
  from another run.
- ``make kit-update-faults`` runs outside CI until ``scripts/ci_test.sh`` calls it.
