Top first full pass
===================

This pass took the top from the 800 um spine floorplan through scan, clock tree, routing and GDS to a whole sign-off run.
Placement and tree figures are at ss_100C_1v60 with 5% OCV and estimated parasitics.

Synthesis mapping
-----------------

The top was mapped with the lane's delay script, which gave 23,660 cells against 15,925 with the default ABC script.
Both netlists were placed on the same floorplan with the crossbar select areas below (the default-script netlist without scan flops, the delay-script one with them).

.. list-table::
   :header-rows: 1

   * - Netlist and density
     - Cells
     - clk WNS (ns)
     - clk TNS (ns)
     - Failing endpoints
     - hclk WNS (ns)
   * - default script, density 0.35
     - 15,925
     - -6.615
     - -2,984
     - 1,334
     - -0.988
   * - default script, density 0.2
     - 15,925
     - -2.392
     - -786
     - 980
     - +3.094
   * - delay script, density 0.35
     - 23,660
     - -0.852
     - -26.0
     - 68
     - +4.675

The default script's worst paths run from the readout's token registers to the result FIFO's write enables through eight levels of logic, each level hundreds of microns from the next, with 30 repeaters on the way (18.4 ns).
The delay script stays.
Its worst path is different: ``u_xbar.g_port[7].bank_q[0]`` drives the selects of many banks and interfaces through a chain of 20 buffers (7.7 ns).
Bit 0 of every bank's source register and every interface's bank register holds the same parity of the window offset, so synthesis merges them into one flop.
Keeping the 48 bits apart (a ``keep`` attribute on the 16 registers) took the netlist to 28,122 cells, because the mux trees of bank b and bank b + 4 then no longer share their first stages, and that is over the 27,000-cell size bar.
The merged flop stays, and the tree stage's timing repair buffers its net.

Crossbar select areas
---------------------

Each bank's request select, with its e1 and source registers, and each interface's return select, with its e5 and bank registers, is given an area of its own, 60 um wide at the bank's row beside the near column, or 40 um wide at the lane's row beside the lane.
The placer's fence regions failed at once:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       674008.928 um^2
   [INFO GPL-0019] Utilization:                    -0.595 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counted the four lanes as fixed area inside each region.
Global placement therefore places once, scales each select into its area, fixes it and places the rest again.

.. code-block:: text

   floorplan: select area row0 holds 800 cells, 5902 um2, in 60 x 437 um
   floorplan: select area lane0 holds 352 cells, 3005 um2, in 40 x 510 um

The selects are only about 36,000 um2 of the top's 182,000 um2 of cells, so the areas did not empty the middle of the spine.
The readout, the result FIFO and the AHB logic still packed into the middle half of the spine.
With the default-script netlist at a density of 0.2, global route overflowed by 5,635 (met1 1,909, met2 2,417, met3 779, met4 439, met5 91), against 6,747 in the previous run, 2,456 of it in gcells at macro pin edges and most of the rest in the spine level with lanes 1 and 2.

Scan chains
-----------

Chains 4 and 5 are stitched after global placement.

.. code-block:: text

   scan: chain 4 walked from scan_in to scan_out, 4113 flops on clk, 67508 um from flop to flop, longest hop 1046 um
   scan: chain 5 walked from scan_in to scan_out, 438 flops on hclk, 11906 um from flop to flop, longest hop 2286 um

The long hop of chain 5 joins the AHB registers in the east strip to the crossing registers in the spine.
The floorplan check first stopped chain 0 after lane 0, because repair strings more than four buffers along the wire from lane 0's ``scan_out`` to the pins at the bottom edge, and it now follows up to 32.

Clock tree
----------

The lane and SRAM clock pins are taken off ``clk`` before the tree is built, because the builder would hang them on one macro tree balanced without the lanes' own 2.1 ns.
The lanes then get a branch from the root, each SRAM clock pin joins its nearest register leaf, early leaves are padded with a clkbuf_2, and the lane branch or the top tree gets buffers until the lanes' registers sit in the middle of the top's spread.

The first tree spread the top's clk registers over 1.074 ns.
The bank station registers arrived first (3.62 ns), and the return registers, which had been padded three times, last (4.75 ns).
The padding skipped every leaf that drives one of the builder's dummy loads, because a dummy load is also a clock buffer, and it took those leaves for branches.
A clock buffer now counts as a branch only if its output drives something, and padding runs up to five rounds.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk registers at ss (ns)
     - Skew at ss, tt, ff (ns)
     - Setup WNS (ns)
     - Hold WNS at ss, ff (ns)
     - Leaf pads
   * - first
     - 3.448 to 4.522
     - 1.074, 0.601, 0.399
     - +0.107
     - +0.318, +0.093
     - 903
   * - dummy loads are not branches
     - 4.162 to 4.530
     - 0.368, 0.208, 0.137
     - -0.076
     - +0.318, +0.092
     - 1,261

Placement at a density of 0.15
------------------------------

At densities of 0.35 and 0.2 the readout, result FIFO and AHB logic filled only the middle half of the spine.
At 0.15 it takes the spine from lane 0's row to lane 3's, but repair then inserts 8,804 buffers (7,791 at 0.35), and placement takes about 25 minutes.

.. code-block:: text

   place: clk   WNS   -1.265 ns  TNS    -28.268 ns  failing endpoints 82
   place: hclk  WNS    4.740 ns  TNS      0.000 ns  failing endpoints 0
   cts: after repair, ss_100C_1v60 clk 4.230 to 4.617 ns (skew 0.388), hclk 2.573 to 3.413 ns (skew 0.840), clock pin slew 0.183 ns
   cts: ss_100C_1v60 setup WNS 0.141 ns, TNS 0.000 ns, hold WNS 0.345 ns, TNS 0.000 ns
   cts: ff_n40C_1v95 setup WNS 3.927 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns

The tree stage pads early leaves on ``clk`` only, so ``hclk`` keeps the builder's spread, 0.840 ns at ss, with the AHB registers in the east strip and the crossing registers in the spine.

Global route
------------

Global route derates met1 and met2 by 0.3 and 0.25 and the upper layers by 0.05, against 0.45, 0.35 and 0.1 before, and runs five rip-up rounds.
Its first run took 13 minutes and left 14,994 gcells of overflow.
Most of the time went into a loop of the router's own: with overflow left, it drops the non-default rule of one clock net and routes the whole top again, once for each of the tree's 23 nets that carry one.
The stage now takes those rules off before it routes, which took it to 4 minutes and 12,045.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            561046        241443           43.03%             8 /  1 / 3642
   met2            514613        217845           42.33%             2 /  8 / 4290
   met3            471777        159629           33.84%             8 /  1 / 2914
   met4            296614         79909           26.94%             1 /  4 / 1061
   met5             54524         13615           24.97%             2 /  1 / 138

   region                           gcells    met1    met2    met3    met4    met5
   spine                             34568    1248    1027    1393     612     103
   near column channels               5742       5      30      19       5       2
   middle channel                     3278       3      33       6      17       0
   over a macro                      61152    1158    1669     277     195      31

   groute: setup WNS -1.053 ns, TNS -77.794 ns at ss_100C_1v60
   groute: hold WNS -0.048 ns, TNS -0.048 ns at ff_n40C_1v95

.. image:: ../doc/images/top_congestion.png

The overflow sits along both long edges of the spine, at the pins of lanes 1 and 2 and at the near column beside banks 1 and 2, with the crossbar's buses between them.
Every interface's request bus reaches all four bank rows and every bank's data all four lanes, so the spread placement shortens none of these wires.
The gcells counted over a macro are those at its pin edges, where the macro blocks the lower layers.

Two repairs were left out of this pass.
One round of antenna repair placed 2,946 diodes, but rerouting their nets around the overflow took over two minutes a pass, and ten passes had not ended it, so the pass routes without diodes and sign-off counts the antennas.
A second global route after timing repair took another forty rip-up rounds, so the tree stage's repair stands, and the setup and hold misses on routed estimates above go to sign-off as they are.

Detailed route and GDS
----------------------

Detailed route ran on eight threads and stopped after its fifth round (``-droute_end_iter 4``), in about 2 hours 5 minutes.

.. code-block:: text

   [INFO DRT-0195] Start 4th optimization iteration.
       Completing 90% with 91093 violations.
   [INFO ANT-0002] Found 1389 net violations.
   [INFO ANT-0001] Found 1545 pin violations.
   route: MISS, 20197 DRC markers, see build/top/reports/route_drc.rpt
   final: 250505 instances, 162759 decap cells

The report lists 10,000 shorts and 10,000 spacing markers, where the router stops counting each kind, plus 197 cut and hole markers, so 20,197 is a lower bound.

The first GDS put every flipped SRAM off its site.
The stream script passed the SRAM and lane LEFs by relative path, which the reader looks up in the DEF's folder, and a macro whose LEF it can't find is placed with no size, so an R180, MX or MY instance lands one macro width or height away.
Sign-off's LVS caught it (``12 cells differ between the GDS and the database``), and every path is now absolute.
The same run's gate-level simulation could not read the netlist, because insert_buffer names a buffer and its output net alike (``clk_root9132``), and 1,394 such nets are now renamed in the final stage.

Sign-off and own checks
-----------------------

``signoff run signoff/lpe_top.toml -j 8`` ran on the final database and GDS.
The lane's run on its re-streamed GDS passed again first (28 passed, 6 not applicable).

.. code-block:: text

   FAIL  slack        setup/func/ss_100C_1v60: -1.384 ns, u_xbar.g_port[6].bank_q[0]$_DFF_PN0_/Q to u_xbar.g_bank[4].req_wr_data_q[17]$_DFF_P_/D; 270 of 10168 endpoints miss
   FAIL  slack        hold/func/ff_n40C_1v95: -0.097053 ns, u_result.mem_data_q[907]$_DFFE_PP_/Q to u_result.mem_data_q[707]$_DFFE_PP_/SCD; 14 of 10158 endpoints miss
   FAIL  electrical   slew/func/ss_100C_1v60: 1558 pins over; worst u_xbar.g_bank[5].req_wr_data_q[14]$_DFF_P_/D 2.627 ns (at most 0.75)
   FAIL  clocks       port_skew/func/ss_100C_1v60/hclk: 1.0634 ns (at most 0.6)
   FAIL  antenna      1389 nets break an antenna rule
   FAIL  lvs          92 shorts; 971 faults at the SRAMs' edge
   FAIL  gatesim      synth/test=workload: fails from seed1, seed2: lpe_lane.sv:372: Assertion failed
   FAIL  drc          3 of 25 items passed (m1.2 3751, m2.2 3519, m3.2 1429, m1.7 1291 and more)
   SIGNOFF FAIL lpe_top (not signed off): 20 passed; failed: gatesim, structure, crossings, routing, antenna, drc, lvs, slack, clocks, electrical, record

The run took 22 minutes, 21 of them in DRC.
The checks that passed include levels (the lane's run), goals, bench, coverage, mutants, size, equiv, rtl, placement, macros, grid, power, ir, corners, parasitics, constrained, sdc and exceptions.
Structure failed on the unread ``htrans[0]`` and crossings on the missing ``[[crossing]]`` entries of the handshake links and reset synchronizers, and both passed in a run of those two checks after the entries and the ``[[allow]]`` were added (``--only structure,crossings``).
The gate-level failure is the lane's own assertion: it is not qualified by reset, and from a random start the synthesized top's first cycles give a lane two write turns at once, 6 ns into every run; the final netlist's runs pass.

The project's checks on the routed netlists and sign-off's parasitics:

.. code-block:: text

   scan-sim: PASS, every chain shifted through (lane build/lane/final.v, top build/top/final.v)
   roundtrip: PASS, six cycles for every bank and window (RTL rtl, netlists build/top/final.v and build/lane/final.v)
   flat-timing func ss_100C_1v60: setup WNS   -1.385 ns  TNS  -130.299 ns  failing endpoints 277
   flat-timing func ff_n40C_1v95: hold  WNS   -0.097 ns  TNS    -0.292 ns  failing endpoints 10
   flat-timing func ss_100C_1v60:      2.168 ns  u_lane2/write_data[48]$_DFF_P_/Q -> u_xbar.g_bank[0].req_wr_data_q[16]$_DFF_P_/D
   flat-timing func ss_100C_1v60:      0.247 ns  u_xbar.g_port[4].ret_data_q[10]$_DFF_P_/Q -> u_lane0/read_word[42]$_DFF_P_/D
   clock-check func ss_100C_1v60: clk  insertion 4.756 to 6.094 ns, skew 1.338 ns
   clock-check func ss_100C_1v60: hclk insertion 3.055 to 4.311 ns, skew 1.256 ns
   clock-check func ff_n40C_1v95: clk  insertion 1.762 to 2.180 ns, skew 0.418 ns

Flat timing agrees with sign-off's top-level slack within a picosecond, and every path across a lane boundary has positive slack.
The clock tree, balanced on placement estimates, did not hold once routed: the lanes' registers arrive at 5.50 to 5.61 ns at ss and the bank stations at 4.76 to 5.40 ns, and the congested route detours tree wires to a slew of 1.06 ns.
Every miss stands in ``signoff/pending`` with its figure.
A second whole run with ``--record`` wrote the top's figures to ``runs/signoff.csv`` and ended ``SIGNOFF OPEN lpe_top (not signed off): 22 passed; open: gatesim, routing, antenna, drc, lvs, slack, clocks, electrical``, with structure and crossings passing on the new entries.

What the next pass needs, in order: a floorplan or crossbar arrangement that lets the spine route (the overflow drives routing, DRC, LVS, antennas and slew), then a tree balanced against routed estimates with hclk padded, antenna repair and timing repair after global route, and a reset qualifier on the lane's assertion.
