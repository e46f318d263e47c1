Karaj-LPE verification
======================

The top-level testbench ``lpe_tb`` drives ``lpe_top`` through its pixel, result and AHB-Lite ports and checks each result beat and register access against the Karaj-LPE interface.
Its expected results come from that document and from the case files of the reference model, never from the RTL.
Each run plays case files, sends bench frames, or both, and its last line is ``BENCH PASS``, or ``BENCH FAIL`` with the reason.
The workload run also measures the throughput and the drain time named in the specification's goals, and gives the switching activity for power.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/lpe_tb.sv``
     - top module ``lpe_tb`` with the clocks, resets, the design as ``dut``, the checks made in every cycle, bench frames and the main sequence
   * - ``tb/lpe_tb_ahb.svh``
     - AHB-Lite master, register map and register polling
   * - ``tb/lpe_tb_results.svh``
     - result monitor, ``res_ready`` control and the drain measurement
   * - ``tb/lpe_tb_player.svh``
     - case player and pixel driver
   * - ``tb/lpe_tb_tests.svh``
     - the runs

``clk`` runs at the period that ``+period_ns`` gives (12.5 ns).
``hclk`` runs at 20 ns and starts at an offset between 3.1 ns and 19.9 ns that the seed selects.
In the three reset runs ``hclk`` runs at 20.011 ns instead, so its phase drifts across ``clk`` and the resets and crossings of one run meet many phase relations.
The bench drives all inputs and samples all outputs at the falling edge of their clock.
Idle pixel cycles carry random ``pix_data`` and flags, and the idle AHB bus carries random address and control values with ``hsel`` low, which the design must ignore.
``hready`` is tied to ``hreadyout``, and ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Both resets are asserted 1 ns after time zero and held for 100 ns, or for the minimum length of 40 ns in the ``reset_both`` run.
The checks below are armed 1 ns after that assertion.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - result beats
     - Every accepted beat is compared, in order, with the queue of expected beats.
       Beats from case files are compared in full.
       For frames that the bench builds itself, the number of record beats and the whole trailer are checked, but not the records.
       A beat with nothing expected fails.
   * - cut profiles
     - After ``EXPECT_PREFIX`` any whole-beat prefix of the profile is accepted, provided its trailer has ``overrun`` set and carries the frame count that the line names.
       A profile sent whole may have ``overrun`` set or clear, except where the bench knows that the next frame started before the profile could be read out.
   * - held beats
     - While ``res_valid`` is high and ``res_ready`` low, ``res_valid``, ``res_data`` and ``res_last`` stay unchanged.
   * - core reset
     - ``res_valid`` is low while ``rst_n`` is low and for three ``clk`` cycles after its release.
   * - AHB reset
     - ``hreadyout`` is high and ``hresp`` OKAY while ``hresetn`` is low.
   * - AHB transfers
     - Every transfer ends with OKAY and ``hreadyout`` high in its first data-phase cycle, or with the two-cycle ERROR response where the test expects one.
       A wait state fails.
   * - unknown values
     - ``res_valid``, ``res_last``, ``hreadyout``, ``hresp`` and ``irq`` are never unknown.
       Verilator simulates two states, so this check can only fail in a four-state simulator.
   * - watchdog
     - A run fails after 2 ms of simulated time (3 ms for ``window_error``).
   * - case files
     - A file that can't be read, a file without ``END``, an unknown opcode or a bit set outside the opcode's fields fails the run.

Case player
~~~~~~~~~~~

The player reads ``tests/cases/NAME.hex`` (or ``NAME.hex`` in the folder that ``+cases=DIR`` names) in the format given in the Karaj-LPE reference model, section Case files.
It carries out the commands in order.
A ``PAIR`` line takes one ``clk`` cycle and an ``IDLE`` line exactly the cycles it names, so frame gaps and early starts are exact.
AHB lines run with ``pix_valid`` low, and ``EXPECT`` lines take no time.

Some runs change the way a case is played:

* A case replayed after a reset that left ``FRAME_COUNT`` running has the count field of its trailers, and its ``AHB_CHECK`` of ``FRAME_COUNT``, moved by the count at the start of the replay.
* In a replay, the first ``CTRL`` write with ``dark`` set also sets ``seed``, so the first dark frame seeds as it did after power-on.
* In the ``stalls`` run the player waits before each ``pix_sof`` until every earlier frame's profile has arrived.
  Every frame of ``sort.hex`` makes a profile, so this only lengthens its gaps.
* In the ``overrun`` run, the profile after the first ``EXPECT_PREFIX`` of a case is read at full speed, so the next frame cuts it with columns in flight.
  After every later ``EXPECT_PREFIX``, ``res_ready`` drops after 0 to 95 beats of the profile (the seed chooses) and rises 16 cycles after the next ``pix_sof``.

Bench frames
~~~~~~~~~~~~

The runs about resets, halting and host access also send frames that the bench builds.
Their pixels are noise below 24, with a line of up to 700 over five rows where the run wants peaks.
The bench predicts their trailer from ``FRAME_COUNT`` plus one, the flags and the number of rows, and counts their 2W record beats without checking them.

Runs
----

Each run is listed by its plusargs with what it does, the findings of the Karaj-LPE design review that it covers, its simulated time and its wall time on one core of the project machine, measured with Verilator 5.046 on the current RTL.
All twelve runs together take about 5 s on one core, well inside the 40 s that sign-off allows, and sign-off's bench check takes about 18 s with its build.

.. list-table::
   :header-rows: 1
   :widths: 14 54 14 9 9

   * - Run
     - Content
     - Findings
     - Simulated
     - Wall
   * - ``+test=workload``
     - Plays ``workload.hex``, a seeding dark frame and three light frames of 18 rows at W = 512, with rows back to back, gaps of 1,100 cycles and ``res_ready`` high.
       Prints the two figures below.
     - DR12
     - 248 us
     - 0.3 s
   * - ``+test=window``
     - Plays ``window.hex``, with window starts 0 to 7, mirrored and not, at W = 64 after a W = 512 seeding frame, so the background must stay with the absolute column.
       After both resets it plays ``cut.hex``, where 25 light frames at W = 64 follow each other after gaps of 136 to 159 cycles, one cycle longer each time.
       The cuts therefore move across the end of the readout, through the cycles in which the reads of the last columns are still in flight, and every record of each prefix is checked.
       The run fails unless a profile of ``cut.hex`` was cut.
     - DR1, DR2, DR15
     - 565 us
     - 0.7 s
   * - ``+test=overrun +seed=3``
     - Plays ``overrun.hex`` with ``res_ready`` held low, so that a light and a dark frame each cut a profile, and each is followed by a clean profile.
       It fails unless a profile was cut.
       It then sends 48 bench frames at W = 64, each started 40 to 228 cycles after the previous one ended, so that a frame start meets every state of the readout.
       Then ``res_ready`` is held low over two light frames at W = 512 and a dark frame, and both light profiles must be cut, the second while it still waits behind the first.
       Finally four chains of six frames run with ``res_ready`` held low, five light frames at W = 512 and a refused one.
       Frames 1 to 3 are each cut by the next one, and frame 3 then waits for room for its trailer.
       Frame 4 ends behind it and must send only its trailer, with ``overrun`` set, because frame 5 starts before its readout can begin.
       Frame 5 must arrive whole after the release, because the refused frame 6 does not overrun it, and frame 6 must keep its ``window_error`` flag.
       The specification does not say whether a trailer in the result buffer still counts as waiting, so frames 5 and 6 may find no room.
       The bench therefore reads ``FRAME_COUNT`` before the release, expects the profiles of the frames that started, and requires ``IRQ_STATUS.dropped`` exactly when one was dropped.
       A padding frame after each chain moves the next one three entries along the queue of ended frames, so every entry holds each of these frames once.
     - DR1, DR14
     - 869 us
     - 0.9 s
   * - ``+test=window_error``
     - Plays ``window_error.hex``, with W of 32, 100 and 520, S + W above 512 and rows one pair long and short, followed by host reads of backgrounds outside the window.
       After both resets it plays ``rows.hex``, with frames of 1,024 and 1,025 rows and a clean frame.
       Then 40 ``WINDOW`` writes race ``pix_sof`` at steps of 7.3 ns, switching between W = 64 and W = 128.
       The frame must take the old or the new window whole and the next frame the new one, and the run fails unless both outcomes occur.
       Last, the trailers of a refused, a dark and an early frame wait behind a held ``res_ready`` and must each keep their flags.
     - DR2, DR7, DR14
     - 1.30 ms
     - 1.2 s
   * - ``+test=sort``
     - Plays ``sort.hex``, with near-equal keys, ties, evictions, empty entries and a peak just above the threshold, under four sets of filter coefficients.
     - DR6, DR8, DR12
     - 124 us
     - 0.1 s
   * - ``+test=dark_early``
     - Plays ``dark.hex``, with background and noise-floor averaging at several shifts, the noise floor against the threshold, and seeding.
       After both resets it plays ``early.hex``, with ``pix_sof`` 31 and 32 cycles after ``pix_eof``, a ``pix_sof`` inside a frame and a ``pix_eof`` without ``pix_eol``.
       After both resets again it plays ``config.hex``, where every configuration register is written in the middle of a light and of a dark frame and must apply from the next frame only.
       It then moves the threshold by each gain and offset bit and reads every coefficient bit back through ST0, in each of the four lanes.
     - DR1, DR14
     - 456 us
     - 0.5 s
   * - ``+test=ahb``
     - Checks the reset values, with TAPS read from ``ID``.
       Writes four patterns to the read-write registers and reads them back, back to back, and checks that read-only registers and transfers with ``hsel`` low, IDLE or BUSY change nothing.
       Expects ERROR for every ``hsize`` other than 2 and for twelve unmapped, aliased or unaligned addresses, also between OKAY transfers.
       Holds ``rst_n`` low, where ``HOST_CMD`` writes must answer ERROR and the other registers work normally.
       Checks ``IRQ_STATUS`` write-one-to-clear and ``irq`` as the level of ``IRQ_STATUS & IRQ_ENABLE``, with a W = 100 frame setting ``window_error`` and ``profile_done``, and checks that cleared bits stay clear while the core is idle.
       Last, twelve refused frames send their events while the bench alternates ``IRQ_STATUS`` clears and reads back to back.
       Each read follows a clear, so the single event of a frame may show in one read at most.
     - DR3, DR4
     - 48 us
     - 0.05 s
   * - ``+test=host +seed=4``
     - Writes and reads back a word in each of the eight banks while halted.
       A second command while the first is in progress must be refused.
       Commands must be refused while enabled and idle, during a frame (the access answers at once and sets ``host_refused``) and during a readout held by ``res_ready``.
       The core must halt after a frame without a new ``pix_sof``, and only after a held readout ends.
       With ``CTRL.enable`` set right after a command, the command must complete and a frame then run.
     - DR4, DR13
     - 32 us
     - 0.03 s
   * - ``+test=reset_core +seed=5``
     - Plays ``sort.hex``, then asserts ``rst_n`` for 40 ns in the middle of a frame and during a readout.
       After one release a frame starts in the first ``clk`` cycle and must be ignored, and a ``HOST_CMD`` write in the first ``hclk`` cycle must answer ERROR.
       24 resets follow a ``WINDOW`` write at steps of 9.7 ns, each followed by a dark frame, and ``sort.hex`` is played again.
     - DR3
     - 340 us
     - 0.3 s
   * - ``+test=reset_ahb +seed=7``
     - Plays ``sort.hex``, then asserts ``hresetn`` for 40 ns in the middle of a frame and during a readout, whose profiles must complete while the registers return to their reset values.
       A reset during a host command must lose its result.
       After one release a register write in the first ``hclk`` cycle must be ignored and a frame in the first ``clk`` cycle must not be taken.
       24 resets follow a configuration write at steps of 9.7 ns, each followed by the configuration and a dark frame, and ``sort.hex`` is played again.
     - DR3
     - 351 us
     - 0.3 s
   * - ``+test=reset_both +seed=11``
     - Plays ``sort.hex`` after a power-on reset of 40 ns.
       Three times, both resets are then asserted for 40 ns in the middle of a frame and of AHB traffic and released together, ``rst_n`` first or ``hresetn`` first, the reset values are checked and ``sort.hex`` is played again.
     - DR1, DR3
     - 508 us
     - 0.4 s
   * - ``+test=stalls +seed=2``
     - Plays ``sort.hex`` with random ``res_ready`` (low in one cycle of four, and in bursts of up to 48 cycles) and stretched gaps.
       Then ``CTRL.enable`` is cleared during a readout under the same back-pressure.
       ``STATUS`` must never show ``halted`` with a frame or readout active, and a host command runs once the core has halted.
     - DR13
     - 134 us
     - 0.2 s
   * - not in this bench
     - DR5 is covered by the scan shift simulation, DR9 and DR10 by the first top global route and the floorplan check, and DR11 by the placement repair log and the sign-off electrical check.
     - DR5, DR9, DR10, DR11
     -
     -

DR1 is also covered by the gate simulation of sign-off, which runs every run from random and all-ones start states.

Assertions in the RTL
~~~~~~~~~~~~~~~~~~~~~

The RTL contains immediate assertions, and a failed assertion fails the run like a bench check.
In each lane, one of them checks that the LB, ST0, ST1 and record write turns of one interface never fall on the same edge.
That check is skipped while the lane's ``rst_n`` is low.
The lane's ``rst_n`` is the core reset after the top's synchronizer, asserted at once and released on a ``clk`` edge, so every cycle after the release is checked.
The qualification is needed in the gate simulation, where the synchronizer can start low.
The lane then sees no falling edge of ``rst_n``, and its turn registers keep their random start values until the first ``clk`` edge.
Without it, the check failed 6 ns into every run of the synthesized top from two of the three random starts.

To see the check fail, you can build the gate simulation of the synthesized top from its ``build.log.cmd`` (written by ``signoff run signoff/lpe_top.toml --only gatesim``) with a copy of ``lpe_lane.sv`` under ``build/`` in which every ST0 turn also raises the ST1 turn.
The ``+test=workload`` run then stops 1.2 us after the power-on reset is released, from random and all-ones starts alike:

.. code-block:: text

   [1.294 us] %Error: lpe_lane.sv:375: Assertion failed in lpe_tb.dut.u_u_lane0.g_write[0]: 'assert' failed.

Figures
~~~~~~~

The workload run prints two figures for the specification's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``pixels_per_cycle``
     - Pixels of the frames whose profiles matched, divided by the ``clk`` cycles from each frame's first to its last pixel pair.
       The k-th profile received belongs to the k-th frame sent.
     - at least 2.0
   * - ``drain_cycles``
     - The largest number of ``clk`` cycles from a frame's last pixel pair (``MARK`` tag 1) to the acceptance of its trailer.
     - at most 1,100

The run fails when it cannot measure one of them.

What the bench does not check
-----------------------------

* Record contents of bench frames, which only the case files predict.
* The point at which an overrun cuts a profile, and the exact cycle at which a configuration set racing ``pix_sof`` applies.
* ``STATUS`` and ``IRQ_STATUS`` timing beyond the polling limits (200 to 20,000 core cycles).
* ``lane_error``, which no run provokes, and ``IRQ_STATUS.dropped`` beyond the overrun chains.
* The six-cycle bank round trip, scan and test mode, which other checks cover.

Running the bench
-----------------

Sign-off runs the bench from ``designs/lpe_top.json``, whose bench entry lists the plusargs of the table:

.. code-block:: sh

   signoff run signoff/lpe_top.toml --only design,bench --out build/signoff/bench

You can also build and run it directly from the repository root.
Verilator then needs the SRAM model from the PDK, copied under ``build/`` with ``VERBOSE`` set to 0.
It also needs a behavioural model of ``sky130_fd_sc_hd__sdlclkp_4``, which you write to ``build/bench/sdlclkp.v`` as a latch that takes ``GATE | SCE`` while ``CLK`` is low, ANDed with ``CLK``.

.. code-block:: sh

   mkdir -p build/bench
   sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
     $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
     > build/bench/sky130_sram_2kbyte_1rw1r_32x512_8.v
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
     --top-module lpe_tb -Itb --Mdir build/bench/obj -o lpe_tb \
     rtl/common/lpe_pkg.sv rtl/common/lpe_[!p]*.sv rtl/lane/*.sv rtl/top/*.sv \
     build/bench/sdlclkp.v build/bench/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/lpe_tb.sv
   build/bench/obj/lpe_tb +test=overrun +seed=3 +period_ns=12.5

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run, as in the table
   * - ``+seed=N``
     - seed of the bench's random choices and of the ``hclk`` offset (default 1)
   * - ``+period_ns=T``
     - ``clk`` period in ns
   * - ``+cases=DIR``
     - folder of the case files (default ``tests/cases``)

To see a check fail, copy a case into a folder under ``build/``, change one ``EXPECT`` line and run with ``+cases`` pointing there.
The run then stops at that beat, for example ``BENCH FAIL sort: profile 1 beat 73: expected records 0x0104d03d 0x038147ff ..., seen records 0x0104d03d 0x038147fe``.
``python3 model/lpe_model.py decode`` prints the fields of a beat from such a line.
