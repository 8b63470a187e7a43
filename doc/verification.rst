Garmisch-QDM slice verification
===============================

The slice is tested at its ports by one self-checking testbench, ``qdm_slice_tb``.
It drives the resampler port with samples from a channel generator (raised-cosine
pulses with carrier, sampling and echo offsets and noise) and the AHB-Lite slave with
its own master. It compares the decisions on the FEC port and the correction words on
the resampler port bit-exactly with the reference model, except around the few steps
that flood the FIFO or flush symbols in flight on purpose. Registers are read
back over the bus and compared with the model's view. The testbench never reaches
inside the design.

You run the testbench through the sign-off command, which builds it with Verilator and
runs it once for each ``+test=`` entry of the bench in ``design.json``. ``make bench``
runs the testbench alone, and ``make functional`` adds the coverage and mutant checks.
To repeat one run, give the bench binary its plusargs, for example
``+test=meet +period_ns=12.5``.

A run can name several tests, separated by commas, and each test then starts from a
power-up with both resets and a fresh model. Sign-off allows 12 runs, so the three tests
of the second review share a run with the earlier test nearest to them
(``test=retune,retune_same``, ``test=fabric_reset,fabric_first`` and
``test=hold,retune_window``). Each test can also be run alone.

A run passes when its last line is ``BENCH PASS``. Each run prints its steps as it goes,
and every failed check prints ``BENCH FAIL`` with the time and the figures involved. A
watchdog ends a run after 3 ms of simulated time for each test it names (8 ms for
``entries``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - What it drives
     - What it checks
   * - ``test=workload``
     - Blind acquisition on index 3, then 2,500 symbols of 256-QAM at 11 cycles per
       symbol
     - Decisions and corrections bit-exact, every register, lock after 2,500 symbols,
       and the sustained rate (``FIGURE cycles_per_symbol``)
   * - ``test=acquire``
     - Blind acquisition at 64-QAM (11.5 cycles per symbol) and at 256-QAM with carrier,
       sampling and echo offsets, a core reset between them. Then 256-QAM with the timing
       loop closed through a resampler model, 0.2 symbol late, followed by a step to 0.08
       symbol late
     - ``STATUS.LOCKED`` within 4,104 symbols of the retune, bit-exact outputs. With the
       loop closed, a mean sampling error below 0.03 symbol over the last 250 symbols of
       each case, and lock in the first case
   * - ``test=retune``
     - Save, blind start, restore with the lock check hit and missed, a retune to the
       current index with ``HOLD`` set, samples offered while a change is busy, channel
       changes with symbols in flight at each cycle of the symbol interval,
       ``VALID_CLEAR``, back-to-back ``RETUNE`` writes from the bus
     - ``STATUS`` fields, ``MSE.SAVED``, ``FALLBACK``, dropped samples, bit-exact
       decisions after each change, and ``SYMBOLS`` against the decisions seen on the FEC
       port once a flush has dropped symbols
   * - ``test=ahb``
     - Reset values, write and read-back of every register, read-only, size, alignment
       and address errors, IDLE, BUSY and unselected transfers, another slave's wait
       states, ``STATUS`` write-one-to-clear, accesses during and after each reset, and
       300 ``RETUNE`` writes with a read queued behind at 50 phases of the core clock
     - Responses, wait states, the two-cycle ERROR, ``ahb_hrdata`` at 0 outside the last
       cycle of a read, register values
   * - ``test=core_reset``
     - Core resets in mid-traffic, at each cycle of the symbol interval and of a read's
       data phase, after an odd number of transfers ending in a ``RETUNE`` write, and
       samples at edges 2 and 3 after the release
     - Outputs at 0 in reset, ERROR and OKAY windows after the release, no replayed
       transfer, bit-exact decisions afterwards
   * - ``test=fabric_reset``
     - Fabric resets during a ``RETUNE`` write, after an odd number of transfers, during
       a fallback and at each cycle of a write's data phase
     - First access within 13 fabric cycles, each write performed whole or not at all,
       core state kept
   * - ``test=overflow``
     - A steady stream, a two-sample step at the maximum rate, the Annex A rate, bursts
       of 3, 6 and 24 samples
     - Steps absorbed without ``OVERFLOW``, a sustained excess sets it and a W1C write
       clears it, bit-exact decisions
   * - ``test=hold``
     - ``HOLD`` while the next channel's samples flow, then saves and restores, including
       a save and a restore in one channel change
     - Lock kept under ``HOLD``, restored decisions bit-exact
   * - ``test=entries``
     - Lock and save of each of the 128 entries in pairs that differ in bit 0, restore
       of each entry, then ``VALID_CLEAR``
     - ``RESTORED``, ``CHECK`` and ``INDEX`` for every entry: an odd entry starts blind
       after its pair's even entry is saved, and the even entry restores after the odd
       one is saved. No restore after the clear
   * - ``test=stress``
     - Shifts of 0 and 31, the CMA radius at both ends, clipped 64-QAM, ``LOCK_THRESH``
       at 0, the timing integrator at both limits, restores of saturated state, a missed
       lock check at LMS shift 2
     - Bit-exact outputs and registers at every saturation
   * - ``test=test_mode``
     - ``test_mode`` high: samples at edges 1 and 2 after the release, resets shorter
       than a clock cycle at each cycle of the symbol interval and of a read
     - Samples accepted from edge 1, ERROR during the reset, first access after it,
       bit-exact decisions
   * - ``retune_same``
     - ``RETUNE`` to index 0 as the first access after a core reset, with entry 0 saved
       before it, and again after 60 untuned symbols. ``RETUNE`` to the tuned index after
       a lost lock, with ``HOLD`` set, and after a fallback. A ``STATUS`` read queued
       behind 100 channel changes at 50 phases of the core clock
     - A channel change with blind acquisition after the reset, no action after the lost
       lock or the fallback, bit-exact decisions throughout, ``BUSY`` and ``REFUSED`` at 0
   * - ``retune_window``
     - Channel changes 1 and 3 symbols before a locked window closes, and a blind start 1
       symbol before. Second changes 2, 1 and 0 symbols before a restore check closes.
       Restore checks forced to miss, with the closing symbol at 15 offsets against the
       next channel change
     - The new channel's first window is still open after 263 symbols and closes on the
       264th. An entry left before its check closes restores as saved before. The
       restored state of the next channel is intact whatever the old check did
   * - ``fabric_first``
     - 64 fabric resets of 0 to 6 edges at 7 skews with the fabric clock at 19.9 ns while
       1,200 symbols flow, each with a write or read as the first transfer at edge 1 and a
       read behind it. Four channel changes as the first transfer
     - OKAY within 13 fabric cycles, each write applied whole and once, each read
       correct, decisions bit-exact
   * - ``test=meet``
     - Requests that meet: a sample 6 to 15 cycles after six samples in six cycles; a
       ``STATUS`` read and a W1C write of ``OVERFLOW`` at 13 offsets against one dropped
       sample, at five phases of the core clock; 11 channel changes with symbols in
       flight
     - A sample is dropped, with ``OVERFLOW``, up to and including the cycle in which the
       next symbol starts and taken after it. At every offset the read shows the drop or
       the write leaves it, and each series changes once. ``SYMBOLS`` equals the
       decisions seen on the FEC port

Results
-------

The figures below come from one sign-off run of the design, bench, coverage and mutant
checks on the committed RTL, with the testbench as it stood before the runs of the
second review. Its report is
``build/tb_work/function/report.json``:

.. code-block:: sh

   signoff run signoff/qdm_slice.toml --only design,bench,coverage,mutants -j 4 --out build/tb_work/function

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``test=workload``
     - PASS, 11 cycles per symbol
     - 0.43
   * - ``test=acquire``
     - PASS, locked 2,059 symbols (64-QAM) and 2,058 symbols (256-QAM) after the
       retune; closed loop 0.013 symbol after 3,000 symbols and 0.021 symbol after the
       step
     - 1.61
   * - ``test=retune``
     - PASS
     - 0.52
   * - ``test=ahb``
     - PASS
     - 0.39
   * - ``test=core_reset``
     - PASS
     - 0.29
   * - ``test=fabric_reset``
     - PASS
     - 0.12
   * - ``test=overflow``
     - PASS
     - 0.12
   * - ``test=hold``
     - PASS
     - 0.50
   * - ``test=entries``
     - PASS
     - 7.01
   * - ``test=stress``
     - PASS
     - 0.62
   * - ``test=test_mode``
     - PASS
     - 0.25
   * - ``test=meet``
     - PASS, 8 symbols dropped in flight over 11 channel changes
     - 0.50

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Result
   * - Bench runs
     - at most 12
     - 12
   * - Bench time, all runs
     - 40 s
     - 12.34 s
   * - Lines
     - 90%
     - 100% (1,240 of 1,240)
   * - Branches
     - 90%
     - 99.85% (675 of 676)
   * - Mutants, all modules
     - 26 of 30
     - 29 of 30 (96.7%), 5 more proved equivalent, 2 set aside by rule
   * - Mutants, control logic
     - 14 of 20
     - 18 of 20 (90%)

The branch not reached is the idle arm of the read-data register in ``qdm_regs``. Its
clock gate opens only for a read or a reset acknowledge unless ``scan_en`` is high, and
the testbench holds ``scan_en`` low.

The runs of the second review were made with the design and bench checks alone, on the
same RTL (report ``build/tb_review/bench/report.json``). Coverage and mutants were not
run again.

.. code-block:: sh

   signoff run signoff/qdm_slice.toml --only lock,design,bench -j 4 --out build/tb_review/bench

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``test=retune,retune_same``
     - PASS
     - 1.75
   * - ``test=fabric_reset,fabric_first``
     - PASS, longest first data phase 13 fabric cycles
     - 0.52
   * - ``test=hold,retune_window``
     - FAIL at offset -13: the old check's fallback resets the restored ``tint``, taps
       and ``freq`` of index 31 (design review, case C5)
     - 2.35 (stopped after 20 errors)

The other nine runs passed as before, and all twelve took 20.1 s of simulation. The
verdict was SIGNOFF FAIL on the bench check alone. After the slicer drops a fallback
that meets the flush, the same command (report ``build/rtlfix_bench/report.json``) passed
all twelve runs, ``test=hold,retune_window`` included, with 11 cycles per symbol. On
that RTL, ``signoff run --only lock,design,bench,coverage,mutants`` (report
``build/rtlfix_function/report.json``) gave 100% of lines, 99.85% of branches, and mutants
caught at 96.7% of all and 90% of control.

Cases that meet
---------------

The interface specification (section Requests that meet) states that a W1C write clears
only the bits that were set before its cycle, and that an event in the same cycle stays
set. The bus gives no control of the core cycle of an access, so ``test=meet`` pairs two
accesses with their address phase at the same phase of the core clock, which the
crossing performs in the same core cycle. One is a read of ``STATUS`` and the other a
W1C write of ``OVERFLOW``, each against one sample dropped at a chosen offset. A read
shows the drops before its cycle, so at the offset where the drop and the access share a
cycle only the write can keep it. The series below are the outcomes at offsets -4 to 8,
at the five phases:

.. code-block:: text

   phase 0   read shows 1111111000000   write leaves 0000000111111
   phase 1   read shows 1111111100000   write leaves 0000000011111
   phase 2   read shows 1111111100000   write leaves 0000000011111
   phase 3   read shows 1111111000000   write leaves 0000000111111
   phase 4   read shows 1111111100000   write leaves 0000000011111

The FIFO case follows the specification (section Symbols and samples): the first two of
six samples start a symbol, the other four fill the FIFO, and the next symbol starts 11
cycles after the first. A sample that reaches the FIFO in that cycle meets a full FIFO,
because a sample is dropped while the FIFO is full and the symbol start does not make
room in the same cycle. It is dropped and sets ``OVERFLOW``, and one a cycle later is
taken. Only the relative offsets matter, so the capture register at the port does not
enter the expectation.

``SYMBOLS`` counts the symbols decided since core reset. A symbol dropped by a flush is
never decided and gives no decision on the FEC port, so the testbench expects
``SYMBOLS`` to equal the number of ``fec_valid`` pulses since the core reset. The model
counts a symbol when it starts and is not used for this register after a flush.

The resampler model moves the sampling instant earlier by ``rs_phase / 65536`` of a
sample interval, taken as unsigned, and ignores ``rs_rate``, which the resampler may but
need not use. A word that crosses the wrap between 65535 and 0 therefore moves the
instant by almost a whole sample, a one-sample slip. Such crossings occur only in the
first symbols after the retune, while the loop leaves 0.

Each of these checks was run once on a bad input, with the testbench and RTL copies kept
outside the repository. With a W1C write that clears a bit set in its own cycle, every
phase lost the drop at one offset. With a FIFO that counts a symbol start as room, the
sample 13 cycles after the first was taken. With ``SYMBOLS`` counting during the busy
window, the count read high after every channel change. With the resampler model moving
the instant later instead of earlier, the mean sampling error stayed between 0.27 and
0.44 symbol and the slice did not lock. Every one of these failed its run.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 more in control logic. Three
draws were run on the testbench as described here, the default one in the report above
and two more. The default draw on the earlier testbench, without ``test=meet`` and with
separate 64-QAM and 256-QAM acquisition runs, gave the same figures and left the same
three mutants (``--only mutants -j 4 --out build/tb_work/mutants``). The numbers of the
default draw below are those of the current sign-off (``signoff run signoff/qdm_slice.toml
--only mutants -j 4`` on the RTL of release 1.0, signoff 1.6d), which names the same three
mutants 35, 90 and 99. Earlier runs of the same draw numbered the last two 91 and 100.

.. code-block:: sh

   signoff run signoff/qdm_slice.toml --only mutants -j 4 --seed 1 --out build/tb_work/mutants_seed1
   signoff run signoff/qdm_slice.toml --only mutants -j 4 --seed 2 --out build/tb_work/mutants_seed2

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 35, 90, 99
   * - ``--seed 1``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 0, 12, 19
   * - ``--seed 2``
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 93, 97

Mutant 30 of the ``--seed 1`` draw inverts ``ws_index[0]`` where a save picks the
valid bit to set. It survived the earlier ``test=entries``, which saved the entries in
ascending order, so a valid bit set by the save of the other entry of its pair was never
seen. The pairwise order of the run now catches it, and it also fails on an RTL copy
with that fault in every entry, at entry 1. The other survivors change nothing at the
ports, for the reasons below, so no test can kill them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, No.
     - Mutant
     - Why the ports cannot show it
   * - default, 35
     - ``qdm_warm_start``: ``step <= 3'd4`` stuck at 1 in the condition of
       ``ws_load_valid``
     - A restoring channel change loads row 3 into the tap bank three more times, at
       edges 7 to 9. The capture registers beside the macros clock only while a read is
       pending, so they still hold row 3, and the loads write taps 24 to 31 with the
       values they already hold. No tap can change in between, because the flush drops
       every pending update and the first 8 symbols after it are frozen.
   * - default, 90
     - ``qdm_state_store``: ``ss_write_enable`` stuck at 1 in ``!ss_write_enable``, the
       port 0 select
     - Port 0 writes in every cycle. The staged address and data still load together,
       and only for a save, so an idle cycle writes the last saved word again to the
       address that holds it. Before the first save after a core reset the staged word
       is 0 at address 0, which belongs to entry 0, whose valid bit is clear until a save
       to it overwrites that word. A restore of the entry saved last reads its row 3
       while port 0 rewrites it, and the macro model returns the stored word, which is
       the same. The model prints its simultaneous-access warning then, which the
       testbench cannot see.
   * - default, 99
     - ``qdm_slicer``: ``car_valid`` inverted as the load condition of ``symbol_dd``
     - ``symbol_dd`` follows ``STATUS.DD`` in every cycle except the one in which the
       symbol reaches the slicer, so at the error selection three cycles later it holds
       the mode of the cycle before instead of the mode at arrival. The two differ only
       if the mode changes inside those three cycles. The mode changes two cycles after a
       lock window closes, which is after the closing symbol's own selection, and at the
       load of a channel change, when the flush has emptied the pipeline. The next symbol
       starts at least 11 cycles later, after the change.
   * - seed 1, 0
     - ``qdm_warm_start``: the constant of ``step <= 3'd4`` read as 6 in the update of
       ``ws_load_row``
     - The row number also steps at steps 5 and 6, after the last load. It is used only
       with ``ws_load_valid``, which is high only after steps 1 to 4, and each of those
       steps writes the row number at the same edge as the load flag. The stale row
       number is never used.
   * - seed 1, 12
     - ``qdm_clock_gate``: the clock inverted at the gate of tap 17 (``b[2]``)
     - Tap 17 takes its new value at the falling edge inside its write cycle instead of
       at the rising edge that ends it. The value is the same, the old tap plus a
       registered step, and the gate opens once in the cycle. Nothing samples tap 17 at
       the end of its write cycle: the write comes at most 15 cycles after the start of
       the symbol that carries it, and the next read, the product of the next symbol in
       its slot 6, at least 17 cycles after. The save reads the tap only during a channel
       change, when no update runs.
   * - seed 1, 19
     - ``qdm_regs``: ``core_reset_acked`` stuck at 0 in the enable of the held read word
     - The held read word is no longer cleared during the core-reset handshake and keeps
       the last word read. The fabric half takes it into ``ahb_hrdata`` only when a read
       completes, and every read that completes has loaded the word in its own core
       access, so the stale word never reaches the port.
   * - seed 2, 93
     - ``qdm_slicer``: ``stage_6`` stuck at 1 as the load condition of the Q part of the
       update error
     - The Q part of the update error is formed again in every cycle from the slicer
       error, the CMA product and the symbol's mode, which change only when the next
       symbol reaches the slicer. That is after the last update slot and the back-rotation
       have read the error, because the next symbol arrives at the slicer about 13 cycles
       after it starts, at the earliest 11 cycles after the previous one.
   * - seed 2, 97
     - ``qdm_regs``: ``xfer_ack`` has no reset
     - After an odd number of transfers the acknowledge stays high through a core reset
       instead of falling at once. It falls at the first core edge after the release,
       because the link is down until the core's reset flag clears. The flag clears two
       core cycles later, and the fabric half follows the acknowledge again only after
       it has seen the flag fall through two synchronizer flops, by which time the
       acknowledge has long been low. No completion or request is invented.

Mended defects
--------------

Two defects of the release 1.0 RTL are mended by ``eco/rtl_fix.patch``. A ``STEPS``
write whose access landed inside a tap update gave some taps the old shift, others the
new one and one group the old rounding constant with the new shift (specification,
section Tap update). A fabric release after a core reset answered the transfers at
fabric edges 1 to 5 with ERROR (interface specification, section Resets). The locked
testbench is that of release 1.0, so each defect has a bench of its own, run with Icarus
by ``scripts/fix_tests.sh``: ``make fix-tests`` on the patched copy, and
``make fix-tests-faults``, which requires both benches to fail on the frozen RTL by their
own comparisons.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 15 15

   * - Bench
     - Stimulus
     - Check
     - Frozen RTL
     - Patched RTL
   * - ``tb/qdm_step_write_tb.sv``
     - Twenty slices on one stimulus: 40 symbols of a 256-QAM channel after a blind
       retune with both shifts at 10, then single symbols about 40 cycles apart. On the
       fourth, ``STEPS`` becomes 0x0505 (blind) or 0x050A (decision-directed) with its
       access landing 10 to 17 core edges after the symbol's first sample, and at +4 and
       +24 in the two references
     - Every later decision, correction word and register read equals one reference
     - FAIL: blind +13 to +15 and decision-directed +11 to +16 equal neither
     - PASS: +10 equals the early reference, +11 to +17 the late one
   * - ``tb/qdm_reset_order_tb.sv``
     - Both resets low, then the core released and the fabric 0 to 80 fabric cycles
       after the core domain leaves reset, with a read and a write of ``LOCK_THRESH`` at
       edge 1 and reads at edges 2 to 6. A core reset alone and a fabric reset alone
     - From 6 cycles on, every transfer OKAY with the right data within 13 fabric
       cycles, and a legal response below that
     - FAIL: ERROR at edges 1 to 5 for every delay from 6 to 80 cycles
     - PASS: ERROR up to 3 cycles, OKAY from 4

On the patched RTL, ``signoff run signoff/qdm_slice_fix.toml --only
design,bench,coverage,mutants`` (report ``build/fix_rtl_work/function/report.json``)
passed every run of the locked testbench with 11 cycles per symbol. It reached 100% of
lines and 99.85% of branches (676 of 677), and caught 29 of 30 mutants (96.7%) and 18 of
20 in control logic (90%). The survivors of the default draw are the three of release
1.0, numbered 35, 91 and 100 on this RTL. The four-state reset check and the loop
latencies (restore 7, carrier loop 11 cycles) pass on the patched copy too
(``make fix-xcheck``, ``make fix-loops``).

State store clocks
------------------

From release 1.1 the SRAM ports are clocked only around an access (specification,
section State store clocks). The locked testbench and model are those of release 1.0, so
the gating has a bench of its own, ``tb/qdm_gating_tb.sv`` (``make gating-bench``, Icarus,
about 12 s). It drives ``qdm_slice`` from its ports and counts the rising edges at all
sixteen macro clock pins, comparing every edge with the rule computed from the sampled
``csb0`` and ``csb1``, core reset and ``scan_en``, and each channel change with its
windows (port 1 at edges 1 to 5 of a restore, port 0 at edges 4 to 8 of a save).

.. list-table::
   :header-rows: 1

   * - Case
     - Port 0 edges
     - Port 1 edges
   * - Power-up reset, then a retune
     - 120 (15 a macro, all in reset)
     - 120
   * - Save, leaving a locked channel for an entry never saved
     - 40 (32 selected, 8 closing)
     - 0
   * - Save and restore in one change
     - 40
     - 40
   * - Restore of a valid entry
     - 0
     - 40
   * - Back-to-back retunes
     - 40
     - 80
   * - Core reset after read edge 2 of a restore
     - 72 (9 a macro in reset)
     - 88
   * - Retune right after core reset
     - 0
     - 0
   * - Core reset after write edge 2 of a save
     - 88
     - 72
   * - Shift mode with a core reset, then a test-mode reset
     - 2,464 (308 a macro)
     - 2,464
   * - Core reset pulse of 4 ns
     - 16
     - 16

The bench fails on a copy of the patched RTL with one port's gate held open (macro 5,
port 1, first miss at core edge 17) and on one that drops the closing edge (24 misses,
one for each macro in each of three saves), which ``make gating-bench-faults`` plants and
requires. The locked testbench, coverage and mutants of sign-off run on the patched RTL
too (run w4): the mutant draw left the release 1.0 survivors 35, 90 and 99, and its one
mutant of the gating, a port 0 clock stuck at 0, was caught.

The same rule is proved at the pins of the eight macros for every input sequence of
``qdm_state_store`` (``make gating-proof``, SymbiYosys with ``abc pdr``, under 2 s). The
proof leaves the module's inputs free, asynchronous core reset and ``scan_en`` included,
and checks both ports of each macro through each high phase of the core clock: no pin is
high in the low phase or rises away from a core edge, a selected port gets its edge, the
closing edge follows the last selected one, reset and shift clock every pin, and no pin
is clocked otherwise. All 112 properties hold. The two cells are replaced by formal
models of their own (the clock gate as a latch and an AND, the macro as its pins). The
closing-edge property excuses a core reset pulse that starts after the selected edge and
ends before the next one, because without that exception the proof fails there (the
test-mode case in the specification, section State store clocks).
``make gating-proof-faults`` requires the proof to fail on both planted faults, on the
expected property only (``idle_edge`` of macro 5, port 1, and ``closing_edge`` of port 0
of all eight macros).

Not tested
----------

- The step-write bench compares the slices with each other, not with the model, so an
  update rounded wrongly in the same way in every slice would pass. It tries one pair of
  ``STEPS`` values a mode, and in decision-directed mode only the LMS field changes. It
  plans and checks the landing cycle through ``cfg_step_cma`` and ``cfg_step_lms``
  inside ``qdm_slice``, and it drives its own 256-QAM channel, since Icarus does not
  compile the locked channel package.
- The reset-order bench uses one phase between the two clocks, releases the core first
  in every case and accesses ``LOCK_THRESH`` and ``ID`` only. Below a delay of 10 fabric
  cycles it checks only that each response is legal. The fabric-first order and
  transfers in flight at a reset are left to the locked testbench.
- A core reset pulse shorter than a core period in test mode, after a selected edge of
  port 0, leaves that port without its closing edge. The proof shows the sequence at the
  state store's pins. The RTL patch was not changed for it, and no bench case drives it.
- The proof covers ``qdm_state_store`` with models of the clock gate and the macro. It
  has no latch timing, no X and no read data, and it does not check the stage and
  capture gates or the reset synchronizer in ``qdm_slice``.
- The gating bench takes cycle 0 of a channel change from the first selected edge and
  accepts it 3 to 5 core cycles after the first data-phase edge of the write, the fabric
  edge that takes the write data. The RTL places it at the 4th core edge after that edge,
  the 5th or 6th after the data phase starts, so a whole window moved by one cycle either
  way would pass. It reaches retunes from the bus only, so a retune in the first
  cycle after busy ends and a refused retune are not tested there (the proof covers every
  input sequence of the state store, but not the controller that makes them), and it uses a signal source
  of its own, since Icarus does not compile the locked channel package.

- ``STATUS.REFUSED`` and ``STATUS.BUSY`` cannot be set from the bus. The register
  crossing spaces accesses beyond the 7-cycle busy window, so no ``RETUNE`` write meets
  a busy change, and ``retune_same`` reads ``BUSY`` at 0 in a ``STATUS`` read queued
  behind 100 channel changes. A same-cycle W1C write against the ``REFUSED`` event is
  not tested.
- ``retune_window`` forces its missed restore checks with ``LOCK_THRESH`` at 0. Checks
  that hit with the closing symbol in flight at a channel change are not swept, because
  the model decides every symbol at once and cannot say whether the save sees the lock.
- The W1C case is tested for ``OVERFLOW`` only. ``FALLBACK`` is set at the close of a
  lock window after a restore, so each trial of a sweep like the one above would need a
  restore and a full window of 256 symbols, and none was run.
- The restore check passes only when the carrier phase of the returning channel is
  within about 2 degrees of the saved phase at 256-QAM. The bench returns each channel
  at its saved phase, or with a 0.6 rad jump to force the fallback, and tests nothing in
  between.
- The assertion in ``qdm_timing`` fires at time 0 under Verilator's random
  initialization, before the reset acts.
- Acquisition time depends on the generator seed. On the model, 256-QAM locked between
  1,543 and 7,431 symbols over 12 seeds. The bench uses one fixed seed and a bound of
  4,104 symbols (8 frozen symbols and 16 lock windows), so the bound does not hold for
  every seed.
- The resampler's use of ``rs_rate`` and its handling of the ``rs_phase`` wrap are not
  specified, so the closed timing loop is tested with a fixed sampling offset only, not
  with a sampling frequency offset, whose phase ramp would cross the wrap repeatedly.
- ``SYMBOLS`` is not run to its wrap at 2^32 decisions.
- The same-cycle cases rely on a read and a write at the same phase of the core clock
  being performed in the same core cycle, which holds in simulation, where the
  synchronizers have no metastability.
- The gate-level check of the sign-off function checks was not run on these runs,
  because the final netlist does not exist yet.
