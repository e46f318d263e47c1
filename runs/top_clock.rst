Top clock trees
===============

These runs rebuilt the top's clock trees on the first full pass's placed database (``build/top/place.odb``, 800 um spine, overflowing global route) with ``make top-cts`` and ``make top-groute`` on four threads.
Figures at the tree stage use placement estimates and those at global route use ``estimate_parasitics -global_routing``, both with 5% OCV.
No detailed route was run, so no figure here is a routed or extracted one.

Tree structure
--------------

``clk`` enters on the west edge and drives a clkbuf_16 root at the pin.
The root feeds two branches:

* the lane trunk, an H of clkbuf_16 on the lane column's east edge (a trunk buffer, a north and a south buffer, and one buffer beside each lane's clock pin), and
* the core tap, a buf_16 at the middle of the 4,113 top registers on ``clk`` (956, 1127 um), from which the tree builder grows one register tree with two levels of sink clustering.

Each SRAM's ``clk0`` and ``clk1`` hang on the register leaf nearest to them, which drives the bank station beside the pin (at most 141 um away).
``hclk`` gets a buf_16 root at its east pin and a tree of its own from the builder.
Early leaves of both clocks are then padded with clkbuf_2 until every leaf is within 0.3 ns of the latest register, and the lane trunk or the core tap gets clkbuf_2 pads until the lanes' registers (clock pin plus the lane's own 2.08 to 2.16 ns at ss) sit within 0.1 ns of the middle of the top's spread.

The taps and the ``hclk`` root are buf_16, because the builder skips a net that a clock buffer already drives (``CTS-0105 Net "row0_clock9119" already has clock buffer row0_tap9119. Skipping...``).

The root nets, the lane trunk and both port nets (six nets) carry a ``clock_trunk`` rule at double width and spacing, and the builder puts its own rule on the upper half of each tree's levels (six more).
Clock nets are routed on met3 to met5, and global route keeps the rules.

Row taps
--------

Four taps, one for each lane's level of the spine and its macro row, each with a tree of its own, were tried first.
Each row's registers spread over about 2,300 x 500 um, and the builder's trees into the macro channels ended in leaves driven through long branches.
As built, before any padding:

.. list-table::
   :header-rows: 1

   * - Register tree
     - clk at ss (ns)
     - Clock pin slew at ss, tt (ns)
     - Leaves over 0.12 ns at tt
   * - four row taps
     - 3.601 to 4.427
     - 0.340, 0.219
     - 24
   * - one core tap
     - 3.369 to 4.498
     - 0.183, 0.117
     - 0

Sign-off allows 0.15 ns of clock-pin slew at the typical corner.
A shorter ``repair_clock_nets`` wire limit (600 and 400 um), a buffer distance of 250 um, smaller sink clusters and splitting each slow leaf in two did not bring the row trees under 0.12 ns, so the core tap stays.

Tree stage
----------

.. code-block:: text

   cts: as built, ss_100C_1v60 clk 3.369 to 4.498 ns (skew 1.129), hclk 2.748 to 3.587 ns (skew 0.839), clock pin slew 0.183 ns
   cts: after repair, ss_100C_1v60 clk 4.133 to 4.511 ns (skew 0.378), hclk 3.245 to 3.530 ns (skew 0.285), clock pin slew 0.183 ns
   cts: ss_100C_1v60 setup WNS 0.122 ns, TNS 0.000 ns, hold WNS 0.345 ns, TNS 0.000 ns
   cts: ff_n40C_1v95 setup WNS 3.930 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns
   cts: 1517 leaf pads, 1 lane pads, 0 tree pads

The ``hclk`` spread, which the first pass left at 0.840 ns, is now padded like ``clk``.

Global route
------------

Global route keeps the rules, which costs time while overflow remains: the router takes the rule off one congested net at a time and routes the top again (``GRT-0273 Disabled NDR (to reduce congestion)``).
On this database it dropped five of the twelve rules (the core tree's root, the clk root net and the three lane trunk nets), and the first route took 408 s against about 240 s without rules.
The count of ruled nets bounds those extra rounds, and none came back in the incremental routes.

The stage then balances the trees on ``estimate_parasitics -global_routing``, three rounds of leaf pads and the lane pads, each round's buffers going in on placement estimates inside an incremental route.
Inserting them on global-route parasitics rerouted the nets at every buffer (minutes each around the overflow), and a buffer inserted outside an incremental route crashed the router (``addDirtyNet``) once legalization moved it.
Antenna repair is skipped with a MISS line while overflow remains.
Electrical repair, setup repair and hold repair (0.05 ns margin) follow on global-route parasitics, each followed by an incremental route whose overflow is printed.

.. code-block:: text

   groute: on global routes, ss_100C_1v60 clk 4.307 to 5.319 ns (skew 1.012), hclk 3.402 to 3.834 ns (skew 0.432), clock pin slew 0.213 ns
   groute: total overflow 15557 after balance
   groute: total overflow 15640 after balance
   groute: total overflow 15691 after balance
   groute: total overflow 15691 after balance
   groute: total overflow 15690 after balance
   groute: balanced on global routes, ss_100C_1v60 clk 4.853 to 5.336 ns (skew 0.483), hclk 3.541 to 3.834 ns (skew 0.293), clock pin slew 0.213 ns
   groute: MISS, antenna repair skipped, because 15690 gcells of overflow remain
   groute: total overflow 13153 after electrical
   groute: total overflow 13326 after setup
   groute: total overflow 13326 after hold
   groute: ss_100C_1v60 setup WNS -0.677 ns, TNS -1.550 ns, hold WNS 0.274 ns, TNS 0.000 ns
   groute: ff_n40C_1v95 setup WNS 3.881 ns, TNS 0.000 ns, hold WNS 0.046 ns, TNS 0.000 ns

The first full pass ended its global route at -1.053 ns and -77.794 ns of setup and -0.048 ns of hold on the same estimates, without any repair there.
Electrical repair found 1,400 slew and 38 capacitance violations and inserted 1,050 buffers.
The first route's overflow (15,307) varies by a few hundred from run to run on this placement, and is 12,045 in the first pass without the rules.

Flat clock check
----------------

Each database was written out as a netlist with its parasitics estimated as in its stage (nets renamed as in the final stage), and the project's clock check (``scripts/checks/clock_check.tcl``, func mode, late arrivals through the lane's final netlist and parasitics) was run on it in ``sta``.
The first pass's databases were measured the same way.
The netlist and SPEF writer is a scratch script and is not committed.

.. list-table::
   :header-rows: 1

   * - Database and wires
     - clk at ss (ns)
     - clk skew at ss, tt, ff (ns)
     - hclk at ss (ns)
     - hclk skew at ss, tt, ff (ns)
   * - first pass, tree stage, placement
     - 4.441 to 4.903
     - 0.462, 0.235, 0.145
     - 2.701 to 3.583
     - 0.882, 0.505, 0.323
   * - this tree, tree stage, placement
     - 4.340 to 4.737
     - 0.397, 0.235, 0.145
     - 3.408 to 3.707
     - 0.299, 0.190, 0.119
   * - first pass, global route
     - 4.502 to 5.333
     - 0.831, 0.454, 0.287
     - 2.841 to 3.850
     - 1.009, 0.580, 0.371
   * - this tree, global route, balanced and repaired
     - 5.029 to 5.543
     - 0.513, 0.304, 0.195
     - 3.667 to 3.999
     - 0.332, 0.209, 0.134

The first pass's routed and extracted figures were 4.756 to 6.094 ns (skew 1.338) on ``clk`` and a skew of 1.256 ns on ``hclk``, so the global-route estimates above understate a detailed route of this congested placement by about 0.5 ns.
At ss on global routes each lane and each bank read:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers or pins at ss (ns)
   * - u_lane0, u_lane1
     - 5.374 to 5.474
   * - u_lane2, u_lane3
     - 5.205 to 5.307
   * - u_bank0 clk0, clk1, station
     - 5.032, 5.137, 5.029 to 5.400
   * - u_bank1 clk0, clk1, station
     - 5.304, 5.170, 5.034 to 5.403
   * - u_bank2 clk0, clk1, station
     - 5.286, 5.400, 5.049 to 5.428
   * - u_bank3 clk0, clk1, station
     - 5.435, 5.145, 5.101 to 5.435
   * - u_bank4 clk0, clk1, station
     - 5.045, 5.151, 5.042 to 5.167
   * - u_bank5 clk0, clk1, station
     - 5.182, 5.036, 5.036 to 5.305
   * - u_bank6 clk0, clk1, station
     - 5.286, 5.259, 5.134 to 5.300
   * - u_bank7 clk0, clk1, station
     - 5.315, 5.100, 5.099 to 5.436

The lanes of the north half arrive 0.17 ns after those of the south half, because the north lane trunk net lost its rule and detours.
The per-corner figures of each group are in ``build/top/reports/cts_insertion.rpt`` and ``groute_insertion.rpt`` (midway latencies, as the port budgets count them) and in the clock check's own reports.

Stage times
-----------

``make top-cts`` took 194 to 233 s (tree 15 s, padding and repair the rest).
``make top-groute`` took 1,137 s: 408 s for the first route, 188 s for balancing and 527 s for the three repairs with their incremental routes.

Open items
----------

* Everything here is on placement or global-route estimates of a congested placement. No detailed route, extraction or sign-off run was made with this tree, so the limits (6.0 ns and 0.7 ns, routed and flat) are not shown to hold.
* Inside the core tree, the nets into 13 second-level clustering buffers (``clkbuf_leaf2_*``) reach 0.75 to 0.89 ns of slew at ss on global routes, against the SDC's 0.75 ns, and the clock check reports a tree slew of 0.882 ns. Clock pins themselves stay at 0.213 ns at ss and 0.132 ns at tt.
* Electrical repair left data nets over 0.75 ns too, up to 1.15 ns into some of its own repeaters (``wire5460/A``).
* The third round of leaf padding at global route still padded 342 leaves, so three rounds leave some spread that more rounds would remove.
* Five of the twelve ruled clock nets lost their rule in the first route, as the overflow remains. On a route without overflow the router keeps them all.
* Antenna repair did not run, because overflow remains. Setup at ss stays 0.677 ns short on global routes.
* Each stage pads the ``clk`` tree with about 1,500 clkbuf_2 and global route adds about 1,200 more on this placement.
