Lane synthesis mapping
======================

With the default ABC script and no delay target, Yosys maps the adders to ripple chains, and one 17-bit sum of the filter took about 10.7 ns at ss_100C_1v60.
Six mapping variants of the TAPS = 7 lane were taken through placement with the same floorplan and constraints.

.. list-table::
   :header-rows: 1

   * - Variant
     - Logic cells
     - Cell area (um2)
     - Placed WNS (ns)
   * - delay script, Kogge-Stone adders
     - 9,415
     - 86,503
     - +2.477
   * - default ABC with ``-D 12500``, Kogge-Stone adders
     - 6,235
     - 80,545
     - +2.565
   * - delay script, Kogge-Stone, full adders
     - 7,402
     - 84,799
     - +2.685
   * - delay script, no Kogge-Stone
     - 8,701
     - 84,184
     - +2.831
   * - default ABC, no Kogge-Stone
     - 6,076
     - 79,146
     - -1.295
   * - default ABC, Kogge-Stone, full adders
     - 5,595
     - 80,252
     - +1.763

The carry-lookahead adder map is what matters: without it the default script misses by 1.3 ns.
The second row has the smallest area of the variants with more than 2 ns of slack, so ``flow/lane/synth.tcl`` uses it.
