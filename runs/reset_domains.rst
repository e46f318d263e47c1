Reset-domain crossings
======================

Each reset was asserted asynchronously in both clock domains, and the far end of every handshake was cleared with it.
The registers that read those ends are reset by their own domain only, so a reset of the other domain that fell within about a nanosecond of one of their clock edges could load them with a mix of old and cleared bits.
A frame could start with part of the host's configuration or leave the packer busy for good, a host write could hit a word that the host never addressed, and ``hreadyout`` and ``hresp`` could resolve to a response that AHB-Lite does not have (design review, DR3).
RTL simulation clears every flip-flop of a reset at one instant, and sign-off's crossing check does not judge reset-domain crossings, so neither had shown it.
Timing figures are at ss_100C_1v60 with 5% OCV unless a corner is named, and figures on the SRAM's typical-only view are estimates.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Found by
   * - f345b86
     - Each reset is asserted asynchronously in its own domain only. ``u_core_reset_hclk`` and ``u_ahb_reset_clk`` become two-flop synchronizers of the other raw reset, and their outputs clear the far end of the links, the core's received configuration and pending events, and the AHB side's pending configuration and host-busy state at a clock edge. The links hand over with a request level that returns to zero, so a source reset never looks like a request.
     - the failing cases of DR3
   * - 4a3a014
     - A link's busy is one flip-flop that its reset sets, and the request rises a cycle after the held word is loaded. With busy formed from ``req_q`` and ``ack_sync``, an asserting source reset that cleared one before it set the other could free a load of the held word from half-cleared registers under a capture.
     - reading the links while writing the structural check
   * - a58fab4
     - A link's request synchronizer starts from reset as set, like its acknowledge. Cleared, it let the destination's acknowledge fall at the first edge after its reset, and a request that the source had not yet dropped would have been taken twice.
     - the register lag derivation
   * - 71b6c5a
     - The AHB side's reset, seen in the core, drops a host command that has not started and the response of one that has. ``HOST_CMD`` writes answer ERROR from the core's reset until the command handshake is idle again, after either reset. A request whose destination was reset between its load and its request is dropped.
     - the reset edge bench: a response held through ``hresetn`` completed the next command with the old read data (``HOST_CMD`` read at the fifth to tenth ``hclk`` edge after the release), and ``HOST_CMD`` writes at the third to sixth edge after ``rst_n`` rose were taken and refused with ``host_refused``
   * - b6a187c
     - The interface gives the ``clk`` edges around the fall of ``hresetn`` at which a ``pix_sof`` may start its frame, and the ``hclk`` edges around ``rst_n`` and after either reset at which ``HOST_CMD`` answers ERROR.
     - the reset edge bench
   * - 133873e
     - The links hand over with a toggled request again. The request, the acknowledge, their synchronizers and the held words have no reset, and the request is set back only while both domains are in reset. A gate in each domain (``lpe_link_gate``) keeps a destination closed, and holds a source, for a few cycles after either reset, so a word sent before a reset is answered without a capture. The core sends a status word when the status differs from the one sent before. ``HOST_CMD`` answers ERROR only while the AHB side sees the core in reset.
     - the register lag test: with the return-to-zero handshake a core event reached ``FRAME_COUNT`` at the 18th ``hclk`` edge and ``core_ready`` at the 12th (10 and 6 before the change), and ``HOST_CMD`` was first served at the 7th to 9th edge after a reset
   * - 2e91050
     - ``rst_n`` and ``hresetn`` are given input delays to their own clocks in the functional constraints.
     - the hand-off constraint check on the layout of 71b6c5a: ``u_ahb_reset_clk.stage1_q/D`` and ``u_core_reset_hclk.stage1_q/D`` were unconstrained at every corner
   * - a3dd806
     - A status word that carries an event is always sent. The AHB side sends no request while it sees the core in reset and waits two edges after the rise (six after it set a request back), and the core end stays closed for four cycles after its release (nine after an overlap with the AHB reset). Requests are set back from the third edge of the source's own reset on, and a held word may be replaced during a wait only while its request was sent before the reset.
     - ``event_repeat``: after two trailers accepted back to back and ``profile_done`` cleared, a later frame read ``IRQ_STATUS`` 0x05 in place of 0x04; ``host_cmd_completion_after_reset``: after ``rst_n``, ``host_busy`` of a command sampled at the 3rd to 5th edge cleared at the 17th to 19th edge against the 15th

Checks
------

``make rdc-check`` traces the flattened gate netlists of both levels and fails where a register of one domain that a reset leaves alone samples a flip-flop that the other domain's reset clears asynchronously.
On the synthesized netlists of commit 3336fd3 it failed::

  violation u_ahb.hreadyout (hclk, cleared by hresetn) samples u_core_reset_hclk.stage2_q/Q, which rst_n clears, at pin D
  violation u_frame.win_first[0] (clk, cleared by rst_n) samples u_cdc_config.dst_data[3]/Q, which hresetn clears
  violation u_frame.lane_coef[0] (clk, cleared by no reset) samples u_cdc_config.dst_data[48]/Q, which hresetn clears
  violation u_readout.wr_data_q[0] ... samples u_cdc_command.dst_data[0]/Q, which hresetn clears
  rdc-check: 427 elements of clk sample what hresetn clears
  rdc-check: 213 elements of hclk sample what rst_n clears
  rdc-check: FAIL, 640 elements sample what another domain's reset clears (build/top/synth.v with build/lane/synth.v)

On the synthesized netlists of commit a3dd806 it passes, with the two first synchronizer stages of the reset crossings exempt and printed::

  rdc-check: rst_n (home clk) clears 758 in clk, 0 in hclk
  rdc-check: hresetn (home hclk) clears 0 in clk, 265 in hclk
  rdc-check: PASS, no element samples what another domain's reset clears, 2 synchronizer stages exempt

The request and acknowledge synchronizers are no longer exempt, because since commit 133873e they have no reset and sample flip-flops without one.

The check is structural.
A holding register without a reset that its own domain loads from registers that its own reset clears is outside its rule, and the handshake answers that case by design, not by a check: the request toggles a cycle after the held word is loaded (commit 4a3a014, kept in 133873e).

``make reset-bench`` moves a reset's edge in 100 ps steps on the RTL, with zero delays.
On commit 71b6c5a its first four tests passed, and their tables gave these windows::

  sof_edge_sweep table, fall of hresetn relative to the clk edge that samples the pix_sof pair:
     -5.000 to  -2.000 clk    376 steps  not taken
     -1.992 to  +2.000 clk    500 steps  taken, whole
  host_cmd_edge_sweep table, write command, H (the hclk edge of its address phase) minus the fall of rst_n:
    -14.000 to -10.005 hclk    800 steps  OKAY, host_busy 0, host_refused 0, host_done 1, HOST_RDATA 0, written
    -10.000 to  -6.505 hclk    700 steps  OKAY, host_busy 0, host_refused 0, host_done 0, HOST_RDATA 0, written
     -6.500 to  +1.995 hclk   1700 steps  OKAY, host_busy 0, host_refused 0, host_done 0, HOST_RDATA 0, untouched
     +2.000 to  +8.000 hclk   1201 steps  ERROR, host_busy 0, host_refused 0, host_done 0, HOST_RDATA 0, untouched
  host_write_through_hresetn table, fall of hresetn relative to the clk edge at which the core starts the command:
     -8.000 to  -6.608 clk    175 steps  HOST_CMD in reset, not started by the core, untouched, read after the release: right data
     -6.600 to  -3.000 clk    451 steps  HOST_CMD OKAY, not started by the core, untouched, read after the release: right data
     -2.992 to  +8.000 clk   1375 steps  HOST_CMD OKAY, started by the core, written, read after the release: right data

On commit a58fab4, before 71b6c5a, ``host_write_through_hresetn`` read ``WRONG DATA`` after the release for the commands that the core had started (1,000 steps), and ``host_cmd_edge_sweep`` found ``host_refused`` set after ``HOST_CMD`` writes at the fifth to seventh ``hclk`` edge after the fall, the third to fifth after ``rst_n`` had risen.
A read at the third and fourth ``hclk`` edge after ``hresetn`` rises now answers ERROR, which the interface states, and the bench reads at the seventh.

With ``rst_n`` and the return-to-zero handshake of commit b6a187c the bench found ERROR up to the eighth ``hclk`` edge after the rise at some phases and a served read from the ninth at every phase (``+early_read``).
No simulation with delays was run: the windows with a late synchronizer are derived, not measured.

The frozen top-level bench passes at every commit above (16 of 16 items), and so do coverage (3 of 3) and mutants (2 of 2).
Sign-off's draw left one new survivor, ``u_frame.ahb_in_reset`` stuck at 0, because no run of the frozen bench has a core event while the AHB side is in reset.
``events_through_hresetn`` holds ``hresetn`` low for 3 us over a profile, its trailers and a dropped ``pix_sof``, and catches it (``make mutant-check``: ``irq`` rose 237.9 ns after the release, ``IRQ_STATUS`` 0x91); the whole mutant check passes.
The register lags of the return-to-zero handshake were derived and checked in a zero-delay simulation over 300 phases with no lag over its bound, but they were far over those of commit 3336fd3, and commit 133873e went back to a toggled request.

``.ci/run`` in a fresh clone of commit f7370ef, with ``env -i`` and an empty HOME, ended ``ci: 7 passed, 0 failed`` in 11 min 18 s.

Layout
------

The first layout of the change (commit 71b6c5a) met timing but missed the top's own power goal (60.139 mW against 60.0), and the hand-off constraint check found the other domain's reset synchronizers unconstrained, which commit 2e91050 mends.
Commit 35deb33 pads the core clock's branches to a 0.3 ns window at global route and in the ECO.
The layout of the toggled handshake (133873e's RTL) overflowed by 42 at the end of the global route stage at the north end strip's west mouth, and the detailed route took one clock pad's net round it (1.696 ns of slew at ``branch_pad11009/A``, flat clk insertion 7.263 ns and skew 1.538 ns), with own power 60.175 mW.

The layout of commit a3dd806 ran the targets of ``make signoff``, the lane's sign-off beside the top's build, in a build folder that kept the lane of the run before (the same inputs).
Its RTL synthesized to 16,931 cells, 236 fewer than 133873e's, and the global route stage's balance added 59 clock pads in place of 361::

  groute: on global routes, ss_100C_1v60 clk 4.708 to 5.248 ns (skew 0.540)
  groute: after repair on global routes, ss_100C_1v60 clk 5.280 to 5.590 ns (skew 0.310)
  groute: MISS, total overflow 6 at the end of the stage
  clock-check func ss_100C_1v60: clk  insertion 5.581 to 6.035 ns, skew 0.454 ns
  SIGNOFF PASS lpe_lane: 28 passed
  SIGNOFF FAIL lpe_top (not signed off): 30 passed; failed: record
          fail excepted_endpoints: 834, recorded as 1082 (within 0.02)
          fail synth_cells: 16931, recorded as 16589 (within 332)

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - 71b6c5a
     - 133873e RTL
     - a3dd806
   * - Setup at ss / hold at ff
     - +0.557 / +0.078 ns
     - +0.593 / +0.071 ns
     - +0.541 / +0.071 ns
   * - Own power, clock power
     - 60.139 mW
     - 60.175 mW, 17.62 mW
     - 59.128 mW, 17.05 mW
   * - Cell area
     - 435,790 um2
     - 441,269 um2
     - 436,281 um2
   * - Overflow, first / end
     - 0 / 11
     - 0 / 42
     - 0 / 6
   * - Flat clk insertion and skew at ss
     - 
     - 7.263 ns, 1.538 ns
     - 6.035 ns, 0.454 ns

The two record figures moved with the design change and were recorded again (``signoff run --only size`` and ``--only design,exceptions`` with ``--record``), and a second whole run of the top then gave ``SIGNOFF PASS lpe_top: 31 passed``. Its mutant draw left two survivors in the new gates, ``u_ahb_gate.cleared_q`` and ``u_core_gate.hold_free`` stuck at 1, which no test catches yet.
The hand-off checks, ``scan-sim``, ``fourstate``, ``roundtrip``, ``flat-timing``, ``rdc-check`` on the final netlists, ``reset-bench`` (8 tests) and ``make integration-tables`` passed.
``clock-check`` failed on the insertion at ss, 35 ps over 6.0 ns (pending list, row flow:clock_check), so ``make checks`` failed.
No simulation with delays was run of the reset crossings: the windows with a late synchronizer are derived (Karaj-LPE specification, section Crossings), not measured.
