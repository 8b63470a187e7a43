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
(69,522 cells against 69,607), which the ECO does not follow.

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
