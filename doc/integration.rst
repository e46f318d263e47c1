Karaj-LPE integration notes
===========================

Karaj-LPE is a hard block of 2,722.74 x 2,061.76 um in sky130hd.
It takes pixels and the core clock on its west edge, sends results and talks AHB-Lite on its east edge, and has its scan ports on the south edge.
Inside, four copies of the column lane (``lpe_lane``) sit in a column along the west side, and eight SRAM macros stand in two columns east of the crossbar spine.
These notes give what you need to place the block in the chip and to time it there.
The ports are specified in the Karaj-LPE interface, and the floorplan is derived in the Karaj-LPE specification, section Floorplan.

Release 1.0 passes every sign-off check at both levels, with DRC, LVS, antennas, the electrical limits, slack in both modes and the clock checks clean, and every lane pin keeps its port budget in all four placements (run record Release 1.0, from a clean build of commit a576835).
Release 1.0.1 keeps that layout, writes the hand-off SDC of both levels as plain SDC (section Hand-off views) and checks every lane pin in ``shift`` as well (section Lane abstract and budgets), run record Release 1.0.1.
Release 1.1 rebuilds both levels with less power and cell area at the top and the lane's constraints written to the budget set (run record Release 1.1); what it leaves open is in ``signoff/pending``, and the README gives the verdict of each level's latest run.
Figures below name the run that made them.

Outline and pins
----------------

The outline was fixed at RTL freeze and will not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,722.74 x 2,061.76 um (5.61 mm2), aspect 1.321
   * - core
     - 2,702.50 x 2,040.00 um, 10.12 um in from the west and east edges and 10.88 um from the south and north
   * - routing layers
     - met1 to met5, with power on met4 and met5
   * - lanes
     - 334.88 x 489.6 um each, placed in R0 in the west, routed on met1 to met4
   * - SRAMs
     - eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` in four rows of two

The pins are placed by the top floorplan script, so their exact positions can move between runs within the regions below.
Pins on the west and east edges are on met3 and pins on the south edge are on met2, at a pitch of at least 4 um and at least 50 um from each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Region
   * - ``clk``, ``rst_n``, ``pix_valid``, ``pix_data[19:0]``, ``pix_sof``, ``pix_eol``, ``pix_eof``
     - west
     - one ordered group within 120 um of the channel between lanes 1 and 2, near the middle of the edge
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``, ``res_last``
     - east
     - upper half, from 40 um above the core's middle to 80 um below its top
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - east
     - lower half, from 80 um above the core's bottom to 40 um below its middle
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - below the spine, from 50 um east of the lanes to 50 um west of the near SRAM column

``htrans[0]`` is not read, because NONSEQ and SEQ transfers are served alike.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - core
     - ``clk``
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - 0.4 ns
     - 0.05 ns
   * - AHB fabric
     - ``hclk``
     - 20 ns (50 MHz)
     - 50 ns (20 MHz)
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous to each other.
Every crossing between them is a request and acknowledge handshake with held data behind two-stage synchronizers, bounded to 12.5 ns without a hold check.
Both clocks are propagated through trees built inside the block, and timing uses 5% OCV on cells and nets (10% on the SRAM's own delays).

The insertion delay of ``clk`` must stay at most 6.0 ns from the pin to every flip-flop and SRAM clock pin through both levels, with a skew of at most 0.7 ns (Karaj-LPE specification, section Insertion delay and skew).
This limit lets the receiver and the host interface run from the same chip tree as the block.
In release 1.1 the routed ``clk`` tree arrives at 4.844 to 5.526 ns at ss_100C_1v60 with a skew of 0.682 ns (0.348 ns at tt, 0.225 ns at ff), and ``hclk`` at 3.744 to 3.904 ns with a skew of 0.160 ns, as measured by ``make clock-check`` on the final netlists with sign-off's parasitics (run record Release 1.1); release 1.0 had 0.629 ns at ss.
The block's SDC of both modes holds every clock-tree pin to 0.40 ns (``set_max_transition -clock_path``): the top's trees reach at most 0.362 ns (``clk``) and 0.252 ns (``hclk``) at ss, and the lanes' own trees 0.493 ns, which is open in release 1.1. The lane's own SDC now holds its tree to the same limit (section Lane abstract and budgets).
The figures per bank and lane are given in the tables under Results per bank and lane.

Resets
------

Both resets are active low.
Each one is asserted asynchronously in its own clock domain and released there through a two-stage synchronizer, and it reaches the other domain through a two-stage synchronizer of that domain's clock. The handshakes keep their levels through either reset, and each end waits a few cycles after a reset before it takes or sends a word.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
     - After release
   * - ``rst_n``
     - every core register (pixel input, lanes, crossbar, readout, result FIFO), with the SRAM contents kept
     - 40 ns
     - the core takes pixel pairs from the third ``clk`` edge after the release
   * - ``hresetn``
     - every AHB register
     - 40 ns
     - the AHB slave serves transfers from the third ``hclk`` edge after the release

The minimum of 40 ns is two ``hclk`` periods.
What a reset of one domain alone does is given in the Karaj-LPE interface, section Clocks and resets.
While ``test_mode`` is high the synchronizers are bypassed, and the reset ports drive the flip-flops directly so that a 0 shifted through a synchronizer stage never clears a chain.
You must then hold the resets steady around every shift edge, because in ``shift`` they are timed as data with the 10 ns port budget.

Modes and scan
--------------

Only two modes are constrained, and ``scan_en`` and ``test_mode`` are held by case analysis in each.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``hclk``
   * - ``func``
     - 0
     - 0
     - 12.5 ns
     - 20 ns
   * - ``shift``
     - 1
     - 1
     - 50 ns
     - 50 ns

Full scan uses the functional clock ports, and ``test_mode`` also opens every clock gate.
No chain crosses a clock domain, so you must shift chain 5 on ``hclk`` and every other chain on ``clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 3
     - ``clk``
     - lanes 0 to 3, 1,849 each
   * - 4, 6 and 7
     - ``clk``
     - the top's core flip-flops, split by location into three chains of equal count (1,371 each in the current netlist)
   * - 5
     - ``hclk``
     - the AHB slave and the ``hclk`` ends of the crossings, 438

No top chain is longer than a lane chain, so a pattern load takes 1,849 shift cycles.

Constraints and port budgets
----------------------------

The block's constraints are ``constraints/lpe_top/func.sdc`` and ``constraints/lpe_top/shift.sdc``.
They source the sign-off tool's helper for their reference pins, so the hand-off set carries them as plain SDC instead (section Hand-off views).
Every port budget counts from the mean arrival of its clock at the block's registers, so a chip-level path to or from a port must fit in what the budget leaves outside.
Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs see 10 fF, the result bus 20 fF.

.. list-table:: Budgets in ``func`` (max and min delay outside the block)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``pix_*``
     - ``clk``
     - 5.0, 0.0
     -
   * - ``res_ready``
     - ``clk``
     - 6.2, 0.0
     -
   * - ``res_valid``, ``res_data``, ``res_last``
     - ``clk``
     -
     - 6.2, 0.0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - 9.0, 0.0
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     -
     - 9.0, 0.0
   * - ``scan_in`` and ``scan_out`` of chains 0 to 4, 6 and 7
     - ``clk``
     - 2.5, 0.0
     - 2.5, 0.0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``hclk``
     - 4.0, 0.0
     - 4.0, 0.0
   * - ``rst_n``, ``hresetn``
     - none
     - at most 12.5 ns to the synchronizers, no hold check
     -

In ``shift`` every port gets 10.0 ns (20% of the 50 ns period) as max delay and 0.0 ns as min delay on its own clock.
The core ports, ``rst_n``, ``scan_en``, ``test_mode`` and the ``clk`` chains count from ``clk``, and the AHB ports, ``hresetn`` and chain 5 from ``hclk``.
``scan_en`` and ``test_mode`` are held by case analysis in both modes, so their budgets time no path inside the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.80 V nominal, and its supply pins are the met5 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - met1
     - rails of the top's cells, 0.48 um
   * - met4
     - vertical straps, 1.6 um wide, a VDD and VSS pair every 54.28 um, in the spine, strips and channels
   * - met5
     - horizontal straps, 1.6 um wide at a pitch of 27.2 um, over the whole die and the block's supply pins
   * - SRAM
     - met5 straps dropped onto each macro's ``vccd1`` and ``vssd1`` rings on met4
   * - lanes
     - met5 straps dropped onto the lane's own met4 straps

The static IR drop limit of 3% per rail is split into 2% for the top and 1% for the lanes, because their drops add.
Every SRAM is drawn at 10 mW, so every power and IR figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of the top, workload at tt
     - 232.24 mW (estimate), with 80 mW for the eight SRAMs
     - sign-off run of the release 1.0 clean build
   * - power of one lane, workload at tt
     - 11.95 mW
     - the lane's sign-off run (run record Lane routing and sign-off)
   * - static IR drop in a lane
     - 0.015% on ``VGND`` (limit 1%)
     - the lane's sign-off run
   * - static IR drop of the top
     - 0.069% on ``VDD`` and 0.065% on ``VSS`` (limit 2%, estimate)
     - sign-off run of the release 1.0 clean build
   * - static IR drop of the top after placement
     - 0.07% (estimate)
     - wide-spine placement (run record Top placement and global route)

Sign-off counts each lane copy at the top with its own run's power.
At 232 mW each rail carries about 129 mA.

Hand-off views
--------------

``make top-handoff`` writes the top's views under ``build/top/handoff``, from the final database.
The Liberty views are written one corner per session from the functional SDC without driving cells or case analysis, so the scan arcs stay in them and you apply the mode yourself.
Each view counts the block's own clock insertion delay into its arcs, with the source latency set to zero.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - abstract
     - ``lpe_top.lef``, with ``ANTENNAGATEAREA 0.06`` on every input pin
   * - timing
     - ``lpe_top_ss_100C_1v60.lib``, ``lpe_top_tt_025C_1v80.lib``, ``lpe_top_ff_n40C_1v95.lib``
   * - parasitics
     - ``lpe_top_CORNER.spef`` for the same corners, extracted with the PDK's max, nominal and min rules
   * - netlist and layout
     - ``lpe_top.v``, ``lpe_top.gds`` with the lanes and SRAMs merged in
   * - constraints
     - ``lpe_top_func.sdc``, ``lpe_top_shift.sdc``, plain SDC

Every path through an SRAM in these views rests on the macro's typical view with a 10% derate, so it is an estimate at every corner.

The hand-off SDC of each mode is written by ``flow/common/handoff_sdc.tcl`` from the committed constraints, on the hand-off netlist and SPEF of all three corners.
It sources no file and calls no procedure, so any SDC reader takes it.
Every port delay names its reference pin, the register whose clock arrival is nearest the mean over ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 together, and a comment gives the pin's offset from the mean at each corner.
Clocks, case analysis, drivers, loads, derates, the slew limit and the exceptions with their reasons are those that sign-off reads.

.. list-table:: Reference pins of the hand-off SDC
   :header-rows: 1

   * - Block
     - Clock
     - Reference pin
     - Offset from the mean at ss, tt, ff
   * - ``lpe_top``
     - ``clk``
     - ``u_result.mem_data_q[728]$_DFFE_PP_/CLK``
     - -1.7, -1.4, +2.5 ps
   * - ``lpe_top``
     - ``hclk``
     - ``u_ahb.host_addr_q[8]$_DFF_PN0_/CLK``
     - +0.8, -0.8, -0.5 ps
   * - ``lpe_lane``
     - ``clk``
     - ``coefficients[3]$_DFF_P_/CLK``
     - +0.3, -0.7, -0.5 ps

The SDC describes the block timed on its own, as it was signed off.
When you time the block inside the chip, replace its ``set_driving_cell``, ``set_load`` and port delays with the chip's own drivers, loads and paths.

``make handoff-sdc-check`` reads each hand-off SDC of both levels in a plain OpenSTA session per mode and corner that holds only the hand-off netlist, the kit's cell Liberty of that corner, the SRAM's typical view, the lane's Liberty for the top and the hand-off SPEF.
It fails on any name that matches nothing, an unannotated net, an ideal clock, a ``check_setup`` warning, constraints as read that differ from sign-off's own, and setup or hold slack more than 10 ps from sign-off's.
Note that the hand-off SPEF carries no via resistance, because the flow's extraction takes the cut resistance from the platform's technology LEF, which gives none.
Its slack therefore reads up to about 9 ps more than sign-off's, whose extraction adds the PDK's via resistance.
The results below come from the release 1.0 views (run record Release 1.0.1); top figures rest on the SRAM's typical view and are estimates.

.. list-table:: Plain OpenSTA session on the hand-off views against sign-off, in ns
   :header-rows: 1

   * - Block and mode
     - Check
     - ss_100C_1v60
     - Sign-off at ss
     - ff_n40C_1v95
     - Sign-off at ff
   * - ``lpe_top``, ``func``
     - setup
     - +0.075
     - +0.072
     - +3.821
     - +3.814
   * - ``lpe_top``, ``func``
     - hold
     - +0.268
     - +0.264
     - +0.049
     - +0.048
   * - ``lpe_top``, ``shift``
     - setup
     - +9.377
     - +9.374
     - +11.539
     - +11.535
   * - ``lpe_top``, ``shift``
     - hold and removal
     - +0.140
     - +0.148
     - +0.049
     - +0.048
   * - ``lpe_lane``, ``func``
     - setup
     - +2.265
     - +2.265
     - +5.508
     - +5.508
   * - ``lpe_lane``, ``func``
     - hold
     - +0.305
     - +0.305
     - +0.107
     - +0.106
   * - ``lpe_lane``, ``shift``
     - setup
     - +39.765
     - +39.765
     - +43.008
     - +43.008
   * - ``lpe_lane``, ``shift``
     - hold
     - +0.305
     - +0.305
     - +0.107
     - +0.106

Lane abstract and budgets
-------------------------

The lane is hardened once and placed four times, so one abstract and one set of port budgets serve all four placements.
``make lane-abstract`` writes its views from the routed lane.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - abstract
     - ``build/lane/lpe_lane.lef``, occupied layers bloated, ``ANTENNAGATEAREA 0.06`` on every input pin, every signal pin on the east edge
   * - timing
     - ``build/lane/lpe_lane_CORNER.lib`` for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each with the lane's clock insertion counted into its arcs
   * - parasitics
     - ``build/lane/lpe_lane_CORNER.spef``, and sign-off's own extraction in ``build/signoff/lpe_lane/parasitics/CORNER.spef``
   * - netlist and layout
     - ``build/lane/final.v``, ``build/lane/final.gds``
   * - constraints
     - ``build/lane/lpe_lane_func.sdc``, ``build/lane/lpe_lane_shift.sdc``, plain SDC written as for the top (section Hand-off views)

The views under ``build/lane/placed`` come from the placed lane with an ideal clock and serve CI and early top runs only.
From its ``clk`` pin the lane's own tree reaches its 1,849 flip-flops in 2.092 to 2.160 ns at ss_100C_1v60 (skew 0.068 ns), 1.159 to 1.198 ns at tt_025C_1v80 and 0.782 to 0.809 ns at ff_n40C_1v95, as the lane's Liberty views give it on their clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``), and the top's tree stage balances the lanes on the mean of the two (run record Release 1.2, section Lane clock tree).
The lane's SDC holds its own tree to the same 0.40 ns clock-path limit as the top's, and the routed tree reaches at most 0.253 ns at ss.

The budgets come from the longest legs between the lanes and the spine (Karaj-LPE specification, section Lane port budgets).
They count from the mean clock arrival at the lane's registers, with a ``buf_4`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Max delay outside
     - Min delay outside
     - Left inside the lane
   * - inputs
     - 4.0 ns
     - 0.1 ns
     - 8.1 ns from pin to the first register
   * - ``scan_in`` in ``func``
     - 5.0 ns
     - 0.1 ns
     - 7.1 ns from pin to the first register
   * - outputs
     - 6.0 ns
     - 0.0 ns
     - 6.1 ns from the clock to the pin

``scan_in`` comes from the chip's scan ports on the south edge, not from the spine, so it has a budget of its own.
The scan ports' own budget (2.5 ns from the core's mean clock arrival, which is 0.24 ns after a lane's) and the 1.6 mm leg to ``u_lane0`` give it 5.0 ns.
From release 1.1 the lane's constraints give ``scan_in`` this 5.0 ns in ``func`` (release 1.0 gave it the common 4.0 ns), so the lane is closed against the budget set itself.
The budgets serve the lane's own closure, and flat timing across both levels with extracted parasitics is the final check.
Two steps of the top's ECO keep them in every placement.
Each lane's reset pin is fed by a copy of the core reset mux that stands beside the reset synchronizer, through a chain of ``buf_8`` repeaters at most 250 um apart, so the lane reset no longer hangs at the end of the core reset net's buffer chain.
A lane input that reaches its pin with less than 0.15 ns of hold outside the lane at ss or ff gets a ``dlygate4sd3_1`` in front of the pin, where the cell keeps at least 0.1 ns of the input's setup budget at ss; a cell that would leave less is taken out again.
In release 1.1 the ECO delayed 129 inputs, mostly bank read data returning to the lanes, and ``u_lane3/scan_in`` (run record Release 1.1).
The margins that these pins keep in the routed design are given in the budget tables of section Results per bank and lane.

Budgets in shift
~~~~~~~~~~~~~~~~

The lane's shift constraints keep the functional budgets in nanoseconds at the 50 ns shift period, because the legs between the lanes and the spine are the same wires at any rate.
Three pins have a leg that starts or ends at a chip port instead:

* ``scan_in``, from the ``scan_in`` port of the lane's chain
* ``scan_out``, to the ``scan_out`` port of the lane's chain
* ``rst_n``, because the reset wrappers pass the raw ``rst_n`` port while ``test_mode`` is high

The top's shift constraints give each of these chip ports 10.0 ns outside the chip, 20% of the shift period (section Constraints and port budgets).
These three pins therefore get the port's budget plus the lane's own shift budget for the leg.
The minimum budgets are those of the lane.

.. list-table::
   :header-rows: 1

   * - Lane ports in ``shift``
     - Max delay outside
     - Min delay outside
     - Left inside the lane
   * - inputs
     - 4.0 ns
     - 0.1 ns
     - 45.6 ns from pin to the first register
   * - ``rst_n``, ``scan_in``
     - 14.0 ns
     - 0.1 ns
     - 35.6 ns from pin to the first register
   * - outputs
     - 6.0 ns
     - 0.0 ns
     - 43.6 ns from the clock to the pin
   * - ``scan_out``
     - 16.0 ns
     - 0.0 ns
     - 33.6 ns from the clock to the pin

The table generator reads both parts from the constraints of the two levels and fails if either is missing or given twice.
From release 1.1 the lane's shift constraints give these three pins these budgets (release 1.0 gave them the lane's common budget alone), and the table generator checks that they equal the chip port's budget plus the lane's.
``scan_en`` and ``test_mode`` are held at 1 by case analysis in ``shift`` (at 0 in ``func``), so no path crosses them.
``pix_col[2:0]`` has no load inside the lane, because the crossbar resolves the bank from these bits.
The tables under Results per bank and lane list these five pins with their reason and leave them out of the margins.

The margins that each lane keeps against these budgets are given in section Results per bank and lane, in the tables Smallest setup budget margin over the pins of each lane and Smallest hold budget margin over the pins of each lane for mode ``shift``.
They name the pin with the smallest margin outside for each lane and side.
Hold in ``shift`` gives the same figures as in ``func``, because the hold paths do not depend on the period.
A pin outside its budget in either mode is listed in the table Lane pins outside their budget in the same section.

Results per bank and lane
-------------------------

The tables below are written by ``make integration-tables`` from the outputs of ``make checks`` on the routed netlists with sign-off's parasitics.
Run the checks on the final design first, because the generator takes no placed data, ideal clocks or synthesized netlists.
It fails and leaves the tables as they were if an output is missing or can't be read, or if the checks read different netlists.
Each table names the commit, the report and the verdict of the check that made it.

The round trip is counted by the netlist testbench from a lane's request register to its input register, and it must be six cycles for every bank at window offsets 0 to 7, mirrored and not.
Insertion delay is the latest rising arrival of ``clk`` at a pin in ``func``, and the range over a lane is taken over its registers.
The SRAM clock pins load the tree by the macro's typical view, so their figures are estimates.

For each lane and mode the first boundary tables give the worst flat path into the lane and out of it, setup at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95.
The budget tables then take the worst flat path through each lane pin on its own and give, for each lane and side, the pin with the smallest margin outside, because the path with the least slack need not be the one that takes longest outside the lane.
The budgets of each mode are read from the lane's constraints of that mode, and the generator fails if one is missing or given twice.
Pins that no timed path crosses are not counted, and a table lists them with the reason that the flat session gives (held at a constant, or no load inside the lane).
A pin without a path for any other reason stops the generator.
The generator lists every pin outside its budget and then fails, so a budget that does not hold in some placement stops ``make integration-tables``.
The outside delay counts from the mean clock arrival at that lane's registers, and the net that crosses the boundary counts outside.
For an output the outside delay also takes the capturing register's setup or hold time and its clock skew to the lane.
The margin outside is the budget less the outside delay (for hold, the outside delay less the budget), and the margin inside is the flat slack less the margin outside.
A negative margin on one side with a positive flat slack shows that this placement leans on the other side's margin.

.. include:: integration_tables.rst
