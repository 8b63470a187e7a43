First synthesis and sizing
==========================

The first synthesis of the complete RTL decided ``NUM_CMAC`` and checked the outline
against the macro rows. It ran with ``make synth`` on the RTL of commit a7c264e.

.. list-table::
   :header-rows: 1

   * - ``NUM_CMAC``
     - Equalizer cells
     - Equalizer area (um2)
   * - 6
     - 42,395
     - 285,387
   * - 7
     - 47,545
     - 319,336
   * - 8
     - 53,061
     - 355,577

The equalizer counts come from Yosys runs of the unit alone, mapped to sky130hd at
ss_100C_1v60 with the flow's settings. The whole slice mapped to 64,176 cells at 6
(60,926 without buffers and ties), 0.443 mm2 of standard cells. The 24 lane multipliers
alone take about 18,700 cells, so 6 is the setting nearest the planned 36,000 cells and
was kept. The area is close to the planned 0.45 mm2, but the count is 1.7 times the
plan, because the mapped multipliers and adders are built from many small cells.

With that area the 46% outline gives a core of 3,041.5 x 2,010.1 um. A macro row needs
2,892 um at 40 um channels and 2,952 um at 60 um, so the full 59.8 um channels fit with
end channels of 64.9 um. The floorplan check in CI holds both.

The cell count has since grown with the faster adders and the timing fixes (see the
table of runs). It stays under the 72,000 cells of the specification's ceiling.
