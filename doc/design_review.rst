.. ==============================================================
.. design_review.rst  Review findings on the plan and their cover
.. ==============================================================

================================
Bushchat-CPR design review table
================================

1 Findings
==========

The plan was reviewed against the requirements before design work by
working concrete cases through it. Each finding below states the failing
case, its severity, the fix made in the specification (or the reason for
none) and the test or run that covers it. Runs are named as the testbench
plusargs (``test=NAME``) or as the flow stage.

.. list-table:: Findings on the first plan
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One carrier at full rate, 8PSK or 32APSK normal frames. With a
       128-cycle header decode the first output of the segment closed by a
       header is 163 cycles after it, and the next frame's first pilot
       segment starts 127 cycles late. A single phase slot per carrier
       would rotate about 100 symbols with the wrong step.
     - high
     - Header words are read as they are written, two complex 32-point
       Hadamard transforms work on the pairs as they arrive, and the
       winner's value is the PLS part of the header sum. Two segment
       descriptors per carrier. Header budget 72 of 83 cycles to first
       output (spec section 4).
     - ``test=latency`` measures every pilot (47) and header (83) latency
       and checks every symbol.
   * - 2
     - Carrier 2 alone, out_valid high and out_ready low when its enable is
       cleared. The gates close with a symbol at the output, so the
       demapper takes it again on every cycle. With other carriers on, the
       derotator reads a macro whose clock has stopped.
     - high
     - Carrier gate enabled while enabled, draining or clearing. Draining
       drops reads in flight, descriptors, decoder and CORDIC entries and
       ends with one clear cycle. The shared gate adds pipeline valid and
       out_valid (spec sections 7 and 8).
     - ``test=enable``.
   * - 3
     - A read whose acknowledge is in the clk_reg synchronizer when
       rst_core_n falls raises reg_ack while the core is in reset. A write
       whose request is in the core synchronizer when rst_reg_n falls is
       taken with a command that is being cleared.
     - high
     - Held command and read data registers have no reset and change only
       at handshake edges. Each reset reaches the other domain through a
       synchronizer that clears that side's handshake (interface section
       4.2).
     - ``test=resets`` sweeps each reset over every cycle of a read and a
       write.
   * - 4
     - Two 200-cycle out_ready stalls 1,000 cycles apart before a header
       overran the 2,048-symbol ring, since the budget had left out the
       steps after the decode.
     - medium
     - Budget recomputed (spec section 5). The allowance is stated as low
       cycles within a window.
     - ``test=allowance`` and ``test=beyond``, and the occupancy study of
       the model.
   * - 5
     - A missed SOF used as a header gives a random code, frame length and
       phase. Skipping it gives a 3,006-symbol segment.
     - medium
     - On a miss the previous code and timing are kept and the segment is
       closed with e = 0. Consecutive misses end lock.
     - ``test=slips``.
   * - 6
     - The outline 1,970 x 1,405 um with the plan's areas is 51.3%
       utilization, not 53%.
     - medium
     - Width sqrt(1.4 A / 0.53) from the synthesized area.
     - Floorplan check in CI.
   * - 7
     - Carrier counts other than six did not fit the floorplan, and eight
       gates exceed the root fanout of 8.
     - medium
     - Arrangements for four, five and seven carriers. One buffer level
       between the root and the gates.
     - First synthesis record in runs/, and the clock tree run.
   * - 8
     - The PLS code spans 17 words when the header starts on a word
       boundary, not 16.
     - low
     - Up to 17 PLS words a header are read (16 when the PLS starts on a
       word boundary).
     - ``test=modcods`` and ``test=slips`` place headers on every lane.
   * - 9
     - ``p + e >> Kp`` parses as ``(p + e) >> Kp``, and logical shifts
       disagree with the model for negative errors.
     - low
     - Signed error, bracketed arithmetic shifts (spec section 3.5).
     - Model tests with errors of both signs, and every bench run.
   * - 10
     - The SRAM read margin is 1.14 ns, not 1.4, and the tree reaches the
       farthest capture flop over 3.17 mm.
     - low
     - Capture register fed directly from the macro pins, within about
       100 um of them.
     - Routed timing of the capture paths at slow, and the insertion and
       skew script.

2 Cases on the revised plan
===========================

A second set of cases was worked through the plan. Each is listed with the
change it caused.

.. list-table:: Cases on the revised plan
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Carrier A at one cycle in ten starts its PLS first, so the decoder
       reads it as written for 640 cycles. Carrier B waits, stores 576
       more symbols and overruns (2,108 above 2,048). If A stops in
       mid-header, the decoder is never released.
     - high
     - A completely buffered header preempts one that is still arriving,
       and the preempted header is read again later. The budget carries
       one preempting header (spec sections 3.4 and 5).
     - ``test=contention``.
   * - 12
     - After an overrun at symbol 20,000 of a QPSK frame the carrier waits
       for an SOF at symbol 0 of its next symbol, which never comes.
     - high
     - After enable and after every flush the tracker correlates the SOF at
       every symbol, starts on a hit and confirms at the next SOF (spec
       section 3.3).
     - ``test=slips`` (loss of lock and reacquisition), ``test=enable``.
   * - 13
     - rst_reg_n falling just before a clk_core edge clears the core's
       request synchronizer asynchronously, inside the setup window of a
       register group's clock gate.
     - high
     - The foreign reset passes a two-stage synchronizer on both edges and
       clears the handshake synchronously (interface section 4.2).
     - ``test=resets``, and the crossings check.
   * - 14
     - With a constant phase of 0.40 turn and Kp = 2 the first segments are
       rotated by 0.10 to 0.175 turn, so every QPSK decision is wrong, and
       bit-exact tests pass because the model shares the recursion.
     - high
     - The first header after search loads theta = m and f = 0 without the
       gain (spec section 3.5).
     - Model test against the transmitted constellation.
   * - 15
     - A request held through a core-only reset is either never answered
       or executed after the reset without a rule.
     - medium
     - reg_req found high when both resets have ended is a new request and
       is served from the start.
     - ``test=resets``.
   * - 16
     - Normal QPSK frames at full load bring 14,602.5 data symbols in
       15,000 cycles, so 400 low cycles leave a backlog that is never
       repaid.
     - medium
     - Allowance set below the spare capacity (300 low cycles in any
       15,000 after case 21).
     - ``test=allowance``, ``test=beyond`` and the balance study.

3 Cases on the revision
=======================

The revision that added the search, the preemption, the synchronous
foreign reset and the fixed numeric formats was reviewed again, with only
the requirements and the plan at hand, by working concrete cases. The
cases below held, and the specification was changed as stated.

.. list-table:: Cases on the revision
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Search takes the first symbol whose SOF metric reaches 1,536. QPSK
       data crosses that on about 5.7% of symbols at a reference level of
       90, so a carrier enabled in mid-frame locks onto data within about
       18 symbols, and 52 of 128 random codes are tracked.
     - high
     - A search hit is taken only if the decoder accepts the header (code
       tracked and winner metric at least PLS_THRESHOLD) and kept past
       its first pilot block only if the pilot metric reaches
       PILOT_THRESHOLD. Reset thresholds are derived from the operating
       level (spec section 3.3).
     - ``test=slips`` (reacquisition after loss of lock in mid-frame) and
       the model tests on random data.
   * - 18
     - Only the derotator moves the release index, first about 1,598
       symbols after a header starts, so any search longer than 450
       symbols overruns and sets a false OVERRUN.
     - high
     - The release index trails wp by 26 in search, stops at the header
       start on a hit and moves past the header when the first header's
       reference is taken (spec section 5).
     - ``test=slips``, ``test=enable``.
   * - 19
     - Six carriers, carrier 5 at full load in normal 8PSK. Its header sum
       waits behind four pilot references (88 cycles), and with the
       allowance on top the peak reaches 2,119 symbols.
     - medium
     - The CORDIC serves the carrier with the most stored symbols first.
       The budget carries one CORDIC pass under way and a 300-cycle
       allowance (spec sections 3.5 and 5).
     - ``test=allowance`` and the occupancy study.
   * - 20
     - Every unit sits behind a gate that is off after reset, so a write to
       ENABLE would never be acknowledged.
     - medium
     - The register port's core side, the register file, carrier control
       and the input stage run on the free clock (spec section 8).
     - ``test=resets``, and every run that enables a carrier.
   * - 21
     - A window of 15,000 symbols of a long frame holds ten pilot blocks
       and no header, so its spare capacity is 360, not the 397.5 of the
       frame average.
     - low
     - Allowance of 300 low cycles in any 15,000, derived from the worst
       window (spec section 5).
     - ``test=allowance``, ``test=beyond``.
   * - 22
     - With the synchronous clear, an acknowledge already in the clk_reg
       synchronizer still reaches reg_ack 20 to 40 ns after rst_core_n
       falls, for an access that the reset then clears.
     - low
     - The outcome is stated (interface section 4.2). An asynchronous
       clear would bring back the hazard of case 13.
     - ``test=resets`` checks the three-edge window.
   * - 23
     - At 25 MHz a reset of 80 ns covers two clock edges, not three.
     - low
     - Minimum reset length 120 ns.
     - ``test=resets`` runs at 120 ns.
   * - 24
     - The header budget started at the PLS write, not at the pins.
     - low
     - Two input cycles added (70 of 83); occupancy row 73.
     - ``test=latency``.
   * - 25
     - An untracked code after a hit left the offset rule open, and a
       12-bit release index fed from 11-bit ring indices gives false
       overruns when zero-extended.
     - low
     - A header that is not accepted is a miss with off taken as 0. The
       release count advances to the given ring index (spec sections 3.3
       and 5).
     - ``test=slips``, ``test=workload``.

4 Cases on the hard-limited correlator
======================================

The change to a hard-limited SOF correlator, with the SOF sum formed by
the decoder from the buffer, was reviewed by working concrete cases with
exact enumeration and Monte Carlo runs of the specification's headers. The
cases below held, and the specification was changed as stated.

.. list-table:: Cases on the hard-limited correlator
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - At the QPSK 1/4 operating point (Es/N0 of -2.4 dB) the true SOF
       reaches the search threshold on only 25 to 49% of headers, so a
       tracking carrier loses lock every few frames.
     - high
     - Track uses its own SOF_TRACK_THRESHOLD (reset 12), with the PLS
       test deciding a header taken at a wrong offset (spec section 3.3).
     - ``test=slips`` (misses and slips), model tests at low SNR.
   * - 27
     - Random data reaches L >= 19 on 1.76e-4 of its symbols, not under
       1e-6, which gives about six false candidates in a normal QPSK
       frame, and each one flushed the carrier.
     - medium
     - The figure is corrected. A candidate that the decoder rejects
       returns to search without a flush.
     - ``test=slips`` and ``test=enable`` (search over data).
   * - 28
     - The metric is always even, so a threshold of 19 acts as 20.
     - low
     - Reset value 20, and the test is stated on the metric alone.
     - Model tests.
   * - 29
     - A preempting header's 24 words are read at one a cycle only if its
       carrier writes nothing. At full rate its writes win one cycle in
       four, so the re-read takes 32 cycles.
     - low
     - Budget row 89, total 2,015 with the allowance, margin 33.
     - ``test=contention``, ``test=allowance``.
   * - 30
     - Two complete headers with equal stored symbols had no order.
     - low
     - Lower carrier on a tie.
     - ``test=workload`` (aligned carriers).
   * - 31
     - With Kp = 2 and Kf = 16 a residual frequency of 1e-4 turn a symbol
       leaves a prediction error of 0.42 turn by the sixth pilot block, so
       QPSK decisions fail at segment ends.
     - high
     - The first pilot block after a search takes the whole error into
       phase and frequency (Kp taken as 0, f' = s), spec section 3.5.
     - Model test against the transmitted constellation at 1e-4 turn a
       symbol.
   * - 32
     - A track hit at the track threshold on a noise-only SOF with an
       intact PLS code decodes the real code against a random S, so the
       complement bit (frame size) can flip and still be accepted. The
       model met one such header (code 87 decoded as 85) while generating
       cases, which led to a loss of lock.
     - low
     - None in the logic. The frame then ends at the wrong place, its next
       SOF is missed and lock is regained by search. It is listed as a
       known weakness in the integration notes.
     - ``test=slips`` (loss of lock and reacquisition).

5 Cases on the four-carrier floorplan
=====================================

The trial synthesis set four carriers, and the plan's four-carrier
arrangement failed global routing (run r03). The change to edge rows was
reviewed by working its coordinates, pin regions, clock reach and routing
resources. The cases below held.

.. list-table:: Cases on the four-carrier floorplan
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - Rows moved to the north and south edges for four carriers: the
       south-west macro then fills the southwest corner, where the clock,
       reset and symbol pins and the input stage must go. At a buffer
       distance of 100 um the clock reaches the farthest capture register
       (about 2.9 mm) with about 4.3 ns of insertion at slow.
     - high
     - The south row stands east of a 237 um pocket at the southwest
       corner. Trunk buffers 500 um apart (CTS_BUF_DISTANCE) for an
       estimated 2.2 to 2.4 ns of insertion.
     - Floorplan check in CI (edge rows, corner, pin sides), run r04, and
       the insertion and skew script (not yet written).

6 Cases on the clock trunk
==========================

The stock tree of run r05 missed the insertion and skew limits, and run
r06 replaced its top with the trunk, hub and branches of spec section 8,
which also clocks each SRAM ahead of its registers instead of sharing a
leaf with its capture registers. The revision was reviewed against the
requirements and the plan alone by working the cases below. Figures under
"Covered by" are those of run r06 after its ECO.

.. list-table:: Cases on the clock trunk
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - SRAM read path at slow with the SRAM clock up to 0.45 ns early.
       The early launch gains 0.45 ns, and the unshared branches from the
       hub lose about 0.13 ns to OCV, so about 1.46 ns is left for wire
       against 1.14 ns with a shared leaf.
     - medium
     - None beyond case 36. Capture registers stay beside DOUT.
     - Sign-off setup at slow in func passes, worst +0.223 ns on a logic
       path; the read paths are not listed on their own.
   * - 35
     - SRAM write path: setup at slow costs 0.54 ns of clock and leaves
       7.7 ns. Hold at fast: the removed delay scales to about 0.20 ns.
     - low
     - None.
     - Sign-off hold passes at every corner in both modes (fast +0.045,
       slow +0.144 ns), with 567 delay cells in the netlist against 970
       in run r05.
   * - 36
     - The SRAM offset is taken against the latest register of the whole
       tree, so a macro's own registers may arrive earlier than its clock
       pin by up to 0.07 ns, which would cost read margin and add write
       hold.
     - high
     - A window for each macro (SRAM pin 0 to 0.45 ns ahead of every
       register on its pins, scaled by mean insertion delay at typical
       and fast) is checked by the clock script.
     - ``make check-clock``: runs r06 and r08 pass at every corner and
       mode (r08 slow func offsets 0.042 to 0.398 ns, 158 registers a
       macro). It fails with a delay cell ahead of one A_CLK.
   * - 37
     - The skew figure counts the SRAM pins, which are early by design,
       so the figure mixes a designed offset with balance.
     - medium
     - Kept as the stricter figure, because an early SRAM pin is the
       earliest sink (0.518 ns at slow against 0.6 ns). Register skew
       alone is not reported.
     - ``make check-clock``, run r06.
   * - 38
     - Idle power with the gates at the hub: the trunk, hub buffer,
       gate clock pins and ungated registers keep switching.
     - low
     - None.
     - ``make power``: idle 5.0% of full load (target 15%).
   * - 39
     - Hold at slow and shift mode were not given with the change, while
       the change rests on the A_DIN hold at slow.
     - high
     - Reported now for both modes at all three corners.
     - Sign-off slack, run r06: every item passes.
   * - 40
     - The southwest input stage is clocked from a gate at the hub, about
       3 mm of clock route, and port registers on different gates part at
       the hub, so each can sit about 0.26 ns from the mean arrival.
     - medium
     - The mean arrival at each corner is given in the integration notes
       and in the timing models, for the neighbours' clocks.
     - Sign-off port budgets and port skew pass (port skew 0.36 ns in run
       r05).
   * - 41
     - Arrival of the 37 ungated registers (resets, carrier control)
       against the gated logic: hold and removal from them.
     - medium
     - They are balanced by the tree builder's delay buffers and counted
       in the skew figure.
     - Sign-off hold, recovery and removal pass in both modes.
   * - 42
     - Branch nets from a top gate may carry loads up to 1.37 mm away,
       2.5 times the trunk's repeater spacing.
     - medium
     - None. The SDC sets no clock-path slew limit.
     - Sign-off slew, capacitance and fanout pass at every corner;
       clock-pin slew at typical within 150 ps.
   * - 43
     - The removal of delay buffers after the tree must be a scripted rule
       that make repeats.
     - low
     - It is part of flow/post_cts.tcl, run by ``make cts``.
     - ``make signoff`` from a clean checkout (not yet run end to end;
       the stages were run one by one in run r06).
   * - 44
     - Figures after an ECO: the ECO must be a scripted stage or follow
       the frozen-design ECO rules.
     - low
     - The repair on the routed database is the flow's own scripted stage
       (``make eco``), run by ``make signoff`` on every build, not an ECO
       of a frozen design.
     - Run r06.
   * - 45
     - The plan's text still describes the middle-row floorplan, the south
       channel and the shared leaf.
     - medium
     - The specification (sections 8 and 9) and the integration notes
       describe the layout as built.
     - Floorplan check in CI.
   * - 46
     - The plan's read-path budget (1.14 ns from 6.47 ns derated
       clock-to-output) does not add up: 6.42 ns times 1.05 is 6.74 ns.
     - low
     - Kept as the conservative figure.
     - Sign-off setup at slow, run r06.

7 Cases on the clock gate enables
=================================

The carrier and shared gates of run r07 open only in cycles with work
(spec section 8, commit 2291b0e). The change was reviewed against the
requirements, the plan and the enable proposal alone, by working the
cases below on paper. The review read no RTL and ran nothing. Its 83-cycle
header figure is the specification's, against the plan's 71 cycles with
56 budgeted.

.. list-table:: Cases on the clock gate enables
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - A missing enable term shows only when no later symbol reopens the
       gate. With the tracker pulses left out, the record of a pilot
       block followed by 200 idle cycles would load about 200 cycles late,
       and the 12 bench runs did not catch it.
     - high
     - Directed gap run added to the testbench.
     - ``+test=gap`` (paired with idle): 12 gaps pass, pilot worst 40
       cycles, header worst 70. It fails on RTL without the tracker
       pulses in the enable.
   * - 48
     - The pulse list in the enable and the proposal's event table name
       different registers (``close_start``, search hit, record load). A
       one-cycle register outside the list would stay set through a gap
       and act again.
     - high
     - Every carrier register is held to the enable by proof, not by list.
     - ``make check-gating``: every one of 507 carrier flop bits holds
       while the enable is low, apart from ``pilot_strong`` and
       ``release_count``, listed with reasons. It fails on RTL without
       the tracker pulses.
   * - 49
     - Shared registers that follow carrier pulses while the shared gate
       is still closed (three cycles after a last pilot symbol).
     - medium
     - The shared enable takes ``ref_valid``, ``hdr_pending``,
       ``desc_valid`` and drain from the carriers.
     - ``make check-gating-shared`` proves the header decoder, the
       estimator and the derotator from reset (sby, abc pdr), which found
       case 60. The derotator's hold checks assume seven lemmas on its
       carrier tags, proven first in a run of their own. It fails on the
       two damaged copies of ``make check-gating-shared-bad``. A lockstep
       run of the 12 bench runs and the gap run against the RTL of
       e91ad51 (scratch harness, not committed) saw no mismatch on 65
       inter-unit buses and ports in 2.20 million cycles on commit
       61b768e.
   * - 50
     - ``arrive`` must cover ``sym_valid`` at an enable or disable edge, or
       the first SOF symbol after an enable is lost.
     - high
     - ``arrive`` is qualified by the same ``enable | active`` rule as the
       input register.
     - ``make check-gating``: invariant proven by induction from reset;
       bench run ``enable``.
   * - 51
     - ``rel_load`` is left out of the carrier enable. A release update
       without a read would be lost.
     - medium
     - None in the RTL. The update comes only with a read grant.
     - ``make check-gating``: ``rel_load`` implies the carrier's
       ``read_issued`` and ``derotator_busy``, proven by induction.
   * - 52
     - Register-port writes to flops under a closed gate would be lost.
     - medium
     - None needed. Every configuration register is in the register file
       on the free clock, and status reads are taken from held flops.
     - RTL read of ``cpr_reg_file``; bench runs ``enable`` and ``resets``
       access registers while carriers are idle.
   * - 53
     - An enable term without reset would leave a gated clock unknown
       after reset.
     - medium
     - Every term is a flop with an asynchronous reset (RTL read).
     - ``make fourstate`` passes on commit 2291b0e. It samples control
       outputs, not the gate enables themselves.
   * - 54
     - The enable paths cross the block to the hub gates, with about 5 ns
       at slow, and hold from the new flops beside the hub.
     - medium
     - None beyond the flow's repair.
     - Sign-off setup and hold, which include the gate enable checks,
       pass in both modes at every corner, run r08.
   * - 55
     - The power estimate rests on the r05 tree (40.6% with one shared
       gate, 4.4 points of margin).
     - medium
     - Measured on the built layout.
     - ``make power``, run r08: 39.3% of full load (9.73 of 24.76 mW).
   * - 56
     - The ungated flop count in the proposal leaves out the clk_reg
       flops.
     - low
     - None.
     - ``make check-gated``, run r08: 99.34% (6,819 of 6,864).
   * - 57
     - The enable logic is not observed by scan, because the gates are
       transparent in test mode.
     - low
     - None. Listed as a scan coverage gap.
     - Not covered.
   * - 58
     - The proposal's evidence came from a copy of the RTL outside the
       repository.
     - low
     - Repeated on the committed RTL.
     - All 12 bench runs and the lockstep run pass on commits 2291b0e
       and 61b768e.
   * - 59
     - With one shared gate, RTL whose shared enable leaves out
       ``desc_valid`` passes every bench run, the gap run included, so the
       term is not shown to be needed by any test.
     - low
     - The term stays, because a descriptor that waits with the derotator
       idle needs an edge to be popped.
     - Not covered. Listed as a weakness of the testbench. At six
       carriers this RTL is sign-off mutant 21, which survives every
       bench run. Reading the estimator and the derotator found no cycle
       in which a head descriptor stands with the other terms of the
       enable low, because a descriptor reaches the head while the
       recursion's pass still runs or after a pop (README, derivative
       section). No tool has checked that.
   * - 60
     - Found by the hold proof of the header decoder: ``complete_flag``
       was loaded with 1 in the cycle of a result or a clear, and the
       shared gate could close right after, so the next header of that
       carrier was picked as complete in the first cycle after the gap.
     - medium
     - The flag is cleared with ``done_flag`` and drain (commit 61b768e).
     - ``make check-gating-shared`` (decoder proven, 68 s). Not shown by
       any bench run.
   * - 61
     - A gating fault that leaves a gate open costs only power, so no
       port-level test catches it (sign-off mutant 23 survived).
     - low
     - The testbench marks the cycles in which each coarse gate must be
       closed, and an edge probe on the gates, which the sign-off bench
       may not bind, checks them.
     - ``make check-gate-quiet`` in CI, which fails on RTL whose pending
       term is stuck at 1.
   * - 62
     - Found by a probe sweep of the ``header_order`` run: with another
       carrier's header served first in the decoder, a header's first
       output came 97 and 128 cycles after its last symbol, against the
       83 cycles that section 4 had stated without a contention case.
     - low
     - None in the RTL. The 83-cycle limit stays the uncontended one.
       Section 4.1 bounds the contended case for the fullest carrier: one
       other header ahead in the decoder, its own header read again and
       one CORDIC pass ahead give at most 206 cycles to the first output.
       At full rate that is at most 190 symbols after the header, which
       the three wait rows of section 5 (194) carry, 2,026 of 2,048 with
       the allowance.
     - ``test=header_wait`` (run ``directed,header_order,header_wait``):
       five preemption and five idle-path passes, each with a pilot
       block of carrier 1 taking the CORDIC a cycle before the header's
       reference. In two passes of each order the carrier of the other
       header sends in every cycle while that header is read, so its own
       writes refuse its reads. Worst 188 cycles against 206 with that
       carrier silent and 201 with it sending, at most 1,718 symbols
       written since the segment start at the first output, every output
       bit-exact, no overrun (bench run header_wait of the working tree
       based on commit 2748628). Seven later passes move the word
       boundaries of carrier 1's segment in the derotator against the
       header's descriptor, one of them after an ``out_ready`` stall that
       leaves three words and five symbols ahead: worst 202 cycles, so
       the derotator step's 22 cycles are not reached. Four of them hold
       ``out_ready`` low for 300 cycles: peak 2,003 stored symbols of
       carrier 2, no overrun (bench run header_wait of the working tree
       based on commit 7073fba).
       The occupancy model test ``test_contention_allowance`` adds the
       300-cycle allowance stall at its worst alignment to the preemption
       order: peak 1,996 of 2,048 symbols (2,030 budgeted), no overrun, in
       the abstract model of the working tree based on commit 947d71a.
   * - 63
     - Control mutant 91 (carrier 1's ``confirmed`` left out of the
       reset of the frame tracker) passes every bench run, so no test
       shows whether the reset is needed.
     - low
     - None in the RTL. The flag is read only in the tracking state,
       which is entered only through the decoder answer that writes it,
       and at the first pilot block of an unconfirmed frame, which ends
       at least 1,512 symbols after the SOF hit. The decoder answers
       within 270 accepted symbols of the hit (64 header symbols and the
       206 cycles of section 4.1).
     - ``make check-confirmed-proof``: k-induction on Yices and Z3 that a
       tracker (with its packer) without that reset gives the same value
       on every output in every cycle as the one written, from a common
       reset and under free inputs, with the decoder answer bounded at
       270 symbols. ``make check-confirmed-proof-bad`` raises the bound
       to 1,600 symbols, where the induction fails and a trace from reset
       differs in ``ref_valid`` in cycle 1,568 (both run on the working tree
       based on commit 7073fba). Section 4.1 states its bound for the
       fullest carrier only, so for the others the 270 symbols rest on
       the decoder's order rule.
   * - 64
     - The latency of a pilot block under contention had no bound. With
       four carriers sending in turn and their pilot blocks ending in
       consecutive cycles, the carrier with the fewest stored symbols
       waits for three CORDIC passes, and a header segment of another
       carrier taken just before it holds up to 60 symbols more at the
       derotator. A carrier that stops sending after a pilot block is not
       read until the others' segments are out, and its segment then
       leaves at about 100 symbols in 4,428 cycles.
     - medium
     - None in the RTL. Section 4.2 bounds the carrier taken last at 138
       cycles, and at 182 beside a header segment, and the fullest
       carrier at 78. It states that a carrier holding fewer symbols than
       the others has no fixed limit at the derotator, why its wait ends,
       and that no carrier holds more than the fullest one, whose pilot
       wait adds less occupancy than the header case of section 5.
     - ``test=pilot_wait`` (run ``latency,pilot_wait``): eight passes of
       pilot blocks ending in consecutive cycles, four of them with a
       header of another carrier taken first, second or third, worst 136
       cycles against 138 and 165 against 182, and two passes in which
       carrier 3 sends one symbol in 100 cycles or nothing, which waited
       623 and 4,359 cycles, every output bit-exact, no overrun (bench run
       pilot_wait of the working tree based on commit 7073fba).
       ``make check-pilot-wait-bad`` shows that the run fails with each
       limit one below its worst wait. The header row of the bound is not
       reached. Section 4.1 bounds a header that closes a short last
       segment beside full segments at 3,467 cycles for carriers at
       equal rates, and ``test=short_header`` (run after ``pilot_wait``)
       measured 3,339. Section 4.2 bounds the first pilot block after a
       contended header at 192 cycles, and ``test=header_wait`` measured
       159 (both on the working tree based on commit fb13306, each with
       its failing input).
   * - 65
     - The rule that multiplier, CORDIC and table operand registers load
       only on a valid symbol had no check. A probe on the 64 operand
       registers of the header decoder, estimator and derotator found seven
       that reloaded without a valid symbol in the gap and two-carrier runs
       (``load_block``, ``block_signs``, ``first_block``, ``select_one``,
       ``select_two``, ``negate`` and ``cordic_iteration``).
     - low
     - The RTL loads the block registers only with a read in the second
       read stage, the Booth selects only in the compute steps, and the
       CORDIC iteration only while the recursion runs (commit after
       9745e6f). Eight entries of tests/cases/gating_exceptions.txt that
       the shared gating proof now finds held were removed.
     - ``make check-operand-hold``: the idle, gap and two_carrier runs with
       a hold probe on each register of tests/cases/operand_registers.txt,
       no change in any cycle without a valid symbol of its unit, on the
       working tree based on commit 9745e6f. ``make
       check-operand-hold-bad`` drops the running guard of
       ``cordic_iteration`` and sees the check fail on that register
       alone. The sign-off function group passed on the same tree (29 of
       30 and 19 of 20 mutants, 98.3% lines, 96.9% branches).
   * - 66
     - The interface did not say what happens where two requests meet on
       one register, queue or arbiter. Reading the recursion found that
       Kp and Kf of GAIN_c are read ten cycles apart, so a write between
       them gives one reference the old Kp and the new Kf.
     - low
     - None in the RTL. Interface section 6 gives the outcome of each
       case, or that the order is free, and tells software to write
       GAIN_c only while the carrier is disabled.
     - ``test=collide`` (in the entry of the ``resets`` run) drives six
       of the cases in the same cycle, and ``make check-collide-bad``
       inverts each expected outcome and sees it fail. Five cases are not
       driven at the edge, and the GAIN_c split was not simulated.
   * - 67
     - Run r15 missed the SRAM clock window of ``make check-clock`` at three
       of four SRAMs (offsets -0.028 to 0.467 ns at slow against 0 to
       0.45 ns). On that run's base layout with sign-off's routed slow
       parasitics, the registers on each SRAM's pins spread over 0.41 to
       0.42 ns of the 0.45 ns window, because four address registers that
       synthesis shares between the carriers (``hdr_rd_addr`` bits 0, 1, 2
       and 5) sat 0.1 ns after every other register on those pins, behind
       balance buffers of the tree builder. The post-CTS step sets the
       pins on placement estimates and routing moves them by up to
       0.12 ns, so no pin could be placed with that little room.
     - medium
     - A stage of the routed-database ECO (``flow/sram_clock_trim.tcl``):
       the nearest delay buffer above a register more than 0.33 ns above
       an SRAM's earliest register is removed, then each pin outside the
       middle third of its room is moved through its private buffers.
       Changes are judged on placement-estimate shifts added to the routed
       arrivals.
     - On the base layout of run r15 (a 4-thread flow of the same
       commit), the stage removed three register delay buffers and
       changed four SRAM clock paths, and ``make check-clock`` on the
       finished layout passed at every corner and mode (slow offsets
       0.060 to 0.408 ns, skew 0.499 ns). The release run repeats it.
       The stage has no failing input of its own; ``make check-clock-bad``
       is the window check's.

8 Findings on the six-carrier derivative
========================================

The plan of the derivative cpr6_top (six carriers from the same RTL) was
reviewed against the requirements, the specification and the integration
notes by working concrete cases at six carriers. The findings below were
checked against the files, and the plan was changed as stated.

.. list-table:: Findings on the derivative
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Clock insertion. cpr_top's tree on the derivative's die, whose
       farthest capture flop is about 3.7 mm of Manhattan distance from
       the southwest pin against 3.17 mm, scales to about 2.8 ns at slow
       (2.401 ns signed off in run r19), and ten top gates behind one hub
       add a buffer level.
     - high
     - An insertion budget by segment, two hub buffers each driving at
       most eight gates behind the last trunk repeater, the trunk span
       from the slow Liberty, and an arrangement accepted only at an
       insertion estimate of about 2.55 ns after placement (specification
       section 9.3).
     - Covered. On the
       first pass (run d03)
       the clock of gates whose registers
       lay on both sides of the middle macro row detoured round it, and
       ``make check-clock LEVEL=cpr6_top`` measured 4.374 ns of insertion
       and 1.997 ns of skew at slow (runs/d03_first_pass.rst). The tree now
       clones such gates for the smaller side, keeps branches off the
       row, drives the branch buffers of each top gate through buffers
       beside it and routes its inner nets on Metal4 and Metal5
       (specification section 9.3). ``make cpr6-clock-estimate`` reads
       2.238 ns after the tree on run d03's placement against its limit
       of 2.55 ns, and fails at 2.679 ns on run d03's tree. On run d04's
       layout after the ECO, ``make check-clock`` measured 2.455 ns of
       insertion and 0.586 ns of skew at slow (typical 1.703 / 0.456,
       fast 1.268 / 0.378) in both modes, within the limits, and
       sign-off's clocks check passes. After the second ECO round of
       run d05, ``make check-clock`` measured 2.457 ns and 0.584 ns at
       slow (typical 1.705 / 0.446, fast 1.269 / 0.377), and sign-off's
       clocks and slack checks pass, but four SRAM windows were missed
       by up to 0.039 ns (runs/d05_eco_rounds.rst). Two more rounds that
       change SRAM clock paths alone, chosen from each change's shift at
       slow, typical and fast (run d06), bring every SRAM window in at
       every corner in both modes, the least margin 0.003 ns (carrier 4
       at fast), with 2.457 ns and 0.524 ns of insertion and skew at
       slow (typical 1.705 / 0.407, fast 1.269 / 0.337;
       runs/d06_sram_clock_rounds.rst).
   * - D2
     - Name collision. A level named ``cpr_top_c6`` matched cpr_top's
       committed-view pattern ``views/cpr_top_*.lib`` and its rule for
       ``cpr_top_%.lib``, so committing the derivative's models would fail
       cpr_top's release run.
     - medium
     - Level ``cpr6_top`` with its own build and views folders, and no
       derivative file name begins with ``cpr_top_``.
     - ``make check-view-names`` in CI expands every committed-view
       pattern and view rule of cpr_top against the derivative's files
       and its future views, and ``make check-view-names-bad`` sees it
       fail on a planted name.
   * - D3
     - Shared RTL. A six-carrier fix written into the RTL unguarded adds
       a read cycle at four carriers (header bound of section 4.1 from 206
       to 209 cycles, occupancy margin of section 5 from 18 to 15 symbols)
       and 256 scan flops in cpr_top's frozen outline.
     - medium
     - Changes whose cause exists only at six carriers are selected by
       CARRIERS. The registered occupancy of the picks (run d02) is such a
       generate branch.
     - ``make check-release-equivalence`` in CI proves cpr_top's
       synthesized netlist at four carriers equivalent to that of release
       1.2's RTL (commit 1b8fcc8), and
       ``make check-release-equivalence-bad`` sees it fail on a planted
       difference. cpr_top's synthesized netlist of the working tree also
       equals run r19's apart from source line attributes, and its
       floorplan, placement and tree DEF files equal run r19's.
   * - D4
     - Outline locked too early. Two plausible RTL changes (a bank mux
       stage and a pipelined pick, about 36,700 um2) would put an outline
       computed from the first synthesis at about 54.1%.
     - low
     - Floorplan trials in a provisional outline, computed from each
       netlist; the outline is computed again and fixed at the
       derivative's RTL freeze.
     - ``make cpr6-check-floorplan`` on the frozen RTL in the frozen
       outline (53% within one point). Run d02, with the registered
       occupancy, placed at 53.02% in its computed outline.
