# Karaj-LPE

Karaj-LPE is the laser-line peak extractor of a sheet-of-light profiler companion chip, built in sky130hd at 80 MHz.
It takes two 10-bit pixels per cycle from the sensor receiver, subtracts each column's dark-frame background, filters seven rows vertically, finds local maxima above an adaptive threshold and keeps each column's four strongest peaks with their centre-of-gravity sums.
During the frame gap it sends every column's sorted list to the host on a 64-bit valid/ready bus.
You control it through 32-bit AHB-Lite registers.

The design has two levels.
The column lane (`lpe_lane`) is hardened once and placed four times.
The top level (`lpe_top`) holds eight 512 x 32 1RW+1R SRAM banks, the 4x8 crossbar with the bank stations, the readout engine, the result FIFO, the AHB slave and the clock-domain crossings.

| Routed lane | Routed top (second closure round) |
|---|---|
| ![lane](doc/images/lane_routed.png) | ![top](doc/images/top_routed.png) |

The design is **not signed off**.
The lane passes every sign-off check (SIGNOFF PASS, 28 passed, rerun in the second closure round).
The top's sign-off run of the second closure round passes 28 checks, among them routing, DRC, LVS, slack in both modes, clocks and gate-level simulation, and leaves two open: 248 nets over the antenna ratio and 115 pins over the slew limit at ss (`signoff/pending`).
The project's own checks all pass on the final netlists: flat timing, clock insertion and skew per bank and lane, scan shift on every chain, four-state and round trip.
These are the figures of the latest complete sign-off run.
A third closure round (`runs/top_closure_3.rst`) changed the flow at the causes of both open classes and reached the ECO stage: its routed top has no router markers, and on the ECO's own extraction with the kit's maximum-RC rules no pin was over 0.75 ns at ss before the antenna rounds (worst 0.69 ns). Its antenna rounds now route the whole top from the guides and end clean, but the count falls slowly (525, 249, 180 nets before rounds 1 to 3 in a clean clone's run); that run was stopped in its third round, and the round has no sign-off run yet.
RTL freeze is declared, and the floorplan fixes the outline given in the specification (section Floorplan, RTL freeze): a die of 2,722.74 x 2,061.76 um (aspect 1.321) with four lanes of 334.88 x 489.6 um, each at 52% utilization at its floorplan.

## Targets and results

Lane figures come from the lane's sign-off run (recorded in `runs/signoff.csv`).
Top figures come from the second closure round (`runs/top_closure_2.rst`): its whole sign-off run of `build/top/final.odb` (recorded in `runs/signoff.csv`) and `make checks` on the same final netlists and sign-off's parasitics.
First-pass figures, for comparison, are in `runs/top_full_pass.rst`.
The pictures are made by `make pictures`.
Macro paths rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +2.265 ns | +0.166 ns (first pass -1.384 ns) | `signoff run` of each level |
| Hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.106 ns at ff | +0.083 ns at ff (first pass -0.127 ns) | `signoff run` of each level |
| Shift mode, 20 MHz | slack >= 0 | +39.8 ns setup, +0.106 ns hold | +9.517 ns setup, +0.083 ns hold (flat); removal met after the ECO's delay cell | `signoff run`; `make flat-timing` |
| Flat timing across both levels | slack >= 0 | | setup +0.126 ns at ss, hold +0.083 ns at ff; across a lane boundary hold +0.146 ns at worst | `make flat-timing` |
| Throughput | 2 pixels per cycle | 2.0 (bench) | 2.0 (bench) | bench `test=workload` |
| Drain, W = 512 | <= 1,100 cycles | 1,062 (bench) | 1,062 (bench) | bench `test=workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.9%, 98.6% | `signoff run` |
| Scan shift through every chain | every chain | one chain of 1,849 flops | chains 0 to 3 (lanes), 4, 6, 7 on clk (1,370 to 1,371 flops) and 5 on hclk (438), final netlists | `make scan-sim` |
| Bank round trip | 6 cycles, every bank | 6 on routed netlists (128 rows) | 6 for every bank and window offset, final netlists | `make roundtrip` |
| Insertion delay, clk pin to every flop and macro | <= 6.0 ns | 2.12 ns mean at ss inside the lane | clk 4.343 to 4.893 ns at ss (flat, routed); hclk 3.541 to 3.611 ns | `make clock-check` |
| Skew, flat | <= 0.7 ns | 0.087 ns inside the lane | clk 0.550 ns at ss, 0.281 ns at tt, 0.170 ns at ff; hclk 0.070 ns at ss | `make clock-check` |
| Lane starting utilization | 52% | 52.0% | | `runs/lane_place_1.rst` |
| Plain channels between lanes | <= 30 um | | 27.2 um | `runs/top_place_groute.rst` |
| Global route overflow | 0 | 0 | 48 (first pass 12,045) | `runs/top_closure_2.rst` |
| Detailed route markers | 0 | 0 | 0 | `runs/top_closure_2.rst` |
| Static IR drop | 1% lane, 2% top | 0.015% | 0.07% on VDD and VSS (straps fed at the met5 pins) | `signoff run` of each level |
| Power, workload at tt | | 11.95 mW | 228.98 mW, with 10 mW for each SRAM (estimate) | `signoff run` of each level |
| DRC, LVS | clean | clean | clean (first pass: 22 of 25 rules, 92 shorts) | `signoff run` of each level |
| Antennas | none | 0 | 248 nets (first pass 1,389) | `signoff run` of each level |
| Slew | 0.75 ns | met | 115 pins over at ss, 4 at tt | `signoff run` of each level |
| Cells | 12,500 lane (corrected to the synthesized 6,541), 9,000 top (plan) | 6,541 synthesized | 16,589 synthesized with ABC's default script; 26,522 logic cells routed, with 11,420 diodes and 33,119 taps | `runs/top_closure.rst`, `runs/top_closure_2.rst` |

## Status

| Level | Reached | Sign-off |
|---|---|---|
| `lpe_lane` | routed GDS, LEF and per-corner Liberty | SIGNOFF PASS (28 passed) |
| `lpe_top` | routed GDS with the lanes and SRAMs, no router markers | SIGNOFF OPEN (28 passed; antenna and electrical open in `signoff/pending`) |

Open work:

- Antennas: 248 nets over the ratio in the second round. The third round's ECO repairs them after its own route, which is now the last route. Rounds routed over the old wires never ended clean (the third stayed at 76 router markers); rounds routed from the guides end clean but take 525 nets only to 249 and 180 in 25 to 65 minutes each. The nets left are long (most 300 to 500 um) met3 runs into register and mux inputs, which diodes can't cover. In a trial, a `buf_8` beside each gate over the ratio took the first detailed route from 523 to 351 nets, with 259 new ones among them; a rule that picks such nets before routing is the next step (`runs/top_closure_3.rst`).
- Slew: 115 pins over 0.75 ns at ss in the second round. Their causes (tie cells at the SRAMs' origins, lane and SRAM inputs loaded with dozens of diodes, a delay cell away from its pins, a long clock branch, an ECO extraction that could not see them) are fixed in the third round's flow, which still needs its sign-off run.
- The hand-off views are built from the second round's database (`make top-handoff`, `runs/top_closure_2.rst`). Two clean clones of the third round's flow rebuilt the lane (SIGNOFF PASS in the first) and the top through detailed route with the same results as `build/top`; the second then ran the ECO of commit 997eea2. No clean-build `make signoff` has reached the end, and release 1.0 waits for it.

## Building and testing

You need the installed tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic and Netgen, with sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants on both levels, the lane flow through placement with its checks, sign-off's early run on both levels, the top through scan on the lane's placed views, and the floorplan check on its scan database |
| `make all` | the lane from RTL to GDS and its hand-off views |
| `make top-gds` | the top from RTL through scan, clock tree, routing, the ECO stage (`make top-eco`: setup, hold, removal, slew and antenna repair on the routed database) and fill to its GDS, with the four lanes and eight SRAMs merged in |
| `make top-probe` | a global route of the top's global placement, which judges a floorplan in minutes before placement repair |
| `make lane-signoff`, `make top-signoff` | every sign-off check of one level, written to `build/signoff/NAME` |
| `make signoff` | both levels to GDS, both sign-off runs, the top's hand-off views (`make top-handoff`: LEF, Liberty and SPEF per corner, netlist, GDS and SDC under `build/top/handoff`), then `make checks` |
| `make checks` | the project's own checks: scan shift, four-state, round trip, flat timing, clock tree |
| `make pictures` | the PNGs in `doc/images/`, from the latest layouts |

`.ci/run` installs pytest and runs `make ci` from an empty build folder.
A clean run of `.ci/run` in a fresh clone of commit 369d102, started with `env -i` and an empty `HOME` on the project machine, took 7 min 1 s.
Stages rerun only when the content of their inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers for the clock gate, synchronizers and SRAM), `lane/`, `top/` |
| `tb/` | the self-checking top-level bench, twelve runs |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, and the benches of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | the floorplan check and the own checks' scripts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, integration notes (with tables generated by `make integration-tables` from the project's checks), design review, model, verification and checks |
| `runs/` | the run table and a record of each run that decided something |
