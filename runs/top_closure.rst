Top closure, first round
========================

This round starts from the first full pass (global route overflow 12,045, setup -1.384 ns at ss) and works on the causes of its misses.
Placement and tree figures are at ss_100C_1v60 with 5% OCV, ideal clocks at placement and estimated parasitics.

Crossbar by macro row
---------------------

The crossbar now selects one lane per macro row and one row per lane, each followed by a swap of the two interfaces, with select flops kept apart per row and per lane (DR15 in the design review).
Synthesis with the delay script gives 25,144 cells, against 23,660 with the flat selects and their merged select flop.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Buffers from placement repair
     - clk WNS at placement (ns)
     - clk TNS (ns)
     - Failing endpoints
   * - delay script, row crossbar
     - 25,144
     - 11,135
     - -0.520
     - -3.896
     - 14
   * - default script, row crossbar
     - 16,589
     - 10,768
     - -1.388
     - -76.992
     - 226

Both were placed on the east-strip floorplan below with the same scripts.
The default script's worst paths run from the readout's state register to the frame control's configuration registers (``u_readout.state_q[2]`` to ``u_frame.lane_coef[5]``), eight levels of logic across the die.
The delay script's worst are the ``res_ready`` input into the result FIFO's skid registers, which the input budget leaves 6.3 ns for.
The delay-mapped netlist stays, because only it comes near timing before repair.

Unit areas
----------

The floorplan now gives every top unit an area of its own, found from the registers' names and clocks and the fan-in cones of their registers.
A cell in the cone of one unit joins it, and a cell shared by several stays free.
Global placement places the whole top once, moves each unit's cells into its area keeping their order in x and in y, spreads them evenly there, fixes them, and puts each free cell at the mean location of the cells it connects.
Scaled linearly instead, the units kept the gaps of the first placement and stood in dense columns, and placing the free cells again with the placer diverged with so few movable (GPL-0305).

East strip trial
~~~~~~~~~~~~~~~~

The first arrangement moved the readout, the result FIFO and the host side into a 300 um east strip beside their pins, and narrowed the spine to 600 um.

.. image:: ../doc/images/top_areas_east_strip.png

Placement repair added 11,135 buffers, and global route overflowed far more than before:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            561060        352253           62.78%             9 /  2 / 45242
   met2            515815        375384           72.77%             1 / 12 / 39787
   met3            471758        232069           49.19%             7 /  2 / 14600
   met4            297836        153447           51.52%             1 /  5 / 13838
   met5             54524         16782           30.78%             3 /  1 / 896
   Total          1900993       1129935           59.44%            21 / 22 / 114363

   region                           gcells    met1    met2    met3    met4    met5
   spine                             25926     509     919     597     635      70
   near column channels               5742    1928     187    2118      70     211
   far column channels                5742    1544     192    1874      35      95
   east strip                        13112      48    3523      41    1574      11
   over a macro                      61152   21972   18525    4513    8013     477

.. image:: ../doc/images/top_congestion_east_strip.png

The SRAMs block met1 to met3 over the whole macro field, so every wire between the east strip and the spine (the readout's bank requests, the bank data it reads, the configuration and status crossings) had to pass through the channels between macro rows or over the macros on met4 and met5.
Demand rose from 712,000 to 1,130,000 tracks.
The east strip is given up.

SRAM outlines
-------------

The SRAM's obstructions on met1 and met2 stop 0.62 um inside its outline, and the first pass's LVS found 971 wires touching the macros' inner met2.
The floorplan now blocks every layer below the macro's lowest pin layer on which it has obstructions (met1 and met2, found from the LEF) over the whole outline of each SRAM.

Select areas sized for their buses
----------------------------------

The first pass's overflow lay along both long edges of the spine, where the row selects (60 um wide) and the lane selects (40 um) sat.
Every row's select reads all four lanes' request buses (416 bits) and every lane's select all four rows' read data (256 bits), so these buses run the whole height of the spine inside the select areas.
A 60 um strip holds about 120 vertical tracks on met2 and met4 after derating, far short of 416.
The row areas are now 220 um wide and the lane areas 150 um, at about two usable vertical tracks a micron, and the readout, the result FIFO and the host side take a 209 um band between the front and the row selects, over the spine's whole height (result FIFO north, readout, host side south).
The spine is back at 800 um and the east strip at 100 um.

.. code-block:: text

   floorplan: unit area row0 holds 1135 cells, 7797 um2, in 220 x 437 um at (926, 1596), 8% utilization
   floorplan: unit area lane0 holds 636 cells, 4310 um2, in 150 x 500 um at (380, 1551), 6% utilization
   floorplan: unit area front holds 2755 cells, 28365 um2, in 161 x 588 um at (535, 737), 30% utilization
   floorplan: unit area result holds 7684 cells, 61735 um2, in 209 x 1025 um at (706, 1016), 29% utilization
   floorplan: unit area readout holds 4637 cells, 40722 um2, in 209 x 676 um at (706, 340), 29% utilization
   floorplan: unit area host holds 1740 cells, 19213 um2, in 209 x 319 um at (706, 21), 29% utilization
   place: clk   WNS   -1.379 ns  TNS    -31.944 ns  failing endpoints 73
   cts: after repair, ss_100C_1v60 clk 3.808 to 4.452 ns (skew 0.644), hclk 3.527 to 3.802 ns (skew 0.275), clock pin slew 0.210 ns
   cts: ss_100C_1v60 setup WNS 0.119 ns, TNS 0.000 ns, hold WNS 0.330 ns, TNS 0.000 ns

Global route, first pass against this floorplan (same derating, both with the tree's rules as each stage kept them):

.. list-table::
   :header-rows: 1

   * - Layer
     - First pass overflow
     - Band floorplan overflow
     - Band floorplan usage
   * - met1
     - 3,642
     - 647
     - 41.7%
   * - met2
     - 4,290
     - 2,921
     - 52.6%
   * - met3
     - 2,914
     - 280
     - 31.5%
   * - met4
     - 1,061
     - 1,110
     - 39.7%
   * - met5
     - 138
     - 13
     - 12.6%
   * - total
     - 12,045
     - 4,971
     - 41.0%

.. code-block:: text

   region                           gcells    met1    met2    met3    met4    met5
   west strip and lane channels       2460       7       0      31       0       1
   spine                             34568      14    1591      33     793       1
   near column channels               5742       1      16       1       5       0
   middle channel                     3278       0       0       1       0       0
   far column channels                5742       0       0       2       0       0
   east strip                         4470       0       0       0       0       0
   over a macro                      61152     592    1073     196     279       9

.. image:: ../doc/images/top_areas.png

.. image:: ../doc/images/top_congestion_band.png

The first picture shows the units after global placement (row selects red, lane selects blue, front green, result FIFO yellow, readout magenta, host side orange, free cells and repair buffers grey), made by ``flow/top/area_map.tcl`` from the placed database; the second is the congestion map of the first global route.
The horizontal layers are nearly clear, and what is left is vertical, on met2 and met4 in the spine, darkest west of the band between lanes 1 and 2, where the lane selects' read-data buses, the front's configuration and pixel buses to all four lanes and the front's own cells share about 320 um.
The overflow over a macro sits in the gcells at the SRAMs' pin edges.
Zero overflow was not reached in this round.

The global-route stage then balanced the trees on route parasitics (four incremental rounds) and repaired slew, setup and hold on them, each followed by an incremental route:

.. code-block:: text

   groute: total overflow 5082 after balance
   groute: total overflow 4308 after electrical
   groute: total overflow 4332 after hold
   groute: balanced on global routes, ss_100C_1v60 clk 4.347 to 5.114 ns (skew 0.767), hclk 3.714 to 3.990 ns (skew 0.277), clock pin slew 0.216 ns
   groute: ss_100C_1v60 setup WNS 0.058 ns, TNS 0.000 ns, hold WNS 0.243 ns, TNS 0.000 ns
   groute: ff_n40C_1v95 setup WNS 3.877 ns, TNS 0.000 ns, hold WNS 0.061 ns, TNS 0.000 ns
   groute: MISS, antenna repair skipped, because 5082 gcells of overflow remain

Setup and hold are met on global-route parasitics at both corners, against -1.053 ns in the first pass.
The top registers' clock spread at ss grew from 0.644 ns at the tree stage to 0.767 ns on global routes; the balancing rounds did not bring it back under 0.7 ns.
With overflow left, antenna repair was skipped, as the stage does by design.

Mapping on the band floorplan
-----------------------------

With the unit areas and the row crossbar in place, both mappings were taken through global route with the same scripts (the default-script netlist from a copy of the synthesis script under the build folder).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Synthesized cells
     - Cells at global route (no taps)
     - clk WNS at placement (ns)
     - Setup WNS at ss after the tree (ns)
     - Setup, hold at global route (ns)
     - Overflow at global route
   * - delay script
     - 25,144
     - 34,345
     - -1.379 (73 endpoints)
     - +0.119
     - +0.058, +0.061 (ff)
     - 4,332
   * - default script
     - 16,589
     - 26,466
     - -1.286 (45 endpoints)
     - +0.160
     - +0.005, +0.053 (ff)
     - 3,834

On this floorplan the default script meets timing at global route with 7,900 fewer cells and less overflow, so it is the mapping to keep.
The routed run of this round had already started on the delay-mapped netlist, and the sign-off figures below come from it; the flow switches mapping in the next round.
On the east-strip floorplan the default script had missed by 1.388 ns at placement (226 endpoints), against 0.520 ns for the delay script.

Detailed route
--------------

Detailed route of the delay-mapped netlist ran on eight threads with up to 25 rounds, and the default-mapped netlist's beside it, on the same scripts.
A round took four to five minutes while the violations were many, and seven to ten minutes from the tenth round on, when few regions were left to route and the threads idled.

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 3
     - 6
     - 9
     - 12
     - 14
   * - delay mapping, violations
     - 53,587
     - 13,678
     - 7,368
     - 4,853
     - 2,805
     - 2,200
   * - default mapping, violations
     - 45,253
     - 9,613
     - 5,305
     - 4,080
     - 2,836
     - 2,298

Both runs were stopped before their last round, so neither wrote a routed database, and this round has no ECO, GDS or sign-off run.
The default-mapped run was taken up again at the start of the second round and stopped after its twentieth round at 2,141 violations (2,297 at the fifteenth, 2,419 at the seventeenth), since it no longer converged.
The first pass had about 91,000 violations in its fourth round and over 20,000 markers after its fifth.
The violations left sit where global route overflowed, in the spine west of the band.

Not run in this round
---------------------

- Detailed route to its end, the ECO stage, fill, GDS and a whole sign-off run of the top.
- The project's flat timing, clock check, scan shift and round trip on routed netlists of this round (scan shift passed on the scan-stage netlist with eight chains).
- Antenna repair, which the global-route stage skips while overflow remains.
