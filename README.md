# Karaj-LPE

Karaj-LPE is the laser-line peak extractor of a sheet-of-light profiler companion chip, built in sky130hd at 80 MHz.
It takes two 10-bit pixels per cycle from the sensor receiver, subtracts each column's dark-frame background, filters seven rows vertically, finds local maxima above an adaptive threshold and keeps each column's four strongest peaks with their centre-of-gravity sums.
During the frame gap it sends every column's sorted list to the host on a 64-bit valid/ready bus.
You control it through 32-bit AHB-Lite registers.

The design has two levels.
The column lane (`lpe_lane`) is hardened once and placed four times.
The top level (`lpe_top`) holds eight 512 x 32 1RW+1R SRAM banks, the 4x8 crossbar with the bank stations, the readout engine, the result FIFO, the AHB slave and the clock-domain crossings.

| Routed lane | Placed top |
|---|---|
| ![lane](doc/images/lane_routed.png) | ![top](doc/images/top_placed.png) |

The design is **not signed off**.
The lane passes every sign-off check.
The top is placed, but its global route still overflows, so it has no clock tree, routing, GDS or sign-off run yet.

## Targets and results

Lane figures come from the lane's sign-off run at commit 088c6ce (recorded in `runs/signoff.csv`), top figures from the floorplan of the latest commit (spine 800 um), and each from the run named in the last column (records in `runs/`).
The pictures are made by `make pictures`.
Macro paths rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +2.265 ns (routed, extracted) | +0.472 ns (placed, ideal clocks) | `signoff run` lane; `runs/top_place_groute.rst` |
| Fabric clock, setup at ss, 0.6 ns uncertainty | slack >= 0 | (no hclk) | +4.716 ns (placed) | `runs/top_place_groute.rst` |
| Hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.106 ns at ff | not routed | `signoff run` lane |
| Shift mode, 20 MHz | slack >= 0 | +39.8 ns setup, +0.106 ns hold | not routed | `signoff run` lane |
| Throughput | 2 pixels per cycle | 2.0 (bench) | 2.0 (bench) | bench `test=workload` |
| Drain, W = 512 | <= 1,100 cycles | 1,062 (bench) | 1,062 (bench) | bench `test=workload` |
| Scan shift through every chain | every chain | one chain of 1,849 flops, routed netlist | chains 4 and 5 not stitched yet | `make scan-sim` |
| Bank round trip | 6 cycles, every bank | 6 on RTL and synthesized netlists (128 rows) | same | `make roundtrip` |
| Insertion delay, clk pin to every flop and macro | <= 6.0 ns | 2.12 ns mean at ss inside the lane | no tree yet | `runs/lane_route_signoff.rst` |
| Skew, flat | <= 0.7 ns | 0.087 ns inside the lane | no tree yet | `runs/lane_route_signoff.rst` |
| Lane starting utilization | 52% | 52.0% | | `runs/lane_place_1.rst` |
| Plain channels between lanes | <= 30 um | | 27.2 um | `runs/top_place_groute.rst` |
| Static IR drop | 1% lane, 2% top | 0.015% | 0.07% at placement (estimate) | `signoff run` lane |
| DRC, LVS, antennas | none | 0, clean, 0 | not routed | `signoff run` lane |
| Cells | 12,500 lane, 9,000 top (plan) | 6,541 synthesized | 23,660 synthesized | `runs/lane_trial_synthesis.rst` |

## Status

| Level | Reached | Sign-off |
|---|---|---|
| `lpe_lane` | routed GDS, LEF and per-corner Liberty | SIGNOFF PASS (27 passed, 6 not applicable) |
| `lpe_top` | placed; one global route per floorplan revision | not run; global route overflows (6,747 after four floorplan revisions) |

Open work, in the order it will be taken:

- The top's global route overflows in the middle of the spine and over the middle-row blocks. Widening the spine to 800 um and the port 0 and middle channels to 110 and 70 um cut the overflow from 17,543 to 6,747 (die 2.72 x 2.06 mm); `runs/top_place_groute.rst` gives the cause and the next floorplan change.
- Top scan chains 4 and 5, the top clock tree balanced against the lane's 2.1 ns insertion and the SRAM clock pins, routing, GDS with the four lanes, and a whole sign-off run of the top.
- Flat timing, insertion delay and skew across both levels, and scan shift through the top's chains (`make checks` fails until the routed top exists, as it must).
- RTL freeze is not declared yet, so the outline is not fixed.
- The synthesized top holds 23,660 cells against the planned 9,000, within the 1.5x size bar of the 18,000-cell setting. A plain Yosys mapping of the same RTL gave 12,722, of which the crossbar, the readout's record buffers and the result FIFO are about two thirds; the flow's delay-oriented mapping roughly doubles that, and whether it needs to is open.

## Building and testing

You need the installed tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic and Netgen, with sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench and mutants on both levels, the lane flow through placement with its checks, sign-off's early run on both levels, and the floorplan check |
| `make all` | the lane from RTL to GDS and its hand-off views |
| `make lane-signoff` | every sign-off check of the routed lane |
| `make top-groute` | the top from RTL through placement and one global route |
| `make checks` | the project's own checks: scan shift, four-state, round trip, flat timing, clock tree |
| `make pictures` | the PNGs in `doc/images/`, from the latest layouts |

`.ci/run` installs pytest and runs `make ci` from an empty build folder.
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
| `doc/` | specification, interface, design review, model, verification and checks |
| `runs/` | the run table and a record of each run that decided something |
