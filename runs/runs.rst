Runs
====

Every run of the flow that decided something, newest last. Setup figures are for
core_clk at ss_100C_1v60 with 5% derates and the setup uncertainty. Before the clock
tree, hold is judged with ideal clocks and is repaired only after the tree. Standard
cell area leaves out taps and the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p0
     - a7c264e, ripple-carry adders
     - Placement
     - -2.624
     - -184.2
     - -0.222 ideal
     - not routed
     - not run
     - not kept
     - ``placement_tree``
   * - p1
     - a7c264e, Kogge-Stone adders
     - Placement
     - -2.043
     - -125.2
     - -0.223 ideal
     - not routed
     - not run
     - 579,436
     - ``placement_tree``
   * - p2
     - 76859cc, flow of 7957660
     - Placement
     - +0.021
     - 0.000
     - -0.206 ideal
     - not routed
     - not run
     - 544,229
     - ``placement_tree``

   * - p3
     - 76859cc, placement density 0.45
     - Placement, global route probe
     - +0.002
     - 0.000
     - -0.229 ideal
     - 5 gcells over by 1
     - not run
     - 551,978
     - ``placement_density``

   * - b1 to b5
     - 76859cc, placement p2
     - Clock tree, global route
     - -0.612 (b3, at global route)
     - -13.3 (b3)
     - -0.124 ff (b3)
     - 12,755 (b1), 0 (b3)
     - not run
     - not counted
     - ``backend_trials``

   * - f1 clock tree
     - 76859cc, flow of 8148cfc, placement p3
     - Clock tree
     - +0.301
     - 0.000
     - +0.050 ff
     - not routed
     - not run
     - 583,980
     - ``first_pass``
   * - f1 global route
     - the same
     - Global route with repair
     - -0.397
     - -5.204
     - +0.020 ff
     - 0
     - not run
     - 621,594
     - ``first_pass``
   * - f1 sign-off
     - the same
     - Detailed route, GDS, full sign-off
     - -0.444 (sign-off, ss, max RC)
     - -0.910 (4 endpoints)
     - -0.082 ss, -0.027 tt
     - 0
     - 0 router markers, 0 DRC, LVS clean, 8 antenna nets
     - 623,591
     - ``first_pass``
   * - f2 ECO sign-off
     - 76859cc, flow of c2cf017, routing of f1
     - Timing ECO, GDS, sign-off without drc, lvs and function checks
     - +0.099 (flow), setup met (sign-off)
     - 0.000
     - -0.102 ff, -0.122 tt, -0.027 ss
     - 0
     - 0 router markers, LVS clean, DRC not finished, 1 antenna net
     - 624,379
     - ``timing_eco``

   * - f3 clean sign-off
     - 76859cc, flow of e17010c, clean checkout
     - Every stage from an empty build, GDS, full sign-off, own checks
     - +0.099 (sign-off, ss, max RC)
     - 0.000
     - -0.122 tt, -0.102 ff, -0.027 ss
     - 0
     - 0 router markers, 0 DRC, LVS clean, 1 antenna net
     - 624,379
     - ``clean_signoff``
   * - f4 ECO trial
     - 76859cc, flow of fafe89d, routing of f1
     - SRAM pin ECO, GDS, sign-off of slack, clocks, electrical and antenna
     - +0.053 (sign-off)
     - 0.000
     - +0.041 (sign-off, every corner)
     - 0
     - 0 router markers, 2 antenna nets, DRC not run
     - 629,710
     - ``clock_sram_eco``

   * - g1 trial
     - 76859cc, flow of 575e8c9 and 04c5467
     - Placement, clock tree, global route stopped in repair
     - +0.295 (clock tree, functional mode)
     - 0.000
     - +0.029 ff
     - 0 (5.37 m)
     - not routed
     - 583,785
     - ``closure_g2``
   * - g2
     - 1da179d, flow of 04c5467
     - Detailed route, sign-off probe of the routed database; repair stopped with DRT-1231
     - -0.015 (global route, functional mode), +0.010 (probe)
     - -0.015
     - +0.031 ff (global route)
     - 0 (5.41 m)
     - 0 router markers, 0 antenna nets
     - 647,775 (global route)
     - ``closure_g2``
   * - g2c
     - 1da179d, clean checkout of fee89c3, resumed at 8707b5c from the repair stage
     - Routed database byte for byte as g2; repair round 1 stopped in its detailed route
     - -0.626 before the repair's setup repair (functional mode, extracted)
     - -123.5
     - 232 hold endpoints repaired
     - not run
     - 93,631 router violations after the 2nd pass, not converging
     - not kept
     - ``closure_g2``
   * - g2d
     - 1da179d, empty ``build/`` on a new machine at ad1e4a8, repair stage of 6e45bb6
     - Routed database rebuilt in 1 h 45 min; repair round 1 routed again from its guides with every wire removed
     - -0.647 before the repair's setup repair, +0.213 after it (functional mode, repair's estimate)
     - -124.2 before
     - 232 hold endpoints repaired
     - 0 (global route)
     - 116,932, 98,943, 94,731, 62,407 router violations after the first four passes
     - 648,901 before the repair
     - ``closure_g2``
   * - g2e
     - 1da179d, repair stage of 0663c36 on g2d's round 1 edits
     - Round 1 routed again after a full global route, 0 router violations; round 2's edits stopped on an error in the clone of far clock drivers
     - -1.087 on the new wires (scan and test free)
     - -119.3
     - -0.112 ff, -0.185 ss, -0.154 tt
     - 0 (global route)
     - 0 router markers; 13 antenna nets before the third antenna round
     - 662,522
     - ``closure_g2``
   * - g2f
     - 1da179d, repair stage of 60fd847 and 40ad1e6 on g2d's routed database
     - Clone judged on port-path registers; round 1 routed with the unchanged wires kept, first with every guide, then with guides only on unrouted nets; both stopped
     - +0.012 before, +0.405 after the setup repair (functional mode, repair's estimate)
     - -120.5 before
     - 48 hold endpoints repaired
     - not run
     - 16,534 router violations after the fifth pass; 38,112 at 80% of the first
     - not kept
     - ``closure_g2``
   * - g2g
     - 1da179d, repair stage of 27096ce on g2d's routed database
     - Two repair rounds, each routed again after a full global route with antenna repair on it
     - -0.490 (functional mode, repair report on its own extraction)
     - -2.708
     - -0.047 ff, -0.051 ss, -0.044 tt (functional mode)
     - 0 (global route)
     - 0 router markers, 0 antenna nets after each round; 1,031 slew and capacitance pins over at ss, 792 of them diode pins
     - 681,482
     - ``closure_g2``
   * - g2h
     - 1da179d, global route stage of 70f1937 with a slew repair after the diodes, from g2's tree
     - Routed database, sign-off probe: setup -0.034 ns on 1 endpoint, hold met, 49 slew and 3 capacitance misses, 1 antenna net, 6 clock pins at 158 ps, port skew 0.538 ns
     - -0.172 (global route, functional mode); -0.034 (probe of the routed database)
     - -0.301 (global route)
     - +0.031 ff (global route); met (probe)
     - 0
     - 0 router markers; 0 slew and capacitance misses at global route (g2: 2,290)
     - 650,712 (global route)
     - ``closure_g2``
   * - g3
     - 1da179d, g2h's stages to the route, repair stage of ce1e882
     - Signed off: two kept-wire repair rounds (601 and 42 nets routed again), finish, full sign-off; release run SIGNOFF PASS from a clean clone
     - +0.116 (sign-off)
     - 0
     - +0.045 ff, +0.091 tt, +0.130 ss (sign-off, functional mode)
     - none reported (incremental global routes)
     - 0 router violations, DRC clean, 0 antenna nets
     - 653,712
     - ``closure_g3``
   * - u6
     - g3's final database, ECO of ce1e882
     - Kit-update ECO (7 added, 33 resized, 17 moved, 97 nets routed again); its sign-off in the release run: SIGNOFF FAIL
     - -0.064 (updated rules, sign-off)
     - -0.166
     - +0.054 (sign-off)
     - none reported
     - 0 antenna nets, DRC clean; 2 slew pins over at ss
     - 653,970
     - ``closure_g3``
   * - u7
     - g3's final database, ECO of 8328472
     - One round with margins (slew 20%, capacitance 15%, setup 0.2 ns): 25 added, 211 resized, 86 moved, 653 nets; detailed route stalled (35,653 to 8,094 violations in eight passes) and was stopped
     - +0.009 (session estimate only)
     -
     -
     -
     - no database
     -
     - ``kit_update``
   * - u8
     - g3's final database, two-round ECO of 03bd2f0 with pin swaps
     - Round 1 as u6; round 2 swapped pins on 3 cells and resized 6 (19 nets); the slow ``nand3_4`` net was left
     - -0.054 (updated rules, own extraction)
     - -0.120
     - +0.054 ff
     - none reported
     - 2 slew pins over at ss
     -
     - ``kit_update``
   * - u9
     - g3's final database, two-round ECO of 03bd2f0
     - Round 1: 7 added, 38 resized, 20 moved, 110 nets; round 2: 1 added, 2 resized, 1 moved, 6 nets; every check of its sign-off passed (the two pending rows then removed)
     - +0.030 (updated rules, sign-off)
     - 0
     - +0.054 ff, +0.073 tt, +0.145 ss (sign-off, functional mode)
     - none reported
     - 0 router violations, DRC and LVS clean, 0 antenna nets, no slew or capacitance miss
     - 653,995
     - ``kit_update``
   * - r1
     - b75d356 to c917583 (no flow-stage input changed), fresh clone
     - Release run: one ``make signoff`` from an empty ``build/``; SIGNOFF PASS for ``qdm_slice`` and ``qdm_slice_eco``, every own check passed; databases equal to g3 and u9
     - +0.116; +0.030 (ECO)
     - 0
     - +0.045; +0.054 (ECO)
     - none reported
     - DRC and LVS clean, 0 antenna nets (both)
     - 653,712; 653,995
     - ``release``
   * - u10
     - g3's final database, the kit-update ECO on the shared round steps of 2587f3b
     - Both rounds repeated in a second checkout; ``kit_eco_1.odb``, ``kit_eco.odb`` and ``kit_eco.v`` equal u9's byte for byte
     - as u9
     - 0
     - as u9
     - none reported
     - as u9
     - 653,995
     - ``kit_update``
   * - w1
     - u9's database, power ECO of 812a669
     - Round 1 stopped in detailed routing: the write select's copy drove the eight enables across the die from one drive-1 register
     - not extracted
     -
     -
     - none reported
     - not finished
     -
     - ``power_eco``
   * - w2
     - u9's database, power ECO with the copied buffer tree
     - Round 1: 49 added, 14 removed, 1 resized, 101 nets; extraction: the copy missed slew (2.89 ns) and capacitance; gating check +1.114 ns at ss
     - +0.050 (updated rules, own extraction)
     - 0
     - +0.043 ff (own extraction)
     - none reported
     - 2 antenna nets
     -
     - ``power_eco``
   * - w3
     - u9's database, power ECO with the copy at the select's cell
     - Round 1 as w2 with no electrical miss; round 2 stopped (STA-0341), its script edited during the run
     - +0.050 (own extraction)
     - 0
     - +0.045 ff (own extraction)
     - none reported
     - 2 antenna nets
     -
     - ``power_eco``
   * - w4
     - u9's database, power ECO of 2587f3b
     - Round 1: 49 added, 14 removed, 1 resized, 101 nets; round 2: 7 added, 1 resized, 1 moved, 17 nets; sign-off in the working build passed every check, its record row then written
     - +0.053 (updated rules, sign-off)
     - 0
     - +0.053 ff, +0.078 tt, +0.148 ss (sign-off, functional mode)
     - none reported
     - 0 router violations, DRC and LVS clean, 0 antenna nets, 89.4 mW (estimate)
     - 654,871
     - ``power_eco``
   * - r2
     - fe035dc, fresh clone beside the locked files
     - Release run of 1.1: one ``make signoff``, 5 h 28 min; SIGNOFF PASS for ``qdm_slice`` and ``qdm_slice_eco`` (databases equal to g3 and u9), SIGNOFF FAIL for ``qdm_slice_power`` on the record's excepted-endpoint count (12,360 against 12,400), its power ECO not repeating w4; every own check passed
     - +0.116; +0.030 (ECO); +0.053 (power ECO)
     - 0
     - +0.045; +0.054 (ECO); +0.050 (power ECO)
     - none reported
     - DRC and LVS clean, 0 antenna nets (all three)
     - 653,712; 653,995; 654,799
     - ``release``
   * - w5
     - kit-update ECO database (u9), power ECO of c32b97b (macros in order of name)
     - Round 1 only, in the working build and in r2's clone side by side: 49 added, 14 removed, 1 resized, 101 nets; ``power_eco_1.odb`` equal in both (eafef7fc)
     - not extracted
     -
     -
     - none reported
     - not finished
     -
     - ``release``
   * - x1
     - u9's database, RTL fix ECO of 4137d2d (``eco/rtl_fix.patch``), run at 6094548 from an empty build (g3 and u9 rebuilt equal)
     - Round 1: 30 multiplexers, 2 flops without reset, 31 registers renamed, 135 nets; round 2: 2 buffers on round 1's extraction, 7 resized, 22 nets; sign-off with ``--record`` in the working build, SIGNOFF PASS, every own check passed
     - +0.057 (updated rules, sign-off)
     - 0
     - +0.053 ff, +0.073 tt, +0.144 ss (sign-off, functional mode)
     - none reported
     - 0 router violations, DRC and LVS clean, 0 antenna nets, 124.8 mW (estimate)
     - 654,409
     - ``rtl_fix``

The model run that set the register defaults and the first synthesis are recorded in
``model_defaults`` and ``synthesis_sizing``.
