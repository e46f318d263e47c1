# Karaj-LPE

Karaj-LPE is the laser-line peak extractor of a sheet-of-light profiler companion chip, built in sky130hd at 80 MHz.
It takes two 10-bit pixels per cycle from the sensor receiver, subtracts each column's dark-frame background, filters seven rows vertically, finds local maxima above an adaptive threshold and keeps each column's four strongest peaks with their centre-of-gravity sums.
During the frame gap it sends every column's sorted list to the host on a 64-bit valid/ready bus.
You control it through 32-bit AHB-Lite registers.

The design has two levels.
The column lane (`lpe_lane`) is hardened once and placed four times.
The top level (`lpe_top`) holds eight 512 x 32 1RW+1R SRAM banks, the 4x8 crossbar with the bank stations, the readout engine, the result FIFO, the AHB slave and the clock-domain crossings.

| Routed lane | Routed top (fourth closure round) |
|---|---|
| ![lane](doc/images/lane_routed.png) | ![top](doc/images/top_routed.png) |

Both levels pass every sign-off check, and the pending list is empty.
The lane's sign-off run gives SIGNOFF PASS (28 passed, rerun in the second closure round).
The top's fourth closure round (`runs/top_closure_4.rst`, commits up to 198013c) closed its two open classes: no net is over the antenna ratio and no pin over the slew limit.
Its sign-off run with `--record` passed every check and failed only on the two pending rows that no longer had anything under them; with the rows removed (commit b6f2e1b) the whole run on the same database gives SIGNOFF PASS (31 passed).
The project's own checks all pass on the final netlists (`make checks`): scan shift on every chain, four-state, round trip of six cycles for every bank and window, flat timing in both modes, and clock insertion and skew per bank and lane.
A clean clone with an empty build folder built the lane and the top through this round's commits and then ran `make signoff` at commit b6f2e1b (2,289 s for that last step): SIGNOFF PASS for `lpe_lane` (28 passed) and `lpe_top` (31 passed), the hand-off set built, and `make checks` PASS; its sign-off figures equal the table below (setup +0.068113 ns, hold +0.048414 ns, 232.24 mW).
Release 1.0 is not declared yet: the lane port budgets do not hold outside the lane on three boundary paths of the flat design (below), and the duplicated flow code is not folded.
RTL freeze is declared, and the floorplan fixes the outline given in the specification (section Floorplan, RTL freeze): a die of 2,722.74 x 2,061.76 um (aspect 1.321) with four lanes of 334.88 x 489.6 um, each at 52% utilization at its floorplan.

## Targets and results

Lane figures come from the lane's sign-off run (recorded in `runs/signoff.csv`).
Top figures come from the fourth closure round (`runs/top_closure_4.rst`): the whole sign-off run of `build/top/final.odb` of commit 198013c (recorded in `runs/signoff.csv`) and `make checks` on the same final netlists and that run's parasitics.
First-pass figures, for comparison, are in `runs/top_full_pass.rst`.
The pictures are made by `make pictures`.
Macro paths rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +2.265 ns | +0.068 ns, TNS 0 (first pass -1.384 ns) | `signoff run` of each level |
| Hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.106 ns at ff | +0.263 ns at ss, +0.075 ns at tt, +0.048 ns at ff (first pass -0.127 ns) | `signoff run` of each level |
| Shift mode, 20 MHz | slack >= 0 | +39.8 ns setup, +0.106 ns hold | +9.374 ns setup, +0.048 ns hold; removal +0.166 ns at ss, +0.084 ns at ff after the ECO's delay cell | `signoff run` |
| Flat timing across both levels | slack >= 0 | | setup +0.068 ns at ss, hold +0.048 ns at ff; across a lane boundary setup +2.628 ns and hold +0.115 ns at worst | `make flat-timing` |
| Throughput | 2 pixels per cycle | 2.0 (bench) | 2.0 (bench) | bench `test=workload` |
| Drain, W = 512 | <= 1,100 cycles | 1,062 (bench) | 1,062 (bench) | bench `test=workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.9%, 98.6% | `signoff run` |
| Scan shift through every chain | every chain | one chain of 1,849 flops | chains 0 to 3 (lanes), 4, 6, 7 on clk (1,370 to 1,371 flops) and 5 on hclk (438), final netlists | `make scan-sim` |
| Bank round trip | 6 cycles, every bank | 6 on routed netlists (128 rows) | 6 for every bank and window offset, final netlists | `make roundtrip` |
| Insertion delay, clk pin to every flop and macro | <= 6.0 ns | 2.12 ns mean at ss inside the lane | clk 4.617 to 5.246 ns at ss (flat, routed); hclk 3.487 to 3.558 ns | `make clock-check` |
| Skew, flat | <= 0.7 ns | 0.087 ns inside the lane | clk 0.629 ns at ss, 0.303 ns at tt, 0.178 ns at ff; hclk 0.071 ns at ss | `make clock-check` |
| Lane starting utilization | 52% | 52.0% | | `runs/lane_place_1.rst` |
| Plain channels between lanes | <= 30 um | | 27.2 um | `runs/top_place_groute.rst` |
| Global route overflow | 0 | 0 | 28 (first pass 12,045); the detailed route clears it | `runs/top_closure_4.rst` |
| Detailed route markers | 0 | 0 | 0 | `runs/top_closure_4.rst` |
| Static IR drop | 1% lane, 2% top | 0.015% | 0.069% on VDD, 0.065% on VSS (straps fed at the met5 pins; SRAMs at 10 mW, estimate) | `signoff run` of each level |
| Power, workload at tt | | 11.95 mW | 232.24 mW, with 10 mW for each SRAM (estimate) | `signoff run` of each level |
| DRC, LVS | clean | clean | clean (first pass: 22 of 25 rules, 92 shorts) | `signoff run` of each level |
| Antennas | none | 0 | 0 (second round 248, first pass 1,389) | `signoff run` of each level |
| Slew | 0.75 ns | met | met: worst 0.111 ns at ss at a pin with a limit of its own (second round: 115 pins over) | `signoff run` of each level |
| Cells | 12,500 lane (corrected to the synthesized 6,541), 9,000 top (plan) | 6,541 synthesized | 16,589 synthesized with ABC's default script; 28,244 logic cells routed, with 37,096 diodes and 33,119 taps | `runs/top_closure.rst`, `runs/top_closure_4.rst` |

## Status

| Level | Reached | Sign-off |
|---|---|---|
| `lpe_lane` | routed GDS, LEF and per-corner Liberty | SIGNOFF PASS (28 passed) |
| `lpe_top` | routed GDS with the lanes and SRAMs, no router markers, no net over the antenna ratio, no pin over the slew limit | SIGNOFF PASS (31 passed) |

Open work:

- Release: `signoff run --release` passed on the lane (SIGNOFF PASS, 28 passed) and on the top (SIGNOFF PASS, 31 passed) at commit b6f2e1b. Release 1.0 waits for the lane port budgets and the folding of duplicated flow code (below).
- Lane port budgets: the flat design meets timing across every lane boundary, but three paths lean on the lane's side of the budget (integration tables, worst paths across each lane boundary): the core reset into `u_lane0` and `u_lane1` takes 6.518 and 5.068 ns outside against a 4.0 ns input budget at ss (flat setup slack +2.628 and +4.080 ns), and `scan_in[3]` into `u_lane3` has 0.075 ns of hold outside against 0.1 ns at ff (flat hold slack +0.115 ns). The second round showed the same kind of paths.
- The global route still ends with an overflow of 28, which the detailed route clears; the target of 0 at global route is not met (`runs/top_closure_4.rst`).
- The top's antenna repair rests on 37,096 diodes (28,198 of them placed beside gates at global route by a span rule) and on ECO rounds that route only the changed nets; the rule's threshold (150 um) and the ECO's escalation to a buffer from the fifth round come from this design's routes, not from a general model (`runs/top_closure_4.rst`).
- Duplicated flow code (lane and top floorplan, final stage, abstract and hand-off LEF edits, SRAM views) is not folded, since folding it changes stage inputs and rebuilds both levels.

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
A clean run of `.ci/run` in a fresh clone of commit b6f2e1b, started with `env -i` and an empty `HOME` on the project machine, took 7 min 22 s.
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
