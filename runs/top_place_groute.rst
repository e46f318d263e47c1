Top placement and global route
==============================

The top was synthesized with the lanes and SRAMs as black boxes, floorplanned, given its power grid and placed, then routed globally on met1 to met5 (``make top-groute``, four threads).
The last run is from commit d2e9e4f, with the lane's routed abstract.

Floorplan
---------

.. code-block:: text

   floorplan: SRAM 683.1 x 416.54 um, lane 334.88 x 489.6 um
   floorplan: die 2362.56 x 2042.72 um, core 2342.32 x 2020.96 um, aspect 1.157
   floorplan: lane channel 0-1 is 21.76 um
   floorplan: lane channel 1-2 is 19.04 um
   floorplan: 416 e1 registers seeded beside their pins
   floorplan: 256 e4 registers seeded beside their pins

The spine is 450 um, the ``dout1`` channels 100 um, the port 0 channel 80 um and the middle channel 60 um, as the specification derives them.
The die is narrower than the first estimate of 2.6 mm because the lane came out at 335 um instead of 560 um.

Placement
---------

.. code-block:: text

   place: check_placement passed
   place: clk   WNS    0.441 ns  TNS      0.000 ns  failing endpoints 0
   place: hclk  WNS    5.389 ns  TNS      0.000 ns  failing endpoints 0
   Percentage drop  : 0.08 %

Setup is met on both clocks with ideal clocks at ss_100C_1v60, and the static drop estimate is 0.08% of the 2% budget.
The synthesized top holds 23,660 standard cells against the planned 9,000.

Global route
------------

Three revisions of the floorplan and placement scripts were routed.
The first used a placeholder lane abstract and a placement density of 0.6.
Between the first and the second, a density of 0.35 gave 30,417 and soft blockages over the macro channels gave 18,946 (totals only were kept).

.. list-table::
   :header-rows: 1

   * - Run
     - met1
     - met2
     - met3
     - met4
     - met5
     - Total overflow
   * - first
     - 12,769
     - 20,769
     - 6,352
     - 5,224
     - 818
     - 45,932
   * - second
     - 4,990
     - 8,455
     - 1,979
     - 2,620
     - 247
     - 18,291
   * - third (d2e9e4f)
     - 4,692
     - 7,985
     - 1,807
     - 2,880
     - 179
     - 17,543
   * - fourth, spine 800 um, port 0 channel 110 um, middle channel 70 um
     - 1,932
     - 2,899
     - 1,017
     - 829
     - 70
     - 6,747

Gcells over 100% in the third run, by region:

.. code-block:: text

   region                           gcells    met1    met2    met3    met4    met5
   west strip and lane channels       2352      12      27      19      17       3
   spine                             19536     303    1841     415    1271      35
   near column channels               5544      84      65     160       8      20
   middle channel                     2368       0      70       0      49       0
   far column channels                5544      25      24      49      16       1
   east strip                         4736       0       0       0       0       0
   over a macro                      61152    3807    4970    1049    1291     118

.. image:: ../doc/images/top_congestion.png

Diagnosis
---------

The overflow is on the vertical layers (met2 and met4) of the spine and on met1 and met2 over the middle-row blocks, where wiring is forced across blocked layers.
The placement picture shows why: every bank's request select and every lane interface's return select takes inputs from all four rows, so the placer packs them, with the readout and packer logic, into the middle half of the spine, level with lanes 1 and 2, and leaves its northern and southern quarters empty.
The vertical demand of that band (the crossing wires of DR9 plus the cells' own pins) is more than 450 um of met2 and met4 supplies, and the traffic to the far column and the east strip funnels through the port 0 and middle channels.

A width trial on the previous netlist, with the same tool settings, set the spine to 650 um, the port 0 channel to 110 um and the middle channel to 70 um.

.. code-block:: text

   overflow 18,291 -> 10,441
   near column channels, met3 gcells over 100%: 168 -> 2
   spine overflow: down by about a third

The channels are then wide enough, but the spine is not.
Extrapolated, the spine needs 800 to 850 um, which makes the die about 2.77 x 2.06 mm (aspect about 1.35, still inside 1.5).
The other way is to pull each bank's select to its own row, so that only the lane buses and bank returns cross the spine, not the cells' pins as well.
The next run will take both: the wider channels of the trial, each bank's request register and select fenced at its row, and the spine widened as far as the overflow that remains requires.

Fourth run
----------

The fourth run widened the spine to 800 um, the port 0 channel to 110 um and the middle channel to 70 um, with nothing else changed.
The die became 2,722.74 x 2,061.76 um (aspect 1.321), the lane channels 27.2 um, and placement still met timing (clk +0.472 ns, hclk +4.716 ns, drop 0.07%).
The floorplan check passed on it.

.. code-block:: text

   region                           gcells    met1    met2    met3    met4    met5
   spine                             34568     329     826     409     561      48
   near column channels               5742      25      13      58       0       3
   middle channel                     3278      10      47       6      56       0
   over a macro                      61152    1273    1236     256       7      16

Overflow fell from 17,543 to 6,747, and the channels are nearly clear.
The spine still overflows in its middle band, so the selects must be pulled to their rows as well.
The floorplan script now holds these widths.

Not done
--------

The top has no scan chains yet, so the place stage counts no scan flops, and no clock tree, detailed route or sign-off run was made.
