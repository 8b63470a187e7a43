# Garmisch-QDM slice

Garmisch-QDM is the warm-start QAM demodulator slice of a cable video gateway. It
recovers timing and carrier, equalizes 64-QAM and 256-QAM with a 32-tap decision
feedback equalizer, and keeps the converged state of 128 tuned frequencies in eight
512x32 SRAMs, so that a channel change restores the state instead of starting blind.
It is one flat block, `qdm_slice`, on sky130hd at 80 MHz, with an AHB-Lite register
slave at 50 MHz.

![Placed layout: two rows of four SRAMs facing the center band](runs/layout.png)

The design is **not signed off**. The RTL, testbench and flow through placement are
complete and closed at placement. The clock tree and global route have run in trials
(`runs/backend_trials.rst`); detailed routing, the GDS and the full sign-off run have
not run yet, so RTL freeze is not declared and the outline is not fixed.

## Targets and results

Figures come from commit 76859cc (RTL) with the flow of commit 1bee1fd (run p3).
Placement figures use parasitics estimated from placement and ideal clocks.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.5 ns, 0.4 ns uncertainty | WNS +0.002 ns, TNS 0 at placement | run p3 |
| Fabric clock | 20 ns, 0.6 ns uncertainty | met at placement (within the WNS above) | run p3 |
| Hold at ss and ff | 0 ns, 0.05 ns uncertainty | not judged before the clock tree (-0.229 ns with ideal clocks) | run p3 |
| Port budgets | resampler 8.1 ns, FEC 5.6 ns, AHB 9 ns | in the SDC; early sign-off passes sdc, constrained and exceptions | early sign-off on p2 |
| Scan shift | 25 MHz, 8 chains | 5,772 scan flops, chains of 809 to 810 flops on core_clk and 106 on ahb_hclk | `check_floorplan` on p3 |
| Outline | 3:2 at 46% starting utilization | 3,100.86 x 2,067.20 um die, 46.01% | p3 floorplan |
| Throughput | at most 11 cycles per symbol | 11 | bench run `test=workload` |
| Restore from the command register | at most 12 cycles | 7 | `scripts/measure_loops.sh` |
| Carrier loop | within 11 cycles | 11, bit-exact against the model | `scripts/measure_loops.sh`, `test=workload` |
| Cells | about 36,000, ceiling 72,000 | 69,509 synthesized, 73,610 placed, at `NUM_CMAC` = 6 | run p3 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90% | sign-off function checks |
| Coverage | 90% of lines and branches | 100% and 99.85% | sign-off function checks |
| Hold buffers | under 8% of cell area | 0.70% after the clock tree on placement p2 | trial b1 |
| Banned cells of the kit update | none | none in the placed database | `check_banned_cells` on p3 |
| Routing layers, IR drop, DRC, LVS | met1 to met4, 3%, clean | not run yet | |
| Kit update ECO | same limits | not started | |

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
| `make signoff` | every stage, then `signoff run` in full and every own check (hours) |
| `make xcheck`, `make loops`, `make check-floorplan`, `make banned-cells`, `make hold-share`, `make scan-shift` | the project's own checks one at a time |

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
