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

Release 1.0.1 is declared at commit 00380a4, whose figures are in the table below (run record Release 1.0.1).
It keeps the layout of release 1.0: in the build folder of release 1.0's clean build, `make signoff` at 00380a4 reran no stage, and every stage database, `final.def`, `final.v`, GDS, LEF, Liberty view and SPEF stayed byte-identical to release 1.0's.
That run gave SIGNOFF PASS for `lpe_lane` (28 passed) and `lpe_top` (31 passed), built the hand-off views, and passed the hand-off checks and `make checks`.
`signoff run --release` then gave SIGNOFF PASS at both levels, and the pending list is empty.
Every sign-off figure equals release 1.0's except the share of control mutants caught, which rose from 90% to 95% at both levels.
Release 1.0.1 adds tests for surviving mutants (one more caught at each level, and a proof for a lane reset mutant that no port of the top can see), plain hand-off SDC for both levels with a check of it in a plain OpenSTA session, the lane port budgets checked pin by pin in `shift`, and a Makefile that names a missing `FLOW_HOME` or `PDK_ROOT`.

Release 1.0 was declared at commit a576835.
A fresh clone of that commit with an empty build folder ran `make signoff`: both levels from RTL to GDS, SIGNOFF PASS for `lpe_lane` (28 passed) and `lpe_top` (31 passed), the top's hand-off views, and the project's checks (run record Release 1.0, section Clean build).
The release signs off the lane and the top at 80 MHz in the `func` mode and 20 MHz in the `shift` mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with DRC, LVS, antennas, IR drop and the electrical limits clean, the lane port budgets held at every lane pin in all four placements, and the hand-off set built by one make target.
Every figure that rests on the SRAM's typical-only view (macro paths, power, IR drop) is an estimate.
RTL freeze is declared, and the floorplan fixes the outline given in the specification (section Floorplan, RTL freeze): a die of 2,722.74 x 2,061.76 um (aspect 1.321) with four lanes of 334.88 x 489.6 um, each at 52% utilization at its floorplan.

## Targets and results

Lane figures come from the lane's sign-off run (recorded in `runs/signoff.csv`).
Top figures come from the sign-off runs of release 1.0.1 (commit 00380a4) and its `make checks` (repeated on the clean tree of commit 868e212, documents only after 00380a4; run record Release 1.0.1) on the databases of release 1.0's clean build of commit a576835 (run record Release 1.0), whose figures they equal. Those also equal the figures recorded in `runs/signoff.csv` from the same design built in place (commit e42cb86).
First-pass figures, for comparison, are in `runs/top_full_pass.rst`.
The pictures are made by `make pictures`.
Macro paths rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +2.265 ns | +0.072 ns, TNS 0 (first pass -1.384 ns) | `signoff run` of each level |
| Hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.106 ns at ff | +0.264 ns at ss, +0.075 ns at tt, +0.048 ns at ff (first pass -0.127 ns) | `signoff run` of each level |
| Shift mode, 20 MHz | slack >= 0 | +39.8 ns setup, +0.106 ns hold | +9.374 ns setup, +0.048 ns hold; removal +0.148 ns at ss, +0.078 ns at ff after the ECO's delay cell | `signoff run` |
| Flat timing across both levels | slack >= 0 | | setup +0.072 ns at ss, hold +0.048 ns at ff; across a lane boundary setup +4.063 ns and hold +0.256 ns at worst | `make flat-timing` |
| Lane port budgets, one set for all four placements | every lane pin | | held at all 1,080 lane pins in `func` and in `shift`; smallest margin outside 0.054 ns (setup) and 0.053 ns (hold at ff) in both modes | `make flat-timing`, `make integration-tables` |
| Hand-off SDC in a plain OpenSTA session | within 10 ps of sign-off | +0.1 to +3.7 ps, both modes, ss, tt and ff | -7.8 to +9.8 ps, both modes, ss, tt and ff | `make handoff-sdc-check` |
| Throughput | 2 pixels per cycle | 2.0 (bench) | 2.0 (bench) | bench `test=workload` |
| Drain, W = 512 | <= 1,100 cycles | 1,062 (bench) | 1,062 (bench) | bench `test=workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.9%, 98.6% | `signoff run` |
| Mutants caught, sign-off's draw | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 (18 of 20 by the top-level bench alone, which is what counts at a release) | 30 of 30, 19 of 20 | `signoff run` |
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
| `lpe_lane` | routed GDS, LEF, per-corner Liberty and plain SDC per mode | SIGNOFF PASS (28 passed), release run PASS (release 1.0.1) |
| `lpe_top` | routed GDS with the lanes and SRAMs, hand-off views | SIGNOFF PASS (31 passed), release run PASS (release 1.0.1) |

Open items of release 1.0.1. No sign-off check and no limit of the specification fails on any of them:

- Global route overflow: the top's global route ends with an overflow of 28 against the project's own target of 0, and the detailed route clears it with no marker. The channels at the spine are short of tracks, and floorplan changes that would free them were not made after RTL freeze (`runs/top_closure_4.rst`).
- Clock skew: 0.629 ns at ss against the limit of 0.7 ns, up from 0.550 ns in the second round since the clock nets also carry gate diodes; not traced further.
- Antenna repair: it rests on 37,115 diodes, 28,198 of them placed beside gates at global route by a span rule (150 um), and on ECO rounds that route only the changed nets. The rule's threshold and the ECO's escalation to a buffer from the fifth round come from this design's routes, not from a general model (`runs/top_closure_4.rst`).
- Lane constraints against the budget set: in `func` the scan head has a budget of 5.0 ns, and in `shift` the pins fed straight from chip ports (`rst_n`, `scan_in`, `scan_out`) have 14.0 ns and 16.0 ns, the chip port's 10.0 ns plus the leg's own budget. The lane's constraints give these pins the common 4.0 and 6.0 ns, so the lane was closed with more time inside than the budget set leaves; its slack covers the difference (about 0.9 ns used of 7.1 ns for the scan head, +39.8 ns over every shift path). Against the lane's shift constraints as written, the three pins of every lane are outside by 4.357 to 9.510 ns with flat slack of at least 33.065 ns. Aligning the lane's constraints needs a new lane build (integration notes, section Budgets in shift).
- Mutants: in sign-off's draw of the top, `u_lane0.beat_valid` never reset (`rtl/lane/lpe_lane.sv`, line 166) still survives. The lane reset proof shows that it changes no port of the lane but write data while its valid is low, under the top's guarantees with `test_mode` at 0, and a written argument over the top's structure carries that to the top's ports; there is no machine proof of the whole top. In the lane's draw, `frame_open` stuck at 0 (line 141) survives for the same reason: it changes only write data while its valid is low, which sign-off compares in every cycle (verification, section Mutants).
- Hand-off SPEF: the flow's extraction gives vias no resistance, so the hand-off SPEF reads up to about 9 ps more slack than sign-off's extraction (9.8 ps of the check's 10 ps on the top's `func` setup at tt). Giving it the PDK's via resistance changes the lane's views and so the top's inputs, which this release keeps.
- The hold step's delay cell ignores the setup side of the budget: on `u_lane3/scan_in` it leaves 0.424 ns of the scan head's 5.0 ns.
- Smallest margins outside the lanes are thin: `u_lane3/wr1_valid` 0.054 ns (setup) and `u_lane1/stat_error` 0.053 ns (hold at ff).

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
A clean run of `.ci/run` in a fresh clone of commit 00380a4, started with `env -i` and an empty `HOME` on the project machine, passed in 8 min 29 s; later commits change documents and records only.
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
