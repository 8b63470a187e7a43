Clock tree and global route trials
==================================

These runs took the placement of run p2 (density 0.60) through the clock tree and into
global route. None reached detailed route. They decided the clock tree settings, the
order of antenna and timing repair, and, with the density probe of run p3, the
placement density.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - b1
     - Stock clock tree, global route at 0.45, 0.35, 0.20, 0.15
     - After the tree, functional WNS +0.074 ns at ss, hold +0.050 ns at ff, 355 hold
       buffers (0.70% of cell area). Global route kept 12,755 gcells of overflow and was
       stopped at round 52
   * - b2
     - Adjustments 0.30, 0.25, 0.15, 0.10 with pin access before global route
     - Overflow not cleared after 69 rounds, stopped
   * - b3
     - The same adjustments, pin access left to the detailed router
     - 0 overflow after 20 rounds. WNS -0.612 ns and hold -0.124 ns at global route;
       repair reached -0.293 ns, then antenna repair added about 9,500 diodes on 1,352
       nets and their legalization undid part of it
   * - b4
     - Clock net repair after balancing (repair_clock_nets, 300 um wires)
     - 141 buffers on 66 clock nets made the SRAM clocks late: WNS -1.023 ns, 1,026
       hold buffers (2.0%), and global route congestion (GRT-0116). Reverted
   * - b5
     - One clkbuf_16 at each clock port, antenna repair before timing repair
     - Stopped in repair at global route when the session ended

The clock tree reports a WNS of -0.926 ns in the flow's own timing, which times scan_en
with a free case analysis: the path is scan_en through a hold delay cell into the SCE
pins of the fabric domain, under the 12.5 ns bound of the core-to-fabric crossing. The
sign-off modes hold scan_en constant, so that path does not exist there.

Notes from b3 for the next run: the core_clk port net carries 0.552 pF with a 1.42 ns
slew at the tree's root (limit 1.5 ns), and the worst data path (a lane operand
register to its multiplier) hangs on a buf_4 driving 0.344 pF of wire. Both point to
the spread of the lanes across the centre band, which the placement density of run p3
changes again, so they are to be judged on p3.
