Clock tree and SRAM pin ECO
===========================

Run f2 left the clock slew and port skew misses of run f1 untouched, 167 slew and 17
capacitance misses on SRAM pins and nearby nets, one antenna net into SRAM 5 and one
hold miss on a scan link (``timing_eco``). Their causes were read from sign-off's f2
reports and from the f2 database in OpenROAD with sign-off's tt parasitics:

- The 57 clock gates are ``sdlclkp_1``. A tap-bank gate drives two leaf buffers
  264 um apart through 123 fF, and its output slew is 1.187 ns at tt (delay 1.0 ns).
- The leaf buffers of the tap banks (``clkbuf_16``) each drive 13 to 18 registers in a
  row across the multiplier array, 190 to 210 fF, and give 0.19 to 0.27 ns at the
  registers at tt. The save clock's second level drives 16 loads over 528 x 571 um
  (576 fF, 0.59 ns at ``ss_write_data[219]``), and its branch is the late one of the
  port skew (``ss_write_data[51]`` at 5.406 ns against a mean of 4.453 ns at ss).
- The clock tree step padded each SRAM clock pin with a buffer placed at the macro's
  origin rather than at the pin: SRAM 2's ``clk1`` pin lies 650 um from its
  ``clkbuf_2``, hence 2.283 ns at ss.
- 350 of the 472 SRAM inputs sit on nets that reach more than 500 um, since address and
  write data are shared between macros. Antenna repair had hung 1,795 diodes on them
  (up to 30 on one net, in clusters 700 um apart). ``din0[10]`` of SRAM 5 is driven
  from 730 um away, around the macro.
- 157 SRAM outputs have loads more than 50 um away; ``dout1[10]`` of SRAM 2 carries
  62 fF against the macro's 27.56 fF.
- The scan link that missed hold joins the stage clock of SRAM 0 (2.33 ns at tt) to
  the save clock (3.16 ns): the hold miss is the same late save branch.

Trials on the clock tree
------------------------

The first version of the stage also swapped every clock gate for ``sdlclkp_4`` and gave
each clock buffer whose loads saw more than 0.15 ns at the slow corner copies of itself
on the same input, each driving a compact share of its loads (halved along the longer
side), so that no level was added. Global routing of the changed nets alone, on the f1
routing, 4 threads, no detailed route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes
     - Nets rerouted
     - Overflow (gcell edges)
   * - B
     - SRAM pin buffers alone
     - 999 signal
     - 0
   * - C1
     - Clock changes alone, every clock buffer above the target split and moved to its
       share's centre (325 copies)
     - 609 clock, 45 signal
     - 4,162 (met3 1,931, met4 1,771)
   * - A1
     - All changes as C1, clock nets allowed on met1 to met4
     - 1,044 signal, 609 clock
     - 2,338
   * - C2
     - Clock changes alone, only buffers that drive registers split, each left in place
       (173 copies)
     - 406 clock, 45 signal
     - 2,771
   * - A2
     - All changes as C2
     - 1,044 signal, 406 clock
     - 2,621

The full stage with the changes of C1 stopped in global routing (GRT-0232). With those
of C2, and global routing allowed to finish with its overflow, the detailed router
cleared every marker, but the design's wire grew from 4.12 m to
4.88 m (met4 from 258 mm to 431 mm) for 1,727 rerouted nets, and the antenna repair
that followed crashed in OpenROAD (signal 11 in ``RepairAntennas::setDiodeLoc``, after
1,795 diodes had been removed while global routing was in its incremental mode). Setup
repair had started from -1.229 ns on 613 tap registers, which the faster gates had
moved earlier.

The clock changes were therefore taken out of the stage. The clock tree misses are to be
mended where the tree is built, with the gates sized and the leaves clustered there,
rather than by rerouting most of the tree in an already routed block.

A second full run kept only the SRAM pin buffers and the moved SRAM clock drivers, and
still removed the 1,795 diodes on the buffered nets, now before global routing took its
incremental view. It rerouted 717 nets clean, but 165 nets then broke the antenna rule
(f2 had 11 at this point), and antenna repair crashed in the same place. The removed
diodes had guarded the long shared wires, which now end on the new buffers' inputs. The
cause of the crash was not found; both crashed runs had removed diodes.

What the f4 stage did
---------------------

The f4 stage (``flow/qdm_slice/eco.tcl`` with ``flow/lib/eco_repair.tcl``), on the
routed database and on parasitics extracted as sign-off extracts them:

1. a buffer that drives one SRAM clock pin alone moves beside that pin;
2. a ``buf_4`` goes beside each SRAM input on a net that reaches beyond 100 um, and
   beside each SRAM output with loads beyond 60 um; the diodes on those nets stay, and
   guard the long wires where they now end;
3. slew, setup (functional mode) and hold (scan free) repair as before, legalisation
   with every untouched cell locked, and routing of the changed nets with antenna
   repair;
4. a second timing check on the rerouted database, extracted in a session of its own,
   with one more setup and hold repair and routing round where it misses.

Run f4
------

Run f4 is this stage on the f1 routing (``5_route.odb``, identical to f3's), from the
flow's own reports on its extraction of the ECO database (sign-off's method, not a
sign-off run):

.. list-table::
   :header-rows: 1

   * - Figure
     - f2 / f3 stage (flow)
     - f4 stage (flow)
   * - Cells added or moved
     - 8 antenna buffers, 27 slew buffers, 8 hold buffers
     - 13 SRAM clock drivers moved, 371 input and 139 output SRAM buffers, 18 slew
       buffers, 8 hold buffers
   * - Nets rerouted
     - 367
     - 727, then two antenna passes (127, 13 and 2 nets over)
   * - Functional setup WNS at ss
     - +0.099 ns
     - +0.053 ns
   * - Hold WNS at ff and at ss, scan free
     - -0.102 ns and -0.027 ns
     - +0.051 ns and +0.115 ns (no second round was needed)
   * - Slew misses at ss (pins, diode pins included)
     - 167, of which 63 are not diodes
     - 432, of which 49 are not diodes; worst 3.07 ns on a write-data net with 21
       diodes
   * - Capacitance misses at ss
     - 17
     - 17, ``dout1[14]`` of SRAM 0 at 80 fF among them
   * - Antenna nets (flow check)
     - 1
     - 2
   * - Hold buffers
     - 0.93% of cell area
     - 0.92%

A ``signoff run`` of the f4 layout (``--only`` lock, design, parasitics, corners, slack,
clocks, electrical, antenna and routing, 6 jobs, 10 min; no drc, lvs or function
checks) judged it so:

.. list-table::
   :header-rows: 1

   * - Check
     - Run f3 (the f2 stage)
     - Run f4
   * - slack
     - setup +0.099 ns; hold -0.122 ns at tt on one scan link
     - pass in both modes at every corner: setup +0.053 ns, hold +0.041 ns (the open
       row of ``signoff/pending`` then fails the check, since nothing misses under it)
   * - electrical
     - 167 slew and 17 capacitance misses at ss
     - 432 slew misses at ss (26 at tt), worst 3.067 ns on the diodes of one write-data
       net; 17 capacitance misses at ss, ``dout1[14]`` of SRAM 0 at 76 fF at tt
   * - antenna
     - 1 net (``din0[10]`` of SRAM 5)
     - 2 nets: one on met3 into a multiplier operand register (ratio 5,444 against
       4,687), one on met1 into a new SRAM input buffer (1,558 against 400)
   * - clocks
     - slew 589 ps on 914 pins, port skew 0.953 ns
     - unchanged (586 ps, 0.957 ns)
   * - routing, parasitics, corners, lock, design
     - pass
     - pass

The SRAM pins themselves no longer appear among the slew misses, and hold is met, but
the long shared wires that now end on the new buffers carry the old diodes and were
repaired before routing, on estimates (OpenROAD: "no estimated parasitics"), so their
slew grew: more slew misses in all, most of them diode pins on a few nets. The stage is
therefore not kept as it is: the ECO stage went back to its f2 form (the one of runs f2
and f3), and the f4 stage stays in commit fafe89d. It needs a slew and capacitance repair
on the extracted routed database, in its second round, before it can replace the f2
stage.
