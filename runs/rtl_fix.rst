RTL fix ECO: step registers and the core-reset synchronizer
===========================================================

Release 1.0 hands over the kit-update ECO database of run u9 (``kit_eco.odb``). Two
defects were found in its RTL after the release. This record gives their causes, the
tests that show them, the RTL patch that mends them, and the ECO that puts the patch
into u9's database under the updated kit, with its sign-off.

STEPS write during a tap update
-------------------------------

The specification (section Tap update) computes one update with one step shift ``s``,
in the rounding constant and in the shift alike, read from ``STEPS`` during the symbol.
``qdm_equalizer`` registered ``step_shift`` and ``step_half`` from ``cfg_step_cma`` or
``cfg_step_lms`` at every core edge. Each lane adds ``step_half`` at its product stage
(cycle j + 2 for slot j) and applies ``step_shift`` a cycle later, and the update
operations take slots 6 to 11, so the two registers were read in cycles 8 to 14 of a
symbol. A write whose core access landed 11 to 16 edges after the symbol's first sample
split that update. In the failing case (blind, 0x0A0A, then 0x0505 landing at +14),
taps 12 to 15 used ``(p + 512) >>> 5``, the constant of shift 10 with shift 5.

The patch loads both registers only on ``phase[7]``. The error of the previous symbol,
and with it ``slc_err_dd``, is ready from cycle 6 at the full rate, and the last update
reads the registers in cycle 14, before the next symbol's cycle 7 (cycle 18 at the
earliest). Slot 7 is also the first edge at which release 1.0 took ``STEPS`` into an
update, so a write outside the update span acts as before. Every other configuration
input was read for this rule: ``cfg_hold``, ``cfg_kp`` and ``cfg_ki``, ``cfg_tkp`` and
``cfg_tki``, ``cfg_cma_radius`` and ``cfg_lock_thresh`` are each taken into one register
in one cycle of a symbol, and ``cfg_qam256`` may change only without samples. None
needed a change.

ERROR after a fabric release that follows a core reset
------------------------------------------------------

``qdm_regs`` holds ``core_reset_flag`` from the core's reset until it sees the fabric's
synchronized copy of it come back (``core_reset_acked``). That copy,
``u_core_reset_sync`` in ``qdm_ahb_slave``, was cleared by ``ahb_hresetn``, so while the
fabric domain was in reset the flag could not clear, however long the core had run. Two
fabric edges after the fabric release, ``core_reset_seen`` rose and forced ERROR until
the handshake ended: transfers at edges 1 to 5 got ERROR for every delay from 0 to 80
fabric cycles between the two releases.

The patch ties that synchronizer's reset high, so it follows the flag through a fabric
reset. The mirror path (the core's synchronizer of ``fabric_reset_flag``, cleared by the
core reset) was simulated with the fabric released first and the core 40 fabric cycles
later, and behaves the same on both RTLs, so it was left. After the patch the outcome
depends only on the time since the core domain left reset, in either order of release:
an address phase less than 3.875 fabric cycles after it gets ERROR, and a later one is
performed. The interface specification and the integration notes now give that one
rule.

Tests
-----

The locked testbench of release 1.0 stays as it was, so each defect has a bench of its
own (``tb/qdm_step_write_tb.sv``, ``tb/qdm_reset_order_tb.sv``), run by
``scripts/fix_tests.sh`` with Icarus. ``make fix-tests`` runs them on the patched copy and
``make fix-tests-faults`` on the frozen RTL, where both must fail by their own
comparisons. The verification plan (section Mended defects) gives what they drive.

.. code-block:: text

   frozen RTL
   fix_tests: step_write: FAIL: blind, STEPS 0x0505 landing at +14 equals neither reference
   fix_tests: step_write: FAIL, 9 errors
   fix_tests: reset_order: FAIL: delay 6, read at edge 1: ERROR after 4 fabric cycles
   fix_tests: reset_order: FAIL, 525 errors
   patched RTL
   fix_tests: step_write: PASS, 16 copies compared
   fix_tests: reset_order: PASS

RTL patch
---------

``eco/rtl_fix.patch`` changes ``qdm_equalizer`` and ``qdm_ahb_slave``. ``make fix-rtl``
applies it to a copy under ``build/qdm_slice_fix/source`` with its own design
description, and ``rtl/`` is unchanged, so release 1.0 still rebuilds. The gating patch
of release 1.1 applies on top of it without offset (``make gating-bench`` and
``make gating-proof`` take both patches).

``make fix-synth`` synthesizes the copy with the flow's script. Against the frozen
netlist it has the same 5,772 flops. 33 change: the 31 step registers keep their
``dfrtp_1`` and become ``$_DFFE_PN0P_`` (load enable), and the two flops of the
synchronizer become ``dfxtp_1`` without reset. ABC maps the rest slightly differently
(69,514 cells against 69,599 in sign-off's count), which the ECO does not follow.

ECO method
----------

``eco/fix_eco.tcl`` runs in two rounds on the steps of ``flow/lib/eco_round.tcl``, as the
kit-update ECO does (8 threads, the updated layer RC and extraction rules, the flow's and
the kit update's banned cells kept out). Round 1 reads ``kit_eco.odb`` with its sign-off
extraction and makes the edits:

- 30 ``mux2_1`` cells, one ahead of the D pin of each step register, select the old D
  net on ``phase[7]`` (the Q net of ``u_equalizer.g_lane[0].term_update[7]``) and the
  register's own Q otherwise. ``step_half[25]`` is a constant 0 and keeps its tie. The 31
  registers take their synthesized names.
- The two scan flops of the synchronizer, ``sdfrtp_1``, are replaced in place by
  ``sdfxtp_1`` on the same nets, without ``RESET_B``, under their synthesized names.
- The round writes the chain report of the new netlist with the new names.

Before the layout run, the edits alone were made on the main flow's clock-tree database
and its netlist was compared by sign-off with the synthesized patched RTL
(``--only equiv,rtl``). ``equiv`` passed its 6 items, and ``rtl`` passed with 647 of
17,955 compare points resting on 20,000 random cycles instead of a proof.

Then, in both rounds: drivers that miss slew or capacitance are upsized, ``repair_design``,
setup repair by sizing, hold repair at ss, tt and ff with scan free, legalization of new
and resized cells around the locked unchanged ones, the detailed route of every net whose
pins changed or moved, fill and supply connection. Round 2 repairs round 1's database on
its own extraction and writes ``fix_eco.odb``, its DEF, netlist and GDS.

Run x1
------

Run x1 was made in the working build from an empty ``build/``: ``make finish`` and ``make
eco`` started at commit bf5a6d4, and ``make -j 3 signoff SIGNOFF_FLAGS="--record -j 8"``
followed at commit 6094548 (no flow or ECO input changed in between). The main flow gave ``6_final.odb`` and ``.v`` equal
to run g3's (md5 88f5087a, e4346250), and the kit-update ECO gave ``kit_eco_1.odb``,
``kit_eco.odb`` and ``kit_eco.v`` equal to run u9's (3b982661, ea4fad6e, 4a1ab31f), so
the fix ECO started from the database of release 1.0.

Round 1 made the edits and counted 63 cells added and 33 removed, of which 31 are the
step registers under their new names, with 3 resized, 1 moved and 135 nets routed again.
The session timed the new select net on the Liberty's wire load, so only one driver was
upsized. On round 1's extraction that net, from the ``phase[7]`` register to 30
multiplexers and its 3 old loads over about 1 mm, missed slew at 35 pins at ss and tt and
capacitance at its driver, and setup at ss fell to -0.020 ns on one endpoint. Round 2 put
a ``buf_12`` on the net at its driver and a ``buf_4`` on another slow net (2 cells added,
7 resized, 1 moved, 22 nets routed again). ``make fix-eco`` then gives, against run u9's
sign-off extraction (``build/qdm_slice_fix/timing.txt``):

.. code-block:: text

   mode   corner         figure                       u9         x1     change
   func   ss_100C_1v60   setup_wns_ns                  0.030      0.057   +0.027
   func   ss_100C_1v60   hold_wns_ns                   0.145      0.144   -0.001
   func   tt_025C_1v80   hold_wns_ns                   0.073      0.073   +0.000
   func   ff_n40C_1v95   hold_wns_ns                   0.054      0.053   -0.001
   shift  ss_100C_1v60   hold_wns_ns                   0.313      0.313   +0.000
   (no slew, capacitance or fanout miss in either mode at any corner)

Sign-off of run x1 (``build/qdm_slice_fix/signoff/report.json``, signoff 1.6d, with
``--record``, which renewed the ``qdm_slice_fix`` rows of ``runs/signoff.csv``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 527 s
   PASS  equiv        6 of 6 items passed, 825 s
   PASS  rtl          7 of 7 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 2545 s
   SIGNOFF PASS qdm_slice_fix: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run u9
     - Run x1
   * - Setup at ss
     - +0.030 ns
     - +0.057 ns
   * - Hold at ss, tt and ff
     - +0.145, +0.073, +0.054 ns
     - +0.144, +0.073, +0.053 ns
   * - Port skew at ss, clock-pin slew at tt
     - 0.382 ns, 133.5 ps
     - 0.383 ns, 133.5 ps
   * - Total power (estimate)
     - 124.8 mW
     - 124.8 mW
   * - IR drop (estimate)
     - 0.43%
     - 0.43%
   * - Cells added, removed, resized, moved; nets routed again (sign-off's count against u9)
     -
     - 65, 33, 9, 2; 231
   * - u9's standard cells in place (``make fix-check``)
     -
     - 141,880 of 141,915 (99.98%)
   * - Hold buffers (``make fix-hold-share``)
     - 648, 1.12%
     - 648, 1.12%

Sign-off counts 231 nets routed again against the 157 that the two rounds routed, the
rest being neighbours that the router moved; they were not compared net by net. Every
own check of the fix ECO passed: ``fix-check``, ``fix-check-faults``, ``fix-hold-share``,
``fix-banned-cells``, ``fix-scan-shift``, ``fix-loops``, ``fix-xcheck``, ``fix-tests``,
``fix-tests-faults`` and ``own-faults``. The views of the database
(``make views-fix``) give the same slack at every corner, its clock insertion equals run
u9's within 1 ps, and its pin orders equal run g3's (``make pin-orders`` rewrote only the
run name and checksum in their headers).

Not run or not checked
----------------------

- No release run was made of run x1. Its figures are the working build's.
- The ECO session times the nets it changes on the Liberty's wire load, so its own
  estimate after placement (setup -0.982 ns at ss in round 1) says nothing; round 1's
  extraction showed the select net's real slew, and round 2 mended it.
- Before the layout run, a trial of round 1 on the main flow's routed database before its
  repair stage (``5_route.odb``, with that database's extraction) ran through its edits,
  repair, legalization and route, and was stopped by its time-out of one hour in its
  antenna rounds. It was a check of the script, not a layout, and is not kept.
