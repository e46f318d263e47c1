Karaj-LPE project checks
========================

Karaj-LPE is signed off by the ``signoff`` command and by eight further checks, which measure what the command leaves out.
They shift patterns through the scan chains, simulate the RTL in four states, count the bank round trip, time the lanes and the top as one netlist, measure the clock tree through both levels, trace the reset-domain crossings of the netlists, sweep each reset's edge across the transfers that it meets, and measure the antenna ratios of the top's GDS with the metal and gates inside its macros.
``make checks`` runs all eight, and the GDS antenna check's own cases before it.
Each target prints its progress, writes its logs under ``build/checks/``, ends with one verdict line and exits non-zero on a miss.
A check that can't read an input, can't compile its bench or can't measure what it judges fails.
It never passes an item that it skipped.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - It passes when
   * - ``make scan-sim``
     - Icarus, with the PDK's cell models, on the lane netlist and on the top netlist with a lane netlist in each lane
     - every chain of both levels delays a pseudo-random pattern by exactly its length
   * - ``make fourstate``
     - Icarus on the RTL of ``lpe_top``
     - no control output is X or Z from reset on, and each one has moved
   * - ``make roundtrip``
     - Icarus on the RTL, then on the top netlist with the lane netlist
     - every lane interface sees six cycles from its request register to its input register, at the bank that the window maps to it
   * - ``make flat-timing``
     - OpenSTA, one session per mode and corner
     - no setup or hold slack is negative, with extracted parasitics
   * - ``make clock-check``
     - OpenSTA, one session per mode and corner
     - insertion delay and skew are within the limits of the Karaj-LPE specification, section Insertion delay and skew
   * - ``make rdc-check``
     - Yosys reads the top and lane netlists, and ``scripts/checks/rdc_check.py`` traces the flattened netlist
     - no flip-flop, latch or SRAM port of one clock domain that a reset leaves alone samples a flip-flop that the other domain's reset clears asynchronously
   * - ``make reset-bench``
     - Verilator on the RTL of ``lpe_top`` with ``tests/reset/reset_edge_tb.sv``
     - every reset edge of its four sweeps gives an outcome that the Karaj-LPE interface, section Clocks and resets, allows, a core event and a configuration write are seen within 10 ``hclk`` edges, ``HOST_CMD`` is served from the third ``hclk`` edge after either reset and completes within the register lag of the Karaj-LPE interface, and an event that repeats while a status word is in flight is not lost
   * - ``make antenna-gds``
     - KLayout reads ``build/top/final.gds`` with every lane and SRAM whole, and ``scripts/checks/antenna_gds.py`` names each violation's net from ``build/top/final.def``
     - no gate is over the technology LEF's antenna ratio on any metal or cut layer, counting the metal and gates inside the macros
   * - ``make antenna-gds-cases``
     - the GDS antenna check on the two GDS cases that ``tests/cases/antenna_gds/cases.py`` writes
     - the gate whose diode joins its net on met4 fails on met3 alone, and the one whose diode joins on li1 passes

The checks read the routed netlists (``build/lane/final.v`` and ``build/top/final.v``) and sign-off's parasitics (``build/signoff/NAME/parasitics/CORNER.spef``) once both levels have a final netlist.
Until then they read netlists that ``scripts/checks/db_netlist.tcl`` writes from the placed databases, with parasitics estimated from placement and ideal clocks.
The round trip runs on the synthesized netlists until the routed ones exist.
On placed data ``flat-timing`` ends with ``ESTIMATE`` and ``clock-check`` fails, because neither result can stand for sign-off.

You can point every check at other data with these make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECKS_STAGE``
     - ``final`` when both final netlists exist, else ``placed``
   * - ``CHECKS_LANE_NETLIST``, ``CHECKS_TOP_NETLIST``
     - the final netlists, or the placed ones
   * - ``CHECKS_LANE_SPEF``, ``CHECKS_TOP_SPEF``
     - sign-off's parasitics, or the placement estimates, with ``CORNER`` in the name standing for the corner
   * - ``CHECKS_SDC_DIR``
     - ``constraints/lpe_top``
   * - ``CHECKS_RTL``
     - ``rtl``
   * - ``SCAN_LANE_NETLIST``, ``SCAN_TOP_NETLIST``, ``SCAN_LEVELS``
     - the final netlist of each level where it exists, else the placed one, and ``lane top``
   * - ``ROUNDTRIP_TOP_NETLIST``, ``ROUNDTRIP_LANE_NETLIST``
     - the final netlists, or ``build/top/synth.v`` and ``build/lane/synth.v``
   * - ``RDC_TOP_NETLIST``, ``RDC_LANE_NETLIST``
     - the final netlists, or ``build/top/synth.v`` and ``build/lane/synth.v``

Scan shift simulation
---------------------

The top has eight chains, as the Karaj-LPE specification, section Scan and clock gates, assigns them.
Chains 0 to 3 run through lanes 0 to 3, chains 4, 6 and 7 through the top's flip-flops on ``clk``, and chain 5 through those on ``hclk``.
``scripts/checks/scan_chains.py`` counts the lane's scan flip-flops in the lane netlist (1,849), which is the expected length of chains 0 to 3.
In the top netlist it traces the clock of each scan flip-flop back through buffers, inverters and clock gates to its port, and counts the flip-flops of each clock (4,113 on ``clk`` and 438 on ``hclk`` in the netlist of the scan stage).
The chain count follows the width of the top's ``scan_in``.
The flow splits a clock's flip-flops between that clock's chains by location, so the script gives chains 4 to 7 no length, and the bench measures them.
The script also names every net that has more than one driver.

The bench (``tests/scan/scan_tb.sv``) holds ``test_mode`` and ``scan_en`` high and both resets released, and drives a pseudo-random bit into every chain at each falling edge of the chain's clock.
It runs ``clk`` at the 50 ns shift period and ``hclk`` at 70 ns.
Because the periods differ, a chain that changes clock drops or repeats bits and fails.
Each chain shifts for twice its bound plus 64 cycles, where the bound is the length of a lane chain, or for a top chain the flip-flop count of its clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - It passes when
   * - 0 to 3
     - the lane's count
     - ``scan_out`` repeats the input delayed by exactly that count in every compared bit, and every compared bit is known
   * - 4 to 7
     - measured
     - some delay up to the bound fits every compared bit, and the shortest such delay, taken as the chain's length, is at most the lane chain's 1,849

The compared bits are those after the bound, so a chain up to its bound is flushed before the first of them.
An unknown bit never fits a delay, so a chain that shifts X fails.
The measured lengths of chains 4, 6 and 7 must then add up to exactly the top's ``clk`` count, and the length of chain 5 must equal its ``hclk`` count.
On the netlist written from the scan stage's database, chains 4, 6 and 7 measured 1,371 flip-flops each and chain 5 measured 438.
A consistently inverted chain passes and is reported as inverting.
A chain that misses is reported with the delay that its output follows best, which points to a broken or shortened chain.

Cell models are read from the PDK in place with ``FUNCTIONAL`` and a 1 ns ``UNIT_DELAY`` on flip-flops and latches.
The SRAM model is a run-time copy that ``scripts/checks/sram_model.py`` writes under ``build/checks/kit/``, with its memory declared ahead of its first use and a time unit added, because Icarus rejects the shipped file.

Four-state simulation
---------------------

The bench (``tests/fourstate/fourstate_tb.sv``) starts the RTL from X in every register and SRAM word, as Icarus does.
It asserts both resets for 99 ns, writes a W = 64 window and enables a seeding dark frame of two rows, then a light frame of twelve rows with a bright line, reads the profile, clears the interrupts and makes one access that answers ERROR.
From the assertion of the resets on, it samples at every edge of both clocks these outputs: ``res_valid``, ``res_last``, ``hreadyout``, ``hresp``, ``irq``, and ``rd0_valid``, ``rd1_valid``, ``wr0_valid``, ``wr1_valid``, ``stat_busy`` and ``stat_error`` of every lane.
Any X or Z fails, and so does an output that never took both values, except ``stat_error``, which stays low in normal operation.

Reset-domain crossings
----------------------

``rst_n`` belongs to ``clk`` and ``hresetn`` to ``hclk``.
A flip-flop that one domain's reset clears asynchronously changes between two edges of the other clock, so a register of the other domain that samples it can take a mix of old and cleared bits.
The check reads the kit's Liberty for each cell's pin functions, holds ``test_mode`` and ``scan_en`` at 0, and finds each sequential element's clock port and the reset ports that reach its clear or preset pin, through logic and through other flip-flops' clears.
It reports every element of one domain that the other domain's reset leaves alone and whose data pins see a flip-flop that this reset clears, with one cell path from that flip-flop.
Only the first stage of a two-flop synchronizer is exempt, found by its structure (a D pin fed by one flip-flop or port through buffers at most, and an output that feeds only the D pin of one flip-flop of its domain), and each exemption is printed.
The check fails on an unknown cell, an untraced clock, a loop, an undriven clear pin or any Yosys warning.

It is structural.
A holding register without a reset that its own domain loads from cleared registers, such as a handshake's held word, is outside its rule, and the handshake's design covers that case (Karaj-LPE specification, section Crossings).

GDS antenna ratios
------------------

Sign-off's antenna check and the flow's repair run ``check_antennas``, which sees of a macro only what its LEF states.
Neither the lanes' abstract nor the SRAM's LEF gives the metal behind a pin, so a net that crosses a macro's edge can break the rule in the GDS while ``check_antennas`` passes.
``scripts/checks/antenna_gds.drc`` runs in KLayout on the streamed GDS of the top, in which the lanes and SRAMs are whole.
It judges each layer from li1 to met5, and each cut layer from mcon to via4, with the connectivity of the layers up to it alone, as the wafer stands when that layer is etched.
A driver's or a diode's diffusion therefore protects a gate only from the layer that joins it on.
A metal layer's figure is its side area (perimeter times the technology LEF's thickness) over the gate area of its net piece; a cut layer's is its area over the gate area.
Gates are poly over diffusion; diffusion is the rest of the diffusion and the taps, joined through licon.
``scripts/checks/antenna_gds.py`` reads every limit from the technology LEF: each layer's ``ANTENNADIFFSIDEAREARATIO`` or ``ANTENNADIFFAREARATIO`` table is a fixed ratio up to 0.0125 um2 of diffusion, a knee at 0.0225 um2 and a straight line above it (400, then 2,600 plus 400 per um2 on met1 to met5).
A net piece without diffusion is held to the fixed ratio, one with diffusion to the line.
The line is used from the first um2 of diffusion on, which is exact because no contact can join less than about 0.06 um2 of diffusion; a table of another shape, or a LEF that sets a cumulative or plain ratio, fails the check, since the deck does not model it.
The check also fails when KLayout stops or reports fewer than the 22 checks (two for each layer), or a line of its output can't be read.
Each violation is reported with its layer, ratio, limit, gate and diffusion areas and place, and with the top-level nets on that metal and their pins, read from the DEF.
The report is ``build/checks/antenna/violations.rpt``.

Reset edge bench
----------------

The bench (``tests/reset/reset_edge_tb.sv``) drives ``lpe_top`` from its own AHB and pixel drivers, watches the bank write ports, and moves a reset's edge in steps of 100 ps.
Its tests print a table of the outcome at each offset.
Four of them place an event, a command or a reset's rise at each ordering of the ``clk`` and ``hclk`` edges instead, and measure what the host sees and how soon.

.. list-table::
   :header-rows: 1

   * - Test
     - What it moves
     - What it requires
   * - ``events_through_hresetn``
     - ``hresetn`` held low for 3 us while a profile, its trailers and a dropped ``pix_sof`` pass
     - ``IRQ_STATUS`` reads 0 and ``irq`` stays low after the release, and a later frame sets them
   * - ``sof_edge_sweep``
     - the fall of ``hresetn`` over five ``clk`` cycles around the sampling of a dark frame's ``pix_sof`` (S = 256, W = 256)
     - the frame is taken whole with the host's configuration, or not at all and with no bank write
   * - ``host_cmd_edge_sweep``
     - the fall of ``rst_n`` over 22 ``hclk`` cycles around a ``HOST_CMD`` write or read
     - every response is OKAY or the two-cycle ERROR, and no bank word but the addressed one changes
   * - ``host_write_through_hresetn``
     - the fall of ``hresetn`` over 16 ``clk`` cycles around the start of a host write
     - the word is written with the host's data or untouched, and a read at the seventh ``hclk`` edge after the release returns the word with ``host_done``
   * - ``register_lag``
     - a one-pair frame (``pix_sof``, ``pix_eol`` and ``pix_eof`` together, W = 64) sampled at ``clk`` edge E0, with ``FRAME_COUNT`` and ``IRQ_STATUS`` read back to back from E0 on, in 16 trials that place E0 on each of the eight ``clk`` edges of the 100 ns pattern and 1 to 24 ``clk`` edges after the status handshake loads a word; then a ``THRESH`` write with ``STATUS`` read back to back
     - ``FRAME_COUNT`` new by the 10th ``hclk`` edge after E0, ``profile_done`` set by the 10th after the trailer is accepted, and ``core_ready`` set again by the 10th after the edge that ends the write's data phase
   * - ``host_cmd_after_reset``
     - ``rst_n`` alone and ``hresetn`` alone, each held 40 ns and rising at each of the 21 orderings against both clocks, with ``HOST_CMD`` writes (go clear) at every ``hclk`` edge from the rise on; then, in a separate run, one ``HOST_CMD`` read with go set at the third edge while the core is halted
     - the first write answered OKAY by a slave out of reset is at the third edge, and none answers ERROR from there on; the read is answered OKAY, is not refused, and completes (``host_done`` set, ``host_busy`` clear) with the word's data within 100 ``hclk`` cycles
   * - ``host_cmd_completion_after_reset``
     - ``rst_n`` alone and ``hresetn`` alone, each held 40 ns and rising at each of the 21 orderings, with the core halted and a ``HOST_CMD`` read or write (go set) sampled at the k-th ``hclk`` edge after the rise, for k from 3 to 12, and ``STATUS`` read at every edge after it
     - the ``HOST_CMD`` write is answered OKAY, the first read that shows ``host_busy`` clear has its address phase at the 15th edge after W or earlier, ``host_done`` is set, and the command moved the addressed word (``HOST_RDATA`` for a read, one bank write and a later read command for a write)
   * - ``event_repeat``
     - two, three or four one-pair frames (W = 64, each closed by ``row_error``) queued with ``res_ready`` low, whose trailers are then accepted at consecutive ``clk`` edges from each of the eight ``clk`` edges of the 100 ns pattern; then one more such frame, whose trailer is held
     - ``IRQ_STATUS`` reads 0x01 20 ``hclk`` cycles after the last trailer is accepted, 0x00 20 cycles after ``profile_done`` is cleared, and 0x04 (``row_error`` alone) 20 cycles after the held trailer is queued, with ``FRAME_COUNT`` one higher

In a zero-delay simulation each outcome is one of the interface's, at a fixed edge, so the tables give the windows that the interface states without the extra edge that a synchronizer's setup time can add.

A lag is counted to the ``hclk`` edge that ends the data phase of the first read that shows the change, where the first edge after the event is edge 1.
Because ``FRAME_COUNT`` and ``IRQ_STATUS`` share the bus, each is read at every second edge, so a lag can be one edge longer than the first edge at which a read could have seen it.
A ``STATUS`` read whose address phase is at the end of a configuration write's data phase still shows the old ``core_ready``, so that count starts once a read has shown it clear.
A transfer sampled while the slave's synchronized reset is still low (at the first two edges after ``hresetn`` rises) is marked as in reset, because the slave ignores it and its OKAY answers nothing.
After an ERROR the next write is sampled two edges later, at the end of the two-cycle response.

``host_cmd_completion_after_reset`` counts as the interface does, to the edge of the read's address phase, so its figures are one lower than a count to the end of the read's data phase.
The read whose address phase is at W still shows ``STATUS`` from before the command, so ``host_busy`` must read set from W+1 until it clears.
``hresetn`` clears ``HOST_ADDR`` and ``HOST_WDATA``, so after it they are written again at the two edges before the command.
A command at the third or fourth edge comes before the slave can take them, so it uses their reset values (bank 0 word 0, data 0).

Bank round trip
---------------

The bench (``tests/roundtrip/roundtrip_tb.sv``) observes the lanes' request registers (``read_valid``, ``read_address``) and input registers (``read_word``) by hierarchical reference.
``scripts/checks/roundtrip_probes.py`` writes these references for the RTL, or finds the flip-flops by name in a netlist.
Before each frame every SRAM word is loaded with a tag of its bank and address, so each word that arrives in an input register names the request it answers.
The bench runs a dark frame of one row at W = 64 for each window start from 0 to 7, mirrored and not, because dark frames make bank requests and no readout.
It prints one row per bank, start, mirror, lane and interface, and fails on any count other than six cycles, a request without data, data without a request, or data from another bank than the window maps to the interface (Karaj-LPE interface, sections Pixel input and Bank words).

Flat timing
-----------

``scripts/checks/flat_timing.tcl`` links ``lpe_top`` with the lane netlist in each of ``u_lane0`` to ``u_lane3``, reads the top's SPEF and the lane's SPEF once for each lane with ``-path``, and reads the top's SDC of the mode.
Setup is timed at ss_100C_1v60, and hold at ss_100C_1v60 and ff_n40C_1v95, in the modes ``func`` and ``shift``, each in its own session.
With final data the clocks are propagated, and a loaded net without parasitics fails the run.
The SRAM is timed by its typical view with the SDC's 10% derate at every corner, so slack on macro paths is an estimate.
Each session prints WNS, TNS and the worst path, then the five worst paths that start in a lane and end outside it, or the reverse.
In both modes the report also lists the worst path through each lane pin, from which ``make integration-tables`` checks the lane port budgets pin by pin (integration notes, section Results per bank and lane).
A pin without a path is listed as ``none`` with its reason, read from the leaf pins of its net inside the lane: ``constant 0`` or ``constant 1`` where case analysis or a tie holds it, ``unloaded`` where nothing reads it beyond the pin (inside the lane for an input, outside for an output), and otherwise ``no path`` or ``no crossing path``.
The generator accepts only the first three and stops on the others.
Full reports are in ``build/checks/flat/MODE_CORNER.rpt``.

The budget check was seen to fail on the routed top of the lane budget step, before the scan head had a budget of its own (``integration_tables: FAIL, 2 lane pin checks outside their budget``, ``u_lane0/scan_in`` 4.395 ns and ``u_lane3/scan_in`` 4.576 ns outside against 4.0 ns at ss_100C_1v60), and on the hand-made reports in ``tests/cases/integration_tables`` (``integration_tables: FAIL, 13 lane pin checks outside their budget``).
Eleven of these are in ``func``, and two are in ``shift`` at ss_100C_1v60: ``u_lane2/scan_in``, 14.300 ns outside against the 14.0 ns of a port-fed pin, and ``u_lane3/cfg_gain[2]``, 4.148 ns against the common 4.0 ns.
The generator stopped and left its output as it was on copies of these reports changed in one place each: without the section of ``shift`` setup paths per pin, with one pin line cut short, without the ``shift`` report at ff_n40C_1v95, and with a pin listed as ``none`` for ``no path``.
It stopped in the same way on copies of the lane's shift constraints that lacked the output ``-min`` budget or gave the input ``-max`` budget twice (``--lane-shift-sdc``), and on copies of the top's shift constraints that left ``rst_n`` out of the core inputs or gave the core outputs a second ``-max`` budget (``--top-shift-sdc``).
Against the lane's shift budgets as written in release 1.0, the release 1.0 netlists have 12 pin checks outside, all on the pins fed straight from chip ports, which is why those pins have budgets of their own in ``shift`` (integration notes, section Budgets in shift).
From release 1.1 the lane's constraints give these pins and the scan head their own budgets, and the generator reads them from there instead of holding them itself: 5.0 ns for ``scan_in`` in ``func``, and in ``shift`` the chip port's budget plus the lane's common budget, 14.0 ns for ``rst_n`` and ``scan_in`` and 16.0 ns for ``scan_out``, which it checks against both levels' shift constraints.
It stopped on the hand-made copies in ``tests/cases/integration_tables/sdc``: a lane ``func`` copy that gives ``scan_in`` 4.5 ns (``--lane-sdc``) and a lane ``shift`` copy that gives ``scan_out`` 15.0 ns (``--lane-shift-sdc``), each naming the budget it found and the one it expected.
With the list per pin in both modes, ``make flat-timing`` took 13 min 50 s on the release 1.0 netlists, against 7 min 52 s when only ``func`` had it.

Hand-off GDS
------------

``make handoff-check`` reads the hand-off GDS (``build/top/handoff/lpe_top.gds``) with KLayout's Python module, through the interpreter that ``PYTHON_EXE`` names, and finds in its top cell one instance for each lane and SRAM that the final DEF places.
Each instance must have the origin, rotation and mirror that the DEF's place and orientation give with the macro's LEF size, and no other instance of those cells may stand in the top cell.
``make signoff`` runs it after the hand-off views.

Hand-off SDC
------------

``make handoff-sdc-check`` (``scripts/checks/handoff_sdc.tcl``) reads the plain hand-off SDC of each level and mode in one ``sta`` session per corner, holding only the hand-off netlist, the kit's cell Liberty of that corner, the SRAM's typical view, the lane's Liberty of that corner for the top, and the hand-off SPEF.
No sign-off file is read into the session.
The session propagates every clock and applies OCV and the recovery, removal and clock-gating checks.
It fails on a missing file, a crash, a report that can't be parsed, a warning while the SDC is read, a warning while the views are read (fill and tap cells without connected pins aside), an ideal clock, a loaded net without parasitics and any ``check_setup`` warning.
An input without an input delay is accepted only where a ``set_max_delay -from`` starts at it (``rst_n`` and ``hresetn`` in ``func``).
The constraints as read are written out and compared line by line with sign-off's own ``timing/MODE/CORNER/effective.sdc``, reference pins aside.
Setup and hold slack (hold includes removal, as sign-off counts it) must lie within 10 ps of sign-off's figures in ``build/signoff/NAME/report.json``.
``make signoff`` runs it after ``make handoff-check``, and the table is in ``build/checks/handoff_sdc/table.txt``.

Clock insertion delay and skew
------------------------------

``scripts/checks/clock_check.tcl`` walks each clock from its port through wires and combinational arcs, so buffers, clock gates and muxes of both levels are passed, until it reaches register and SRAM clock pins.
The insertion delay of a pin is its latest rising arrival, and the skew is the spread of these arrivals over all pins of the clock.
Both are judged at every corner in both modes, and the report ``build/checks/clock/MODE_CORNER.rpt`` gives the figures for each lane, for ``clk0`` and ``clk1`` of each bank, for each bank station and for the rest of the top.
An ideal clock fails, because nothing was measured.
If the top's or the lane's SDC sets ``set_max_transition -clock_path``, the slew at every pin of the tree must stay under that limit.
Without such a limit the worst tree slew is printed and not judged.
From release 1.1 the top's SDC of both modes sets 0.40 ns, so every pin of both trees, through both levels, is judged against it at every corner.
On release 1.0's routed design with that SDC, the check failed at ss_100C_1v60 with 331 ``clk`` tree pins over 0.40 ns (worst 0.589 ns, on the outputs of the builder's fourth level and on the trunk from the clock root).

Seen to fail
------------

Each check was run once on a bad input under ``build/checks/bad/`` and failed as shown.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``scan-sim``
     - a copy of the placed lane netlist in which the scan input of ``read_word[5]`` is rewired to a flip-flop further down the chain
     - chain 0 failed, its output following the input at a delay of 1,283 instead of 1,849 edges
   * - ``scan-sim``
     - a copy of the eight-chain top netlist in which chain 6 skips 99 flip-flops
     - the count failed, with the ``clk`` chains holding 4,014 of 4,113 flip-flops
   * - ``scan-sim``
     - a copy of the eight-chain top netlist in which chain 7 takes its scan input from the end of chain 4
     - chain 7 failed, as no delay fitted its output
   * - ``scan-sim``
     - a copy of the eight-chain top netlist in which chain 7 runs through chain 4
     - chain 7 failed, measuring 2,742 flip-flops against the lane chain's 1,849
   * - ``scan-sim``
     - a copy of an earlier six-chain top netlist, whose chain 4 held all 4,113 ``clk`` flip-flops, in which flip-flop 1,000 of chain 4 and flip-flop 200 of chain 5 (``hclk``) change places
     - chains 4 and 5 failed, with 1,503 of 4,177 and 250 of 502 bits wrong
   * - ``fourstate``
     - an RTL copy with the reset of ``res_valid`` removed from ``lpe_result_fifo``
     - ``res_valid`` was X from 53.7 ns, and the dark frame's trailer never came
   * - ``roundtrip``
     - an RTL copy with one more register on the read data of bank 5
     - the 16 rows of bank 5 showed seven cycles
   * - ``flat-timing``
     - an SDC copy with a ``clk`` period of 4.0 ns in ``func``
     - ``func`` at ss_100C_1v60 failed with a WNS of -7.430 ns over 5,244 endpoints
   * - ``handoff-check``
     - ``tests/cases/handoff_gds/moved_macros.def``, the final DEF's lane and SRAM places with ``u_lane1`` 10 um to the east and ``u_bank5`` turned from ``N`` to ``FS``, against the hand-off GDS of the fourth closure round
     - both macros were missing at their places, and two instances had no place
   * - ``handoff-sdc-check``
     - ``tests/cases/handoff_sdc/lpe_top_func_misspelled_port.sdc``, the top's ``func`` hand-off SDC with ``hready`` spelled ``hredy``
     - two warnings that the port was not found, two constraint lines missing against sign-off's and ``hready`` without an input delay, while the slack still matched
   * - ``handoff-sdc-check``
     - ``tests/cases/handoff_sdc/lpe_top_func_wrong_delay.sdc``, the same SDC with a ``-max`` of 9.2 ns on the result bus in place of 6.2 ns
     - 66 constraint lines differed from sign-off's, and setup at ss_100C_1v60 read -0.640 ns against +0.072 ns
   * - ``clock-check``
     - the placed data timed as final, with an SDC copy that adds ``set_max_transition -clock_path 0.5``
     - an insertion delay of up to 80.5 ns, a skew of 31.4 ns and every tree pin over the slew limit, in every session
   * - ``rdc-check``
     - ``tests/cases/rdc/crossing_raw.v``, two registers that sample a flip-flop cleared by the other domain's reset (``make rdc-check-cases``)
     - FAIL with exactly those two violations; ``crossing_synchronized.v``, the same through a synchronizer, passes
   * - ``rdc-check``
     - the synthesized netlists of the design before the reset-domain fix (commit 3336fd3)
     - FAIL with 640 violations, among them ``u_ahb.hreadyout`` and ``u_ahb.hresp`` sampling ``u_core_reset_hclk.stage2_q``, and ``u_frame`` and ``u_readout`` registers sampling the configuration and command links
   * - ``reset-bench``
     - the mutant ``u_frame.ahb_in_reset`` stuck at 0 (``make mutant-check``)
     - ``events_through_hresetn`` failed: ``irq`` rose 237.9 ns after the release, ``IRQ_STATUS`` 0x91
   * - ``reset-bench``
     - RTL copies of commit a58fab4 in which ``win_first`` loads 0 while ``ahb_in_reset`` is high, ``hresp`` is masked by ``core_in_reset``, or ``cmd_addr`` is forced to 0 while ``ahb_in_reset`` is high
     - ``sof_edge_sweep`` reported partial frames, ``host_cmd_edge_sweep`` a wait state with OKAY, and ``host_write_through_hresetn`` a write to bank 0 word 0
   * - ``reset-bench``
     - the RTL of commit b6a187c, whose handshakes return to zero, against that of commit 3336fd3
     - ``register_lag`` failed, with ``FRAME_COUNT`` new at the 18th ``hclk`` edge, ``profile_done`` set at the 17th and ``core_ready`` at the 12th (10, 10 and 6 on 3336fd3), and ``host_cmd_after_reset`` failed, with the first OKAY at the 7th or 9th edge after ``rst_n`` and at the 7th after ``hresetn``, and the read at the third edge answered ERROR (the 3rd edge, and a completed read, on 3336fd3)
   * - ``reset-bench``
     - the RTL of commit 35deb33, which sends a status word only when it differs from the last one sent
     - ``event_repeat`` failed at every phase and burst, reading 0x05 after the held trailer, because the second ``profile_done`` waited for the next change; ``host_cmd_completion_after_reset`` failed after ``rst_n``, with ``host_busy`` clear at W+17 or W+18 for k = 3, W+16 or W+17 for k = 4 and W+15 or W+16 for k = 5 (W+13 or W+14 from k = 7, and after ``hresetn``)
   * - ``antenna-gds``
     - ``diode_on_met4.gds`` of ``tests/cases/antenna_gds/cases.py``, a 0.6 um2 gate on 300 um of met3 in a subcell, whose 4 um2 diode joins the net only on met4 (``make antenna-gds-cases``)
     - FAIL with one violation, met3 at a ratio of 801.9 against 400; ``diode_on_li1.gds``, the same gate with its diode joined on li1, passes
   * - ``antenna-gds``
     - the GDS of commit c654e68's layout, rebuilt from that commit, whose top had no guard on the lanes' outputs
     - FAIL on three lane 1 output nets on met3, with 0.99 um2 of gate and no diffusion: ``lane_wr_data[59]`` (``wire6250/A``) at 438.2, ``lane_wr_data[50]`` (``wire6290/A``) at 437.2 and ``lane_wr_data[46]`` (``wire6306/A``) at 425.2, against 400

The eight-chain bad netlists are copies of the netlist written from the scan stage's database, with their scan connections changed.
The six-chain one was made under ``build/scan_dev/`` from a trial of the scan stage on an earlier placed top, with its scan inputs reconnected in an OpenROAD session before the netlist was written.
It has not been repeated with the eight-chain bench.
The commands were:

* ``make scan-sim SCAN_LEVELS=lane SCAN_LANE_NETLIST=FILE``
* ``make scan-sim SCAN_LEVELS=top SCAN_TOP_NETLIST=FILE``
* ``make fourstate CHECKS_RTL=DIR``
* ``make roundtrip CHECKS_RTL=DIR``
* ``make reset-bench CHECKS_RTL=DIR RESET_BENCH_TESTS="register_lag host_cmd_after_reset"``
* ``make flat-timing CHECKS_SDC_DIR=DIR``
* ``python3 scripts/checks/handoff_gds.py --def FILE`` with the GDS and LEF arguments of ``make handoff-check``
* ``make handoff-sdc-check HANDOFF_SDC_LEVELS=top HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=ss_100C_1v60 HANDOFF_SDC_CASE=FILE``
* ``make clock-check CHECKS_STAGE=final CHECKS_SDC_DIR=DIR``, with the placed netlists and estimates named in the variables above
