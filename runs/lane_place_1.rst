Lane placement, first run
=========================

The lane (TAPS = 7, commit 2b967f0) was taken through synthesis, floorplan, power grid, global placement, scan stitching and detailed placement with ``make lane-place``, four threads, in about 72 s.

.. code-block:: text

   setup WNS at ss_100C_1v60: 2.565 ns
   setup TNS at ss_100C_1v60: 0.000 ns
   hold WNS at ff_n40C_1v95, ideal clocks: 0.099 ns
   cells: 7032, 84004 um2
   taps: 2047, 2561 um2
   core: 155029 um2
   utilization: 55.8%

The die is 334.88 x 489.6 um, 52.0% utilized at the floorplan with scan flops counted, and 55.8% after taps, port buffers and repair.
Every pin is on the east edge in met3.
One scan chain of 1,849 flops is stitched by location (15.8 mm from flop to flop against 22 mm in name order).
The worst path runs from ``u_background.sample_s10`` into the filter's current-row product (``u_filter.current_s11``), a 10 x 6 multiply in one stage.

Nothing failed.
Slew, capacitance and fanout were clean.
Hold was read with ideal clocks only, and shift-mode timing was not reported.
