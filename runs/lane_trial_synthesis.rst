Lane trial synthesis and the filter length
==========================================

The requirements set the filter length after trial synthesis, from 3 to 7 taps, and the plan expects about 12,500 cells per lane.
The lane RTL of commit 0820cbe was synthesized alone with Yosys (``synth -flatten``, ``abc`` on the tt Liberty) for each accepted length.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Flip-flops
     - Area at tt (um2)
   * - 3
     - 4,594
     - 1,694
     - 53,573
   * - 5
     - 5,349
     - 1,789
     - 60,153
   * - 7
     - 5,989
     - 1,849
     - 65,599

Every length comes out well below the plan, because one pipeline serves both bank interfaces and the datapath is narrow (10-bit samples, 6-bit coefficients).
No logic was added to reach the planned size.
TAPS = 7 is the nearest to 12,500 and was taken (``lpe_pkg``).
The lane outline therefore shrinks from the plan's 560 x 490 um to about 335 x 490 um at the specified 52% starting utilization.
