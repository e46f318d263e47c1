Antenna guard of the lanes' outputs, and the lanes' clock balance
=================================================================

The layout of commit c654e68 passes sign-off's antenna check, which is ``check_antennas`` on the routed top and sees of a lane only its abstract.
In the GDS, where each lane is whole, three gates of the top broke the kit's met3 side-area ratio.
The same layout, like that of commit a3dd806, put the flat clk insertion at ss over the specification's 6.0 ns.
Both are mended in one new layout of the top; the lane is the one that both layouts share.
Timing figures are at ss_100C_1v60 with 5% OCV unless a corner is named, and figures on the SRAM's typical-only view are estimates.

Finding
-------

``make antenna-gds`` (project checks, section GDS antenna ratios) was run on the GDS of c654e68's layout, rebuilt from that commit in an empty build folder.
It found three lane 1 output nets over the met3 ratio, each with 0.99 um2 of gate and no diffusion::

  antenna-gds: violation met3: ratio 438.2 against 400.0, gate area 0.9900 um2, diffusion 0.0000 um2, (341.59, 1217.39) to (593.79, 1219.75), net lane_wr_data[59], pins wire6250/A u_lane1/wr0_data[27]
  antenna-gds: violation met3: ratio 437.2 against 400.0, gate area 0.9900 um2, diffusion 0.0000 um2, (347.11, 1233.02) to (617.25, 1233.35), net lane_wr_data[50], pins wire6290/A u_lane1/wr0_data[18]
  antenna-gds: violation met3: ratio 425.2 against 400.0, gate area 0.9900 um2, diffusion 0.0000 um2, (349.87, 1238.46) to (593.79, 1240.13), net lane_wr_data[46], pins wire6306/A u_lane1/wr0_data[14]

``wire6250/A`` on ``lane_wr_data[59]`` is the net found outside the project at a ratio of 443; the check's figure for it is 438.2.
Lane 1 ends at x = 375.36 um, so each met3 piece runs about 34 um inside the lane from its pin and about 230 um through the top to its ``buf`` input.
The lane's driver joins that met3 only through met4, so while met3 is etched the top's gate carries both parts with no diffusion, and ``check_antennas`` counts only the top's part.
The SRAM's GDS alone passes the check (2 min 21 s), and no SRAM pin's net broke a ratio.
Every input pin of the SRAM and of the lane abstract already had ``ANTENNAGATEAREA 0.06`` in the run-time LEFs, and every input pin of the kit's cells has a gate area of its own, so no LEF lacked one.

Change
------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 7a8929b
     - ``make antenna-gds`` and ``make antenna-gds-cases``, in ``make checks``
   * - f68ff64, 761fe80
     - The scripted ECO stage ``eco_guard`` (``flow/top/eco_guard.tcl``), after the ECO's last rounds and before fill: a ``diode_2`` beside each top-level gate that a lane output drives, a route of those nets, then rounds that mend what that route leaves over the ratio, each in a session of its own, and the stage's extraction and timing against the ECO's database
   * - 73b2328
     - ``eco_guard`` leaves a gate that has a diode of the ECO's rounds within 10 um on its net to that diode
   * - be85295
     - The lane clock balance (``balance_lanes`` in ``flow/top/clock.tcl``) balances each half of the lane trunk on its own and takes a lane pad out before it pads the core tap

The top has 428 lane output nets, each with one top-level gate (the buffers and flops that take the lanes' outputs).
A diode beside the gate joins the net from li1 on, which lifts the limit of every piece that holds the gate from 400 to about 2,774.
The stage runs after the ECO's last rounds so that no later buffer splits a guarded net.
Its first run, at f68ff64 and 761fe80, placed 428 diodes; its second route round left no net over the ratio, but sign-off's electrical check failed on 7 pins of ``lane_rd_addr[10]``, a 508 um wire from lane 1 to a ``buf_12`` whose net had had a diode of the ECO's rounds beside the gate already: the second diode and the new route took its slew at ss to 0.776 ns against 0.75.
Since 73b2328 such a gate keeps the diode it has.

Guard layout (commit 73b2328)
-----------------------------

One build folder begun empty on this machine: the lane and the top through the ECO with the flow of commit c654e68, whose stage inputs up to the ECO are those of 73b2328, then ``eco_guard``, fill and GDS with the flow of 73b2328, and the sign-off of both levels.
The guard stage's figures::

  eco_guard: 356 top-level gates to guard on 428 lane output nets, 72 with a diode beside them already, 0 macro pins left to their LEF
  eco_guard: placed 356 diodes, 0 of them more than 10 um from their gate
  eco_guard: round 1, 0 DRC markers and 1 nets over the antenna ratio after the route, 331 s
  eco_guard: round 2, 0 DRC markers and 0 nets over the antenna ratio after the route, 299 s
  eco_timing: func ss_100C_1v60 setup        WNS    0.541 ->    0.542 ns, TNS     0.000 ->     0.000 ns, misses 0 -> 0
  eco_timing: func ff_n40C_1v95 hold         WNS    0.071 ->    0.074 ns, TNS     0.000 ->     0.000 ns, misses 0 -> 0

``make antenna-gds`` on its GDS: PASS, no gate over its ratio on any layer.
``SIGNOFF PASS lpe_lane: 28 passed`` (setup +1.963 ns, hold +0.100 ns, 11.938 mW, cell area 91,793 um2) and ``SIGNOFF PASS lpe_top: 31 passed`` (setup +0.542 ns at ss, hold +0.074 ns at ff, own power 59.127 mW against 60.0, clock power 17.05 mW, cell area 437,177 um2, record within its limits).
``make flat-timing``: no negative slack (func setup +0.457 ns at ss, hold +0.074 ns at ff).
``make clock-check`` failed at ss in both modes on insertion alone::

  clock-check func ss_100C_1v60: clk  insertion 5.581 to 6.032 ns, skew 0.451 ns
  clock-check func ss_100C_1v60: FAIL, clk insertion 6.032 ns is over 6.0 ns

Top registers and SRAM pins arrived at 5.581 to 5.932 ns, lanes 0 and 1 at 5.955 to 6.032 ns and lanes 2 and 3 at 5.755 to 5.830 ns; no tree pin was over 0.40 ns (0.347 ns at worst), and tt and ff passed (skew 0.233 and 0.174 ns).

Clock insertion
---------------

The clock path to the latest top register (``u_packer.column_q[3]``, 5.658 ns late at ss in the flat timing) ran through ``clk_root``, a repeater, ``tree_pad10242``, ``core_tap``, the builder's root buffer and eight more stages, three of them branch pads.
``tree_pad10242`` is ``balance_lanes``'s pad in front of the core tap, 0.318 ns on every top sink.
The global route stage's balance put it there: it balanced the mean of the four lanes, and one lane pad took that mean from 0.142 ns early to 0.144 ns late against the middle of the top's spread (groute log of the guard layout, ``clock: lane registers ... before the middle of the top's spread``), so the core tap got a pad and the lanes one more after it.
After the route, lanes 0 and 1 under ``north_lanes`` arrived 0.2 ns after lanes 2 and 3 under ``south_lanes``, whose mean the ECO's balance had put at the middle; the north half's lanes were the flat clock's latest sinks.
Commit be85295 balances each half on its own, pads the lane trunk where both halves are early, takes a pad out where a half is late, and pads the core tap only for a late half with no pad to lose.

Two other changes were tried on the guard layout's placement with the tree stage alone, and not kept:

- Cloning a ``clkbuf_16`` driver whose net is over the slew target, in place of the shared repair's split below it. The clones loaded the parent nets, the anchors' nets (core tap, roots) then went over the target and were split, and the latest sink after the repair rose from 4.793 to 5.396 ns (placement estimate, latency midway between early and late). Cloning only drivers of leaf nets found no such net over the target.
- ``configure_cts_characterization -max_slew`` at 0.25 and 0.35 ns ahead of the builder: the built tree was the same (2.550 to 4.297 ns as built).

A trial of the tree stage with an earlier form of be85295 (each half padded on its own, no lane trunk pad) on the same placement ended with both halves within 0.04 ns of the middle of the top's spread and no tree pad.

New layout (commit be85295)
---------------------------

The same build folder, after the guard layout: the top's stages from the clock tree on ran again with the flow of be85295 (``make top-gds``), on the guard layout's placement, whose stage inputs are unchanged.
Then ``make top-signoff``, ``make antenna-gds``, ``make top-handoff``, ``make clock-check``, ``make flat-timing``, ``make handoff-check``, ``make handoff-sdc-check``, ``make integration-tables`` and the other targets of ``make checks``, each on its own; ``make checks`` itself was not run as one target.
The lane and its sign-off are those of the guard layout.

The clock at ss, latency midway between early and late, from the stages' logs, against the guard layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Guard layout (73b2328)
     - be85295
   * - Tree stage, after the tree
     - 4.533 to 4.731 ns, 3 lane pads
     - 4.533 to 4.731 ns, 3 lane trunk pads
   * - On global routes, before the balance
     - 4.708 to 5.248 ns
     - 4.708 to 5.248 ns
   * - Global route stage's balance
     - 5.291 to 5.589 ns; lanes 0.326, 0.142, -0.144, 0.119, -0.041 ns early: a pad in front of the core tap
     - 5.028 to 5.326 ns; north and south lanes 0.260 and 0.391 ns early, then one lane trunk pad and one ``south_lanes`` pad: 0.076 and -0.034 ns
   * - ECO's balance on the route's extraction, latest sink
     - 5.640 ns
     - 5.399 ns; north and south lanes -0.018 and -0.035 ns after two lane trunk pads
   * - Flat clock check, routed (late arrivals)
     - 5.581 to 6.032 ns, skew 0.451 ns; lanes 0 and 1 at 6.032 ns
     - 5.354 to 5.698 ns, skew 0.344 ns; lanes 5.609 to 5.692 ns

Other figures of the new layout::

  groute: MISS, total overflow 6 at the end of the stage        (0 at the first route)
  groute: ss_100C_1v60 setup WNS -0.019 ns, TNS -0.019 ns, hold WNS 0.424 ns, TNS 0.000 ns
  eco_timing: func ss_100C_1v60 setup        WNS    0.247 ->    0.557 ns
  eco_timing: func ff_n40C_1v95 hold         WNS    0.011 ->    0.081 ns
  eco_guard: 340 top-level gates to guard on 428 lane output nets, 88 with a diode beside them already, 0 macro pins left to their LEF
  eco_guard: round 4, 0 DRC markers and 0 nets over the antenna ratio after the route, 333 s
  antenna-gds: PASS, no gate over its ratio on any layer of build/top/final.gds
  SIGNOFF PASS lpe_top: 31 passed; not applicable: frozen, rebuilt, faults
  clock-check: PASS, insertion delay and skew within 6.0 and 0.7 ns
  flat-timing: PASS, no negative slack with extracted parasitics
  handoff-gds: PASS, every one of the 12 macros stands at its DEF place
  handoff-sdc-check: PASS, plain sessions of the hand-off views within 10 ps of sign-off
  integration_tables: PASS, every lane pin keeps its budget

Sign-off of the top: setup +0.557 ns at ss, hold +0.082 ns at ff, own power 59.166 mW against 60.0 (estimate, typical SRAM view), clock power 17.05 mW, cell area 437,450 um2, ``record`` 18 of 18 against ``runs/signoff.csv``.
The clock check passed in both modes at all three corners; the top's clk tree slew was 0.342 ns at worst (``branch_pad9833/A``), the lanes' 0.253 ns and hclk's 0.240 ns.
``scan-sim``, ``roundtrip``, ``rdc-check`` and ``reset-bench`` (8 tests) passed on this layout's netlists or with its RTL, as each reads, and ``fourstate`` (RTL) and ``antenna-gds-cases`` passed too.
The global route stage's overflow of 6 stays open (pending list, row flow:groute_overflow); the detailed route left no marker.
