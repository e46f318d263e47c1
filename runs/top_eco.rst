Top hold and removal ECO
========================

The first full pass of the top missed hold and removal at sign-off, beside the crossbar setup miss.
Hold failed on scan paths between result FIFO registers (``u_result.mem_data_q[907]`` to ``u_result.mem_data_q[707]/SCD``, -0.127 ns at ss_100C_1v60 and -0.097 ns at ff_n40C_1v95, 14 endpoints at ff).
The chain runs straight from Q to SCD, and the capturing flop's leaf is clocked 0.43 ns after the launching one's (2.078 against 1.647 ns at ff), so the path needs delay.
Removal failed in shift mode only, where test mode bypasses the reset synchronizer and ``rst_n`` reaches ``u_core_reset.stage1_q`` and ``stage2_q`` straight from its input buffer:

.. code-block:: text

   rst_n to u_core_reset.stage2_q$_DFF_PN0_/RESET_B, shift, ss_100C_1v60
        4.7474   reference register clock (input delay counts from here)
        5.8856   data arrival time
        5.3016   u_core_reset.stage2_q clock, a late leaf
        6.0526   data required time (removal 0.70 ns)
       -0.1670   slack (VIOLATED)

The ECO stage (``make top-eco``) reads ``route.odb`` and writes ``eco.odb``, which the final stage now reads.
It extracts the routed top with OpenRCX and the platform's rules, times both modes at ss_100C_1v60 and ff_n40C_1v95 in one session each, and lists the shift removal misses.
The ECO session repairs hold with a 0.05 ns margin and the test inputs free, so that shift paths are repaired too, and puts one ``dlygate4sd3_1`` between the ``rst_n`` buffer and the two synchronizer flops, which adds 1.08 ns at ss and 0.39 ns at ff.
Only the new cells are legalized, their nets are rerouted, and the stage times the result again with a fresh extraction.
It fails when a setup or recovery WNS or TNS gets worse by more than 5 ps at either corner.

Own extraction against sign-off
-------------------------------

The platform's rules hold one nominal corner, while sign-off extracts with the maximum and minimum RC rules.
The table compares the stage's timing of ``route.odb`` with the first pass's sign-off run, which timed the same cells and wires after fill.

.. list-table::
   :header-rows: 1

   * - Check
     - Stage's extraction (ns)
     - Sign-off (ns)
   * - func setup, ss
     - -1.036 (155 endpoints)
     - -1.384 (270 endpoints)
   * - func hold, ss
     - -0.135
     - -0.127
   * - func hold, ff
     - -0.136 (20 endpoints)
     - -0.097 (14 endpoints)
   * - func removal, ff
     - +0.064
     - +0.069
   * - shift removal, ss
     - -0.265
     - -0.167
   * - shift removal, ff
     - -0.060
     - -0.059

The nominal RC understates setup at ss by 0.35 ns, so the stage's setup figures guard only against a change, not the target.
Its hold and removal figures are pessimistic by up to 0.1 ns here, which the margin does not need to cover.

Results
-------

The stage added 49 delay cells (48 for hold, one for removal), resized and moved no other cell, and unrouted 98 nets.
Figures are the stage's own, from ``make top-eco`` on the first pass's routed top:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Removal WNS (ns)
   * - func, ss
     - -1.036 / -53.666 to -1.036 / -53.583
     - -0.135 to +0.255
     - +0.350 to +0.350
   * - func, ff
     - +3.655 to +3.655
     - -0.136 to +0.051
     - +0.064 to +0.064
   * - shift, ss
     - +10.095 to +10.095
     - -0.135 to +0.255
     - -0.265 to +0.122
   * - shift, ff
     - +11.737 to +11.737
     - -0.136 to +0.051
     - -0.060 to +0.153

``make top-final`` and ``signoff run signoff/lpe_top.toml --only slack -j 4 --out build/eco_slack`` then passed 47 of 48 slack items:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.3834 ns (at least 0), u_xbar.g_port[6].bank_q[0]$_DFF_PN0_/Q to u_xbar.g_bank[4].req_wr_data_q[17]$_DFF_P_/D; 270 of 10168 endpoints miss
   hold/func/ff_n40C_1v95 pass 0.050469 ns, u_packer.rows_q[5]$_DFF_PN0_/Q to u_packer.lane_row[5]$_DFFE_PP_/SCD
   removal/shift/ss_100C_1v60 pass 0.20864 ns, hresetn to u_ahb_reset.stage2_q$_DFF_PN0_/RESET_B
   removal/shift/ff_n40C_1v95 pass 0.091128 ns, hresetn to u_ahb_reset.stage2_q$_DFF_PN0_/RESET_B
   removal/func/ff_n40C_1v95 pass 0.068481 ns, u_ahb_reset_clk.stage2_q$_DFF_PN0_/Q to u_cdc_command.dst_data[19]$_DFFE_PN0P_/RESET_B

The setup miss is the crossbar select, unchanged from -1.384 ns.
The whole stage took 498 s in its first run through make: 23 s and 19 s for the extractions, 49 s and 50 s for the four timing sessions before and after, and 356 s for the ECO session, of which detailed routing took about four minutes.

Routing the change
------------------

The detailed router assigns tracks to every net that has guides, so the stage drops the guides of the nets that keep their wires.
Four variants of the ECO session were run on the same change:

.. list-table::
   :header-rows: 1

   * - Variant
     - Markers in the top
     - On the 98 rerouted nets
   * - first round only
     - 20,203
     - 34
   * - three repair rounds after it
     - 20,179
     - 13, at one cell under a met1 wire
   * - also reroute the 189 nets over new cells
     - 20,177
     - 457 on the 287 rerouted nets
   * - keep the guides of the 189 nets over new cells
     - 20,177
     - 0

The 189 nets have a wire on li1 to met2 over a new cell, and keeping their guides lets the repair rounds move them.
The last variant is the stage.
Its markers are the route's own (sign-off's routing check counted 17,163 on the first pass), and none lies on a rerouted net.

Open items
----------

- One rerouted net breaks the antenna ratio: ``net8987``, the ``rst_n`` buffer's net, which now ends at the removal delay cell and was within the ratio in the first pass.
  A diode at its loads and one more routing pass would mend it, since ``repair_antennas`` would also act on the 1,389 nets of the first pass that had no antenna repair.
- The stage's fallback for hold ends that ``repair_timing`` leaves (a delay cell in front of the pin) was not exercised, because the repair left none.
- The setup guard was seen to fail once, on ``tests/cases/eco_tighter_func_ss_100C_1v60.txt`` (a func ss setup WNS of -0.900 ns), with ``eco_timing: func ss_100C_1v60 setup got worse than before the change``.
- Sign-off's routing, antenna, DRC and LVS checks were not run on the ECO's result, and no GDS was streamed from it.
- Paths through the SRAMs rest on their typical-only view, so those figures are estimates.
