Power ECO: state store clock gating
===================================

Release 1.0 hands over the kit-update ECO database of run u9 (``kit_eco.odb``) at
124.8 mW on the workload (estimate). Its sign-off breakdown gives the SRAMs 59.5 mW:
35.5 mW from the macro's typical view and 24.0 mW assumed (3 mW for each macro). The view
charges 13.81 pJ for every rising edge of ``clk0`` and ``clk1``, selected or not, and both
pins of all eight macros were clocked at every core edge, although the state store is
used only by a restore or a save and the workload makes neither. This record gives the
ECO that gates each macro port's clock by its own access (specification, section State
store clocks) on that database, under the updated kit.

RTL patch
---------

``eco/state_store_gating.patch`` changes ``qdm_state_store`` and the SRAM wrapper of the
frozen RTL. ``make power-rtl`` applies it to a copy under ``build/qdm_slice_power/source``
and writes the copy's own design description, with the locked testbench and model.
``rtl/`` is unchanged, so ``make signoff`` still rebuilds release 1.0.

- Each macro port gets a ``qdm_clock_gate``. Port 1's enable is the read select, the
  capture register (the edge after the last read) or core reset. Port 0's enable is the
  registered write select, a new register holding that select one edge later
  (``write_select_last_n``), or core reset. ``scan_en`` opens every gate.
- The wrapper takes one clock for each port.

``make power-synth`` synthesizes the copy with the flow's script, for sign-off's
equivalence and gate simulation. The result has the same structure that the ECO builds
by hand: one ``nand3`` for each port enable and a ``dfstp`` for the new register.

ECO method
----------

``eco/power_eco.tcl`` runs in two rounds, as the kit-update ECO does, on the steps of
``flow/lib/eco_round.tcl`` (8 threads, the updated layer RC and extraction rules, the
flow's and the kit update's banned cells kept out).

Round 1 reads ``kit_eco.odb`` with its sign-off extraction and makes the edits:

- The copy of the write select is a new register of the select register's own cell,
  placed on it and stitched into scan chain 2 right behind it, so that chain grows from
  810 to 811 flops. The round writes the new netlist's chain report.
- The copy drives the eight port 0 enables through a copy of the select's own buffer tree,
  16 buffers of the same cells at the same places.
- At 14 of the 16 macro clock pins a ``clkbuf_8`` drove the pin from beside it; each is
  removed and an ``sdlclkp_4`` takes its place on the same tree net. At the other two
  (``clk1`` of macros 1 and 5) a leaf buffer of the tree drove the pin with other sinks,
  so the gate goes on a net of its own beside the pin.
- Each port 0 enable is a ``nand3_2`` of the macro's ``csb0`` net, the copy and the local
  reset net. Each port 1 enable is a ``nand2b_2`` of the macro's ``csb1`` net and the
  capture gate's enable (capture register or reset). Both sit beside the gate.

Then, in both rounds: drivers that miss slew or capacitance are upsized one step,
``repair_design``, setup repair by sizing, hold repair at ss, tt and ff with scan free,
legalization of new and resized cells around the locked unchanged ones, the detailed
route of every net whose pins changed or moved with two antenna rounds, fill and supply
connection. Round 2 repairs round 1's database on its own extraction and writes
``power_eco.odb``, its DEF, netlist and GDS.

Runs w1 to w3
-------------

Run w1 was round 1 with the copy of the write select as a ``sdfstp_1`` driving the eight
enables straight across the die. The session times new nets on the Liberty's wire load,
so ``repair_design`` found nothing to mend on a net that spans about 4.4 mm. It was
stopped in detailed routing, and the copy of the select's buffer tree was added.

Run w2 was round 1 with that tree. It added 49 cells (16 gates, 16 enables, 16 tree
buffers and the register), removed the 14 buffers, resized one cell, moved none, and
routed 101 nets again; two antenna rounds left 2 nets over the ratio. Round 1's
extraction still showed one miss, at the copy itself:

.. code-block:: text

   u_state_store.write_select_last_n$_DFF_PN1_/Q    1.50    2.89   -1.39 (VIOLATED)
   u_state_store.write_select_last_n$_DFF_PN1_/Q    0.11    0.21   -0.10 (VIOLATED)

The copy drives the three top buffers of its tree and the next scan flop, 0.21 pF, which
the select register drives with a ``sdfstp_4``. The gating check of w2 at ss, on that
extraction, was met at every gate, worst +1.114 ns at ``g_macro[4].u_port1_gate``, where the
design review expected up to 0.4 ns lost against release 1.0. The script was changed so
that the copy takes the select register's own cell and miss drivers are upsized ahead of
``repair_design``.

Run w3 was round 1 with that change: the same 49 cells added, 14 removed, 1 resized and
101 nets routed again, and on its extraction setup +0.050 ns at ss, hold +0.045 ns at ff
and +0.058 ns at tt, and no slew, capacitance or fanout miss. Its round 2 stopped with
``STA-0341`` (incomplete command at end of file), because the script was edited while the
round ran. The edit moved the ECO steps into ``flow/lib/eco_round.tcl`` without changing
them, and run w4 repeated both rounds with it.

Run w4
------

Run w4 is ``make power-eco`` at commit 2587f3b, on ``kit_eco.odb`` of run u9 (md5
``ea4fad6e``), followed by ``make power-signoff``.

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Removed
     - Resized
     - Moved
     - Nets routed again
     - Antenna nets after the rounds
   * - 1, on u9's extraction
     - 49 (16 gates, 16 enables, 16 tree buffers, 1 register)
     - 14 clock buffers
     - 1
     - 0
     - 101
     - 3
   * - 2, on round 1's extraction
     - 7 hold buffers (ff at +0.041 ns, under the 0.05 ns margin)
     - 0
     - 1
     - 1
     - 17
     - 0

Sign-off counts 56 cells added, 14 removed, 2 resized, 1 moved and 268 nets rerouted
against ``kit_eco.odb``, the last figure including the neighbours that the router
touched. ``make power-route-compare`` (``scripts/compare_routes.py``) reads the two DEF
files that sign-off's frozen check wrote and compares every signal net's wires as a set
of segments and vias (written order ignored):

.. code-block:: text

   nets in start 76767, in final 76809
   kept 76540, removed 0, added 42, reconnected 79, rerouted with the same pins 148
   distance from a rerouted net's changed wires to the nearest wire of a removed, added or
   reconnected net (um): 0: 113, <=2: 5, <=5: 7, <=20: 3, >20 or none within 50: 20
   cells other than fill removed, resized or moved: 16; rerouted nets with a pin on one of them: 5
   compare_routes: 148 rerouted, 20 farther than 20 um from an ECO net

The ECO's own nets are the 42 added and 79 reconnected (121; the rounds routed 101 and
17 again, some in both; the 112 antenna diodes of the two rounds join nets that they
reconnect). Of the 148 nets routed again with their pins, 113 have changed wires that
touch an ECO net's wires and 15 lie within 20 um of one. Of the 20 farther away, 19 have
changed wires within 0.34 um of another rerouted net's changed wires, so they are the
router's second-order rip-ups; the last (``net16870``) changed 10 elements along 200 um
of one track, 28.9 um from both an ECO net and another rerouted net, and its cause was
not found. Four of the far nets were read element by element: their changes start where
the via from li1 moved to another access point of the same pin (``_034722_``, ``net1460``,
``_016959_``, ``taps_flat[683]``). 141,900 of the 141,915 standard cells of ``kit_eco.odb`` stand where they were
(99.99%, ``make power-check``).

The gating check on the final extraction at ss (``eco/gating_check.tcl``,
``build/qdm_slice_power/timing/gating_ss_100C_1v60.txt``):

.. code-block:: text

   u_state_store.g_macro[4].u_port1_gate.u_cell/GATE 1.116 3.355
   ...
   worst_enable_setup_slack_ns 1.116

Every port 1 enable has 1.12 to 2.82 ns of setup, every port 0 enable 1.82 to 5.50 ns,
and the worst hold into a macro at ss is +0.681 ns (macro 3). No buffer beside the macros
was needed for the enables. The worst paths of sign-off, functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - ss_100C_1v60
     - +0.053 ns, ``u_carrier.stage[1]`` to ``taps_flat[75]``
     - +0.148 ns, removal of ``u_warm_start.mse_hold[13]`` after ``u_core_reset_sync``
   * - tt_025C_1v80
     - +2.502 ns, input ``rs_q[3]`` to ``u_rs_port.port_q[3]``
     - +0.078 ns, ``taps_flat[56]`` to the scan input of ``taps_flat[310]``
   * - ff_n40C_1v95
     - +3.067 ns, input ``rs_q[3]`` to ``u_rs_port.port_q[3]``
     - +0.053 ns, ``taps_flat[661]`` to the scan input of ``taps_flat[520]``

In shift mode setup at ss fell from +3.110 to +2.583 ns and hold stayed at or above the
functional figures. The macro clock pins are clocked 0.097 ns later at ss on the mean
(5.126 to 5.223 ns), 0.035 ns at tt and 0.017 ns at ff (``make clock-insertion`` on each
database's own views); the registers' arrivals are unchanged to within 5 ps.

Power on the workload, from the sign-off of u9 and of w4 (both at tt, activity from the
same bench run without cell delays, the SRAM's typical view, so every figure that holds
the SRAMs is an estimate):

.. list-table::
   :header-rows: 1

   * - Part
     - u9 (``qdm_slice_eco``)
     - w4 (``qdm_slice_power``)
   * - SRAMs, from the macro's view
     - 35.49 mW (4.436 mW each)
     - 0.15 mW (0.019 mW each, leakage and pin power)
   * - SRAMs, assumed 3 mW each
     - 24.00 mW
     - 24.00 mW
   * - Clock network
     - 17.75 mW
     - 17.68 mW
   * - The rest
     - 47.55 mW
     - 47.56 mW
   * - Total
     - 124.79 mW
     - 89.39 mW (goal at most 95)

Sign-off of w4 in the working build (``build/qdm_slice_power/signoff``, signoff 1.6d):
every check passed except ``record``, which had no row for ``qdm_slice_power`` yet. A
second full run with ``--record`` (``build/qdm_slice_power/signoff_record``) wrote the 15
rows of ``runs/signoff.csv`` and ended ``SIGNOFF PASS qdm_slice_power: 30 passed; not
applicable: rebuilt, levels, faults, record``. A third, ``make power-signoff`` at commit
c95271f, compared the figures with those rows and gave ``SIGNOFF PASS qdm_slice_power: 31
passed; not applicable: rebuilt, levels, faults``, every own check passing, in 35 min. The
first run's lines:

.. code-block:: text

   PASS  power        4 of 4 items passed, 682 s
   PASS  antenna      1 of 1 items passed, 686 s
   PASS  slack        48 of 48 items passed, 756 s
   PASS  lvs          10 of 10 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2310 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL qdm_slice_power (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

DRC and LVS are clean, the router and antenna counts are 0, IR drop is 0.39% on ``VDD``
and 0.38% on ``VSS`` (estimate), clock-pin slew 133.5 ps and port skew 0.387 ns. The
mutant draw on the patched RTL left the same three survivors as release 1.0 (35, 90 and
99). One mutant of the new gating was drawn, macro 4's port 0 clock stuck at 0, and the
testbench caught it; two others, in a capture gate's enable and at a clock gate's test
pin, were set aside by the command's rule for idle RAM pins and scan. The own checks all
passed: ``power-check`` and its planted faults, hold buffers 1.13% of
cell area (655), no banned cell, every chain of the new netlist shifts (809, 809, 811,
809, 810, 809, 810 and 106 flops), restore 7 and carrier loop 11 cycles on the patched
RTL, and the gating bench with both planted faults failing.

.. image:: placement_power.png
   :alt: Placement of run w4: SRAM interface cells in red against the macros, clock gates in green, among them the sixteen port gates beside the macros' clock pins

The picture is ``scripts/placement_picture.sh build/qdm_slice_power/power_eco.odb``.

Not run or not checked
----------------------

- The figures above are the working build's. The release run r2 (``runs/release.rst``)
  built another power ECO database, because the round 1 script took the macros in an
  order set by memory addresses, and its sign-off failed on the record's excepted-endpoint
  count. The script now takes them in order of name (commit c32b97b); the changed ECO has
  not been signed off, so w4's figures are those of the earlier script.
- The ECO session times the nets it changes on the Liberty's wire load, so its own
  estimates after placement (setup -0.977 ns at ss in w4's round 1) say nothing; the
  rounds are judged on their extraction.
- The gating bench infers cycle 0 of a channel change from the first selected edge
  within 3 to 5 core cycles of the fabric edge that takes the write data; it drives the
  bus only, so a retune
  exactly at the end of busy and a refused retune are not reached; its signal source is
  its own, since Icarus does not compile the locked channel package.
- Of the 148 nets that the router took up with their pins unchanged, one (``net16870``)
  lies 28.9 um from any other changed wire; why the router moved it was not found. The
  comparison reads wire geometry only, not the nets' timing or antenna effect (sign-off
  judges those on the whole database).

Set aside
---------

The ECO of commit c32b97b was not finished. The RTL fix (``runs/rtl_fix.rst``, run x1)
changed the database handed over, so the power ECO must be made again on run x1's
database, with the gating patch applied on top of the RTL fix. Its layout scripts
(``eco/power.mk``, ``eco/power_eco.tcl``) stay in the tree outside the build and CI, and
run at commit 25d436a on run u9's database. The gating bench and proof still run in CI,
on a copy of the RTL with both patches.
