# Karaj-LPE

Karaj-LPE is the laser-line peak extractor of a sheet-of-light profiler companion chip, built in sky130hd at 80 MHz.
It takes two 10-bit pixels per cycle from the sensor receiver, subtracts each column's dark-frame background, filters seven rows vertically, finds local maxima above an adaptive threshold and keeps each column's four strongest peaks with their centre-of-gravity sums.
During the frame gap it sends every column's sorted list to the host on a 64-bit valid/ready bus.
You control it through 32-bit AHB-Lite registers.

The design has two levels.
The column lane (`lpe_lane`) is hardened once and placed four times.
The top level (`lpe_top`) holds eight 512 x 32 1RW+1R SRAM banks, the 4x8 crossbar with the bank stations, the readout engine, the result FIFO, the AHB slave and the clock-domain crossings.

| Routed lane | Routed top (first pass) |
|---|---|
| ![lane](doc/images/lane_routed.png) | ![top](doc/images/top_routed.png) |

The design is **not signed off**.
RTL freeze is declared, and the floorplan fixes the outline given in the specification (section Floorplan, RTL freeze): a die of 2,722.74 x 2,061.76 um (aspect 1.321) with four lanes of 334.88 x 489.6 um, each at 52% utilization at its floorplan.
Later RTL changes need a reason from a report, a review finding or a failing test.
The lane passes every sign-off check.
The top has been through one full pass to GDS, and its sign-off misses and those of the project's checks are listed in `signoff/pending`.
A first closure round (`runs/top_closure.rst`) rebuilt the crossbar by macro row, gave every top unit an area of its own sized for the crossbar's buses, split the top's scan chains, rebuilt the clock trees, and added an ECO stage for hold and removal; on global-route parasitics it meets setup and hold at ss and ff, and its global route overflows by 4,332 against 12,045 in the first pass.

## Targets and results

Lane figures come from the lane's sign-off run (recorded in `runs/signoff.csv`). Top figures marked "first pass" come from the first full pass (`runs/top_full_pass.rst`), its sign-off run and `make checks` on its routed netlists, and those marked "round 1" from the first closure round (`runs/top_closure.rst`), at the stage they name.
The pictures are made by `make pictures`.
Macro paths rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +2.265 ns (routed, extracted) | first pass -1.384 ns, 270 endpoints (routed, extracted); round 1 +0.058 ns (global route) | `signoff run` of each level |
| Hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.106 ns at ff | first pass -0.127 ns at ss, -0.097 ns at ff; round 1 +0.243 ns at ss, +0.061 ns at ff (global route), and the ECO stage took the first pass to +0.050 ns (`runs/top_eco.rst`) | `signoff run` of each level |
| Shift mode, 20 MHz | slack >= 0 | +39.8 ns setup, +0.106 ns hold | first pass: +10.015 ns setup (flat), hold as in func, removal -0.167 ns | `signoff run`; `make flat-timing` |
| Flat timing across both levels | slack >= 0 | | first pass: setup -1.385 ns, hold -0.127 ns; across the lane boundary +2.168 ns setup, +0.247 ns hold | `make flat-timing` |
| Throughput | 2 pixels per cycle | 2.0 (bench) | 2.0 (bench) | bench `test=workload` |
| Drain, W = 512 | <= 1,100 cycles | 1,062 (bench) | 1,062 (bench) | bench `test=workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.9%, 98.6% | `signoff run` |
| Scan shift through every chain | every chain | one chain of 1,849 flops | first pass: chains 0 to 3 (lanes, 1,849 each), 4 (4,113 flops, clk), 5 (438, hclk), routed netlists; round 1: chains 4, 6, 7 on clk (1,370 to 1,371 flops) and 5 on hclk (438), passing on the scan-stage netlist | `make scan-sim` |
| Bank round trip | 6 cycles, every bank | 6 on routed netlists (128 rows) | first pass: same | `make roundtrip` |
| Insertion delay, clk pin to every flop and macro | <= 6.0 ns | 2.12 ns mean at ss inside the lane | first pass 4.756 to 6.094 ns at ss (routed, flat); round 1 top registers 4.347 to 5.114 ns at ss (global route, without the lanes' own tree) | `make clock-check` |
| Skew, flat | <= 0.7 ns | 0.087 ns inside the lane | first pass clk 1.338 ns, hclk 1.256 ns at ss (routed, flat); round 1 top registers clk 0.767 ns, hclk 0.277 ns at ss (global route) | `make clock-check` |
| Lane starting utilization | 52% | 52.0% | | `runs/lane_place_1.rst` |
| Plain channels between lanes | <= 30 um | | 27.2 um | `runs/top_place_groute.rst` |
| Global route overflow | 0 | 0 | first pass 12,045; round 1 4,332 (delay mapping), 3,834 (default mapping) | `runs/top_full_pass.rst`, `runs/top_closure.rst` |
| Static IR drop | 1% lane, 2% top | 0.015% | first pass: within 2% (figure in `runs/signoff.csv`) | `signoff run` of each level |
| Power, workload at tt | | 11.95 mW | first pass: 232.5 mW, with 10 mW for each SRAM (estimate) | `signoff run` of each level |
| DRC, LVS, antennas | none | 0, clean, 0 | first pass: 22 of 25 deck rules fail (m1.2 3,751, m2.2 3,519), 92 shorts, 1,389 antenna nets | `signoff run` of each level |
| Cells | 12,500 lane (corrected to the synthesized 6,541), 9,000 top (plan) | 6,541 synthesized | round 1: 25,144 synthesized with the delay script, 16,589 with the default script | `runs/lane_trial_synthesis.rst`, `runs/top_closure.rst` |

## Status

| Level | Reached | Sign-off |
|---|---|---|
| `lpe_lane` | routed GDS, LEF and per-corner Liberty | SIGNOFF PASS (28 passed, 6 not applicable) |
| `lpe_top` | first pass: GDS with the lanes and SRAMs, hand-off views; round 1: global route with 4,332 gcells of overflow, detailed route stopped after 15 rounds with 2,200 violations, no routed database | first pass SIGNOFF OPEN (22 passed; gatesim, routing, antenna, drc, lvs, slack, clocks and electrical open in `signoff/pending`) |

Open work, in the order it will be taken:

- Global route still overflows by 4,332 (round 1), on met2 and met4 in the spine west of the band, where the lane selects' read-data buses, the front's buses to all four lanes and the front's cells share about 320 um (`runs/top_closure.rst`). Routing, DRC, LVS, antennas and electrical follow from it.
- The default ABC script meets timing at global route on the band floorplan with 7,900 fewer cells and less overflow; the flow still maps with the delay script, because round 1 was routed with it.
- The top registers' clock spread on global routes is 0.767 ns at ss, over the 0.7 ns skew limit, and the trees are not yet judged routed and flat.
- The result FIFO's output and skid registers sit in the band, 1.8 to 3.0 mm from the `res_*` pins, and four AHB input registers at the east pins, 1.8 mm from the rest of the hclk logic.

## Building and testing

You need the installed tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic and Netgen, with sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants on both levels, the lane flow through placement with its checks, sign-off's early run on both levels, the top through scan on the lane's placed views, and the floorplan check on its scan database |
| `make all` | the lane from RTL to GDS and its hand-off views |
| `make top-gds` | the top from RTL through scan, clock tree, routing, the ECO stage (`make top-eco`: hold and removal repair on the routed database) and fill to its GDS, with the four lanes and eight SRAMs merged in |
| `make lane-signoff`, `make top-signoff` | every sign-off check of one level, written to `build/signoff/NAME` |
| `make signoff` | both levels to GDS, both sign-off runs, the top's hand-off views (`make top-handoff`: LEF, Liberty and SPEF per corner, netlist, GDS and SDC under `build/top/handoff`), then `make checks` |
| `make checks` | the project's own checks: scan shift, four-state, round trip, flat timing, clock tree |
| `make pictures` | the PNGs in `doc/images/`, from the latest layouts |

`.ci/run` installs pytest and runs `make ci` from an empty build folder.
A clean run of `.ci/run` in a fresh clone of commit 0a7c558, started with `env -i` and an empty `HOME` on the project machine, took 6 min 56 s.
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
