Garmisch-QDM slice specification
================================

Garmisch-QDM is the warm-start QAM demodulator slice of a cable video gateway. It takes
complex baseband at two samples per symbol from the neighbouring polyphase resampler,
recovers symbol timing and carrier, equalizes, and hands 64-QAM or 256-QAM decisions to
the FEC decoder. It keeps the converged state of up to 128 tuned frequencies in eight
512x32 SRAMs and restores that state on a retune, so a channel change does not start
from blind acquisition.

The block is one flat level, ``qdm_slice``, on sky130hd. It runs on ``core_clk`` at
80 MHz, and its AHB-Lite register slave runs on ``ahb_hclk`` at 50 MHz, asynchronous to
the core. The ports and registers are specified in the interface specification. This
document gives the function bit-exactly, the pipeline schedules, the floorplan and the
clocking. The reference model in ``model/`` implements the function sections below and
nothing else.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Resampler port
     - ``qdm_rs_port``
     - Sample capture registers at the west edge, four-sample input FIFO, correction
       output registers
   * - Timing recovery
     - ``qdm_timing``
     - Gardner detector on the T/2 delay line, PI loop filter, rate and phase correction
   * - Equalizer
     - ``qdm_equalizer``
     - 16 forward taps at T/2, 16 feedback taps, ``NUM_CMAC`` pipelined complex
       multiply-accumulate units, CMA and DD-LMS adaptation, tap bank with restore and
       save ports
   * - Carrier recovery
     - ``qdm_carrier``
     - Derotator, decision-directed phase detector, second-order loop filter, NCO with
       sine and cosine table, error back-rotation
   * - Slicer
     - ``qdm_slicer``
     - 64/256-QAM decisions, soft error, CMA and LMS error terms, MSE lock detector
   * - Warm-start controller
     - ``qdm_warm_start``
     - Retune sequence, save and restore scheduling, lock check, fallback to blind
       acquisition, per-entry valid bits
   * - State store
     - ``qdm_state_store``
     - Eight ``qdm_sram_512x32`` wrappers with read capture and write staging registers
   * - Register interface
     - ``qdm_ahb_slave``, ``qdm_regs``
     - AHB-Lite slave in the fabric domain, register file in the core domain, handshake
       crossing between them
   * - FEC port
     - ``qdm_fec_port``
     - Decision output registers at the east edge
   * - Wrappers
     - ``qdm_sram_512x32``, ``qdm_clock_gate``, ``qdm_sync``, ``qdm_reset_sync``
     - The SRAM macro, the ``sky130_fd_sc_hd__sdlclkp`` clock gate, the two-flop
       synchronizer and the reset synchronizer

``NUM_CMAC`` is a localparam of ``qdm_slice``. It sets the number of complex
multiply-accumulate units of the equalizer and nothing else. The accepted range is 6 to 8.

Notation
--------

All values are two's complement integers unless stated otherwise. A complex value
``v`` has parts ``v.i`` and ``v.q``.

- ``a >>> s`` is an arithmetic right shift (rounds toward minus infinity).
- ``rnd(a, s) = (a + ((1 << s) >> 1)) >>> s`` rounds half up. ``rnd(a, 0) = a``.
- ``sat(a, n)`` clamps ``a`` to the range of an ``n``-bit signed value,
  ``[-2^(n-1), 2^(n-1) - 1]``.
- ``wrap(a, 16)`` keeps the low 16 bits as an unsigned value.
- ``clamp(a, lo, hi)`` limits ``a`` to ``[lo, hi]``.

Every intermediate result is computed with enough bits to be exact before the stated
rounding, shift or saturation. The lines of a listing are evaluated in order, so
``theta[n+1]`` uses the new ``freq``, and ``rate`` and ``tphase`` use the new ``tint``.

Symbols and samples
-------------------

Samples arrive on the resampler port, at most two in any 11 core cycles at the maximum
symbol rate of 80 MHz / 11 = 7.27 Msym/s. Each sample ``x[m]`` has 10-bit signed parts.
Samples are counted from 0 after every flush (reset or retune). Symbol ``n`` consists of
samples ``x[2n]`` and ``x[2n+1]``. The even samples are the on-time samples when the
timing is right. Samples with a negative index are 0.

Accepted samples enter a four-sample FIFO. A symbol starts when the FIFO holds two
samples, at least 11 cycles after the previous symbol started, and no retune is busy.
At its start the two samples move into the delay line, which holds ``x[2n+1]`` down to
``x[2n-18]`` (20 samples). A sample that meets a full FIFO is dropped, even when a symbol
leaves the FIFO at that edge, and the sticky ``OVERFLOW`` status bit is set. The FIFO
absorbs a timing step of up to two samples at the maximum rate, for example a
quarter-symbol phase jump after a restore at the Annex A rate (11.5 cycles per symbol).
Symbols never start closer than 11 cycles, so every loop below is defined per symbol,
independent of ``NUM_CMAC``.

Each symbol produces, in order, one decision on the FEC port and one correction word on
the resampler port. When nothing holds the symbol back, its decision comes at the 17th
and its correction word at the 20th core edge after the edge that samples its second
sample.

Frozen symbols
^^^^^^^^^^^^^^

A symbol is frozen when, at its start, the ``HOLD`` control bit is set or fewer than 8
symbols have started since the last flush. A frozen symbol is equalized and decided and
its decision is output, but it changes no tap, no loop state and no lock detector state.
After a flush the first 8 symbols are frozen because the delay line still holds zeros.

Equalizer
---------

Tap formats
^^^^^^^^^^^

There are 32 complex taps of 14-bit parts in Q2.12 format (4096 is 1.0). Taps 0 to 15
are the forward taps ``c[0..15]``. Taps 16 to 31 are the feedback taps ``b[1..16]``
(``b[k]`` is tap ``15 + k``). The default taps are ``c[7] = 4096 + 0j`` and every other
tap 0.

Forward filter
^^^^^^^^^^^^^^

For symbol ``n``::

    acc = sum over k = 0..15 of c[k] * x[2n+1-k]        (exact complex products)
    y.i = sat(rnd(acc.i, 12), 12)
    y.q = sat(rnd(acc.q, 12), 12)

Derotation
^^^^^^^^^^

The NCO phase ``theta[n]`` is a 16-bit unsigned word, where 65536 is one turn. The sine
and cosine table gives ``S = sin`` and ``C = cos`` of ``theta[n]`` as 12-bit values
(section Sine and cosine table)::

    z0.i = sat(rnd(y.i * C + y.q * S, 10), 12)
    z0.q = sat(rnd(y.q * C - y.i * S, 10), 12)

Feedback filter
^^^^^^^^^^^^^^^

The decision history holds 17 decisions, because the feedback update of symbol ``n``
reads ``d[n-2]`` down to ``d[n-17]``. It is 0 after a flush::

    f = sum over k = 1..16 of b[k] * d[n-k]
    z.i = sat(z0.i - sat(rnd(f.i, 12), 12), 12)
    z.q = sat(z0.q - sat(rnd(f.q, 12), 12), 12)

Slicer
^^^^^^

For 256-QAM (``CTRL.QAM256`` = 1), with ``p`` each of ``z.i`` and ``z.q``::

    j = clamp((p + 256) >>> 5, 0, 15)
    d = 32 * j - 240

For 64-QAM::

    j = clamp((p + 256) >>> 6, 0, 7)
    d = 64 * j - 224

The decision ``d[n]`` has the levels ``d.i`` and ``d.q``. The FEC symbol is
``{j.i[3:0], j.q[3:0]}`` for 256-QAM and ``{1'b0, j.i[2:0], 1'b0, j.q[2:0]}`` for
64-QAM. The slicer error is ``e = z - d`` in each part, and the soft output is
``min(255, |e.i| + |e.q|)``.

The mode is read at the symbol's slicer stage. Software changes ``CTRL.QAM256`` only
while no samples are flowing.

Error terms
^^^^^^^^^^^

The update error ``u[n]`` is a complex value of 14-bit parts. In decision-directed mode
(``dd = 1``)::

    u.i = sat(4 * e.i, 14)
    u.q = sat(4 * e.q, 14)

In blind mode (``dd = 0``) it is the CMA error, with ``R2`` from the ``CMA_RADIUS``
register::

    m = z.i * z.i + z.q * z.q
    g = sat((m - R2) >>> 8, 12)
    u.i = sat((z.i * g) >>> 6, 14)
    u.q = sat((z.q * g) >>> 6, 14)

The carrier unit rotates ``u`` back to the forward filter's frame with the same
``C`` and ``S``::

    r.i = sat(rnd(u.i * C - u.q * S, 10), 14)
    r.q = sat(rnd(u.q * C + u.i * S, 10), 14)

Tap update
^^^^^^^^^^

The error of symbol ``n - 1`` updates the taps during symbol ``n``, after symbol ``n``
has read its taps. The filter of symbol ``n`` therefore uses every update up to the
error of symbol ``n - 2``. The update is made when symbol ``n - 1`` was not frozen,
whether or not symbol ``n`` is. With ``s`` the step shift of the mode that symbol
``n - 1`` was decided in (``STEPS.CMA`` for blind, ``STEPS.LMS`` for
decision-directed), read from ``STEPS`` during symbol ``n``::

    for k = 0..15:
        p.i = r.i * x.i + r.q * x.q,   p.q = r.q * x.i - r.i * x.q,   x = x[2n-1-k]
        c[k] = sat(c[k] - rnd(p, s), 14)          (each part)
    if symbol n - 1 was decision-directed, for k = 1..16:
        p.i = u.i * d.i + u.q * d.q,   p.q = u.q * d.i - u.i * d.q,   d = d[n-1-k]
        b[k] = sat(b[k] + rnd(p, s), 14)          (each part)

Here ``r`` and ``u`` are those of symbol ``n - 1``. The feedback taps do not adapt in
blind mode. An update that is still pending when a flush or a fallback happens is
dropped.

Carrier loop
------------

The phase detector and loop filter run for every symbol that is not frozen::

    pe = z.q * d.i - z.i * d.q
    freq = sat(freq + (pe >>> KI), 24)
    theta[n+1] = wrap(theta[n] + (freq >>> 8) + sat(pe >>> KP, 16), 16)

``KP`` and ``KI`` come from ``CARRIER_GAIN``. For a frozen symbol
``theta[n+1] = theta[n]`` and ``freq`` is unchanged. The loop delay is exactly one
symbol: the error of symbol ``n`` is in the phase that derotates symbol ``n + 1``. The
phase detector runs in both modes.

Sine and cosine table
^^^^^^^^^^^^^^^^^^^^^

The table ``T[a]``, for ``a`` = 0 to 255, is ``round(1023 * sin(2 * pi * (a + 0.5) /
1024))``. It is generated by ``scripts/gen_sincos.py`` into the RTL and the model. With
``q = theta[15:14]`` and ``a = theta[13:6]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``S``
     - ``C``
   * - 0
     - ``T[a]``
     - ``T[255 - a]``
   * - 1
     - ``T[255 - a]``
     - ``-T[a]``
   * - 2
     - ``-T[a]``
     - ``-T[255 - a]``
   * - 3
     - ``-T[255 - a]``
     - ``T[a]``

Timing loop
-----------

The Gardner detector uses the raw samples of symbol ``n``, and the loop filter runs for
every symbol that is not frozen::

    et = (x.i[2n] - x.i[2n-2]) * x.i[2n-1] + (x.q[2n] - x.q[2n-2]) * x.q[2n-1]
    tint = sat(tint + rnd(et, TKI), 24)
    rate = tint >>> 8
    tphase = wrap(tphase + rate + sat(rnd(et, TKP), 16), 16)

``TKP`` and ``TKI`` come from ``TIMING_GAIN``. Both terms are rounded, because a
truncated integrator step loses half an LSB every symbol, which a slow loop cannot
balance against the detector's self-noise. After each symbol, frozen or not, the
resampler port outputs ``rs_rate = rate`` and ``rs_phase = tphase`` with one
``rs_corr_valid`` pulse. A positive ``et`` means late sampling. The resampler moves its
sampling instant earlier by ``rs_phase / 65536`` of a sample interval, and may use
``rs_rate`` as the rate estimate.

Lock detector
-------------

Each symbol that is not frozen adds ``min(e.i^2 + e.q^2, 32258)`` with ``e.i`` and
``e.q`` first clamped to ``[-127, 127]``. Every 256 counted symbols close a window with
``mse = sum >>> 8``, which is shown in ``MSE.LAST``, and the sum restarts. A window hits
when ``mse < LOCK_THRESH``. The window count restarts at each flush and at each
fallback.

At the close of a window with symbol ``m``:

.. list-table::
   :header-rows: 1

   * - State
     - Hit
     - Miss
   * - Blind
     - Locked, decision-directed from symbol ``m + 1``
     - Stays blind
   * - Locked, decision-directed
     - Stays locked
     - Not locked, blind from symbol ``m + 1``, taps kept
   * - Restore check pending
     - Locked, stays decision-directed
     - Fallback to blind acquisition

Fallback to blind acquisition, after a restore check misses at symbol ``m``:
``STATUS.DD``, ``CHECK`` and ``LOCKED`` fall and the sticky ``FALLBACK`` bit is set when
the window closes. The pending update of symbol ``m`` is dropped. Symbol ``m + 1`` is
treated as frozen after its start, so it updates no tap, no loop and no detector, and
its correction word still carries the old ``rate``. Once it is decided, the taps return
to the defaults and ``freq`` and ``tint`` to 0, and symbol ``m + 2`` starts blind.
``theta``, ``tphase``, the delay line and the decision history are kept.

A channel change restarts the window with its flush, and only the symbols that start
after it are counted. The first window of the new channel therefore closes on the 264th
symbol after the change (8 frozen, 256 counted), wherever the old window stood. A
fallback that is still pending at the flush is dropped with it. When the closing symbol
of the old window is still in the pipeline at cycle 1 of the change, that window closes
when ``MSE.LAST`` is updated by edge 1 of the change and is dropped with its symbol
otherwise. A missed restore check sets ``FALLBACK`` only when its window closed before
edge 1. In either case its outcome never reaches the new channel, whose taps, loops and
lock state are those of the restore or of blind acquisition.

Warm start
----------

State store
^^^^^^^^^^^

The state store holds 128 entries of 1,024 bits, one for each frequency index, in four
rows of 256 bits. Row ``r`` of index ``k`` is at macro address ``{k[6:0], r[1:0]}``, and
macro ``m`` holds bits ``32m`` to ``32m + 31`` of each row. Word ``(m, r)`` holds tap
``8r + m`` in bits 27 to 0 (``{q[13:0], i[13:0]}``) and nibble ``8r + m`` of the loop
record in bits 31 to 28. The loop record has 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Carrier ``freq``
   * - 39:24
     - NCO phase ``theta`` of the next symbol
   * - 63:40
     - Timing ``tint``
   * - 79:64
     - Timing ``tphase``
   * - 95:80
     - ``MSE.LAST`` at save time
   * - 127:96
     - Zero

Rows 0 and 1 hold the forward taps and rows 2 and 3 the feedback taps. Port 1 (read
only) serves restores and port 0 serves saves. A 128-bit valid vector in flip-flops
records which entries hold saved state, because the SRAMs power up with random contents.
Core reset and the ``VALID_CLEAR`` command clear it.

Retune
^^^^^^

A write to ``RETUNE`` in the core domain is cycle 0 of a retune to index ``k``. Cycle
``c`` is the core clock edge ``c`` edges later.

- If a retune is busy, the command is refused and the sticky ``REFUSED`` status bit is
  set. Nothing else changes. Note that the register crossing spaces two bus writes by
  more than 7 core cycles, so a command from the bus never meets a busy retune.
- If the slice is tuned to ``k`` already (``STATUS.TUNED`` = 1 and
  ``STATUS.INDEX`` = ``k``), the retune is done at once. No SRAM access, no flush, and
  the state and lock are kept. ``HOLD`` is cleared.
- Otherwise the retune is a channel change, busy from cycle 1 to cycle 7 inclusive.

The shortcut needs ``STATUS.TUNED``. After a core reset the slice is not tuned, so a
retune to any index is a channel change, including one to index 0, which
``STATUS.INDEX`` then reads, and one to the index tuned before the reset. The reset has
cleared the valid vector, so the change starts blind acquisition. A slice that has lost
its lock is still tuned, whether a window missed while it was locked or a missed restore
check made it fall back. A retune to its own index therefore does nothing but clear
``HOLD``: the slice goes on acquiring from its own taps, nothing is saved, and the entry
keeps its last save. A restore at this point would bring back older state than the
running taps, and after a fallback it would repeat the check that has just failed. To start again from
the saved entry, retune to another index and back.

``STATUS.BUSY`` and ``STATUS.REFUSED`` are kept as defensive status for a later command
path that could issue commands faster than the register crossing, so that a refused
command would never pass unseen. From the bus, a ``STATUS`` read queued directly behind a
``RETUNE`` write reaches the core more than 7 cycles after the write, when the change is
done, so ``BUSY`` reads 0. ``REFUSED`` reads 0, and writing 1 to it has no effect.

A channel change at cycle 1 freezes adaptation and flushes the datapath: the FIFO, the
delay line, the decision history, the symbols in flight and the pending updates are
cleared, and the lock detector restarts. A decision or correction word that its unit
sent at edge 1 still appears at edge 2, so a symbol in flight may give its decision
without its correction word. Samples that arrive while the retune is busy are dropped.
The equalizer runs on the new state from cycle 7, and samples are accepted again from
cycle 8.

.. list-table:: Channel change, cycle by cycle
   :header-rows: 1

   * - Edge
     - Restore (port 1, entry valid)
     - Save (port 0, old channel locked)
   * - 1
     - Freeze, flush, read row 0 of ``k``
     -
   * - 2
     - Capture row 0 beside the macros, read row 1
     - Tap row 0 into the save pipeline
   * - 3
     - Load row 0 into the tap bank, capture row 1, read row 2
     - Row 1 into the save pipeline
   * - 4
     - Load row 1, capture row 2, read row 3
     - Row 2 into the save pipeline, write row 0
   * - 5
     - Load row 2, capture row 3
     - Row 3 into the save pipeline, write row 1
   * - 6
     - Load row 3 and the loop record
     - Write row 2
   * - 7
     - Equalizer runs on the restored state, busy ends
     - Write row 3, set the old entry's valid bit

The read data of a macro is valid only after the falling edge of its clock, so it is
captured at the next rising edge by registers placed beside the macro. The restore
takes 7 cycles from the core command register, within the limit of 12. Cycle 0 is the
5th or 6th core edge after the AHB data phase of the write starts (the interface
specification, section Register crossing), so the equalizer runs on the restored state
from the 12th or 13th.

The save writes the taps and the loop record that stand at cycle 1, with the current
``MSE.LAST``, to the entry of the index being left. A save happens only when the slice
is tuned and locked at cycle 1. After a restore the slice is not locked until its check
hits, so a channel change before the check closes saves nothing, and the entry keeps the
state it was restored from. The old and new indexes always differ, so port 0 and
port 1 never address the same word.

The new state depends on the entry:

- A valid entry is restored. The slice runs decision-directed with the restore check
  pending, and ``STATUS.RESTORED`` is set. ``MSE.SAVED`` shows the saved ``MSE.LAST``.
- An entry that was never saved gives blind acquisition: the default taps, ``freq``,
  ``theta``, ``tint`` and ``tphase`` at 0, blind mode.

In both cases the slice is then tuned to ``k``, not locked, ``HOLD`` is cleared at
cycle 7, and the first 8 symbols after the flush are frozen. ``MSE.LAST`` is kept, and
``MSE.SAVED`` changes only when an entry is restored.

The restore check passes only when the carrier phase of the returning channel is close
to the saved ``theta``. In the model with 256-QAM it passed within about 2 degrees, and
most phase steps between 4 and 45 degrees fell back to blind acquisition. The
channelizer must therefore resume each channel at the carrier phase it had when the
slice left it.

State store clocks
^^^^^^^^^^^^^^^^^^

From release 1.1 each port of each macro gets the core clock through its own clock gate,
placed beside the port's clock pin. A port is selected at an edge when its chip select
(``csb0`` or ``csb1``) is low at that edge. The port's clock pin sees a core clock edge

- at every edge where the port is selected,
- at the one edge after the port's last selected edge, which samples the select high and
  closes the port,
- at every edge that the core domain is in reset ahead of, which closes a port whose
  access a core reset cut short, and
- at every edge while ``scan_en`` is high.

At any other edge the pin stays low. A port held low after a selected edge keeps its word
line on, which the macro's views do not model, so the closing edge is never left out.
One case escapes this in test mode, where ``core_rst_n`` bypasses the reset synchronizer.
A core reset pulse that starts after a selected edge of port 0 and ends before the next
core edge clears the closing enable, so that port stays open until its next clocked edge,
at the latest the first edge with ``scan_en`` high. In functional mode the synchronizer
holds the core domain in reset up to the next edge, which then closes the port.
In a channel change that restores a valid entry, port 1 of every macro is clocked at
edges 1 to 5. In a change that saves, port 0 is clocked at edges 4 to 8. A change to an
entry that was never saved clocks no port 1, and a change that does not save clocks no
port 0. The workload selects neither port, so no macro clock runs after reset.

The enable of each port 1 gate comes from the read select of the controller, in the
cycle of the command for row 0, and from the capture register for the closing edge. The
enable of each port 0 gate comes from the registered write select and from a copy of it
one edge later. Read data, the restore latency of 7 cycles, the carrier loop of 11
cycles and the register map are those of release 1.0, and the ports are unchanged. In
release 1.0 both clock pins of every macro run at every edge.

Hold
^^^^

``CTRL.HOLD`` freezes adaptation, both loops and the lock detector for every symbol
that starts while it is set. Set it before the channelizer switches to the new channel,
so that the state saved for the old channel is not adapted by the new channel's samples.
The next channel change clears it. To keep the decisions predictable, stop the samples
and let the pipeline drain for 32 cycles before you set ``HOLD`` or write ``RETUNE``.
The 32 cycles run from the edge that samples the last sample to the start of the AHB
data phase of the write. The last decision has then left when the write reaches the
core, and the last correction word has left or is sent at edge 1 of the change at the
latest, which still delivers it. The bench does so.

Reset
-----

Core reset (``core_rst_n`` low, synchronized into the core domain) returns the core
domain to its reset state: registers to their reset values, default taps, loops at 0,
blind mode, not tuned, valid vector clear, and a flush. The resampler port accepts no
sample while the core domain is in reset, and accepts the first sample in the first
cycle after the synchronized reset is released. See the interface specification for
the AHB side of each reset.

Pipeline schedules
------------------

Carrier loop
^^^^^^^^^^^^

Symbol ``n`` enters the derotator at cycle ``t``. The derotator takes 2 cycles, the
feedback subtraction 1, the slicer 1 and the phase detector 2. The loop filter then
takes 2 cycles, the NCO 1 and the sine and cosine lookup 2, so the phase word that holds
symbol ``n``'s error is ready at ``t + 11``, when symbol ``n + 1`` arrives at the
maximum rate. Any further register in this loop breaks the one-symbol loop delay at the
maximum rate, and the bit-exact comparison fails.

Feedback loop
^^^^^^^^^^^^^

The decision of symbol ``n - 1`` leaves the slicer at ``t - 7``. The feedback sum of
symbol ``n`` is needed at ``t + 2``. The product ``b[1] * d[n-1]`` is therefore computed
last, in the 9 cycles between.

Equalizer array
^^^^^^^^^^^^^^^

A symbol needs 64 complex multiply-accumulates on the shared array: 16 forward products,
16 feedback products, 16 forward updates and 16 feedback updates. With ``NUM_CMAC``
units this takes ``ceil(64 / NUM_CMAC)`` cycles, 11 at 6 units, within the symbol
interval. The back-rotation of the error uses the derotator's multipliers, which are
idle for most of the interval, so it takes no slot of the array.

Timing loop
^^^^^^^^^^^

Samples are captured in ``qdm_rs_port`` within the 4.4 ns that the resampler budget
leaves. The detector reads the delay line, and the loop filter sits beside the
equalizer. The correction word returns through one pipeline register to an output
register in ``qdm_rs_port``, so it leaves a flop placed at the west edge.
