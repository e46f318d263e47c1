Top closure, fourth round
=========================

The third round left the antenna class open: its ECO's antenna rounds routed the whole top again from the guides, ended clean, but took 525 nets over the ratio only to 249 and 180, and the run never finished.
This round reads the nets over the ratio on the third round's first detailed route (``build/top/reports/route_antennas.rpt``, 523 nets), finds which limit each one misses, and moves the repair to the stage that can prevent it.
Timing figures are at ss_100C_1v60 with 5% OCV, as before.

Which limit the nets miss
-------------------------

The kit's side-area limit on a metal layer depends on the diffusion that the piece of wire reaches when that layer is etched: 400 with none, and 2,609 plus 400 per um2 of diffusion above 0.0225 um2 with some.
A ``diode_2`` (0.4347 um2) thus lifts a piece without diffusion from 400 to about 2,774, and adds about 174 to a piece that has diffusion already.

.. list-table:: Gate and layer pairs over the ratio on the third round's first detailed route (609 pairs, 523 nets)
   :header-rows: 1

   * - Limit
     - Pairs
     - Ratios
   * - 400 (piece without diffusion)
     - 539 (met1 31, met2 97, met3 400, met4 11)
     - 400 to 2,500 for all but 8, which reach 5,200
   * - 2,956 to 5,399 (piece with diffusion)
     - 70
     - up to 5,400

So 488 of the 523 nets were over only because a piece of wire into a gate reached no diffusion when its layer was etched, and one diode beside the gate would have covered almost all of them.
Of the 372 of those nets whose names could be matched in the database (the report escapes brackets), 276 had a jumper from the global route's antenna repair and 18 carried a diode.
A jumper cuts the gate's side of a long wire off the driver until the upper layer; the global route counts the short piece it leaves, but the detailed route builds that piece its own way, often longer.
The other nets were ones that the detailed route took up and down between layers where the global route did not.

Changes
-------

- Global route: after the antenna repair, every gate input on a net with a jumper, or on a net whose pins span more than 150 um in half-perimeter, gets a ``diode_2`` beside it. Each diode is legalized with every other cell held and gets a guide over the gcells between it and its gate, on li1 to met3. Commit 664a5b1 (400 um) and 4bd3a34 (150 um).
- ECO antenna rounds: ``repair_antennas`` is no longer called, since it skips every net that already carries a diode (``GRT-0243``), and most nets into long wires now do. Each gate over the ratio gets the diodes that the kit's rule asks for at 1.2 times its ratio, plus one. A gate on a wire that has diffusion and would need four or more gets a ``buf_8`` beside it instead (4.7 times the gate area of a register ``D`` pin), with one diode at the buffer's input, where its pin's setup slack is 0.4 ns or more. Up to six rounds (4bd3a34).
- Each ECO antenna round runs in a session of its own (``flow/top/eco_antenna.tcl``, commit e311980): in the ECO of 4bd3a34 the first round's first diode, created in the session that had just run the detailed route, stopped the session with ``DRT-0073`` (no access point for ``eco_diode_2/DIODE``), since the router then looks for pin access on each new cell before it is legalized.
- Each ECO antenna round takes up and routes again only the nets on its new cells, over the kept wires of all other nets (commit ea897b3), where the rounds of e311980 routed the whole top from its guides.
- From the fifth round on, a gate still over the ratio gets the buffer wherever its slack allows (commit 603f442).
- Setup is repaired once more after the antenna rounds, by sizing on the extraction of their database, with only the resized cells' nets routed again (``flow/top/eco_setup.tcl``, commit 0d4fd58).
- Each round also takes up the nets with a non-default rule (the clock trunks), a round whose session fails leaves the database of the round before it, and the ECO's route (``eco_route.odb``) is a make target of its own (commit fbcf231). The second round of ea897b3 had stopped in the router's last step with ``DRT-0206`` (pins not visited on the lane clock trunks ``north_lanes9693_net`` and ``lane_trunk9695_net``) after its first round had taken 112 nets to 8 in 265 s; the router reads kept wires without their rule, as the second round's record found for the ECO's earlier partial routes.

Trials on the third round's global route
----------------------------------------

Each trial read the third round's global-route database, added the diodes and ran the route stage's detailed route (eight threads, up to 24 iterations).

.. list-table::
   :header-rows: 1

   * - Rule
     - Diodes added
     - First detailed route
   * - none (third round)
     - 0
     - 523 antenna nets, 0 markers
   * - gates on nets with a jumper (1,497 nets)
     - 2,685
     - 210 antenna nets, clean after 13 iterations
   * - and gates on nets spanning over 400 um (6,192 nets)
     - 11,821
     - 140 antenna nets, clean after 10 iterations

On the jumper rule's route, 159 of the 210 pairs still had no diffusion: 99 on nets with neither jumper nor diode, spanning 160 to 695 um (three quarters over 440 um), and 12 on clock nets, which that trial had left out.
The other 55 nets found by name had diffusion and were long met3 and met4 runs into ``mux4`` data inputs and register ``D`` pins (ratios up to 5,400 against 3,100 to 4,200 allowed).

Two ECO-style rounds (four threads, every signal wire taken up, the whole top routed again from the guides) then ran on these routes:

.. list-table::
   :header-rows: 1

   * - Start
     - Round
     - Repair
     - Antenna nets after
   * - jumper rule, 210 nets
     - 1
     - 924 diodes by count, no buffers
     - 116 (103 of them new, most without diffusion on nets without a diode)
   * - jumper and 400 um rule, 140 nets
     - 1
     - 77 ``buf_8`` and 213 diodes
     - 59 (53 new; no ``buf_8`` input over the ratio)
   * - the same, second round
     - 2
     - 8 ``buf_8`` and 114 diodes
     - 43

After the second round, the nets without diffusion and without a diode that could be found by name spanned 143 to 390 um, which set the span rule at 150 um.
The pieces without diffusion that carry a diode are mostly on met1 and met2: the detailed route joined the diode to the net elsewhere than to the gate's own piece.

Rounds that route the whole top
-------------------------------

The flow of commit e311980 (both diode rules at global route, rounds that route the whole top from its guides) ran from the routed top:

.. code-block:: text

   route: 101 antenna nets on the first detailed route, repaired by the ECO stage
   route: no DRC markers
   eco: 0 DRC markers in the top, 0 of them on the touched nets
   eco: 112 antenna nets before repair round 1
   eco: 68 gates buffered, 156 diodes placed beside 112 gates of 112 nets
   eco: 0 DRC markers after antenna round 1
   eco: 19 antenna nets after round 1, 1019 s
   eco: 8 gates buffered, 30 diodes placed beside 19 gates of 19 nets
   eco: 0 DRC markers after antenna round 2
   eco: 19 antenna nets after round 2, 901 s

Only one of the 19 nets after the second round had been among the 19 before it.
Ten of the new ones were met1 pieces without diffusion, slightly over 400 (430 to 1,960), most of them on nets that carry a diode which the route had joined to the net elsewhere; several of them (``bank_rd_data[254]``, ``bank_wr_data[233]``, ``cfg_data[55]``, ``net2590``, ``net8611``) were over the ratio in the trials above too.
So each route of the whole top brings a new handful of such pieces, and the count stays near 19; the run was stopped in its third round.

Rounds that route only the changed nets
---------------------------------------

Two trials read the database that the second round had written (19 antenna nets, no markers), four threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Router
     - Antenna nets after
   * - no change, every wire kept, three iterations
     - 26 violations after the first iteration, 1 after the third
     - 19
   * - the third round's repair (4 ``buf_8``, 34 diodes), only the 23 nets on the new cells taken up
     - 346, 168, 172, 26 and 0 violations, 331 s for the round
     - 4

The router keeps the wires it finds and routes the nets that have none, so a round that takes up only the changed nets leaves the rest of the top as it was.
The third round's rounds over the old wires, which had started from 19,000 to 25,000 violations, had run ``repair_antennas`` first; why they started there was not found.

ECO of the committed flow
-------------------------

Global route and route of commit 4bd3a34 (both diode rules, 150 um), which later commits leave as they are:

.. code-block:: text

   groute: 28198 diodes beside the gates of 9879 nets, 80 of them over 20 um from their gate
   groute: ss_100C_1v60 setup WNS -0.353 ns, TNS -1.822 ns, hold WNS 0.402 ns, TNS 0.000 ns
   groute: ff_n40C_1v95 setup WNS 3.786 ns, TNS 0.000 ns, hold WNS 0.070 ns, TNS 0.000 ns
   groute: MISS, total overflow 28 at the end of the stage
   route: 101 antenna nets on the first detailed route, repaired by the ECO stage
   route: no DRC markers

On the ECO's extraction of the routed top: setup at ss +0.057 ns, hold at ff +0.038 ns, shift removal -0.811 ns at ss (the two core reset pins, repaired by the ECO's delay cell).
The ECO session (unchanged since the third round apart from the split) found 1,061 pins over 0.65 ns of slew at ss, 22 drivers sized up and 91 nets split (third round: 374 pins, 16 and 63); the count now includes the new diodes' pins, and the nets are the same long nets.
Its route from the guides ended with no markers and 112 antenna nets.

The antenna rounds of commit 603f442, each routing only the changed nets and the 12 ruled clock nets:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets before
     - Repair
     - Nets routed again
     - Router
     - Nets after
   * - 1
     - 112
     - 68 ``buf_8``, 156 diodes
     - 180
     - 0 markers, 268 s for the round
     - 7
   * - 2
     - 7
     - 2 ``buf_8``, 12 diodes
     - 9
     - 0 markers, 237 s
     - 2
   * - 3
     - 2
     - 4 diodes
     - 2
     - 0 markers, 307 s
     - 1
   * - 4
     - 1
     - 2 diodes
     - 1
     - 0 markers, 267 s
     - 1
   * - 5
     - 1
     - 1 ``buf_8``, 1 diode
     - 2
     - 0 markers, 253 s
     - 0

The net left after rounds 3 and 4 was ``net8611`` into ``_12169_/A1``: a met1 piece without diffusion at ratios of 1,105 to 1,153 against 400, which the diodes beside its gate never reached; the buffer of round 5 ended it.
After these rounds, the ECO's timing of commit 603f442 read setup at ss -0.055 ns on three endpoints (``u_frame.lane_coef[10]`` the worst), and the stage stopped on its own rule that setup may not get worse, before any final database was written.
The rounds of 603f442 ran in a make of fbcf231 whose fifth round read the edited script; the make of 0d4fd58 then ran all five rounds again from the ECO's route with the committed script and gave the same counts and times within 40 s.

Commit 0d4fd58 moved the antenna rounds into a database of their own (``eco_antenna.odb``) and added ``flow/top/eco_setup.tcl``: on the rounds' extraction it sized 3 cells (setup at ss -0.055 to +0.099 ns on that extraction), routed their nets again with no markers and no net over the ratio, and the ECO's timing then read:

.. code-block:: text

   eco_timing: func ss_100C_1v60 setup        WNS    0.057 ->    0.078 ns, TNS     0.000 ->     0.000 ns, misses 0 -> 0
   eco_timing: func ff_n40C_1v95 hold         WNS    0.038 ->    0.049 ns, TNS     0.000 ->     0.000 ns, misses 0 -> 0
   eco_timing: shift ss_100C_1v60 removal      WNS   -0.811 ->    0.166 ns, TNS    -1.621 ->     0.000 ns, misses 2 -> 0
   eco_timing: shift ff_n40C_1v95 removal      WNS   -0.271 ->    0.084 ns, TNS    -0.542 ->     0.000 ns, misses 2 -> 0

Sign-off of that top (``signoff run signoff/lpe_top.toml --record -j 8``, 1,088 s): 28 passed, antenna with no net over the ratio (the run failed only because the pending row for antennas was still listed), setup +0.078 ns at ss, hold +0.049 ns, 232.23 mW (SRAMs estimate), and electrical open: 996 pins over 0.75 ns of slew at ss, worst 1.051 ns at ``u_frame.entry_count_q[2]$_DFFE_PP_/SCE``.
The 996 pins sat on ten nets, each driven by a ``buf_8`` that the ECO session's slew repair had put halfway between a driver and its loads (``eco_slew_net11759`` and nine more), with 35 to 62 scan-enable (``SCE``) pins, as many gate diodes, and spans of 160 to 680 um.
The gate diodes of the span rule doubled these nets' pin counts, and one buffer for all the loads of such a net is too weak.

Commit 198013c therefore splits, in the ECO's last step, every net over 0.65 ns of slew at ss on the rounds' extraction that has more than 16 input pins: its pins are halved by place until each group holds 16 at most, and each group gets a ``buf_8`` at its centre with a diode beside that buffer's input.
On the same database it found 38 such nets, split 15 of them with 112 buffers, and listed the other 23 (3 to 15 input pins, between 0.65 and 0.75 ns, where sign-off had none over); the route of the changed nets ended with no markers and no net over the ratio.

Sign-off
--------

The top of commit 198013c (its ECO's last step split 15 nets with 112 buffers and sized 3 cells; setup at ss +0.068 ns on the ECO's extraction) went through a whole sign-off run with ``--record`` (1,183 s).
Every check passed apart from the pending rows: antenna and electrical had nothing left under their rows, which fails a run until the rows are removed.

.. code-block:: text

   PASS  antenna: nets | 0 nets break an antenna rule
   electrical: slew/func/ss_100C_1v60 | 0 pins over; worst u_bank0.u_ram.u_macro/addr1[7] 0.1106 ns (at most 0.75)
   slack: setup/func/ss_100C_1v60 | 0.068113 ns, u_cdc_config.dst_data[3]$_DFFE_PN0P_/Q to u_frame.lane_coef[10]$_DFFE_PP_/D
   slack: hold/func/ff_n40C_1v95 | 0.048414 ns, u_result.mem_data_q[186]$_DFFE_PP_/Q to u_result.mem_data_q[250]$_DFFE_PP_/SCD
   slack: removal/shift/ss_100C_1v60 | 0.16614 ns; removal/shift/ff_n40C_1v95 | 0.083984 ns
   ir: drop/VDD | 0.0685 %, drop/VSS | 0.065278 %
   clocks: clk at ss 4.674 ns mean, skew 0.599 ns; port skew clk 0.172 ns, hclk 0.042 ns at ss
   routing: 0 of 28856 signal nets open, 0 shorts, 0 violations
   figures: ... cell_area_um2=5.3065e+05 wire_length_um=5.075e+06 power_mw=232.24 setup_slack_ns=0.068113 hold_slack_ns=0.048414
   SIGNOFF FAIL lpe_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Commit b6f2e1b removes both rows (the pending list is empty) and commits the recorded figures.
The whole run again on the same database, without ``--record`` (1,083 s):

.. code-block:: text

   SIGNOFF PASS lpe_top: 31 passed; not applicable: frozen, rebuilt, faults

Cells of the final top (``build/top/final.odb``): 28,244 logic cells (buffers and ties included), 37,096 diodes, 33,119 taps and 12 macros; 16,589 cells synthesized.

Project checks
--------------

``make checks`` ran on the final netlists of commit 198013c (working tree of b6f2e1b with uncommitted document edits, which the tables name as ``b6f2e1b4e9a6-dirty``), with the top's parasitics of the ``--record`` sign-off run above (``CHECKS_TOP_SPEF`` pointed at a copy of that run's ``parasitics`` folder, since the run after it empties the folder), in 758 s:

.. code-block:: text

   scan-sim: PASS, every chain shifted through (lane build/lane/final.v, top build/top/final.v)
   fourstate: PASS, no control output X or Z after reset (rtl)
   roundtrip: PASS, six cycles for every bank and window (RTL rtl, netlists build/top/final.v and build/lane/final.v)
   flat-timing func ss_100C_1v60: setup WNS    0.068 ns  TNS     0.000 ns  failing endpoints 0
   flat-timing func ff_n40C_1v95: hold  WNS    0.048 ns  TNS     0.000 ns  failing endpoints 0
   flat-timing shift ss_100C_1v60: setup WNS    9.374 ns  TNS     0.000 ns  failing endpoints 0
   flat-timing shift ff_n40C_1v95: hold  WNS    0.048 ns  TNS     0.000 ns  failing endpoints 0
   flat-timing: PASS, no negative slack with extracted parasitics
   clock-check func ss_100C_1v60: clk  insertion 4.617 to 5.246 ns, skew 0.629 ns
   clock-check func tt_025C_1v80: clk  insertion 2.602 to 2.905 ns, skew 0.303 ns
   clock-check func ff_n40C_1v95: clk  insertion 1.730 to 1.908 ns, skew 0.178 ns
   clock-check func ss_100C_1v60: hclk insertion 3.487 to 3.558 ns, skew 0.071 ns
   clock-check: PASS, insertion delay and skew within 6.0 and 0.7 ns
   checks: PASS

Across a lane boundary the worst setup path at ss has +2.628 ns (core reset into ``u_lane0``) and the worst hold path +0.500 ns at ss and +0.115 ns at ff (``scan_in[3]`` into ``u_lane3``).
At ss each lane's flops see 4.748 to 4.889 ns (0.092 ns inside each lane), and the SRAM clock pins 4.698 to 4.961 ns; the tables per bank and lane are in the integration tables (``make integration-tables``).
The clock skew at ss grew from 0.550 ns (second round) to 0.629 ns, still under 0.7 ns. The tree stage was not changed this round, but the span rule also puts a diode beside clock pins on clock nets that span over 150 um, and the routes around the tree changed; which of these moved the skew was not traced.

``make top-handoff`` wrote the hand-off set of this database (LEF, Liberty and SPEF per corner, netlist, SDC per mode, GDS) in 127 s.
Read back with KLayout's Python module (a scratch script, not committed), the hand-off GDS's top cell holds the four ``lpe_lane`` instances at (40.48, 1561.28), (40.48, 1044.48), (40.48, 527.68) and (40.48, 10.88) um without rotation, and the eight SRAMs at x 1858.86 um (rotated 180 degrees, four of them mirrored) and x 1929.24 um (not rotated, four mirrored) at y 2022.70, 1088.68, 973.46 and 39.44 um: the same places as in the second round's record (section Hand-off views), since the floorplan did not change.

Clean clone
-----------

A clone of commit 664a5b1 with its ``build`` folder linked to an empty cache folder ran ``make build/top/final.gds``.
As the flow changed during this round, the clone was moved forward between stages, each time after its make had written a stage and before the stage that the change touched, so that every stage was built by the clone's own make from the commit it then held: lane, synthesis and placement at 664a5b1; tree, global route and route at 4bd3a34; the ECO's route at fbcf231; the antenna rounds at 0d4fd58; the ECO's last step, final database and GDS at 198013c.
Its logs of global route, route, ECO session and antenna rounds equal those of ``build/top`` line for line apart from run times, and its ``final.v`` and ``final.def`` are byte-identical to those of ``build/top`` (the GDS files differ in their time stamps).
The clone was then moved to commit b6f2e1b and ran ``make signoff`` (2,289 s; only the sign-off runs, the hand-off set and the checks were left to do, every stage being up to date):

.. code-block:: text

   SIGNOFF PASS lpe_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lpe_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... cell_area_um2=5.3065e+05 wire_length_um=5.075e+06 power_mw=232.24 ... setup_slack_ns=0.068113 hold_slack_ns=0.048414
   roundtrip: PASS, six cycles for every bank and window (RTL rtl, netlists build/top/final.v and build/lane/final.v)
   scan-sim: PASS, every chain shifted through (lane build/lane/final.v, top build/top/final.v)
   checks: PASS

Its figures equal those of the runs in ``build`` above.
The clone's build was not one unbroken ``make signoff`` from an empty folder: its stages were built by several makes of the clone at successive commits of this round, as listed above.

Release runs
------------

``signoff run --release`` at commit b6f2e1b, each with its own ``--out``: the lane gave SIGNOFF PASS (28 passed) in 231 s; the top gave SIGNOFF PASS (31 passed) in 1,145 s.

Not run or not closed in this round
-----------------------------------

- The global route ends with an overflow of 28 (target 0); the detailed route clears it with no markers.
- The gate-diode rule's 150 um span and the ECO's change to a buffer from the fifth round rest on this design's routes (the trials above), not on a general model; on another floorplan they would need measuring again.
- The ECO session's own slew repair still puts one ``buf_8`` halfway to all loads of a net; the load groups of the last step repair what it leaves on high-fanout nets, and 23 smaller nets between 0.65 and 0.75 ns on the ECO's extraction are listed there and left (sign-off found none over 0.75 ns).
- The make of fbcf231 ran its fifth antenna round with the script of 603f442, which had been edited before that round started; the make of 0d4fd58 ran the rounds again from the start with the committed scripts, and the figures above come from it.
- In ``build/top``, the ECO's route of commit ea897b3 was kept for fbcf231 by writing its new stamp and touching the database, since fbcf231 did not change its inputs; the clean clone built that stage with its own make.
- The comment in ``flow/top/global_place.tcl`` on diodes per input net (50 to 100; measured 19 on average, at most 66) and commit b5275c7's diode count (56,780; true 11,356) stay as listed in the third round's record; the comment is left because editing it rebuilds the top from placement.
- ``duplicates --change --base f0e5670`` lists eight pairs that this round's scripts add: the routing-layer settings (now in five scripts), the ECO sessions' opening, and the loop that legalizes new cells with every other cell held (in the global-route, ECO, antenna and last ECO scripts). They are not folded, since a shared file changes the global-route stage's inputs and rebuilds the top from there.
