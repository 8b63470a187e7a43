Garmisch-QDM slice integration
==============================

``qdm_slice`` is the warm-start QAM demodulator hardened as one block on sky130hd, with
eight 512x32 SRAMs inside, routed on met1 to met4 and fed by met5 straps. It takes samples from
the polyphase resampler at its west edge, hands decisions to the FEC decoder at its east
edge, and is configured over AHB-Lite at its south edge. This guide tells you how to place
it, connect it and close timing to it. Every figure below names the run that made it. Run
g3 is the signed layout of the frozen design, and run u9 is its re-closure by ECO on the
kit update (section Kit update), the database of release 1.0 (``qdm_slice_eco``). Run x1
puts the RTL fix into run u9's database by ECO (section RTL fix ECO). Its database,
``qdm_slice_fix``, is the one handed over. Pins, outline and supplies are run g3's in all
three.

Outline and placement
---------------------

The die is 3,100.86 x 2,067.20 um with its origin at the lower left corner (run g3). Place
the block unrotated (R0), with the resampler to its west and the FEC decoder to its east.
The met5 straps then run east to west and meet your straps at both side edges.

The LEF abstract obstructs every layer from li1 to met5 over the whole width and from
y = 0 to 2,045.68 um, so no chip wiring may cross the block. The abstract leaves only the
top strip of 21.52 um open. The SRAMs stand in two rows of four, the lower row at y = 184.56 to
601.10 um and the upper row mirrored at y = 1,531.00 to 1,947.54 um. The logic and the west
and east pins lie in the band between the rows.

Pins
----

Every signal pin sits on the die edge, 2 um deep (run g3). Pins on the side edges are
met3, 2.00 x 0.30 um, at a 6.8 um pitch. Pins on the south edge are met2, 0.14 x 2.00 um,
at a 4.6 um pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
     - Order
   * - West
     - 56, met3, y = 878.90 to 1,252.90 um
     - ``rs_phase``, ``rs_rate``, ``rs_corr_valid``, ``core_rst_n``, ``core_clk``,
       ``rs_valid``, ``rs_i``, ``rs_q``, north to south
     - Resampler pin order
   * - East
     - 17, met3, y = 1,011.50 to 1,120.30 um
     - ``fec_valid``, ``fec_symbol``, ``fec_soft``, north to south
     - FEC pin order
   * - South
     - 106, met2
     - AHB-Lite slave in the middle (x = 1,364.13 to 1,764.33 um), led by ``ahb_hclk``
       and ``ahb_hresetn`` at its west end. Chain 3, ``scan_en``, ``test_mode`` and
       chain 7 stand west of it, and the other chains' pairs are spread under the core
     - LEF abstract

The two pin order documents give each pin's position, order, clock and budget. They are
generated from the signed database by ``make pin-orders``. After a new layout, run it again
with the new run's name (``make pin-orders HANDOFF_RUN=h1``, for example), and ``git diff
--exit-code`` on the two documents tells you whether they were current.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Driver assumed at the port
   * - ``core_clk``
     - west edge
     - 12.5 ns (80 MHz), uncertainty 0.4 ns setup, 0.05 ns hold
     - 40 ns (25 MHz)
     - ``sky130_fd_sc_hd__clkbuf_8``
   * - ``ahb_hclk``
     - south edge
     - 20.0 ns (50 MHz), uncertainty 0.6 ns setup, 0.05 ns hold
     - 40 ns (25 MHz)
     - ``sky130_fd_sc_hd__clkbuf_8``

The two clocks are asynchronous. Every crossing between them inside the block is a
handshake through a two-flop synchronizer, bounded by one core period, so you need no
phase relation between them.

The tables below give the insertion delay from each clock port to the registers and to the
SRAM clock pins of each handed-over database. They were measured with ``make
clock-insertion`` on each database's own views, extracted with the kit update's rules,
under the functional constraints (5% derates, the drivers above). The mean is taken midway
between the early and the late arrival of each pin, as the port budgets count it. The
register means equal sign-off's clock arrival figures of the same run to the picosecond.

.. list-table:: Insertion delay in ns, run u9 (``qdm_slice_eco``, release 1.0)
   :header-rows: 1

   * - Corner
     - ``core_clk``, 5,666 registers: earliest, mean, latest
     - ``core_clk``, 16 SRAM clock pins: earliest, mean, latest
     - ``ahb_hclk``, 106 registers: earliest, mean, latest
   * - ss_100C_1v60
     - 4.392, 5.109, 6.233
     - 4.719, 5.126, 5.595
     - 1.661, 1.780, 1.911
   * - tt_025C_1v80
     - 2.418, 2.840, 3.418
     - 2.642, 2.866, 3.132
     - 0.914, 0.976, 1.045
   * - ff_n40C_1v95
     - 1.575, 1.846, 2.174
     - 1.728, 1.871, 2.037
     - 0.613, 0.655, 0.701

.. list-table:: Insertion delay in ns, run x1 (``qdm_slice_fix``, handed over)
   :header-rows: 1

   * - Corner
     - ``core_clk``, 5,666 registers: earliest, mean, latest
     - ``core_clk``, 16 SRAM clock pins: earliest, mean, latest
     - ``ahb_hclk``, 106 registers: earliest, mean, latest
   * - ss_100C_1v60
     - 4.393, 5.110, 6.233
     - 4.719, 5.127, 5.595
     - 1.661, 1.780, 1.911
   * - tt_025C_1v80
     - 2.418, 2.840, 3.418
     - 2.642, 2.866, 3.132
     - 0.914, 0.977, 1.045
   * - ff_n40C_1v95
     - 1.575, 1.846, 2.174
     - 1.728, 1.871, 2.037
     - 0.613, 0.655, 0.701

Run g3, the frozen database under the kit's own rules, has register means of 4.938, 2.748
and 1.789 ns at ss, tt and ff. Run x1 differs from run u9 by at most 1 ps, since its ECO
leaves the clock tree alone.

Balance your tree so that the resampler's and the FEC decoder's interface registers are
clocked at the mean ``core_clk`` arrival of the block, and the AHB master's registers at
the mean ``ahb_hclk`` arrival. The Liberty models contain these latencies in their arcs,
so a chip timing run with them sees the offset directly.

Resets
------

``core_rst_n`` resets the core domain and ``ahb_hresetn`` the fabric domain. Both are
active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Timing at the port
   * - ``core_rst_n``
     - asynchronous
     - asynchronous, synchronized inside, so the core domain is out of reset two core
       edges later
     - ``set_max_delay`` 12.5 ns from the port, no hold check
   * - ``ahb_hresetn``
     - asynchronous
     - synchronous to ``ahb_hclk``
     - 9.0 ns input budget, like the other AHB inputs (recovery and removal)

Keep both clocks running while a reset is asserted, since each reset reaches the other
domain through a synchronizer. Either reset may be asserted alone, and the two may be
released in either order. Hold off the first AHB transfer until 6 fabric cycles after the
core domain leaves reset, whichever reset was released last. Earlier transfers can get the
ERROR response. The interface specification gives each case in its section Resets.

Port budgets
------------

A budget is the external delay in the block's constraints, counted from the mean clock
arrival at the block's registers. It is the time that the neighbour may use outside the
block. The block takes the rest of the period, and its sign-off of run g3 met setup and hold
at every corner with these budgets. The port registers of ``core_clk`` lie within 0.351 ns
of the mean arrival at ss (0.180 ns at tt), and those of ``ahb_hclk`` within 0.041 ns (run
g3).

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, max and min (ns)
     - Output, max and min (ns)
     - Left to the block (ns)
   * - Resampler
     - ``rs_valid``, ``rs_i``, ``rs_q`` in; ``rs_corr_valid``, ``rs_rate``, ``rs_phase``
       out
     - ``core_clk``
     - 8.1, 0.0
     - 8.1, 0.0
     - 4.4
   * - FEC decoder
     - ``fec_valid``, ``fec_symbol``, ``fec_soft`` out
     - ``core_clk``
     -
     - 5.6, 0.0
     - 6.9
   * - AHB-Lite
     - every ``ahb_*`` port but the clock, ``ahb_hresetn`` included
     - ``ahb_hclk``
     - 9.0, 0.0
     - 9.0, 0.0
     - 11.0
   * - Scan, chains 0 to 6, and test controls
     - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 6.25, 0.0
     - 6.25, 0.0
     - 6.25
   * - Scan, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ahb_hclk``
     - 10.0, 0.0
     - 10.0, 0.0
     - 10.0

In shift mode every port has 16.0 ns of the 40 ns period, with a minimum of 0.0 ns. Inputs
are timed with a ``sky130_fd_sc_hd__buf_2`` driver and outputs with a 20 fF load.

Your side must close the following:

- Setup. Each input must arrive at its pin within its maximum budget of the mean clock
  arrival, at the slow corner. Each output is valid at the pin by the time that the block
  takes, and your capturing register gets the maximum budget for its wire, its logic and
  its setup.
- Hold. A minimum of 0.0 ns means that an input must not change before the mean clock
  arrival at the block's registers, and that an output holds until then. A neighbour
  clocked earlier than the block's mean arrival eats into this, so check hold at the fast
  corner with the models or the netlist and SPEF.
- ``core_rst_n`` needs no relation to a clock in functional mode.

Scan and test mode
------------------

The block holds 5,772 mux-D scan flops in eight chains (run g3). No chain mixes clocks,
so there are no lock-up latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 6
     - ``core_clk``
     - 809 or 810 each (809, 809, 810, 809, 810, 809, 810)
     - ``scan_in[n]``, ``scan_out[n]``
   * - 7
     - ``ahb_hclk``
     - 106
     - ``scan_in[7]``, ``scan_out[7]``

In functional mode tie or drive ``scan_en`` and ``test_mode`` to 0. To shift, set both to
1 and run both clocks at 25 MHz. ``scan_en`` opens every clock gate, and ``test_mode``
bypasses the core reset synchronizer, so that ``core_rst_n`` resets the core domain
directly. Hold ``core_rst_n`` high while the chains shift. A shift through all eight
chains was simulated on the final netlist of run g3 (``make scan-shift``). The block was
timed in the functional and the shift mode only, and capture with ``test_mode`` high was not
timed as a mode of its own.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal (signed off from
1.60 V at ss to 1.95 V at ff). The SRAMs' ``vccd1`` and ``vssd1`` are joined to them
inside. The grid has met1 rails, met4 straps and met5 straps. The met5 straps are 3.2 um
wide and cross the die from west to east.

.. list-table:: met5 straps, run g3
   :header-rows: 1

   * - Net
     - met5 straps
     - Strap centres (y, um)
     - Pins
   * - ``VDD``
     - 37
     - 76.16 to 2,034.56, every 54.4
     - 1.6 x 3.2 um at each end, x = 0 to 1.6 and 3,099.26 to 3,100.86
   * - ``VSS``
     - 37
     - 48.96 to 2,007.36, every 54.4
     - as for ``VDD``

Feed every strap at both ends, on met5, from your own straps or ring. Sign-off computed
the IR drop with a supply at each of these 74 pin ends per net (at x = 1.60 and
3,099.26 um), and the figures below hold only when you connect them all.

Power and IR drop
-----------------

The figures come from the sign-off of each run, at tt_025C_1v80 on the testbench workload
(``test=workload``) at 80 and 50 MHz, with activity from a simulation without cell delays,
so glitch power is left out. Runs u9 and x1 were extracted with the kit update's rules.
The SRAM has only a typical view, and sign-off adds an assumed 3 mW for each SRAM to what
that view gives. Every figure that includes the SRAMs is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run g3
     - Run u9 (release 1.0)
     - Run x1 (handed over)
   * - Total power (estimate)
     - 123.1 mW
     - 124.8 mW
     - 124.8 mW
   * - SRAMs, from the SRAM's typical view
     - 35.5 mW
     - 35.5 mW
     - 35.5 mW
   * - SRAMs, assumed 3 mW each
     - 24.0 mW
     - 24.0 mW
     - 24.0 mW
   * - Clock network
     - 17.4 mW
     - 17.7 mW
     - 17.7 mW
   * - Leakage (estimate, nearly all of it the SRAMs' view)
     - 0.14 mW
     - 0.14 mW
     - 0.14 mW
   * - Static IR drop, ``VDD`` (estimate, limit 3%)
     - 0.42% (7.52 mV)
     - 0.43% (7.69 mV)
     - 0.43% (7.69 mV)
   * - Static IR drop, ``VSS`` (estimate, limit 3%)
     - 0.40% (7.25 mV)
     - 0.41% (7.43 mV)
     - 0.41% (7.43 mV)

Every SRAM port is clocked at every core edge, and the SRAM's view charges 13.81 pJ for
each rising edge at ``clk0`` and ``clk1``. The total power of each run is recorded with
its other sign-off figures in the runs folder.

Channel changes
---------------

The block saves and restores the loop state of each channel, and it relies on the
channelizer that feeds the resampler to behave as follows at every channel change. The
specification gives the reasons in its sections Retune and Hold.

- Stop the samples and let the pipeline drain for 32 core cycles, counted from the edge
  that samples the last sample to the start of the AHB data phase of the ``CTRL.HOLD``
  write. Every decision and correction word of the old channel then still leaves the
  block. Set ``CTRL.HOLD`` before the channelizer switches to the new channel, so that the
  state saved for the old channel is not adapted by the new channel's samples.
- Write ``RETUNE`` with the new index. The block drops every sample from cycle 1 to cycle 7
  of the channel change and accepts samples again from cycle 8. Cycle 0 is the 5th or 6th
  core edge after the AHB data phase of the write starts, depending on the phase of the
  two clocks, so samples are accepted again from the 13th or 14th core edge after it.
- Resume each channel at the carrier phase it had when the block left it. The restore
  check passes only when the carrier phase is close to the saved one (within about
  2 degrees with 256-QAM in the model), and a step of 4 to 45 degrees mostly falls back to
  blind acquisition.
- Keep the timing step at the restart within two samples at the maximum rate, which the
  input FIFO absorbs.

Kit update
----------

The kit update bans 27 cell types (delay buffers, drive-1 clock buffers and inverters, and
the 2111 gates) and raises the capacitance of met1 to met3 by 10% in the layer RC and the
extraction rules. The final database of run g3 holds none of the banned cells (``make
banned-cells``). It was signed off with the kit's rules from before the update; with the
updated rules its setup at ss falls from +0.116 ns to -0.304 ns on 29 endpoints, and 18 pins
miss slew at ss (``make kit-cost``, recorded in the runs folder).

Run u9 re-closes it by ECO on the frozen database (``make eco``, in ``build/qdm_slice_eco``),
in two rounds that each route only the nets they change, every other wire kept:

- Round 1, on the update's parasitics: 7 hold buffers added, 38 cells resized, 20 moved and
  110 nets routed again.
- Round 2, on round 1's own extraction: one buffer added on a net whose ``nand3_4`` driver
  could not mend its slew, 2 cells resized, 1 moved and 6 nets routed again.

No macro moved, and 141,883 of the 141,904 frozen standard cells stand where they were
(99.99%, ``make eco-check``). The ports, pins, pin order and outline are those of run g3
(sign-off's ``frozen`` check), so the pin order documents, the outline, the supplies and the
met5 straps above hold for the ECO database unchanged. Its sign-off with the updated rules
(``make eco-signoff``) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run g3, kit's rules
     - Run u9, updated rules
   * - Setup at ss
     - +0.116 ns
     - +0.030 ns
   * - Hold, worst corner
     - +0.045 ns at ff
     - +0.054 ns at ff
   * - Port skew at ss, ``core_clk``
     - 0.351 ns
     - 0.382 ns
   * - Clock-pin slew at tt
     - 129.3 ps
     - 133.5 ps
   * - Total power (estimate)
     - 123.1 mW
     - 124.8 mW
   * - Static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.42%, 0.40%
     - 0.43%, 0.41%
   * - Hold buffers
     - 1.10% of cell area
     - 1.12% of cell area (648)

The clock tree is the same cell for cell, since the ECO leaves clock cells alone. Section
Clocks gives its insertion delays under the updated rules.

RTL fix ECO
-----------

Run x1 puts the RTL fix (``eco/rtl_fix.patch``) into run u9's database under the updated
kit (``make fix-eco``, in ``build/qdm_slice_fix``). The equalizer's step registers load
once per symbol, and the fabric's synchronizer of the core reset flag is out of the
fabric reset. The specification (section Tap update) and the interface specification
(section Resets) give the behaviour at the ports. Round 1 put a ``mux2_1`` ahead of 30 of
the 31 step registers (the last is a constant 0) and replaced the two scan flops of the
synchronizer by ``sdfxtp_1`` cells without reset, in place. Round 2, on round 1's extraction, buffered the new select net, which runs about 1 mm
from the ``phase[7]`` register to its 33 loads, and one other slow net: 2 cells added, 7
resized and 22 nets routed again in that round. The ports, pins,
pin order and outline are run u9's (sign-off's ``frozen`` check), and the scan chains keep
their order and lengths.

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
   * - Port skew at ss, ``core_clk``
     - 0.382 ns
     - 0.383 ns
   * - Clock-pin slew at tt
     - 133.5 ps
     - 133.5 ps
   * - Total power (estimate)
     - 124.8 mW
     - 124.8 mW
   * - Hold buffers
     - 1.12% of cell area (648)
     - 1.12% of cell area (648)
   * - Scan chains
     - 809, 809, 810, 809, 810, 809, 810, 106
     - the same

Open items
----------

Run x1's ``qdm_slice_fix`` passed every check of its sign-off in the working build, and
the project's pending list is empty. No release run has been made with it. The SRAM has a
typical view only, so every timing path through an SRAM and every power and IR figure
that includes the SRAMs is an estimate.

Hand-off views
--------------

``make views`` writes the views of the signed database into ``build/views/qdm_slice``,
then those of the kit-update ECO's database into ``build/views/qdm_slice_eco`` and those of
the RTL fix ECO's into ``build/views/qdm_slice_fix``. Until an ECO's database exists, its
part stops with a message that names the missing file. ``make views-main``, ``make
views-eco`` and ``make views-fix`` build one part each. The file names below are those
of the first part, and the ECOs' carry ``qdm_slice_eco`` and ``qdm_slice_fix`` in their
place. The cell is ``qdm_slice`` in all three. The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``qdm_slice.gds``
     - layout, a copy of the final GDS
   * - ``qdm_slice.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``)
   * - ``qdm_slice.v``
     - final netlist, fill and tap cells included
   * - ``qdm_slice_CORNER.spef``
     - parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, extracted as sign-off
       extracts, with the kit's max, nom and min rules and its resistance per cut (the
       ECO's with the kit update's rules)
   * - ``qdm_slice_CORNER.lib``
     - timing model of the functional mode at each corner
   * - ``qdm_slice_shift_CORNER.lib``
     - timing model of the shift mode at each corner
   * - ``qdm_slice.func.sdc``, ``qdm_slice.shift.sdc``
     - the block's constraints by mode, self-contained: clocks, case analysis, drivers and
       loads, derates, the budgets as numbers against a fixed reference register, and the
       exceptions

The SPEF files of run g3 equal sign-off's, line for line past the date. ``make views-timing``
reads each corner from the views alone, in a session of its own (the netlist, the corner's
SPEF and ``qdm_slice.func.sdc``, with no database), and writes the worst setup and hold
into ``build/handoff``. On run g3 it gives sign-off's worst slack at ss (setup +0.116 ns,
hold +0.130 ns, a removal path) and its worst hold at tt and ff (+0.092 and +0.045 ns).
Worst setup at tt and ff, on the input ``rs_q[3]``, reads 7 and 11 ps below sign-off's
(+2.531 and +3.079 ns), because one reference register serves all three corners in the
SDC, where sign-off counts the budget from the mean arrival at each corner.

The ECO's views (run u9) behave the same way: their SPEF files equal sign-off's with the
updated rules, past the date, and ``make views-timing`` gives sign-off's setup at ss
(+0.030 ns) and its hold at tt and ff (+0.073 and +0.054 ns). On the RTL fix ECO's views
(run x1) it gives sign-off's setup and hold at ss (+0.057 and +0.144 ns) and its hold at
tt and ff (+0.073 and +0.053 ns).

Each timing model was written in an OpenROAD session of its own, with one corner loaded,
from constraints that hold only the clocks, the case analysis and the exceptions. The
models therefore carry no driving cell at the clock port, no clock uncertainty and no
derate. Apply your own, at least the 5% derates that the block was signed off with. The
SRAM has only a typical view, which the models use at every corner.

For a flat timing run, read ``qdm_slice.v`` under your top and each corner's SPEF with
``read_spef -path`` and the block's instance name.

The kit's SRAM Liberty limits the slew at ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns,
which no kit cell drives at any load. The flow and sign-off hold those pins to the 1.5 ns
limit of the block's constraints instead, and sign-off waives the Liberty limit for that
reason. ``wmask0`` is tied high, and the slew at the 144 address pins reaches at most
0.393 ns at ss, 0.227 ns at tt and 0.160 ns at ff in the handed-over database (run x1,
``make sram-pin-slew`` on its views). A flat timing run with the kit's SRAM view therefore
reports a slew violation on every address pin of all eight macros. The SRAM's setup and hold tables are characterized up
to 0.04 ns only, so the checks at those pins use them beyond their characterized slew.
