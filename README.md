# Garmisch-QDM slice

Garmisch-QDM is the warm-start QAM demodulator slice of a cable video gateway. It
recovers timing and carrier, equalizes 64-QAM and 256-QAM with a 32-tap decision
feedback equalizer, and keeps the converged state of 128 tuned frequencies in eight
512x32 SRAMs, so that a channel change restores the state instead of starting blind.
It is one flat block, `qdm_slice`, on sky130hd at 80 MHz, with an AHB-Lite register
slave at 50 MHz.

![Routed layout of run f1 (the same layout as f2 and f3): two rows of four SRAMs and the logic in the centre band](runs/layout.png)

The design is **not signed off**. Run f3 is one `make signoff` from a clean checkout of
commit e17010c with an empty `build/` (`runs/clean_signoff.rst`): it rebuilt every stage
to the GDS, byte for byte the databases of runs f1 and f2, ran `signoff run` in full
(both modes, every corner, DRC, LVS and the function checks) and then every own check.
Sign-off's verdict is SIGNOFF OPEN: 24 checks pass, among them DRC, LVS, IR drop, power,
equivalence, crossings, routing and every function check, and setup is met at every
corner. Four checks stay open, each with its figure in `signoff/pending`: hold on one
scan link, clock slew and port skew, 167 slew and 17 capacitance misses, and one antenna
net. The own checks pass. A trial ECO that buffered the SRAM pins (run f4,
`runs/clock_sram_eco.rst`) met setup and hold at every corner in sign-off's slack check,
but raised the slew misses from 167 to 432 and left two antenna nets, so it was not
kept; the clock tree misses need the tree rebuilt where it is built.

**RTL freeze** is declared on the RTL of commit 76859cc, unchanged since. From here on,
an RTL change needs a reason from a report, a review or a failing test. The 46% outline
on the frozen RTL is a die of 3,100.86 x 2,067.20 um (6.410 mm2).

## Targets and results

Figures come from run f3 (RTL of 76859cc, flow of e17010c, sign-off 1.6d, `make signoff`
from a clean checkout), whose layout is the one of run f2. Run f1 is the first pass on
the same routing before the timing ECO.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV | 12.5 ns, 0.4 ns uncertainty | met, +0.099 ns (f1 missed by 0.444 ns) | sign-off, run f3 |
| Fabric clock | 20 ns, 0.6 ns uncertainty | met | sign-off, run f3 |
| Hold at ss, tt and ff | 0 ns, 0.05 ns uncertainty | -0.027 ns at ss, -0.122 ns at tt, -0.102 ns at ff, one scan link | sign-off, run f3 |
| Clock slew and port skew | 150 ps at tt, 0.5 ns | 589 ps on 914 pins, 0.953 ns on 3 port registers | sign-off, run f3 |
| Slew and capacitance | Liberty and SDC | 167 slew and 17 capacitance misses at ss | sign-off, run f3 |
| Port budgets | resampler 8.1 ns, FEC 5.6 ns, AHB 9 ns | in the SDC, sdc and constrained checks pass | sign-off, run f3 |
| Scan shift | 25 MHz, 8 chains | 5,772 scan flops in chains of 809 to 810 (core) and 106 (fabric), every chain shifts on the final netlist | `make scan-shift`, run f3 |
| Outline | 3:2 at 46% starting utilization | 3,100.86 x 2,067.20 um die, 46.01% | floorplan of runs f1 and f3 |
| Throughput | at most 11 cycles per symbol | 11 | bench run `test=workload`, sign-off run f3 |
| Restore from the command register | at most 12 cycles | 7 | `make loops`, run f3 |
| Carrier loop | within 11 cycles | 11, bit-exact against the model | `make loops`, `test=workload`, run f3 |
| Cells | about 36,000, ceiling 72,000 | 69,501 synthesized, at `NUM_CMAC` = 6 | sign-off, run f3 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90% | sign-off, run f3 |
| Coverage | 90% of lines and branches | 100% and 99.85% | sign-off, run f3 |
| Hold buffers | under 8% of cell area | 0.98% (541 buffers) | `make hold-share`, run f3 |
| Banned cells of the kit update | none | none of the 27 banned cell types in the final database | `make banned-cells`, run f3 |
| Routing layers | met1 to met4 | met1 to met4, 0 router markers | sign-off routing, run f3 |
| IR drop | 3% per rail | 0.41% on VDD, 0.39% on VSS, fed at both ends of every met5 strap, 3 mW per SRAM | sign-off, run f3 |
| Power | | 121.6 mW on the workload | sign-off, run f3 |
| DRC, LVS | clean | DRC clean (236 KLayout rules), LVS clean (SRAMs as black boxes) | sign-off, run f3 |
| Antennas | none | 1 net into SRAM 5 (8 in f1) | sign-off, run f3 |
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
| `make eco` | timing and antenna ECO on the routed database (`5_eco.odb`), with sign-off's extraction, between route and finish |
| `make signoff` | every stage, then `signoff run` in full and every own check (5 h 0 min from an empty `build/` at 8 threads in run f3, on a machine busy with other runs; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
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
