Runs
====

One row per run that reached a stage worth recording.
WNS and TNS are setup slack on ``clk`` at ss_100C_1v60 with 5% OCV, hold is the worst hold slack, and overflow is the global router's total.
Placed figures use ideal clocks and estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane variants, default ABC without carry lookahead
     - lane
     - placement
     - -1.295
     - 
     - 
     - 
     - 
     - 79,146 cells
     - ``lane_synthesis_mapping.rst``
   * - lane place 1
     - lane
     - placement
     - +2.565
     - 0
     - +0.099 (ff, ideal)
     - 
     - 
     - 84,004 cells, 155,029 core
     - ``lane_place_1.rst``
   * - lane sign-off 1
     - lane
     - routed, sign-off FAIL (structure, electrical)
     - +2.323
     - 0
     - +0.110 (ff)
     - 0
     - 0
     - 155,029 core
     - ``lane_route_signoff.rst``
   * - lane sign-off 3
     - lane
     - routed, SIGNOFF PASS
     - +2.265
     - 0
     - +0.106 (ff)
     - 0
     - 0
     - 91,824 cells, 155,029 core
     - ``lane_route_signoff.rst``
   * - top groute 1
     - top
     - global route
     - 
     - 
     - 
     - 45,932
     - 
     - 
     - ``top_place_groute.rst``
   * - top groute 2
     - top
     - global route
     - 
     - 
     - 
     - 18,291
     - 
     - 
     - ``top_place_groute.rst``
   * - top groute 3 (d2e9e4f)
     - top
     - global route
     - +0.441 (placed)
     - 0
     - 
     - 17,543
     - 
     - die 4,826,000
     - ``top_place_groute.rst``
   * - top groute 4 (wide spine)
     - top
     - global route
     - +0.472 (placed)
     - 0
     - 
     - 6,747
     - 
     - die 5,614,000
     - ``top_place_groute.rst``
   * - top place, default ABC script, density 0.35
     - top
     - placement
     - -6.615 (placed)
     - -2,984
     - 
     - 
     - 
     - 15,925 cells
     - ``top_full_pass.rst``
   * - top place, default ABC script, density 0.2
     - top
     - global route
     - -2.392 (placed)
     - -786
     - 
     - 5,635
     - 
     - 15,925 cells
     - ``top_full_pass.rst``
   * - top place, delay script, density 0.35
     - top
     - placement
     - -0.852 (placed)
     - -26.0
     - 
     - 
     - 
     - 23,660 cells
     - ``top_full_pass.rst``
   * - top tree 1, density 0.35
     - top
     - clock tree
     - +0.107
     - 0
     - +0.093 (ff)
     - 
     - 
     - clk skew 1.074 at ss
     - ``top_full_pass.rst``
   * - top tree 2, density 0.35
     - top
     - clock tree
     - -0.076
     - -0.076
     - +0.092 (ff)
     - 
     - 
     - clk skew 0.368 at ss
     - ``top_full_pass.rst``
   * - top first full pass, density 0.15
     - top
     - routed (5 rounds), GDS, sign-off FAIL
     - -1.384
     - -128.1
     - -0.127 (ss), -0.097 (ff)
     - 12,045
     - about 20,000
     - die 5,614,000
     - ``top_full_pass.rst``
   * - top round 1, east strip
     - top
     - global route
     - -0.520 (placement)
     - -3.896 (placement)
     - 
     - 114,363
     - 
     - 25,144 synthesized
     - ``top_closure.rst``
   * - top round 1, band, delay mapping
     - top
     - detailed route stopped at round 14
     - +0.058 (global route)
     - 0
     - +0.061 (ff, global route)
     - 4,332
     - 2,200 router violations
     - 34,345 cells
     - ``top_closure.rst``
   * - top round 1, band, default mapping
     - top
     - detailed route stopped at round 13
     - +0.005 (global route)
     - 0
     - +0.053 (ff, global route)
     - 3,834
     - 2,334 router violations
     - 26,466 cells
     - ``top_closure.rst``
   * - top round 2, FIFO north, straps at 54.28 um, probe
     - top
     - global route of the global placement
     - 
     - 
     - 
     - 151 (983 on round 1's floorplan)
     - 
     - 
     - ``top_closure_2.rst``
   * - top round 3, global route
     - top
     - global route
     - -0.353
     - -1.822
     - +0.070 (ff)
     - 28
     - 
     - 1,088 pin buffers, 8,611 diodes
     - ``top_closure_3.rst``
   * - top round 3, detailed route and ECO route (kit's extraction)
     - top
     - ECO route, antenna rounds
     - +0.102
     - 0
     - +0.067 (ff)
     - 28
     - 0 router markers, 525 antenna nets before repair, no pin over 0.75 ns at ss
     - 65 cells added, 18 resized by the ECO
     - ``top_closure_3.rst``
   * - top round 3, ECO antenna rounds routed from the guides (commit 997eea2, clean clone)
     - top
     - third antenna round, stopped
     - 
     - 
     - 
     - 28
     - 0 router markers after rounds 1 and 2; 525, 249, 180 antenna nets before rounds 1 to 3
     - 30, 42 and 20 own diodes in rounds 1 to 3, besides the repair's own
     - ``top_closure_3.rst``
   * - top round 3 trial, ``buf_8`` beside each gate over the antenna ratio
     - top
     - first detailed route
     - -0.503 (global route)
     - -2.724 (global route)
     - +0.076 (ff, global route)
     - 22
     - 0 router markers, 351 antenna nets (523 without the buffers)
     - 548 buffers, 8,367 diodes
     - ``top_closure_3.rst``
   * - top round 4 trial, diode beside each gate on jumper nets (third round's global route)
     - top
     - first detailed route
     - 
     - 
     - 
     - 28
     - 0 router markers, 210 antenna nets (523 without)
     - 2,685 diodes added
     - ``top_closure_4.rst``
   * - top round 4 trial, and on nets spanning over 400 um
     - top
     - first detailed route
     - 
     - 
     - 
     - 28
     - 0 router markers, 140 antenna nets
     - 11,821 diodes added
     - ``top_closure_4.rst``
   * - top round 4, global route and route (commit 4bd3a34, 150 um rule)
     - top
     - detailed route
     - +0.057 (ECO's extraction)
     - 0
     - +0.038 (ff)
     - 28
     - 0 router markers, 101 antenna nets
     - 28,198 gate diodes
     - ``top_closure_4.rst``
   * - top round 4, ECO antenna rounds routing the whole top (commit e311980)
     - top
     - third antenna round, stopped
     - 
     - 
     - 
     - 28
     - 0 router markers; 112, 19, 19 antenna nets
     - 
     - ``top_closure_4.rst``
   * - top round 4, ECO antenna rounds routing only changed nets, then setup sizing (commit 0d4fd58)
     - top
     - sign-off
     - +0.078
     - 0
     - +0.049 (ff)
     - 28
     - 0 router markers; 112, 7, 2, 1, 1, 0 antenna nets; sign-off: antenna clean, 996 pins over the slew limit at ss
     - 71 ``buf_8`` and 175 diodes in the rounds, 3 cells resized
     - ``top_closure_4.rst``
   * - top round 4, final (commit 198013c: load groups on high-fanout nets over the slew limit), sign-off with the pending list empty (b6f2e1b)
     - top
     - sign-off, SIGNOFF PASS (31 passed)
     - +0.068
     - 0
     - +0.048 (ff)
     - 28
     - 0 router markers, DRC and LVS clean, 0 antenna nets, 0 pins over the slew limit
     - 28,244 logic cells, 37,096 diodes, 33,119 taps
     - ``top_closure_4.rst``
   * - release, lane budget step in the ECO's last step (commit bfe932b), sign-off with ``--record`` (e42cb86)
     - top
     - sign-off, SIGNOFF PASS (30 passed, record written)
     - +0.072
     - 0
     - +0.048 (ff)
     - 28
     - 0 router markers, DRC and LVS clean, 0 antenna nets, every lane pin within its budget
     - 28,262 logic cells, 37,115 diodes, 33,119 taps
     - ``release_1.rst``
   * - release 1.0, clean build of commit a576835 (make signoff from an empty folder)
     - both
     - sign-off of both levels, SIGNOFF PASS
     - +0.072
     - 0
     - +0.048 (ff)
     - 28
     - SIGNOFF PASS lane (28 passed) and top (31 passed, record 17 of 17 within 2%), final.def and final.v byte-identical to the in-place build
     - 28,262 logic cells, 37,115 diodes, 33,119 taps
     - ``release_1.rst``
   * - release 1.0.1, make signoff of commit 00380a4 in release 1.0's build folder, no stage rerun
     - both
     - sign-off of both levels, SIGNOFF PASS, release runs PASS
     - +0.072
     - 0
     - +0.048 (ff)
     - 28
     - SIGNOFF PASS lane (28 passed) and top (31 passed); every database, DEF, netlist and view byte-identical to release 1.0; control mutants 19 of 20 at both levels
     - 28,262 logic cells, 37,115 diodes, 33,119 taps
     - ``release_1_0_1.rst``
   * - top round 2, global route
     - top
     - global route
     - +0.104
     - 0
     - +0.053 (ff)
     - 48
     - 
     - 
     - ``top_closure_2.rst``
   * - top round 2, routed, ECO, sign-off
     - top
     - GDS, whole sign-off run
     - +0.166
     - 0
     - +0.083 (ff)
     - 48
     - 0 router markers, DRC and LVS clean, 248 antenna nets, 115 slew pins
     - 26,522 logic cells, 452,480 cell area
     - ``top_closure_2.rst``
   * - top first pass, ECO stage
     - top
     - routed, sign-off slack only
     - -1.383
     - 
     - +0.050 (ff)
     - 12,045
     - 
     - 49 delay cells added
     - ``top_eco.rst``
   * - top first pass placement, new trees
     - top
     - global route
     - -0.677
     - -1.55
     - +0.046 (ff)
     - 13,326
     - 
     - 
     - ``top_clock.rst``
   * - release 1.1 lane, clean build (commit 43be7c8 and later)
     - lane
     - sign-off
     - +2.113
     - 0
     - +0.107 (ff)
     - 0
     - clean
     - 91,614 cell area
     - ``release_1_1.rst``
   * - release 1.1 top on release 1.0's placement, tree trials
     - top
     - tree stage, global route
     - +0.094 to +0.216 (tree stage)
     - 0
     - +0.095 to +0.104 (ff)
     - 17 to 1,328 (first route)
     - 
     - 
     - ``release_1_1.rst``
   * - release 1.1 top, pilot on the lane of 7aa93fe
     - top
     - ECO (antenna rounds, setup step)
     - -0.055 (setup step, before)
     - 
     - +0.049 (ff)
     - 24
     - 0 markers
     - 
     - ``release_1_1.rst``
   * - release 1.1 top, clean build
     - top
     - sign-off
     - +0.022
     - 0
     - +0.081 (ff)
     - 24
     - clean, 0 antenna nets
     - 429,253 cell area, 3,668 diodes
     - ``release_1_1.rst``
   * - release 1.2 flow, lane with the clock-path limit
     - lane
     - sign-off
     - +1.963
     - 0
     - +0.100 (ff)
     - 0
     - clean
     - 91,793 cell area
     - ``release_1_2.rst``
   * - release 1.2 flow, first pilot (output stage with two levels of fan-in)
     - top
     - global route
     - -1.246
     - -104.995
     - +0.056 (ff)
     - 2,794 (first route)
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 flow, overflow trial on release 1.1's netlist
     - top
     - global route
     - -0.223
     - -1.177
     - +0.083 (ff)
     - 0 (first), 2 (end)
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 flow, second pilot
     - top
     - sign-off
     - +0.433
     - 0
     - +0.077 (ff)
     - 25 (first), 38 (end)
     - clean; slew over at 3 reset pins
     - 433,210 cell area
     - ``release_1_2.rst``
   * - release 1.2 flow, third pilot (shared cells out of the output stage)
     - top
     - global route
     - -0.148
     - -0.631
     - +0.054 (ff)
     - 8 (first), 14 (balance), 74 (end)
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 flow, fourth pilot (8ff9acb)
     - top
     - sign-off
     - +0.545
     - 0
     - +0.081 (ff)
     - 0 (first), 14 (end)
     - clean
     - 434,333 cell area
     - ``release_1_2.rst``
   * - release 1.2 flow, fifth pilot (east tap without the macro rule)
     - top
     - global route
     - 
     - 
     - 
     - 0 (first)
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 flow, sixth pilot (a04ce85)
     - top
     - sign-off
     - +0.351
     - 0
     - +0.089 (ff)
     - 0 (first), 15 (end)
     - clean
     - 432,536 cell area
     - ``release_1_2.rst``
   * - release 1.2 flow, seventh pilot (whole-top route at the end of global route, taken back)
     - top
     - sign-off
     - +0.429
     - 0
     - +0.080 (ff)
     - 0 (first), 0 (end)
     - clean
     - 431,690 cell area
     - ``release_1_2.rst``
   * - release 1.2 flow, first clean build (e0ad9d4)
     - top
     - sign-off
     - +0.118
     - 0
     - +0.081 (ff)
     - 0 (first), 15 (end)
     - clean
     - 432,481 cell area
     - ``release_1_2.rst``
   * - release 1.2 flow, eighth pilot (a2cbfe3, from the clean build's route)
     - top
     - sign-off
     - +0.323
     - 0
     - +0.081 (ff)
     - the clean build's
     - clean
     - 
     - ``release_1_2.rst``
   * - reset-domain change, first layout (71b6c5a)
     - top
     - sign-off
     - +0.557
     - 0
     - +0.078 (ff)
     - 0 (first), 11 (end)
     - clean
     - 435,790 cell area
     - ``reset_domains.rst``
   * - reset-domain change, toggled handshake (133873e RTL, 35deb33 flow)
     - top
     - sign-off
     - +0.593
     - 0
     - +0.071 (ff)
     - 0 (first), 42 (end)
     - clean; slew over at one clock pad
     - 441,269 cell area
     - ``reset_domains.rst``
   * - reset-domain change, status events and commands after reset (a3dd806)
     - top
     - sign-off
     - +0.541
     - 0
     - +0.071 (ff)
     - 0 (first), 6 (end)
     - clean
     - 436,281 cell area
     - ``reset_domains.rst``
   * - antenna guard of the lanes' outputs (73b2328)
     - top
     - sign-off
     - +0.542
     - 0
     - +0.074 (ff)
     - 0 (first), 6 (end)
     - clean; GDS antenna check PASS; flat clk insertion 6.032 ns
     - 437,177 cell area
     - ``antenna_guard.rst``
   * - lane clock balance by half, with the antenna guard (be85295)
     - top
     - sign-off
     - +0.557
     - 0
     - +0.082 (ff)
     - 0 (first), 6 (end)
     - clean; GDS antenna check PASS; flat clk insertion 5.698 ns
     - 437,450 cell area
     - ``antenna_guard.rst``
