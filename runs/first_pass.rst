First pass to GDS and sign-off
==============================

Run f1 took the frozen RTL from synthesis to a GDS and through the whole sign-off in
both modes at every corner. The stages ran as make targets, one after another, from an
empty ``build/`` on commit 8148cfc with the RTL of 76859cc, at 8 OpenROAD threads. While
they ran, the synthesis stage's hash was narrowed from the whole ``design.json`` to the
keys that synthesis reads, and the bench list changed. The stages already built were kept
by date, because synthesis reads none of what changed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Outcome
   * - Synthesis, floorplan, placement
     - 35 min
     - The same database as run p3: WNS +0.002 ns with estimated parasitics
   * - Clock tree
     - 9 min
     - 781 clkbuf_16 under 61 roots, 340 hold buffers (0.66% of cell area), functional
       WNS +0.301 ns and hold +0.050 ns with estimated parasitics
   * - Global route with repair
     - 14 min
     - No overflow on met1 to met4 at adjustments of 0.30, 0.25, 0.15 and 0.10.
       Functional WNS -0.397 ns and hold +0.020 ns with global route parasitics
   * - Detailed route
     - 95 min
     - 0 router markers after 7 iterations (59,896 at the first). Three antenna rounds
       (548, 163 and 87 diodes) left 8 nets
   * - Finish
     - 7 min
     - Fill, GDS, netlist, DEF and SPEF
   * - ``signoff run``, 7 cores
     - 64 min
     - SIGNOFF FAIL: 24 checks passed, 5 failed (rtl, antenna, slack, clocks, electrical)

The global route started at -1.520 ns on ``u_carrier.z0_i[0]``, 1.8 ns worse than the
clock tree's estimate, because the placement-based estimate misses the detours of the
long nets between the carrier loop and the tap bank. Repair at global route recovered it
to -0.397 ns:

.. code-block:: text

   slack   start -> end                                          depth
   -0.397  u_carrier.stage[4]/Q -> taps_flat[224]/D                48
   -0.231  u_equalizer.g_lane[0].product_update/Q -> g_lane[3].sum_i[22]/D   38
   -0.161  u_equalizer.g_lane[0].operand_b_q[1]/Q -> product_iq[23]/D        40

Global route congestion after repair, from the final congestion report:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Overflow
   met1       868464   233821     26.92%           0
   met2       811846   167135     20.59%           0
   met3       648057   135535     20.91%           0
   met4       430968    40905      9.49%           0

Extraction
----------

The finish stage extracted with the platform's own rules and reported a functional WNS of
-0.035 ns and a hold slack of -0.054 ns. Sign-off extracts with the kit's maximum-RC
rules at the slow corner and its minimum-RC rules at the fast one, and sets each cut
layer's resistance, which the technology LEF leaves out. With those, the same layout
gives -0.444 ns. The flow's own figures after routing were therefore 0.41 ns
optimistic. The timing ECO stage now extracts exactly as sign-off does, and its starting
figures equal sign-off's to the picosecond (-0.444 ns setup, -0.082 ns hold at ss).

Sign-off results
----------------

``signoff run signoff/qdm_slice.toml --record -j 7`` through ``make signoff``, on the
database and GDS of run f1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, goals
     - pass (69,501 synthesized cells, 11 cycles per symbol)
   * - bench, coverage, mutants, gatesim
     - pass (12 runs on the RTL, 24 gate-level runs on the synthesized and final
       netlists)
   * - equiv, crossings
     - pass, in functional mode with scan and test held off
   * - rtl
     - fail: ``design.json`` gave ``ahb_hresetn`` as a synchronous reset, but it clears
       its registers asynchronously and is only released in step with the clock
   * - placement, macros, grid, routing, parasitics, corners
     - pass
   * - power, ir
     - pass: 121.6 mW on the workload, static drop within 3% with both ends of every
       met5 strap fed
   * - drc, lvs
     - pass: no DRC marker in the GDS, every pin on its net (SRAMs as black boxes)
   * - antenna
     - fail: 8 nets
   * - slack
     - fail: setup -0.444 ns at ss, hold -0.082 ns at ss and -0.027 ns at tt
   * - clocks
     - fail: clock slew at tt, port skew at ss and tt
   * - electrical
     - fail: slew and capacitance
   * - sdc, constrained, exceptions
     - pass

The project's own checks ran after it in the same ``make signoff``: the floorplan and
scan targets, the four-state reset simulation, the restore and carrier-loop latencies
(7 and 11 cycles), the hold-buffer share (533 buffers, 0.96% of the cell area), the
banned-cell check on the final database and the scan shift simulation on the final
netlist.

Misses and their causes
-----------------------

Each miss is in ``signoff/pending`` with its figure.

- **rtl.** The fabric reset entry of ``design.json`` now says ``"sync": false``, which
  is how the specification describes it (asserted asynchronously, released
  synchronously). The RTL did not change.
- **slack.** The worst setup path runs from ``taps_flat[56]`` through the carrier's
  stage decode, which is broadcast over the tap bank, to ``taps_flat[392]``: 16.64 ns of
  arrival against 16.19 ns required. The one hold miss is a scan data pin,
  ``taps_flat[783]/SCD``, at 5.097 ns against 5.179 ns. Both were repaired in the flow
  against parasitics that were too light (see Extraction).
- **electrical.** The 1,910 slew misses at ss are mostly nets that global route
  estimated as short and that the extraction shows long, such as the state store's
  write data into SRAM 2, where a diode from antenna repair also hangs on the net
  (4.573 ns). The same estimate let ``u_equalizer.ws_load_data[66]`` drive 343.9 fF.
- **clocks.** Of the 914 clock pins over 150 ps at tt, nearly all hang on the two
  leaf buffers below each of the 32 tap-bank clock gates, each of which drives 12 to 19
  tap registers spread over the multiplier array. The port skew miss is the state
  store's write-data registers behind the save gate, whose branch the balancing left
  1.09 ns late: the balancing only pads early branches.
- **antenna.** All 8 nets end on ``din0`` of SRAM 5 through one long met4 wire, and
  the diodes that repair placed did not bring the side-area ratio under the limit.

Not run or not checked
----------------------

- The timing ECO was not part of run f1. Its runs on the f1 routing, and the partial
  sign-off of the result (run f2), are in ``timing_eco``.
- The flow times hold only at ss and ff. Sign-off also times it at tt, where the same
  scan data path missed by 0.027 ns.
- The clock tree was not rebuilt after the clock slew and port skew misses were seen.

Outline at RTL freeze
---------------------

The RTL is frozen with this run (RTL of commit 76859cc, unchanged since). The 46%
starting utilization gives this outline, which can join the limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die width
     - 3,100.86 um
   * - Die height
     - 2,067.20 um
   * - Die area
     - 6.410 mm2 (6,410,098 um2)
   * - Core
     - 3,060.38 x 2,023.68 um
   * - Starting utilization
     - 46.01%
