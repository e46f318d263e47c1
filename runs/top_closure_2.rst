Top closure, second round
=========================

This round starts from the first round's band floorplan, where global route still overflowed by 3,834 to 4,332 and detailed route stalled at about 2,100 violations.
Timing figures are at ss_100C_1v60 with 5% OCV, as in the first round.

Judging floorplans before placement repair
------------------------------------------

Each first-round floorplan took about an hour from synthesis to global route, most of it in placement repair.
A global route of the global placement (``make top-probe``, ``flow/top/probe.tcl``) takes about five minutes from the floorplan, with the same layer adjustments as the global-route stage.
It has no buffers, tree or repair yet, so its overflow runs at about a quarter of the stage's (983 against 3,834 on the first round's band floorplan), but it ranks floorplans the same way.
The variants below were built from copies of the floorplan and grid scripts in a scratch folder, on the default-mapped netlist; only the chosen one is committed.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - met1
     - met2
     - met3
     - met4
     - Total overflow
   * - band, result FIFO north, readout, host side south (first round)
     - 82
     - 701
     - 60
     - 138
     - 983
   * - band split into a readout column and a result FIFO column
     - 1,792
     - 16,026
     - 919
     - 2,023
     - 20,824
   * - the same with the spine at 860 um and the east strip at 40 um
     - 863
     - 7,795
     - 412
     - 1,047
     - 10,128
   * - result FIFO across the spine north of the front, host side south
     - 39
     - 242
     - 35
     - 59
     - 376
   * - the same with the met4 strap pairs at 54.28 um
     - 28
     - 94
     - 19
     - 10
     - 151
   * - result FIFO north, spine 860 um, east strip 40 um
     - 42
     - 123
     - 18
     - 9
     - 194
   * - result FIFO north, spine 860 um, east strip 40 um, straps at 54.28 um
     - 34
     - 96
     - 17
     - 5
     - 152

Cause
~~~~~

The global-route guides of the first round were split by the unit of each net's driver and its loads, and counted where they cross a horizontal cut through the spine on met2 and met4.
At the middle of the spine, 2,467 guide segments crossed, and the largest group (505) ran from the readout to the result FIFO.
The readout's four paths each hold a record of about 110 bits (``u_readout.g_path[k].record_q``), and the FIFO's merge that reads them sits in the result FIFO's area.
With the readout and the FIFO stacked in the 209 um band, all of these bits crossed the one 209 um edge between them, beside the lane selects' read-data buses (306 segments) and the front's buses to the lanes (255).
Between x = 500 and 900 um the cut carried 250 to 300 segments per 100 um, against about 250 tracks there.

Fix
~~~

The result FIFO now takes the spine north of the front, from the lane areas to the row areas (380 um wide), and the host side the same width at the south end.
The readout keeps the band between the front and the row areas.
Splitting the band into two columns instead made the FIFO a 125 um column 1,700 um tall, and its own write and read buses then overflowed met2.

The met4 strap pairs of the top's grid now stand 54.28 um apart instead of 27.14 um.
Each pair and the via stacks down to the rails took about a fifth of met4 and a seventh of met2 wherever it ran, and the drop at placement was 0.07%.
Moving 60 um from the east strip to the spine gained little once the straps were thinned, so the outline stays.

Other changes
-------------

- Synthesis maps with ABC's default script (16,589 cells against 25,144), as the first round concluded.
- The AHB input registers are no longer seeded at the east pins. The hclk scan chain's longest hop falls from 2,431 um to 51 um.
- Free cells are kept inside the core when global placement pushes them off the macros.
- The tree stage moves every register clock pin over 0.1 ns of slew at tt to the nearest leaf of its clock. The builder had hung a few registers on upper tree levels far from their buffer (0.217 ns at tt, over sign-off's 0.15 ns). A clkbuf_4 beside each such pin was tried first and made those pins 0.5 ns late, and on the SRAM pins 0.7 ns late.

.. code-block:: text

   cts: after repair, ss_100C_1v60 clk 4.098 to 4.480 ns (skew 0.382), hclk 2.940 to 3.313 ns (skew 0.373), clock pin slew 0.331 ns   (before)
   cts: after repair, tt_025C_1v80 clk 2.311 to 2.558 ns (skew 0.247), hclk 1.649 to 1.854 ns (skew 0.206), clock pin slew 0.215 ns   (before)
   cts: moved 19 register clock pins over 0.1 ns of slew at tt to the nearest leaf
   cts: after repair, ss_100C_1v60 clk 4.098 to 4.488 ns (skew 0.390), hclk 3.266 to 3.325 ns (skew 0.059), clock pin slew 0.216 ns
   cts: after repair, tt_025C_1v80 clk 2.311 to 2.565 ns (skew 0.254), hclk 1.827 to 1.864 ns (skew 0.038), clock pin slew 0.139 ns

The slowest clock pins left are the SRAMs' ``clk0`` (0.139 ns at tt on placement estimates).

Antenna repair at global route
------------------------------

With 13 gcells of overflow left, the global-route stage ran its antenna repair for the first time.
It found 2,395 nets over the ratio (30% margin), added 2,141 jumpers and 4,485 diodes, and the incremental route that followed stopped the stage:

.. code-block:: text

   [INFO GRT-0012] Found 2395 antenna violations.
   [INFO GRT-0302] Inserted 2141 jumpers for 1862 nets.
   [INFO GRT-0015] Inserted 4485 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair now runs in the route stage on the detailed route, up to three rounds of diodes each followed by another detailed route.

Global route
------------

The committed flow then ran from synthesis through global route with ``make top-groute`` (four threads).

.. code-block:: text

   top synthesis: 16589 standard cells against the planned 9,000 (184%)
   floorplan: unit area result holds 5416 cells, 57010 um2, in 380 x 706 um at (535, 1335), 21% utilization
   floorplan: unit area readout holds 2845 cells, 40702 um2, in 210 x 988 um at (705, 337), 20% utilization
   floorplan: unit area host holds 1211 cells, 19307 um2, in 380 x 306 um at (535, 21), 17% utilization
   scan: chain 5 walked from scan_in to scan_out, 438 flops on hclk, 7222 um from flop to flop, longest hop 51 um
   place: clk   WNS   -0.919 ns  TNS    -18.357 ns  failing endpoints 96
   cts: ss_100C_1v60 setup WNS 0.255 ns, TNS 0.000 ns, hold WNS 0.294 ns, TNS 0.000 ns
   groute: total overflow 48 after hold
   groute: after repair on global routes, ss_100C_1v60 clk 4.247 to 4.564 ns (skew 0.317), hclk 3.303 to 3.372 ns (skew 0.069), clock pin slew 0.225 ns
   groute: after repair on global routes, tt_025C_1v80 clk 2.409 to 2.607 ns (skew 0.199), hclk 1.846 to 1.890 ns (skew 0.044), clock pin slew 0.144 ns
   groute: ss_100C_1v60 setup WNS 0.104 ns, TNS 0.000 ns, hold WNS 0.244 ns, TNS 0.000 ns
   groute: ff_n40C_1v95 setup WNS 3.829 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - Layer
     - First round, default mapping
     - Second round
   * - met1
     - 655
     - 5
   * - met2
     - 2,661
     - 2
   * - met3
     - 174
     - 12
   * - met4
     - 972
     - 20
   * - met5
     - 8
     - 0
   * - total
     - 4,470 (3,834 after repair)
     - 48

The 48 gcells left are spread over the spine (18 on met4) and the channel mouths, with at most two in one gcell.
The slowest clock pins at tt are still the SRAMs' ``clk0`` pins of banks 3 and 7 (0.144 ns), which sit at the latest arrival too.

.. image:: ../doc/images/top_areas_round2.png

.. image:: ../doc/images/top_congestion_round2.png

The first picture shows the units after placement, drawn by ``flow/top/area_map.tcl`` with the colours of the first round; the second is the congestion map of the first global route of this round.

Detailed route and antennas
---------------------------

The first detailed route of this round (eight threads, from the global route above) had no violations after its tenth round, about ten minutes in, against 2,141 after twenty rounds in the first round.
It left 1,791 nets over the antenna ratio, mostly side-area ratios of 450 to 650 against 400 on met2, met3 and met4 of long nets into small gates (``mux4_2`` in the crossbar, lane inputs).
Three ways of repairing them were tried on the same global route:

.. list-table::
   :header-rows: 1

   * - Repair
     - Diodes
     - Detailed route after it
     - Antenna nets left
   * - A: after detailed route, in the route stage
     - 8,276
     - the router started again at 64,529 violations and was stopped after 24 rounds at 13
     - not reached
   * - B: jumpers only after detailed route
     - 0
     - not needed
     - 1,791 (no net changed)
   * - C: at the end of global route (five rounds, 2,149 jumpers), then up to three rounds after detailed route
     - 8,064, then 2,442, 581 and 269
     - 0 violations after 7 rounds, then 10, 17 and 17 rounds after each later repair
     - 590, 168, 74, then 61

Repair C is the flow now (``flow/top/groute.tcl``, ``flow/top/route.tcl``).
Its detailed route ran from a scratch copy of the scripts that differs from the committed ones only in comments and in the thread count (seven threads, because route A still held eight), and its databases were copied into ``build/top`` with the stage stamps written from the committed scripts.
The first detailed route gave the same violation counts on seven and eight threads, round by round.

.. code-block:: text

   [INFO GRT-0012] Found 2029 antenna violations.
   groute: ss_100C_1v60 setup WNS -0.067 ns, TNS -0.122 ns, hold WNS 0.247 ns, TNS 0.000 ns
   groute: ff_n40C_1v95 setup WNS 3.833 ns, TNS 0.000 ns, hold WNS 0.054 ns, TNS 0.000 ns
   route: 590 antenna nets before repair round 1
   route: 168 antenna nets before repair round 2
   route: 74 antenna nets before repair round 3
   route: MISS, 61 antenna nets left
   route: no DRC markers

The diodes' load took setup at global route from +0.104 ns to -0.067 ns at ss (the core reset's recovery into ``u_cdc_config.dst_data``), since no timing repair follows the antenna repair there.
The route stage's repair skips a net that already carries a diode (``GRT-0243 Unable to repair antennas on net with diodes``), and the gates left over the ratio sit on branches away from that diode, so the ECO stage now places a diode beside each such gate.

ECO stage
---------

The ECO stage (``make top-eco``) times the routed top on its own nominal extraction in both modes at ss and ff, then repairs setup by sizing to a 0.4 ns margin, hold, and the shift-mode removal at the core reset synchronizer, and routes the result.

.. code-block:: text

   eco_timing: route func ss_100C_1v60 setup        WNS    0.336 ns, TNS     0.000 ns, 0 of 10359 endpoints miss, worst at u_result.skid_data_q[52]$_DFFE_PP_/D
   eco_timing: route func ff_n40C_1v95 hold         WNS   -0.017 ns, TNS    -0.017 ns, 1 of 10154 endpoints miss, worst at u_bank6.u_ram.u_macro/addr1[2]
   eco_timing: route shift ss_100C_1v60 removal      WNS   -0.788 ns, TNS    -1.574 ns, 2 of 721 endpoints miss, worst at u_core_reset.stage2_q$_DFF_PN0_/RESET_B
   eco: 3 cells added, 3 resized, 0 removed

The stage used to route only the nets on changed cells, with the guides of all other nets cleared so that the router kept their wires.
On this top that left 41 to 70 markers whatever the change (64 diodes and 3 cells, 55 diodes and 3 cells, or 3 cells alone), most of them on the lane clock trunks, whose non-default rule the router no longer applied once their guides were gone.
Sign-off of the first such database found exactly those places: two clock trunk nets open (``clk_root8677_net``, ``south_lanes8675_net``), 12 shorts, and 9 DRC items (m1.2, m2.2, m3.6).
The stage now takes up every signal wire and routes the whole top again from its guides, as the route stage did.

Three more changes were tried in the ECO and taken out again:

- Diodes beside the gates still over the antenna ratio (64, then 55 without the lane pins). They did not change the markers above, and six to eight of their nets were over the ratio again after the new route.
- ``repair_design`` for slew on the extracted top. It stopped with ``RSZ-0074 Failed to build tree from global routes``, as rebuffering in ``repair_timing`` did, so setup repair is sizing only.
- Sizing up the drivers of pins over 0.6 ns of slew. On the nominal extraction only one pin was over 0.6 ns (``u_lane2/stat_error``, 0.62 ns), against about 100 pins over 0.75 ns in sign-off's maximum-RC extraction, so it changed nothing.

The ECO of the committed stage (up to 25 rounds, whole top from its guides) ended with no markers after 14 rounds, against 7 for the route stage's first detailed route.

.. code-block:: text

   eco: 3 cells added, 3 resized, 0 removed
   eco: 0 DRC markers in the top, 0 of them on the touched nets
   eco: MISS, 248 nets over the antenna ratio, see build/top/reports/eco_antennas.rpt
   eco_timing: eco func ss_100C_1v60 setup        WNS    0.419 ns (the ECO's own nominal extraction, before this reroute)

This ECO also ran from a scratch copy (``TOP_BUILD`` under the cache folder) with the committed script, and its database was copied into ``build/top`` with the stage stamp written from that script; ``make top-gds`` then ran the final and GDS stages.

Sign-off
--------

``signoff run signoff/lpe_top.toml -j 8 --record`` on ``build/top/final.odb`` and ``final.gds`` of this round, with the rows for routing, DRC, LVS, slack, clocks and gate-level simulation taken out of the pending list after an earlier run of the same database had passed them:

.. code-block:: text

   SIGNOFF OPEN lpe_top (not signed off): 28 passed; open: antenna, electrical; not applicable: frozen, rebuilt, faults, record
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 115 pins over; worst u_bank2.u_ram.u_macro/wmask0[2] 1.387 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 4 pins over; worst u_bank2.u_ram.u_macro/wmask0[2] 0.9738 ns (at most 0.75)
   PASS  slack        48 of 48 items passed
   OPEN  antenna      0 of 1 items passed
           fail nets: 248 nets break an antenna rule: _00123_ on met2 at u_xbar.g_bank[6].req_wr_addr_q[8]$_DFF_P_/D (ratio 496.05, at most 400.00), ...
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed   (0.07% drop on VDD and on VSS)

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second round
   * - setup at ss (ns)
     - -1.384
     - +0.166
   * - hold (ns)
     - -0.127
     - +0.083
   * - router markers, DRC items failing
     - over 20,000, 22 of 25
     - 0, 0
   * - LVS
     - 92 shorts, 971 SRAM-edge wires
     - clean
   * - antenna nets
     - 1,389
     - 248
   * - pins over the slew limit at ss
     - 1,558
     - 115
   * - power at tt, workload (mW, SRAMs at 10 mW, estimate)
     - 232.5
     - 228.98

The worst slews are on nets that do not switch: the SRAM ``wmask0`` pins are tied high by ``conb_1`` cells, and the antenna diodes on those short nets load the weak tie.
Next come the ECO's removal delay cell on the core reset (``eco_removal10255``, 1.06 ns into two ``RESET_B`` pins), a ``rebuffer`` cell at 1.11 ns and data nets at 0.75 to 1.02 ns.
The stage's nominal extraction puts only one pin over 0.6 ns, so the ECO cannot see them, and ``repair_design`` stops on the routed top with RSZ-0074.
Both open items are in ``signoff/pending`` with these causes.

Project checks
--------------

``make checks`` on the final netlists of both levels with sign-off's parasitics:

.. code-block:: text

   scan-sim: PASS, every chain shifted through (lane build/lane/final.v, top build/top/final.v)
   fourstate: PASS, no control output X or Z after reset (rtl)
   roundtrip: PASS, six cycles for every bank and window (RTL rtl, netlists build/top/final.v and build/lane/final.v)
   flat-timing func ss_100C_1v60: setup WNS    0.126 ns  TNS     0.000 ns  failing endpoints 0
   flat-timing func ff_n40C_1v95: hold  WNS    0.083 ns  TNS     0.000 ns  failing endpoints 0
   flat-timing shift ss_100C_1v60: setup WNS    9.517 ns  TNS     0.000 ns  failing endpoints 0
   flat-timing: PASS, no negative slack with extracted parasitics
   clock-check func ss_100C_1v60: clk  insertion 4.343 to 4.893 ns, skew 0.550 ns
   clock-check func tt_025C_1v80: clk  insertion 2.450 to 2.731 ns, skew 0.281 ns
   clock-check func ff_n40C_1v95: clk  insertion 1.629 to 1.799 ns, skew 0.170 ns
   clock-check func ss_100C_1v60: hclk insertion 3.541 to 3.611 ns, skew 0.070 ns
   clock-check: PASS, insertion delay and skew within 6.0 and 0.7 ns

Per bank at ss, the SRAM clock pins sit at 4.435 to 4.755 ns and the bank stations at 4.344 to 4.878 ns; the lanes' registers at 4.652 to 4.811 ns (0.092 ns inside each lane).
The per-bank and per-lane tables are in the integration notes (``make integration-tables``).
The flat-timing and clock-check runs were made on the working tree of commit 8df26df with the final databases above, before the pending list and records were committed.

Hand-off views
--------------

``make top-handoff`` then wrote the top's views from this round's final database in about 90 s, each corner's SPEF and Liberty in a session of its own:

.. code-block:: text

   handoff: wrote build/top/handoff/lpe_top.lef with ANTENNAGATEAREA 0.06 on 91 input pins in 4 s
   handoff: wrote build/top/handoff/lpe_top_ss_100C_1v60.lib with 293 arcs in 2 s
   handoff: wrote build/top/handoff/lpe_top_tt_025C_1v80.lib with 293 arcs in 1 s
   handoff: wrote build/top/handoff/lpe_top_ff_n40C_1v95.lib with 293 arcs in 1 s

The hand-off GDS was read back with KLayout's Python module (a scratch script, not committed), and its top cell holds the four ``lpe_lane`` and eight SRAM instances at the places of the final DEF:

.. list-table::
   :header-rows: 1

   * - Instance
     - DEF origin and orientation (um)
     - GDS displacement, rotation, mirror (um)
   * - ``u_lane0`` to ``u_lane3``
     - (40.48, 1561.28), (40.48, 1044.48), (40.48, 527.68), (40.48, 10.88), N
     - the same points, 0, no
   * - ``u_bank0`` to ``u_bank3`` (near column)
     - x 1175.76 at y 1606.16 S, 1088.68 FN, 556.92 S, 39.44 FN
     - x 1858.86 (1175.76 + 683.10) at y 2022.70 and 973.46 (180 degrees), 1088.68 and 39.44 (mirrored, 270 in KLayout's code)
   * - ``u_bank4`` to ``u_bank7`` (far column)
     - x 1929.24 at y 1606.16 FS, 1088.68 N, 556.92 FS, 39.44 N
     - x 1929.24 at y 2022.70 and 973.46 (mirrored about x), 1088.68 and 39.44 (no transform)

Not run or not closed in this round
-----------------------------------

- Antennas (248 nets) and slew (115 pins at ss) stay open.
- No clean-build ``make signoff`` was run.
- The global-route overflow is 48, not 0; detailed route cleared it.
