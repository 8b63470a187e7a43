# Garmisch-QDM slice

Garmisch-QDM is the warm-start QAM demodulator slice of a cable video gateway. It
recovers timing and carrier, equalizes 64-QAM and 256-QAM with a 32-tap decision
feedback equalizer, and keeps the converged state of 128 tuned frequencies in eight
512x32 SRAMs, so that a channel change restores the state instead of starting blind.
It is one flat block, `qdm_slice`, on sky130hd at 80 MHz, with an AHB-Lite register
slave at 50 MHz.

![Final layout of run g2g (not signed off): two rows of four SRAMs and the logic in the centre band](runs/layout.png)

![Placement of run g2 after the clock tree: SRAM interface cells in red against the macros, clock gates in green](runs/placement.png)

The design is **not signed off**. The last full sign-off is run f3, one `make signoff`
from a clean checkout of commit e17010c (`runs/clean_signoff.rst`). Its verdict is SIGNOFF
OPEN: 24 checks pass, among them DRC, LVS, IR drop, power, equivalence, crossings, routing
and every function check, and four stay open, each with its figure in `signoff/pending`:
hold on one scan link, clock slew and port skew, 167 slew and 17 capacitance misses, and one
antenna net.

Run g2 rebuilds the layout with each of those four causes fixed at the stage where it
arises (`runs/closure_g2.rst`): every SRAM gets its own drivers and its interface registers
against its pin edges at global placement, the clock tree stage sizes the clock gates,
splits the slow leaves, drives each SRAM clock pin from beside it and balances the gated
branches from both sides. A `make signoff` from a clean checkout reproduced run g2 byte for
byte up to the routed database, and a new machine rebuilt it in 1 h 45 min (run g2d).
Sign-off's probe of that routed database passed slack (+0.010 ns setup, +0.008 ns hold),
antennas and routing, and failed only on slew at antenna diode pins, capacitance and two
marginal clock items.

Run g2g adds the post-route `repair` stage (two rounds, each repaired on sign-off's
extraction and then routed again in full after a new global route) and the finish, and
its final database had a full `signoff run`: **SIGNOFF FAIL**, with DRC, LVS, IR drop,
power, routing, equivalence, gate simulation and every function check passing, antennas
clean, clock-pin slew met, and open: setup -0.490 ns at ss on 14 endpoints, removal -0.051
ns on one reset path, hold -0.044 ns at tt on one scan link, port skew 0.520 ns on one
register, and 867 slew and 109 capacitance misses at ss (most slew misses on diode pins).
It fails rather than stays open because the record check compares with run f3's figures and
the antenna row of `signoff/pending` no longer failed (it is removed). The repair stage
gives back what the routed database had: each round repairs on estimated wires for the
nets it changes, and the full re-route then moves every net. Two ways of keeping the
unchanged wires did not converge in the router (run g2f). Trial g2h moves the slew repair
after the diodes at the global route stage, where 2,065 of 2,290 slew misses were diode
pins (commit 9b72a6c): its global route ends with none, and sign-off's probe of its routed
database, with no repair stage, found setup -0.034 ns on one endpoint, hold met, 49 slew and
3 capacitance misses, one antenna net, and the two clock items of run g2 (6 pins at 158 ps,
port skew 0.538 ns) (`runs/closure_g2.rst`). A repair stage small enough to keep the other
wires, as the kit-update ECO does, is the next step; the committed repair stage still
routes every net again. The kit-update ECO ran on
g2g's database (run u5, `runs/kit_update.rst`) but has had no sign-off run. Release 1.0 is
not declared: neither database signs off.

**RTL freeze** is declared on the RTL of commit 76859cc. One change followed, in commit
1da179d: the bench run `test=hold,retune_window` of the second review (case C5 in
`doc/design_review.rst`) failed on a fallback that reset the new channel's restored state
after a channel change, and the slicer now drops a fallback whose window closes in the flush
cycle. The outline fixed at RTL freeze is a die of 3,100.86 x 2,067.20 um (6.410 mm2), now
a goal of the specification's limits and given to the floorplan script as it is.

## Targets and results

Run f3 (RTL of 76859cc, flow of e17010c, sign-off 1.6d) is the last full sign-off, one
`make signoff` from a clean checkout. Run g2 (RTL of 1da179d, flow of 04c5467) rebuilds the
layout with the closure fixes. Its column gives sign-off's probe of its routed
database before the repair stage (`runs/closure_g2.rst`), the function checks of
`signoff run --only lock,design,bench,coverage,mutants` on its RTL, and the flow's reports.
Run g2g (RTL of 1da179d, flow of 27096ce) adds the repair stage and the finish; its column
is the full `signoff run` of its final database, not from a clean checkout.

| Target | Limit | Run f3 | Run g2 | Run g2g |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.5 ns, 0.4 ns uncertainty | met, +0.099 ns | met, +0.010 ns (probe); the repair stage aims at +0.4 ns for the kit update | -0.490 ns on 14 endpoints (sign-off) |
| Fabric clock | 20 ns, 0.6 ns uncertainty | met | met (probe) | met (sign-off) |
| Hold at ss, tt and ff | 0 ns, 0.05 ns uncertainty | -0.027 ns at ss, -0.122 ns at tt, -0.102 ns at ff, one scan link | met at every corner, +0.008 ns (probe) | -0.044 ns at tt on one scan link; removal -0.051 ns at ss on one reset path (sign-off) |
| Clock slew and port skew | 150 ps at tt, 0.5 ns | 589 ps on 914 pins, 0.953 ns on 3 port registers | 157 ps on 6 pins, 0.523 ns on 3 port registers (probe) | 128.6 ps at worst (met), 0.520 ns on 1 port register (sign-off) |
| Slew and capacitance | Liberty and SDC | 167 slew and 17 capacitance misses at ss | 2,382 slew (mostly antenna diode pins) and 124 capacitance misses at ss before the repair stage (probe) | 867 slew (most on diode pins) and 109 capacitance misses at ss (sign-off) |
| Port budgets | resampler 8.1 ns, FEC 5.6 ns, AHB 9 ns | in the SDC, sdc and constrained checks pass | in the SDC, not run on g2 | in the SDC, sdc and constrained checks pass |
| Scan shift | 25 MHz, 8 chains | 5,772 scan flops in chains of 809 to 810 (core) and 106 (fabric), every chain shifts on the final netlist | chains pass the floorplan check on the placed database; shift not run | every chain shifts on the final netlist (`make scan-shift`) |
| Outline | 3:2 at 46% starting utilization, die 6,409,000 to 6,411,000 um2 | 3,100.86 x 2,067.20 um die, 46.01% | the same die, given to the floorplan, 46.01% | the same die, 46.01% |
| Throughput | at most 11 cycles per symbol | 11 | 11 (bench run `test=workload`) | 11 (sign-off bench) |
| Restore from the command register | at most 12 cycles | 7 (`make loops`) | not run | not run |
| Carrier loop | within 11 cycles | 11, bit-exact against the model | bit-exact in `test=workload`; `make loops` not run | bit-exact in the sign-off bench |
| Cells | about 36,000, ceiling 72,000 | 69,501 synthesized, at `NUM_CMAC` = 6 | 69,599 synthesized (66,378 without buffers and ties) | 69,599 synthesized |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90% | 96.7% and 90% | pass (sign-off) |
| Coverage | 90% of lines and branches | 100% and 99.85% | 100% and 99.85% | pass (sign-off) |
| Hold buffers | under 8% of cell area | 0.98% (541 buffers, `make hold-share`) | 0.98% (567 buffers, flow report of the routed database) | 1.11% (673 buffers, `make hold-share`) |
| Banned cells of the kit update | none | none of the 27 banned cell types (`make banned-cells`) | not run; the don't-use list is unchanged | none of the 27 banned cell types (`make banned-cells`) |
| Routing layers | met1 to met4 | met1 to met4, 0 router markers | met1 to met4, 0 router markers, routing check passes (probe) | met1 to met4, routing check passes (sign-off) |
| IR drop | 3% per rail | 0.41% on VDD, 0.39% on VSS, fed at both ends of every met5 strap, 3 mW per SRAM | not run | 0.42% (sign-off) |
| Power | | 121.6 mW on the workload | not run | 123.4 mW (sign-off) |
| DRC, LVS | clean | DRC clean (236 KLayout rules), LVS clean (SRAMs as black boxes) | not run | DRC and LVS clean (sign-off) |
| Antennas | none | 1 net into SRAM 5 | none (probe) | none (sign-off) |
| Kit update ECO | same limits | cost measured on f3: setup at ss falls by 0.404 ns, slew misses rise from 167 to 982 (`runs/kit_update.rst`) | ECO trial u4 on f3's database, extracted with the updated rules: setup -0.099 ns at ss on 9 endpoints, hold met at every corner, 110 slew and 33 capacitance misses, 9 antenna nets; no sign-off run on it | ECO run u5 on g2g: the update costs 0.405 ns at ss; after it, setup -0.004 ns on 1 endpoint, hold -0.055 ns at tt, 839 slew and 71 capacitance misses at ss, 99.98% of frozen cells in place (its own timing, `runs/kit_update.rst`); no sign-off run |

The cell count is 1.9 times the planned 36,000 although the cell area (0.51 mm2 at
synthesis) is near the planned 0.45 mm2. `NUM_CMAC` is at 6, the value nearest the plan
(see `runs/synthesis_sizing.rst`).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6 or later), which
is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its
Python module (`$PYTHON_EXE`), Magic and Netgen, Python 3, the sky130A PDK under
`$PDK_ROOT` with its SRAM macros, and the sky130hd platform files under `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off function checks (testbench, coverage, mutants), the four-state reset check, the loop latencies, the flow through placement, early sign-off, the floorplan and banned-cell checks, and each own check on a planted fault (17 minutes on 8 threads) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/qdm_slice/` |
| `make cts`, `make grt`, `make route`, `make finish` | back-end stages to `6_final.odb` and its GDS |
| `make repair` | post-route repair of the routed database (`5_repair.odb`) on sign-off's extraction at ss, tt and ff, between route and finish |
| `make signoff` | every stage, then `signoff run` in full and every own check, then the kit-update ECO with its sign-off and own checks (`make eco-signoff`); the main part took 5 h 0 min from an empty `build/` at 8 threads in run f3, and run g2's clean checkout reached the routed database in 3 h 7 min; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make xcheck`, `make loops`, `make check-floorplan`, `make banned-cells`, `make hold-share`, `make scan-shift` | the project's own checks one at a time |
| `make pin-orders` | the resampler and FEC pin orders in `doc/`, from the signed database (give `HANDOFF_RUN`, the run's name) |
| `make views`, `make views-main`, `make views-eco` | hand-off views under `build/views/`: GDS, LEF abstract, Liberty models per corner, netlist, SPEF per corner and a self-contained SDC |
| `make clock-insertion` | clock insertion delay at each corner, from the views' SPEF |
| `scripts/layout_picture.sh`, `scripts/placement_picture.sh` | the layout picture and the placement picture with the SRAM interface cells and clock gates |

`build/` holds every result and is rebuilt from the committed files. A flow stage reruns
when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `qdm_slice` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and the small benches of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: library and per-stage scripts of `qdm_slice` |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | generators and the project's own checks |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks use |
