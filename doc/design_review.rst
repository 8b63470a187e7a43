Design review
=============

The plan of the slice was reviewed before design work by reading it against the
requirements, the SRAM macro's LEF, Liberty and Verilog model, the cell Liberty and the
sign-off tool's documentation. A second review of the plan added cases C1 to C6, and cases C4 to C6 were written as
testbench runs from the specification. Each
row gives the failing case as found, its severity, the fix that the specification now
carries (or the reason for none), and the test or run that covers it. The status of
each test is in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``NUM_CMAC`` at 8 the symbol interval would drop to 8 cycles, so the
       11-stage carrier chain would derotate symbol n + 1 with a phase holding only
       symbol n - 1's error.
     - Serious
     - The input sets the symbol interval (symbols start at least 11 cycles apart),
       every loop is defined per symbol, and ``NUM_CMAC`` only shortens the array's
       compute time.
     - Bench run ``test=workload`` at 11 cycles per symbol, bit-exact against the model
       with a one-symbol carrier loop delay, at the final ``NUM_CMAC``.
   * - 2
     - A locked channel retuned to itself made port 0 write and port 1 read the same
       SRAM word on one edge, which the macro leaves undefined.
     - Serious
     - A retune to the index already tuned makes no SRAM access and keeps state and
       lock. Restores read at edges 1 to 4, saves write at edges 4 to 7, and the two
       indexes of a channel change always differ.
     - Bench run ``test=retune`` (retune to the current index while locked, decisions
       continue), an assertion in ``qdm_warm_start`` on equal addresses, and no bench
       log with the macro model's simultaneous-access warning.
   * - 3
     - The forward-tap DD-LMS update needs the error rotated back by the symbol's
       phase, a 65th complex multiply on the shared array.
     - Minor
     - The carrier unit rotates the error on the derotator's multipliers, outside the
       array.
     - Bit-exact comparison in decision-directed mode with a carrier offset
       (``test=workload``, ``test=blind256``).
   * - 4
     - The restore budget counted from the core register and hid the crossing from
       the AHB data phase, which puts cycle 0 at the 5th or 6th core edge.
     - Minor
     - The interface specification fixes the synchronizer depth and gives both times:
       7 cycles from the core register, which a write from the bus reaches at the 5th
       or 6th core edge after its AHB data phase starts.
     - ``scripts/measure_loops.sh`` prints the figure from the core register and fails
       above 12 cycles. An assertion in ``qdm_warm_start`` fails any run that exceeds 12.
   * - 5
     - After a completed write (req = ack = 1), a core reset alone cleared the core's
       copy of the request, so the held write was performed again. A fabric reset
       alone after an odd number of transfers made the core perform a transfer built
       from reset values.
     - Serious
     - Both halves of the crossing, and the fabric's core-in-reset flag, follow either
       reset. A pending transfer is dropped and answered with ERROR.
     - Bench runs ``test=core_reset`` and ``test=fabric_reset``, each in mid-traffic,
       with no replayed or invented register write.
   * - 6
     - A two-flop release of ``ahb_hresetn`` kept the slave in reset one cycle too
       long, so a write in the first cycle after release completed with OKAY and was
       dropped.
     - Serious
     - The fabric domain uses ``ahb_hresetn`` as AHB-Lite defines it, released
       synchronously by the system and timed within the input budget. Only its copy
       into the core domain is synchronized.
     - Bench run ``test=ahb``: a write and a read in the first cycle after each reset
       ends, read back and compared.
   * - 7
     - After the kit update, hold repair would have to swap ``dlygate4sd3_1`` for a
       wider surviving cell, raising hold-buffer area from about 7% to 9% and moving
       more than 5% of the cells.
     - Serious
     - The announced banned cells are on the don't-use list from the first synthesis,
       so hold repair uses surviving cells. The ECO only repairs what the added
       capacitance costs.
     - The banned-cell check on the frozen and the ECO databases, and the hold-area
       check below 8% on both.
   * - 8
     - The name patterns of the ban missed ``lpflow_clkbufkapwr_1`` and
       ``lpflow_clkinvkapwr_1``.
     - Minor
     - The ban list is built from the Liberty by function and drive strength.
     - The don't-use generator lists both, and the banned-cell check fails on a
       database with a planted banned cell.
   * - 9
     - A macro row needs 4 x 683.1 + 3 x 60 = 2,912 um, and with 0.31 mm2 of cells the
       46% core at 3:2 is only 2,904 um wide.
     - Serious
     - The first synthesis is checked against the row width (2,892 um at 40 um
       channels), utilization is counted as sign-off counts it, and the channels narrow
       equally to no less than 40 um.
     - The floorplan check in CI (core width against the row, utilization at 46%).
   * - 10
     - With the outer macros flush to the core edge, 16 side pins lay on the core
       boundary with no room for cells or wires.
     - Minor
     - End channels of at least 20 um, and the row address on bits 1 and 0, whose
       port 1 pins face the center band.
     - The floorplan check (end channels, macro orientation) and a global route with
       no overflow at the channel mouths.
   * - C1
     - Samples of the new channel adapted the old channel's state before the retune,
       and an error still in flight at the restore changed the new integrator, so
       damaged state could be saved or restored.
     - Serious
     - ``CTRL.HOLD`` freezes adaptation, both loops and the lock detector. A channel
       change flushes the samples, symbols in flight and pending updates, and the first
       8 symbols after a flush are frozen.
     - Bench run ``test=hold`` (new-channel samples under hold, then a retune and a
       later restore compared with the model).
   * - C2
     - An asynchronous clear from the other domain's reset could drop the core half's
       write strobe while the register file sampled it, so a write was half applied.
     - Serious
     - Each half is cleared asynchronously only by its own reset. The other reset
       reaches it through a synchronizer, assertion included, and the request and
       acknowledge toggles pass one register more, so a write is applied whole or
       dropped whole.
     - Bench runs ``test=core_reset`` and ``test=fabric_reset``. A reset edge close to
       a clock edge is not reproduced by RTL simulation, so the structure is held by
       the crossings check of sign-off as well.
   * - C3
     - A timing phase step after a restore could bring three samples within 9 cycles,
       and the slice had no outcome for the third.
     - Serious
     - A four-sample FIFO behind the capture flops, symbols start at least 11 cycles
       apart, and a sample is dropped with a sticky ``OVERFLOW`` only when the FIFO is
       full.
     - Bench run ``test=overflow`` (three samples in 9 cycles used in order, a sustained
       excess sets the sticky bit).
   * - C4
     - The plan gave no outcome for a retune to the index that ``STATUS.INDEX`` reads
       right after a core reset, nor for a retune to the tuned index after the slice had
       lost the lock on it.
     - Minor
     - The shortcut for the tuned index needs ``STATUS.TUNED``, which a core reset
       clears, so the first case is a channel change with blind acquisition, because the
       valid vector is clear. The second clears ``HOLD`` and nothing else: acquisition
       goes on from the running taps and nothing is saved. The RTL and the model already
       behaved so. ``STATUS.BUSY`` and ``STATUS.REFUSED`` stay as defensive status.
     - Bench run ``test=retune,retune_same``: ``RETUNE`` to 0 as the first access after
       a core reset with entry 0 saved before it, after 60 untuned symbols, after a lost
       lock with ``HOLD`` set and after a fallback, each bit-exact against the model, and
       a ``STATUS`` read queued behind 100 channel changes at 50 phases of the core clock.
   * - C5
     - A restore check that misses on a symbol still in the pipeline at a channel change
       raises its fallback pulse one cycle after the flush. The equalizer, carrier and
       timing units arm the fallback anyway, and after the first symbol of the new
       channel they reset its restored taps, ``freq`` and ``tint``.
     - Serious
     - The specification states that a fallback pending at the flush is dropped and that
       the old window's outcome never reaches the new channel. The slicer now gates
       ``fallback_now`` with ``ws_flush``, so a window that closes in the flush cycle
       raises no fallback pulse.
     - Bench run ``test=hold,retune_window``: changes 1 and 3 symbols before a locked
       window closes, with the new channel's first window read at symbols 263 and 264;
       second changes 2, 1 and 0 symbols before a restore check closes, with the entry
       restored again; and missed restore checks with the closing symbol at 15 offsets
       around the next change. Before the RTL change it failed at offset -13, and it
       passes after it.
   * - C6
     - The first transfer after a fabric reset, with its address phase at edge 1, meets
       a crossing that is still ending its reset handshake while the core runs. It must
       wait there without being lost, split or repeated.
     - Serious
     - None needed. The fabric half holds the accepted transfer until the core half has
       seen the reset and let it go, and then issues it once. No failure was found.
     - Bench run ``test=fabric_reset,fabric_first``: 64 fabric resets of 0 to 6 edges
       at 7 skews, fabric clock at 19.9 ns, while 1,200 symbols flow. The first transfer
       writes ``CMA_RADIUS``, ``STEPS``, ``LOCK_THRESH``, ``RETUNE`` or ``STATUS`` or
       reads a register, and a read behind it checks the value. Then 4 channel changes as
       first transfers.

Release 1.1 change
------------------

The clock gating of the state store (specification, section State store clocks) was
reviewed the same way, by working restores, saves, retunes, resets, shift mode and the
budgets through the change. Restore and save edges, a refused or same-index retune, a
core reset during an access, shift mode, the slew at the macro clock pins and the power
goal held. Rows R1 to R3 give the faults found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a retune to a valid entry, the read select must reach the enables of all
       eight port 1 gates before the next edge. The gate's latch closes at the ungated
       clock at its own clock pin, not one gate delay later, and its enable setup at ss
       (0.21 to 0.52 ns) is longer than the 0.103 ns that ``csb1`` needs. The path
       therefore loses 0.1 to 0.4 ns against release 1.0 instead of gaining a gate delay.
     - Low
     - The specification is corrected. Where the check falls short, one buffer beside
       each macro drives the gate's enable and ``csb1``. A registered enable is no fix,
       because it moves the first read a cycle later.
     - The power ECO's report of the gating check at the sixteen enable pins at ss, and
       sign-off setup of the power ECO database.
   * - R2
     - A gate in front of each macro clock pin moves the macro's clock later by 0.10 to
       0.14 ns at ff, 0.17 to 0.21 ns at tt and 0.32 to 0.39 ns at ss, on 424 timed
       macro inputs, while the worst hold slack of the handed-over database is +0.054 ns
       at ff, +0.073 ns at tt and +0.145 ns at ss. The ``din0`` paths from the staging
       registers are the shortest.
     - Serious
     - Each gate takes the place of the clock buffer that drives its pin, so only the
       difference in delay is added, and the ECO repairs the hold that remains with
       surviving cells at every corner.
     - Sign-off hold at ss, tt and ff of the power ECO database, and the hold-buffer
       share on it.
   * - R3
     - The macro's netlist shows that a port whose clock stays low after a selected edge
       keeps its word line on. After a restore, port 1 would hold row 3 of the entry
       open, and a later save would write that row on port 0 while it is open. No
       failing outcome was found, and neither the Liberty nor the Verilog model shows it.
     - Low
     - Each gate also passes the edge after a port's last selected edge, and every edge
       while the core domain is in reset, so a port rests as in release 1.0.
     - ``make gating-bench``: the edges at all sixteen macro clock pins, edge by edge,
       for restores, saves, back-to-back retunes, a retune after core reset, a core
       reset during a restore and during a save, and shift mode. It fails on a gate
       left open and on a gate that drops the closing edge (``make gating-bench-faults``). ``make gating-proof``
       proves the rule at the pins of every macro for every input sequence of the state
       store, except after a core reset pulse shorter than a core period, which in test
       mode leaves port 0 open until its next clocked edge (listed in the verification
       plan, not fixed).
