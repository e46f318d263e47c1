Karaj-LPE design review
=======================

The plan was reviewed against the requirements before design work began, and every fault below was shown with a concrete failing case (DR1 to DR11, then DR12 to DR14 from a second review after the fixes).
DR15 is an architecture change after RTL freeze, taken from the top's first full sign-off run.
DR17 to DR27 come from a review of release 1.1's top clock tree design, made with only the requirements, the plan and the tree design in hand, before the tree's full run; each names the run or check of release 1.1 that covers it (run record Release 1.1).
DR28 to DR32 come from release 1.1's sign-off runs and checks, DR33 to DR37 from release 1.2's pilot builds, and each names the check that covers its fix (run record Release 1.2).
The last column names the bench runs by their ``test`` plusarg, or the flow run or check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Peak lists were emptied only by a completed readout.
       With W = 512 and ``res_ready`` low for 200 cycles, the next ``pix_sof`` stops the readout at column 429, so columns 430 to 511 carry the old frame's peaks into the new one, and the cut profile has no end marker.
       After power-up ST1 can hold large keys that no real peak displaces.
     - serious
     - Row 0 of every frame writes an empty ST1 and resets the tracker fields of ST0.
       Every profile ends with a trailer beat (``res_last``) holding the frame count and the flags, overrun included.
       A seeding dark frame stores the background outright.
     - ``overrun``, ``window``, ``dark_early``
   * - DR2
     - The window could be written one field at a time.
       If S = 256 arrives before W = 256, a frame starts with W = 512, and columns 512 to 767 wrap onto 0 to 255 and overwrite their background.
       A row of 68 pixels with W = 64 puts two requests on one bank two cycles apart.
     - serious
     - S, W and the mirror bit sit in one register, are committed together and are checked at shadow load.
       An illegal set refuses the frame with ``window_error``.
       The packer counts every row against W and stops bank requests on a mismatch with ``row_error``.
     - ``window_error``, ``window``
   * - DR3
     - A core reset alone left the AHB slave waiting for an acknowledge, so the bus hung.
       After release the core ran with its default configuration while the AHB registers read back the host's values.
       An ``hresetn`` edge during the core's capture loaded a mix of old and new bits.
     - serious
     - Each reset is asserted asynchronously in its own domain only and reaches the other domain through a two-stage synchronizer of that domain's clock, whose output clears the received configuration, the pending events and the host command state at a clock edge, so no register samples a flip-flop that the other domain's reset clears between two of its clock edges.
       The handshakes pass a toggled request and acknowledge whose levels, synchronizers and held words have no reset, so neither reset can start a capture or load a part of a word.
       After either reset each end waits a few cycles before it takes or sends a word, so a word sent before the reset is answered without a capture, and ``HOST_CMD`` is served from the third ``hclk`` edge after either reset.
       Host commands answer ERROR while the AHB side sees the core in reset.
       The AHB side's reset, as seen in the core, drops a host command that has not started and the response of one that has, so no response from before it completes a later command.
       The whole configuration is sent again after either reset, and the core ignores ``pix_sof`` until it has arrived.
     - ``reset_core``, ``reset_ahb``, ``reset_both``, ``make rdc-check``, reset edge bench
   * - DR4
     - A host bank read started just after ``pix_sof`` waited for the frame gap, holding ``hreadyout`` low for up to 1.6 ms with 512 rows of 512.
     - serious
     - Host bank access is indirect and posted through ``HOST_ADDR``, ``HOST_WDATA`` and ``HOST_CMD``.
       It is accepted only while the core is halted and refused otherwise, and every register access completes with zero wait states.
     - ``host``, ``ahb``
   * - DR5
     - In shift mode the reset synchronizers sat on the chain.
       A 0 reaching the second stage cleared every core flip-flop and all four lanes in the middle of a shift.
     - serious
     - In test mode the reset wrapper passes the raw reset port, to its own domain and to the lanes' ``rst_n``.
     - scan shift simulation
   * - DR6
     - A sort entry of a 6-bit key and a 2-bit slot quantized peaks in steps of 16.
       Peaks of 690 and 695 tied and could be misordered, 670 could not displace 660, and a peak of 14 over a threshold of 10 got key 0, which means empty, and was lost.
     - serious
     - ST1 holds four 8-bit keys in slot order, every accepted peak has a key of at least 1, an equal key keeps the stored entry, and the readout sorts the four records by key, then by slot.
     - ``sort``
   * - DR7
     - W = 100 puts the last beat of a row and the first of the next on one bank.
       W = 32 reads a column before its write-back has landed.
     - minor
     - W must be a multiple of 8 from 64 to 512, and other values are refused as in DR2.
     - ``window_error``
   * - DR8
     - With (key, slot) entries, an empty or corrupt ST1 could name one slot twice, so a new record overwrote a live one.
     - minor
     - Removed by DR6, because each key now belongs to the slot at its position.
     - ``sort``
   * - DR9
     - A spine of 250 um gives about 612 usable vertical tracks on met2 and met4, fewer than the 672 crossbar wires alone, against about 840 wires in all.
       With S mod 4 = 2 every lane bus crosses the middle of the spine.
     - serious
     - The spine is 450 um wide.
       A pixel rotation in the packer would shrink the crossbar to a near and far swap, but the requirements place a 4x8 crossbar between the lanes and the banks, so it is not taken.
     - first top global route
   * - DR10
     - A 60 um ``dout1`` channel next to the spine has fewer usable tracks than the 152 wires it must carry, before the read-data registers take their pin access.
       About 270 wires between the spine and the east strip have no channel, and a 50 um middle channel leaves too little room at its mouths.
     - serious
     - ``dout1`` channels are about 100 um, the port 0 channel about 80 um and the middle channel at least 60 um.
       The power plan leaves met5 tracks over the macros for the buses between the spine and the east strip.
     - first top global route, floorplan check in CI
   * - DR11
     - The SRAM Liberty limits the transition at address and mask pins to 0.04 ns.
       At ss even a buf_16 on a bare pin gives 46 ps, so repair stops (RSZ-0090) and the electrical check fails on 176 pins.
       The port 1 control pins are on the ``addr1`` edge, not at ``dout1``.
     - serious
     - Each of these pins has a buffer beside it and is held to an SDC transition limit, the flow reads a run-time copy of the view without the 0.04 ns limit, and sign-off lists the pins as macro pins.
       Every station sits at the pins it drives.
     - placement repair log (no RSZ-0090), sign-off electrical check
   * - DR12
     - Empty list entries were sent as whatever their record word held, so the host could not tell an old peak from a real one.
     - serious
     - An entry with key 0 is sent as zero.
       The sum field of a real record is at least 1, so a record is never zero.
     - ``sort``, ``workload``
   * - DR13
     - Clearing ``CTRL.enable`` had no defined moment of effect, so a host command could be refused forever or meet the readout.
     - serious
     - The core halts as soon as ``CTRL.enable`` is clear and no frame, write-back or readout is active, and ``STATUS.halted`` shows it.
       Host commands are accepted only while halted and complete before frames resume.
     - ``host``, ``stalls``
   * - DR14
     - The profile of an aborted or refused frame was undefined and could carry the previous frame's peaks.
     - serious
     - Such a frame makes no readout bank read and sends only the trailer, with its frame count and flag.
     - ``window_error``, ``dark_early``
   * - DR15
     - The top's first full pass missed setup by 1.384 ns at ss (slack report of its sign-off run), on 270 endpoints.
       Bit 0 of every bank's source register and every interface's bank register is the parity of the window offset, so synthesis merged them into one flop (``u_xbar.g_port[6].bank_q[0]``), which reached the selects of many banks through 20 buffers.
       Keeping those registers apart on the flat selects cost their shared first stages and took the netlist to 28,122 cells, over the 27,000-cell size bar.
     - serious
     - The crossbar is built by macro row.
       Each row selects one lane and swaps its two interfaces onto the near and far bank, and each lane selects one row and swaps its two banks onto its interfaces.
       Every row and lane has its own select flops, marked keep, so each select net serves one row or one lane.
       The top's synthesis with the delay script gives 25,142 cells against 23,660 before.
       The request and return registers, their cycles and the six-cycle round trip are unchanged.
     - ``window``, round-trip check, top sign-off slack
   * - DR16
     - The top's first full pass overflowed global route by 12,045 along both long edges of the spine (run record of the first full pass).
       Every row's request select reads all four lanes' request buses (416 bits) and every lane's return select all four rows' read data (256 bits), so these buses run the height of the spine where the selects sit.
       The selects were packed into strips 60 and 40 um wide, which hold about 120 and 80 vertical tracks, and the readout, the result FIFO and the AHB slave filled the middle of the spine, where the buses cross it.
     - serious
     - Every top unit has an area of its own in the floorplan, found from its registers and their fan-in cones.
       The row selects take 220 um beside the near column and the lane selects 150 um beside the lanes, enough for their buses at about two vertical tracks a micron.
       The packer and frame control sit beside the pixel pins, and the readout, result FIFO and host side in a band beside the row selects, over the spine's whole height.
       Moving the readout, the result FIFO and the host side to an east strip beside their pins was tried and overflowed by 114,363, because the macro field blocks met1 to met3 between them and the spine.
     - top closure run record, global route overflow
   * - DR17
     - The routed skew could exceed the 0.55 ns target: release 1.0 grew from 0.333 ns at the tree stage to 0.629 ns routed, and the same growth takes 0.322 ns to about 0.61 ns.
       The second balance works on global-route estimates, and the ECO left clock nets alone.
     - serious
     - Clocks route on met2 to met5 (the tree of release 1.1 on met3 to met5 overflowed the first global route by 78, mostly on met4 in the spine, which detours clock wires); the tree is balanced again by branch on global routes; the ECO sizes clock buffers on the extraction.
       A clock pass after detailed route that balances the tree was not built; the ECO's last steps add pads only before leaves whose registers miss setup.
       Release 1.1's clean build: 0.219 ns on global routes, 0.682 ns flat after routing at ss (0.348 ns at tt, 0.225 ns at ff), so the case happened and the 0.55 ns target is open.
     - ``make clock-check`` on the final netlists with sign-off's parasitics, every corner and mode
   * - DR18
     - Clock-path slew over 0.40 ns after routing, with no step after the tree that repairs it; pads added by the balance were not measured again; the slew is judged at ss only.
     - serious
     - The tree stage measures after legalizing, repairs to 0.28 ns, balances, and measures and sizes again; global route repairs to 0.35 ns; the ECO sizes every clock buffer whose net is over 0.37 ns on the extraction.
       The limit sits in the SDC of both modes, so it is judged at every corner and mode.
       Release 1.1's clean build: the top's trees at most 0.362 ns (clk) and 0.252 ns (hclk) at ss; the lanes' own trees, which this design did not touch, 0.493 ns, open.
     - ``make clock-check`` (0.40 ns on every tree pin through both levels), sign-off's electrical check
   * - DR19
     - The half-cycle read path (``clk1`` falling edge to the e4 registers, 5.85 ns after uncertainty) loses skew and OCV where ``clk1`` and its read-data registers part high in the tree; the balance looks at rising edges only, and the SDC's 50% duty cycle hides the receiver's.
     - serious
     - Not changed: each SRAM clock pin hangs on the nearest register leaf, as in release 1.0.
       The path is timed in sign-off at every corner with the SDC's waveform; the duty cycle at the chip's clock pin is outside the block's constraints.
     - sign-off setup at ss (macro paths are estimates)
   * - DR20
     - Lane registers, top registers and SRAM pins balanced at ss alone can drift apart at tt and ff; the lane trunk and the core tap part right at the clock root, so about 4.2 ns of each side is not common, about 0.42 ns of OCV at ss.
     - serious
     - Not changed; the hold of the lane crossings is checked flat at ss and ff in both modes, and each lane pin against its budget.
     - ``make flat-timing``, ``make integration-tables``, ``make clock-check`` at tt and ff
   * - DR21
     - SRAM clock pins hang on any nearby leaf, so an SRAM pin can be later than the station register that drives its inputs; the SRAM's hold values come from the typical view at every corner.
     - moderate
     - Not changed; the input pin buffers stay.
     - sign-off hold at ss, tt and ff (estimates)
   * - DR22
     - Scan shift repeats every functional hold risk, and chain hops into and out of the lanes part at the clock root.
     - moderate
     - Hold is repaired with the test inputs free at the tree stage and in the ECO, and judged in ``shift`` by sign-off and flat.
     - sign-off ``shift`` hold, ``make flat-timing`` in ``shift``, ``make scan-sim``
   * - DR23
     - The ``clk``/``hclk`` crossings could lose their budget if the bound counted clock latency, and would be untimed under clock groups.
     - moderate
     - Already so: every crossing has ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` and no clock groups, in both modes, each with its reason.
     - sign-off ``exceptions`` and ``constrained``
   * - DR24
     - Slew repair and balancing undo each other: a split adds a stage that no later balance sees, and upsizing slows the siblings.
     - moderate
     - Splits come before the balance; after it only sizing is allowed; at global route the repair also comes before the balance.
     - the tree stage's and global route's logs (run record Release 1.1)
   * - DR25
     - The result bus keeps only about 1 ns inside the block if the output delays count the block's clock latency and not the host's.
     - moderate
     - Not changed: the port budgets count from the mean clock arrival at the block's registers, as the specification's budget set does.
     - sign-off setup at ss
   * - DR26
     - With a 0.15 ns window the ``hclk`` balance could not settle with 0.2 ns pads.
     - minor
     - The pad count is rounded, so a branch whose gap is under half a pad gets none, and the rounds stop.
     - the tree stage's log
   * - DR27
     - The lane's clock-gate enable loses up to most of the lane's 2.12 ns tree.
     - minor
     - Inside the lane, signed off there; not changed.
     - the lane's sign-off (gating check)
   * - DR28
     - The lane's first tree net below the clock gate, one ``clkbuf_16`` driving 16 buffers over 206 x 362 um, reached 0.493 ns of slew at ss after routing, over the top's 0.40 ns clock-path limit, and the lane's own SDC set no such limit, so its sign-off passed.
     - moderate
     - The lane's SDC holds its tree to 0.40 ns in both modes. The tree stage splits a net over 0.28 ns at its median load, so every load gains the same stage, and then sizes one buffer of the free-running branch so that its 103 registers stay level with the 1,746 behind the gate.
     - the lane's sign-off, ``make clock-check``
   * - DR29
     - A lane output leg could run over its budget with over 4 ns of top slack, because the lane views give the true clock-to-output delay and no repair looked at the leg (``u_lane3/wr1_valid``, 6.002 ns against 6.0 ns).
     - moderate
     - The top's tree, global route and ECO stages set each lane output arc to the latest arrival that the budget allows, with a margin, so their repairs see the leg. Sign-off, the flat check and the hand-off keep the true arcs.
     - ``make integration-tables``
   * - DR30
     - The result output stage sat in the spine, 2 mm from its pins, so ``res_ready`` crossed the die to reach 128 register enables, and setup was met only with useful-skew clock pads.
     - moderate
     - The output stage has a unit area in the east strip beside its pins, with the fan-out of ``res_ready``. The last level of the FIFO's read select stays in the spine, so 64 bits cross the macro field as the result data did before.
     - sign-off setup at ss, the ECO's log
   * - DR31
     - The tree stages balance the branches on wire estimates of about 0.185 fF/um, and extraction gives the long upper nets 0.10 fF/um plus their neighbours' coupling, so the branches drift apart after routing (0.22 ns on global routes, 0.58 ns routed).
     - moderate
     - The ECO balances the branches and the lanes again on the route stage's extraction before its whole-top route.
     - ``make clock-check``
   * - DR32
     - The 28 um end strips above and below the macro rows carried the port 0 buses of two banks at about 2.5 wires a micron, against 1.8 in the port 0 channel, and every overflow of the first global route lay in the north strip.
     - minor
     - Ten tracks of the port 0 channel go to each end strip. Scan hops are measured around SRAMs and lanes, since the moved rows put a straight hop across bank 4 and global route stopped on it (GRT-0183).
     - the global route stage's log
   * - DR33
     - One clk tree from a tap in the spine reached the far column's bank stations and the east strip through the middle channel, and bank 6's and 7's read stations arrived 0.69 ns after every other sink at the tree stage (5.218 against 4.533 ns at ss), so the balance padded every branch up to them and the flat insertion reached 6.144 ns (second pilot) and 6.664 ns (fourth pilot) against 6.0 ns.
     - major
     - The registers east of the middle channel hang on an east tap at their middle, from which the builder grows a tree of its own; the east tap is then fed from the core tap's output, so the balance pads it as one branch.
     - ``make clock-check``
   * - DR34
     - The shared slew repair puts a split half's buffer at its loads' centre. In the top that centre can lie inside an SRAM, and legalizing took the buffer to the SRAM's far edge, so the clock ran past its loads and back (440 um south of bank 7 and back north), 0.5 ns late on global routes.
     - moderate
     - In the top, a buffer for two or more loads whose centre lies inside a macro stands at its load pin nearest to the net's driver. A buffer for one load keeps its place halfway to the driver.
     - the tree stage's log (``clock buffers placed at a load pin``), ``make clock-check``
   * - DR35
     - The timer counts a lane's clock pin as a register's, so a lane's own clock buffer counted as a register leaf. With the east tap, registers of the west strip moved onto it, outside both trees, 2 ns early, and the balance padded the clk root in every round (latest sink 4.5 to 20.5 ns in eight rounds).
     - major
     - A net with a lane on it is no register leaf, lane clock pins never move, and the balance stops with an error on a sink that is not below its root.
     - the tree stage's log
   * - DR36
     - The lane budget step tried only ``dlygate4sd3_1`` (1.29 ns at ss) in front of a lane input short of its 0.1 ns hold minimum, and dropped it where it would have left less than 0.1 ns of the setup side: ``u_lane3/scan_in`` kept no cell and ended 0.076 ns outside at ff.
     - moderate
     - The step tries ``dlygate4sd3_1``, ``dlygate4sd2_1``, ``dlygate4sd1_1`` and ``clkdlybuf4s15_1`` in turn and keeps the first that leaves 0.1 ns of the setup side.
     - ``make integration-tables``
   * - DR37
     - The top's first global route ran five rip-up rounds, set when thousands of gcells were over; with a handful over it stopped with 8 gcells one track over.
     - minor
     - The first route runs the router's default of 50 rounds: 0 gcells over on the third and fourth pilots' tree-stage databases. The incremental routes of the balance and the repairs still end the stage with 14 to 18 gcells over.
     - the global route stage's log
