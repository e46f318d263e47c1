# Karaj-LPE

Karaj-LPE is the laser-line peak extractor of a sheet-of-light profiler companion chip, built in sky130hd at 80 MHz.
It takes two 10-bit pixels per cycle from the sensor receiver, subtracts each column's dark-frame background, filters seven rows vertically, finds local maxima above an adaptive threshold and keeps each column's four strongest peaks with their centre-of-gravity sums.
During the frame gap it sends every column's sorted list to the host on a 64-bit valid/ready bus.
You control it through 32-bit AHB-Lite registers.

The design has two levels.
The column lane (`lpe_lane`) is hardened once and placed four times.
The top level (`lpe_top`) holds eight 512 x 32 1RW+1R SRAM banks, the 4x8 crossbar with the bank stations, the readout engine, the result FIFO, the AHB slave and the clock-domain crossings.

| Routed lane (release 1.2 flow) | Routed top (layout of commit be85295) |
|---|---|
| ![lane](doc/images/lane_routed.png) | ![top](doc/images/top_routed.png) |

## The head's layout

The head's layout comes from one build folder begun empty on this machine (run record Antenna guard of the lanes' outputs, and the lanes' clock balance).
The lane and the top through placement were built with the flow of commit c654e68, whose stage inputs up to the top's placement are the head's; the top's stages from the clock tree on, its sign-off, each target of `make checks` (run one by one), the hand-off views and their checks, and `make integration-tables` ran with the flow of commit be85295, and the lane's sign-off is that of the same build folder.
The figures below come from that run; `runs/signoff.csv`, which sign-off's record check reads, is that of commit a3dd806's layout, and this run's figures lie within its limits (`record` 18 of 18).
No ECO or metal-change script stands outside the flow.

Two changes of the flow make this layout:

- Antenna guard of the lanes' outputs. Sign-off's antenna check runs `check_antennas`, which sees of a lane only its abstract, and the abstract gives no metal behind an output pin. A lane output's met3 can run inside the lane from its pin and join the lane's driver only through met4, so the top's gate on that net carries the lane's met3 and its own with no diffusion while met3 is etched. The scripted ECO stage `eco_guard` (`flow/top/eco_guard.tcl`), after the ECO's last rounds and before fill, puts a `diode_2` beside each top-level gate that a lane output drives and that has no diode of the ECO's rounds within 10 um, routes those nets again, mends in rounds of their own what that route leaves over the ratio, and is extracted and timed against the ECO's database. `make antenna-gds` judges the top's GDS with the lanes' and SRAMs' metal and gates, each layer on the connectivity of the layers up to it, against the limits of the technology LEF (project checks, section GDS antenna ratios). Every input pin of the SRAM's and the lane's run-time LEFs has `ANTENNAGATEAREA 0.06`, and every input pin of the kit's cells has its own.
- Lane clock balance. The tree, global route and ECO stages balance each half of the lane trunk (lanes 0 and 1 under `north_lanes`, lanes 2 and 3 under `south_lanes`) against the middle of the top's spread at ss: both halves early pad the lane trunk, one half early pads its own buffer, and a late half loses a pad before any pad goes in front of the core tap, which would delay every top register (`balance_lanes` in `flow/top/clock.tcl`).

In this layout the guard stage placed 340 diodes (88 more gates had one of the ECO's rounds beside them) and its fourth route round left no net over the ratio, and the balance put every lane and top register of `clk` within 5.354 to 5.698 ns at ss, flat.
Figures that rest on the SRAM's typical-only view (macro paths, power) are estimates.

| Figure (layout of commit be85295) | Target | Result | Met |
|---|---|---|---|
| Sign-off, `lpe_lane` / `lpe_top` | SIGNOFF PASS | PASS, 28 passed (the lane of this build) / PASS, 31 passed (`lock`, `goals` and `record` included) | yes |
| Setup at ss / hold at ff, sign-off (func) | >= 0 | +0.557 / +0.082 ns | yes |
| Top's own power, `clock_power_mw`, `cell_area_um2` | <= 60.0 mW, 20.0 mW, 460,000 um2 | 59.17 mW, 17.05 mW, 437,450 um2 (`power_mw` 222.52 mW with the SRAMs, estimate) | yes |
| clk insertion and skew, flat, routed (`make clock-check`) | <= 6.0 ns, <= 0.7 ns | 5.354 to 5.698 ns at ss, skew 0.344 ns (tt 2.983 to 3.229 ns, skew 0.245 ns; ff 1.969 to 2.141 ns, skew 0.172 ns), both modes; hclk 3.664 to 3.813 ns at ss | yes |
| Clock-path slew, every tree pin through both levels | <= 0.40 ns | top's clk tree 0.342 ns, the lanes' 0.253 ns, hclk 0.240 ns at ss | yes |
| GDS antenna ratios with the lanes' and SRAMs' metal and gates (`make antenna-gds`) | no gate over its ratio | PASS on `build/top/final.gds` | yes |
| Flat timing across both levels (`make flat-timing`) | slack >= 0 | func setup +0.479 ns at ss, hold +0.082 ns at ff; shift setup +9.879 ns, hold +0.082 ns at ff | yes |
| Global route overflow, first route / end of stage | 0 | 0 / 6 | no (pending) |
| `scan-sim`, `fourstate`, `roundtrip`, `rdc-check`, `reset-bench` (8 tests), `antenna-gds-cases`, `make handoff-check`, `make handoff-sdc-check`, `make integration-tables` | PASS | PASS, each run as its own target on this layout | yes |

## Reset-domain change

Releases 1.0 to 1.1 assert each reset asynchronously in both clock domains and clear the far end of every handshake with it.
A reset of one domain that falls within about a nanosecond of a clock edge of the other can then load that domain's registers with a mix of old and cleared bits, so a frame could start with part of the host's configuration or a host write could hit a word that the host never addressed (design review, DR3).
Every build of those releases carries this hazard.

At the head each reset is asserted in its own domain only and reaches the other through a two-stage synchronizer.
The handshakes between the clocks pass a toggled request whose levels, synchronizers and held words have no reset, and a gate in each domain (`lpe_link_gate`) opens each end a few cycles after either reset (specification, section Crossings).
`make rdc-check` finds no register of one domain that samples what the other domain's reset clears.
Measured in zero-delay simulation with the reset bench (`make reset-bench`), the register lags are those of release 1.1 or less and `HOST_CMD` is served from the third `hclk` edge after either reset.

Sign-off's mutant draw passes, but it leaves two survivors in the new gates: `u_ahb_gate.cleared_q` stuck at 1 and `u_core_gate.hold_free` stuck at 1. Neither has a test that catches it yet.
The change's first layouts are in the run record Reset-domain crossings.

Release 1.1 is declared at commit 5e633fd, whose figures are in the tables below (run record Release 1.1).
It is the block's first power and area recovery: the same function, outline, pins and limits as release 1.0.1, with less power and cell area at the top, a new top clock tree, antenna repair driven by the antenna check alone, and the lane's constraints written to the budget set.
A fresh clone with an empty build folder built both levels from RTL to GDS (commit 637df20 and the ECO commits after it, run record Release 1.1, section Clean build), and `make signoff` at 5e633fd then ran in that folder, starting no build stage and building the hand-off views: SIGNOFF PASS for `lpe_lane` (28 passed) and `lpe_top` (31 passed, the three goals met, its figures within 2% of the record), the hand-off views, and `make handoff-check` and `make handoff-sdc-check` PASS. `make checks` fails on `clock-check`: the lanes' own clock tree is over the 0.40 ns clock-path slew limit. `scan-sim`, `fourstate`, `roundtrip` and `flat-timing` pass. `make integration-tables` fails on one lane pin, 2 ps over its budget. Both are open items below, and `make signoff` therefore ends with exit status 2.
`signoff run --release` gave SIGNOFF PASS at both levels (lane 28 passed, top 31 passed). The top's first release run had started while `make signoff` was running the lane's sign-off again, found no lane report and stopped in `lvs`; it was run again.

Release 1.1 against release 1.0.1 (top; release 1.1 from the clean build's sign-off runs and `make checks`, release 1.0.1 from its own):

| Figure | Release 1.0.1 | Target | Release 1.1 | Met |
|---|---|---|---|---|
| `clock_power_mw` (workload at tt) | 26.3 mW | <= 20.0 mW | 15.0 mW | yes |
| Top's own power, `power_mw` - `macro_power_mw` | 232.24 - 163.38 = 68.9 mW | <= 60.0 mW | 220.20 - 163.30 = 56.9 mW | yes |
| `cell_area_um2` | 530,973 um2 | <= 460,000 um2 | 429,253 um2 | yes |
| Antenna diodes | 37,115 (28,198 from the 150 um span rule) | <= 5,000, each on a net that an antenna check found over the ratio | 3,668: 2,945 from the global route's repair, 700 and 2 from the ECO's rounds, 21 beside the new inputs of the lane reset feed, which no check found over the ratio | count yes; 21 placed without a check |
| Clock tree slew at ss, every pin of both trees (`make clock-check`) | up to 0.589 ns | <= 0.40 ns | top's trees 0.362 ns (clk) and 0.252 ns (hclk); the lanes' own tree 0.493 ns at 68 pins | no, in the lanes |
| clk skew at ss, flat, routed | 0.629 ns | <= 0.55 ns, insertion <= 6.0 ns | 0.682 ns; insertion 4.844 to 5.526 ns | no (limit 0.7 met) |
| Global route overflow | 28 | 0 | 24 | no |
| Setup at ss / hold at ff (sign-off, func) | +0.072 / +0.048 ns | >= 0 | +0.022 / +0.081 ns | yes |

What changed, and why:

- Clock tree. Release 1.0's tree put clkbuf_16 on every leaf (482 leaves of about 9 registers), 419 dummy loads and 1,751 clkbuf_2 pads in stacks before the early leaves: 21 of its 26.3 mW. The trees now have clkbuf_8 leaves of up to 16 registers within 60 um and no dummy loads, and balance by branch: pads go before a whole early branch instead of before every early leaf. A slew repair walks both trees and sizes a net's driver or splits the net in two at its median load, so every load gains the same stage. The SDC of both modes holds every tree pin to 0.40 ns (`set_max_transition -clock_path`), which `make clock-check` judges through both levels. Clocks route on met2 to met5: on met3 to met5 the new tree's vertical wires all took met4 in the spine, and the first global route overflowed by 78.
- Antennas. The global route's 150 um span rule is gone: it placed 28,198 diodes on nets that no check had found over the ratio, 13% of the cell area. The global route's antenna repair now takes only the nets that its check finds over the kit's ratio, with no margin. The ECO's rounds then mend the nets that the routed check finds: the kit's count of diodes beside each gate, and a buf_8 beside a gate that would need four or more. The ECO's last rounds put a buf_8 beside a gate that stays over with earlier diodes beside it, because the router had joined those diodes to the net away from the gate's own piece of metal. Release 1.0's escalation to a buffer beside every gate still over from the fifth round is gone.
- ECO. After the ECO's whole-top route, a route of changed nets in a new session stopped with DRT-1231 on the RESET_B pin of one crossbar flop, whose net no change had touched. A session that stops now lists the pin and runs again, taking up the wires around it first. New last rounds mend what the setup step leaves: clock pads before the leaves of registers that miss setup at ss (useful skew, with the hold it takes repaired), diodes or buffers for gates over the antenna ratio, and sizing or a repeater for pins over 0.7 ns of slew.
- Lane. Its constraints are written to the budget set: the scan head 5.0 ns in `func`; `rst_n` and `scan_in` 14.0 ns and `scan_out` 16.0 ns in `shift`. This OpenROAD's `repair_design` reads no capacitance margin, so drivers over 75% of their capacitance limit are sized up after each global route. A site stays free beside each `and2_0` for npc.2. The lane signs off with these changes.
- Views. The flow's extraction gives the cuts the kit's resistance, at both levels, as sign-off's does.
- The hold step's delay cells in front of lane inputs also keep the setup side of the lane budget. The setup side is measured before and after each cell, and a cell that leaves less than 0.1 ns is taken out again.
- Goals. `signoff/lpe_top.toml` holds the three goals of this release, so every sign-off run checks them.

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

## Work toward release 1.2

Release 1.2 closes release 1.1's open items with the same function, outline, pins, limits, testbench and goals. It is not declared yet: its figures must come from one uninterrupted `make signoff` in a fresh clone with an empty build folder that passes every check, and the first one (below) failed the clock check.
The flow at the head differs from release 1.1 as follows (run record Release 1.2):

- Lane clock tree. The lane's SDC holds its tree to the 0.40 ns clock-path limit in both modes. The lane's tree stage splits a net over 0.28 ns at its median load with the top's slew repair, now in a file that both levels read, and sizes one buffer of the free-running branch so that its 103 registers stay level with the 1,746 behind the clock gate. The routed lane's tree reaches 0.253 ns at ss (0.493 ns before), and the lane signs off. Its driver sizing reads every driver pin.
- Top clock tree. The registers east of the middle channel (the far column's bank stations and the result output stage) hang on an east tap with a tree of its own, fed from the core tap, because one tree from the spine reached the far column's stations 0.69 ns after every other sink and the balance padded all branches up to them. In the top, a split buffer whose loads' centre lies inside an SRAM stands at its load pin nearest to the net's driver, where legalizing had taken it to the SRAM's far edge. A lane's clock buffer is no register leaf, and the balance stops on a sink outside its root.
- Lane budgets. The top's tree, global route and ECO stages hold each lane output arc to the latest arrival that its 6.0 ns budget allows, so their repairs see the legs outside the lanes; sign-off, the flat check and the hand-off keep the true arcs. The ECO's budget step tries four delay cells, longest first, in front of a lane input short of its hold minimum and keeps the first that leaves 0.1 ns of the setup side.
- Result output stage. It has a unit area in the east strip beside the `res_*` pins, with the fan-out of `res_ready`, so the ready path no longer crosses the die. The last level of the FIFO's read select and the cells that other units read too stay in the spine.
- Clock skew. The ECO balances the branches and lanes once more on the route stage's extraction, because the tree stages' wire estimate misjudges the long upper nets and the spread grew from 0.22 ns on global routes to 0.58 ns after routing.
- Overflow. Ten tracks of the port 0 channel go to each 28 um end strip, the scan order measures hops around SRAMs and lanes, and the first global route runs 50 rip-up rounds in place of 5.
- ECO. One antenna report parser serves the rounds and the last step. The lane reset feed gets no diode until a check finds its net over the ratio, and the mending steps name their diodes apart.
- `make signoff` also runs `make integration-tables`.

The first clean build ran at commit e0ad9d4: one uninterrupted `make signoff` in a fresh clone with an empty build folder, 2 h 24 min, exit status 2 (run record Release 1.2, section First clean build).
Both sign-offs passed (`lpe_lane` 28 passed, `lpe_top` 31 passed, `lock`, `goals` and `record` included), and so did `signoff run --release` at each level afterwards, the hand-off checks, `scan-sim`, `fourstate`, `roundtrip` and `flat-timing`, and `make integration-tables` (run in the same folder after `make` had stopped).
`make checks` failed on `clock-check`: the flat clk skew at ss was 0.602 ns and seven tree pins were over the 0.40 ns clock-path limit (0.561 ns at worst), where the sixth pilot of the same flow had 0.376 ns and 0.398 ns.
Two causes were found, and the head mends both:

- The ECO's first antenna round put a diode on a core tree net, and the incremental global route of that round gave the net a new path round the full gcells of its old one (0.77 mm grew to 1.63 mm). Clock nets that gain diodes in the ECO now keep their route guides, with the diode's gcells added, and a clock gate over the antenna ratio gets diodes only (commit a2cbfe3). On the clean build's routed database (eighth pilot) the net kept its wire, and the skew came to 0.397 ns.
- The global route stage's slew repair placed the buffer of a one-load split halfway between its driver and load, inside bank 2, and legalizing moved it to the SRAM's far edge, so its driver's net ran 1.06 mm round the SRAM alone (0.403 ns at `clock_repeater10066/A`; the sixth pilot read 0.398 ns there). Such a buffer now goes halfway along the way round the SRAM (commit 3336fd3).

A second clean build at the head's flow is needed before release 1.2 can be declared.
The figures of the first clean build against release 1.1 and the sixth pilot (commit a04ce85, whose flow e0ad9d4 keeps; its build folder began with the lane, synthesis and placement of an earlier pilot of the same inputs):

| Figure | Release 1.1 | Target | Sixth pilot | First clean build (e0ad9d4) | Met in the clean build |
|---|---|---|---|---|---|
| Clock-path slew at ss, every tree pin (`make clock-check`) | top 0.362 ns, lanes 0.493 ns | <= 0.40 ns | top 0.398 ns, lanes 0.253 ns | top 0.561 ns (7 pins over), lanes 0.253 ns, hclk 0.251 ns | no (lanes yes) |
| clk skew at ss, flat, routed | 0.682 ns | <= 0.55 ns | 0.376 ns (0.223 ns at tt, 0.150 ns at ff) | 0.602 ns (0.323 ns at tt, 0.197 ns at ff) | no (the specification's 0.7 ns yes) |
| clk insertion at ss, flat | 4.844 to 5.526 ns | <= 6.0 ns | 5.267 to 5.643 ns | 5.261 to 5.863 ns | yes |
| Global route overflow, first route / end of stage | 21 / 24 | 0 | 0 / 15 | 0 / 15 | no (pending, three attempts) |
| Lane pins outside their budget (`make integration-tables`) | 1 (`u_lane3/wr1_valid`, 2 ps) | 0 | 0, both modes | 0, both modes | yes |
| `clock_power_mw`, top's own power, `cell_area_um2` | 15.02 mW, 56.91 mW, 429,253 um2 | <= 20.0 mW, 60.0 mW, 460,000 um2 | 16.80 mW, 58.42 mW, 432,536 um2 | 16.85 mW, 58.50 mW, 432,481 um2 | yes |
| Setup at ss / hold at ff (sign-off, func) | +0.022 / +0.081 ns | >= 0 | +0.351 / +0.089 ns | +0.118 / +0.081 ns (shift hold +0.073 ns) | yes |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | 29 passed, record failed; PASS with `--record` | SIGNOFF PASS, 31 passed; `--release` PASS | yes |
| One uninterrupted `make signoff` from a fresh clone | not run | exit status 0 | not run | exit status 2, on `clock-check` | no |

## Targets and results

Lane figures come from the lane's sign-off run of release 1.1. `runs/signoff.csv`, which sign-off's record check reads, holds the sixth pilot build's top figures and the second pilot build's lane figures, which the sixth pilot's lane repeats.
Top figures come from release 1.1's sign-off runs of the top and from its `make checks`, on the clean build described in the run record Release 1.1; release 1.0.1's figures are in the run record Release 1.0.1 and in the table above.
First-pass figures, for comparison, are in `runs/top_full_pass.rst`.
The pictures are made by `make pictures`.
Macro paths rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +2.113 ns | +0.022 ns, TNS 0 (release 1.0.1: +0.072 ns; first pass -1.384 ns) | `signoff run` of each level |
| Hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.107 ns at ff | +0.347 ns at ss, +0.172 ns at tt, +0.081 ns at ff | `signoff run` of each level |
| Shift mode, 20 MHz | slack >= 0 | +31.2 ns setup (release 1.0.1: +39.8 ns, before the port-fed pins had budgets of their own), +0.107 ns hold | +9.406 ns setup at ss, +0.081 ns hold at ff | `signoff run` |
| Flat timing across both levels | slack >= 0 | | setup +0.005 ns at ss, hold +0.081 ns at ff; across a lane boundary setup +4.216 ns and hold +0.216 ns at worst | `make flat-timing` |
| Lane port budgets, one set for all four placements | every lane pin | | held at 1,079 of the 1,080 lane pins in `func` and in `shift`; `u_lane3/wr1_valid` is 6.002 ns outside against its 6.0 ns (flat slack +4.445 ns), open; otherwise the smallest margin outside is 0.113 ns (setup) and 0.034 ns (hold at ff) | `make flat-timing`, `make integration-tables` |
| Hand-off SDC in a plain OpenSTA session | within 10 ps of sign-off | -0.6 to +0.6 ps, both modes, ss, tt and ff (release 1.0.1: +0.1 to +3.7 ps) | -1.0 to +7.0 ps, both modes, ss, tt and ff, with the kit's via resistance now in the hand-off SPEF (release 1.0.1: -7.8 to +9.8 ps) | `make handoff-sdc-check` |
| Throughput | 2 pixels per cycle | 2.0 (bench) | 2.0 (bench) | bench `test=workload` |
| Drain, W = 512 | <= 1,100 cycles | 1,062 (bench) | 1,062 (bench) | bench `test=workload` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.0%, 98.7% | `signoff run` |
| Mutants caught, sign-off's draw | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 (18 of 20 by the top-level bench alone, which is what counts at a release) | 30 of 30, 19 of 20 | `signoff run` |
| Scan shift through every chain | every chain | one chain of 1,849 flops | chains 0 to 3 (lanes), 4, 6, 7 on clk (1,370 to 1,371 flops) and 5 on hclk (438), final netlists | `make scan-sim` |
| Bank round trip | 6 cycles, every bank | 6 on routed netlists (128 rows) | 6 for every bank and window setting, final netlists | `make roundtrip` |
| Insertion delay, clk pin to every flop and macro | <= 6.0 ns | 2.12 ns mean at ss inside the lane | clk 4.844 to 5.526 ns at ss (flat, routed); hclk 3.744 to 3.904 ns | `make clock-check` |
| Skew, flat | <= 0.7 ns (release 1.1's target 0.55 ns) | 0.077 ns inside the lane | clk 0.682 ns at ss, 0.348 ns at tt, 0.225 ns at ff; hclk 0.160 ns at ss | `make clock-check` |
| Clock-path slew, every tree pin through both levels | <= 0.40 ns (the top's SDC) | 0.493 ns at ss on the lane's own tree, not met | top's trees 0.362 ns (clk) and 0.252 ns (hclk) at ss | `make clock-check` |
| Lane starting utilization | 52% | 52.0% | | `runs/lane_place_1.rst` |
| Plain channels between lanes | <= 30 um | | 27.2 um | `runs/top_place_groute.rst` |
| Global route overflow | 0 | 0 | 24, not met (release 1.0.1: 28); the detailed route clears it | run record Release 1.1 |
| Detailed route markers | 0 | 0 | 0 | `signoff run` of each level |
| Static IR drop | 1% lane, 2% top | 0.015% | 0.069% (straps fed at the met5 pins; SRAMs at 10 mW, estimate) | `signoff run` of each level |
| Power, workload at tt | | 11.92 mW | 220.20 mW, with 10 mW for each SRAM (estimate); the top's own 56.91 mW, its clock 15.02 mW | `signoff run` of each level |
| Cell area | | 91,614 um2 | 429,253 um2 (release 1.0.1: 530,973) | `signoff run` of each level |
| DRC, LVS | clean | clean | clean | `signoff run` of each level |
| Antennas | none | 0 | 0, with 3,668 diodes (release 1.0.1: 37,115) | `signoff run` of each level |
| Slew | 0.75 ns | met | met: worst 0.104 ns at ss at a pin with a limit of its own | `signoff run` of each level |
| Cells | 12,500 lane (corrected to the synthesized 6,541), 9,000 top (plan) | 6,541 synthesized | 16,589 synthesized with ABC's default script; 30,172 cells with a signal pin routed, 3,668 of them diodes, and 33,119 taps | `signoff run` |

## Status

| Level | Reached | Sign-off |
|---|---|---|
| `lpe_lane` | routed GDS, LEF, per-corner Liberty and plain SDC per mode | SIGNOFF PASS (28 passed), release run PASS (release 1.1) |
| `lpe_top` | routed GDS with the lanes and SRAMs, hand-off views | SIGNOFF PASS (31 passed, goals met), release run PASS (release 1.1) |

Open items of release 1.1 (the pending list at the head gives those of the release 1.2 flow instead):

- Clock-path slew in the lanes: `make clock-check` holds every pin of both trees, through both levels, to the top SDC's 0.40 ns, and 68 pins of each lane's own tree (the net of `clkbuf_0_gated_clk` and its loads) reach 0.493 ns at ss. The top's own trees meet it (clk 0.362 ns, hclk 0.252 ns). The lane's tree is release 1.0's, and the lane's SDC sets no clock-path limit; mending it needs a lane build with a limit of its own and a top build on its views. `make clock-check`, and with it `make checks`, fails on this.
- Clock skew: 0.682 ns at ss against this release's target of 0.55 ns (the specification's 0.7 ns is met). The leaves spread after detailed routing (0.219 ns on global routes), and the ECO's clock pads for the setup of the result skid registers add to it.
- Global route overflow: 24 against 0 (release 1.0.1: 28), in the strip between the top SRAM row and the core's north edge over the near column, at the near column's channel mouths and at two gcells in the spine; the detailed route clears it with no marker.
- Lane port budgets: `u_lane3/wr1_valid` is 6.002 ns outside its lane at ss against its 6.0 ns output budget, in `func` and in `shift` (flat slack +4.445 ns); release 1.0.1 left it 0.054 ns. Every other lane pin keeps its budget. `make integration-tables` fails on it.
- The release's build folder was begun empty in a fresh clone and built stage by stage while the flow was mended during the release; `make signoff` at the release commit reran no stage, but no single uninterrupted `make signoff` from a fresh clone of that commit was run.

Weaknesses found and left (no row, nothing fails on them):

- The 21 diodes beside the new inputs of the lane reset feed (the ECO's budget step) are placed with those cells, not on nets that an antenna check found over the ratio. The head places none until a check finds the net over the ratio.
- Why the router finds no access point on one flop's RESET_B pin (`u_xbar.g_lane[1].row_q[0]`) after the ECO's whole-top route was not found; the rounds go round it by taking up the wires near a listed pin in a new session. A route with no change over the first detailed route's wires stops the same way, so the ECO's route is not the cause; the kept wire to the pin ends on a boundary of the 6.9 um routing grid 55 nm short of the pin, which was not confirmed as the cause (run record Release 1.2).
- The hold step put delay cells before 129 lane inputs whose hold margin outside the lane was under 0.15 ns at ff (release 1.0.1: one), mostly on the bank read data returning to the lanes; each keeps its setup side, the scan head with 0.275 ns of its 5.0 ns.
- The lane's driver sizing reads the 3,000 pins with the least capacitance slack at ss; a driver over 75% of a limit larger than the kit's cells in the lane have would be missed. The head reads every driver pin.
- The typical-corner clock-pin slew is 140.4 ps against sign-off's 150 ps.
- Mutants: `u_lane0.beat_valid` never reset survives in the top's draw and `frame_open` stuck at 0 in the lane's, as in release 1.0.1 (verification, section Mutants).
- `flow/top/eco_wires.tcl`'s mending of gates left over the ratio repeats the antenna rounds' report parsing. The head has one parser for both.

## Building and testing

You need the installed tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic and Netgen.
Set `PDK_ROOT` to the folder that holds sky130A and `FLOW_HOME` to the flow folder of OpenROAD-flow-scripts, whose sky130hd platform files the flow reads; `make` stops at once and names the variable if either is unset or not a folder.
`make handoff-check` and `make antenna-gds` also need `PYTHON_EXE`, a Python interpreter with KLayout's module.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants on both levels, the lane flow through placement with its checks, sign-off's early run on both levels, the top through scan on the lane's placed views, and the floorplan check on its scan database |
| `make all` | the lane from RTL to GDS and its hand-off views |
| `make top-gds` | the top from RTL through scan, clock tree, routing, the ECO stage (`make top-eco`: setup, hold, removal, slew and antenna repair on the routed database) and fill to its GDS, with the four lanes and eight SRAMs merged in |
| `make top-probe` | a global route of the top's global placement, which judges a floorplan in minutes before placement repair |
| `make lane-signoff`, `make top-signoff` | every sign-off check of one level, written to `build/signoff/NAME` |
| `make signoff` | both levels to GDS, both sign-off runs, the top's hand-off views (`make top-handoff`: LEF, Liberty and SPEF per corner, netlist, GDS and plain SDC per mode under `build/top/handoff`), the check of the hand-off GDS (`make handoff-check`: each lane and SRAM at its DEF place), the check of the hand-off SDC of both levels (`make handoff-sdc-check`), `make checks`, then `make integration-tables` |
| `make handoff-sdc-check` | reads each level's plain hand-off SDC in a plain OpenSTA session per mode and corner on the hand-off views alone, and compares the constraints as read and the setup and hold slack with sign-off's (within 10 ps) |
| `make checks` | the project's own checks: scan shift, four-state, round trip, flat timing, clock tree, reset-domain crossings (`make rdc-check`), the reset edge bench (`make reset-bench`, eight tests) and the GDS antenna ratios with the lanes and SRAMs inside (`make antenna-gds`, with its cases `make antenna-gds-cases`) |
| `make mutant-check`, `make lane-proof` | the survivors of sign-off's mutant draw: each mutation applied by hand to a copy of the RTL against the bench run meant to see it, and the SBY proof that the lane's reset mutants change no port under the top's guarantees (verification, section Mutants) |
| `make integration-tables` | the per-bank and per-lane tables of the integration notes from the checks' outputs, with the lane port budgets checked at every lane pin |
| `make pictures` | the PNGs in `doc/images/`, from the latest layouts |

To build the hand-off set from a clean checkout, run `make top-handoff`: it builds the lane and the top from RTL and writes the top's GDS with the four lanes and eight SRAMs merged, LEF, Liberty and SPEF at ss, tt and ff, netlist and plain SDC per mode under `build/top/handoff`. The lane's views (LEF, Liberty and SPEF per corner, netlist, GDS and plain SDC per mode) are under `build/lane` (integration notes, sections Hand-off views and Lane abstract and budgets).
The hand-off SDC names every port delay's reference pin and sources no file, so it loads in any SDC reader.
`.ci/run` installs pytest and runs `make ci` from an empty build folder.
A clean run of `.ci/run` in a fresh clone of commit 076d075, with `env -i` and an empty `HOME`, passed in 14 min 10 s (`ci: 7 passed, 0 failed`).
A clean run of `.ci/run` in a fresh clone of commit 49f6935, started with `env -i` and an empty `HOME` on the project machine, passed in 8 min 22 s (`ci: 6 passed, 0 failed`); later commits change only documents, records and the pending list.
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
