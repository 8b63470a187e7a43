Timing and antenna ECO on the routed database
=============================================

Run f1 missed setup by 0.444 ns, hold by 0.082 ns, slew and capacitance on the
extracted wires, and the antenna rule on 8 nets into SRAM 5 (``first_pass``). The
misses come from repair against parasitics that were too light, so the ECO stage
(``make eco``, ``5_eco.odb``) repairs the routed database of run f1 against parasitics
extracted exactly as sign-off extracts them, and routes again only what it changed.

The stage extracts the routed database at maximum RC for the slow corner and minimum
RC for the fast corner, with the kit's resistance per cut. It buffers each SRAM input
that still breaks the antenna rule beside the macro pin, repairs slew and capacitance,
repairs setup in the functional mode, and repairs hold with scan and test free so that
the shift paths are repaired too. It then removes the wires of every net whose pins
changed or moved and routes those nets again.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e1
     - Platform extraction rules, setup and hold repair with scan and test free
     - Starting WNS -0.035 ns, 0.41 ns lighter than sign-off. Setup repair stopped at
       the scan enables of the fabric domain. Stopped
   * - e2
     - The kit's maximum- and minimum-RC rules and cut resistances, antenna buffers
     - Starting figures equal to sign-off's (-0.444 ns setup, -0.082 ns hold at ss).
       Setup repair again stopped at the scan enables, at -0.147 ns. Stopped
   * - e3
     - Setup repaired in the functional mode alone
     - Functional WNS +0.083 ns after 8 resized cells, hold +0.051 ns after 8 hold
       buffers. Stopped to add slew repair
   * - e4
     - Slew and capacitance repair first (78 resized cells, 27 buffers on 138 nets)
     - The detailed router stopped with DRT-1010 on 130 nets: the extraction at the
       start of the session had rewritten the router's patches as diagonal wires
   * - e5
     - Extraction of the routed database in a session of its own
     - Routed with 0 markers after two antenna rounds, in 63 min. Functional WNS +0.099 ns at ss, hold -0.102 ns at ff on one scan data pin, 1 antenna net

Run e5 is the stage as committed. Its figures, from the stage's own extraction of the
ECO database, which is sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f1 (sign-off)
     - After e5 (flow)
   * - Functional setup WNS at ss
     - -0.444 ns, 4 endpoints
     - +0.099 ns
   * - Hold WNS at ff
     - +0.005 ns
     - -0.102 ns, 1 endpoint
   * - Hold WNS at ss
     - -0.082 ns
     - -0.027 ns
   * - Antenna nets
     - 8
     - 1 (``din0[10]`` of SRAM 5)
   * - Cells changed
     - 
     - 8 antenna buffers, 27 slew buffers, 8 hold buffers, 86 resized cells
   * - Hold buffers
     - 0.92% of cell area
     - 0.93%

The new hold miss is ``u_state_store.g_macro[0].u_sram.din0[16]`` into
``ss_write_data[9]/SCD``, a scan link between two registers on the save clock's branch.
Its net was rerouted after the hold repair (the slew repair and the antenna diodes of
the two later rounds touched it), so the repair never saw its final wire. The next
round of the stage should repair hold again after the last antenna round and route once
more, or hold a larger margin on the scan links.

The one antenna net left is again a ``din0`` input of SRAM 5. Its buffer was placed
beside the pin, and the rerouted wire from the buffer still climbs to met4 over the
macro's edge. Diodes in two more rounds cleared the other seven nets.

The clock slew and port skew misses of run f1 are not touched by this stage; they need
the clock tree of the tap-bank gates rebuilt with smaller clusters and the late save
gate branch pulled in.

Sign-off on the ECO database
----------------------------

Run f2 is the finish stage on ``5_eco.odb`` and a ``signoff run`` of every layout,
logic and timing check but drc and lvs, which were left out for time, and without the
function checks, whose RTL and bench did not change (``--only`` lock, design, size,
structure, equiv, crossings, placement, macros, grid, routing, antenna, power, ir,
parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, at 8 cores).
The verdict is PARTIAL. A second run of lvs alone on the f2 GDS passed (10 of 10 items,
SRAMs as black boxes); drc on the f2 GDS had not finished when this was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Run f1
     - Run f2
   * - slack
     - setup -0.444 ns at ss; hold -0.082 ns at ss, -0.027 ns at tt
     - setup met at every corner; hold -0.027 ns at ss, -0.122 ns at tt, -0.102 ns at
       ff, one scan link
   * - electrical
     - 1,910 slew and 103 capacitance misses at ss
     - 167 slew and 17 capacitance misses at ss
   * - antenna
     - 8 nets
     - 1 net
   * - clocks
     - slew 585 ps at tt on 914 pins, port skew 0.953 ns
     - unchanged (589 ps, 0.953 ns)
   * - equiv, crossings, structure, routing, power, grid, parasitics, sdc
     - pass
     - pass

The remaining slew misses are on the SRAMs' own pins (a port 1 clock at 2.283 ns and
address pins up to 2.039 ns) and on nets the ECO did not reach. The own checks on the
f2 database pass: 541 hold buffers are 0.98% of the cell area, and no banned cell is
placed.

``runs/signoff.csv`` still holds the figures of the full run f1. Setup slack moved by
more than 2% of the period, so the next full run is to be made with ``--record``.
