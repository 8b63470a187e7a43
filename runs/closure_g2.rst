Closure run g2: SRAM interface, clock tree and hold at every corner
===================================================================

Run f3 left four sign-off checks open: electrical, antenna, clocks and slack. Each had its
cause before the route: SRAM nets that spanned the die, a clock tree whose gated leaves were
too weak and too wide, a gated branch that arrived late, and a hold repair that never looked
at tt. Run g2 fixes each in the stage where it arises and routes anew. Its RTL is that of
commit 1da179d, the frozen RTL with the slicer fix of the second review (case C5), and its
flow is that of commit 04c5467. Trial g1 ran the same flow on the RTL before that fix, to
judge the placement and the clock tree early. It was stopped at global route.

The outline is now fixed in the floorplan script (die 3,100.86 x 2,067.20 um, core 3,060.38 x
2,023.68 um). The floorplan database is byte for byte that of run f3, and the starting
utilization is 46.01%.

SRAM interface
--------------

In run f3, sign-off's worst slew and capacitance misses were all at the state store. The 20
address and select nets of both ports went from one driver to all eight SRAMs, and the
placer left the capture and write-data registers wherever their other connections pulled
them. Global placement now gives each SRAM a ``buf_4`` of its own on each of the 20 shared
nets (160 buffers), and places each SRAM's capture registers, write-data registers, their
clock gates and its drivers in four rows just outside the 10 um halo, at the x of their pins
(688 cells, 86 per SRAM). The cells stay fixed through global placement and are legalized
with the rest. Fence regions were tried first, and the global placer stopped on them with
GPL-0304 (a target density of 0 in each 20 um strip), so the cells are placed directly.

The distance from each SRAM signal pin to the farthest pin of its net, on the placed
database:

.. list-table::
   :header-rows: 1

   * - SRAM pins (968)
     - Run f3
     - Run g2
   * - Inputs over 100 um
     - 380
     - 90
   * - Inputs over 500 um
     - 344
     - 0
   * - Longest input net
     - 1,757 um
     - 434 um (a scan link from a write-data register)
   * - Outputs over 100 um
     - 89
     - 0
   * - Longest output net
     - 155 um
     - 31 um

Clock tree
----------

Run f3's 914 slow clock pins hung behind the 32 tap-bank gates. In trial g1, sizing every
clock gate to ``sdlclkp_4`` at the centre of its registers cut the worst clock-pin slew at tt
(placement parasitics, after the tree) from 1.38 ns to 0.47 ns but left 937 pins over 150
ps, because each tap gate's two leaves still drove 13 to 16 registers spread over 270 x 180
um (0.17 to 0.22 ns). The tree stage now also:

- splits each leaf whose registers see over 0.22 ns at ss (about 0.15 ns at tt) in two, with
  a clone of its buffer at the centre of each half;
- gives registers that the tree builder hung on upper nets a ``clkbuf_8`` for each group
  within 60 um;
- drives each SRAM clock pin from a ``clkbuf_8`` beside it, since the builder hung three of
  them on an upper net whose driver stood 390 to 890 um away (0.73 ns at tt);
- moves each gate that ends late onto the gate tree's root net, then delays the ungated
  registers until no gate branch ends late, and pads the early branches up to them. Run
  f3's balancing padded only early branches, so the save gate's branch stayed 0.95 ns late.

A first version of the split also took reset and scan-enable nets for leaves, and its count
of slow leaves grew from pass to pass (212, 351, 540), because every clone loaded the net
above it. It was stopped, and the split now walks only the clock nets from each port.

.. list-table::
   :header-rows: 1

   * - After the tree, placement parasitics
     - Run f3
     - Run g2
   * - Clock pins over 150 ps at tt
     - 923 of 5,788
     - 0 of 5,788
   * - Worst clock-pin slew at tt
     - 1.379 ns (SRAM 3 ``clk1``)
     - 0.143 ns
   * - Gate branches against the ungated mean at ss
     - up to +0.95 ns
     - -0.16 to +0.10 ns; SRAM clock pins up to +0.29 ns
   * - Mean insertion delay of ``core_clk`` at ss
     - 4.45 ns (sign-off)
     - 5.01 ns
   * - Cloned leaves, upper-net buffers, SRAM clock drivers
     -
     - 233, 246, 14
   * - Setup in the functional mode at ss
     - +0.301 ns
     - +0.289 ns

Slack
-----

The post-route stage is now ``repair`` (``5_repair.odb``). It times ss, tt and ff on wires
extracted as sign-off extracts them, in a session of its own, and repairs slew,
capacitance, setup and then hold at all three corners. A hold endpoint that
``repair_timing`` leaves gets a ``clkdlybuf4s25_2`` on its own pin where setup has 0.6 ns to
spare. A second round follows after the detailed route unless the extracted wires meet
everything. The setup margin is 0.4 ns at ss, the cost of the kit update on the worst paths
of run f3 (``kit_update``), and the global route stage repairs with a margin of 0.3 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Global route
     - Run f3
     - Run g2
   * - Overflow
     - 0
     - 0
   * - Wirelength
     - 5.21 m
     - 5.41 m
   * - Setup, functional mode at ss
     - -0.397 ns
     - -0.015 ns
   * - Hold at ff
     - +0.020 ns
     - +0.031 ns
   * - Hold buffers
     - 507 (0.92%)
     - 567 (0.99%)
   * - Standard cell area
     - 621,594 um2
     - 647,775 um2

The worst setup paths at global route run from ``u_equalizer.step_half`` into the tap sums
and through the equalizer's multipliers, 36 to 56 cells deep.

Detailed route
--------------

The route stage needed the same three antenna rounds as run f3, but each cleared more,
because no SRAM input waits at the end of a long net any more:

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Run f3
     - Run g2
   * - Antenna nets after the first route and each round
     - 129, 25, 8, 8
     - 129, 13, 1, 0
   * - Router markers
     - 0
     - 0
   * - Wire length
     - 4.12 m
     - 4.33 m

Sign-off probe of the routed database
-------------------------------------

Before the repair stage, ``signoff run`` judged the routed database ``5_route.odb`` with a
copy of the configuration whose ``odb`` pointed at it, with ``--only
design,corners,parasitics,slack,clocks,electrical,antenna,routing``. The repair stage had
not changed anything yet, so these are the figures it starts from.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 2382 pins over; worst ANTENNA_10420/DIODE 2.289 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 124 pins over; worst place13962/X 300.8 fF (at most 198.7)
   PASS  slack        48 of 48 items passed
   PASS  corners      12 of 12 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/core_clk: 0.52302 ns (at most 0.5), ss_write_data[25]$_DFF_PN0_/CLK at 5.41, mean 4.887; 3 of 85 port registers over
           fail slew/func/tt_025C_1v80: 157.47 ps (at most 150), cfg_tkp[4]$_DFFE_PN0P_/CLK; 6 of 5772 pins over
   figures: wire_length_um=4.3254e+06 period_ns=12.5 setup_slack_ns=0.010026 hold_slack_ns=0.007542

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run f3 (final database)
     - Run g2 (routed, before repair)
   * - Setup, worst of both modes and corners
     - +0.099 ns
     - +0.010 ns
   * - Hold, worst of both modes and corners
     - -0.122 ns (tt)
     - +0.008 ns
   * - Clock pins over 150 ps at tt
     - 914 (worst 589 ps)
     - 6 (worst 157 ps)
   * - Port skew of ``core_clk`` at ss
     - 0.953 ns
     - 0.523 ns
   * - Slew and capacitance misses at ss
     - 167 and 17
     - 2,382 and 124
   * - Antenna nets
     - 1
     - 0

Hold, antennas and routing pass, and the clock misses shrank to a few pins. The slew
misses grew: the route stage's antenna rounds put diodes on long nets after the last slew
repair, and the worst pins are diode pins at 2.29 ns. The repair stage is the place for
them, since it repairs slew and capacitance on the extracted wires, and its first round
found 138 nets over the limit. The remaining clock misses are six register pins just over
150 ps, with the split judged at 0.22 ns at ss on placement parasitics, and the save gate's
branch, which still ends 0.52 ns after the mean at ss although the balancing put it within
0.1 ns on placement parasitics.

Repair stage
------------

The first repair round started from the routed database as extracted at ss, tt and ff:

.. code-block:: text

   repair_1_before: setup_wns_slow_ns -0.460
   repair_1_before: hold_wns_fast_ns 0.008
   repair_1_before: hold_wns_slow_ns 0.118
   repair_1_before: hold_wns_typical_ns 0.009
   repair_1_before: hold_buffer_share_pct 0.98

These figures leave scan and test free, so the setup figure includes shift paths that
sign-off's functional mode holds off. ``repair_design`` mended 141 nets over the slew and
capacitance limits (126 cells resized, 20 buffers), setup repair in the functional mode
reached +0.406 ns on its own estimate against the 0.4 ns target, hold repair mended 14
endpoints, and 602 nets lost their wires. The detailed route of those nets then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_carrier.table_direct\[4\]$_DFF_PN0_/RESET_B does not have access point

The net was not one that the repair had changed. The stage now catches the error, removes
the wires of every net on the named cell, routes them globally again and retries, up to
four times (commit 2102e4d). Started again from the routed database, that version
repeated the first round's repair, met DRT-1231 on the same pin, removed the wires of
that cell's nets, and its second attempt passed 30% of the router's first pass with no
further DRT-1231. The route had not ended when this record was written.

Repair stage, second version
----------------------------

The probe's clock misses came from wires that the tree stage could not see on placement
parasitics. Timed on the probe's extraction at ss, the save clock's second-level buffer
``clkbuf_2_0_0_u_warm_start.save_clock`` stands at y = 704 um and drives ten leaf buffers
along the state store's lower row (y = 147 to 171 um, x = 853 to 1,478 um) and three near
it; the far ten see 1.20 to 1.29 ns of input slew, the next worst leaf 0.69 ns, and the
write-data registers below them end at 5.41 ns against a mean of 4.887 ns. The six
configuration registers over 150 ps hang on an upper net of the configuration clock, 460
um from its driver (0.248 ns at ss, 0.157 ns at tt). The repair stage now mends both on
the extracted wires before any timing repair (``flow/lib/clock_repair.tcl``): a clock
buffer with over 0.9 ns of input slew at ss, below which some register ends more than 0.4
ns after the mean of all the clock's registers, moves to a clone of its driver placed at
the centre of the moved buffers; registers with over 0.22 ns of clock slew at ss get a
``clkbuf_8`` for each group within 60 um.

A first trial cloned every clock buffer over 0.9 ns, 48 buffers under five drivers, among
them 38 of the gate tree whose registers were not late. The tap bank's arrivals moved, hold
repair then found 534 endpoints (scan links of the tap bank, worst -0.601 ns) and added 520
buffers, and legalization with every cell free moved cells by 10,040 um in all. 4,095 nets
lost their wires, and the router's passes held 110,468, 95,169 and, 70% into the third,
77,779 violations, against 61,844, 40,571 and 38,534 in the route stage's full route. It
was stopped after 47 minutes of routing. The clone now requires a late register below, and
legalization locks every cell whose master and place the repair left unchanged. With those
two changes, round 1 cloned three drivers for 25 far buffers, hold repair found 232
endpoints, and legalization moved 1,003 cells by 3,300 um in all. That start then stopped
on the legalizer's padding check (DPL-0033) on a new cell named after SRAM 2,
``u_state_store.g_macro[2].u_sram.u_macro_18492``. The tie cell is the only master with
placement padding, so this was read as a tie cell that the repair added for an SRAM pin,
whose padding could not hold against locked neighbours; its master was not looked up. Tie cells are now
left free, and a failed legalization with locked cells is followed by one with every cell
free.

Release run from a clean checkout
---------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 7"`` was started on a clean checkout of commit
fee89c3 with an empty ``build/`` and an empty ``HOME``. Synthesis to global placement took
39 minutes, placement 2, the tree 12, global route 28 and the detailed route 106. Its databases up to
``5_route.odb`` are byte for byte those of run g2's build (``md5sum`` of ``1_synth.v``,
``5_1_grt.odb`` and ``5_route.odb``), so the flow repeats exactly at 8 threads. Its repair
stage, started with the first version above, was stopped; the checkout was moved to commit
8707b5c (repair and ECO scripts only) and ``make signoff`` resumed from the repair stage.

Router passes of the repair stage
---------------------------------

In that resumed run, round 1 cloned three clock drivers for 25 far buffers (two of the gate
tree, whose tap registers end more than 0.4 ns late, and the save clock's), gave the six
configuration registers their ``clkbuf_8``, mended 444 slew and 17 capacitance misses
(393 cells resized, 65 buffers), repaired setup and 232 hold endpoints (231 buffers),
locked 90,626 unchanged cells, and 2,065 nets lost their wires. The detailed route then
again stopped at once with DRT-1231 on ``u_carrier.table_direct[4]``'s ``RESET_B``, and the
retry in the same session routed with these violation counts after each pass:

.. code-block:: text

   0th  120,848      1st  98,651      2nd  93,631
   Short on met1 62,288, on met2 13,991; metal spacing on met1 10,848

The route stage's full route of the same design ended its passes at 61,844, 40,571, 38,534
and 6,537 and then reached 0. The same pattern came in every start of the repair stage
that met DRT-1231 (the trial above: 110,468, 95,169, 77,779 partway through the third), and
it does not follow the number of rerouted nets (602, 2,065 or 4,095), so the locked
legalization did not remove it. The run was stopped as not converging, about 95 minutes into
its route.

Reading: the wire length after each pass stays at 4.29 m, that of the whole routed design,
and most markers are met1 shorts. That fits a second ``detailed_route`` call in one session
that routes on top of the state left by the failed first call, rather than the edits of the
repair, but this was not proven. A scratch session saved the repaired, legalized database
after round 1's repairs, and a fresh session's ``detailed_route`` on it stopped with the same
DRT-1231 on ``u_carrier.table_direct[4]/RESET_B``, 5.5 minutes in. So the pin loses its
access through the repair's edits, not through the session. Which new or resized neighbour
blocks it was not looked up; that, and a route that needs no retry, come next.

Build on a new machine
----------------------

The build folder of the runs above was gone with the machine. ``make route`` from an empty
``build/`` at commit ad1e4a8 rebuilt run g2 in 1 h 45 min at 8 threads: floorplan at 2
minutes, global placement 19, placement 1, the tree 6, global route 20 and the detailed route
56 (the file times of the stage databases). The global route summary (567 hold buffers,
setup -0.015 ns in the functional mode) and the router's passes (61,844, 40,571, 38,534,
6,537, 1,006, 129, 31, 1, 1, 0, then three antenna rounds to 0) are those of run g2.

Repair stage, third version: sessions of their own
--------------------------------------------------

The repair stage is now a driver, ``flow/qdm_slice/repair.sh``, that runs each round in
sessions of its own: ``repair.tcl`` edits the extracted database and saves
``5_repair_N_edited``, ``repair_route.tcl`` routes it and repairs its antennas into
``5_repair_N``, and ``repair_report.tcl`` writes ``5_repair`` and its reports. Round 1's
edits on the rebuilt database were those of the resumed run above, figure for figure: three
drivers cloned for 25 far buffers (13 on ``clknet_2_1_0_core_clk_gates``, 2 on
``clknet_2_3_0_core_clk_gates``, 10 on the save clock), one ``clkbuf_8`` for the six
configuration registers, 444 slew and 17 capacitance misses (393 cells resized, 65 buffers
in 189 nets), setup from -0.647 ns to +0.213 ns on the repair's own estimate (369 cells
upsized, 102 pin swaps, 12 clones; the 0.4 ns target was not reached), 232 hold endpoints
with 231 buffers, 90,626 unchanged cells locked, 1,037 cells legalized (3,332 um in all,
101.8 um at most) and 2,065 nets without wires.

Three ways of routing that database were tried:

.. list-table::
   :header-rows: 1

   * - Route of ``5_repair_1_edited``
     - Result
   * - New session, unchanged nets keep their wires
     - DRT-1231 on ``u_carrier.table_direct[4]/RESET_B`` 5 minutes in, as in the earlier
       session's start
   * - New session, that cell's six nets also unrouted
     - no DRT-1231; the router read all 564,883 guides, assigned tracks to every net, and its
       first pass stood at 65,929 violations at 80%; stopped
   * - New session, every signal wire removed (70,837 nets), routed from the guides
     - first pass 116,932, then 98,943, 94,731, 62,407; still running when this record was
       written

The route stage's full route of the same design ends those passes at 61,844, 40,571, 38,534
and 6,537. So the repaired database routes with 1.6 to 2 times the violations of the routed
one, whether its other wires are kept or not, and the retry in one session was not the
cause. Three probes, each a full route of one database to the end of the first pass:

* ``5_route.odb`` with every signal wire removed: 14,361 violations at 30% and 42,684 at 80%,
  as in the route stage (13,829 and 41,452). Routing a routed database again is not the cause.
* ``5_repair_1_edited.odb`` after ``global_connect``: 27,251 at 30%, against 27,364 without.
  The 1,248 supply pins that the repair's new cells leave unconnected until the route are not
  the cause. (The route stage's 450 antenna diodes leave 1,800 supply pins unconnected in
  ``5_route.odb`` as well; the finish stage connects them.)
* ``5_repair_1_edited.odb`` with the route stage's layer adjustments set before the repair's
  incremental global route: guides and violation counts byte for byte as without them. The
  setting is kept, since it states what the global route should reserve.

The guides of the 3,215 nets whose guides changed hold fewer segments than in the routed
database: met1 30,376 against 35,220, met2 13,411 against 22,601, met3 3,184 against 9,239,
met4 834 against 2,032. Of the first 10,000 shorts of the first pass (the report lists
10,000 per type), 7,178 involve one of the 3,527 nets that are new or whose guides changed,
4.6% of all nets, and the densest 200 um bins lie in the centre band at x = 1,200 to 1,600 um,
y = 1,000 to 1,200 um, where the equalizer stands at the placer's 60% density. The violations
therefore follow the repair's edits and their nets. A fourth probe separated the two
possible causes, the incremental global route's thinner guides for those nets and the added
and upsized cells in the dense band: ``5_repair_1_edited.odb`` with every signal wire
removed, a full ``global_route`` with the global route stage's layer shares and 100
congestion iterations (3.6 minutes, no overflow, 593,415 guides), then the detailed route.
Its first pass stood at 13,415 violations at 50% and 26,984 at 60%, as the route stage's
13,829 and 28,055. The cells are not the cause; the incremental guides are. The route
session of each round now routes every net globally again before its detailed route
(commit 0663c36).

That session was started on round 1's saved ``5_repair_1_edited.odb``, whose edit script
has changed since only in a comment, with the stage's input stamp written first, so that
``make`` takes the stage's result as its own; the edit session was not run again.

Round 1 routed again from a full global route
---------------------------------------------

On the full global route (no overflow), round 1's detailed route took its passes from
62,843 through 38,547, 36,676, 6,604, 694, 77, 9, 1 and 1 to 0 in 33 minutes, as the
route stage's. The new wires broke the antenna rule on 595 nets (the route stage had
repaired antennas on its global route first). Three antenna rounds found 595, 65 and 13
nets, each route ended its passes at 0, and the stage saved ``5_repair_1``; what the third
round left is counted by the stage's report, which has not run yet.

Round 2 then timed ``5_repair_1`` on its own extraction, with scan and test free:

.. code-block:: text

   repair_2_before: setup_wns_slow_ns -1.087
   repair_2_before: setup_tns_slow_ns -119.255
   repair_2_before: hold_wns_fast_ns -0.112
   repair_2_before: hold_wns_slow_ns -0.185
   repair_2_before: hold_wns_typical_ns -0.154
   repair_2_before: hold_buffers 798
   repair_2_before: hold_buffer_share_pct 1.36

Round 1 had ended its setup repair at +0.213 ns on its own estimate of the old wires, and
hold at +0.05 ns. On the new wires the worst setup paths run from ``u_carrier.stage[1]``
into the tap bank (``taps_flat[886]`` and the rest, 43 to 45 cells deep, nine ``clkbuf_16``
among them), -1.087 ns at the worst; before round 1 they were not among the worst, which
were scan-enable paths at -0.460 ns. So routing every net again gives up what the repair
had bought on the old wires, and a round can leave more than it found. Whether the tap
bank lost most through its new wires or through the earlier clock of round 1's cloned
drivers of the gate tree was not looked up. Round 2's edit session then stopped in the
clone of far clock drivers, after the mean arrivals (5.342 ns over 5,666 registers of
``core_clk``, 1.852 ns over 106 of ``ahb_hclk``):

.. code-block:: text

   Error: repair.tcl, 140 invalid command name "NULL"

A session of its own on ``5_repair_1`` with the same call under ``catch`` showed the cause:
``odb::dbInst_create`` returned NULL for ``clock_far_1``, a name that round 1's clone
already held. The clone now takes the first free name and stops with a message if it cannot
create the cell (commit 8a1b7a4). The stage has not ended.

The repair stage therefore needs a route that keeps the unchanged nets' wires, as an ECO
does, but gives the changed nets guides as good as a full global route's: a full global
route in the edit session, whose guides the route session then uses for the changed nets
only, was not tried.

Repair stage, fourth version: the tap bank keeps its clock
-----------------------------------------------------------

Run g2f reads what cost round 1 its setup in run g2e. The same path, timed on each
database's own extraction at ss in a session of its own (``report_checks -format
full_clock_expanded`` to ``taps_flat[886]``):

.. list-table::
   :header-rows: 1

   * - Point on the capture clock
     - ``5_route``
     - ``5_repair_1`` of g2e
   * - Gate-tree driver of the tap bank's gates
     - ``clkbuf_2_1_0_core_clk_gates``, 41 loads, 1.057 ns slew, 15.278 ns
     - ``clock_far_2`` (clone), 13 loads, 0.134 ns slew, 15.050 ns
   * - Tap register's clock pin
     - 17.722 ns
     - 16.960 ns
   * - Slack
     - +1.082 ns (from ``stage[5]``)
     - -1.087 ns (from ``stage[1]``)

The clone of far clock drivers had judged every register against the mean of all 5,666
``core_clk`` registers, found the tap bank's registers late, and moved 13 of its gate
buffers onto a clone: their registers took the clock 0.76 ns earlier, and the carrier
stage decode into the tap bank, which had met setup through the tap bank's late clock, lost
it. The full route itself was not the cause. The clone now judges only the registers on
port paths (found by walking the netlist from the data inputs and back from the outputs: 85
of ``core_clk``, as sign-off counts, and 90 of ``ahb_hclk``) against their own mean,
since that is what sign-off's port-skew item measures (commit 60fd847). On ``5_route`` it
then clones one driver, the save clock's, for its five far leaf buffers.

Two ways of keeping the unchanged nets' wires were tried with these edits and stopped:

- the route in the edit session, as the kit-update ECO routes: the database holds the
  route stage's guides for all 573,815 segments, and the router routed every net again
  over its wire. Its passes ended at 49,707, 27,943, 24,965, 19,026 and 16,534
  violations (the route stage's fifth at 694). Stopped after 35 minutes.
- the same with the guides dropped on every net that keeps its wire (commit 40ad1e6):
  the router then routed only the 2,289 unrouted nets, but stood at 38,112 violations at
  80% of its first pass, since it cannot move kept wires that the new and resized cells now
  overlap. Stopped.

Each start also met DRT-1231 on ``u_carrier.table_direct[4]$_DFF_PN0_/RESET_B`` first, and
its second attempt, with that cell's six nets unrouted, passed it. The route session of the
fourth version therefore routes every net again after a full global route, as in g2e, and
now repairs antennas on that global route first, as the global route stage does
(``repair_antennas -iterations 5 -ratio_margin 30``).

Run g2g is ``make repair`` at commit 27096ce on g2d's routed database:

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - Start (own extraction; setup with scan and test free)
     - setup -0.460 ns (scan enables), hold +0.008 ff, +0.118 ss, +0.009 tt
     - setup -0.801 ns (scan enables), hold -0.013 ff, +0.048 ss, +0.004 tt
   * - Clock edits
     - one clone for the save clock's 5 far buffers; a ``clkbuf_8`` for 6 configuration registers
     - none
   * - ``repair_design``
     - 444 slew, 17 capacitance misses; 393 resized, 65 buffers in 189 nets
     - 199 slew, 70 capacitance misses; 153 resized, 456 buffers in 201 nets
   * - Setup repair, functional mode, 0.4 ns margin (repair's estimate)
     - +0.012 to +0.405 ns; 30 resized, 7 pin swaps, 1 clone
     - -0.184 to +0.331 ns; 77 resized, 27 pin swaps, 3 clones
   * - Hold repair at ss, tt and ff
     - 48 endpoints, 47 buffers
     - 20 endpoints, 20 buffers
   * - Legalization
     - 90,899 cells locked, 1,758.8 um moved in all, at most 101.8 um
     - 98,330 cells locked
   * - Nets changed
     - 1,177
     - 690
   * - Antenna repair on the global route
     - 6,910 diodes in five iterations
     - 3,548 diodes in five iterations
   * - Detailed route
     - 64,832, 39,194, 37,776, 6,381, 834, 75, 27, 18, 18, 0 violations
     - 63,216, 39,703, 37,857, 6,773, 1,071, 193, 15, 12, 12, 0 violations
   * - Antenna rounds after it
     - 80 nets (185 diodes), 6 (21), 1 (2); each route ended at 0
     - 57 nets (158 diodes), 4 (12), 0; each route ended at 0

The stage's report then extracted ``5_repair`` and timed it (``reports/repair_func_summary.txt``
for the functional mode, ``repair_summary.txt`` with scan and test free):

.. code-block:: text

   repair_func: setup_wns_slow_ns -0.490
   repair_func: setup_tns_slow_ns -2.708
   repair_func: hold_wns_fast_ns -0.047
   repair_func: hold_wns_slow_ns -0.051
   repair_func: hold_wns_typical_ns -0.044
   repair_func: cell_area_um2 681482
   repair_func: hold_buffer_share_pct 1.05
   repair: hold_wns_slow_ns -0.239        (shift paths, scan free)

The worst setup paths run from ``u_equalizer.step_half[2]`` into lane 0's sums (-0.490 ns,
45 cells) and from ``u_carrier.stage[1]`` into the tap bank (-0.341 ns). The electrical report
at ss lists 1,031 pins over a limit; 792 of them are antenna diode pins, the worst a net of
``_108550_/A`` with a dozen diodes at 3.30 ns against 1.5 ns.

So the fourth version routes and converges (each full detailed route about 35 minutes, 0
violations), but it does not close: each round repairs on estimated wires for the changed
nets and the re-route moves every net, so round 1's estimated +0.405 ns came back at about
-0.18 ns, and round 2's +0.331 ns at -0.490 ns, while the routed database it started from
met setup and hold at sign-off (+0.010 and +0.008 ns, the probe above). The antenna repair
on each new global route added 6,910 and 3,548 diodes on top of the route stage's, after
the last slew repair, and the diode pins are most of the slew misses, as they were on the
routed database. Two causes stand out for the next change, neither tried:

- slew is repaired before the antenna repair that loads the long nets with diodes, in the
  global route stage and in each repair round; a ``repair_design`` after the diodes (and
  fewer diodes, from a smaller ratio margin than 30) would meet it where it arises;
- the repair stage spends what the route stage already had: on ``5_route`` sign-off's probe
  passed slack, hold and antennas, and only electrical (diodes) and two marginal clock items
  failed, which the global route and clock tree stages can mend before the detailed route.

Full sign-off of run g2g
------------------------

``make finish`` on g2g's ``5_repair`` wrote ``6_final`` (fill, GDS, extraction), and
``signoff run signoff/qdm_slice.toml -j 7`` judged it in full in 34 minutes (without
``--record``, so ``runs/signoff.csv`` still holds run f3):

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row qdm_slice:antenna: remove the row
   OPEN  electrical   9 of 19 items passed
           fail slew/func/ss_100C_1v60: 867 pins over; worst ANTENNA_2691/DIODE 3.296 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 109 pins over; worst place14681/X 405.3 fF (at most 198.7),
                place15037/X 501.5 fF (at most 330.5)
           fail capacitance/func/tt_025C_1v80: 88 pins over; worst u_state_store.g_macro[1].u_sram.u_macro/dout1[14]
                168.7 fF (at most 27.56)
   OPEN  slack        40 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.4899 ns, u_equalizer.step_half[2]$_DFF_PN0_/Q to
                u_equalizer.g_lane[0].sum_q[20]$_DFF_PN0_/D; 14 of 12024 endpoints miss, by 2.708 ns in all
           fail removal/func/ss_100C_1v60: -0.050956 ns, u_core_reset_sync.release_n$_DFF_PN0_/Q to
                u_warm_start.mse_hold[13]$_DFF_PN0_/RESET_B
           fail hold/func/tt_025C_1v80: -0.043565 ns, taps_flat[133]$_DFF_PN0_/Q to taps_flat[190]$_DFF_PN0_/SCD
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/ss_100C_1v60/core_clk: 0.52036 ns (at most 0.5),
                u_state_store.g_macro[0].u_sram.din0[1]$_DFF_PN0_/CLK at 5.57, mean 5.05; 1 of 85 port registers over
   FAIL  record       12 of 16 items passed
           fail cell_area_um2: 6.8148e+05, recorded as 6.2438e+05
           fail excepted_endpoints: 12490, recorded as 12024
           fail setup_slack_ns: -0.4899, recorded as 0.099231
           fail wire_length_um: 4.447e+06, recorded as 4.1212e+06
   SIGNOFF FAIL qdm_slice (not signed off): 25 passed; failed: antenna, record; open: slack, clocks, electrical

DRC (3 of 3), LVS (10 of 10), IR drop (0.42%), power (123.4 mW), routing, equivalence, gate
simulation, crossings, placement, macros and every function check passed. Clock-pin slew
now passes at every corner (128.6 ps at tt at worst), and port skew misses by 20 ps on one
register of SRAM 0's write data. The antenna row of ``signoff/pending`` no longer fails and
is removed; the other rows now give these figures. The record check fails because the
figures moved from run f3's; the exceptions now cover 12,490 endpoints against f3's
12,024, which was not looked into.

Trial g2h: slew repair after the diodes at the global route stage
----------------------------------------------------------------

The global route stage repairs slew before its antenna repair, which then puts 7,245,
3,653, 1,780, 1,101 and 653 diodes on the long nets. In run g2 its own report already
listed 2,290 pins over the slew limit at global route, 2,065 of them diode pins (2.55 ns at
worst), and the routed database kept them (2,382 pins at sign-off's ss). Trial g2h runs
``grt.tcl`` from g2's ``4_cts`` with ``repair_design -slew_margin 20 -cap_margin 15``
added to the incremental block after the diodes, ahead of the hold repair there (a worktree
of commit 70f1937 with that change, in a build folder of its own):

.. list-table::
   :header-rows: 1

   * - Global route report (functional mode)
     - Run g2
     - Trial g2h
   * - Slew and capacitance misses
     - 2,290 pins (2,065 diode pins)
     - 0
   * - ``repair_design`` after the diodes
     - not run
     - 274 slew and 7 capacitance misses; 261 resized, 81 buffers in 86 nets
   * - Setup, ss
     - -0.015 ns
     - -0.172 ns (``g_lane[1].operand_b_q[2]`` to ``product_qq[17]``)
   * - Hold, ff and ss
     - +0.031, +0.255 ns
     - +0.031, +0.257 ns
   * - Cell area
     - 647,775 um2
     - 650,712 um2
   * - Overflow
     - 0
     - 0

The electrical misses are met where they arise, for 0.157 ns of setup on global route
parasitics (the route stage's extraction came out 0.025 ns better than global route in
run g2). The route stage (``route.tcl`` unchanged) then routed it in 64 minutes: passes
61,258, 40,256, 37,477, 6,497, 850, 216, 64, 27 and 0 violations, then three antenna rounds
(128 nets and 429 diodes, 13 and 57, 1) whose routes each ended at 0. Sign-off's probe of
that routed database (the configuration with ``odb`` pointed at it, ``--only
design,corners,parasitics,slack,clocks,electrical,antenna,routing``), before any repair
stage:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net19386 on met2 at ss_write_data[39]$_DFF_PN0_/D
                (ratio 2540.49, at most 400.00)
   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 49 pins over; worst ss_write_data[47]$_DFF_PN0_/D 1.611 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst _102974_/Y 124.6 fF (at most 115.4)
   FAIL  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.034239 ns, u_equalizer.step_half[2]$_DFF_PN0_/Q to
                u_equalizer.g_lane[1].tree_term_q[25]$_DFF_PN0_/D; 1 of 12024 endpoints miss
   PASS  routing      6 of 6 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/core_clk: 0.53769 ns (at most 0.5), ss_write_data[25]$_DFF_PN0_/CLK
                at 5.461, mean 4.923; 3 of 85 port registers over
           fail slew/func/tt_025C_1v80: 158.29 ps (at most 150), cfg_tkp[4]$_DFFE_PN0P_/CLK; 6 of 5772 pins over

.. list-table::
   :header-rows: 1

   * - Probe of the routed database
     - Run g2
     - Trial g2h
   * - Setup, worst of both modes and corners
     - +0.010 ns
     - -0.034 ns on 1 endpoint
   * - Hold
     - +0.008 ns
     - met
   * - Slew and capacitance misses at ss
     - 2,382 and 124
     - 49 and 3
   * - Antenna nets
     - 0
     - 1
   * - Clock pins over 150 ps at tt; port skew
     - 6, 0.523 ns
     - 6, 0.538 ns

So the slew repair after the diodes takes the electrical misses from 2,506 pins to 52 on
the routed database, for 0.044 ns of setup. What remains before sign-off is small: one
setup endpoint by 34 ps, 52 electrical pins, one antenna net, and the two clock items that
g2g's repair stage met or nearly met (its clone of the save clock's far driver and the
``clkbuf_8`` for six configuration registers took clock slew to 128.6 ps and port skew to
0.520 ns). The repair stage as it stands would give back more than that (run g2g). The
kit-update ECO (run u5) shows the other way: with 281 cells added and 37 moved, the router
took its 499 changed nets from 12,336 violations to 0 in ten passes with every other wire
kept. A repair stage of that size on g2h's routed database (the two clock edits, sizing of
the 52 electrical pins and the one setup path, one antenna net) was not run.



What was not run
----------------

The own checks on g2g's final database passed: ``make hold-share`` (673 hold buffers, 1.11%
of the cell area against 8%), ``make banned-cells`` (none of the 27 banned cell types),
``make scan-shift`` (every chain of 809 to 810 and 106 flops shifts on the final netlist) and
``make own-faults`` (each fails on its planted fault). ``make xcheck``, ``make loops`` and
``make check-floorplan`` were not run on this build, a sign-off from a clean checkout was not
run, and ``--record`` was not given. The figures above
are the flow's reports, the router's logs, the probe's and the g2g sign-off's.
