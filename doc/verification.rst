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
   * - read data
     - ``hrdata`` keeps the data of the last accepted read in both cycles of every ERROR response and in the data phase of every write and of every transfer with ``hsel`` low, IDLE or BUSY.
       The bench takes that data from the first read accepted more than four ``hclk`` edges after ``hresetn`` rises, and forgets it when ``hresetn`` falls.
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
       An ended frame stops waiting once its trailer is queued in the result FIFO, and the bench does not predict how many trailers are queued when frames 5 and 6 start, so they may find no room.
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
       Reads refused addresses (aliases above the map, unaligned offsets and the hole at 0x02C) and every refused size, each aimed at a register whose value differs from that of the last accepted read, so that ``hrdata`` must keep the earlier data.
       The same reads then run back to back, so that most address phases fall in the second ERROR cycle of the transfer before, and reads accepted in a second ERROR cycle must return their register.
       Holds ``rst_n`` low, where ``HOST_CMD`` writes must answer ERROR with ``hrdata`` unchanged, a ``HOST_CMD`` read answers OKAY with 0, and the other registers work normally.
       Checks ``IRQ_STATUS`` write-one-to-clear and ``irq`` as the level of ``IRQ_STATUS & IRQ_ENABLE``, with a W = 100 frame setting ``window_error`` and ``profile_done``, and checks that cleared bits stay clear while the core is idle.
       Last, twelve refused frames send their events while the bench alternates ``IRQ_STATUS`` clears and reads back to back.
       Each read follows a clear, so the single event of a frame may show in one read at most.
     - DR3, DR4
     - 50 us
     - 0.06 s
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
       With the host's words in the record words of the window, ``rst_n`` is asserted in one frame and released after the next two have started, and then asserted for 40 ns in each cycle and half cycle of a beat, with columns in flight.
       No frame may start and no result may appear, the record words must read back unchanged (frames of four rows never report a peak), and a frame sent as soon as ``STATUS.core_ready`` is back must give its profile.
       After one release a frame starts in the first ``clk`` cycle and must be ignored, and a ``HOST_CMD`` write in the first ``hclk`` cycle must answer ERROR.
       24 resets follow a ``WINDOW`` write at steps of 9.7 ns, each followed by a dark frame, and ``sort.hex`` is played again.
     - DR3
     - 378 us
     - 0.5 s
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

Lane testbench
--------------

The lane testbench ``lpe_lane_tb`` (``tests/lane/lpe_lane_tb.sv``) drives one ``lpe_lane`` as ``dut`` through its own ports and checks the requests against the Column lane and Bank interface timing sections of the Karaj-LPE interface.
It reaches traffic that the top never makes, such as beats on the two interfaces in consecutive cycles and pixels at every edge of a reset.
Sign-off runs it as an extra bench of the lane, so it counts for the lane's coverage and mutants but not at a release.

Each interface has its own bank model of 512 random words.
A read registered at edge E reads the model at E+3 and its data is driven for the lane's input register at E+6, and a write registered at E is written at E+3.
When no read returns, the bench drives random read data, which the lane must not use.
The configuration inputs are held at the registers' reset values for TAPS = 7.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - reads
     - A beat taken at edge B gives reads of LB0, LB1, ST0 and ST1 of its column on its interface at edges B+1 to B+4, and no other read is made.
   * - writes
     - Every write belongs to a column in the lane on the same interface.
       A column writes exactly one LB word (LB0 for row slots 0 to 2, LB1 for 3 to 5, with bits 31:30 clear), ST0, ST1 and at most one record word, all within four cycles, after its reads and within 40 edges of its beat.
       Two write slots on one interface never overlap.
   * - status
     - ``stat_busy`` is high from each beat to the last cycle of its write slot and low otherwise, and ``stat_error`` stays low, because every beat is legal.
   * - reset
     - While ``rst_n`` is low, ``rd*_valid``, ``wr*_valid``, ``stat_busy`` and ``stat_error`` are low, and beats driven at its edges are never taken.
       A beat at the first edge after the release is taken.

.. list-table::
   :header-rows: 1
   :widths: 20 60 10 10

   * - Run
     - Content
     - Simulated
     - Wall
   * - ``+test=ports``
     - 40 pairs of beats on interfaces 0 and 1 in consecutive cycles, 40 pairs with interface 1 and then 0 in consecutive cycles, then six bursts of random legal traffic at four densities.
       Columns are random, with rows from 0 to 1,023.
     - 27 us
     - 0.01 s
   * - ``+test=reset +seed=3``
     - 16 resets under traffic, each asserted 0 to 3 cycles after a beat in the low or the high half of the cycle, held over 2 to 5 edges with a beat on a random interface at every one of them, and released just after an edge with a beat at the next edge.
       Then one reset of 60 cycles with beats and random ``pix_frame`` throughout.
     - 28 us
     - 0.01 s

Sign-off's gate simulation runs only the top-level testbench.
The lane testbench was also built on the flattened synthesized and final lane netlists that ``signoff run signoff/lpe_lane.toml --only gatesim`` writes, and both runs passed from three random starts and from all ones.
You can build it directly with the clock gate model of the section below:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
     --top-module lpe_lane_tb --Mdir build/lane_bench/obj -o lpe_lane_tb \
     rtl/common/lpe_pkg.sv rtl/common/lpe_clock_gate.sv rtl/lane/*.sv \
     build/bench/sdlclkp.v tests/lane/lpe_lane_tb.sv
   build/lane_bench/obj/lpe_lane_tb +test=reset +seed=3 +period_ns=12.5

Mutants
-------

Sign-off draws its mutants from the RTL and counts a mutant as caught when a bench run fails on it.
Each survivor is answered with a better test, seen failing on the mutant and passing on the design, or with a proof that no legal input shows it at the ports.
The design and the draw are never changed to remove one.

.. list-table:: Sign-off's mutant check, release 1.0 bench and this bench
   :header-rows: 1

   * - Level
     - Bench
     - Whole draw caught
     - Control caught
     - Survivors
   * - ``lpe_top``
     - release 1.0
     - 30 of 30
     - 18 of 20
     - 97, 110
   * - ``lpe_top``
     - this bench
     - 30 of 30
     - 19 of 20
     - 97
   * - ``lpe_lane``
     - release 1.0
     - 30 of 30
     - 18 of 20
     - 96, 99
   * - ``lpe_lane``
     - this bench, with the lane testbench
     - 30 of 30
     - 19 of 20
     - 99

The figures come from ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants`` on each level, and for release 1.0 from its sign-off run.
Mutants that sign-off proved equivalent are replaced in its draw and are not counted above.
At a release only the top-level bench counts, which catches 18 of the lane's 20 control mutants.

.. list-table:: Survivors of release 1.0
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Outcome
     - Evidence
   * - top 110, ``refuse`` stuck at 0 in the load of ``hrdata``
     - Caught by the read data check of ``+test=ahb``: ``hrdata`` takes the value of the refused register in the first ERROR cycle.
     - ``+test=ahb``
   * - lane 96, ``beat_port`` inverted in ``port_busy[1]``
     - Caught by the lane testbench, whose runs both put beats on the two interfaces in consecutive cycles: the second beat is refused, and the lane's assertion that no beat meets a busy interface fails.
     - lane testbench ``+test=ports`` and ``+test=reset +seed=3``
   * - top 97, ``u_lane0.beat_valid`` never reset
     - Equivalent at the ports of ``lpe_top``.
       The lane testbench catches the same mutation in ``+test=reset``, where pixels arrive while ``rst_n`` is low.
       The lane's assertion that no beat meets a busy interface fails inside the reset, and with assertions compiled out (``verilator --no-assert``) the bench fails after the release on a read request that no beat asked for.
     - lane reset proof, composition below
   * - lane 99, ``frame_open`` stuck at 0
     - Changes only ``wr*_data`` in cycles where ``wr*_valid`` is low, which the interface leaves undefined and the top never writes.
       It stays a survivor, because sign-off compares every output in every cycle.
     - lane reset proof, case ``frame_open``

``tests/mutants/mutant_check.py`` applies each of these mutations by hand to a copy of ``rtl/``, builds the bench that should see it and runs it.
It first runs the unmutated copy, which must pass every run.
Top 110, lane 96 and the mutation of top 97 at the lane's ports must fail a run.
So must bit 22 of the host write data stuck at 0 (``host_write_bit``), which changes the record words that ``+test=reset_core`` reads back after its resets under pixel traffic, so that this new check is seen to fail.
Top 97 on the top-level bench and lane 99 on the lane testbench are expected to pass every run, as the proof says.

.. code-block:: sh

   python3 tests/mutants/mutant_check.py --out OUT [NAME ...]

The run of this release gave ``PASS``.
The design passed all runs, and the mutants did as expected:

* ``hrdata_refuse`` failed ``+test=ahb`` with ``hrdata shows 0x02000000 in the first ERROR cycle of read 0x008``.
* ``host_write_bit`` failed ``+test=reset_core +seed=5`` with ``bank 0 word 0x00c reads 0x5c800000 after the core resets, written 0x5cc00000``.
* ``lane_beat_valid_reset`` failed ``+test=reset`` and ``lane_port_busy`` failed ``+test=ports``, both on the lane's assertion that no beat meets a busy interface.
* ``lane0_beat_valid_reset_top`` passed ``+test=reset_core +seed=5`` and ``+test=reset_both +seed=11``, and ``lane_frame_open`` passed both lane runs.

Lane reset proof
~~~~~~~~~~~~~~~~

``tests/equivalence/lane_reset_proof.py`` builds a miter of the lane and a copy with the mutation (``lane_pair.sv`` and ``lane_miter.sv``), and runs SBY on it.
Each step of the miter is half a ``clk`` period, and the clock gate is modelled as the kit cell behaves, a latch that takes ``GATE | SCE`` while ``CLK`` is low, ANDed with ``CLK`` (``multiclock on``).
The lane's own immediate assertions are removed, because they check the lane and not the equivalence.
The proof assumes only what the top guarantees to every lane, with ``test_mode`` at 0:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assumption
     - Reason in the top
   * - The run starts with ``rst_n`` low, and registers without a reset start at any value in each copy.
     - The chip starts with a power-on reset.
   * - ``rst_n`` may fall in any step, rises only in a step where ``clk`` is low, and is low in the two steps before it rises.
     - The lanes' ``rst_n`` is the second stage of the core reset synchronizer, which clears at once and rises only at the ``clk`` edge after the one where its first stage rose.
   * - Inputs other than ``clk`` and ``rst_n`` change only at a rising edge of ``clk`` or while ``rst_n`` is low.
     - Every lane input comes from a ``clk`` register of the packer, the frame control or the crossbar, and some of them are cleared by the same reset.
   * - ``pix_valid`` is low in every step where ``clk`` and ``rst_n`` are both low, which is what the next edge samples.
     - ``pix_valid`` is the packer's ``lane_valid``, which the same reset clears at once.

It asserts in every step that ``rd*_valid``, ``rd*_addr``, ``wr*_valid``, ``wr*_addr``, ``stat_busy``, ``stat_error`` and ``scan_out`` are equal, and that ``wr*_data`` are equal wherever ``wr*_valid`` is high.
Lemmas make the induction short: the control registers are equal, except the mutant's ``beat_valid`` inside a reset, which is 0 after an edge inside the reset, and every gated register is equal while its stage is valid.
One more lemma keeps the row slot of a valid stage below 6, because the model reads an undefined value, free in each copy, for a slot beyond the line buffer's ring.
The proof is a k-induction of depth 4 on ``smtbmc yices``.
The lane's widest sum has 19 bits, far from the 64-bit sums where the installed Yices is not trusted, and the two proofs below also pass with ``--solver z3`` (in 61 s and 63 s).

.. list-table:: ``python3 tests/equivalence/lane_reset_proof.py --out OUT``
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - ``beat_valid_reset`` (top 97 in any lane)
     - prove, depth 4
     - PASS, in 36 s
   * - ``frame_open`` (lane 99)
     - prove, depth 4
     - PASS, in 31 s
   * - ``beat_valid_reset_cover``: the miter reaches a write request
     - cover, depth 48
     - reached in step 31
   * - ``beat_valid_reset_pixels_in_reset``: the same mutant with ``pix_valid`` free inside the reset
     - BMC, depth 24, without lemmas
     - fails at step 3 on the equality of the ports (a read request after the release)
   * - ``port_busy`` (lane 96)
     - BMC, depth 24, without lemmas
     - fails at step 5 on the equality of the ports

The script fails when the proof is not PASS, when the cover is not reached, or when a control does not fail on the equality of the ports.
Earlier attempts without lemmas did not decide: ``abc pdr`` was stopped after about 15 minutes at frame 38, ``dprove`` in ABC left the reduced miter undecided after 100 s, and a k-induction of depth 44 on ``smtbmc yices`` was stopped after about 20 minutes in its base case at step 33.

The composition to the top's ports rests on the structure of ``lpe_top``:

* The four assumptions hold for every lane, as the table gives.
* A lane's ``wr*_data`` reaches only the crossbar, which selects it together with its ``wr*_valid`` by the same select registers and registers both, and the bank station registers both again.
  The SRAM writes ``din0`` only while ``csb0`` is low, which is the station's registered ``wr_valid``, and the readout's data is selected only while its own write is valid.
  Nothing else reads the lane's write data.
* So at every edge both tops write the same words to the same addresses, their SRAM contents and all other registers stay equal, and every lane gets the same inputs in both.
  By the lane proof its requests, status and valid write data stay equal, so every port of ``lpe_top`` is equal in every cycle.

Test mode is outside the proof, because with ``test_mode`` at 1 the lanes get the raw reset and their clock gates stay open.
Sign-off holds ``test_mode`` at 0.

What the bench does not check
-----------------------------

* Record contents of bench frames, which only the case files predict.
* The point at which an overrun cuts a profile, and the exact cycle at which a configuration set racing ``pix_sof`` applies.
* The register lags that the interface gives for ``STATUS``, ``FRAME_COUNT``, ``IRQ_STATUS`` and ``HOST_RDATA``, beyond the polling limits (200 to 20,000 core cycles).
* ``lane_error``, which no run provokes, and ``IRQ_STATUS.dropped`` beyond the overrun chains.
* The six-cycle bank round trip, scan and test mode, which other checks cover.
* A reset's edge at each point of a frame start or a host command, and the windows that the interface gives around each reset's fall and rise, which the reset edge bench sweeps in 100 ps steps (``make reset-bench``, Karaj-LPE project checks, section Reset edge bench).
  Zero-delay simulation clears every flip-flop of a reset at one instant, so no RTL simulation shows a register sampling another domain's reset while it spreads, and ``make rdc-check`` checks that structure on the netlists instead.
* The write data of the lane testbench, which only the top-level cases predict.
* ``stat_error`` at the lane's ports, because an illegal beat stops the run on the lane's own assertion that no beat meets a busy interface.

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
