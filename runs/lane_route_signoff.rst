Lane routing and sign-off
=========================

The lane was taken from its placed database through the clock tree, global route, antenna repair, detailed route, fill and GDS (``make all``, four threads, about 17 minutes from RTL), then judged with ``signoff run signoff/lpe_lane.toml``.
Three sign-off runs were made.

First run
---------

The first run failed two checks.

.. code-block:: text

   structure  FAIL  drivers: scan_out
   electrical FAIL  _7729_/Y slew 1.543 ns (limit 1.437), cap 43.03 fF (limit 39.38), 7 pins over at ss

The RTL ties ``scan_out`` low through a buffer.
After the chain took over the port, the buffer still drove a net of the same name, and the written netlist merged it with the port.
``flow/lane/scan.tcl`` now removes ties and buffers that are left without a load, over several passes.

The slew miss came from the order of repairs.
``repair_design`` ran at global route before the antenna diodes were added, and the diodes loaded the net afterwards.
``flow/lane/groute.tcl`` now repairs antennas first and then runs ``repair_design`` with 40% margins.

Final run
---------

The rebuilt lane gave SIGNOFF PASS with 27 checks passed and 6 not applicable (frozen, macros, rebuilt, levels, goals, faults), and its figures were recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - setup slack, func, ss_100C_1v60
     - +2.323 ns
     - +2.265 ns
   * - hold slack, ff_n40C_1v95
     - +0.110 ns
     - +0.106 ns
   * - structure
     - FAIL
     - PASS
   * - electrical
     - FAIL (7 pins)
     - PASS, worst slew 1.472 ns of 1.5
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - static IR drop, VGND
     - 
     - 0.015% (limit 1%)
   * - power on the workload, tt
     - 
     - 11.95 mW
   * - gatesim
     - 
     - 24 of 24 runs

Clock insertion from the lane's ``clk`` pin to its 1,849 flops, routed and extracted, with no driver on the clock pin as the Liberty views are written:

.. list-table::
   :header-rows: 1

   * - Corner
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.077
     - 2.117
     - 2.164
     - 0.087
   * - tt_025C_1v80
     - 1.146
     - 1.169
     - 1.194
     - 0.048
   * - ff_n40C_1v95
     - 0.765
     - 0.782
     - 0.804
     - 0.039

That leaves about 3.8 ns of the 6.0 ns insertion cap and about 0.61 ns of the 0.7 ns skew for the top's tree.
Density rules were not checked, and the lane's hand-off views have not yet been used by a routed top.
