Top closure, third round
========================

The second round left the top routed without markers and open on two classes in sign-off: 248 nets over the antenna ratio and 115 pins over the 0.75 ns slew limit at ss.
This round reads both lists back to their causes in the second round's final database and fixes each cause in the stage that makes it.
Timing figures are at ss_100C_1v60 with 5% OCV, as before.

Causes in the second round's database
-------------------------------------

The 115 slew pins fall into six groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Worst (ns)
     - Cause
   * - SRAM ``wmask0`` and ``web0`` tie pins of banks 0 and 2
     - 7
     - 1.387
     - The tie cells stood at their macro's origin, up to 600 um from the pins they tie, and the long nets drew up to 66 diodes on the weak ``conb_1`` output.
   * - antenna diode pins
     - 65
     - 0.82
     - Nets loaded with many diodes, such as the lane 0 ``cfg_seed`` net (55 diodes on one ``buf_8``) and long crossbar nets.
   * - data pins
     - 28
     - 1.021
     - Weak drivers on long nets, among them the ``cfg_seed`` pins of lanes 0 and 2 and readout record registers.
   * - core reset removal delay cell
     - 3
     - 1.063
     - The ECO placed ``eco_removal10255`` away from the two ``RESET_B`` pins it drives.
   * - ``rebuffer9899``
     - 1
     - 1.110
     - Setup repair at global route put the load of the ``res_ready`` input buffer 1.5 mm from it, and no slew repair followed.
   * - clock tree
     - 11
     - 0.782
     - ``clknet_4_0_0`` drove eleven leaf buffers spread over 600 x 1,000 um, the farthest 760 um away.

The tie cells were left behind by the global placement stage.
Its free cells (tie cells, port buffers) move to the mean place of the pins they connect, and a macro's pin counted at the macro's origin instead of its own place, so all 40 SRAM tie cells gathered at the lower left corners of their macros.

The database held 11,356 diodes.
5,455 sat on the 287 nets into lane and SRAM inputs, 192 of them with ten or more diodes.
The lane abstract and the SRAM's run-time LEF give each input a gate area of 0.06 um2, so a long wire into such a pin is over the side-area ratio by more than the diode table can cover (the allowed ratio ends at 11,600), and the repair at global route added diodes on every one of its five iterations.
The other 5,901 diodes sat on 1,361 nets, at most 29 on one.

Of the 248 antenna nets that sign-off found, 217 carried no diode.
They were new: the ECO takes up every wire and routes the top again, and nothing repaired antennas after that route.
The route stage's own three rounds had left 61 nets.
91 of the 248 gates were ``mux4_2`` data inputs in the crossbar and 31 were lane inputs.

The ECO could not see the slews because its extraction used the platform's single nominal rule set, and the database carries no via resistance.
Extracted with the kit's maximum-RC rules and the kit's resistance per cut, the second round's route showed 97 pins over 0.75 ns at ss, against 115 in sign-off, and setup read +0.059 ns where the nominal extraction gave +0.336 ns.

Changes
-------

- Global placement buffers each lane and SRAM input with a ``buf_4`` beside its pin (1,088 pins), so that a long wire ends at a cell gate. Clock pins, tie pins and pins on a port's net are left out. The short net behind each buffer is kept from repair until the antenna repair, so that no timing repair takes the buffer out again.
- The free-cell placement counts a macro's pin at its own place, so each tie cell stands within 11 um of its pin.
- The tree stage gives each clock-buffer load over 500 um from its branch buffer a ``clkbuf_8`` halfway along (seven branches).
- Global route repairs slew once more after setup and hold repair, and repairs antennas with a 30% ratio margin instead of 10%.
- The route stage no longer repairs antennas, since the ECO routes again.
- The ECO extracts each corner with the kit's rules and cut resistance, repairs setup by sizing to 0.15 ns instead of 0.4 ns, places the removal delay cell at the mean place of its pins, sizes up or splits the drivers of pins over 0.65 ns at ss, and repairs antennas after its route in up to six rounds. A net that already carries a diode is skipped by the repair (``GRT-0243``), so it gets one more diode beside each gate over the ratio. Taking the old diodes off first made ``repair_antennas`` crash (``SIGSEGV`` in ``setDiodeLoc``).

The ECO's antenna rounds were tried first on the second round's routed database (four rounds, 10% margin): 61 nets went to 14, 1 and 4, with one net left at a ratio of 400.55 against 400 and no router markers.

Global route and detailed route
-------------------------------

The committed flow ran from global placement through detailed route in ``build/top`` (``make build/top/route.odb``); synthesis, floorplan and grid were unchanged from the second round.

.. code-block:: text

   global_place: buffered 1088 lane and SRAM input pins beside the pin
   place: clk   WNS   -0.919 ns  TNS    -18.357 ns  failing endpoints 96
   cts: split 3 of 10 loads of clknet_4_0_0_core_clock9688 off halfway
   cts: split 7 wide upper branches
   cts: after repair, ss_100C_1v60 clk 4.167 to 4.503 ns (skew 0.337), hclk 3.266 to 3.325 ns (skew 0.059), clock pin slew 0.206 ns
   cts: ss_100C_1v60 setup WNS 0.265 ns, TNS 0.000 ns, hold WNS 0.394 ns, TNS 0.000 ns
   groute: MISS, total overflow 23, see build/top/reports/groute_regions.rpt and build/top/groute_congestion.png
   groute: total overflow 28 after electrical_after_timing
   groute: ss_100C_1v60 setup WNS -0.353 ns, TNS -1.822 ns, hold WNS 0.402 ns, TNS 0.000 ns
   groute: ff_n40C_1v95 setup WNS 3.786 ns, TNS 0.000 ns, hold WNS 0.070 ns, TNS 0.000 ns
   route: 523 antenna nets on the first detailed route, repaired by the ECO stage
   route: no DRC markers

.. list-table::
   :header-rows: 1

   * - Figure
     - Second round
     - Third round
   * - tree skew at ss after the tree stage (ns)
     - 0.439
     - 0.337
   * - global route overflow, end of stage
     - 48
     - 28 (3 on met2, 13 on met4 in the spine)
   * - diodes placed at global route
     - 8,064
     - 8,611 (30% margin), 26 nets left over the ratio on the guides
   * - setup at ss at the end of global route (ns)
     - -0.067
     - -0.353
   * - setup at ss on the routed top, kit's extraction (ns)
     - +0.059
     - +0.043
   * - hold at ff on the routed top, kit's extraction (ns)
     - -0.017
     - +0.049
   * - detailed route markers
     - 0
     - 0

Setup at the end of global route fell from +0.104 ns after its repair to -0.353 ns once the diodes were in, on the path from ``u_cdc_config.dst_data[3]`` to ``u_frame.lane_coef[22]``, which runs through a chain of eight slew buffers.
On the detailed route, extracted with the kit's rules, that path has +0.043 ns, and the ECO repairs it by sizing.
The stage placement, tree and global route logs of a clean clone of commit b5275c7 are the same as these, line for line, apart from run times.

ECO stage
---------

The ECO now reads a SPEF of each corner, extracted with the kit's rules and resistance per cut.
On the routed top it read:

.. code-block:: text

   eco_timing: route func ss_100C_1v60 setup        WNS    0.043 ns, TNS     0.000 ns, 0 of 10359 endpoints miss, worst at u_frame.lane_coef[22]$_DFFE_PP_/D
   eco_timing: route func ff_n40C_1v95 hold         WNS    0.049 ns, TNS     0.000 ns, 0 of 10154 endpoints miss, worst at u_cdc_response.hold_q[5]$_DFFE_PP_/SCD
   eco_timing: route shift ss_100C_1v60 removal      WNS   -0.826 ns, TNS    -1.650 ns, 2 of 721 endpoints miss, worst at u_core_reset.stage2_q$_DFF_PN0_/RESET_B
   eco: 374 pins over 0.65 ns of slew at ss_100C_1v60; 16 drivers sized up, 63 nets split
   eco: 65 cells added, 18 resized, 0 removed
   eco: 0 DRC markers in the top, 0 of them on the touched nets

Before its slew repair, 68 pins were over 0.75 ns at ss on this extraction; after the new route none was, and the slowest was 0.69 ns (an STA session on the ECO's database and SPEF, not a flow step).
Setup at ss went from +0.043 to +0.102 ns, hold at ff from +0.049 to +0.067 ns, and the shift-mode removal misses at the core reset synchronizer were met (+0.155 ns at ss, +0.079 ns at ff).

The first run of this stage stopped in its own timing check with -27.2 ns of setup at four AHB registers.
The slew repair had worked on a stale net variable, so all 63 of its buffers went in one chain on the ``hwdata`` net.
It now takes the net of the driver in hand.

Antenna repair after the ECO's route was tried three ways:

.. list-table::
   :header-rows: 1

   * - Repair
     - Rounds
     - Antenna nets
     - Router
   * - ``repair_antennas`` (30% margin) and a diode beside each gate of nets that carried one, in the ECO's session
     - 3 of 6, then stopped
     - 502, 175, 91
     - clean after each round, each route 10 to 35 minutes, starting from 24,000 to 39,000 violations
   * - one diode beside each gate over the ratio, all other cells locked, in a stage of its own
     - 1
     - 525, 81
     - DRT-1231 on ``u_cdc_command.dst_data[22]`` ``RESET_B``, then 3,166 shorts through all 24 rounds
   * - ``repair_antennas`` and diodes beside gates of nets that carried one, in a stage of its own
     - 1
     - 525
     - DRT-1231 again, then 3,479 shorts through all rounds

The same own-diode repair, tried beforehand on the second round's ECO database in a stage of its own (four threads), took 248 nets to 45 and routed clean in its first round.
Why the router stalls on this round's database read back in a new session was not found.
The ECO of commit a99ed49 ran the first kind, in three rounds.

Antenna rounds routed from the guides
-------------------------------------

The ECO of commit a99ed49 was run again from the routed top (``make build/top/final.gds``) and did what it did before, figure for figure: 0 markers after its own route and 525 antenna nets, then 167 and 74 after its first two rounds.
Its router log shows why the third round never ended: every round routed over the old wires, started from 19,000 to 25,000 violations and ended its 24 iterations with markers left, 1 after the first round, 1 after the second, and 76 from the 13th iteration of the third on.
That run was stopped in its third round.

Three trials in stages of their own (four threads) read the database that the earlier separate-stage trials had read (525 antenna nets, no markers):

.. list-table::
   :header-rows: 1

   * - Trial
     - Diodes
     - Antenna nets
     - Router
   * - a diode beside each gate over the ratio, other cells locked; only the wires of those nets taken up, a guide added at each diode
     - 558
     - not reached
     - DRT-1231 on ``u_cdc_command.dst_data[22]`` ``RESET_B`` (net ``net2629``, not one of the 525); with that net's wires taken up as well, the next route stayed at about 1,270 violations
   * - the same diodes; every signal wire taken up, the guides kept and a guide added at each diode
     - 558
     - 525 to 195
     - clean after 7 iterations, about 15 minutes
   * - from that result, a diode beside each gate at 60% of its ratio or more and two beside each gate over it; every signal wire taken up; two rounds
     - 1,545, then 821
     - 195 to 147 to 117
     - clean after 10 and 9 iterations

A route from the guides with every signal wire taken up ends clean, while a route over the old wires doesn't.
The diodes alone don't converge, though.
Of the 151 gates over the ratio after the third trial's first round, 67 had been under 30% of their limit before it (the new route took their nets elsewhere) and 61 had been over it and had two new diodes.
Most of the latter are long met3 runs into register ``D`` pins, with side-area ratios of 4,200 to 5,300 against 3,800 to 4,500 allowed with their diodes; each ``diode_2`` raises the allowed ratio by about 170 there.
The nets over the ratio are long: of the 389 of the 525 whose names could be matched to the database, 18 have a half-perimeter of 100 to 200 um, 39 of 200 to 300 um, 267 of 300 to 500 um, 60 of 500 to 1,000 um and 5 of more, while 5,244 of the 25,566 other signal nets with two or more pins are at 300 to 500 um as well.
A net split by a buffer, or moved to a higher layer near its gate, would be short enough for one diode; the flow doesn't do either yet.

The ECO (commit 997eea2) now takes up every signal wire before each antenna round's route, as its main route does, runs up to four rounds and stops the repair after a round whose route leaves markers.

That ECO ran in a second clean clone (below), from the same routed top:

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna nets before
     - Own diodes
     - Router
   * - 1
     - 525
     - 30
     - clean after 21 iterations, about 25 minutes
   * - 2
     - 249
     - 42
     - clean after 24 iterations, about 65 minutes (shared the cores with a second copy of the run until its 6th iteration)
   * - 3
     - 180
     - 20
     - 106 violations at its 16th iteration, 75 minutes in (shared the cores with the trials below)

Every round now ends clean, but the count falls by only 30% a round (525, 249, 180), against 68% and 56% for the earlier rounds that routed over the old wires.
The route from the guides routes the whole top again, so each round brings new nets over the ratio, as the trials above showed.

Two changes at global route were tried on copies of the tree stage's database, with the global route and route scripts of commit 997eea2 otherwise:

.. list-table::
   :header-rows: 1

   * - Change
     - Global route
     - First detailed route
   * - ``repair_design -slew_margin 20 -max_wire_length 400`` in the first slew repair (its default length there is 2,971 um)
     - first pass not finished after 50 minutes; stopped
     - not run
   * - a ``buf_8`` (gate area 0.7425 um2, against 0.159 for a ``mux4_2`` data input or a register ``D`` pin) beside each of the 548 gates over the ratio on the committed flow's first detailed route, inserted after the first slew repair, ahead of timing repair; 17 gates skipped (lane pins, kept nets)
     - overflow 22 (28 before), setup at ss -0.503 ns (-0.353), hold at ff +0.076 ns (+0.070), 8,367 diodes (8,611)
     - 351 antenna nets (523 before), no markers

The buffers took 431 of the 523 nets off the list, but 259 other nets came onto it, among them 75 ``buf_8`` inputs; 266 of the 407 gate and layer pairs over the ratio are on met3.
The list came from the earlier route itself, so the trial shows what a buffer at the gate does, not a rule that a flow could apply before routing.

Clean clone
-----------

A clone of commit b5275c7 with its ``build`` folder linked to an empty cache folder ran ``make signoff`` until the ECO stage, when the antenna repair was being moved and the run was stopped:

.. code-block:: text

   lane: route finished in 745 s
   SIGNOFF PASS lpe_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   top: place finished in 2570 s
   top: cts finished in 180 s
   top: groute finished in 443 s
   top: route finished in 607 s

The lane's stages took 976 s in all, and its sign-off passed.
``lock`` was not applicable there, because the clone's parent folder held no copy of the locked files.
The top's synthesized netlist equals the one in ``build/top``, and the placement, tree, global-route and route summaries are the same line for line, apart from run times.
The ECO and everything after it were not run from the clone, and no release run was made.

A second clone, of commit b522edf, again with an empty ``build`` folder, ran ``make build/top/route.odb`` (lane to GDS and views, top to detailed route) in 4,955 s.
The logs of its placement, tree, global route and route stages equal those of ``build/top`` line for line once run times are left out.
The clone was then moved to commit 997eea2, which changes only the ECO script, and ran ``make build/top/final.gds``; that run is the ECO of the table above.

Not run or not closed in this round
-----------------------------------

- The ECO of commit a99ed49 never finished: run twice, its third antenna round's router stayed at 76 to 77 violations from the 13th iteration on, and both runs were stopped there.
- The ECO of commit 997eea2 was in its third antenna round (180 nets before it, 106 router violations at its 16th iteration) when the session had to land, with a fourth round to follow; it was stopped there. No final database, sign-off run or project check of this round exists yet, so the second round's figures stay the latest signed-off ones.
- The slew figures of this round come from an STA session on the ECO's database before its antenna rounds, with the ECO's own extraction, not from sign-off.
- The comment in ``flow/top/global_place.tcl`` says that the global route stage put 50 to 100 diodes on each net into a lane or SRAM input. The count on the second round's database is 19 on average (5,455 on 287 nets) and at most 66. The commit message of b5275c7 gives 56,780 diodes; that figure counted each diode's supply pins too, and the true count is 11,356.
- The global-route overflow is 28, not 0; detailed route cleared it.
- No clean-build ``make signoff`` went past the top's ECO, and no release run was made.
- The antenna repair doesn't converge: diodes can't cover the long met3 runs, and every full route brings new nets over the ratio. A buffer at the gate took a third off the first detailed route's count in the trial above, and a split of long nets gave no figure; a rule that picks such nets before routing, or keeps them off long met3 runs, is the next step.
