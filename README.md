# Karaj-LPE

Karaj-LPE is the laser-line peak extractor of a sheet-of-light profiler companion chip, built in sky130hd at 80 MHz.
It takes two 10-bit pixels per cycle from the sensor receiver, subtracts each column's dark-frame background, filters seven rows vertically, finds local maxima above an adaptive threshold and keeps each column's four strongest peaks with their centre-of-gravity sums.
During the frame gap it sends every column's sorted list to the host on a 64-bit valid/ready bus.
You control it through 32-bit AHB-Lite registers.

The design has two levels.
The column lane (`lpe_lane`) is hardened once and placed four times.
The top level (`lpe_top`) holds eight 512 x 32 1RW+1R SRAM banks, the 4x8 crossbar with the bank stations, the readout engine, the result FIFO, the AHB slave and the clock-domain crossings.

| Routed lane | Routed top (release 1.0) |
|---|---|
| ![lane](doc/images/lane_routed.png) | ![top](doc/images/top_routed.png) |

Release 1.0 is declared at commit a576835, whose figures are in the table below.
A fresh clone of that commit with an empty build folder ran `make signoff`: both levels from RTL to GDS, SIGNOFF PASS for `lpe_lane` (28 passed) and `lpe_top` (31 passed), the top's hand-off views, and the project's checks (run record Release 1.0, section Clean build).
`signoff run --release` then gave SIGNOFF PASS at both levels, and the pending list is empty.
The release signs off the lane and the top at 80 MHz in the `func` mode and 20 MHz in the `shift` mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with DRC, LVS, antennas, IR drop and the electrical limits clean, the lane port budgets held at every lane pin in all four placements, and the hand-off set built by one make target.
Every figure that rests on the SRAM's typical-only view (macro paths, power, IR drop) is an estimate.
RTL freeze is declared, and the floorplan fixes the outline given in the specification (section Floorplan, RTL freeze): a die of 2,722.74 x 2,061.76 um (aspect 1.321) with four lanes of 334.88 x 489.6 um, each at 52% utilization at its floorplan.

## Targets and results

Lane figures come from the lane's sign-off run (recorded in `runs/signoff.csv`).
Top figures come from the clean build of commit a576835 (run record Release 1.0): its whole sign-off run of `build/top/final.odb` and `make checks` on the same final netlists and that run's parasitics. They equal the figures recorded in `runs/signoff.csv` from the same design built in place (commit e42cb86).
First-pass figures, for comparison, are in `runs/top_full_pass.rst`.
The pictures are made by `make pictures`.
Macro paths rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +2.265 ns | +0.072 ns, TNS 0 (first pass -1.384 ns) | `signoff run` of each level |
| Hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.106 ns at ff | +0.264 ns at ss, +0.075 ns at tt, +0.048 ns at ff (first pass -0.127 ns) | `signoff run` of each level |
| Shift mode, 20 MHz | slack >= 0 | +39.8 ns setup, +0.106 ns hold | +9.374 ns setup, +0.048 ns hold; removal +0.148 ns at ss, +0.078 ns at ff after the ECO's delay cell | `signoff run` |
| Flat timing across both levels | slack >= 0 | | setup +0.072 ns at ss, hold +0.048 ns at ff; across a lane boundary setup +4.063 ns and hold +0.256 ns at worst | `make flat-timing` |
| Lane port budgets, one set for all four placements | every lane pin | | held at all 1,080 lane pins in `func`; smallest margin outside 0.054 ns (setup) and 0.053 ns (hold at ff) | `make flat-timing`, `make integration-tables` |
| Throughput | 2 pixels per cycle | 2.0 (bench) | 2.0 (bench) | bench `test=workload` |
| Drain, W = 512 | <= 1,100 cycles | 1,062 (bench) | 1,062 (bench) | bench `test=workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.9%, 98.6% | `signoff run` |
| Scan shift through every chain | every chain | one chain of 1,849 flops | chains 0 to 3 (lanes), 4, 6, 7 on clk (1,370 to 1,371 flops) and 5 on hclk (438), final netlists | `make scan-sim` |
| Bank round trip | 6 cycles, every bank | 6 on routed netlists (128 rows) | 6 for every bank and window offset, final netlists | `make roundtrip` |
| Insertion delay, clk pin to every flop and macro | <= 6.0 ns | 2.12 ns mean at ss inside the lane | clk 4.617 to 5.247 ns at ss (flat, routed); hclk 3.483 to 3.554 ns | `make clock-check` |
| Skew, flat | <= 0.7 ns | 0.087 ns inside the lane | clk 0.629 ns at ss, 0.303 ns at tt, 0.178 ns at ff; hclk 0.071 ns at ss | `make clock-check` |
| Lane starting utilization | 52% | 52.0% | | `runs/lane_place_1.rst` |
| Plain channels between lanes | <= 30 um | | 27.2 um | `runs/top_place_groute.rst` |
| Global route overflow | 0 | 0 | 28, not met (first pass 12,045); the detailed route clears it | `runs/top_closure_4.rst`, `runs/release_1.rst` |
| Detailed route markers | 0 | 0 | 0 | `signoff run` of each level |
| Static IR drop | 1% lane, 2% top | 0.015% | 0.069% on VDD, 0.065% on VSS (straps fed at the met5 pins; SRAMs at 10 mW, estimate) | `signoff run` of each level |
| Power, workload at tt | | 11.95 mW | 232.24 mW, with 10 mW for each SRAM (estimate) | `signoff run` of each level |
| DRC, LVS | clean | clean | clean (first pass: 22 of 25 rules, 92 shorts) | `signoff run` of each level |
| Antennas | none | 0 | 0 (second round 248, first pass 1,389) | `signoff run` of each level |
| Slew | 0.75 ns | met | met: worst 0.111 ns at ss at a pin with a limit of its own (second round: 115 pins over) | `signoff run` of each level |
| Cells | 12,500 lane (corrected to the synthesized 6,541), 9,000 top (plan) | 6,541 synthesized | 16,589 synthesized with ABC's default script; 28,262 logic cells routed, with 37,115 diodes and 33,119 taps | `runs/top_closure.rst`, `runs/release_1.rst` |

## Status

| Level | Reached | Sign-off |
|---|---|---|
| `lpe_lane` | routed GDS, LEF and per-corner Liberty | SIGNOFF PASS (28 passed), release run PASS |
| `lpe_top` | routed GDS with the lanes and SRAMs, hand-off views | SIGNOFF PASS (31 passed), release run PASS |

Open items of release 1.0. No sign-off check and no limit of the specification fails on any of them:

- Global route overflow: the top's global route ends with an overflow of 28 against the project's own target of 0, and the detailed route clears it with no marker. The channels at the spine are short of tracks, and floorplan changes that would free them were not made after RTL freeze (`runs/top_closure_4.rst`).
- Clock skew: 0.629 ns at ss against the limit of 0.7 ns, up from 0.550 ns in the second round since the clock nets also carry gate diodes; not traced further.
- Antenna repair: it rests on 37,115 diodes, 28,198 of them placed beside gates at global route by a span rule (150 um), and on ECO rounds that route only the changed nets. The rule's threshold and the ECO's escalation to a buffer from the fifth round come from this design's routes, not from a general model (`runs/top_closure_4.rst`).
- Scan head budget: `scan_in` has a budget of 5.0 ns of its own, since it comes from the scan ports on the south edge; the lane's constraints hold it to the common 4.0 ns, which is tighter, and were left so to keep the signed-off lane (run record Release 1.0, section Budgets pin by pin).
- The budget check covers `func`; in `shift` the lane ports are timed by the flat run but not checked pin by pin against a budget.
- Two control mutants of sign-off's draw survive the bench (18 of 20 caught, bar 70%): `u_lane0.beat_valid` never reset (`rtl/lane/lpe_lane.sv`, line 166) and `u_ahb.refuse` stuck at 0 in the read-data logic (`rtl/top/lpe_ahb_regs.sv`, line 351). Neither has been given a better test yet; they were read in this release's sign-off notes and not traced further.

## Building and testing

You need the installed tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic and Netgen.
Set `PDK_ROOT` to the folder that holds sky130A and `FLOW_HOME` to the flow folder of OpenROAD-flow-scripts, whose sky130hd platform files the flow reads; `make` stops at once and names the variable if either is unset or not a folder.
`make handoff-check` also needs `PYTHON_EXE`, a Python interpreter with KLayout's module.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants on both levels, the lane flow through placement with its checks, sign-off's early run on both levels, the top through scan on the lane's placed views, and the floorplan check on its scan database |
| `make all` | the lane from RTL to GDS and its hand-off views |
| `make top-gds` | the top from RTL through scan, clock tree, routing, the ECO stage (`make top-eco`: setup, hold, removal, slew and antenna repair on the routed database) and fill to its GDS, with the four lanes and eight SRAMs merged in |
| `make top-probe` | a global route of the top's global placement, which judges a floorplan in minutes before placement repair |
| `make lane-signoff`, `make top-signoff` | every sign-off check of one level, written to `build/signoff/NAME` |
| `make signoff` | both levels to GDS, both sign-off runs, the top's hand-off views (`make top-handoff`: LEF, Liberty and SPEF per corner, netlist, GDS and plain SDC per mode under `build/top/handoff`), the check of the hand-off GDS (`make handoff-check`: each lane and SRAM at its DEF place), the check of the hand-off SDC of both levels (`make handoff-sdc-check`), then `make checks` |
| `make handoff-sdc-check` | reads each level's plain hand-off SDC in a plain OpenSTA session per mode and corner on the hand-off views alone, and compares the constraints as read and the setup and hold slack with sign-off's (within 10 ps) |
| `make checks` | the project's own checks: scan shift, four-state, round trip, flat timing, clock tree |
| `make mutant-check`, `make lane-proof` | the survivors of sign-off's mutant draw: each mutation applied by hand to a copy of the RTL against the bench run meant to see it, and the SBY proof that the lane's reset mutants change no port under the top's guarantees (verification, section Mutants) |
| `make integration-tables` | the per-bank and per-lane tables of the integration notes from the checks' outputs, with the lane port budgets checked at every lane pin |
| `make pictures` | the PNGs in `doc/images/`, from the latest layouts |

To build the hand-off set from a clean checkout, run `make top-handoff`: it builds the lane and the top from RTL and writes the top's GDS with the four lanes and eight SRAMs merged, LEF, Liberty and SPEF at ss, tt and ff, netlist and plain SDC per mode under `build/top/handoff`. The lane's views (LEF, Liberty and SPEF per corner, netlist, GDS and plain SDC per mode) are under `build/lane` (integration notes, sections Hand-off views and Lane abstract and budgets).
The hand-off SDC names every port delay's reference pin and sources no file, so it loads in any SDC reader.
`.ci/run` installs pytest and runs `make ci` from an empty build folder.
A clean run of `.ci/run` in a fresh clone of commit 7ec15b5, started with `env -i` and an empty `HOME` on the project machine, took 8 min 0 s; later commits change documents and records only.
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
