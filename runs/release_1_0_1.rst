Release 1.0.1: mutant tests, plain hand-off SDC and shift budgets
=================================================================

Release 1.0.1 keeps the layout of release 1.0 and changes the testbench, the hand-off constraints, the budget check and the Makefile.
Its figures come from commit 00380a4, built in the build folder of release 1.0's clean build of commit a576835 (run record Release 1.0, section Clean build).
Timing figures are at ss_100C_1v60 with 5% OCV unless a corner is named, and figures on the SRAM's typical-only view are estimates.

Same layout
-----------

The build folder of release 1.0 was copied with its file times and used in place.
Before any run, the sums in every stage stamp (``build/lane/*.inputs``, ``build/top/*.inputs``) matched the files of this commit, since no RTL, constraint or stage script changed.
The only new stage rules write the hand-off SDC. They ran once, on the files committed as 8cfed71 (four sessions, 112 s), and their script has not changed since.

``make signoff`` at 00380a4 then started no stage: its log has no ``started`` line, and it went straight to the lane's sign-off run.
Every stamp was the same after the run, and 55 of the 57 files compared have the same sha256 sums as in release 1.0's folder: the synthesized netlists and every ``.odb``, ``final.def``, ``final.v``, GDS, route guide, LEF, Liberty view and SPEF of both levels, the SDC copies that the views are written from, the SRAM's run-time views, and the top's hand-off GDS, LEF, Liberty, SPEF and netlist.
The two that differ are ``build/top/handoff/lpe_top_func.sdc`` and ``lpe_top_shift.sdc``, which are now written as plain SDC (below).

Every figure of the new sign-off reports of both levels equals release 1.0's, but two: the share of control mutants caught (90% to 95% at both levels) and the bench's RTL simulation time.

Mutants
-------

Sign-off's draw left two control mutants alive in the top and two in the lane.

.. list-table:: Sign-off's mutant check
   :header-rows: 1

   * - Level
     - Bench
     - Whole draw
     - Control
     - Survivors
   * - ``lpe_top``
     - release 1.0
     - 30 of 30
     - 18 of 20
     - 97 ``u_lane0.beat_valid`` never reset, 110 ``u_ahb.refuse`` stuck at 0 in the load of ``hrdata``
   * - ``lpe_top``
     - release 1.0.1
     - 30 of 30
     - 19 of 20
     - 97
   * - ``lpe_lane``
     - release 1.0
     - 30 of 30
     - 18 of 20
     - 96 ``beat_port`` inverted in ``port_busy[1]``, 99 ``frame_open`` stuck at 0
   * - ``lpe_lane``
     - release 1.0.1, with the lane testbench
     - 30 of 30
     - 19 of 20 (18 of 20 by the top-level bench alone)
     - 99

The counts come from the sign-off runs of ``make signoff`` (release 1.0.1) and of release 1.0's clean build.
The release runs give the same counts for the top, and 18 of 20 for the lane, since an extra bench does not count at a release.

``hrdata`` loads only on an accepted read.
The interface now says so, and says that a refused read shows the last accepted read's data in both ERROR cycles and after them.
``+test=ahb`` checks ``hrdata`` in every ERROR cycle and every data phase that is not a read, after refused reads of each kind (addresses above the map, unaligned offsets, the hole at 0x02C, every size but a word, a ``HOST_CMD`` write while the core is in reset) and after reads placed in a second ERROR cycle.
Each refused read is aimed at a register whose value differs from the last accepted read, so mutant 110 shows at once::

   +test=ahb: fail ([3.223 us] BENCH FAIL ahb: hrdata shows 0x02000000 in the first ERROR cycle of read 0x008 (hsel 1, htrans 2, hsize 0), the last accepted read returned 0x00000000)

Mutant 97 was worked through by hand first.
At the top, each lane's ``pix_valid`` is the packer's ``lane_valid``, which the same core reset clears at once, and the reset synchronizer holds the lanes' ``rst_n`` low over at least one ``clk`` edge.
So the mutant's ``beat_valid`` differs from the design's only between the reset's assertion and the next edge.
There it can open the lane's clock gate for one more edge, which changes the lane's write data while its valid is low, and nothing in the top writes or reads that data.
At the lane's own ports the mutant shows: pixels driven while ``rst_n`` is low are taken, and the lane makes a read request after the release that no beat asked for.

- The new lane testbench (``tests/lane/lpe_lane_tb.sv``, an extra bench of the lane's sign-off) drives beats at every edge of resets under traffic, and beats on the two interfaces in consecutive cycles, which the top never sends. It catches the hand-made copy of mutant 97 in the lane and mutant 96 of the lane's draw.
- ``+test=reset_core`` now drives pixels through a core reset that spans three frames and through resets of 40 ns asserted in each cycle and half cycle of a beat, checks that no frame starts and no result appears, that the host's record words read back unchanged, and that a frame sent as soon as ``STATUS.core_ready`` returns gives its profile. Mutant 97 passes it, as the proof below says it must.
- ``tests/equivalence/lane_reset_proof.py`` (``make lane-proof``) proves in SBY that the mutated lane and the design give equal ports in every half cycle, and equal write data wherever its valid is high, under the four guarantees that the top gives every lane with ``test_mode`` at 0. The same proof covers mutant 99. Two controls must fail at the ports: the same mutant with ``pix_valid`` free inside the reset, and mutant 96.

.. code-block:: text

   beat_valid_reset: ... prove to depth 4 on yices, expecting PASS
     PASS after 43 s
   frame_open: ... prove to depth 4 on yices, expecting PASS
     PASS after 38 s
   beat_valid_reset_cover: the same miter reaches a write request, cover to depth 48 on yices, expecting PASS
     PASS after 17 s
   beat_valid_reset_pixels_in_reset: ... bmc to depth 24 on yices, expecting FAIL
     FAIL after 3 s (assert (outputs_equal); fails)
   port_busy: ... bmc to depth 24 on yices, expecting FAIL
     FAIL after 3 s (assert (outputs_equal); fails)
   PASS

It also passed with ``--solver z3`` (61 s and 63 s) when the script was written; that was not repeated in the release run.
Without its lemmas it did not decide (``abc pdr`` stopped at frame 38 after about 15 minutes, ABC's ``dprove`` undecided after 100 s).
The step from the lane's ports to the top's is a written argument over the top's structure (verification, section Lane reset proof), not a machine proof of the whole top, and ``test_mode`` at 1 is outside it.
So mutant 97 stays a survivor in sign-off's draw, and mutant 99 stays one in the lane's, because sign-off compares write data in every cycle.

``tests/mutants/mutant_check.py`` (``make mutant-check``) applies each mutation to a copy of the RTL and runs the bench meant to see it, after the design's own runs pass: 110, 96, 97 at the lane's ports and a host write data bit stuck at 0 (which shows the new record word check of ``+test=reset_core``) failed, and 97 at the top's ports and 99 passed, as expected (482 s).

Hand-off SDC
------------

The hand-off SDC had been a copy of the sign-off constraints, which source the sign-off tool's helper for the port delays' reference pins.
``flow/common/handoff_sdc.tcl`` now writes each level's SDC per mode as plain SDC: in an ``sta`` session with the hand-off netlist and SPEF of all three corners it reads the committed constraints, takes the reference pin that the helper picks over all three corners at once, and writes every command out with its objects and reference pin, keeping the comments.
The pins are within 2.5 ps of their clock's mean arrival at every corner (integration notes, section Hand-off views).

``make handoff-sdc-check`` reads them in plain OpenSTA sessions on the hand-off views alone.
All 24 figures are within 10 ps of sign-off's (``build/checks/handoff_sdc/table.txt``):

.. code-block:: text

   design   mode  corner       check    plain_ns  signoff_ns  diff_ps verdict
   lpe_lane func  ff_n40C_1v95 hold    +0.106549   +0.105787     +0.8 PASS
   lpe_lane func  ff_n40C_1v95 setup   +5.507818   +5.507674     +0.1 PASS
   lpe_lane func  ss_100C_1v60 hold    +0.305126   +0.304804     +0.3 PASS
   lpe_lane func  ss_100C_1v60 setup   +2.265235   +2.265040     +0.2 PASS
   lpe_lane shift ff_n40C_1v95 hold    +0.106549   +0.105787     +0.8 PASS
   lpe_lane shift ff_n40C_1v95 setup  +43.007812  +43.007670     +0.1 PASS
   lpe_lane shift ss_100C_1v60 hold    +0.305126   +0.304804     +0.3 PASS
   lpe_lane shift ss_100C_1v60 setup  +39.765236  +39.765034     +0.2 PASS
   lpe_top  func  ff_n40C_1v95 hold    +0.048929   +0.048406     +0.5 PASS
   lpe_top  func  ff_n40C_1v95 setup   +3.821203   +3.814249     +7.0 PASS
   lpe_top  func  ss_100C_1v60 hold    +0.268400   +0.263714     +4.7 PASS
   lpe_top  func  ss_100C_1v60 setup   +0.074962   +0.071964     +3.0 PASS
   lpe_top  func  tt_025C_1v80 setup   +2.737502   +2.727724     +9.8 PASS
   lpe_top  shift ff_n40C_1v95 hold    +0.048929   +0.048406     +0.5 PASS
   lpe_top  shift ff_n40C_1v95 setup  +11.538852  +11.535274     +3.6 PASS
   lpe_top  shift ss_100C_1v60 hold    +0.140090   +0.147867     -7.8 PASS
   lpe_top  shift ss_100C_1v60 setup   +9.376562   +9.374178     +2.4 PASS

The tt rows but one are left out above.
The constraints as read matched sign-off's own ``effective.sdc`` line for line in all 12 sessions, reference pins aside.
Two causes make up the differences.
Sign-off picks its reference pin in a session per corner, while a plain SDC names one pin per clock, which is worth up to 4.6 ps.
The rest, up to about 8.5 ps, comes from the hand-off SPEF, whose vias have no resistance: the flow's extraction takes cut resistance from the platform's technology LEF, which gives none, while sign-off adds the PDK's (total resistance at ff 4.62 against 5.58 MOhm, capacitance equal).
The check failed as it should on a copy with ``hready`` misspelled and on a copy with the result bus budget at 9.2 ns (Karaj-LPE project checks, section Seen to fail).

Shift budgets pin by pin
------------------------

``make flat-timing`` now lists the worst path through every lane pin in ``shift`` too, and ``make integration-tables`` checks them against the shift budgets read from the lane's shift constraints.
Against those budgets as written, 12 pin checks of the release netlists were outside, all setup at ss and all on three pins of every lane:

.. list-table::
   :header-rows: 1

   * - Pin
     - Outside (ns)
     - Lane's shift budget (ns)
     - Flat slack (ns)
   * - ``rst_n``
     - 12.847 to 13.510
     - 4.0
     - 33.065 and more
   * - ``scan_in``
     - 11.168 to 12.076
     - 4.0
     - 36.326 and more
   * - ``scan_out``
     - 10.357 to 11.870
     - 6.0
     - 35.658 and more

These legs start or end at a chip port, and the top's shift constraints give each of those ports 10.0 ns outside the chip; test mode passes the raw ``rst_n`` to the lanes.
The lane's shift constraints keep the functional budgets because the legs from the spine are the same wires at any rate, which does not hold for these three.
The budget set therefore gives them the port's 10.0 ns plus the leg's own budget, 14.0 ns for ``rst_n`` and ``scan_in`` and 16.0 ns for ``scan_out``, read from both levels' shift constraints.
Every lane pin then keeps its budget in every session; the margins per lane and side are in the integration notes, section Budgets in shift.
The lane's constraints were left as they are, because changing them rebuilds the lane and the top.

``make flat-timing`` now takes about 14 minutes (8 minutes when only ``func`` listed every pin).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Result
   * - ``make signoff`` at 00380a4 in the release 1.0 build folder
     - 3,145
     - no stage started; SIGNOFF PASS ``lpe_lane`` (28 passed) and ``lpe_top`` (31 passed, record 17 of 17 within 2%); ``make handoff-check`` and ``make handoff-sdc-check`` PASS; ``make checks`` PASS (scan-sim, fourstate, roundtrip, flat-timing, clock-check)
   * - ``signoff run signoff/lpe_lane.toml --release``
     - 297
     - SIGNOFF PASS (28 passed)
   * - ``signoff run signoff/lpe_top.toml --release``
     - 1,297
     - SIGNOFF PASS (31 passed)
   * - ``make mutant-check``
     - 482
     - PASS
   * - ``make lane-proof``
     - 105
     - PASS
   * - ``make integration-tables``
     -
     - PASS, every lane pin keeps its budget in both modes
   * - ``.ci/run`` in a fresh clone of 00380a4, ``env -i``, empty ``HOME``
     - 509
     - ``ci: 6 passed, 0 failed``

While ``make signoff`` ran, the working tree held uncommitted edits of the README and of these records, which no check reads, so the reports of ``make checks`` name the commit as ``00380a4098ba-dirty``.
``make checks`` and ``make integration-tables`` were therefore run once more on the clean tree of commit 868e212, which adds this record: ``make checks`` passed again in 1,215 s with the same verdicts, ``make handoff-check`` passed, and the integration tables come from that run, with the same figures as the first.

Not run or not closed
---------------------

- Mutant 97 of the top's draw and mutant 99 of the lane's survive; the proof for both stops at the lane's ports and at ``test_mode`` 0, and the step to the top's ports is argued, not proved.
- The hand-off SPEF has no via resistance, so it reads up to about 9 ps optimistic against sign-off's extraction; the top's ``func`` setup at tt uses 9.8 ps of the check's 10 ps.
- The lane's constraints still give the scan head 4.0 ns in ``func`` and the port-fed pins 4.0 and 6.0 ns in ``shift``, which the budget set raises.
- The lane testbench is not part of sign-off's gate simulation; it was built by hand on the lane's synthesized and final netlists and passed.
- Items of release 1.0 that stay open: the global route overflow of 28, the clock skew of 0.629 ns at ss, the antenna rules fitted to this design, the hold step's delay cell that ignores the setup side of the budget, and margins of 0.054 ns and 0.053 ns at two lane pins.
