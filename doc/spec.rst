Karaj-LPE specification
=======================

Karaj-LPE finds the laser line in every column of a sheet-of-light sensor.
The receiver beside it delivers two 10-bit pixels per cycle at 80 MHz, in rows of up to 512 columns.
Four column lanes each take one pixel every two cycles.
A lane subtracts the column's background, filters five rows vertically, detects local maxima above an adaptive threshold and keeps the four strongest peaks of the column in a sorted list.
During the frame gap a readout engine sends every column's list to the host on a 64-bit result bus.
You control the core through 32-bit AHB-Lite registers.

The design is built in sky130hd as two levels.
The top level (``lpe_top``) holds the pixel packer, eight SRAM banks with their stations, the 4x8 crossbar, the readout engine, the result FIFO and the AHB slave.
The column lane (``lpe_lane``) is hardened once and placed four times beside the crossbar.
The ports, registers, frame rules, word layouts and bank interface timing are given in the Karaj-LPE interface, and are not repeated here.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Figure
   * - core clock
     - 80 MHz
   * - pixel rate
     - 2 pixels per cycle, a 512-pixel row every 256 cycles
   * - lanes
     - 4, each one pixel every 2 cycles, 6,541 cells (12,500 planned, corrected to the synthesized count)
   * - top level
     - 9,000 cells planned, 8 macros ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - column state
     - 8 words of 32 bits per column, 512 columns
   * - bank round trip
     - 6 cycles, the same for every bank and window
   * - readout
     - 1 beat (2 records) per cycle, a W = 512 profile within 1,100 cycles of the last pixel
   * - filter length ``TAPS``
     - 5 planned, 3 to 7 accepted (``lpe_pkg``)
   * - die
     - about 2.59 x 2.04 mm planned, 2.72 x 2.06 mm in the current floorplan

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Function
   * - pixel input registers
     - west strip
     - register ``pix_*`` beside the pins
   * - packer
     - spine, beside the pixel pins
     - forms a four-pixel beat every two cycles, assigns absolute columns, counts each row against W
   * - lanes 0 to 3
     - lane column
     - process one pixel every two cycles through two bank interfaces
   * - crossbar
     - spine, each row's select beside the near column, each lane's select beside the lanes
     - a lane select and a swap per macro row ahead of the bank request registers, a row select and a swap per lane ahead of the return registers
   * - bank stations
     - channels, at the macro pins they drive
     - port 1 request, port 0 request and read-data registers of each bank
   * - SRAM banks 0 to 7
     - two bank columns
     - column state, interleaved by absolute column
   * - readout engine
     - spine, band between the front and the row selects
     - reads each column's keys and records after the frame, sends them in rank order, clears the list
   * - result FIFO
     - spine, north of the front, from the lane selects to the row selects
     - holds the beats that the readout has in flight and drives ``res_*``
   * - AHB slave
     - spine, south end, from the lane selects to the row selects (``hclk``)
     - registers, configuration and host commands
   * - clock-domain crossings
     - spine, ``clk`` side beside the pixel pins, ``hclk`` side with the AHB slave
     - handshakes and synchronizers between ``hclk`` and ``clk``

The pixel input registers take each pixel pair at the west edge.
The packer joins two pairs into a beat of four pixels.
Pixel k of beat n (stream position ``p = 4n + k`` within the row) goes to lane k together with its absolute column, ``a = S + p``, or ``a = S + W - 1 - p`` when the window is mirrored.
Beats alternate between the two bank interfaces of each lane (interface ``j = n mod 2``), so each interface takes one column every four cycles.

For each column an interface reads LB0, LB1, ST0 and ST1 on bank port 1, one word a cycle.
It then writes back up to four words on port 0, one a cycle: the line-buffer word that holds the new sample, ST0, ST1 and the record that a new peak replaced.
With four lanes of two interfaces, both ports of every bank are busy in every cycle of a row.

After the frame's last write-back the readout engine walks the window's columns in stream order.
For each column it reads ST1 and the four records, sends them two per beat in rank order, and writes ST1 back as an empty list.
The profile ends with the trailer beat.
The readout and the host's bank commands form a ninth source at every bank, with one read and one write a cycle, and are served only outside frames.

Bank map
~~~~~~~~

Banks are interleaved by absolute column: bank ``b = a mod 8``, local column ``q = a div 8`` (0 to 63), word address ``8q + w``.
Because the state is kept per absolute column, the background of a column stays with it when you move or mirror the window.
You can find the bit layout of every word in the Karaj-LPE interface, section Bank words.

.. list-table::
   :header-rows: 1

   * - w
     - Word
     - Read by
     - Written by
   * - 0, 1
     - LB0, LB1
     - lane, every visit
     - lane, the word holding slot ``r mod 6``
   * - 2
     - ST0
     - lane, every visit
     - lane, every visit
   * - 3
     - ST1
     - lane every visit, readout
     - lane every visit, readout (as empty)
   * - 4 to 7
     - REC0 to REC3
     - readout
     - lane, the slot that a peak replaced

Host commands can read and write every word, but only while the core is halted.

Crossbar mapping
~~~~~~~~~~~~~~~~

Stream position ``p = 4n + k`` on interface ``j = n mod 2`` gives ``p mod 8 = k + 4j``.
Lane k, interface j therefore meets bank

* ``b = (S + k + 4j) mod 8`` when the window is not mirrored,
* ``b = (S + W - 1 - k - 4j) mod 8`` when it is mirrored.

Each bank's request select needs the inverse.
Write the lane interface as ``i = k + 4j`` (0 to 7).
Bank b is served by

* ``i = (b - S) mod 8`` when not mirrored,
* ``i = (S - 1 - b) mod 8`` when mirrored (this uses ``W mod 8 = 0``),

with lane ``k = i mod 4`` and interface ``j = i div 4``.
The mapping depends only on ``S mod 8`` and the mirror bit.
It is static for a frame and comes from the shadow registers loaded at ``pix_sof``.

.. list-table:: Lane and interface (k/j) that meets each bank, two examples
   :header-rows: 1

   * - Bank
     - Macro row
     - S mod 8 = 0
     - S mod 8 = 0, mirrored
     - S mod 8 = 3
     - S mod 8 = 3, mirrored
   * - 0
     - 0, near
     - 0/0
     - 3/1
     - 1/1
     - 2/0
   * - 1
     - 1, near
     - 1/0
     - 2/1
     - 2/1
     - 1/0
   * - 2
     - 2, near
     - 2/0
     - 1/1
     - 3/1
     - 0/0
   * - 3
     - 3, near
     - 3/0
     - 0/1
     - 0/0
     - 3/1
   * - 4
     - 0, far
     - 0/1
     - 3/0
     - 1/0
     - 2/1
   * - 5
     - 1, far
     - 1/1
     - 2/0
     - 2/0
     - 1/1
   * - 6
     - 2, far
     - 2/1
     - 1/0
     - 3/0
     - 0/1
   * - 7
     - 3, far
     - 3/1
     - 0/0
     - 0/1
     - 3/0

A legal window (W a multiple of 8, 64 <= W <= 512, S + W <= 512) makes the mapping a permutation with no conflict.
As (k, j) runs over its eight values, i takes every value from 0 to 7 once, and ``(S + i) mod 8`` and ``(S - 1 - i) mod 8`` are both one-to-one.
Every bank thus has exactly one lane interface, which brings it one column every four cycles.
At a row boundary the stream position restarts at 0.
A row holds ``W/4`` beats, an even number, so the last beat of a row (n odd) and the first beat of the next (n = 0) still alternate between interfaces and the mapping carries on unchanged.
With ``W = 100`` (25 beats) both beats would fall on interface 0 two cycles apart, and one bank would see two requests inside four cycles.
``S + W <= 512`` keeps q within 0 to 63.

Banks k and k+4 share macro row k, and the two interfaces of a lane meet banks that differ by 4.
Lane k therefore talks to one macro row only, row ``(S + k) mod 4``, or ``(S - 1 - k) mod 4`` when mirrored.
With ``S mod 4 = 0`` and no mirroring, lane k meets the row level with it.
Other windows rotate the rows (and mirroring reverses them), and ``S mod 8`` with the mirror bit decides which interface takes the near bank.
The wiring itself is static, because every request bus reaches every bank row and every return bus reaches every lane row, and the selects only choose.
Timing is therefore the same for every window.

Crossbar structure
~~~~~~~~~~~~~~~~~~

Because each macro row meets exactly one lane, the crossbar is a permutation of the four rows followed by a swap inside each row.
On the request side, row r selects the two request buses of its lane, and a swap puts one interface on the near bank r and the other on the far bank r + 4.
Each bank's request register then takes the readout's request when the readout drives that bank, and the routed lane request otherwise.
On the return side, lane k selects the read data of the two banks of its row, and a swap puts one on interface k and the other on interface k + 4, into the return registers.
The request and return registers are the e1 and e5 stations of the round trip, which keeps its six cycles.

The selects come from registers of their own in every row and every lane, loaded each cycle from the window's shadow offset and mirror bit.
They take a new window one cycle after the shadow load, before the frame's first lane request reaches the crossbar.
Bit 0 of every select follows the parity of the offset, so synthesis would merge these flops into one that drives every select in the spine.
The flops carry a keep attribute to avoid that, so each select net serves one row or one lane.

.. list-table:: Crossbar registers, with ``d = (r - S) mod 8`` and ``e = (S + k) mod 8``, or ``d = (S - 1 - r) mod 8`` and ``e = (S - 1 - k) mod 8`` when mirrored
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``g_row[r].lane_q``
     - 2
     - lane of row r, ``d mod 4``
   * - ``g_row[r].swap_q``
     - 1
     - interface of that lane on the near bank r, ``d div 4``
   * - ``g_bank[b].req_*``
     - 52
     - request register of bank b (read and write valid, both addresses, write data)
   * - ``g_lane[k].row_q``
     - 2
     - row of lane k, ``e mod 4``
   * - ``g_lane[k].swap_q``
     - 1
     - 1 when interface k meets the far bank, ``e div 4``
   * - ``g_port[i].ret_data_q``
     - 32
     - return register of interface i

Fixed schedule
--------------

Bank round trip
~~~~~~~~~~~~~~~

Every bank has the same stations, so a read takes six cycles from the lane's request register to its input register, for all eight banks and every window.
The edges below count from the edge E at which the lane registers the request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Leg to the next register
   * - e0 (E)
     - lane request register, driving ``rd*``/``wr*``
     - lane, east edge
     - lane pin, lane select, swap and readout priority, into the spine, full cycle
   * - e1 (E+1)
     - crossbar request register, one per bank
     - spine, at the bank's row
     - across the near column to the bank's station, full cycle, no logic
   * - e2 (E+2)
     - bank station register
     - channel beside the macro pins it drives
     - pin buffer into the SRAM, short
   * - e3 (E+3)
     - SRAM input latch (address, data, enables)
     - macro
     - read data leaves after the falling edge, half a cycle
   * - e4 (E+4)
     - read-data register, one per bank
     - channel at the ``dout1`` edge
     - to the spine and along it to the lane's row, row select and swap, full cycle
   * - e5 (E+5)
     - crossbar return register, one per lane interface
     - spine, at the lane's row
     - into the lane, short
   * - e6 (E+6)
     - lane input register
     - lane, east edge
     -

Writes use e0 to e3 and reach the SRAM at edge E+3 with no response.
The long legs (e1 to e2 and e4 to e5) carry nothing but the selects, because the six cycles are architectural and no station can be added to absorb distance.

Column schedule
~~~~~~~~~~~~~~~

The lane captures a beat at edge B, and the interface named by ``pix_port`` serves the column.
The other interface runs the same schedule two cycles later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface j of the lane
   * - B
     - beat captured
   * - B+1 to B+4
     - read requests for LB0, LB1, ST0, ST1
   * - B+7 to B+10
     - LB0, LB1, ST0, ST1 in the lane input register
   * - B+14 to B+17
     - write requests for the line-buffer word, ST0, ST1 and the record, one a cycle
   * - B+17 to B+20
     - the writes reach the SRAM

The next beat on the same interface comes at B+4 at the earliest.
The write slot lasts four cycles, as the read slot does, so the slots of consecutive columns on one interface never overlap.
A request is left out when the lane has nothing to write (the record, when no peak is inserted).

Write-back margin
~~~~~~~~~~~~~~~~~

The next row reaches the same column ``W/2`` cycles later, at beat ``B + W/2``, and reads it from edge ``B + W/2 + 1``.
A read and a write of one word in the same cycle return undefined data, so every write of a column must be requested before the next row's first read, at edge ``B + W/2`` or earlier.

.. list-table::
   :header-rows: 1

   * - W
     - Cycles between visits
     - Next read request
     - Last write request
     - Margin
   * - 64
     - 32
     - B+33
     - B+17
     - 15 cycles
   * - 512
     - 256
     - B+257
     - B+17
     - 239 cycles

``W >= 64`` is what gives at least 32 cycles between visits.
At W = 32 the next row would read the column at B+17, the cycle of its last write.

Readout drain
~~~~~~~~~~~~~

With ``res_ready`` held high, the trailer of a W = 512 profile must be accepted within 1,100 cycles of the frame's last pixel pair.
The 1,024 record beats are sent at one a cycle once the first is out, and the trailer two cycles after the last record beat, with ``res_valid`` low in the cycle between.
The cycles before the first beat are the budget below.
The readout rows are allotments for the RTL, and the bench measures the total (``bench_drain_cycles``).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Running total
   * - last pixel pair to the lanes' beat (input register, packer)
     - 2
     - 2
   * - lane's last write request (B+17)
     - 17
     - 19
   * - that write reaches the SRAM
     - 3
     - 22
   * - readout start and its first ST1 request
     - 2
     - 24
   * - ST1 round trip
     - 6
     - 30
   * - ranking and the first record round trip
     - 8
     - 38
   * - to the result FIFO and its output register
     - 4
     - 42
   * - the other 1,023 record beats and the trailer
     - 1,025
     - 1,067
   * - limit
     -
     - 1,100

This leaves a margin of 33 cycles.
The readout keeps up with the bus because it needs five reads per column every two cycles, spread over consecutive banks, and each bank gets a new column only every 16 cycles.

Register lag
~~~~~~~~~~~~

The AHB side sees the core only through the handshakes of section Crossings, so ``STATUS``, ``FRAME_COUNT``, ``IRQ_STATUS`` and ``HOST_RDATA`` lag the core.
The worst cases below count the two synchronizer stages and the registers on each side of every leg, and a transfer that is already in flight.
They take the clocks at their functional periods, 12.5 ns and 20 ns, in any phase.

A handshake loads its word at the launching edge and toggles the request one source cycle later.
The destination captures the word and toggles the acknowledge two cycles after its first stage takes the request.
The source is idle one cycle after its first stage takes the acknowledge, loads the next word at the following edge and toggles the request one cycle after that.

Because every crossing path is bounded to 12.5 ns, a first synchronizer stage takes a change at the latest at the first edge of its own clock that comes 12.5 ns or more after the change.
From ``clk`` to ``hclk`` the first stage therefore takes a change at the first or second ``hclk`` edge after it.
When an ``hclk`` register changes at edge X and the ``clk`` side answers n cycles after its own first stage, the answer comes less than 25 + 12.5n ns after X.
The first ``hclk`` stage then takes it at X+4 for n = 2 (62.5 < 80 ns) and for n = 3 (75 < 80 ns).
The ``clk`` side answers with n = 2 when it captures a word, and with n = 3 when the status handshake loads its next word and toggles its request.
A read sees a captured value one ``hclk`` edge after the capture, and the ``host_busy`` and ``host_refused`` bits of ``STATUS`` one edge later.
Below, E is the ``clk`` edge of a core event, W the ``hclk`` edge that ends the data phase of an AHB write, and W+n the n-th ``hclk`` edge after W.
In a zero-delay simulation each first stage takes a change at the next edge of its clock, and the same count gives the last column.

.. list-table:: Register lag, worst cases
   :header-rows: 1

   * - Change
     - Steps
     - Latest ``hclk`` edge
     - Zero delay
   * - core event in ``STATUS``, ``FRAME_COUNT`` or ``IRQ_STATUS``
     - The status word loaded at E carries the old state.
       Its request toggles at E + 12.5 ns, so the first ``hclk`` stage takes it at the third ``hclk`` edge after E at the latest and its capture C is at the fifth.
       The acknowledge toggles at C, and the next word's request reaches the first ``hclk`` stage at C+4 (n = 3).
       It is captured at C+6, and a read sees it at C+7.
     - 5 + 7 = 12th after E
     - 10th after E
   * - ``STATUS.core_ready`` set
     - The set loaded at W carries the old values, and its request toggles at W+1.
       The acknowledge reaches the first ``hclk`` stage at W+5 (n = 2), the handshake is idle at W+6, and the new set is loaded at W+7 and its request toggles at W+8.
       Its acknowledge reaches the first stage at W+12, the handshake is idle at W+13, which sets ``core_ready``, and a read sees it at W+14.
     - W+14
     - W+10
   * - command completed
     - The request toggles at W+1, so the command is captured less than 20 + 50 = 70 ns after W.
       The readout starts the access two ``clk`` cycles later, registers the result six cycles after that, loads the response one cycle later and toggles its request in the next cycle, less than 70 + 10 x 12.5 = 195 ns after W.
       The first ``hclk`` stage takes it at W+11 (195 + 12.5 < 220 ns), and it is captured at W+13.
       A read sees ``IRQ_STATUS.host_done`` and ``HOST_RDATA`` at W+14, and ``STATUS.host_busy`` clear at W+15.
     - W+14, W+15
     - W+13, W+14
   * - command refused by the core
     - The response is loaded three ``clk`` cycles after the capture and toggles its request a cycle later, less than 120 ns after W, so its first ``hclk`` stage is at W+7 and its capture at W+9.
       A read sees ``STATUS.host_refused`` set and ``host_busy`` clear at W+11.
     - W+11
     - W+10

The response handshake is idle when a response is loaded, because the previous response was captured at least two ``hclk`` edges before the ``HOST_CMD`` write ended, and its acknowledge is back at the core less than 37.5 ns after that capture.
The command handshake is likewise idle when ``host_busy`` clears, since the command's acknowledge reaches the AHB side by W+6.

Clocking, resets and modes
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
   * - ``clk``
     - west edge, between lanes 1 and 2
     - lanes (through each lane's clock gate), spine, stations, read-data registers, 16 SRAM clock pins, result FIFO
   * - ``hclk``
     - east edge
     - AHB slave, its registers, the ``hclk`` ends of the crossings

Periods and reset behaviour are given in the Karaj-LPE interface, section Clocks and resets, together with the minimum reset length.
Each reset (``rst_n``, ``hresetn``) is asserted asynchronously in its own domain and released there through a two-stage reset synchronizer (``lpe_reset_sync``).
It reaches the other domain as data through a two-stage synchronizer of that domain's clock (``lpe_sync``, instances ``u_core_reset_hclk`` and ``u_ahb_reset_clk``), which has no reset, so that a reset of its own domain never changes what it shows.
Its output clears the core's received configuration and pending events, and the AHB side's received status, pending configuration and host command state, at a clock edge, and starts the waits of the handshakes (section Crossings).
No register of one domain therefore samples a flip-flop that the other domain's reset clears between two of its clock edges, which ``make rdc-check`` checks on the netlists.
The lanes take the synchronized core reset from the top.
In test mode the reset wrapper passes the raw reset port instead, for its own domain and for the lanes, so a 0 shifted through a synchronizer stage never clears the chain.

.. list-table:: Modes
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

Both pins are held by case analysis in each mode.
Full scan uses the functional clock ports.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - configuration
     - ``hclk`` to ``clk``
     - request and acknowledge with held data, applied at the next frame start (``CTRL.enable`` at once)
   * - status and interrupt causes
     - ``clk`` to ``hclk``
     - request and acknowledge with held data, events kept until sent
   * - host command (address, data, command)
     - ``hclk`` to ``clk``
     - request and acknowledge with held data
   * - host completion and read data
     - ``clk`` to ``hclk``
     - request and acknowledge with held data
   * - ``rst_n``, ``hresetn``
     - own domain
     - reset synchronizer, bypassed in test mode
   * - ``rst_n``, ``hresetn``
     - other domain
     - two-stage synchronizer, synchronous clear

Every request and acknowledge passes a two-stage synchronizer (``lpe_sync``).
The request is a level that the source toggles for each word.
The source loads the held data, toggles the request one cycle later, and loads again only when the synchronized acknowledge equals the request.
The destination captures when the synchronized request differs from its acknowledge, and its acknowledge follows the synchronized request at every edge.
The held data therefore never changes between a request and its acknowledge, and a reset asserted at the load never raises a part-loaded word, because the request toggles from a flip-flop that the reset clears.
The request, the acknowledge and both synchronizers have no reset, so a reset of either domain leaves the levels alone and never looks like a transfer.
The request is set back to 0 only while both domains are in reset, from the third edge of the source's own reset on, which also sets every level at power-up.

A destination takes no word while it or the other domain is in reset and for a few cycles after, but its acknowledge still follows the request, so such a word is answered without a capture.
This drops the words that a source sent before it saw the other domain's reset, and the change of a request that was set back while both domains were in reset.
A source sends no request while it sees the other domain in reset, and drops a word that it has loaded but not sent.
After either reset it waits a few cycles before it toggles a request, so that its next word reaches a destination that is open again.
It may replace a held word whose request was sent before the reset while the wait runs, because that word can no longer be captured, so ``HOST_CMD`` is taken from the third ``hclk`` edge after either reset.
``lpe_link_gate`` counts the waits in each domain, from the release of its own reset and from the clear of the other domain's reset as synchronized.

.. list-table:: Handshake waits, in cycles of the domain's clock
   :header-rows: 1

   * - Domain
     - Destination closed after own reset
     - Source holds after own reset
     - Destination closed after the other reset
     - Source holds after the other reset
   * - ``hclk`` (``u_ahb_gate``)
     - 6
     - 1
     - 2
     - 2, or 6 after a request was set back
   * - ``clk`` (``u_core_gate``)
     - 4, or 9 when the AHB reset came during the wait
     - 3
     - 1
     - 10

The waits hold for the 40 ns minimum reset length at the functional periods.
A first stage takes a change at the first edge of its clock after the change at the earliest, and at the first edge that comes 12.5 ns or more after it at the latest.

After ``rst_n`` alone, the AHB side sees the core in reset at most 52.5 ns after the fall, so its last request toggles by then and reaches the core's capture at most 37.5 ns later, 50 ns after the rise.
The core's reset synchronizer releases it 12.5 to 37.5 ns after the rise, so that request arrives at most two cycles after the release and finds the core end closed.
The AHB side sees the rise 20 ns after it at the earliest.
Its first request after the rise toggles three ``hclk`` edges after that or later, at least 80 ns after the rise, whether it carries a ``HOST_CMD`` write sampled at the first of those edges or the configuration that is sent again.
It reaches the capture at least 92.5 ns after the rise, which is five cycles or more after the latest release, so the core end is open and the command takes no longer than without the reset.
The core's first request toggles four cycles after its release, and the AHB end opens two edges after the AHB side sees the rise, at least 10 ns before the edge at which the AHB side's first stage can take that request.

After ``hresetn`` alone, the core end closes while the core sees the AHB reset and opens one cycle after it sees the release, at most 50 ns after the rise.
The AHB side toggles its first request two edges after its own release, at least 60 ns after the rise, so that request finds the core end open.
The core toggles its first request eleven cycles after it sees the release, at least 150 ns after the rise, and the AHB end opens six edges after the AHB release, at least 17.5 ns before the edge at which the AHB side's first stage can take that request.
A request that the core sent before it saw the AHB reset reaches the AHB side within 90 ns of the fall, while the AHB end is still closed.

When both resets overlap, a request that was set back changes at the latest when the source sees the other domain leave reset, three source edges after its rise, and reaches the capture within four destination cycles more.
The core end therefore stays closed for all nine cycles once the core has seen the AHB reset during its own wait (75 > 60 ns), and the AHB end for six edges (60 > 37.5 ns).
The AHB side sets its requests back from the third edge of its reset on, at least 40 ns after the fall of ``hresetn``, so a set-back request reaches the core 52.5 ns after that fall at the earliest, after the core has seen the AHB reset (37.5 ns at the latest).
An acknowledge that follows a set-back request is back at its source within four destination and three source cycles, so a source that set a request back waits its whole FAR wait (80 > 50 ns for the AHB side, 100 > 80 ns for the core).

Crossing paths are bounded to one core period (12.5 ns) with no hold check, which is less than the two receiving cycles that the synchronized request takes.
The reset ports are bounded the same way in ``func``, and recovery and removal are timed from the synchronizer outputs.
The design has no multicycle path inside a clock.
The ``cfg_*`` inputs of the lanes are static during a frame but are timed as single-cycle paths, so they need no exception.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 3
     - ``clk``
     - lane 0 to lane 3, one chain each, stitched by the lane flow
   * - 4, 6 and 7
     - ``clk``
     - top-level core flip-flops, split by location into three compact groups whose counts differ by one at most, so that no chain is longer than a lane chain
   * - 5
     - ``hclk``
     - AHB slave and the ``hclk`` ends of the crossings

No chain crosses a clock domain.
The chain ports are listed in the Karaj-LPE interface, section Scan and test.
Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` behind ``lpe_clock_gate``, with the test enable on ``test_mode``, so every gated flip-flop shifts.
Each lane gates its datapath clock while no frame is open and no column is in flight.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from ``clk`` to every flip-flop and every SRAM clock pin must be at most 6.0 ns through both levels, and the skew over all of them at most 0.7 ns, both measured on the routed flat design.
The receiver and the host interface are clocked from the same tree, so the cap keeps their clock edges close to ours.

The lane's own tree runs from its ``clk`` pin through the clock gate to its flip-flops.
The lane abstract carries that latency on its ``clk`` pin, and the top clock tree counts it as the insertion delay of the sink.
The top tree thus delivers the clock to each lane pin earlier by the lane's latency, and the lane's flip-flops line up with the top's.
The SRAM clock pins are plain sinks, since the macro's internal clock path is part of its ``clk1`` to ``dout1`` arc.
The near banks' ``clk1`` pins sit beside the spine, every ``clk0`` pin faces the middle channel, and the far banks' ``clk1`` pins sit at the east ends of the ``dout1`` channels, which makes them the farthest sinks.

.. list-table:: Insertion delay at ss_100C_1v60 (estimate)
   :header-rows: 1

   * - Path
     - Basis
     - Delay
   * - root to a far ``clk1`` pin
     - about 3.0 mm, clkbuf_16 every 500 um (0.41 ns a stage), two clkbuf_4 leaf levels
     - 3.2 ns
   * - root to a lane ``clk`` pin
     - about 1.4 mm through the lane channel and the spine
     - 1.1 ns
   * - lane ``clk`` pin to a lane flip-flop
     - sdlclkp_4 (0.50 ns), three clkbuf_4 levels
     - 1.6 ns
   * - common target after balancing
     - farthest sink plus 5% late derate
     - about 3.4 ns

The lane's flip-flops (2.7 ns) and the nearer sinks are delayed to the common target, and the cap leaves about 2.6 ns of margin.
Hold on the leg from a station to its SRAM pins depends on the local skew between the two, so each station and the SRAM clock pin beside it should share a branch.

Timing budgets
--------------

Ports and clocks
~~~~~~~~~~~~~~~~

Setup is checked at ss_100C_1v60 and hold at every corner, ff_n40C_1v95 included, with 5% OCV (early 0.95, late 1.05) on cells and nets.
The SRAM has a typical view only, so its own delays are derated by 10% instead.
Every port budget counts from the mean arrival of its clock at the registers.
Inputs are driven by a buf_4 and outputs see 10 fF (20 fF on the result bus).

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Left inside
   * - ``clk`` setup
     - 12.5 ns period, 0.4 ns uncertainty
     -
   * - ``hclk`` setup
     - 20 ns period, 0.6 ns uncertainty
     -
   * - hold
     - 50 ps uncertainty, every corner
     -
   * - ``pix_*`` in
     - 5.0 ns input delay
     - 12.5 - 5.0 - 0.4 = 7.1 ns to the first register
   * - ``res_valid``, ``res_data``, ``res_last`` out
     - 6.2 ns output delay
     - 12.5 - 6.2 - 0.4 = 5.9 ns from the clock
   * - ``res_ready`` in
     - 6.2 ns input delay
     - 5.9 ns
   * - AHB in and out (``hclk``)
     - 9.0 ns
     - 20 - 9.0 - 0.6 = 10.4 ns
   * - scan ports
     - 20% of the period
     - 10 ns in ``shift``, 2.5 ns (``clk``) and 4.0 ns (``hclk``) in ``func``
   * - every port in ``shift``
     - 20% of 50 ns
     - 10 ns
   * - crossings and reset ports
     - at most 12.5 ns, no hold check
     -
   * - transition
     - 0.75 ns on every net
     -

The pixel input registers sit beside their pins, so the pixel budget leaves several nanoseconds of slack.
The result bus's output and skid registers (``res_*`` and ``skid_*`` in ``u_result``) are placed with the rest of the result FIFO in its area north of the front (see Unit areas).
They sit about 1.8 to 3.0 mm from the ``res_*`` pins (Manhattan estimate from the area's coordinates, 1.8 mm from the area's east edge level with a pin).
Over that distance the output legs and the ``res_ready`` leg into the skid registers are long legs.
Whether the ``res_ready`` leg fits its 5.9 ns across that distance is shown only by timing of the routed top, and the same holds for the outputs.
The SRAM Liberty limits the transition at the address and mask pins to 0.04 ns, which no cell meets at ss (a buf_16 on a bare pin gives 46 ps).
Each of these pins therefore has a buffer beside it and is held to the 0.75 ns limit, the flow reads a run-time copy of the view without the 0.04 ns limit, and sign-off lists the pins as macro pins.

Wire model
~~~~~~~~~~

Long legs are estimated as buffered met4 routes at ss_100C_1v60.
The wire has 0.20 ohm/um (0.047 ohm/sq at the 0.3 um minimum width, raised by 30% for 100 C) and 0.20 fF/um (the platform's correlated 0.148 fF/um plus about a third for neighbours in a full bus).
A buf_4 stage every 400 um then drives 80 fF of wire and 2.4 fF of input pin.
The Liberty gives 0.56 ns for that stage at an input slew of 0.38 ns, and the wire's own RC adds 3 ps.
That is 1.41 ns per mm (estimate).
Met3 has the same resistance per square but about 45% more capacitance, so a met3 stage is about 30% slower (1.84 ns per mm).
If the horizontal part of the longest return leg (1.7 mm) runs on met3, its slack drops by about 0.7 ns.

.. list-table:: Cell figures used, ss_100C_1v60
   :header-rows: 1

   * - Cell and arc
     - Condition
     - Delay
   * - dfxtp_1, CLK to Q
     - 0.3 ns clock slew, 10 fF
     - 0.80 ns
   * - dfxtp_1, setup
     - data slew 0.38 ns
     - 0.36 ns
   * - dfxtp_1, setup
     - fast data slew from the SRAM
     - 0.21 ns
   * - row or lane select and swap, mux4_2 then mux2_2
     - 10 fF each
     - 1.87 ns
   * - SRAM ``clk1`` to ``dout1`` (typical view)
     - 22 fF
     - 0.50 ns

Half-cycle read leg
~~~~~~~~~~~~~~~~~~~

The SRAM launches ``dout1`` from the falling edge of ``clk1``, so the leg from e3 to e4 has half a cycle.
The read-data register must sit at the ``dout1`` edge.

.. list-table:: e3 to e4 (estimate, typical-only SRAM view)
   :header-rows: 1

   * - Item
     - ns
   * - half period available
     - 6.25
   * - ``clk1`` to ``dout1``, 0.50 ns with 10% derate
     - -0.55
   * - wire to the register, 100 um at most
     - -0.01
   * - register setup
     - -0.21
   * - setup uncertainty
     - -0.40
   * - skew between ``clk1`` and the register
     - -0.70
   * - slack
     - 4.38

The leg still closes for any real read delay up to about 4.9 ns, almost ten times the typical figure.

Long legs
~~~~~~~~~

Lengths are Manhattan distances in the floorplan below.
Each leg keeps 12.5 - 0.4 - 0.7 = 11.4 ns after uncertainty and skew.

.. list-table:: Longest legs (estimate)
   :header-rows: 1

   * - Leg
     - Route
     - Length
     - Delay with 5% OCV
     - Slack
   * - e0 to e1
     - lane 0 read pins to a row 3 request register (or lane 3 to row 0)
     - 1.9 mm
     - 0.80 + 0.35 + 2.68 + 1.87 + 0.36 = 6.06, so 6.36 ns
     - 5.0 ns
   * - e1 to e2
     - spine to a far bank's port 1 station in the east strip
     - 1.8 mm
     - 0.80 + 2.54 + 0.36 = 3.70, so 3.89 ns
     - 7.5 ns
   * - e2 to e3
     - station to its SRAM pin through a pin buffer
     - 0.2 mm
     - 0.80 + 0.36 + 0.28 + 0.11 = 1.55, so 1.63 ns
     - 9.8 ns
   * - e4 to e5
     - far ``dout1`` edge of row 0 along the ``dout1`` channel and down the spine to lane 3's row
     - 2.9 mm
     - 0.80 + 4.09 + 1.87 + 0.36 = 7.12, so 7.48 ns
     - 3.9 ns
   * - e5 to e6
     - return register to a pin of the same lane
     - 0.5 mm
     - 0.80 + 0.71 + 0.30 + 0.36 = 2.17, so 2.28 ns
     - 9.1 ns

The e0 to e1 delay includes 0.35 ns inside the lane from the request register to its pin.

Lane port budgets
~~~~~~~~~~~~~~~~~

The four lanes are one abstract, so one set of budgets must hold in every placement.
It comes from the longest lane-to-spine legs above.
The outside part of the e0 to e1 leg is 2.68 + 1.87 + 0.36 = 4.91 ns, or 5.2 ns with OCV.
The longest input leg comes from a spine register without a select (beats and ``cfg_*`` reach the far end of a lane's pin row over up to 1.5 mm), 0.80 + 2.12 = 2.92 ns, or 3.1 ns with OCV.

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
   * - outputs
     - 6.0 ns
     - 0.0 ns
     - 6.1 ns from the clock to the pin

The minimum input delay is the fast-corner clock-to-output of a spine register (0.19 ns) rounded down.
Every lane output is driven by a register, so the lane uses about 1.2 ns of its 6.1 ns.
These budgets serve the lane's own closure, and flat timing across both levels is the final check.

Floorplan
---------

The die is read west to east in the order of the data: pixel pins, lanes, spine, near bank column, middle channel, far bank column, east strip.
Pixels, ``clk`` and ``rst_n`` enter on the west edge level with the channel between lanes 1 and 2, so they reach the spine without crossing a lane.
The result bus leaves on the east edge north of the core's middle, and AHB south of it.
The scan ports sit on the south edge below the spine.

::

    x (um)   10  40          375        1176          1859  1929          2612   2713
             |west| lanes     | spine    | near column  | mid | far column   | east |
    row 0    |    | lane 0    |          | bank 0 R180  |     | bank 4 MX    |      |
             |    |           |          |     dout1 channel, rows 0 and 1   |      |
    row 1    |    | lane 1    |          | bank 1 MY    |     | bank 5 R0    |      |
             |    |           |          |     port 0 channel, rows 1 and 2  |      |
    row 2    |    | lane 2    |          | bank 2 R180  |     | bank 6 MX    |      |
             |    |           |          |     dout1 channel, rows 2 and 3   |      |
    row 3    |    | lane 3    |          | bank 3 MY    |     | bank 7 R0    |      |

RTL freeze
~~~~~~~~~~

RTL freeze is declared with the first full pass of both levels to GDS, and the floorplan fixes this outline.
Later RTL changes need a reason from a report, a review finding or a failing test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top die
     - 2,722.74 x 2,061.76 um (5.61 mm2), aspect 1.321
   * - top core
     - 2,702.50 x 2,040.00 um, 10.12 um in from the west and east edges and 10.88 um from the south and north
   * - columns, west to east
     - west strip 30 um, lanes 334.88 um, spine 800 um, near column 683.1 um, middle channel 70 um, far column 683.1 um, east strip 100 um
   * - lane
     - 334.88 x 489.6 um, four copies in R0, 27.2 um apart
   * - lane utilization
     - 52.0% at the lane floorplan, 60.9% of the lane core after routing
   * - macro rows
     - bottom edges at 1,606.16, 1,088.68, 556.92 and 39.44 um


Macro rows
~~~~~~~~~~

.. list-table:: SRAM pins in orientation R0 (from the macro LEF)
   :header-rows: 1

   * - Pins
     - Edge
     - Position from the lower left corner
   * - ``dout1[31:0]`` (met4)
     - north
     - x 143.5 to 530.4 um
   * - ``clk1`` (met4)
     - north
     - x 654.2 um
   * - ``addr1[8:0]``
     - east (5), north (2), south (2)
     - east y 68.0 to 96.6 um, north x 592 to 598 um, south x 616 um
   * - ``csb1`` (met3)
     - east
     - y 395.8 um
   * - ``din0``, ``wmask0``, ``dout0`` (met4)
     - south
     - ``din0`` x 115.6 to 295.8 um, ``wmask0`` x 91.1 to 108.8 um, ``dout0`` unused
   * - ``addr0[8:0]``
     - west (7), south (2)
     - west y 140.8 to 184.3 um, south x 80 to 86 um
   * - ``clk0``, ``csb0``, ``web0`` (met3)
     - west
     - y 41.5, 40.1, 49.6 um
   * - ``vccd1``, ``vssd1``
     - rings
     - met4 along both side edges, met3 along top and bottom

Port 1 (``clk1``, ``csb1``, ``addr1``, ``dout1``) is gathered at the east end and the north edge, port 0 at the west end and the south edge.
The macro obstructs met1 to met4 over its area, and met5 is free.
Its met1 and met2 obstructions stop 0.62 um inside the outline, where its layout still has met2, and the router would run wires along that rim into the macro's own shapes.
The floorplan therefore blocks every layer below the macro's lowest pin layer on which it has obstructions (met1 and met2, found from the macro LEF) over the whole outline of each SRAM, so each pin is reached from outside on its own layer.

.. list-table:: Orientations
   :header-rows: 1

   * - Row
     - Near bank
     - Far bank
     - ``dout1`` edge faces
     - Port 0 edge faces
   * - 0
     - 0, R180
     - 4, MX
     - south, ``dout1`` channel of rows 0 and 1
     - north, outer strip
   * - 1
     - 1, MY
     - 5, R0
     - north, ``dout1`` channel of rows 0 and 1
     - south, port 0 channel
   * - 2
     - 2, R180
     - 6, MX
     - south, ``dout1`` channel of rows 2 and 3
     - north, port 0 channel
   * - 3
     - 3, MY
     - 7, R0
     - north, ``dout1`` channel of rows 2 and 3
     - south, outer strip

Rows alternate in a vertical flip so that two rows share each ``dout1`` channel and rows 1 and 2 share the port 0 channel.
The near column is also mirrored, which turns its port 1 control pins toward the spine and its port 0 pins toward the middle channel.
The far column is not mirrored, so its port 0 pins face the middle channel too and its port 1 control pins face the east strip.
Each station sits at the pins it drives.
The port 1 request station is at the ``addr1`` edge (in the spine for near banks, in the east strip for far banks), the port 0 station at the ``addr0`` corner in the middle channel, and the read-data register along the ``dout1`` pins.

Unit areas
~~~~~~~~~~

Apart from the stations and input registers, which are seeded beside their pins and keep their places, every top unit has a placement area of its own in the spine.
The floorplan assigns each register to a unit by its name and clock, and each gate to the unit whose registers alone read it.
Gates read by several units stay free, and global placement puts each of them at the mean location of the cells it connects.

Each macro row's lane select reads all four lanes' request buses (416 bits), and each lane's row select reads all four rows' read data (256 bits).
These buses run the height of the spine inside the row and lane areas.
At about two usable vertical tracks per um (met2 and met4, see Routing) the row areas need 220 um and the lane areas 150 um.
The packer and the frame control feed every lane, so they sit in the front area beside the pixel pins, level with the channel between lanes 1 and 2.
The readout takes the band between the front and the row areas, beside the row areas that carry its bank requests.
The result FIFO takes the spine north of the front, from the lane areas to the row areas, and the host side (the AHB slave and every ``hclk`` register) the same width at the south end, toward the AHB pins.
The readout hands its four paths' records (about 440 bits) to the FIFO's merge, so the FIFO's area is wide where it meets the readout.
Stacked with the readout in one 209 um band, those bits crossed a single 209 um edge, and a global route of the global placement overflowed about twice as much (Top closure, second round).

.. list-table:: Unit areas, x and y in um (the front's and host side's sizes from the floorplan of Top closure, second round)
   :header-rows: 1

   * - Area
     - Contents
     - x
     - y
   * - row r (0 to 3)
     - lane select and swap of row r, its select registers, request registers (e1) of banks r and r + 4
     - 926 to 1,146, ending 30 um short of the near column
     - macro row r, 10 um beyond it at each end
   * - lane k (0 to 3)
     - row select and swap of lane k, its select registers, return registers (e5) of interfaces k and k + 4
     - 380 to 530, from the lane keep-out
     - lane k, 10 um beyond it at each end, within the core
   * - front
     - packer, frame control, ``clk`` side of the crossings, ``clk`` reset synchronizers
     - 535 to 696
     - 737 to 1,325, 1.2 lane heights centred on the channel between lanes 1 and 2
   * - result FIFO
     - result FIFO with the output and skid registers
     - 535 to 916
     - 1,335 to 2,041
   * - readout
     - readout engine
     - 706 to 916
     - 337 to 1,325
   * - host side
     - AHB slave and its registers, every ``hclk`` register of the crossings and resets
     - 535 to 916
     - 21 to 327

A row, lane or front area is widened wherever its cells would otherwise fill more than 30% of it.
An east strip of 300 um for the readout, the result FIFO and the host side, with the spine narrowed to 600 um, was tried first.
The macro field blocks met1 to met3, so every wire between that strip and the spine had to pass through the channels between macro rows or over the macros, and global route overflowed by 114,363 (Top closure, first round, section East strip trial).
The spine therefore stays at 800 um and the east strip at 100 um.

Die size
~~~~~~~~

.. list-table:: Width, west to east
   :header-rows: 1

   * - Part
     - um
   * - core margin
     - 10
   * - west strip
     - 30
   * - lane column
     - 560
   * - spine
     - 450
   * - near bank column
     - 683.1
   * - middle channel
     - 60
   * - far bank column
     - 683.1
   * - east strip
     - 100
   * - core margin
     - 10
   * - die width
     - 2,586.2

.. list-table:: Height, lane column and bank columns
   :header-rows: 1

   * - Part
     - um
   * - four lanes, 4 x 489.6
     - 1,958.4
   * - three lane channels, 3 x 20
     - 60
   * - core height
     - 2,018.4
   * - four macro rows, 4 x 416.54
     - 1,666.16
   * - two ``dout1`` channels and the port 0 channel, 100 + 100 + 80
     - 280
   * - macro stack
     - 1,946.16
   * - two outer strips, north and south
     - 2 x 36.1
   * - core margins
     - 2 x 10
   * - die height
     - 2,038.4

The lane stack sets the core height, and the macro stack is centred in it.
In this floorplan each lane's centre lies within 7 um of its macro row's centre.
The die is about 2.59 x 2.04 mm (5.27 mm2, aspect 1.27), inside the required aspect of 1:1 to 1.5:1.

.. list-table:: Area
   :header-rows: 1

   * - Part
     - mm2
     - Share of the die
   * - eight macros, 8 x 683.1 x 416.54 um
     - 2.28
     - 43%
   * - four lanes
     - 1.10
     - 21%
   * - spine
     - 0.91
     - 17%
   * - channels and strips
     - 0.99
     - 19%

Lane outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells
     - 12,500 planned
   * - average cell area (assumed until trial synthesis)
     - 10.9 um2
   * - cell area
     - 136,000 um2
   * - starting utilization
     - 52%
   * - core area
     - 262,000 um2
   * - core height, 176 rows of 2.72 um
     - 478.7 um
   * - core width
     - about 546 um
   * - outline, with two rows of margin at top and bottom and 12 sites at each side
     - about 560 x 489.6 um
   * - pins on the east edge (``TAPS`` = 5, 276 at 7)
     - 264
   * - met3 tracks on the east edge
     - 720

The height is chosen so that the lane pitch (510 um with its channel) matches the macro row pitch of about 500 um.
The lane flow derives the width from the synthesized cell area.
Trial synthesis gave far fewer cells than planned (6,541 at ``TAPS`` = 7), so the lane flow's first floorplan is 334.88 x 489.6 um at 52.0% starting utilization.
With that lane and a 450 um spine the top's first floorplan was 2,362.56 x 2,042.72 um (aspect 1.157).
Its global route overflowed in the spine, so the spine is now 800 um, the port 0 channel 110 um and the middle channel 70 um, which gives 2,722.74 x 2,061.76 um (aspect 1.321).
The figures above stand as the plan's first estimate.
The planned lane size of 12,500 cells is corrected to the synthesized count of 6,541 cells, with the lane's function complete (every bench run and the lane's sign-off pass on it).
Plain channels between lanes are 20 um, within the limit of 30 um.

Routing
~~~~~~~

Tracks are counted per um of channel width.
A vertical channel routes on met2 and met4, a horizontal one on met1 and met3.

.. list-table:: Track supply
   :header-rows: 1

   * - Layers
     - Raw tracks per um
     - Usable per um
     - Reason for the loss
   * - met2 (0.46 um) and met4 (0.92 um), vertical
     - 3.26
     - 2.45
     - met4 strap pairs every 54.28 um, met2 pin access in placed rows
   * - met1 (0.34 um) and met3 (0.68 um), horizontal
     - 4.41
     - 3.50
     - met1 rails every 2.72 um and pin access

Usable tracks are loaded to 80% at most.
Every macro has a 5 um keep-out for cells along each edge, and the channel widths below include it.

.. list-table:: Spine, wires across a horizontal cut
   :header-rows: 1

   * - Bus
     - Wires
   * - lane interface requests, 8 x (10 read + 42 write)
     - 416
   * - bank returns, 8 x 32
     - 256
   * - readout and host requests (ninth source)
     - 52
   * - beats (13 common wires, 19 per lane for two lanes)
     - 51
   * - ``cfg_*`` (broadcast)
     - 56
   * - status, reset and scan
     - 10
   * - total
     - 841
   * - usable tracks at 450 um
     - 1,102 (76% used)
   * - usable tracks at 250 um
     - 612, fewer than the crossbar's 672 alone

The spine's width is set by this vertical routing, because the macros and lanes block met1 to met4 beside it and met5 runs horizontally.
The cells assigned to its units (crossbar, packer, readout, result FIFO and host side) come to about 0.2 mm2 in the floorplan of Top closure, first round, an eighth of its 1.63 mm2.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Wires at its busiest cut
     - Routing width
     - Usable tracks
     - Used
   * - ``dout1`` channel, 100 um
     - 152 (64 near returns, 64 far returns, 20 far port 1 requests, 4 clock)
     - 79 um, after keep-outs and a band of read-data registers along each pin row
     - 277
     - 55%
   * - ``dout1`` channel at 60 um
     - 152
     - 39 um
     - 137
     - 111%
   * - port 0 channel, 80 um
     - 172 (port 0 requests of banks 1, 2, 5, 6, 43 each)
     - 70 um
     - 245
     - 70%
   * - port 0 channel at 60 um
     - 172
     - 50 um
     - 175
     - 98%
   * - outer strips, 36.1 um
     - 86 (port 0 requests of the row's two banks)
     - 31.1 um
     - 109
     - 79%
   * - middle channel, 60 um (vertical)
     - 50 (``addr0``, ``csb0``, ``web0``, ``clk0`` of four macros, clock feed)
     - 50 um
     - 122
     - 41%

A port 0 request carries ``addr0``, ``din0``, ``csb0`` and ``web0`` (43 wires), and ``wmask0`` is driven at the station.
The data bits of a port 0 station are placed along the ``din0`` pins, so no wire runs back along the channel.
The middle channel would need only about 35 um for its vertical wires.
It is kept at 60 um or more because its mouth at the port 0 channel takes all 172 write wires of rows 1 and 2 into four stations, and macro channels overflow first at their mouths.
All channel widths are to be confirmed from the congestion map of the first top-level global route.

.. list-table:: met5 over the macros
   :header-rows: 1

   * - Item
     - Tracks
   * - met5 tracks over one macro row, 416.54 / 3.4
     - 122
   * - power straps, one track in eight
     - 15
   * - signal tracks per row
     - 107
   * - signal tracks over four rows
     - 428
   * - result bus, ``res_data``, ``res_valid``, ``res_last`` and ``res_ready``
     - 67
   * - AHB ports with ``irq`` and ``hresetn``, ``hclk`` aside
     - 88
   * - total demand
     - 155 (36%)

The result FIFO and the host side sit in the spine, so only their port wires cross the macro field to the east edge.
These wires have no channel of their own, so the power plan leaves met5 tracks over the macros for them.
The remaining 273 tracks can take the far banks' returns of one ``dout1`` channel (64 wires) if its mouth congests.

Strips
~~~~~~

The west strip (30 um) holds the 24 pixel input registers beside their pins and the clock root.
The east strip (100 um) holds the four far port 1 stations and any register that an east-edge input feeds through buffers alone.
The result FIFO with its output registers, the AHB slave and the synchronizers sit in the spine (see Unit areas).

Power
-----

.. list-table:: Grid
   :header-rows: 1

   * - Level
     - Layers
   * - lane
     - met1 rails, met4 straps, power pins on met4
   * - top
     - met1 rails for top cells, met4 vertical straps in the spine, strips and channels, met5 horizontal straps over the whole die
   * - SRAM
     - met5 straps across every macro, dropped onto its met4 ring at both side edges
   * - lane in the top
     - met5 straps dropped onto the lane's met4 straps

The static IR drop is limited to 3% per rail.
The drop inside a lane adds to the drop of the top grid at its pins, so the limit is split between the levels.

.. list-table:: IR drop budget
   :header-rows: 1

   * - Level
     - Share
     - At 1.80 V
   * - top
     - 2%
     - 36 mV
   * - lane
     - 1%
     - 18 mV
   * - total per rail
     - 3%
     - 54 mV

Each SRAM is drawn at 10 mW.

.. list-table:: Supply current during a frame, 1.80 V, 80 MHz (estimate)
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - SRAMs
     - 8 x 10 mW
     - 80
   * - flip-flop clock pins
     - about 11,000 flip-flops (2,000 per lane, 3,000 at the top), 0.040 pJ per cycle each (dfxtp_1, tt Liberty)
     - 36
   * - clock tree
     - about 5 fF of wire and buffer per sink
     - 14
   * - crossbar and long buses
     - 900 wires of about 1.5 mm with repeaters (350 fF), activity 0.25
     - 20
   * - other logic
     - 59,000 cells, 6 fF each, activity 0.1
     - 9
   * - total
     -
     - about 160

That is about 90 mA in each rail.
One lane takes about 11 mW (6 mA) of it.
The workload run of the bench gives the activity for the sign-off IR analysis, which replaces this estimate.

Verification and sign-off
-------------------------

The self-checking testbench and the reference model are described in Karaj-LPE verification and Karaj-LPE reference model.
The design is signed off by the ``signoff`` command, configured in ``signoff/`` for the lane and the top, against the specification's limits.
It checks the bench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at the slow and fast corners, slew and load, the layout, the power grid and IR drop, DRC and LVS.
The project's own checks cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - Check
     - What it checks
   * - scan shift simulation
     - a pattern shifts through every chain of both domains in ``shift`` mode
   * - four-state simulation
     - no control output is unknown after reset (Icarus)
   * - flat timing
     - setup and hold across both levels with extracted parasitics of the lanes and the top
   * - insertion delay and skew
     - the insertion delay and skew limits above, from ``clk`` to every flip-flop and SRAM clock pin of the routed flat design
   * - round trip
     - the netlist bench sees six cycles for every bank at window offsets 0 to 7, mirrored and not
   * - floorplan check
     - utilization, keep-outs, pin sides, macro orientations, scan chains and routing layers of the placed design and the flow settings

Every figure in this specification is derived by hand from the macro LEF, the Liberty views and the flow's settings, except those that name the run record they come from.
Those marked as estimates rest on a typical-only SRAM view or on assumed wire loads and cell counts.
