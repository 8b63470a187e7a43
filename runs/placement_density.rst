Placement density and global route
==================================

The first global routes ran on run p2, placed at the placer's target density of 0.60.
The placer packed the equalizer into the middle of the centre band: standard cells
covered 55 to 61% of the rows between x = 800 and 2,200 um, while the west and east ends
of the band were 1 to 2% full. With layer adjustments of 0.45, 0.35, 0.20 and 0.15 on
met1 to met4, global route still had 12,755 gcells of overflow after two rounds and had
not cleared it after 50. Lighter adjustments (0.30, 0.25, 0.15, 0.10) cleared it, but only
by lending the detailed router less room than it needs.

Run p3 places at a target density of 0.45. A global route on its placement (before the
clock tree, 30 rounds, the same 0.45 to 0.15 adjustments) ended with five gcells over by
one track, all in the gcell row at y = 600.3 to 607.2 um that holds the south macro
row's port 1 edge::

    violation type: Vertical congestion
        srcs: net:u_state_store.g_macro\[1\].read_data\[15\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (841.8000, 600.3000) - (848.7000, 607.2000) on Layer -

.. list-table::
   :header-rows: 1

   * - Figure
     - p2 (0.60)
     - p3 (0.45)
   * - WNS at placement (ns)
     - +0.021
     - +0.002
   * - TNS at placement (ns)
     - 0.000
     - 0.000
   * - Global route overflow, adjustments 0.45 to 0.15
     - 12,755 gcells after 2 rounds
     - 5 gcells after 30 rounds
   * - Utilization after placement
     - 46.56%
     - 46.68%

The probe ran at 6 threads and the flow's run p3 at 8; both gave the same placement
figures. The clock tree and the full global route with repair were not yet run on p3.
