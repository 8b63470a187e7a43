# Garmisch-QDM slice

Garmisch-QDM is the warm-start QAM demodulator slice of a cable video gateway. It
recovers timing and carrier, equalizes 64-QAM and 256-QAM with a 32-tap decision
feedback equalizer, and keeps the converged state of 128 tuned frequencies in eight
512x32 SRAMs, so that a channel change restores the state instead of starting blind.
It is one flat block, `qdm_slice`, on sky130hd at 80 MHz, with an AHB-Lite register
slave at 50 MHz.

![Final layout of run x1, the database handed over: two rows of four SRAMs and the logic in the centre band](runs/layout.png)

![Placement of run g3 after the clock tree (the same database as run g2's): SRAM interface cells in red against the macros, clock gates in green](runs/placement.png)

**Release 1.0 is declared.** One `make signoff` from a fresh clone with an empty `build/`
(run r1, `runs/release.rst`, at the flow of commit c917583; later commits add documents and
`make eco-scan-shift` only) built every stage and the kit-update ECO and gave
`SIGNOFF PASS qdm_slice: 29 passed` and `SIGNOFF PASS qdm_slice_eco: 30 passed`, with every
own check of both databases passing. Its databases equal runs g3 and u9 byte for byte.

**The database handed over is `qdm_slice_fix` (run x1).** Two defects were found in the
RTL of release 1.0. A `STEPS` write whose access landed inside a tap update gave the
update two step shifts, and a fabric release after a core reset answered the first
transfers with ERROR. `eco/rtl_fix.patch` mends both: the equalizer's step registers load
once per symbol, and the fabric's synchronizer of the core reset flag is out of the fabric
reset. A test of each, in files of its own, fails on the frozen RTL and passes on the
patched copy (`make fix-tests`, `make fix-tests-faults`). Run x1 puts the patch into run
u9's database by ECO under the updated kit (`runs/rtl_fix.rst`). Round 1 put a multiplexer
ahead of 30 step registers and replaced the synchronizer's two flops by flops without
reset (135 nets routed again). Round 2, on round 1's extraction, buffered the new select
net (2 cells added, 22 nets). 99.98% of u9's standard cells stand where they were, and its
ports, pins, pin order and outline are kept. The working build was rebuilt from empty,
with databases equal to runs g3 and u9, and its sign-off (`make -j 3 signoff
SIGNOFF_FLAGS="--record -j 8"` at commit 6094548) gave `SIGNOFF PASS qdm_slice_fix: 30
passed` with every own check passing, and wrote its rows in `runs/signoff.csv`. No release
run has been made with it.

**Release 1.1 waits.** Its power ECO (run w4, `runs/power_eco.rst`, `runs/release.rst`)
gated the SRAM port clocks of run u9's database and must be made again on run x1's. The
gating patch applies on top of the RTL fix, and the gating bench and proof run on the two
patches in CI. The power ECO's layout scripts (`eco/power.mk`, `eco/power_eco.tcl`,
`signoff/qdm_slice_power.toml`) stay in the tree outside the build and CI. They run at
commit 25d436a, on run u9's database.

**`qdm_slice`** (run g3) is the frozen design's signed database. **`qdm_slice_eco`** (run
u9) is the same design re-closed by ECO on the kit owner's update (27 cells banned, met1 to
met3 capacitance +10%), in two rounds on the frozen database (round 1: 7 cells added, 38 resized,
20 moved, 110 nets routed again; round 2, on round 1's extraction: 1 added, 2 resized, 1
moved, 6 nets), with 99.99% of the frozen standard cells in place and ports, pins and
outline kept. It was the database that release 1.0 handed over. g3's stays the reference
of the frozen design. Nothing stands open in `signoff/pending`. The integration notes
(`doc/integration.rst`) give the figures of g3, u9 and x1. The pin orders in `doc/` are
written by `make pin-orders` from run x1's database, and equal run g3's, since both ECOs
keep the pins.

**RTL freeze** is declared on the RTL of commit 76859cc. One change followed, in commit
1da179d: the bench run `test=hold,retune_window` of the second review (case C5 in
`doc/design_review.rst`) failed on a fallback that reset the new channel's restored state
after a channel change, and the slicer now drops a fallback whose window closes in the flush
cycle. The RTL fix of run x1 leaves `rtl/` as it is: its change is `eco/rtl_fix.patch`,
applied to a copy, with the two failing tests as its reason. The gating patch of release
1.1 is applied the same way, with the SRAMs' share of the power breakdown as its reason.
The outline fixed at RTL freeze is a die of 3,100.86 x 2,067.20 um (6.410 mm2), now a goal of the specification's limits and given to the floorplan script as it is.

## Targets and results

Run f3 (RTL of 76859cc) was the first full sign-off (SIGNOFF OPEN). Run g3 (RTL of 1da179d,
flow of ce1e882, sign-off 1.6d) is the signed frozen database, run u9 (ECO of commit
03bd2f0 on g3) the signed ECO database of release 1.0, and run x1 (ECO of commit
6094548 on u9) the RTL fix's, which is handed over. Their columns give the full
`signoff run` of the working build (`build/signoff/qdm_slice/report.json`,
`build/qdm_slice_eco/signoff/report.json` and `build/qdm_slice_fix/signoff/report.json`),
recorded with `--record` in `runs/signoff.csv`, and the own checks.

| Target | Limit | Run f3 | Run g3 (`qdm_slice`) | Run u9 (`qdm_slice_eco`, updated rules) | Run x1 (`qdm_slice_fix`, updated rules) |
|---|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.5 ns, 0.4 ns uncertainty | +0.099 ns | +0.116 ns | +0.030 ns (the update alone cost 0.42 ns: -0.304 ns on g3) | +0.057 ns |
| Fabric clock | 20 ns, 0.6 ns uncertainty | met | met | met | met |
| Hold at ss, tt and ff, functional mode | 0 ns, 0.05 ns uncertainty | -0.122 ns at tt on one scan link | +0.045 ns at ff, +0.091 ns at tt, +0.130 ns at ss | +0.054 ns at ff, +0.073 ns at tt, +0.145 ns at ss | +0.053 ns at ff, +0.073 ns at tt, +0.144 ns at ss |
| Clock slew and port skew | 150 ps at tt, 0.5 ns | 589 ps, 0.953 ns | 129.3 ps, 0.351 ns | 133.5 ps, 0.382 ns | 133.5 ps, 0.383 ns |
| Slew and capacitance | Liberty and SDC | 167 slew, 17 capacitance misses | none at any corner | none at any corner | none at any corner |
| Port budgets | resampler 8.1 ns, FEC 5.6 ns, AHB 9 ns | sdc and constrained pass | sdc and constrained pass | sdc and constrained pass | sdc and constrained pass |
| Scan shift | 25 MHz, 8 chains | every chain shifts | every chain shifts (`make scan-shift`) | every chain shifts on the ECO's netlist (`make eco-scan-shift`, run beside the release run) | every chain shifts on the new netlist (`make fix-scan-shift`) |
| Outline | die 6,409,000 to 6,411,000 um2 | 3,100.86 x 2,067.20 um | the same die, 46.04% starting utilization | ports, pins, pin order and outline kept (sign-off `frozen`) | run u9's ports, pins, pin order and outline kept (sign-off `frozen`) |
| Throughput | at most 11 cycles per symbol | 11 | 11 (sign-off bench) | 11 (sign-off bench) | 11 (sign-off bench on the patched RTL) |
| Restore from the command register | at most 12 cycles | 7 (`make loops`) | 7 (`make loops`) | RTL unchanged | 7 (`make fix-loops` on the patched RTL) |
| STEPS write during a tap update, transfer after a fabric release that follows a core reset | one step for each update; the transfer at fabric edge 1 performed | not tested | not tested | fails (`make fix-tests-faults` on the frozen RTL) | passes (`make fix-tests`) |
| Cells | about 36,000, ceiling 72,000 | 69,501 synthesized | 69,599 synthesized at `NUM_CMAC` = 6 | the same netlist plus 8 cells | run u9's netlist plus 32 cells, two flops replaced; 69,514 synthesized from the patched RTL |
| Mutants, coverage | 85%, 70% in control; 90% | pass | 96.7% and 90%; 100% lines, 99.85% branches | pass (sign-off) | 96.7% and 90%; 100% lines, 99.85% branches (sign-off on the patched RTL) |
| Hold buffers | under 8% of cell area | 0.98% | 1.10% (640 buffers) | 1.12% (648, `eco-hold-share`) | 1.12% (648, `fix-hold-share`) |
| Banned cells of the kit update | none | none | none (`make banned-cells`) | none (`eco-check`, `eco-banned-cells`) | none (`fix-check`, `fix-banned-cells`) |
| Frozen cells in place | 95% | | | 99.99% (141,883 of 141,904, `eco-check`) | 99.98% of run u9's (141,880 of 141,915, `fix-check`) |
| Routing layers | met1 to met4 | pass | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations |
| IR drop | 3% per rail | 0.41% | 0.42% (estimate, SRAM view typical only) | 0.43% (estimate) | 0.43% (estimate) |
| Power | | 121.6 mW | 123.1 mW (estimate, 3 mW per SRAM assumed) | 124.8 mW (estimate) | 124.8 mW (estimate) |
| DRC, LVS | clean | clean | clean (236 rules; SRAMs as black boxes) | clean | clean |
| Antennas | none | 1 net | none | none | none |

The cell count is 1.9 times the planned 36,000 although the cell area (0.51 mm2 at
synthesis) is near the planned 0.45 mm2. `NUM_CMAC` is at 6, the value nearest the plan
(see `runs/synthesis_sizing.rst`).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6 or later), which
is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD, OpenSTA (`sta`, for `make views-timing`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its
Python module (`$PYTHON_EXE`), Magic and Netgen, SymbiYosys with ABC (for `make gating-proof`), Python 3, GNU patch (for the RTL patches in `eco/`), the sky130A PDK under
`$PDK_ROOT` with its SRAM macros, and the sky130hd platform files under `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off function checks (testbench, coverage, mutants), the four-state reset check, the loop latencies, the patched RTL's testbench, checks and defect tests, the gating bench and proof, the flow through placement, early sign-off, the floorplan and banned-cell checks, and each own check on a planted fault (about 30 minutes in CI) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/qdm_slice/` |
| `make cts`, `make grt`, `make route`, `make finish` | back-end stages to `6_final.odb` and its GDS |
| `make repair` | post-route repair of the routed database (`5_repair.odb`) on sign-off's extraction at ss, tt and ff, routing only the nets it changes (62 min in run g3) |
| `make signoff` | every stage to the final database, the kit-update ECO and the RTL fix ECO, then the fix ECO's `signoff run` in full and its own checks (`make fix-signoff`); it fails if any of them fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make main-signoff` and `make eco-signoff` sign off the two databases of release 1.0 |
| `make xcheck`, `make loops`, `make check-floorplan`, `make banned-cells`, `make hold-share`, `make scan-shift` | the project's own checks one at a time |
| `make pin-orders` | the resampler and FEC pin orders in `doc/`, from the signed database (give `HANDOFF_RUN`, the run's name) |
| `make views`, `make views-main`, `make views-eco`, `make views-fix` | hand-off views of each database under `build/views/`: GDS, LEF abstract, Liberty models per corner, netlist, SPEF per corner and a self-contained SDC |
| `make clock-insertion` | clock insertion delay of each database at each corner, from its own views' SPEF |
| `make sram-pin-slew` | the worst slew at the SRAM address and mask pins of the handed-over views at each corner, against the kit's own SRAM view |
| `make views-timing`, `make views-timing-main` | worst setup and hold of each view set at each corner, read by OpenSTA from the views alone (netlist, SPEF, self-contained SDC) |
| `make fix-rtl`, `make fix-synth` | the RTL fix (`eco/rtl_fix.patch`) applied to a copy under `build/qdm_slice_fix/source` with its own design description, and that copy's synthesis |
| `make fix-eco`, `make fix-signoff` | the RTL fix ECO on the kit-update ECO's database in two rounds (`build/qdm_slice_fix/`), its extraction and timing, then its sign-off and own checks (`fix-check`, `fix-check-faults`, `fix-hold-share`, `fix-banned-cells`, `fix-scan-shift`, `fix-loops`, `fix-xcheck`, `fix-tests`, `fix-tests-faults`, `own-faults`) |
| `make fix-tests`, `make fix-tests-faults` | the benches of the two mended defects on the patched copy, and on the frozen RTL, where both must fail |
| `make gating-bench`, `make gating-bench-faults` | the bench of the state store's clock gating on a copy with the RTL fix and the gating patch, edge by edge at all sixteen macro clock pins, and its planted faults |
| `make gating-proof`, `make gating-proof-faults` | the formal proof of the same gating rule at the sixteen macro clock pins for every input sequence of the state store (SymbiYosys), and its planted faults |
| `make route-compare-test` | the net-by-net route comparison of `scripts/compare_routes.py` on a written case in `tests/cases/routes/` |
| `make power-sources` | the power grid's feed points, printed for the sign-off configurations |
| `make eco`, `make eco-signoff` | the kit-update ECO on the frozen database in two rounds (`build/qdm_slice_eco/`), then its sign-off and own checks (`eco-check`, `eco-check-faults`, `eco-hold-share`, `eco-banned-cells`, `kit-update-faults`, and `eco-scan-shift`, which shifts every chain of the ECO's netlist) |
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
