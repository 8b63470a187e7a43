# Garmisch-QDM slice

Garmisch-QDM is the warm-start QAM demodulator slice of a cable video gateway. It
recovers timing and carrier, equalizes 64-QAM and 256-QAM with a 32-tap decision
feedback equalizer, and keeps the converged state of 128 tuned frequencies in eight
512x32 SRAMs, so that a channel change restores the state instead of starting blind.
It is one flat block, `qdm_slice`, on sky130hd at 80 MHz, with an AHB-Lite register
slave at 50 MHz.

![Final layout of run g3, the signed database: two rows of four SRAMs and the logic in the centre band](runs/layout.png)

![Placement of run g3 after the clock tree (the same database as run g2's): SRAM interface cells in red against the macros, clock gates in green](runs/placement.png)

**`qdm_slice` is signed off** in run g3: one `make signoff` in a clean clone with an empty
`build/` gave `SIGNOFF PASS qdm_slice: 29 passed` (stages to the route from commit 75ed8a8,
sign-off step at commit dc0f259, whose later changes touch no stage input; see
`runs/closure_g3.rst`), and every own check of the main database passed (`xcheck`, `loops`,
`check-floorplan`, `hold-share`, `banned-cells`, `scan-shift`, `own-faults`). This is the
database handed over. The repair stage now repairs on sign-off's extraction and routes only
the nets it changed, every other wire kept; its hold repair now sees the shift paths.

**`qdm_slice_eco` is not signed off.** The kit-update ECO on g3's database (run u6) left
setup -0.064 ns at ss on five tap-bank endpoints and two pins 0.02 ns over the slew limit at
ss; the release run's `make eco-signoff` gave SIGNOFF FAIL on slack and electrical, and could
not run size, equivalence and gate simulation (the target did not build `frozen_synth.v`;
fixed since) or the record check (no `qdm_slice_eco` row in `runs/signoff.csv` yet). Its own
checks passed (99.99% of frozen cells in place, no banned instance). Run u7 raises the ECO's
setup margin to 0.2 ns; it has not finished and has no sign-off. Release 1.0 is therefore
not declared: it needs both databases signed off. The integration notes
(`doc/integration.rst`) still give run f3's figures and are not yet renewed for g3.

**RTL freeze** is declared on the RTL of commit 76859cc. One change followed, in commit
1da179d: the bench run `test=hold,retune_window` of the second review (case C5 in
`doc/design_review.rst`) failed on a fallback that reset the new channel's restored state
after a channel change, and the slicer now drops a fallback whose window closes in the flush
cycle. The outline fixed at RTL freeze is a die of 3,100.86 x 2,067.20 um (6.410 mm2), now
a goal of the specification's limits and given to the floorplan script as it is.

## Targets and results

Run f3 (RTL of 76859cc, flow of e17010c) was the first full sign-off (SIGNOFF OPEN). Run g3
(RTL of 1da179d, flow of ce1e882, sign-off 1.6d) is the signed database: its column gives
the full `signoff run` of the working build (`build/signoff/qdm_slice/report.json`), whose
figures the release run's record check found within 2%, and the own checks. Run u6 is the
kit-update ECO on g3's database, timed with the updated rules by `make eco` and signed off
in the release run.

| Target | Limit | Run f3 | Run g3 (signed) | ECO u6 on g3 |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.5 ns, 0.4 ns uncertainty | +0.099 ns | +0.116 ns | -0.064 ns on 5 endpoints (sign-off); the update cost 0.42 ns |
| Fabric clock | 20 ns, 0.6 ns uncertainty | met | met | met |
| Hold at ss, tt and ff | 0 ns, 0.05 ns uncertainty | -0.122 ns at tt on one scan link | +0.045 ns at ff, +0.101 ns at tt, +0.331 ns at ss | +0.054 ns (sign-off) |
| Clock slew and port skew | 150 ps at tt, 0.5 ns | 589 ps, 0.953 ns | 129.3 ps, 0.351 ns | 133.5 ps, 0.383 ns (sign-off) |
| Slew and capacitance | Liberty and SDC | 167 slew, 17 capacitance misses | none at any corner | 2 slew pins over at ss (1.522 ns against 1.5) |
| Port budgets | resampler 8.1 ns, FEC 5.6 ns, AHB 9 ns | sdc and constrained pass | sdc and constrained pass | as g3's SDC |
| Scan shift | 25 MHz, 8 chains | every chain shifts | every chain shifts (`make scan-shift`) | not run |
| Outline | die 6,409,000 to 6,411,000 um2 | 3,100.86 x 2,067.20 um | the same die, 46.04% starting utilization | ports, pins, pin order and outline kept (sign-off `frozen`) |
| Throughput | at most 11 cycles per symbol | 11 | 11 (sign-off bench) | 11 |
| Restore from the command register | at most 12 cycles | 7 (`make loops`) | 7 (`make loops`) | RTL unchanged |
| Cells | about 36,000, ceiling 72,000 | 69,501 synthesized | 69,599 synthesized at `NUM_CMAC` = 6 | same netlist plus 7 cells |
| Mutants, coverage | 85%, 70% in control; 90% | pass | 96.7% and 90%; 100% lines, 99.85% branches | RTL unchanged |
| Hold buffers | under 8% of cell area | 0.98% | 1.10% (640 buffers) | pass (`eco-hold-share`) |
| Banned cells of the kit update | none | none | none (`make banned-cells`) | none (`eco-check`) |
| Frozen cells in place | 95% | | | 99.99% (141,887 of 141,904) |
| Routing layers | met1 to met4 | pass | pass, 0 router violations | pass (sign-off) |
| IR drop | 3% per rail | 0.41% | 0.42% (estimate, SRAM view typical only) | 0.43% (sign-off, estimate) |
| Power | | 121.6 mW | 123.1 mW (estimate, 3 mW per SRAM assumed) | 124.8 mW (sign-off, estimate) |
| DRC, LVS | clean | clean | clean (236 rules; SRAMs as black boxes) | clean (sign-off) |
| Antennas | none | 1 net | none | none (sign-off) |

The cell count is 1.9 times the planned 36,000 although the cell area (0.51 mm2 at
synthesis) is near the planned 0.45 mm2. `NUM_CMAC` is at 6, the value nearest the plan
(see `runs/synthesis_sizing.rst`).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6 or later), which
is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD, OpenSTA (`sta`, for `make views-timing`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its
Python module (`$PYTHON_EXE`), Magic and Netgen, Python 3, the sky130A PDK under
`$PDK_ROOT` with its SRAM macros, and the sky130hd platform files under `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off function checks (testbench, coverage, mutants), the four-state reset check, the loop latencies, the flow through placement, early sign-off, the floorplan and banned-cell checks, and each own check on a planted fault (17 minutes on 8 threads) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/qdm_slice/` |
| `make cts`, `make grt`, `make route`, `make finish` | back-end stages to `6_final.odb` and its GDS |
| `make repair` | post-route repair of the routed database (`5_repair.odb`) on sign-off's extraction at ss, tt and ff, routing only the nets it changes (62 min in run g3) |
| `make signoff` | every stage, then `signoff run` in full and every own check, then the kit-update ECO with its sign-off and own checks (`make eco-signoff`); the main part took 5 h 0 min from an empty `build/` at 8 threads in run f3, and run g2's clean checkout reached the routed database in 3 h 7 min; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make xcheck`, `make loops`, `make check-floorplan`, `make banned-cells`, `make hold-share`, `make scan-shift` | the project's own checks one at a time |
| `make pin-orders` | the resampler and FEC pin orders in `doc/`, from the signed database (give `HANDOFF_RUN`, the run's name) |
| `make views`, `make views-main`, `make views-eco` | hand-off views under `build/views/`: GDS, LEF abstract, Liberty models per corner, netlist, SPEF per corner and a self-contained SDC |
| `make clock-insertion` | clock insertion delay at each corner, from the views' SPEF |
| `make views-timing`, `make views-timing-main` | worst setup and hold of each view set at each corner, read by OpenSTA from the views alone (netlist, SPEF, self-contained SDC) |
| `make eco`, `make eco-signoff` | the kit-update ECO on the frozen database in two rounds (`build/qdm_slice_eco/`), then its sign-off and own checks (`eco-check`, `eco-check-faults`, `eco-hold-share`, `eco-banned-cells`, `kit-update-faults`) |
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
