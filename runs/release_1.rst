Release 1.0: lane port budgets, folded flow and clean build
===========================================================

The fourth closure round signed off both levels, but three lane boundary paths took more outside the lanes than the lane port budgets give, and the flow scripts still repeated whole steps.
This record covers the fix of the budgets, the folding of the flow, and the clean build from an empty folder that the release figures come from.
Timing figures are at ss_100C_1v60 with 5% OCV unless a corner is named.

Lane reset and hold budget
--------------------------

On the fourth round's top the lane reset pins hung at the far end of the core reset net, which ``repair_design`` had strung into a chain of nine buffers (``load_slew2923`` to ``load_slew2941``) from the reset mux ``_23378_``.
The reset reached ``u_lane0`` 6.518 ns and ``u_lane1`` 5.068 ns after the lanes' mean clock arrival, against an input budget of 4.0 ns, with flat slack of +2.628 and +4.080 ns.
``scan_in[3]`` reached ``u_lane3`` with 0.075 ns of hold outside against 0.1 ns at ff_n40C_1v95.

The ECO's last step now keeps the budgets (``flow/top/eco_budgets.tcl``, commit bfe932b):

- A copy of the reset mux (``eco_reset_mux``, same inputs) stands beside the synchronizer's second stage and drives one chain of ``buf_8`` repeaters to each lane's pin buffer, at most 250 um apart, with a diode beside each new input. The first trial ended the chain 185 um before the pin buffer of ``u_lane1``, and that buffer's input broke the met1 side-area ratio (491 against 400) although a diode stood beside it. The last repeater now stands 20 um before the pin buffer: 16 repeaters, no net over the ratio, no router marker.
- A lane input with less than 0.15 ns of hold outside at ss or ff gets a ``dlygate4sd3_1`` in front of its pin, if its setup slack covers the cell. One input qualified (``u_lane3/scan_in``, 0.076 ns).

.. list-table:: Reset into each lane, flat timing with sign-off's parasitics, ss_100C_1v60
   :header-rows: 1

   * - Lane
     - Outside before (ns)
     - Outside after (ns)
     - Flat slack after (ns)
   * - ``u_lane0``
     - 6.518
     - 3.447
     - +5.700
   * - ``u_lane1``
     - 5.068
     - 2.783
     - +6.366
   * - ``u_lane2``
     - not the worst path
     - 2.834
     - +6.317
   * - ``u_lane3``
     - not the worst path
     - 3.409
     - +5.743

The ECO's own timing after the step (``build/top/logs/eco_timing.log``): setup +0.072 ns (+0.057 on the routed top), hold +0.048 ns at ff, removal in ``shift`` +0.148 ns at ss and +0.078 ns at ff.
A whole sign-off run with ``--record`` on that top (commit e42cb86) gave SIGNOFF PASS, setup +0.071964 ns, hold +0.048406 ns, 232.24 mW (SRAMs estimate), and ``make checks`` passed (698 s).

Budgets pin by pin
------------------

The boundary tables had given the worst-slack path into and out of each lane, which need not be the path that takes longest outside.
``flat-timing`` now lists the worst path through each of the 1,080 lane pins in ``func``, and ``make integration-tables`` checks every one against its budget and fails on a pin outside it.
On the top of e42cb86 with the old lane constraints the check failed on two pins, both hidden behind paths with less slack:

.. code-block:: text

   integration_tables: FAIL, 2 lane pin checks outside their budget
   u_lane0/scan_in  setup at ss_100C_1v60  4.395 outside, at most 4.0, flat slack 6.565
   u_lane3/scan_in  setup at ss_100C_1v60  4.576 outside, at most 4.0, flat slack 6.326

``scan_in`` does not come from the spine.
It comes from the chip's scan ports on the south edge near x = 440 um, whose own budget is 2.5 ns from the core's mean clock arrival (0.24 ns after a lane's), over a leg of 1.64 mm to ``u_lane0``; the ports' input buffer, two ``buf_16`` and the pin buffer take 1.66 ns of it.
At ss a repeated wire of that length alone takes about 1.2 ns, so no placement of buffers brings ``u_lane0/scan_in`` under 4.0 ns.
The delay cell of the hold step adds 1.27 ns to ``u_lane3/scan_in``.
The budget set therefore gives ``scan_in`` a budget of its own, 5.0 ns, which leaves 7.1 ns inside the lane, where the path to the first scan register takes about 0.9 ns (``scripts/checks/integration_tables.py``, commit a576835).
The lane's constraints keep holding ``scan_in`` to the common 4.0 ns, which is tighter, so the hardened lane keeps its side of the budget without a new build.
Written into the lane constraints instead (commit 7dd943e), the 5.0 ns changed the lane's placement (``place.odb`` of a clean build differed from the signed-off lane's), which would have changed both levels and their recorded figures, so that commit was taken back.
With the scan head's budget every lane pin keeps its budget on the top of e42cb86; the smallest margins are 0.054 ns at ``u_lane3/wr1_valid`` (setup, output), 0.053 ns at ``u_lane1/stat_error`` (hold at ff, output) and 0.096 ns at ``u_lane1/rd1_data[30]`` (hold at ff, input).

Folded flow
-----------

``duplicates`` on ``flow/`` listed 29 pairs.
The repeated steps now live in procs and shared files: the scan twin swap of both floorplans, the fill and supply checks of both final stages, the net renaming, the database reading on the built tree, legalization, the SDC copy and extraction of the view scripts, the antenna LEF edit of the SRAM, lane and top views (``flow/common/lef_antenna.tcl``), the mapping steps of both syntheses (``flow/common/synth_steps.tcl``), the top's routing layers (``flow/top/routing.tcl``), the ECO session opening, slack report, locked legalization and routing of changed nets, and the top's make recipes.
Each folded stage was run alone on the fourth round's inputs and compared with that round's outputs: the lane from an empty folder, and top synthesis, floorplan, tree, global route, probe, ECO route, antenna rounds, last ECO step, final stage, extraction and hand-off views.
Every database, DEF, netlist, LEF and Liberty view was the same byte for byte, and SPEF and GDS differed only in their date fields.
The merged scripts' last ECO step wrote an ``eco.odb`` equal byte for byte to that of bfe932b.

The comparison found one hidden fault: the top floorplan sorted the SRAM blockage layers by their handles, so its result depended on memory addresses, and new procs in the session file turned ``met1 met2`` into ``met2 met1``.
The layers are now sorted by routing level (commit 65b270d), which gives the earlier order.

Left as they are, with their reasons:

- ``flow/``: shape-only pairs (the slack print of the tree and global-route stages, each stage's own MISS messages and opening lines, make stamp rules), which repeat a pattern but not a step.
- ``rtl/``: the four lane instances of ``lpe_top`` and register templates of the same shape; the instance names ``u_lane0`` to ``u_lane3`` are fixed by the floorplan and the sign-off configuration, and a generate loop would rename them.
- ``scripts/``: shape-only pairs in the round-trip probes, scan-chain reader and floorplan check.

Clean build
-----------

A fresh clone of commit a576835 with an empty build folder ran ``make signoff``.

It took 12,007 s (3 h 20 min) and exited 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - lane, RTL to GDS and views
     - about 1,250 (route 940)
     - ``final.def``, ``final.v``, LEF and the three Liberty views byte-identical to the signed-off lane
   * - lane sign-off
     - not timed apart
     - SIGNOFF PASS (28 passed), record within 2%
   * - top, synthesis to route
     - 4,763 (placement 2,894, route 1,040)
     - every stage database byte-identical to the fourth round's
   * - top ECO (route, antenna rounds 112, 7, 2, 1, 1, 0 nets, last step with the lane budgets)
     - 3,012
     - ``eco.odb``, ``final.def`` and ``final.v`` byte-identical to those of e42cb86 built in place
   * - top sign-off
     - not timed apart
     - SIGNOFF PASS (31 passed), record 17 of 17 within 2%; every figure of its report equal to the run of e42cb86 but the RTL simulation time
   * - hand-off views and ``make checks``
     - not timed apart
     - scan-sim, fourstate, roundtrip, flat-timing and clock-check PASS

Its sign-off figures: setup +0.071964 ns at ss (TNS 0), +2.728 ns at tt, +3.814 ns at ff; hold +0.264 ns at ss, +0.075 ns at tt, +0.048406 ns at ff; ``shift`` setup +9.374 ns, removal +0.148 ns at ss and +0.078 ns at ff; IR drop 0.0685% on VDD and 0.065% on VSS, 232.24 mW (SRAMs at 10 mW, estimate); 0 DRC, LVS clean, 0 antenna nets, 0 pins over the slew, capacitance and fanout limits; 28,262 logic cells, 37,115 diodes, 33,119 taps, 12 macros.
``make clock-check``: ``clk`` 4.617 to 5.247 ns at ss (skew 0.629 ns), 2.603 to 2.906 ns at tt (0.303), 1.731 to 1.908 ns at ff (0.178); ``hclk`` 3.483 to 3.554 ns at ss (0.071).

In the same build folder, with the clone moved to commit 7ec15b5 (checks and documents only; no stage input changed):

- ``make handoff-check``: PASS, the hand-off GDS's top cell holds ``u_lane0`` to ``u_lane3`` at x 40.48 um and y 1,561.28, 1,044.48, 527.68 and 10.88 um without rotation, and the eight SRAMs at origins x 1,858.86 um (banks 0 to 3, ``S`` and ``FN``) and 1,929.24 um (banks 4 to 7, ``FS`` and ``N``), each at its DEF place.
- ``make integration-tables``: PASS, every lane pin keeps its budget (tables in the integration notes, made at commit a576835).
- ``make pictures``: the README's pictures.
- ``signoff run --release`` of each level, each with its own ``--out``: SIGNOFF PASS for ``lpe_lane`` (28 passed, 256 s) and ``lpe_top`` (31 passed, record 17 of 17, 1,274 s).

Not run or not closed
---------------------

- The global route still ends with an overflow of 28, which the detailed route clears.
- The budget check covers ``func``; in ``shift`` the lane ports are timed by the flat run but not checked pin by pin against a budget.
- Clock skew at ss stays at 0.629 ns against the limit of 0.7 ns; its rise from 0.550 ns in the second round was not traced.
- Two control mutants of sign-off's draw survive the bench (18 of 20 caught, bar 70%): ``u_lane0.beat_valid`` never reset and ``u_ahb.refuse`` stuck at 0 in the read-data logic. Neither has been given a better test yet.
- The hold step's delay cell is chosen without looking at the setup side of the budget; on ``u_lane3/scan_in`` it leaves 0.424 ns of the scan head's 5.0 ns, and would have broken the common 4.0 ns.
