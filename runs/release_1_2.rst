Release 1.2: closing release 1.1's open items
=============================================

Release 1.2 keeps release 1.1's function, outline, pins, limits, testbench and goals, and closes what release 1.1 left open: the lanes' own clock tree over the 0.40 ns clock-path limit, a flat clk skew of 0.682 ns against 0.55 ns, a global route overflow of 24, one lane pin 2 ps outside its budget, and four weaknesses of its flow.
Timing figures are at ss_100C_1v60 with 5% OCV unless a corner is named, and figures on the SRAM's typical-only view are estimates.
This record covers the diagnosis and the pilot builds of the flow changes.
Release 1.2 is not declared yet: its figures must come from one uninterrupted ``make signoff`` in a fresh clone, which had not run when this record was written.
The sixth pilot (commit a04ce85) is the first build of the release 1.2 flow that passes every check but sign-off's record, and the head's flow equals its flow.

Lane clock tree
---------------

The lane's clock gate drives ``clkbuf_0_gated_clk``, which the builder gave 16 buffers of the next level spread over 206 x 362 um.
Read on release 1.1's routed lane with its extraction, that net reached 0.493 ns at ss, and every other net of the tree stayed under 0.25 ns::

  clknet_0_gated_clk   clkbuf_0_gated_clk (clkbuf_16)   fanout  16 slew 0.493 box 79-285 x 61-423
  clknet_4_13_0_...    clkbuf_4_13_0_gated_clk           fanout  11 slew 0.241

The lane's SDC set no clock-path limit, so its own sign-off passed, and only the flat ``make clock-check`` saw the net (68 pins over the four lanes).
The lane's SDC now holds its tree to 0.40 ns in both modes, and the tree stage runs the top's slew repair, moved to a file that both levels read, on the lane's tree from its clock port through the clock gate.

.. list-table:: Lane tree trials (tree stage, placement estimates at ss)
   :header-rows: 1

   * - Trial
     - Result
   * - limit 0.25 ns
     - the 16-load net split (0.477 ns), then one half split again at 0.251 ns, so half the gated registers gained two stages: spread 0.216 ns (0.061 ns before), dropped
   * - limit 0.28 ns, a ``clkbuf_1`` pad in front of the free-running branch
     - one split; the free-running registers sat 0.048 ns early, a pad took them 0.318 ns the wrong way because the first buffer found on the port's net led to the gate, dropped
   * - limit 0.28 ns, free branch sized (kept)
     - one split; the 18 buffers of the free branch tried at sizes 8, 4 and 2 and the best kept: ``delaybuf_2_clk`` as a ``clkbuf_4`` took the two groups from 0.048 ns apart to 0.010 ns

The routed lane's tree reaches 0.253 ns at most at ss (``clock_repeater804``, one of the two halves), and its insertion at ss is 2.092 to 2.160 ns (mean 2.124 ns, release 1.1 2.123 ns).
The lane signs off with the limit (SIGNOFF PASS, 28 passed; setup +1.963 ns, hold +0.100 ns at ff; release 1.1 +2.113 and +0.107 ns).
Its driver sizing after each global route now asks the timer for one line more than there are pins and stops if the report is cut short or a pin line is not parsed, so every driver is read (7,602 pins in the first round); both failures were provoked on a scratch copy.

Skew diagnosis
--------------

Every sink of the flat tree was read on release 1.1's global route, routed, ECO and final databases, with the flow's estimate, the flow's extraction and sign-off's extraction in turn.

.. list-table:: clk sinks at ss on release 1.1 (registers and SRAM clock pins)
   :header-rows: 1

   * - Database
     - Parasitics
     - Arrivals (ns)
     - Spread (ns)
   * - global route
     - global-route estimate
     - 5.173 to 5.402
     - 0.230
   * - detailed route
     - flow's extraction
     - 4.845 to 5.425
     - 0.580
   * - ECO antenna rounds
     - flow's extraction
     - 4.843 to 5.429
     - 0.586
   * - final
     - sign-off's extraction
     - 4.844 to 5.526
     - 0.682

The earliest sinks (bank 4's read address and data registers) moved 0.40 ns earlier at detailed routing and no further.
The detailed routes of the tree nets are 5 to 10% shorter than their guides, on the same layers, with no detour, and the extra vias are negligible.
Taking only the leaf nets from the extraction leaves the spread at 0.220 ns; taking only the upper tree gives 0.579 ns.
The cause is the estimate: every wire is estimated at about 0.185 fF/um, while the extraction gives a long upper net 0.10 fF/um to ground and 0 to 0.16 fF/um of coupling after its neighbours.
Bank 4's branch runs alone (``clknet_4_15_0`` 88.8 fF estimated, 57.8 fF extracted) and came out early; the branch of the crossbar's port 2 runs in dense wiring (146.8 against 179.6 fF) and came out late.
The ECO's 36 useful-skew pads before the result skid registers added 0.096 ns to the end figure.

The ECO now pads the branches and the lanes once more on the route stage's extraction, before its timing repair and its whole-top route.
Run in memory on release 1.1's route database, that step placed 179 ``clkbuf_2`` pads and one lane pad and took the spread from 0.580 to 0.210 ns.

Result output stage
-------------------

``res_ready`` enables the 128 data registers of the result output and skid stages.
In release 1.1 the stage stood in the spine, 2 mm from its pins::

  11.453 input external delay
  12.003 ^ input77/X clkbuf_16 (2702,1243)
  12.431 ^ wire9597/X buf_16 (1877,1319)    1036 um, 721 of it met1
  13.534 ^ _19927_/Y nand2b_4 (638,1433)    reload gate
  ...     nine repair buffers in series
  16.239 v _20646_ mux2_4 -> skid_data_q[3]/D, slack 0.005 (with 36 clock pads)

The stage now has a unit area in the east strip beside its pins.
The first pilot gave it two levels of its registers' fan-in: the reload gate, three levels up, stayed in the spine, and the last level of the FIFO's 16:1 read select was claimed by both units, so it was left free, and the placer pushed its 64 ``mux4`` cells to bank 0's west edge.
That pilot's first global route overflowed by 2,794, 1,158 gcells over bank 0 on met1 alone, and its placement missed setup by 2.461 ns on the ready path, so it was stopped after global route.
The second pilot keeps a cell of the stage's cone with more than one input from outside it (the read select's last level, 66 cells) in the spine and gives the whole fan-out of ``res_ready`` to the stage: 65 nets cross from the spine to the east strip, as the result data did to its pins before, and the ready path is at +0.213 ns after the tree stage (release 1.1 +0.216 ns over the whole top).

Lane output budgets
-------------------

``u_lane3/wr1_valid`` reaches ``u_xbar.g_bank[4].req_wr_valid_q`` through four repeaters, an 8:1 select and the readout OR, 3.7 mm in all.
Its outside delay grew from 5.946 ns (release 1.0.1) to 6.002 ns: the data leg got 0.111 ns faster, and the clock tree moved the lane's mean insertion 0.161 ns further than the capture leaf.
The top saw the leg with 4.46 ns of slack, because the lane view gives the true clock-to-output delay, so no repair looked at it; 105 lane pins had under 1.0 ns of margin.
The top's tree, global route and ECO stages now set each lane output arc to the latest arrival that the budget allows (``set_assigned_delay -cell -max`` per corner), with 0.3 ns of margin before routing and 0.1 ns in the ECO.
On release 1.1's global route database the leg then read -0.332 ns at ss, its budget margin less the 0.3 ns, while hold and the other corners stayed as they were.

Overflow
--------

The north and south end strips, 28 um each, carried the port 0 buses of two banks at about 2.5 wires a micron, and the port 0 channel between rows 1 and 2 carried four banks' buses at 1.8.
Ten tracks (6.8 um) of the port 0 channel now go to each end strip, with the outline, the macro grid and orientation, the lanes' pitch and the floorplan check kept.
The first trial of that stopped global route::

  [ERROR GRT-0183] Net u_bank4.u_ram.wr_data\[15\]: heap underflow during 3D maze routing.

That net included a scan hop straight across bank 4, from its port 0 register on the north edge to its read data register on the south edge, which no wire below met5 can take.
The scan order now measures a hop around a block, and no hop crosses one.
On release 1.1's netlist the first global route and the balance then ended at 0 (21 and 24 before), and 2 after the repair on routed wires.
On the second pilot, with this release's lane, output stage and budget repairs, the first route overflowed by 25 and the stage ended at 38, in the north strip at the near column's west end, in the channel between rows 0 and 1 and in the spine.
A larger share of the port 0 channel moved row 0 by only 0.68 um on the 6.9 um macro grid, because the dout1 channels keep their 95 um minimum, and was not run further.

Other items
-----------

- The ECO's rounds and its last step share one antenna report parser. On release 1.1's six reports it gives the same gates and counts as both parsers before it, and it fails on an unread line, a net without a pin over the ratio and a count other than the check's, where the last step's parser had passed all three.
- The lane reset feed gets no diode when it is built. The old net's wire is taken up when its pin buffer moves to the feed, and its diode beside the pin buffer is removed, so the check after the setup step's route sees only the new wires. In a trial of the setup step on release 1.1's database it found no reset feed net over the ratio.
- DRT-1231 on ``u_xbar.g_lane[1].row_q[0]$_DFF_PN0_/RESET_B``: the cell, its access points and its neighbours are the same before and after the ECO's whole-top route, and a route with no change over the kept wires of the first detailed route stops the same way, so the ECO's route is not the cause. The kept wire to the pin is cut at x 531.300 um, a boundary of the 6.9 um routing grid 55 nm short of the pin's east end, which points to the router's split of work at that boundary. This was not confirmed in the router, and the item stays listed.
- ``make signoff`` now runs ``make integration-tables`` after the checks.

Second pilot build
------------------

The second pilot (commit 080a910) rebuilt the top from its floorplan on the new lane, in one build folder that began with release 1.1's synthesized netlists, and ran ``make signoff`` there.
Its first ``make signoff`` stopped in the ECO's last step::

  eco_last: 9 antenna nets left by the rounds
  Error: eco_last.tcl, 66 invalid command name "NULL"

The setup step had already mended three gates, and its diodes took the names that the last step then asked for, so ``dbInst_create`` gave no instance.
The mending steps now name their diodes after the step, with the first free number, and the second ``make signoff`` ran to the end of the top's sign-off.

.. list-table:: Stages of the second pilot against release 1.1 (ss unless ff is named)
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Second pilot
   * - place, clk WNS / failing endpoints (ideal clocks)
     - -0.919 ns / 98
     - -0.637 ns / 14, all on the ready path, through eleven ``buf_4`` in series on the reload net
   * - tree stage, setup / hold at ff
     - +0.216 / +0.101 ns
     - +0.196 / +0.097 ns (with the lane outputs held to their budgets less 0.3 ns)
   * - global route, overflow first / end
     - 21 / 24
     - 25 / 38
   * - detailed route, setup / hold at ff (flow's extraction)
     - 
     - +0.162 / +0.055 ns, 578 antenna nets
   * - ECO, clock pads on the extraction
     - 
     - 157 ``clkbuf_2`` and one lane pad
   * - ECO setup step, useful-skew clock pads
     - 36
     - 0
   * - sign-off setup at ss / hold at ff
     - +0.022 / +0.081 ns
     - +0.433 / +0.077 ns

The top's sign-off gave 29 passed and failed ``electrical`` and ``record``::

  fail slew/func/ss_100C_1v60: 3 pins over; worst eco_reset_mux/S 0.9046 ns (at most 0.75), _23378_/A1 0.8632 ns (at most 0.75)

``_23378_`` is the core reset mux, on which every unit's resets hang.
Its inputs from the reset synchronizer also drive the RESET_B pins of the output stage, so it was in the stage's cone and the floorplan took it to the east strip, 2 mm from the synchronizer and from the ECO's copy of it for the lane resets.
The ECO's last rounds put a ``buf_16`` halfway along those nets three times without bringing them under 0.75 ns.
The floorplan now keeps a cell that other units read out of the stage and counts a port other than ``res_ready`` as an input from outside it: at global placement the mux stays in the spine and the stage holds 351 cells.
That rule was checked through global placement; the third pilot below takes it further.
``record`` failed because the figures moved more than 2%; ``signoff run --record`` wrote the pilot's figures of both levels to ``runs/signoff.csv``.
The goals were met: ``clock_power_mw`` 16.06 mW, the top's own power 57.97 mW and ``cell_area_um2`` 433,210 um2.

``make checks`` on the pilot: ``scan-sim``, ``fourstate``, ``roundtrip`` and ``flat-timing`` passed, ``handoff-check`` and ``handoff-sdc-check`` passed, and ``clock-check`` failed::

  clock-check func ss_100C_1v60: clk  insertion 5.686 to 6.144 ns, skew 0.458 ns
  clock-check func ss_100C_1v60: FAIL, clk insertion 6.144 ns is over 6.0 ns
  clock-check func ss_100C_1v60: clk  tree slew in the top at most 0.346 ns at u_lane1_clock9721/A, 0 pins over the limit
  clock-check func ss_100C_1v60: clk  tree slew in the lanes at most 0.253 ns at u_lane2/clkbuf_4_8_0_gated_clk/A, 0 pins over the limit

The skew is 0.458 ns at ss (0.267 ns at tt, 0.192 ns at ff), and every tree pin is under 0.40 ns, but the whole tree is later than release 1.1's.
Lanes 0 and 1 arrive 0.33 ns after lanes 2 and 3 (6.065 to 6.144 ns against 5.742 to 5.816 ns), through symmetric halves of the lane trunk, and the top's own sinks reach 6.073 ns.
The tree stage's latest sink before its pads was 5.150 to 5.199 ns (release 1.1: 4.922 to 4.970 ns), and the global route's balance ended at 5.352 to 5.657 ns (4.935 to 5.148 ns).
The ECO's balance pads the branches up to the latest sink on the extraction, so it carries that lateness to every branch.
Read on both tree stage databases with placement estimates, every sink moved by about the same amount: the earliest from 4.702 to 4.929 ns, the median from 4.804 to 5.011 ns and the latest from 4.899 to 5.138 ns.
The latest sinks are now bank 6's and bank 7's stations in the far column (release 1.1: crossbar request registers in the spine), and the tree stage pads every branch up to them, so the earliest and the median moved with them.
Along one branch from the core tap the builder's levels arrive about as before (core tap input 1.007 against 0.998 ns), but the tree stage put three pads before its first level where release 1.1 had two, because the builder's other half, which reaches the far column's south stations, is the slower one.
Why that half got slower was not found; the core tap moved from (926, 1206) to (989, 1200) um with the output stage's 133 registers in the east strip, and the rows moved with the end channels.
A branch of its own for the east strip, as the lanes have, is the first thing to try.

``make integration-tables`` on the pilot found six checks outside their budgets: the four lanes' ``rst_n`` in ``shift`` (14.264 to 15.117 ns against 14.0 ns), from the reset mux's place, and ``u_lane3/scan_in`` hold at ff in both modes (0.076 ns outside against at least 0.1 ns).
Every lane output keeps at least 0.444 ns of its 6.0 ns budget (``u_lane0/rd1_addr[3]``), and ``u_lane3/wr1_valid`` is no longer the worst.
The generated tables in the integration notes stay those of release 1.1, since the pilot is no release.

Third pilot
-----------

The third pilot (the floorplan of commit 5e52c1c, which keeps cells that other units read out of the output stage) ran from the floorplan through global route.
The core reset mux stayed in the spine, and the tree came back to release 1.1's insertion: the global route's balance ended at 4.921 to 5.215 ns (release 1.1 4.935 to 5.148 ns, second pilot 5.352 to 5.657 ns).
The first route overflowed by 8 and the balance ended at 14, but the ready path missed setup by 0.627 ns after the tree stage::

  11.009 ^ res_ready (in)
  12.807 ^ rebuffer10004/X (clkbuf_4, at 2397, 1072)
  14.828 ^ _23264_/X (and3_4, at 638, 1458)
  16.653 ^ u_result.trailer_sent$_DFF_PN0_/D (at 2644, 1072), slack -0.627

The ``and3`` behind ``trailer_sent`` is also read by the frame control, so the shared-cell rule had left it in the spine, and the global route's setup repair buffered that path over the macro field, which took the overflow to 74 (60 gcells over a macro on met4).
The floorplan now keeps the whole fan-out of ``res_ready`` with the stage, apart from the read select's filter: it gives the stage 352 cells, the second pilot's 353 less the reset mux.
That last rule was checked at the floorplan stage only.

Fourth pilot
------------

The fourth pilot (commit 8ff9acb) built the head's floorplan from synthesis to ``make -k signoff`` in a fresh clone, on the lane of the second pilot, with two more changes:

- The lane budget step tries its delay cells from the longest delay down (``dlygate4sd3_1``, ``dlygate4sd2_1``, ``dlygate4sd1_1``, ``clkdlybuf4s15_1``) and keeps the first that leaves 0.1 ns of the setup side. Tried first on the second pilot's database, it put a ``dlygate4sd2_1`` in front of ``u_lane3/scan_in`` (setup side 3.641 to 4.232 ns of 5.0 ns), where that pilot had kept none.
- The first global route runs 50 rip-up rounds in place of 5. On the third pilot's tree-stage database the five rounds had left 8 gcells one track over; 50 ended at 0 after ten rounds (47 s against 21 s).

Its first global route ended with no overflow, and the stage ended at 14, all of it from the incremental routes of the balance and the repairs.
Its top sign-off passed every check but ``record`` (29 passed; ``excepted_endpoints`` 1,082 against the recorded 1,084), with the core reset mux in the spine: ``electrical`` passed.
Setup +0.545 ns at ss, hold +0.081 ns at ff; ``clock_power_mw`` 16.31 mW, the top's own power 57.98 mW, ``cell_area_um2`` 434,333 um2.
``make integration-tables`` passed (every lane pin keeps its budget in both modes), and ``handoff-check``, ``handoff-sdc-check``, ``scan-sim``, ``fourstate``, ``roundtrip`` and ``flat-timing`` passed.
``make clock-check`` failed on insertion::

  clock-check func ss_100C_1v60: clk  insertion 6.277 to 6.664 ns, skew 0.387 ns
  clock-check func ss_100C_1v60: FAIL, clk insertion 6.664 ns is over 6.0 ns
  clock-check func ss_100C_1v60: clk  tree slew in the top at most 0.333 ns at clock_repeater9733/A, 0 pins over the limit

East tap
--------

The fourth pilot's tree stage ended at 4.952 to 5.156 ns at ss, like the second pilot's (4.929 to 5.138 ns) and 0.5 ns after the third's (4.435 to 4.655 ns).
Its sinks were read at the stage's steps on the pilot's placement (placement estimates, ss)::

  as built                   latest 4.466  u_bank6.rd_valid_q            x 2000..2800: up to 4.466, elsewhere up to 3.977
  after the slew repair      latest 5.218  u_bank6.rd_valid_q            x 2000..2800: up to 5.218, elsewhere up to 4.533

  clkbuf_4_10_0 (1878,846) -> wire9725 (1887,609) -> clock_repeater9766 (1915,256) -> max_length9724 (1889,473)
    -> clock_repeater9768 (2617,370) -> clkbuf_leaf2_110 (2478,555) -> clkbuf_leaf_397 (2513,549) -> bank 6 stations

The one tree from the core tap reached the far column's read stations through the middle channel, and the slew repair's split buffers, placed at their loads' centres inside bank 6 and 7, were legalized to the SRAMs' edges, so the path ran south and back north.
Every other sink stayed under 4.533 ns, and the balance padded all branches up to 5.218 ns.

The registers east of the middle channel (469: the far column's bank stations and the output stage) now hang on an east tap at their middle, and the builder grows a second tree from it; once built, the east tap is fed from the core tap.

.. list-table:: Tree trials on the fourth pilot's placement (ss)
   :header-rows: 1

   * - Trial
     - Tree stage
     - Global routes
   * - one tree (fourth pilot)
     - 4.952 to 5.156 ns
     - 5.110 to 5.521 ns on the first route; balanced 5.849 to 6.159 ns
   * - east tap, first try
     - the balance padded the clk root in every round (latest sink 4.522, 6.575, 8.742 ... 20.451 ns)
     - 
   * - east tap, lane buffers no leaves (fifth pilot's tree)
     - 4.259 to 4.466 ns
     - 4.434 to 5.065 ns on the first route (bank 7's stations through split buffers legalized to the south edge); latest sink 5.878 ns after the fifth balance round, stopped there
   * - as above, slew repair on global routes by sizing only
     - 4.259 to 4.466 ns
     - balanced 5.098 to 5.404 ns, but six tree nets stay at 0.35 to 0.396 ns, dropped for the 0.40 ns limit
   * - east tap, split buffer inside a macro at its load pin nearest the loads' centre, one-load buffers too
     - 4.846 to 5.046 ns: five one-load buffers stacked on one leaf, each in front of the same long wire
     - 
   * - as above, one-load buffers left halfway to the driver
     - 4.302 to 4.501 ns
     - latest 5.708 ns on the first route: a buffer at the far side of its loads, 530 um east along the north strip and back
   * - east tap, split buffer inside a macro at its load pin nearest the driver (kept)
     - 4.109 to 4.336 ns, setup +0.077 ns, hold +0.100 ns at ff
     - 4.305 to 5.123 ns on the first route estimate

The first try's balance padded the clk root because registers of the west strip had moved onto a lane's clock buffer: the timer counts a lane's clock pin as a register's, so the buffer beside it counted as a register leaf, and those registers, outside both taps' trees, arrived 2.0 ns early.
A net with a lane on it is no longer a leaf, lane clock pins don't move, and the balance stops with an error on a sink that is not below its root.

On the kept tree's first route, the latest sinks (bank 0's write data registers in the north strip) hang on a net that global routing took around bank 0, from the near column's west end down to the channel below row 0, east to the middle channel and back up and west (about 1,700 um for 540 um), because the north strip is the congested one.
The global route stage's slew repair splits that net (0.711 ns on global routes).

Sixth and seventh pilots
------------------------

The sixth pilot (commit a04ce85: the east tap and the macro rule for split buffers) rebuilt the top from its tree stage on the fourth pilot's placement, in a fresh clone whose build folder began with the lane, synthesis and placement of the fourth pilot (same inputs, content-stamped), and ran ``make -k signoff``.

.. list-table:: Sixth pilot against release 1.1 and the fourth pilot (ss unless ff or tt is named)
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Fourth pilot
     - Sixth pilot
   * - tree stage, clk after repair
     - 4.668 to 4.899 ns
     - 4.952 to 5.156 ns
     - 4.109 to 4.336 ns
   * - global route, first route / balanced / end of stage
     - 4.852 to 5.140 / 4.935 to 5.148 / 4.926 to 5.145 ns
     - 5.110 to 5.521 / 5.849 to 6.159 / 5.849 to 6.168 ns
     - 4.287 to 5.190 / 4.988 to 5.326 / 4.911 to 5.326 ns
   * - global route overflow, first route / end
     - 21 / 24
     - 0 / 14
     - 0 / 15
   * - ECO, clock pads on the extraction / useful-skew pads
     - 
     - 143 / 1
     - 190 / 0
   * - flat clk insertion and skew (``make clock-check``)
     - 4.844 to 5.526 ns, 0.682 ns
     - 6.277 to 6.664 ns, 0.387 ns
     - 5.267 to 5.643 ns, 0.376 ns (tt 0.223 ns, ff 0.150 ns)
   * - clock-path slew, top / lanes
     - 0.362 / 0.493 ns
     - 0.333 / 0.253 ns
     - 0.398 / 0.253 ns
   * - sign-off setup at ss / hold at ff
     - +0.022 / +0.081 ns
     - +0.545 / +0.081 ns
     - +0.351 / +0.089 ns
   * - ``clock_power_mw`` / own power / ``cell_area_um2``
     - 15.02 / 56.91 mW / 429,253 um2
     - 16.31 / 57.98 mW / 434,333 um2
     - 16.80 / 58.42 mW / 432,536 um2

The sixth pilot's top sign-off passed every check but ``record`` (29 passed; ``excepted_endpoints`` 1,082 against the second pilot's recorded 1,084), and the lane's passed (27 passed; ``lock`` has nothing to compare in a clone outside the project's folder).
``make handoff-check``, ``make handoff-sdc-check`` and ``make checks`` (``scan-sim``, ``fourstate``, ``roundtrip``, ``flat-timing``, ``clock-check``) passed, and ``make integration-tables`` found every lane pin inside its budget in both modes; the smallest margins outside a lane in its tables are 0.465 ns (setup, ``func``), 0.398 ns (setup, ``shift``, ``u_lane3/rst_n``) and 0.104 ns (hold at ff).
The budget step put a ``dlygate4sd2_1`` in front of ``u_lane3/scan_in`` (0.039 ns outside at ff before it; setup side 3.635 to 4.226 ns of 5.0 ns).
``make`` ended with exit status 2 on the record check alone.
``signoff run --record`` on that build then wrote its figures to ``runs/signoff.csv`` (SIGNOFF PASS, record not applicable while recording).
The top tree's slowest pin reads 0.398 ns against the 0.40 ns limit (``clock_repeater10066/A``), so the margin there is 2 ps.

The seventh pilot (commit 5ef3273) added a whole-top global route at the end of the global route stage, because the sixth pilot's incremental routes had ended the stage at 15 gcells over where its first route had none; that route, tried on the sixth pilot's stage database, ended at 0 in 57 s.
In the seventh pilot the stage ended at 0, but the route moved the clock nets after their balance (skew on global routes 0.415 to 0.448 ns), and its flat clock check failed::

  clock-check func ss_100C_1v60: clk  insertion 5.281 to 5.836 ns, skew 0.555 ns
  clock-check func ss_100C_1v60: clk  tree slew in the top at most 0.435 ns at clock_repeater10066/A, 1 pins over the limit

Its top sign-off passed every check but ``record`` (setup +0.429 ns, hold +0.080 ns at ff).
The whole-top route was taken back (commit 3344f48), so the head's flow is the sixth pilot's.

``.ci/run`` in a fresh clone of commit 880242b (the sixth pilot's flow with its figures recorded), run with ``env -i`` and an empty HOME, ended ``ci: 6 passed, 0 failed`` in 8 min 0 s.

First clean build (commit e0ad9d4)
----------------------------------

A fresh clone of commit e0ad9d4 in a sibling folder of the project, with its build folder linked to an empty folder, ran ``make signoff`` in one go; nothing it read was changed while it ran.
It took 8,652 s (2 h 24 min) and ended with exit status 2, because ``make checks`` failed on ``clock-check``; ``make integration-tables`` therefore did not run inside it and was run in the same folder after it ended.
``signoff run --release`` then ran at each level with its own ``--out``.

.. list-table:: First clean build against release 1.1 and the sixth pilot (top, ss unless ff or tt is named)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Sixth pilot
     - First clean build
   * - lane sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed (``lock`` not applicable)
     - SIGNOFF PASS, 28 passed, ``lock`` and ``record`` included; setup +1.963 ns, hold +0.100 ns at ff; figures equal to the record
   * - top sign-off
     - SIGNOFF PASS, 31 passed
     - 29 passed, ``record`` failed
     - SIGNOFF PASS, 31 passed, ``lock``, ``goals`` and ``record`` included
   * - ``signoff run --release``
     - PASS at both levels
     - not run
     - SIGNOFF PASS at both levels (lane 28 passed, top 31 passed)
   * - setup at ss / hold at ff, ``func``
     - +0.022 / +0.081 ns
     - +0.351 / +0.089 ns
     - +0.118 / +0.081 ns (hold at ff in ``shift`` +0.073 ns)
   * - hold at ss / tt
     - +0.347 / +0.172 ns
     - +0.418 / +0.187 ns
     - +0.375 / +0.155 ns
   * - ``shift`` setup at ss
     - +9.406 ns
     - +9.400 ns
     - +9.378 ns
   * - global route overflow, first route / end of stage
     - 21 / 24
     - 0 / 15
     - 0 / 15
   * - flat clk insertion and skew at ss
     - 4.844 to 5.526 ns, 0.682 ns
     - 5.267 to 5.643 ns, 0.376 ns
     - 5.261 to 5.863 ns, 0.602 ns (tt 0.323 ns, ff 0.197 ns)
   * - clock-path slew at ss, top / lanes / hclk
     - 0.362 / 0.493 / 0.252 ns
     - 0.398 / 0.253 / 0.249 ns
     - 0.561 / 0.253 / 0.251 ns, 7 top pins over 0.40 ns
   * - lane pins outside their budget
     - 1
     - 0
     - 0 (``make integration-tables`` PASS)
   * - ``clock_power_mw`` / own power / ``cell_area_um2``
     - 15.02 / 56.91 mW / 429,253 um2
     - 16.80 / 58.42 mW / 432,536 um2
     - 16.85 / 58.50 mW / 432,481 um2
   * - diodes / ECO useful-skew pads
     - 3,668 / 36
     - 3,862 / 0
     - 3,835 / 0
   * - ``flat-timing``, setup at ss / hold at ff
     - +0.005 / +0.081 ns
     - PASS
     - +0.118 / +0.081 ns (``shift`` hold at ff +0.056 ns)
   * - hand-off checks, ``scan-sim``, ``fourstate``, ``roundtrip``
     - PASS
     - PASS
     - PASS

The clock check failed at ss in both modes::

  clock-check func ss_100C_1v60: clk  insertion 5.261 to 5.863 ns, skew 0.602 ns
  clock-check func ss_100C_1v60: clk  tree slew in the top at most 0.561 ns at branch_pad10102/A, 7 pins over the limit
  slew over the limit: clkbuf_1_0_0_core_clock9713/X 0.447 ns
  slew over the limit: branch_pad10102/A 0.561 ns
  slew over the limit: clkbuf_2_1_0_core_clock9713/A 0.458 ns
  slew over the limit: eco_diode_1_579/DIODE 0.561 ns
  slew over the limit: eco_diode_2_58/DIODE 0.458 ns
  slew over the limit: ANTENNA_2407/DIODE 0.403 ns
  slew over the limit: clock_repeater10066/A 0.403 ns

The build is not the sixth pilot's, although both ran the same flow on the same inputs: their placements already differ (HPWL after detailed placement 4,247,027.4 against 4,247,030.9 um, the sixth pilot's placement came from the fourth pilot's run), the tree and global route stages then report the same clock, slack and overflow figures, and the detailed routes differ (setup at the ECO's start +0.078 against +0.239 ns).
Two causes were read on the final database.

1. The net ``clknet_1_0_0_core_clock9713`` (a core tree net with a non-default rule, from ``clkbuf_1_0_0`` at (969, 704) to ``branch_pad10102`` at (722, 571) and ``clkbuf_2_1_0`` at (1213, 555)) kept its route through the detailed route and the ECO's route (0.77 mm, guides between y 552 and 711 um).
   The ECO's first antenna round put ``eco_diode_1_579`` beside ``branch_pad10102/A``, a pad of the ECO's balance on the extraction, and its second round put ``eco_diode_2_58`` beside ``clkbuf_2_1_0/A``.
   The incremental global route of that round gave the net new guides round the full gcells of its old path, down to y 324 um, and its wire grew to 1.63 mm; the flat check then read 0.447 ns at its driver and 0.561 ns at the pad, and the latest sinks below it moved later (``other top`` 5.308 to 5.863 ns).
   On the sixth pilot the same net got its diode in the sixth round, and its wire grew only from 0.78 to 0.86 mm.
2. ``clock_repeater10066/A`` read 0.403 ns (sixth pilot 0.398 ns), and the ECO's extraction had read 0.409 ns in both builds and listed it, since its driver ``clkbuf_4_7_0_core_clock9713`` is already a ``clkbuf_16``.
   The global route stage's slew repair split that net and put the buffer for its one far load halfway between the driver at (1428, 549), south of bank 2, and the load at (1549, 998), north of it: that point is inside bank 2, and legalizing took the buffer to the SRAM's north edge at (1491, 993), so the driver's net runs 1.06 mm round the SRAM alone.

Two flow changes answer them:

- Commit a2cbfe3: the clock nets that gain diodes in the ECO's antenna rounds, its setup step or its last rounds keep the route guides that they had before the change, with the gcells from each new diode to the nearest other pin added on li1, met1 and met2, and a clock gate over the ratio gets diodes only, never a buffer. Tried on a copy of the clean build's database with a diode beside the pad and a changed guide: the 48 guides came back with the three new ones, and a clock net without guides stops the step with an error.
- Commit 3336fd3: in the top, a clock buffer for one load whose halfway point falls inside an SRAM while the load lies outside it goes halfway along the shortest path of three legs round that SRAM, 5 um outside its side. For the split above it gives (1170.8, 801.7), in the channel west of bank 2, halfway along 1,027 um; a point outside every macro and an SRAM's own clock pin as the load are left as they were.

The eighth pilot took the first change alone onto a copy of the first clean build's folder, in a clone of commit a2cbfe3 outside the project's folder, and ran ``make -k signoff``, which began again at the ECO's antenna rounds.
Nine clock nets gained diodes in the first round and kept their guides; ``clknet_1_0_0_core_clock9713`` kept its 0.78 mm wire (1.63 mm in the clean build).
The top's sign-off passed (30 passed, ``lock`` not applicable outside the project's folder; setup +0.323 ns at ss, hold +0.081 ns at ff), ``make integration-tables`` passed, and the clock check failed only on the second cause::

  clock-check func ss_100C_1v60: clk  insertion 5.261 to 5.659 ns, skew 0.397 ns
  clock-check func ss_100C_1v60: clk  tree slew in the top at most 0.403 ns at clock_repeater10066/A, 2 pins over the limit

(tt skew 0.230 ns, ff 0.151 ns).
The ninth pilot took both changes from the tree stage on the same copy; its tree stage placed one buffer for one load round bank 6, at (1924.2, 947.1) in place of (2066.3, 805.1), halfway along 759 um.
It was stopped during its global route stage, together with a second clean build of commit 3336fd3 that had begun, so neither has a result.

Runs
----

.. list-table::
   :header-rows: 1

   * - Build
     - Reached
     - Result
   * - lane
     - sign-off
     - SIGNOFF PASS, 28 passed; tree slew 0.253 ns at ss
   * - first pilot (output stage with two levels of fan-in)
     - global route
     - place -2.461 ns (ready path), first route overflow 2,794, stopped
   * - overflow trial on release 1.1's netlist, first try
     - global route
     - GRT-0183 on a scan hop across bank 4
   * - overflow trial on release 1.1's netlist
     - global route
     - overflow 0 at the first route and the balance, 2 at the end; setup -0.223 ns on the ready path
   * - second pilot, first make signoff
     - ECO last step
     - stopped on a diode name taken by the setup step
   * - third pilot (shared cells out of the output stage)
     - global route
     - tree stage -0.627 ns on ``res_ready`` to ``trailer_sent``; overflow 8 first, 14 after the balance, 74 at the end; global route balance 4.921 to 5.215 ns
   * - second pilot
     - sign-off and checks
     - lane SIGNOFF PASS; top SIGNOFF FAIL (electrical: slew at the core reset mux; record); setup +0.433 ns, hold +0.077 ns at ff; overflow 25 first, 38 at the end; clock-check FAIL (insertion 6.144 ns, skew 0.458 ns); integration tables 6 checks outside; flat timing, scan, four-state, round trip, hand-off checks PASS
   * - fourth pilot (8ff9acb)
     - sign-off and checks
     - lane SIGNOFF PASS; top SIGNOFF FAIL on record only; setup +0.545 ns, hold +0.081 ns at ff; overflow 0 first, 14 at the end; clock-check FAIL (insertion 6.664 ns); integration tables PASS; other checks PASS
   * - fifth pilot (1801132, east tap without the macro rule)
     - global route
     - tree stage 4.259 to 4.466 ns; on global routes 4.434 to 5.065 ns, latest 5.878 ns in the balance; stopped
   * - tree trials on the fourth pilot's placement
     - tree stage and first global route
     - see East tap
   * - sixth pilot (a04ce85)
     - sign-off and checks
     - lane SIGNOFF PASS; top SIGNOFF FAIL on record only, then PASS with --record; setup +0.351 ns, hold +0.089 ns at ff; overflow 0 first, 15 at the end; clock-check PASS (insertion 5.267 to 5.643 ns, skew 0.376 ns, top tree slew 0.398 ns); integration tables PASS; hand-off checks and checks PASS
   * - seventh pilot (5ef3273, whole-top route at the end of global route)
     - sign-off and checks
     - top SIGNOFF FAIL on record only; overflow 0 first and at the end; clock-check FAIL (skew 0.555 ns, one tree pin 0.435 ns); taken back
