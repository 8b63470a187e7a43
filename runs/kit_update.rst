Kit update on the signed routing of run f3
==========================================

The kit owner's update bans the delay-gate and delay-metal buffers, the clock buffers
and inverters of drive 1 and the 2111 AOI and OAI gates, and raises the wire
capacitance of met1, met2 and met3 by 10%. This record gives what the update costs on
the routed database of run f3 (``build/qdm_slice/6_final.odb``, md5 ``fa163403db6a``)
and the ECO that repairs it.

Updated views
-------------

``make kit-update`` runs ``scripts/kit_update.py``, which reads the installed kit,
leaves it unchanged and writes its views under ``build/kit_update/``:

- ``dont_use.txt``, the banned cells, classified by the Liberty function of their
  output and by their drive at each of the three sign-off corners, which must agree;
- ``setRC.tcl``, the platform's layer RC with met1 to met3 capacitance times 1.10;
- ``rules.openrcx.sky130A.{min,nom,max}.calibre``, the kit's OpenRCX rules with the
  coupling and fringe capacitance of every met1, met2 and met3 table times 1.10.
  Resistance tables and the other layers are unchanged.

The script stops when a banned family, a layer or a capacitance table is missing.
``make kit-update-faults`` feeds it three planted bad inputs from
``tests/cases/kit_update/`` (a Liberty without the a2111oi gates, a layer RC without
met2, rules without met3) and passes only if each run stops with its message.

From ``build/kit_update/kit_update.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Kit
     - Updated
   * - Banned cells
     - 
     - 27: 6 delay buffers, 6 clock buffers and 2 clock inverters of drive 1,
       13 cells of the 2111 functions (the same 27 that ``check_banned_cells.tcl`` bans)
   * - met1 layer RC (pF/um)
     - 1.72375e-04
     - 1.89613e-04
   * - met2 layer RC (pF/um)
     - 1.36233e-04
     - 1.49856e-04
   * - met3 layer RC (pF/um)
     - 2.14962e-04
     - 2.36458e-04
   * - Max rules, met1 over substrate at 0.14 um, coupling and fringe (pF/um)
     - 9.88048e-05, 1.0111e-05
     - 1.08685e-04, 1.11221e-05

Cost on run f3 (run u1)
-----------------------

Run u1 is ``make -j4 kit-cost``. ``eco/parasitics.tcl`` extracts the f3 database
with the kit's and with the updated rules (max RC at ss, nominal at tt, min RC at
ff, the kit's resistance per cut), and ``eco/corner_timing.tcl`` times each mode at
each corner in a session of its own, as sign-off does. The SPEF files from the kit's
rules equal those of the f3 sign-off but for their date line, and every figure in the
kit column equals the f3 sign-off's.

Total net capacitance rises by 9.5% at every corner (815.0 to 892.2 pF at ss). The
functional mode loses 0.404 ns of setup at ss, and 85 endpoints fail.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns), kit / updated
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew misses
     - Capacitance misses
   * - func, ss
     - +0.099 / -0.305
     - 0.000 / -9.364 (85 endpoints)
     - -0.027 / -0.082
     - 167 / 982
     - 17 / 80
   * - func, tt
     - +2.546 / +2.474
     - 0.000 / 0.000
     - -0.122 / -0.150
     - 0 / 1
     - 3 / 13
   * - func, ff
     - +3.097 / +3.053
     - 0.000 / 0.000
     - -0.102 / -0.118
     - 0 / 0
     - 1 / 3
   * - shift, ss
     - +3.954 / +3.548
     - 0.000 / 0.000
     - -0.027 / -0.082
     - 167 / 982
     - 17 / 80
   * - shift, tt
     - +8.219 / +8.018
     - 0.000 / 0.000
     - -0.122 / -0.150
     - 0 / 1
     - 3 / 13
   * - shift, ff
     - +9.788 / +9.689
     - 0.000 / 0.000
     - -0.102 / -0.118
     - 0 / 0
     - 1 / 3

The worst functional path at ss after the update runs from ``u_carrier.stage[7]``
into ``u_carrier.product_ci[24]`` (slack -0.305 ns). The hold miss stays on the scan
link into ``ss_write_data[9]`` that f3 missed, and at tt a second endpoint,
``ss_write_data[220]``, misses by 3 ps. Slew and capacitance
misses are counted by ``report_check_types`` with the SRAM's run-time view, so its
address and mask pins are held to the SDC's 1.5 ns. Fanout has no miss before or
after.

A flow that must absorb the update without an ECO needs about 0.41 ns more setup
margin at ss in the functional mode than run f3 had.
