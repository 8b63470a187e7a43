Placement timing and the equalizer's adder tree
===============================================

The first placed runs missed core_clk at the slow corner by far more than the 5% of
the period (0.625 ns) allowed at placement. Run p0 used Yosys's ripple-carry adder map
and gave a WNS of -2.624 ns. Kogge-Stone carry logic in synthesis (run p1) brought it to
-2.043 ns for about 7,000 more cells, and left the worst paths in the RTL.

Worst paths of run p1, from ``place_worst_paths.txt``::

    -2.043  u_equalizer.g_lane[0].term_update[9]/Q -> u_equalizer.tree_i[27]/D  depth 65  nand2_1 x28, nand2_2 x10
    -1.204  u_equalizer.g_lane[5].operand_b_i[1]/Q -> u_equalizer.g_lane[5].product_qi[23]/D  depth 41
    -0.623  u_carrier.stage[1]/Q -> taps_flat[408]/D  depth 28

The start point ``term_update[9]`` is a bit of the slot phase register. The tree stage
decoded the slot into a per-lane gate and added the six lanes as a chain of gated
29-bit additions, 65 gates and 13.5 ns deep. Each lane now registers its tree term,
already zero outside its product slots, so the tree is a plain six-operand sum that
Yosys maps as one carry-save tree. The combine stage folds the subtraction of the
second product into the same kind of sum. At synthesis the tree stage then took 7.5 ns.
The multiplier and carrier paths were left alone, because timing repair closed them
once the tree no longer took the repair effort.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
     - p2
   * - WNS (ns)
     - -2.043
     - +0.021
   * - TNS (ns)
     - -125.2
     - 0.000
   * - Synthesized cells
     - 71,177
     - 69,509
   * - Flops
     - 5,460
     - 5,772
   * - Placed cells (no taps)
     - not counted
     - 72,491
   * - Utilization after placement
     - 47.36%
     - 46.56%

Worst paths of run p2::

    0.021  u_equalizer.g_lane[1].operand_b_i[1]/Q -> u_equalizer.g_lane[1].product_qi[22]/D  depth 29
    0.099  u_equalizer.step_half[3]/Q -> u_equalizer.g_lane[0].tree_term_q[25]/D  depth 39
    0.156  u_carrier.stage[5]/Q -> taps_flat[806]/D  depth 32

The testbench passed bit-exactly on the changed RTL. These figures use parasitics
estimated from placement and ideal clocks. Hold (-0.206 ns with ideal clocks) is left
to the clock tree stage, and nothing here was routed.
