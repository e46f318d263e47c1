Karaj-LPE reference model
=========================

The reference model (``model/lpe_model.py``) computes the result beats that Karaj-LPE must send for a given stream of register writes and pixel pairs.
It holds the eight banks' words per absolute column, the configuration registers and the frame count.
It applies the frame rules, window mapping, lane processing, dark-frame averaging, insertion and readout order of the Karaj-LPE interface bit for bit.
The model has no clock.
It counts the cycles of pixel pairs and idle gaps, which is enough to decide an early start, but it does not know when a beat leaves the core or where an overrun cuts a profile.
The top-level testbench plays the case files that ``model/gen_cases.py`` writes from the model.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Modelled
     - Not modelled
   * - Each frame outcome on its own (light, dark, illegal window, early start, rows of the wrong length, ``pix_eof`` without ``pix_eol``, more than 1,024 rows and ``pix_sof`` inside an open frame)
     - ``STATUS`` and ``IRQ_STATUS`` timing, the clock-domain handshakes, and resets in mid-traffic
   * - Window start, width and mirror, and the bank and word address of every absolute column
     - The point at which an overrun cuts a profile (the testbench accepts any whole-beat prefix)
   * - Lane steps 1 to 8, background and noise-floor averaging, seeding, insertion and keys
     - Dropped frames (four ended frames waiting), ``lane_error`` and AHB error responses
   * - Readout order, sorting, empty entries sent as zero, records, the trailer and ``FRAME_COUNT``
     - Bank contents outside the bits that the interface defines
   * - Host bank reads and writes while the core is halted
     - An early start with an illegal window, a row error or ``pix_sof`` inside a refused frame, and a refused dark frame before the first seeding frame, on each of which the model raises ``ModelError``
   * - Configuration writes inside a frame, which apply from the next frame start
     -

Start state and strict checks
-----------------------------

SRAM contents are undefined at power-up, so you start a model with ``random_start(seed)`` or ``all_ones()``.
The model keeps track of which stored values are defined.
A background and noise floor become defined when a seeding dark frame writes them.
Every line-buffer sample and tracker value is tagged with the frame and row that produced it.

The model raises ``ModelError`` instead of returning beats when a result would depend on the start state or on the line buffer or tracker of an earlier frame.
It also raises on the frames that the coverage table lists as not modelled, and when a case reaches one of the points in section Open points of the interface in a way that would change a result.
``gen_cases.py`` builds every case twice, from all-ones and from random SRAM, and stops unless both builds give the same file.
Every case therefore begins, after its configuration, with a seeding dark frame over the columns it uses.

Running the model
-----------------

Run these commands from the repository root.
They need Python 3.11 and its standard library only.

.. code-block:: sh

   python3 model/test_model.py                     # unit checks of the model
   python3 model/gen_cases.py                      # rewrite tests/cases/*.hex
   python3 model/gen_cases.py --check              # compare tests/cases/*.hex with a fresh build
   python3 model/lpe_model.py replay tests/cases/*.hex
   python3 model/lpe_model.py decode 0000000400080003 --last

The unit checks are plain ``test_`` functions with ``assert``, so ``python3 -m pytest model`` also runs them where pytest is installed.
Each check runs once for TAPS = 5 and once for TAPS = 7.
``replay`` plays a case file's writes and pixel pairs through a fresh model, from all-ones and from random SRAM, and compares the beats with the file's ``EXPECT`` lines.
``decode`` prints the records or trailer fields of one ``res_data`` value, which helps when you read a testbench mismatch.

The generator and ``replay`` take TAPS from ``localparam int TAPS`` in ``rtl/common/lpe_pkg.sv``.
They stop with an error unless the package holds exactly one such line with a decimal value of 3, 5 or 7.
You can point both at another package with ``--package``, and ``replay --taps`` overrides the package.

Seeds are fixed in ``gen_cases.py``, so the files change only when the generator, the model or TAPS changes.
After any of them changes, regenerate the cases, run ``replay`` on them and commit them together with the change.

As a library, the model takes one frame as rows of pixels in stream order:

.. code-block:: python

   model = LpeModel(taps=package_taps())
   model.random_start(1)
   model.write_register(REG_WINDOW, window_register(0, 64))
   model.write_register(REG_CTRL, CTRL_ENABLE | CTRL_DARK)
   model.frame([[40] * 64] * 4)                    # seeding dark frame, trailer only
   model.idle(1100)
   model.write_register(REG_CTRL, CTRL_ENABLE)
   beats = model.frame(rows)                       # list of (res_last, res_data)

``frame`` also takes ``eof_without_eol``, and ``sof_after_row`` with ``ignored_rows`` for a ``pix_sof`` inside a frame.
``pair`` and ``idle`` drive the model one pixel pair or one gap at a time.

Case files
----------

A case is ``tests/cases/NAME.hex``, read with ``$readmemh`` into ``logic [95:0] cmd [0:N-1]``.
It starts with ``//`` lines that name the generator and the case, followed by one command per line in 24 hex digits.
Bits 95:88 hold the opcode, and bits outside the fields below are zero.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
     - Action
   * - 0x01
     - ``AHB_WRITE``
     - [75:64] address, [31:0] data
     - One AHB-Lite word write.
   * - 0x02
     - ``AHB_CHECK``
     - [75:64] address, [63:32] mask, [31:0] expected
     - Read the register and compare ``(rdata & mask)`` with the expected value.
   * - 0x03
     - ``WAIT_STATUS``
     - [63:32] mask, [31:0] value
     - Poll ``STATUS`` until ``(STATUS & mask) == value``, failing after 20,000 core cycles.
   * - 0x10
     - ``PAIR``
     - [22] eof, [21] eol, [20] sof, [19:0] ``pix_data``
     - Drive one pixel pair with ``pix_valid`` high for one ``clk`` cycle. Bits 9:0 are stream position 2i and bits 19:10 are 2i+1.
   * - 0x11
     - ``IDLE``
     - [31:0] N
     - Drive ``pix_valid`` low for N ``clk`` cycles.
   * - 0x20
     - ``EXPECT``
     - [64] ``res_last``, [63:0] ``res_data``
     - Append one beat to the expected result queue.
   * - 0x21
     - ``EXPECT_PREFIX``
     - [31:0] frame count
     - The next profile may be cut by overrun. Any whole-beat prefix of it is accepted if the received trailer has ``overrun`` set. The trailer in the file is written without that flag.
   * - 0x30
     - ``WAIT_DRAIN``
     - [31:0] timeout in ``clk`` cycles
     - Wait until the expected queue is empty.
   * - 0x31
     - ``MARK``
     - [31:0] tag
     - Time stamp. Tag 1 follows the last pair of a frame and is used for ``drain_cycles``.
   * - 0xFF
     - ``END``
     -
     - End of the case.

``EXPECT``, ``EXPECT_PREFIX`` and ``MARK`` take no clock cycles.
The expectations of a frame are placed before its first ``PAIR``.
Where two frames follow each other within a few cycles (an early start, or an overrun), the expectations of both are placed before either frame's pixels.
No timing in a case depends on how long an AHB access or a status poll takes.
The testbench must play ``PAIR`` and ``IDLE`` commands back to back without extra cycles, because ``early.hex`` places a ``pix_sof`` exactly 31 and 32 cycles after a ``pix_eof``.
After every configuration write a case idles 40 cycles and then waits for ``STATUS.core_ready`` before the next ``pix_sof``.
A write inside a frame pauses the pixels in the same way, and the model keeps the configuration that the frame loaded at its start.
A frame whose profile is sent is followed by 1,100 idle cycles unless the next frame is meant to cut it, and a frame that sends only its trailer by 200.

Every case starts by checking ``ID`` and clearing ``IRQ_STATUS``.
The ``ID`` check fixes TAPS, so a case file fits only an RTL build with the TAPS it was generated for.
It ends by checking ``FRAME_COUNT`` and the ``IRQ_STATUS`` error bits (mask ``0xBE``) against the trailers it expects.

Filters and frame length
------------------------

A peak is reported only for rows (TAPS+1)/2 to R-(TAPS+3)/2 of an R-row frame, for example rows 4 to R-5 at TAPS = 7.
The generator therefore moves every peak by (TAPS-5)/2 rows and changes the length of every light frame that sends a profile by TAPS-5 rows from its length at TAPS = 5, so every peak keeps its place in the detection rows.
The 1,024-row frame of ``rows.hex`` cannot grow, so its late peaks are placed relative to its last detection row instead.
Every filter that the cases use has a form for each TAPS:

.. list-table::
   :header-rows: 1

   * - Filter
     - TAPS = 3
     - TAPS = 5
     - TAPS = 7
     - Used for
   * - default
     - 4, 8, 4
     - 1, 4, 6, 4, 1
     - 1, 2, 3, 4, 3, 2, 1
     - reset values, most light frames
   * - identity
     - 0, 16, 0
     - 0, 0, 16, 0, 0
     - 0, 0, 0, 16, 0, 0, 0
     - directed samples in ``sort`` and ``dark``
   * - sharp
     - 2, 12, 2
     - 1, 2, 10, 2, 1
     - 1, 1, 1, 10, 1, 1, 1
     - ``workload``, where spikes two rows apart must stay separate peaks
   * - clipping
     - 0, 63, 0
     - 0, 0, 63, 0, 0
     - 0, 0, 0, 63, 0, 0, 0
     - ``sort``, filtered values clipped at 1,023
   * - skewed
     - 11, 17, 6
     - 3, 11, 17, 6, 1
     - 2, 3, 11, 17, 6, 1, 1
     - ``sort``, an asymmetric filter
   * - bit pattern
     - 21, 42, 21
     - 21, 42, 21, 42, 21
     - 21, 42, 21, 42, 21, 42, 21
     - ``config``, read back through ST0 together with its inverse (63 minus each value), so every coefficient bit is once set and once clear

The generator stops with a ``lost its purpose`` error when a case no longer shows what it was written for.
It requires evictions and kept ties in ``workload``.
In the directed frame of ``sort`` it requires keys that differ by 1, a kept tie, a key-1 peak one above the threshold, a column with more than four peaks and an eviction, columns with empty entries, and peaks on the first and last detection rows.
It requires peaks at and one above the threshold in ``dark``, and a peak on the last detection row of the 1,024-row frame in ``rows``.
In ``config`` it requires a noise floor of 31.0 in all 64 columns, so that each gain bit moves the threshold by at least 1, a peak at and one above the threshold in every column of each gain frame, and a filtered value in ST0 equal to the coefficient under test.
All cases build at TAPS = 3, 5 and 7.

.. list-table:: Cases at TAPS = 7 (cycle counts are estimates with 4 cycles per AHB access and 40 per status poll)
   :header-rows: 1

   * - Case
     - Content
     - Commands
     - ``clk`` cycles
   * - ``workload``
     - Seeding dark frame of 8 rows at W = 512, then three light frames of 18 rows with drifting laser lines, reflections, spike combs and a few columns of equal quiet spikes (evictions and kept ties occur), ``MARK 1`` after every frame. The filter is the sharp one.
     - 18,974
     - 19,700
   * - ``window``
     - S = 0 to 7, mirrored and not, at W = 64 with 14-row frames. Halfway, a dark frame at S = 5 mirrored moves the background of columns 5 to 68, and later frames use it.
     - 11,503
     - 29,200
   * - ``overrun``
     - A W = 512 light frame with full lists, cut 201 cycles after its last pair by the next light frame, whose profile must be clean. Then a W = 512 light frame whose held readout is not cut by an early start 6 cycles after it, but is cut by the dark frame that follows, and a light frame whose profile must be clean.
     - 21,543
     - 21,600
   * - ``window_error``
     - W = 32, 100 and 520 (light) and S + W > 512 (dark, which would otherwise overwrite columns 0 to 7 and 456 to 511), rows one beat long, one beat short and one beat in all, then a W = 512 frame and host reads of twelve ST0 words.
     - 8,568
     - 12,800
   * - ``sort``
     - Directed columns (near-equal keys, a tie kept, evictions of the lowest weakest slot, key 1, the threshold itself, plateau, the first and last detection rows) in 22-row frames, then random columns through the identity, clipping, skewed and default filters.
     - 4,330
     - 9,900
   * - ``dark``
     - Five dark frames with different shifts (the first seeds without ``CTRL.seed``), host reads of ST0, peaks at the threshold and one above, seeding on ``CTRL.seed``, and a threshold clipped at 1,023.
     - 2,770
     - 10,200
   * - ``early``
     - Frames 11, 6 and 31 cycles after a ``pix_eof`` (refused) and 32 cycles after one (taken), a ``pix_sof`` after row 7 of an open frame, a ``pix_eof`` without ``pix_eol``, a dark frame 32 cycles after a dark frame and a refused one 31 cycles after it, and a clean frame after them.
     - 2,864
     - 6,900
   * - ``rows``
     - A 1,024-row mirrored frame with peaks up to row 1,019 (the last detection row), a 1,025-row frame (row error, rows received 1,024) and a clean frame after it.
     - 66,362
     - 69,000
   * - ``cut``
     - 25 light frames at W = 64 with two peaks per column, started 136 to 159 idle cycles after the previous one, one more each time, so each cut comes one beat later in the readout, up to profiles sent whole. The last profile is clean.
     - 14,622
     - 16,500
   * - ``config``
     - Every configuration register written after row 6 of a light frame and after row 2 of a dark frame, with host reads of the backgrounds and noise floors the dark frame left. Then noise floors raised to 31.0, three light frames with a peak at the threshold and one above it in every column, under gains and offsets that set each bit once and clear it once, and two frames that read each coefficient of the bit pattern and its inverse back through ST0 in every lane.
     - 4,961
     - 23,000

All ten cases come to about 219,000 ``clk`` cycles.
The largest file has 66,362 commands, so the testbench's command memory must hold at least that many.

Open points of the interface
----------------------------

The interface leaves the points below open.
The model and the cases follow the choice given here.
Where a choice could change a result, the cases either avoid the point or the model raises ``ModelError`` on it.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice
   * - Pair at which a row error is taken
     - The error is taken at an early ``pix_eol``, at pair W/2 - 1 when it lacks ``pix_eol``, at a ``pix_eof`` without ``pix_eol``, at the first pair of row 1,024 or at a ``pix_sof``. In a dark frame the background of the four columns of that beat is treated as unknown. The cases put row errors in light frames only.
   * - Early start after an ignored frame
     - The interval is counted from the previous frame's ``pix_eof``. The model raises where the ``pix_eof`` of an ignored frame would change the outcome. It also raises where a ``pix_sof`` less than 32 counted cycles after a ``pix_eof`` follows an AHB access, because the access adds cycles that the model cannot count.
   * - Values used by the lane steps
     - Step 1 and both averaging formulas use the background read from ST0 before this pixel's update. In row 0 of a seeding dark frame the sample and filter still use the old background, and their results are never read.
