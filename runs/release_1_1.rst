Release 1.1: power and area recovery at the top
================================================

Release 1.1 keeps the function, outline, pins and limits of release 1.0.1 and recovers power and cell area at the top: a clock tree that balances by branch instead of padding every leaf, antenna repair driven by the antenna check alone, and the lane's constraints aligned with the budget set.
Timing figures are at ss_100C_1v60 with 5% OCV unless a corner is named, and figures on the SRAM's typical-only view are estimates.

Where the power and the area went in release 1.0.1
-------------------------------------------------

These tables were taken from release 1.0.1's sign-off run (its clean build of commit a576835, signed off at 00380a4) before anything was changed: the power report's ``power/instances.tsv`` (workload at tt_025C_1v80), its groups (``power/clocks.log``), the activity annotation, and the routed database ``final.odb``.
Cells are told apart by the names that the flow's steps give them.

Sign-off's ``clock_power_mw`` is the power of every instance whose output carries a clock (2,850 instances, the cells that a walk from the ``clk`` and ``hclk`` ports through buffers reaches), with the switching power of every clock net below the port roots.
The registers' own clock-pin power is in the sequential group.

.. list-table:: Clock power by part, release 1.0.1 (mW at tt, workload)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - Port roots, core tap, lane trunk (clkbuf_16, buf_16)
     - 10
     - 0.141
     - 0.193
     - 0.334
   * - Repair buffers on the trunks (buf_16, buf_12)
     - 10
     - 0.129
     - 0.454
     - 0.584
   * - Builder root and upper levels (clkbuf_16)
     - 36
     - 0.501
     - 1.595
     - 2.096
   * - Branch splits (clkbuf_8)
     - 15
     - 0.108
     - 0.309
     - 0.418
   * - Builder cluster level ``clkbuf_leaf2_*`` (clkbuf_16)
     - 126
     - 1.747
     - 1.633
     - 3.380
   * - Builder leaves ``clkbuf_leaf_*`` (clkbuf_16, about 9 registers each)
     - 482
     - 6.546
     - 4.987
     - 11.533
   * - Leaf pads (clkbuf_2, in stacks of 1 to 6, mostly 4 or 5, before 420 of the 433 clk leaves; 1,615 from the tree stage and 136 from global route)
     - 1,751
     - 3.703
     - 2.198
     - 5.902
   * - Dummy loads ``clkload*``
     - 419
     - 2.091
     - 0
     - 2.091
   * - Lane pad
     - 1
     - 0.002
     - 0.002
     - 0.004
   * - **Clock group (sign-off's clock_power_mw)**
     - **2,850**
     - **14.97**
     - **11.37**
     - **26.34**

Inside these figures: the 12 nets with a non-default rule (six trunk nets with ``clock_trunk``, six builder nets with the builder's rule) carry 789 fF and about 0.24 mW of switching; 698 diodes stand on clock nets (674 from the span rule), 613 fF or 1.4% of the clock nets' capacitance, about 0.15 mW; the registers' clock pins add 2.12 mW of switching on the leaf nets (pin capacitance from Liberty, 0.5 C V\ :sup:`2` f).
The pads' and dummy loads' input pins add about 1.0 and 0.7 mW of switching upstream, so the pads cost about 6.9 mW and the dummy loads about 2.8 mW.
The top has no clock gate: ``lpe_clock_gate`` is used only inside the lane, so none of the 4,549 top registers (4,111 on ``clk``, 438 on ``hclk``) is behind a gate, and every top clock net toggles 2.0 times a cycle in the workload.
The registers' internal power is 15.39 mW, of which 14.32 mW remains with only CLK toggling (the same power session rerun with every other register pin at zero activity).

.. list-table:: The top's own power, release 1.0.1 (power_mw - macro_power_mw = 232.24 - 163.38 = 68.86 mW)
   :header-rows: 1

   * - Group and kind
     - Cells
     - mW
   * - Clock group (above)
     - 2,850
     - 26.34
   * - Registers, CLK-only internal / data-dependent internal / Q switching and leakage
     - 4,549
     - 14.32 / 1.07 / 1.96
   * - Long-wire repair buffers ``wire*`` (13.8 mW on the ``bank_rd_data`` and ``lane_wr_data`` chains)
     - 6,758
     - 19.03
   * - Synthesized logic
     - 10,649
     - 2.66
   * - ``load_slew*``, ``pin_buffer*``, ``max_cap*``, ECO cells, port buffers, hold buffers
     - 3,371
     - 3.47

.. list-table:: Cell area by kind, release 1.0.1 (sign-off's cell_area_um2 counts every cell with a signal pin: diodes in, taps, fill and decap out)
   :header-rows: 1

   * - Kind
     - Cells
     - um2
   * - Long-wire repair buffers ``wire*``
     - 6,758
     - 134,639
   * - Registers
     - 4,549
     - 130,041
   * - Synthesized logic
     - 10,649
     - 97,720
   * - Diodes from the global route's 150 um span rule (``gate_diode_*``)
     - 28,198
     - 70,563
   * - ``load_slew*`` repair buffers
     - 1,684
     - 27,543
   * - Diodes from repair_antennas (``ANTENNA_*``)
     - 8,611
     - 21,548
   * - Clock tree cells (roots, tap, trunk, builder levels, splits, trunk repair buffers)
     - 680
     - 16,820
   * - Leaf pads
     - 1,751
     - 8,763
   * - ``pin_buffer*``
     - 1,088
     - 8,168
   * - Dummy loads
     - 419
     - 5,002
   * - ECO cells other than diodes, port buffers, ``max_cap*``, hold, rebuffer, clone, ties
     - 684
     - 9,400
   * - Diodes from the ECO's antenna rounds
     - 306
     - 766
   * - **Sum (sign-off's cell_area_um2)**
     - **65,377**
     - **530,973**
   * - Taps (not in cell_area)
     - 33,119
     - 41,439

2,915 of the 4,549 registers load less than once in 20 cycles in the workload (the largest group is the result FIFO's 1,024 data registers, ``u_result.mem_data_q``, 3.26 mW of clock-pin power); they spend about 9.1 mW of CLK internal power and 1.4 mW of leaf switching.

Fixes chosen from these tables:

- The leaves (11.5 mW), the leaf pads (6.9 mW) and the dummy loads (2.8 mW) are the tree's own cost, 21 of its 26 mW: smaller leaf cells without dummy loads, and balance by branch instead of by leaf.
- The span-rule diodes are 70,563 um2, 13% of the cell area, and stand on nets that no antenna check found over the ratio: repair driven by the antenna check alone.
- Gating the rarely loading registers is the next lever for power (up to about 10 mW less the gates' own), and the crossbar's long-wire buffers (19 mW, 134,639 um2) the largest lever outside the clock. Neither was needed for this release's targets, and neither was changed.

Lane, rebuilt first
-------------------

The lane's views are inputs of every top stage, so the lane was rebuilt first.

- Constraints: the scan head gets 5.0 ns in ``func``; in ``shift`` ``rst_n`` and ``scan_in`` get 14.0 ns and ``scan_out`` 16.0 ns (the chip port's 10.0 ns plus the leg's own budget). ``signoff/lpe_lane.toml`` names the four pins with these budgets under ``[[timing.port]]``, and ``make integration-tables`` now reads them from the lane's constraints and checks them against the budget set.
- Extraction for the views (``extract_corner``, lane and top hand-off) gives the cuts the kit's resistance per cut, as the ECO's extraction already did.
- The first build to the new constraints (commit 7aa93fe) failed the lane's sign-off: ``npc.2`` twice, where an ``and2_0`` abutted an ``o21ai_0`` (the nitride poly cut of ``and2_0`` reaches its left edge beside a notch 0.16 um from it, the ``o21ai_0`` cut reaches its right edge), and capacitance and slew at ss on ``beat_column[0]`` (107 fF against 102.5 fF, 1.56 ns against 1.5 ns at a load). ``repair_design -cap_margin 40`` had not flagged that net at 94 fF on the global routes: this OpenROAD reads no margin into its capacitance check. The second build (43be7c8) keeps a site free beside each ``and2_0`` and sizes every driver over 75% of its own capacitance limit at ss up by one drive strength, after the repair and again after each new global route of the lane, until none is left (4, 1 and 0 drivers in three rounds; the second global route had detoured ``beat_valid``'s D net to 117 fF against a limit of 98.9 fF).
- The lane of the clean build signs off: SIGNOFF PASS, setup +2.113 ns at ss (release 1.0.1: +2.265), hold +0.107 ns at ff (+0.106), cell area 91,614 um2 (91,824), 11.92 mW (11.95).

Clock tree
----------

Design (reviewed before the full run; findings DR17 to DR27 in the design review, each with the run or check that covers it):

- The ``clk`` root at the west port drives the lane trunk (matched clkbuf_16 stages to the four lane pins, as in release 1.0) and the core tap, a buf_16 at the centroid of the 4,111 top registers.
- The builder grows the trees below the core tap and the ``hclk`` root with two levels of sink clustering, at most 16 sinks within 60 um on a clkbuf_8 leaf, clkbuf_8 and clkbuf_16 branches, no dummy loads and its non-default rule on the upper half of its levels.
- Registers that the builder hung on branch buffers (25) move to the nearest leaf; each SRAM clock pin hangs on the nearest register leaf, as before.
- A slew repair walks both trees from the ports and measures every net at ss: a net over the limit with a clkbuf_8 driver or smaller gets the next size, one with a 16 is split in two at its median load, so that every load gains the same stage. Limits: 0.28 ns at the tree stage on placement estimates, legalized before each measure; 0.30 ns again after the balance, sizing only; 0.35 ns on global routes; 0.37 ns on the ECO's extraction, sizing only.
- Balance by branch: each buffer gets the latest sink below it at ss; a branch wholly more than 0.2 ns (clk) or 0.15 ns (hclk) ahead of the latest sink, under a parent that is not, gets clkbuf_2 pads in front of it, one per 0.2 ns, rounded. Then the lanes are brought within 0.1 ns of the middle of the top's spread by pads in front of the lane trunk or the core tap.
- Clocks route on met2 to met5 (release 1.0: met3 to met5).

Trials on release 1.0's placement, tree stage (placement estimates, ss):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Taken
   * - Release 1.0's tree without leaf pads
     - skew 1.214 ns; clock power 20.4 mW against 25.2 mW with its pads (report_power at tt, default activity, the same estimate for every trial)
     - shows what the pads cost
   * - clkbuf_4 leaves of up to 20 sinks within 80 um, no dummy loads, release 1.0's leaf pads
     - as built 1.138 ns, 0.43 ns of slew at register pins; after release 1.0's pin moves and lane balance the spread was 4.193 ns; 10.3 mW
     - no
   * - clkbuf_8 leaves of 16 within 60 um, clkbuf_8/16 branches; release 1.0's rule of moving every pin over 0.1 ns at tt
     - 618 pins moved onto neighbouring leaves, 0.73 ns of slew at ss, the branch pads chased a latest sink that moved up 1.4 ns each round
     - threshold raised to 0.13 ns at tt, branch-hung registers moved
   * - same, branch pads, window 0.3 ns
     - skew 0.306 ns, 138 pads, worst tree pin 0.355 ns
     - slew repair added
   * - slew repair by splitting the far half of a net's loads
     - diverged: the timer's slews were read without an update, and the splits chained
     - timing updated before each measure; split at the median
   * - median split, window 0.2 ns, legalized before each measure, sizing after the balance
     - skew 0.234 ns, worst tree pin 0.268 ns, clock pin 0.196 ns, 192 pads; 14.0 mW for the same tree with a 0.3 ns window
     - taken
   * - clocks on met3 to met5 (as release 1.0), global route
     - first route overflow 78, 53 on met4 in the spine; the balance rounds took it to 140
     - clocks on met2 to met5: 17
   * - region adjustment of 0 on met1 and met3 in the strips between the SRAM rows and the core's north and south edges
     - first route overflow 1,328
     - dropped

Antennas
--------

The span rule is gone; repair follows the antenna check alone.

- Global route: ``repair_antennas`` with no ratio margin on the nets that the global route's check finds over the kit's ratio. On the clean build it put 1,854 jumpers on 1,665 nets and 2,945 diodes in five iterations (release 1.0: a 30% margin, then 28,198 span-rule diodes).
- The first detailed route then had 547 nets over the ratio (release 1.0: 101 with the span rule's diodes), and the ECO's route of the whole top 548.
- The ECO's rounds give each gate over the ratio the diodes that the kit's rule asks for at 1.2 times its ratio (release 1.0 gave one more), and a buf_8 beside a gate that would need four or more. Without that buffer the first round would have placed 1,610 diodes beside 600 gates, 1,114 of them beside 104 gates at the end of the crossbar's write legs (4 to 22 each).

.. list-table:: Antenna rounds of the clean build
   :header-rows: 1

   * - Round
     - Nets over before
     - Buffers
     - Diodes
     - Gates with an earlier diode beside them
     - Nets over after
     - Markers
   * - 1
     - 548
     - 100
     - 585
     - 11
     - 83
     - 0
   * - 2
     - 83
     - 14
     - 90
     - 20
     - 17
     - 0
   * - 3
     - 17
     - 2
     - 19
     - 8
     - 3
     - 0
   * - 4
     - 3
     - 0
     - 3
     - 3
     - 2
     - 0
   * - 5
     - 2
     - 0
     - 2
     - 2
     - 1
     - 0
   * - 6
     - 1
     - 0
     - 1
     - 1
     - 0
     - 0

Why a net stays over: the gates that stay over have diodes of earlier rounds beside them (``u_xbar.g_bank[4].req_wr_addr_q[8]/SCE`` through five rounds, ``_14279_/A1`` through four).
The router joins a new diode to the net where it is cheapest, not always on the gate's own piece of metal, so the piece that is over never gets the diffusion; more diodes beside the gate do not help.
The ECO's last step therefore puts a buf_8 beside any gate that the rounds leave over with a diode beside it, which leaves the gate only the short wire from the buffer.
On the pilot build (same flow on the lane of commit 7aa93fe) the rounds left three such gates, the last step buffered them, and its route ended with no net over the ratio.

DRT-1231: the first session of round 1 stopped in the router with ``Pin u_xbar.g_lane[1].row_q[0]$_DFF_PN0_/RESET_B does not have access point``.
That net was neither touched nor taken up by the round, and no new cell stood within 3 um of the flop.
A route with no change at all on the ECO's database stopped the same way, a pin access run on it passed, and a route that first took up the eight nets on the cells within 5 um of the flop ended clean.
Routes run again in the session that had stopped, of the nets around the pin or of the whole top, ended with 8,588 and 8,992 shorts.
A session that stops now lists the pin, and the round runs once more in a new session that first takes up the wires around every listed pin; later rounds and the ECO's last step do the same.
Why the router finds no access point there after the ECO's whole-top route, and not after the first detailed route, was not found.

Overflow
--------

The span rule's diodes were placed at the end of the global route stage, after its first route, so they did not cause release 1.0's overflow (23 at the first route, 28 at the end).
With clocks on met2 to met5 the clean build's first global route overflowed by 21 (release 1.0: 23) and the stage ended at 24 (28): the balance rounds' pads added 3.
The congestion map at the end of the stage has its gcells over 100% in three places: the strip between the top SRAM row and the core's north edge over the near column (y 2,015 to 2,042 um, x 1,173 to 1,249 and 1,566 to 1,580 um, met1 to met4), where the top banks' buses cross the near column; the near column's channels at the mouths of rows 1 and 3 (y 552 and 1,504 um, met3); and two gcells in the spine (x 821 to 828 um, y 1,132 um, met3).
A zero region adjustment on met1 and met3 in the north and south strips, tried on release 1.0's placement, took the first route to 1,328 and was dropped.
The overflow target of 0 is not met; the detailed route clears what is left with no marker.
Moving the top SRAM row down by one 6.9 um step of the macro grid would widen the north strip, but moves the floorplan's macros, which this release keeps.

ECO
---

The ECO session (setup and hold repair on the route stage's extraction, slew repair, whole-top route) ended with setup at ss at -0.122 ns before its repair, and its sizing of clock buffers found no tree net over 0.37 ns (worst 0.359 ns).
The antenna rounds then took setup at ss to -0.339 ns (TNS -6.644 ns): their buffers beside gates on long wires and the new routes.
The setup step's sizing (9 cells) left 21 endpoints, all at the D pins of the result skid register ``u_result.skid_data_q`` on the path from the ``res_ready`` port, whose clock leaves arrived 0.55 ns before the mean arrival that the port's budget counts from (4.670 against 5.216 ns).
Sizing every cell on those paths was tried and made setup worse (-0.339 to -0.435 ns: the larger inputs load the buffer chains).
The setup step now delays those leaves by clkbuf_2 pads, one at a time and up to four, while the paths from their registers keep setup, and hold repair then mends the hold the pads take (the result FIFO's registers on the same leaves had 0.26 to 0.28 ns of hold slack at ff): 30 pads and 9 hold cells.
That left setup at -0.023 ns on three endpoints, two nets over the antenna ratio and one pin at 0.764 ns of slew at ss (``wire9668/A``, sign-off's limit 0.75 ns).
Cells created after a detailed route in the same session stopped that session on an earlier round (DRT-0073), so new last rounds, each in its own session and extracted again, mend these: round 1 put 4 clock pads and a hold cell, a buf_8 beside each of the two gates over the ratio, a buf_16 halfway along each of three nets over 0.7 ns whose drivers could not be sized (``wire9669``, ``u_lane2``'s ``rd1_addr[1]``, ``wire9634``) and one driver sized; round 2 put 2 clock pads and one more repeater; round 3 found nothing to mend.
The ECO's timing check then read setup at ss +0.022 ns, hold +0.421 ns at ss and +0.081 ns at ff.

Diodes in the final database: 2,945 from the global route's repair, 700 from the antenna rounds, 2 from the last rounds, and 21 beside the new inputs of the lane reset feed (the ECO's budget step), 3,668 in all, 4 of them on clock nets (release 1.0: 37,115).
The 21 diodes of the reset feed are placed with its new cells without an antenna check having found their nets over the ratio, as in release 1.0.

Clean build
-----------

The release's build folder was begun empty in a fresh clone (``/var/cache`` link, by hand), at commit 637df20, and built stage by stage, one ``make`` invocation a stage, while the flow was mended during the release: each invocation read the files committed at its start, and a stage whose committed inputs changed ran again.
A pilot build of the same top flow ran about 35 minutes ahead of it on the lane of commit 7aa93fe and showed the antenna rounds' router stop (DRT-1231) and the last step's mending before the clean build reached them.
The clean build's top ran its ECO stage four times: the antenna rounds stopped with DRT-1231 (fixed by listing the pin and running the round again, da8fa5f), setup at ss ended at -0.244 ns (clock pads, c561a96), and what the setup step left (last rounds, f23635c and 89c6ede).
At 5e633fd, ``make signoff`` in that folder reran no stage: it went straight to the lane's sign-off run.

Sign-off of the clean build (top run with ``--record`` at 89c6ede, whose figures are in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed (goals 6 of 6)
   * - Setup at ss / tt / ff, func
     - +0.072 / +2.728 / +3.814 ns
     - +0.022 / +2.684 / +3.786 ns
   * - Hold at ss / tt / ff, func
     - +0.264 / +0.075 / +0.048 ns
     - +0.347 / +0.172 / +0.081 ns
   * - Shift setup at ss / hold at ff
     - +9.374 / +0.048 ns
     - +9.406 / +0.081 ns
   * - power_mw / macro_power_mw / top's own
     - 232.24 / 163.38 / 68.86 mW
     - 220.20 / 163.30 / 56.91 mW
   * - clock_power_mw
     - 26.34 mW
     - 15.02 mW
   * - sequential / combinational power
     - 17.35 / 25.17 mW
     - 17.28 / 24.60 mW
   * - cell_area_um2 / placed cells
     - 530,973 um2 / 65,377
     - 429,253 um2 / 30,172
   * - wire length / vias
     - 5,077,726 um / 349,017
     - 4,943,360 um / 268,168
   * - clock_skew_ns (sign-off, the top's own registers) / clock-pin slew at tt
     - 0.599 ns / 105.2 ps
     - 0.650 ns / 140.4 ps
   * - IR drop
     - 0.0685%
     - 0.0685%

.. list-table:: Clock power by part after (mW at tt, workload; sign-off's clock group)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
     - Release 1.0.1
   * - Builder leaves (clkbuf_8; release 1.0.1 clkbuf_16)
     - 493
     - 3.384
     - 4.124
     - 7.508
     - 11.533 (482)
   * - Builder cluster level
     - 122
     - 0.879
     - 1.328
     - 2.206
     - 3.380 (126)
   * - Slew-repair splits (clock_repeater, clkbuf_16)
     - 57
     - 0.809
     - 1.314
     - 2.123
     - 0.418 (15 branch splits)
   * - Builder root and upper levels
     - 40
     - 0.533
     - 0.853
     - 1.386
     - 2.096 (36)
   * - Branch pads (309: 191 at the tree stage, 118 on global routes) / leaf pads
     - 309
     - 0.641
     - 0.373
     - 1.014
     - 5.902 (1,751 leaf pads)
   * - ECO clock pads (skew_pad) and lane pads
     - 38
     - 0.080
     - 0.039
     - 0.119
     - 0.004 (1)
   * - Roots, core tap, lane trunk, trunk repair buffers
     - 19
     - 0.253
     - 0.413
     - 0.667
     - 0.919 (20)
   * - Dummy loads
     - 0
     - 0
     - 0
     - 0
     - 2.091 (419)
   * - **Clock group**
     - **1,078**
     - **6.580**
     - **8.443**
     - **15.023**
     - **26.341 (2,850)**

Four diodes stand on clock nets (release 1.0.1: 698); the non-default rule covers 18 nets: the six trunk nets and the builder's upper levels.
The hold step of the ECO's budget put ``dlygate4sd3_1`` cells before 129 lane inputs (release 1.0.1: one), mostly the bank read data returning to the lanes, whose hold outside the lane fell under 0.15 ns at ff.

Power
-----

The goals were met without an RTL change: the top's own power fell from 68.86 to 56.91 mW and its clock power from 26.34 to 15.02 mW, through the tree alone.
Gating the rarely loading registers (2,915 of the 4,549 load less than once in 20 cycles; the result FIFO's 1,024 data registers spend 3.26 mW of clock-pin power) and shortening the crossbar's long-wire buffer chains (19 mW) stay the next levers.

``make signoff`` and the release runs
-------------------------------------

At 5e633fd, ``make signoff`` in the clean build's folder started no build stage and ended with exit status 2 at the project's checks:

- ``lpe_lane``: SIGNOFF PASS, 28 passed (lock included). ``lpe_top``: SIGNOFF PASS, 31 passed, goals 6 of 6, record within 2%.
- Hand-off views built; ``make handoff-check`` PASS (every lane and SRAM at its DEF place); ``make handoff-sdc-check`` PASS, the plain sessions within -0.6 to +0.6 ps of sign-off at the lane and -1.0 to +7.0 ps at the top (release 1.0.1: up to +9.8 ps, before the views' extraction had the cuts' resistance).
- ``scan-sim`` PASS (lane chain of 1,849 flops; top chains 0 to 7), ``fourstate`` PASS, ``roundtrip`` PASS (six cycles for every bank and window), ``flat-timing`` PASS: setup +0.005 ns at ss (``res_ready`` to ``u_result.skid_data_q[3]``), hold +0.081 ns at ff; across a lane boundary setup +4.216 ns and hold +0.216 ns at worst.
- ``clock-check`` FAIL at ss in both modes: clk 4.844 to 5.526 ns (skew 0.682 ns; 0.348 ns at tt, 0.225 ns at ff), hclk 3.744 to 3.904 ns (0.160 ns); tree slew at most 0.362 ns in the top's clk tree and 0.252 ns in its hclk tree, but 0.493 ns at 68 pins of the lanes' own trees, over the 0.40 ns limit. It passes at tt and ff.
- ``make integration-tables`` (run after the generator learned to pass over the check's ``slew over the limit`` lines, which it had stopped on): every lane pin keeps its budget but ``u_lane3/wr1_valid``, 6.002 ns outside against 6.0 ns in both modes (flat slack +4.445 ns); otherwise the smallest margin outside is 0.113 ns (setup at ss) and 0.034 ns (hold at ff).

``signoff run --release``, each with its own ``--out``: ``lpe_lane`` SIGNOFF PASS, 28 passed; ``lpe_top`` SIGNOFF PASS, 31 passed. The top's first release run was started while ``make signoff`` was running the lane's sign-off again, found no lane report for ``lvs`` (``inside/lpe_lane``) and ended SIGNOFF FAIL; run again after it, it passed.

CI: ``.ci/run`` in a fresh clone of 5e633fd with ``env -i`` and an empty ``HOME``: ``ci: 6 passed, 0 failed`` in 5 min 56 s.
