Release 1.1: power and area recovery at the top
================================================

Release 1.1 keeps the function, outline, pins and limits of release 1.0.1 and recovers power and cell area at the top: a clock tree that balances by branch instead of padding every leaf, antenna repair driven by the antenna check alone, and the lane's constraints aligned with the budget set.
Timing figures are at ss_100C_1v60 with 5% OCV unless a corner is named, and figures on the SRAM's typical-only view are estimates.

Where the power and the area went in release 1.0.1
-------------------------------------------------

These tables were taken from release 1.0.1's sign-off run (its clean build of commit a576835, signed off at 00380a4) before anything was changed: the power report's ``power/instances.tsv`` (workload at tt_025C_1v80), its groups (``power/clocks.log``), the activity annotation, and the routed database ``final.odb``.
Cells are told apart by the names that the flow's steps give them.

Sign-off's ``clock_power_mw`` is the power of every instance whose output carries a clock (2,850 instances, the cells that a walk from the ``clk`` and ``hclk`` ports through buffers reaches), with the switching power of every clock net below the port roots.
The registers' own clock-pin power is in the sequential group.

.. list-table:: Clock power by part, release 1.0.1 (mW at tt, workload)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - Port roots, core tap, lane trunk (clkbuf_16, buf_16)
     - 10
     - 0.141
     - 0.193
     - 0.334
   * - Repair buffers on the trunks (buf_16, buf_12)
     - 10
     - 0.129
     - 0.454
     - 0.584
   * - Builder root and upper levels (clkbuf_16)
     - 36
     - 0.501
     - 1.595
     - 2.096
   * - Branch splits (clkbuf_8)
     - 15
     - 0.108
     - 0.309
     - 0.418
   * - Builder cluster level ``clkbuf_leaf2_*`` (clkbuf_16)
     - 126
     - 1.747
     - 1.633
     - 3.380
   * - Builder leaves ``clkbuf_leaf_*`` (clkbuf_16, about 9 registers each)
     - 482
     - 6.546
     - 4.987
     - 11.533
   * - Leaf pads (clkbuf_2, in stacks of 1 to 6, mostly 4 or 5, before 420 of the 433 clk leaves; 1,615 from the tree stage and 136 from global route)
     - 1,751
     - 3.703
     - 2.198
     - 5.902
   * - Dummy loads ``clkload*``
     - 419
     - 2.091
     - 0
     - 2.091
   * - Lane pad
     - 1
     - 0.002
     - 0.002
     - 0.004
   * - **Clock group (sign-off's clock_power_mw)**
     - **2,850**
     - **14.97**
     - **11.37**
     - **26.34**

Inside these figures: the 12 nets with a non-default rule (six trunk nets with ``clock_trunk``, six builder nets with the builder's rule) carry 789 fF and about 0.24 mW of switching; 698 diodes stand on clock nets (674 from the span rule), 613 fF or 1.4% of the clock nets' capacitance, about 0.15 mW; the registers' clock pins add 2.12 mW of switching on the leaf nets (pin capacitance from Liberty, 0.5 C V\ :sup:`2` f).
The pads' and dummy loads' input pins add about 1.0 and 0.7 mW of switching upstream, so the pads cost about 6.9 mW and the dummy loads about 2.8 mW.
The top has no clock gate: ``lpe_clock_gate`` is used only inside the lane, so none of the 4,549 top registers (4,111 on ``clk``, 438 on ``hclk``) is behind a gate, and every top clock net toggles 2.0 times a cycle in the workload.
The registers' internal power is 15.39 mW, of which 14.32 mW remains with only CLK toggling (the same power session rerun with every other register pin at zero activity).

.. list-table:: The top's own power, release 1.0.1 (power_mw - macro_power_mw = 232.24 - 163.38 = 68.86 mW)
   :header-rows: 1

   * - Group and kind
     - Cells
     - mW
   * - Clock group (above)
     - 2,850
     - 26.34
   * - Registers, CLK-only internal / data-dependent internal / Q switching and leakage
     - 4,549
     - 14.32 / 1.07 / 1.96
   * - Long-wire repair buffers ``wire*`` (13.8 mW on the ``bank_rd_data`` and ``lane_wr_data`` chains)
     - 6,758
     - 19.03
   * - Synthesized logic
     - 10,649
     - 2.66
   * - ``load_slew*``, ``pin_buffer*``, ``max_cap*``, ECO cells, port buffers, hold buffers
     - 3,371
     - 3.47

.. list-table:: Cell area by kind, release 1.0.1 (sign-off's cell_area_um2 counts every cell with a signal pin: diodes in, taps, fill and decap out)
   :header-rows: 1

   * - Kind
     - Cells
     - um2
   * - Long-wire repair buffers ``wire*``
     - 6,758
     - 134,639
   * - Registers
     - 4,549
     - 130,041
   * - Synthesized logic
     - 10,649
     - 97,720
   * - Diodes from the global route's 150 um span rule (``gate_diode_*``)
     - 28,198
     - 70,563
   * - ``load_slew*`` repair buffers
     - 1,684
     - 27,543
   * - Diodes from repair_antennas (``ANTENNA_*``)
     - 8,611
     - 21,548
   * - Clock tree cells (roots, tap, trunk, builder levels, splits, trunk repair buffers)
     - 680
     - 16,820
   * - Leaf pads
     - 1,751
     - 8,763
   * - ``pin_buffer*``
     - 1,088
     - 8,168
   * - Dummy loads
     - 419
     - 5,002
   * - ECO cells other than diodes, port buffers, ``max_cap*``, hold, rebuffer, clone, ties
     - 684
     - 9,400
   * - Diodes from the ECO's antenna rounds
     - 306
     - 766
   * - **Sum (sign-off's cell_area_um2)**
     - **65,377**
     - **530,973**
   * - Taps (not in cell_area)
     - 33,119
     - 41,439

2,915 of the 4,549 registers load less than once in 20 cycles in the workload (the largest group is the result FIFO's 1,024 data registers, ``u_result.mem_data_q``, 3.26 mW of clock-pin power); they spend about 9.1 mW of CLK internal power and 1.4 mW of leaf switching.

Fixes chosen from these tables:

- The leaves (11.5 mW), the leaf pads (6.9 mW) and the dummy loads (2.8 mW) are the tree's own cost, 21 of its 26 mW: smaller leaf cells without dummy loads, and balance by branch instead of by leaf.
- The span-rule diodes are 70,563 um2, 13% of the cell area, and stand on nets that no antenna check found over the ratio: repair driven by the antenna check alone.
- Gating the rarely loading registers is the next lever for power (up to about 10 mW less the gates' own), and the crossbar's long-wire buffers (19 mW, 134,639 um2) the largest lever outside the clock. Neither was needed for this release's targets, and neither was changed.
