Garmisch-QDM slice interface
============================

This document specifies what you see at the ports and registers of ``qdm_slice``. The
function behind them is given in the specification. Every input is sampled and every
output is driven on the rising edge of its clock. All buses are little-endian and
signed values are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 80 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low, asynchronous, synchronized inside
   * - ``rs_valid``
     - in
     - 1
     - core
     - west
     - A sample is offered in this cycle
   * - ``rs_i``, ``rs_q``
     - in
     - 10 each
     - core
     - west
     - Sample, signed
   * - ``rs_corr_valid``
     - out
     - 1
     - core
     - west
     - One-cycle pulse, a new correction word
   * - ``rs_rate``
     - out
     - 16
     - core
     - west
     - Timing loop rate estimate, signed
   * - ``rs_phase``
     - out
     - 16
     - core
     - west
     - Timing phase correction, unsigned, 65536 is one sample interval
   * - ``fec_valid``
     - out
     - 1
     - core
     - east
     - One-cycle pulse, a new decision
   * - ``fec_symbol``
     - out
     - 8
     - core
     - east
     - Symbol index (section Slicer of the specification)
   * - ``fec_soft``
     - out
     - 8
     - core
     - east
     - Soft error, unsigned
   * - ``ahb_hclk``
     - in
     - 1
     -
     - south
     - Fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - south
     - Fabric reset, active low, asserted asynchronously and released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - south
     - Test mode, 0 in functional mode; bypasses the core reset synchronizer
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - both
     - south
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``ahb_hclk``

Resampler port
--------------

A sample is offered by holding ``rs_valid`` high for one cycle with ``rs_i`` and
``rs_q``. You may offer at most two samples in any 11 cycles on average. A short burst
of up to two extra samples is absorbed by the input FIFO. A sample offered while the
FIFO is full, while the core domain is in reset or while a retune is busy is dropped,
and the first case sets ``STATUS.OVERFLOW``. The bit is set at the second core edge after
the edge that samples the dropped sample.

After each symbol, ``rs_corr_valid`` pulses for one cycle with the new ``rs_rate`` and
``rs_phase``, which then hold until the next pulse. Both are 0 after core reset.

FEC port
--------

After each symbol, ``fec_valid`` pulses for one cycle with ``fec_symbol`` and
``fec_soft``, which then hold until the next pulse. Both are 0 after core reset.

Registers
---------

The registers are 32 bits wide at word addresses. Unlisted bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x5144_4D01
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``QAM256``, 1 ``HOLD``
     - 0x1
     - Constellation (1 for 256-QAM), adaptation hold
   * - 0x008
     - ``RETUNE``
     - RW
     - 6:0 ``INDEX``
     - 0x0
     - A write starts a retune to ``INDEX``; a read returns the last index written
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - see below
     - 0x0
     - Retune, lock and error state
   * - 0x010
     - ``LOCK_THRESH``
     - RW
     - 15:0
     - 150
     - Unsigned. A lock window hits when its MSE is below this value
   * - 0x014
     - ``MSE``
     - RO
     - 15:0 ``LAST``, 31:16 ``SAVED``
     - 0x0
     - MSE of the last window; MSE stored with the last restored entry
   * - 0x018
     - ``STEPS``
     - RW
     - 4:0 ``CMA``, 12:8 ``LMS``
     - 0x0D10
     - Tap update shifts for blind and decision-directed mode
   * - 0x01C
     - ``CARRIER_GAIN``
     - RW
     - 4:0 ``KP``, 12:8 ``KI``
     - 0x0306
     - Carrier loop shifts
   * - 0x020
     - ``TIMING_GAIN``
     - RW
     - 4:0 ``TKP``, 12:8 ``TKI``
     - 0x0806
     - Timing loop shifts
   * - 0x024
     - ``CMA_RADIUS``
     - RW
     - 23:0
     - 60723
     - CMA radius ``R2``, unsigned (59392 suits 64-QAM)
   * - 0x028
     - ``CARRIER_FREQ``
     - RO
     - 23:0
     - 0x0
     - Carrier loop integrator ``freq``, sign-extended to 32 bits
   * - 0x02C
     - ``SYMBOLS``
     - RO
     - 31:0
     - 0x0
     - Symbols decided since core reset, wrapping
   * - 0x030
     - ``VALID_CLEAR``
     - WO
     - 0
     - 
     - Writing 1 clears the valid bit of every entry; reads 0

``STATUS`` fields. Writing 1 to a sticky bit clears it, and other bits ignore writes.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``BUSY``
     - A channel change is in progress
   * - 1
     - ``LOCKED``
     - The last lock window hit, in decision-directed mode
   * - 2
     - ``DD``
     - Decision-directed mode (0 is blind)
   * - 3
     - ``CHECK``
     - A restore check is pending
   * - 4
     - ``TUNED``
     - The slice is tuned to ``INDEX``
   * - 11:5
     - ``INDEX``
     - Index the slice is tuned to
   * - 12
     - ``RESTORED``
     - The last channel change restored a saved entry
   * - 16
     - ``REFUSED``
     - Sticky: a retune was refused because one was busy
   * - 17
     - ``OVERFLOW``
     - Sticky: a sample was dropped because the input FIFO was full
   * - 18
     - ``FALLBACK``
     - Sticky: a restore check missed and the slice fell back to blind acquisition

Bus transfers
-------------

The slave answers a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high in its address phase. IDLE and BUSY transfers get a zero-wait OKAY. Every
accepted transfer crosses to the core domain and back, so its data phase has wait
states (``ahb_hreadyout`` low). The write data is taken in the first cycle of the data
phase. A read returns its data in the last cycle of the data phase, and ``ahb_hrdata``
is 0 at other times.

A transfer gets the two-cycle ERROR response, and has no effect, when any of these
holds in its address phase or while it crosses:

- ``ahb_hsize`` is not 3'b010 (word) or ``ahb_haddr[1:0]`` is not 0,
- the address is not in the register table,
- it writes a read-only register (``ID``, ``MSE``, ``CARRIER_FREQ``, ``SYMBOLS``),
- the core domain is in reset.

Register crossing
^^^^^^^^^^^^^^^^^

A transfer crosses as a toggle handshake with held data. At the first fabric edge inside
the data phase, 20 ns after it starts, the fabric half takes the write data, holds it
with the address and direction, and toggles its request. The core half sees the toggle
through two synchronizer flops and one more register, performs the access at the next
core edge, holds the read data and toggles its acknowledge, which returns through two
synchronizer flops and one more register. The core access is therefore the 4th core edge
after that fabric edge, which is the 5th or 6th core edge after the data phase starts.
Both occur, depending on the phase of the two clocks. A ``RETUNE`` write starts its
retune (cycle 0 in the specification) at that edge. Accesses are performed in the order
the bus issues them, one at a time.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Save and restore in one channel change
     - Port 0 writes the old index and port 1 reads the new one, never the same word
   * - ``RETUNE`` written while a retune is busy
     - Refused, ``STATUS.REFUSED`` set, the running retune is not disturbed. Bus writes
       are spaced too far apart for this to happen from the bus
   * - ``RETUNE`` to the index already tuned
     - Done at once, no SRAM access, state and lock kept, ``HOLD`` cleared
   * - ``RETUNE`` to an entry never saved
     - Blind acquisition from the default taps
   * - ``VALID_CLEAR`` during a busy retune
     - The clear applies, then the retune's save sets the old entry's bit at cycle 7
   * - A sample while a retune is busy
     - Dropped
   * - A sample while the FIFO is full
     - Dropped, ``STATUS.OVERFLOW`` set
   * - Register write and a status change in the same cycle
     - A W1C write clears only the bits it names that were set before that cycle; an
       event in the same cycle stays set
   * - AHB access while the core domain is in reset
     - ERROR, no effect

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Fabric domain
   * - ``core_rst_n`` low
     - Reset at once: registers to reset values, default taps, loops 0, blind, not
       tuned, valid vector clear, FIFO and pipeline flushed, outputs 0, samples dropped
     - Keeps running. A transfer in flight is dropped and answered with ERROR. One whose
       core access was done just before the reset may still end with OKAY, a read with
       its value from before the reset. Every access gets ERROR until the core domain is
       out of reset
   * - ``core_rst_n`` rises after core edge 0
     - Out of reset after edge 2. A sample sampled at edge 3 is accepted, one at edge 2
       is dropped
     - Fabric edges are counted after core edge 2, whether or not the fabric domain was
       in reset too. An access whose address phase is at one of the first three gets
       ERROR, and one from the 6th on is answered normally. Either can happen in
       between. An address phase at the 4th edge, 3.9 fabric cycles after core edge 2,
       can already be answered normally
   * - ``ahb_hresetn`` low
     - Keeps running with its registers. A transfer in flight is either performed
       whole or dropped whole
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, no transfer accepted
   * - ``ahb_hresetn`` rises after fabric edge 0
     - Unchanged
     - A transfer whose address phase is at edge 1 is accepted and performed, unless
       the core domain left reset less than 6 fabric cycles before it (row ``core_rst_n``
       rises). Its data phase lasts up to 13 fabric cycles while the crossing's reset
       handshake ends

A reset of one domain alone never replays an earlier transfer and never invents one.
Each half of the register crossing is cleared asynchronously only by its own domain's
reset. The other domain's reset reaches it through a synchronizer, assertion included,
so that running logic in the other domain is never cleared in the middle of an access.
The fabric's synchronizer of the core's reset flag is cleared by neither reset, because
the core domain holds that flag until it has crossed and returned, also while the fabric
domain is in reset.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and
each clock runs at 25 MHz. ``test_mode`` bypasses the core reset synchronizer, so
``core_rst_n`` resets the core domain directly. ``scan_en`` enables every clock gate,
including, from release 1.1, the gates of the state store's macro clocks.

State store clocks
------------------

From release 1.1 the state store's macro clocks run only around an access (see the
specification, section State store clocks). Nothing changes at the ports or in the
registers: read data, the restore latency, the register map and every port's timing are
those of release 1.0. A macro port is clocked at the edges where it is selected, at the
one edge after its last selected edge, at every edge that the core domain is in reset
ahead of (with ``core_rst_n`` low, and up to edge 2 after it rises), and at every edge
while ``scan_en`` is high. In test mode ``core_rst_n`` reaches the core domain without the
synchronizer, so hold it low across a core clock edge. A shorter pulse just after a write
edge clears the closing enable and leaves port 0 of every macro open until its next
clocked edge.
