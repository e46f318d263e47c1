Karaj-LPE interface
===================

Karaj-LPE takes two 10-bit pixels per cycle from the sensor receiver, finds the laser-line peaks of every column, and returns each column's four strongest peaks on a 64-bit result bus during the frame gap.
You control it through 32-bit AHB-Lite registers.
You can verify the top level (``lpe_top``) and the column lane (``lpe_lane``) from the ports and registers given here, with timing exact to the cycle wherever a test depends on it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Logic
   * - core
     - ``clk``
     - 12.5 ns (80 MHz)
     - 50 ns
     - pixels, lanes, crossbar, banks, readout, result bus
   * - fabric
     - ``hclk``
     - 20 ns (50 MHz)
     - 50 ns
     - AHB slave and its registers

The two clocks are asynchronous.
Inputs are sampled and outputs are launched on the rising edge of their clock.

``rst_n`` resets the core and ``hresetn`` resets the AHB side.
Both are active low.
Each is asserted asynchronously in its own domain and released there through a two-stage synchronizer.
The other domain sees it through a two-stage synchronizer of its own clock, two or three edges after the reset falls or rises.
The handshakes between the domains keep their state through either reset, and after each reset their ends wait a few cycles before they take or send a word (Karaj-LPE specification, section Crossings).
A reset must be held low for at least 40 ns (two ``hclk`` periods).
The AHB slave ignores transfers sampled at the first two ``hclk`` edges after ``hresetn`` rises and serves one sampled at the third.
The core's pixel input register likewise takes pairs from the third ``clk`` edge after ``rst_n`` rises.
The edge counts in this section hold when each synchronizer takes a change at the first edge after it.
A change that comes within a flip-flop's setup time of an edge can be taken one edge later, which moves a count by one.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Core side
     - AHB side
   * - ``rst_n`` alone
     - All core registers are cleared (frame state, frame count, readout, result FIFO and lanes).
       ``res_valid`` is low and pixels are ignored.
       SRAM contents are kept.
       After release the core ignores ``pix_sof`` until it has received the whole configuration again.
     - Registers keep their values.
       The configuration and status handshakes restart, and the whole configuration is sent again.
       ``HOST_CMD`` writes sampled at the first two ``hclk`` edges after ``rst_n`` falls are still taken with OKAY.
       From the third edge on they answer ERROR, up to the second ``hclk`` edge after ``rst_n`` rises, and one sampled at the third edge is served.
       A command taken before the ERROR answers begin whose access has not completed ends without ``host_done``.
       A command taken after the rise completes within the figures of the Register lag table.
       ``STATUS.host_busy`` then clears within four ``hclk`` edges of the fall, ``host_refused`` stays clear, ``HOST_RDATA`` keeps its value, and a write may or may not have reached its word.
       ``STATUS.core_ready`` is low until the configuration has arrived.
       Events not yet in ``IRQ_STATUS`` are lost.
   * - ``hresetn`` alone
     - At the third ``clk`` edge after ``hresetn`` falls the core stops taking words over the handshakes and drops its received configuration, so it takes no new frame until the configuration has been sent again.
       A ``pix_sof`` that the core samples at the first or second ``clk`` edge after the fall still starts its frame, and one sampled at the third edge may or may not.
       Either way a frame that starts uses the whole configuration that the core held.
       A frame in progress, its write-back and its readout finish normally.
       A host command that the core has started finishes, but its result is lost, and one that it has not started is dropped.
     - Every AHB register returns to its reset value, and the whole configuration (reset values) is sent to the core again.
       A ``HOST_CMD`` write sampled at the third ``hclk`` edge after ``hresetn`` rises is served like any other.
       ``FRAME_COUNT`` and the ``STATUS`` bits that the core reports (``halted``, ``frame_active``, ``readout_active``) read 0 until the first status transfer after the release has arrived, which a read sees at the latest at the 14th ``hclk`` edge after the rise.
       ``FRAME_COUNT`` then shows the core's count, which only ``rst_n`` clears.
       Core events up to the second ``clk`` edge after ``hresetn`` rises are lost.

Apart from the ``HOST_CMD`` writes taken at the first two ``hclk`` edges after ``rst_n`` falls, no port accepts a transfer while the logic behind it is in reset.
While the core is in reset, ``pix_valid`` is ignored and ``res_valid`` is low.
While the AHB side is in reset, ``hreadyout`` is high and ``hresp`` is OKAY, and no register is written.

Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``pix_valid``
     - 1
     - in
     - a pixel pair is present
   * - ``pix_data``
     - 20
     - in
     - two pixels, stream position ``2i`` in bits 9:0 and ``2i+1`` in bits 19:10
   * - ``pix_sof``
     - 1
     - in
     - with the first pair of a frame
   * - ``pix_eol``
     - 1
     - in
     - with the last pair of every row
   * - ``pix_eof``
     - 1
     - in
     - with the last pair of the frame, together with ``pix_eol``

The flags are read only when ``pix_valid`` is high.
``pix_valid`` may stay high for whole rows and frames (two pixels per cycle, a 512-pixel row every 256 cycles, rows back to back) and may drop at any pair.
A row holds exactly W pixels (the window width, below), so W/2 pairs.
A frame holds from 1 to 1,024 rows.
The frame gap, from ``pix_eof`` to the next ``pix_sof``, should be at least 1,100 cycles so that the profile can be sent before the next frame overruns it.

Stream position ``p`` (0 to W-1) within a row maps to the absolute sensor column a as follows:

* ``a = S + p`` when the window is not mirrored
* ``a = S + W - 1 - p`` when it is mirrored

Frames
------

A ``pix_sof`` starts a frame only when all of the following hold, and is otherwise ignored together with the rest of its frame:

* the core has received the configuration since the last reset (a later set still in transit does not stop frames, which use the set the core holds)
* ``CTRL.enable`` has been applied (and the core is therefore not halted)
* no frame is open
* fewer than four ended frames are waiting for their profiles (otherwise ``IRQ_STATUS.dropped`` is set)

An ended frame stops waiting once the readout has queued its trailer in the result FIFO, which holds 16 beats and two more in its output registers, so more profiles can wait for the host while ``res_ready`` is low.
A frame that starts is counted (``FRAME_COUNT``, 16 bits, cleared by ``rst_n``) and always produces exactly one profile, which ends with a trailer beat.
At its start the core copies the configuration registers into shadow registers, which stay fixed for the frame.
A configuration set that reaches the core in the same cycle as the ``pix_sof`` applies from the next frame.

.. list-table:: Frame outcomes
   :header-rows: 1

   * - Case
     - Bank requests
     - Profile
     - Flags
   * - light frame, legal window, every row W pixels
     - all rows
     - 2W beats, then the trailer
     - none
   * - dark frame (``CTRL.dark``)
     - all rows, updating background and noise floor without inserting a peak
     - trailer only
     - ``dark``
   * - illegal window (below)
     - none
     - trailer only
     - ``window_error``
   * - ``pix_sof`` fewer than 32 cycles after the previous frame's ``pix_eof``
     - none
     - trailer only
     - ``early_start``
   * - a row of another length than W, a ``pix_eof`` without ``pix_eol``, more than 1,024 rows, or a ``pix_sof`` inside an open frame
     - stop from that pair for the rest of the frame
     - trailer only
     - ``row_error``

A frame gets every flag whose condition holds.
A ``pix_sof`` inside an open frame closes that frame with ``row_error`` and does not start a new one.
A refused frame (``window_error`` or ``early_start``) stays open until its ``pix_eof``, and its trailer follows that pair.
The early-start interval counts ``clk`` cycles from the ``pix_eof`` pair to the ``pix_sof`` pair.
A ``pix_sof`` 31 cycles after the ``pix_eof`` is therefore refused, and one 32 cycles after is taken.
The trailer's rows field counts every ``pix_eol`` pair of the frame, after an error too, up to 1,024.
Its ``dark`` flag is the frame's ``CTRL.dark`` as loaded at ``pix_sof``, also in a refused frame.
A frame with ``row_error`` makes no readout bank read, so no peak of an earlier frame is sent under its count.

Window
~~~~~~

The window is start ``S``, width ``W`` and mirror, written together in ``WINDOW``, so a frame never sees half a window.
It is legal when W is a multiple of 8, 64 <= W <= 512 and S + W <= 512.
These rules give each bank exactly one column every four cycles, with no two requesters at one bank, also across row boundaries.
The core checks the set when it loads the shadow registers at ``pix_sof``.

Background and dark frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

Background is stored per absolute column, so moving or mirroring the window keeps it.
SRAM contents are undefined at power-up.
A seeding dark frame makes all later results independent of them in the columns that its row 0 reaches.
A dark frame seeds when ``CTRL.seed`` is set at its start, or when it is the first dark frame with bank requests since ``rst_n`` (a refused dark frame does not count, and one that a row error stops does).

Result bus
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``res_valid``
     - 1
     - out
     - a beat is present
   * - ``res_ready``
     - 1
     - in
     - the host takes the beat
   * - ``res_data``
     - 64
     - out
     - two peak records, or the trailer
   * - ``res_last``
     - 1
     - out
     - the beat is the trailer

A beat moves in each cycle in which ``res_valid`` and ``res_ready`` are both high.
Once ``res_valid`` is high, it and the data stay unchanged until the beat moves.
``res_ready`` may be held low for any time.

A profile is sent after the frame's last write-back.
It covers the window's columns in stream order (``p`` = 0 to W-1), two beats per column:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``res_data[31:0]``
     - ``res_data[63:32]``
   * - first of the column
     - rank 0 record
     - rank 1 record
   * - second of the column
     - rank 2 record
     - rank 3 record

Rank 0 is the entry with the largest key.
Equal keys are ordered by slot (0 first).
An entry whose key is 0 is empty, sorts last and is sent as ``32'h0000_0000``.
A record is never zero.
After reading a column the readout writes its ST1 word back as empty.

Peak record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:22
     - ``row``
     - peak row m within the frame
   * - 21:11
     - ``sum``
     - ``max(1, S0 >> 2)``, with S0 the sum of the five background-subtracted samples of rows m-2 to m+2
   * - 10:0
     - ``moment``
     - ``S1 >>> 2`` in two's complement, with S1 = sum of (k x sample of row m+k) for k = -2 to 2

The host finds the peak's sub-row position as ``row + moment / sum``.

Trailer
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - count
     - ``FRAME_COUNT`` including this frame (1 for the first frame after ``rst_n``)
   * - 16
     - ``overrun``
     - the profile was cut short by the next frame
   * - 17
     - ``window_error``
     -
   * - 18
     - ``row_error``
     -
   * - 19
     - ``early_start``
     -
   * - 20
     - ``dark``
     -
   * - 21
     - ``lane_error``
     - a lane saw a beat while its bank interface was busy
   * - 31:22
     -
     - zero
   * - 42:32
     - rows
     - rows received in the frame (up to 1,024)
   * - 63:43
     -
     - zero

Readout overrun
~~~~~~~~~~~~~~~

A frame that starts with bank requests while a readout is running wins.
The readout makes no bank request from the ``pix_sof`` cycle on, stops at a beat boundary, and sends the trailer with ``overrun`` set, so the host receives a prefix of the profile and then its trailer.
Columns whose lists were not cleared are cleared by the new frame's row 0.
Dark frames make bank requests, so they overrun a readout too.
Refused frames make no bank request and do not overrun a readout.
Profiles are always sent in frame order.

Throughput and drain
~~~~~~~~~~~~~~~~~~~~

Pixels are taken at two per cycle with no stall.
With ``res_ready`` held high, a W = 512 profile (1,024 beats and the trailer) has its trailer accepted at most 1,100 cycles after the frame's last pixel pair.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``hclk``, ``hresetn``
     - 1
     - in
   * - ``hsel``, ``hwrite``, ``hready``
     - 1
     - in
   * - ``haddr``
     - 12
     - in
   * - ``htrans``
     - 2
     - in
   * - ``hsize``
     - 3
     - in
   * - ``hwdata``
     - 32
     - in
   * - ``hreadyout``, ``hresp``
     - 1
     - out
   * - ``hrdata``
     - 32
     - out
   * - ``irq``
     - 1
     - out

``irq`` is a level output, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.
A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.
Every register access completes with zero wait states.
Only word accesses (``hsize`` = 2) to the addresses below are served.
Any other size or address, and a ``HOST_CMD`` write while the core is in reset, gets the two-cycle ERROR response (``hreadyout`` low with ``hresp`` high, then both high) and changes nothing.
The master may place the next transfer in the second ERROR cycle, and it is served like any other.
Writes to read-only registers are ignored.

``hrdata`` changes only in the data phase of an accepted read, where it carries the register's value.
In every other cycle it keeps the data of the last accepted read, so a refused read shows that data during both of its ERROR cycles and after them.
After ``hresetn``, ``hrdata`` is undefined until the first read that is accepted after the release.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C50_4510 + TAPS
     - [31:8] 0x4C5045, [7:4] version 1, [3:0] TAPS
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``, [1] ``dark``, [2] ``seed``
   * - 0x08
     - ``WINDOW``
     - RW
     - 0x0200_0000
     - [9:0] start S, [25:16] width W, [31] mirror
   * - 0x0C
     - ``THRESH``
     - RW
     - 0x0040_0010
     - [9:0] offset, [23:16] gain (4.4 fixed point)
   * - 0x10
     - ``AVG``
     - RW
     - 0x33
     - [2:0] background shift, [6:4] noise shift
   * - 0x14
     - ``COEF0``
     - RW
     - by TAPS
     - coefficients 0 to 3 in [5:0], [13:8], [21:16], [29:24]
   * - 0x18
     - ``COEF1``
     - RW
     - by TAPS
     - coefficients 4 to 6 in [5:0], [13:8], [21:16]
   * - 0x1C
     - ``STATUS``
     - RO
     - 0
     - [0] ``core_ready``, [1] ``halted``, [2] ``host_busy``, [3] ``host_refused``, [4] ``frame_active``, [5] ``readout_active``
   * - 0x20
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``profile_done``, [1] ``window_error``, [2] ``row_error``, [3] ``overrun``, [4] ``early_start``, [5] ``lane_error``, [6] ``host_done``, [7] ``dropped``
   * - 0x24
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x28
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames started since ``rst_n``
   * - 0x30
     - ``HOST_ADDR``
     - RW
     - 0
     - [8:0] word address, [11:9] bank
   * - 0x34
     - ``HOST_WDATA``
     - RW
     - 0
     - write data
   * - 0x38
     - ``HOST_CMD``
     - WO
     - 0
     - [0] go, [1] write (1) or read (0), and the register reads as 0
   * - 0x3C
     - ``HOST_RDATA``
     - RO
     - 0
     - data of the last completed read

Coefficient k multiplies row ``r - TAPS + 1 + k`` (the oldest row first).
Only the first TAPS coefficients exist, and the other fields read as 0.
Their reset values are (4, 8, 4) for TAPS = 3, (1, 4, 6, 4, 1) for TAPS = 5 and (1, 2, 3, 4, 3, 2, 1) for TAPS = 7.

Unused bits read as 0.
``STATUS.frame_active`` is set while a frame that was taken (a refused one too) is open or its last pairs are still in the packer.
``STATUS.readout_active`` is set while an ended frame waits for its readout or the readout runs, until its trailer is queued.

``IRQ_STATUS`` bits are set by core events, which are never lost except to a reset, and are cleared by writing 1.
``profile_done`` is set when the host accepts a trailer, and ``window_error``, ``row_error``, ``overrun``, ``early_start`` and ``lane_error`` when the readout queues the trailer that carries them.
``dropped`` is set at the dropped ``pix_sof``, and ``host_done`` when a command completes.

``STATUS``, ``FRAME_COUNT``, ``IRQ_STATUS`` and ``HOST_RDATA`` reach the AHB side through the handshakes between the clocks, so they lag the core.
The table gives, for each change, the latest ``hclk`` edge at which a read sees it, counted from the edge named and allowing for a transfer already in flight.
A read sees the change when its address phase is sampled at that edge or later, and ``irq`` follows ``IRQ_STATUS`` at the same edge.
The figures are derived in the Karaj-LPE specification, section Register lag.

.. list-table:: Register lag
   :header-rows: 1

   * - Change
     - Counted from
     - Latest ``hclk`` edge
   * - ``STATUS.halted``, ``frame_active`` or ``readout_active``, ``FRAME_COUNT``, or an ``IRQ_STATUS`` bit other than ``host_done``
     - the ``clk`` edge of the core event (for example the edge at which the host accepts a trailer)
     - 12th
   * - ``STATUS.core_ready`` set
     - the ``hclk`` edge that ends the data phase of the last configuration write
     - 14th
   * - ``IRQ_STATUS.host_done`` set and ``HOST_RDATA`` loaded by a completed command
     - the ``hclk`` edge that ends the data phase of its ``HOST_CMD`` write
     - 14th
   * - ``STATUS.host_busy`` clear after a completed command
     - the same
     - 15th
   * - ``STATUS.host_refused`` set and ``host_busy`` clear for a command that the core refuses
     - the same
     - 11th

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``WINDOW``, ``THRESH``, ``AVG``, ``COEF0`` and ``COEF1`` form the configuration.
After any write to one of them, and after either reset, the AHB side sends the whole set to the core by a request and acknowledge handshake with held data.
``STATUS.core_ready`` is clear from the end of the data phase of a configuration write until the core has acknowledged the handshake that carries the latest set.
The core applies ``CTRL.enable`` at once and everything else at the next frame start.

Halting and host bank access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is halted when ``CTRL.enable`` is clear and no frame, write-back or readout is active (a running readout finishes first).
The readout ends when it has queued its trailer, so ``halted`` can rise while up to 18 beats still wait for ``res_ready``.
Halting does not wait for a ``pix_sof``.
``STATUS.halted`` shows it.

The host reads or writes one bank word at a time through ``HOST_ADDR``, ``HOST_WDATA`` and ``HOST_CMD``.
A command uses ``HOST_ADDR`` and ``HOST_WDATA`` as they are when ``HOST_CMD`` is written, and a ``HOST_CMD`` write with go clear does nothing.
A command is accepted only while the core is halted and no other command is in progress.
Otherwise it is refused.
The command handshake is idle again before ``STATUS.host_busy`` clears, and from the third ``hclk`` edge after either reset, so a command written while ``host_busy`` reads clear is never refused because of it.
A refused command accesses nothing and sets ``STATUS.host_refused`` until the next command.
An accepted command sets ``STATUS.host_busy`` until it completes, then sets ``IRQ_STATUS.host_done``.
A read's data is then in ``HOST_RDATA``.
If ``CTRL.enable`` is set while a command is in progress, the core completes the command before it takes a frame.
The AHB bus never waits on the core beyond a register access.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - same SRAM word read on port 1 and written on port 0 in one cycle
     - The read returns undefined data.
       The design never issues such a pair.
       Within a frame the visits to one column are at least 32 cycles apart, and each visit's writes reach the SRAM within 21 cycles of its beat.
       The readout writes ST1 only after its read, and host accesses run alone.
   * - two lane interfaces at one bank
     - Cannot happen, because with a legal window the mapping is a permutation of the eight banks.
   * - host command against readout or frame start
     - Host commands run only while halted, and frames are taken only when no command is in progress.
   * - readout against a frame start
     - The frame wins (readout overrun).
   * - configuration commit against ``pix_sof``
     - A set that arrives in the ``pix_sof`` cycle applies from the next frame.
   * - AHB access while the core is in reset
     - Registers are read and written normally. ``HOST_CMD`` writes answer ERROR, and ``HOST_CMD`` reads answer OKAY with 0 as at any other time.
   * - ``CTRL.enable`` cleared during a frame
     - The frame, its write-back and its readout finish, then the core halts.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``scan_en``
     - 1
     - shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - 1 in each test mode, where it selects the raw resets and enables the clock gates
   * - ``scan_in``, ``scan_out``
     - 8
     - chains 0 to 3 through lanes 0 to 3, chains 4, 6 and 7 through the top's ``clk`` flops, chain 5 through the ``hclk`` flops

In the RTL ``scan_out`` is tied low, and the chains are stitched by the flow.

Column lane
-----------

Each of the four lanes (``u_lane0`` to ``u_lane3``) processes one pixel every two cycles.
Lane k takes pixel k of each four-pixel beat.
All pins of a lane are placed on its east edge.

.. list-table:: Lane ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - core clock, synchronized core reset (raw reset in test mode)
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 1
     - in
     - scan
   * - ``scan_out``
     - 1
     - out
     - scan
   * - ``pix_frame``
     - 1
     - in
     - a frame with bank requests is open (enable of the lane's clock gate)
   * - ``pix_valid``
     - 1
     - in
     - a beat for this lane
   * - ``pix_port``
     - 1
     - in
     - bank interface j of the beat (beat index n mod 2)
   * - ``pix_data``
     - 10
     - in
     - raw pixel
   * - ``pix_col``
     - 9
     - in
     - absolute column a
   * - ``pix_row``
     - 10
     - in
     - row r within the frame
   * - ``cfg_dark``
     - 1
     - in
     - the frame is dark
   * - ``cfg_seed``
     - 1
     - in
     - the dark frame seeds
   * - ``cfg_coef``
     - 6 x TAPS
     - in
     - coefficient k in bits 6k+5:6k
   * - ``cfg_gain``
     - 8
     - in
     - threshold gain, 4.4 fixed point
   * - ``cfg_offset``
     - 10
     - in
     - threshold offset
   * - ``cfg_bg_shift``, ``cfg_noise_shift``
     - 3
     - in
     - averaging shifts
   * - ``rd0_valid``, ``rd1_valid``
     - 1
     - out
     - read request
   * - ``rd0_addr``, ``rd1_addr``
     - 9
     - out
     - word address ``8q + w``
   * - ``rd0_data``, ``rd1_data``
     - 32
     - in
     - read data
   * - ``wr0_valid``, ``wr1_valid``
     - 1
     - out
     - write request
   * - ``wr0_addr``, ``wr1_addr``
     - 9
     - out
     - word address
   * - ``wr0_data``, ``wr1_data``
     - 32
     - out
     - write data
   * - ``stat_busy``
     - 1
     - out
     - a column is in the lane, between its beat and its last write request
   * - ``stat_error``
     - 1
     - out
     - pulsed for one cycle when a beat came while its interface was busy

``cfg_*`` inputs are stable from one cycle before a frame's first beat to the frame's last write request.
Every lane output is driven by a register.
``wr0_data`` and ``wr1_data`` are defined only in cycles where their ``wr*_valid`` is high.

The lane's ``rst_n`` is asserted at any time, held low over at least one whole ``clk`` cycle and released just after a ``clk`` edge.
While it is low, ``pix_valid`` is ignored at every edge, and ``rd*_valid``, ``wr*_valid``, ``stat_busy`` and ``stat_error`` are low.
The lane takes a beat at the first edge after the release.

Bank interface timing
~~~~~~~~~~~~~~~~~~~~~

Cycle numbers below count rising edges of ``clk``.
The lane captures a beat (``pix_valid`` high) at edge B.
Interface j = ``pix_port`` then drives four read requests from its request register, at edges B+1 to B+4, for the words LB0, LB1, ST0 and ST1 of column ``q = a >> 3``.
A read request registered at edge E has its data captured by the lane's input register at edge E+6, so the four words arrive at edges B+7 to B+10.
This round trip is the same for every bank, window and mirror setting.

Beats alternate between the two interfaces, and each interface gets a beat at most every four cycles, so its read port is never asked twice in one cycle.
Beats on the two interfaces may come in consecutive cycles.
The lane issues the column's writes from its request register later, one word per cycle, in a four-cycle slot of its own choosing that never overlaps another column's slot on the same interface.
A write request registered at edge E reaches the SRAM at edge E+3.

Bank words
----------

Banks are interleaved by absolute column.
Column a is held in bank ``b = a mod 8`` as local column ``q = a div 8``, and its word w is at address ``8q + w``.

.. list-table::
   :header-rows: 1

   * - w
     - Word
     - Bits
   * - 0
     - LB0
     - line-buffer slots 0, 1, 2 in [9:0], [19:10], [29:20]
   * - 1
     - LB1
     - line-buffer slots 3, 4, 5 in [9:0], [19:10], [29:20]
   * - 2
     - ST0
     - [13:0] background (10.4 fixed point), [20:14] noise floor (5.2 fixed point), [30:21] previous filtered value, [31] rising flag
   * - 3
     - ST1
     - key of slot i in [8i+7:8i]
   * - 4 to 7
     - REC0 to REC3
     - peak records

Line-buffer slot ``r mod 6`` holds the background-subtracted sample of row r.
Bits 31:30 of LB0 and LB1 are written as 0.

Lane processing
---------------

For a pixel x of row r in column a, with stored background B, noise floor N, previous filtered value F' and rising flag R:

1. The background is subtracted, giving ``d = max(0, x - (B >> 4))``.
2. The sample d replaces line-buffer slot ``r mod 6``, so the lane holds rows r-6 to r.
3. The filter is centred on row ``c = r - (TAPS-1)/2`` and gives
   ``F = min(1023, (sum over k of coef_k x d(r-TAPS+1+k)) >> 4)``.
4. The threshold is ``T = min(1023, ((N x gain) >> 6) + offset)``.
5. A peak at row ``m = c - 1`` is found when R = 1, F' >= F and F' > T, in a light frame, at rows ``r >= TAPS + 1``.
   Earlier rows of a frame never report a peak, so line-buffer and tracker contents of an earlier frame are never used.
6. The record is formed from the samples of rows m-2 to m+2, and the key is ``max(1, F' >> 2)``.
7. For insertion, the weakest slot is the one with the smallest key (the lowest slot on equal keys, so an empty slot is taken first).
   If the new key is larger than that slot's key, the slot's key and record are replaced.
   An equal key keeps the stored entry.
8. ST0 is written back with ``F' = F`` and ``R = (F > F')``.

In row 0 of every frame, ST1 is taken as empty and F' and R as 0, and all three are written back.

Dark frames do steps 1 to 3 and 8 but insert nothing, and update the background and noise floor.
With ``diff = (x << 4) - B`` and ``dev = min(31, |x - (B >> 4)|)``, the updates are:

* ``B = B + (diff >>> bg_shift)``
* ``N = N + (((dev << 2) - N) >>> noise_shift)``

Shifts are arithmetic, rounding toward minus infinity.
In row 0 of a seeding dark frame, ``B = x << 4`` and ``N = 0`` instead.
Light frames keep B and N.
