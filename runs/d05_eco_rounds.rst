.. ==============================================================
.. d05_eco_rounds.rst  Two ECO rounds of cpr6_top
.. ==============================================================

==============================
d05 two ECO rounds of cpr6_top
==============================

1 Cause and changes
===================

Run d04's ECO left four kinds of small misses at sign-off
(runs/d04_second_pass.rst): setup -0.126 ns at slow on four endpoints,
hold -0.008 ns at fast on one scan input, slew on nine pins and
capacitance on three, and carrier 1's SRAM clock pin late. Each was read
in sign-off's reports and on the ECO database:

- The worst setup path ends in an xnor2_1, the only size of that cell in
  the kit, which drove 118 fF with 1.54 ns of slew after the ECO had
  rerouted its net; two derotator flops drove 207 and 240 fF on failing
  paths. The setup repair only resizes (its buffering stopped with
  RSZ-0074 in run d04), so it could not help them.
- The hold, slew and capacitance misses lie on nets that the ECO itself
  rerouted, after its repair had read them within their limits on the
  base database's parasitics. Two more are address bits of carrier 1's
  SRAM at the end of a 1.3 mm net from a sg13g2_buf_16 (0.392 ns at
  fast against the macro's 0.38), which the slew step skips, since the
  driver has no larger size and is itself a buffer.
- Carrier 1's SRAM clock pin is driven through two buffers of the tree's
  own that drive it alone, one of them placed 390 um east of the pin, and
  no delay buffer, so the window stage had nothing it was allowed to
  change.

Commit 3ff2ffe adds a second ECO round, ``make cpr6-eco2``, which starts
from the first round's finished database (fillers removed) with
sign-off's parasitics of that database, and steps that each variable
sets, all unset for cpr_top (run r20 shows cpr_top unchanged):

==========================  ======  ======  ==============================================
Variable                    Round   Round   Step
                            1       2
==========================  ======  ======  ==============================================
ECO_SETUP_LOAD = 60         yes     yes     a cell with no larger size, or a flop, on a
                                            path with less slack than the margin and
                                            driving over 60 fF gets a buffer beside it
SRAM_TRIM_ANY_BUFFER = 1    yes     yes     the window stage may remove any buffer that
                                            drives an SRAM pin alone
ECO_CAP_NEAR = 285          no      yes     a size-1 driver (limit 300 fF for every such
                                            cell of the kit) over 285 fF takes size 2
ECO_SLEW_MACRO_BUFFER = 1   no      yes     a macro input over its slew limit whose driver
                                            has no larger size gets a buffer at the pin
SRAM_TRIM_SPREAD = 0.25     no      yes     stage 1 removes delay buffers above registers
                                            more than 0.25 ns (not 0.33) above the earliest
SRAM_TRIM_RETAP = 1         no      yes     stage 2 may move the input of a pin's own
                                            chain one or two buffers up the tree
==========================  ======  ======  ==============================================

The options of the second round alone are given on its make command line
(mk/cpr6_top.mk), so the first round runs the same with or without the
second.

2 Trial on run d04's ECO database (d05a)
========================================

A second round with the first two steps of the table ran first on run
d04's ECO database (variant eco2_d05a, 34 min at 4 threads). It buffered
the xnor2_1 and the two flops, resized three drivers for capacitance,
buffered two slew drivers, inserted 4 hold buffers and rerouted 62 nets.
Sign-off's timing, electrical and clocks groups on it (``--only
slack,electrical,clocks``) read setup +0.077 ns and hold +0.047 ns, with
every clock item passing. Electrical still failed on one flop at
300.6 fF against 300 after rerouting and on carrier 1's two SRAM address
bits at fast. The window stage had brought carrier 1's pin inside its
window at slow (registers 0.060 to 0.266 ns after it) by removing its
last buffer, but it stayed 0.012 ns late at fast. ``make check-clock`` also read
carriers 4 and 5 outside their scaled windows at fast and carrier 4 at
typical, by up to 0.013 ns. The last four rows of the table answer
these, and the d05a database was then left aside: a rebuild from the
committed files runs the first round with the new steps too.

3 First round on the base database
==================================

``make cpr6-eco`` ran again on run d04's routed base database (sign-off's
parasitics of it) with the steps of the table, at 4 threads, in
74 min 29 s::

    eco: 89 drivers resized for capacitance, 2 at their largest size
    eco: slew round 0, 46 drivers over, 15 resized, 31 buffered
    eco: 16 single-size drivers on failing paths buffered
    eco: 41 enables of cloned gates buffered
    sram_clock_trim: 6 SRAMs, 1 register delay buffers removed, 4 SRAM clock paths changed, 9 clock nets to route
    [INFO RSZ-0094] Found 66 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 61 hold buffers.
    eco: 1213 nets rerouted
    [INFO GRT-0015] Inserted 52 diodes.
    macro_antenna: 1704 macro inputs and 61 port net inputs checked, 0 over the rule
    eco drc: 0 markers on 0 nets in 457 s

Its window stage removed carrier 1's last buffer (cpr_clk_37426255,
-0.162 ns for a wanted -0.242 ns on placement estimates). The second
round's session, on sign-off's parasitics of this database, read its
worst setup slack at -0.45 ns and hold at 0.00 ns before its repair.

4 Second round
==============

``make cpr6-eco2`` then ran on that database at 4 threads, in
61 min 28 s::

    eco: 322235 fillers removed
    eco: 3 drivers resized for capacitance, 0 at their largest size
    eco: 13 drivers of size 1 above 285 fF resized
    eco: slew round 0, 5 drivers over, 0 resized, 4 buffered, 1 macro pins buffered
    eco: 0 single-size drivers on failing paths buffered
    sram_clock_trim: 6 SRAMs, 1 register delay buffers removed, 2 SRAM clock paths changed, 5 clock nets to route
    [INFO RSZ-0094] Found 25 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 158 nets rerouted
    [INFO GRT-0015] Inserted 11 diodes.
    macro_antenna: 1704 macro inputs and 61 port net inputs checked, 0 over the rule
    eco drc: 0 markers on 0 nets in 492 s

The window stage moved the input of carrier 1's remaining chain buffer
one level up the tree (from delaynet_123_clk_core to
delaynet_122_clk_core), for -0.116 ns on placement estimates, and made
carrier 5's pin later by removing a delay buffer and sizing one down. No
register of carriers 4 and 5 above 0.25 ns had a delay buffer above it:
the late ones are the capture registers behind each carrier's capture
gate. The layout after the second round is shown below (``make
cpr6-layout-image CPR6_VARIANT=eco2``, Metal3 in yellow).

.. image:: ../doc/cpr6_top_routed_d05.png
   :width: 60%

5 Sign-off
==========

The sign-off command ran on the second round's database (the
configuration's variant eco2), both modes and every check, at 8 threads
beside the own checks, in the run of ``scripts/cpr6_signoff.sh``
(``SIGNOFF_KEEP_FLOW=1 SIGNOFF_KEEP_ECO=1 FLOW_CORES=4 NUM_CORES=8``) at
commit 3ff2ffe, in 142 min. Its drc check took 8,495 s, beside CI of
commit c3e1de9 for part of it. It printed the lines below, every line in
the order printed, and ended with SIGNOFF FAIL: 26 checks pass, mutants
fail only on their row in signoff/pending, and slack and electrical fail
only because signoff/pending still held run d04's rows for them: every
timing and electrical item passed, and each check's one failing item is
"nothing fails under the pending row ...: remove the row". The rows were
then removed (commit c3e1de9), and ``signoff run signoff/cpr6_top.toml
--only slack,electrical -j 4`` on the same database ended with SIGNOFF
PARTIAL, both checks passing::

    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        39 of 39 items passed, 179 s
    figures: period_ns=8.51 setup_slack_ns=0.13245 hold_slack_ns=0.043799

signoff/pending was changed while the full run ran, so its open line for mutants quotes the row as it stood at the start. A full run with the rows removed has not run. The figures went to
runs/signoff.csv in place of run d04's.

.. code-block:: text

   signoff 1.6d: cpr6_top (block, ihp-sg13g2); logs in /var/cache/bushchat-cpr/build/cpr6_top/signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 188 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  crossings    7 of 7 items passed, 193 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 240 s
   PASS  grid         7 of 7 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 367 s
   FAIL  electrical   19 of 20 items passed, 369 s
           fail pending/*: nothing fails under the pending row cpr6_top:electrical: remove the row
           note: antenna diodes count as capacitance, and not as fanout
   PASS  placement    3 of 3 items passed, 370 s
   FAIL  slack        39 of 40 items passed, 378 s
           fail pending/*: nothing fails under the pending row cpr6_top:slack: remove the row
   PASS  corners      12 of 12 items passed, 379 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  bench        16 of 16 items passed, 502 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  routing      6 of 6 items passed, 502 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  constrained  19 of 19 items passed, 607 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  exceptions   3 of 3 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 608 s
   PASS  sdc          21 of 21 items passed, 608 s
   PASS  power        4 of 4 items passed, 829 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          10 of 10 items passed, 931 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  coverage     3 of 3 items passed, 1276 s
   PASS  macros       7 of 7 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 2155 s
           note: static, with ideal supplies: VSS at the 146 points of power.sources; VDD at the 146 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2535 s
   PASS  rtl          6 of 6 items passed, 2951 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   OPEN  mutants      1 of 2 items passed, 3008 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/bushchat-cpr/build/cpr6_top/signoff/mutants/mutants.csv [open: 24 of 30 drawn mutants caught (80.0%, bar 85%) by the six-carrier bench (signoff run --only mutants, working tree based on commit d369f41, and again on commit f14d375); the six survivors change no port or register read under legal inputs by the reasons of README (derivative). Two are proved on their unit by k-induction (make cpr6-check-mutant1-proof, and make cpr6-check-mutant24-proof under the specification's clock ratio and reset length): the clear value of carrier 3's in_block (cleared by the header move before framing) and the core's copy of rst_reg_n (whose release the register port's own synchronizer hides). The other four rest on reading the RTL and make check-gating and were not proved by a tool: carrier 2's gate enable with its write term inverted (always open), carrier 2's SRAM enabled in every cycle (idle reads), the shared gate without its descriptor term (a head descriptor always comes with recursion or derotator work) and the unreset pick register occupancy_q (loaded before any pick between two carriers)]
           note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/cpr_frame_tracker.v:316: bit 0 of a constant inverted in 'end else if (clear) begin', in the logic of u_cpr.g_carrier[3].u_carrier.u_tracker.in_block
           note: survivor 11 (all): rtl/cpr_carrier.v:186: u_cpr.g_carrier[2].u_carrier.u_packer.write_req inverted in 'metric_valid | write_req', in the logic of u_cpr.g_carrier[2].u_carrier.pending
           note: survivor 20 (all): rtl/cpr_buffer_port.v:33: 'write_req | hdr_rd_req' stuck at 1, in the logic of u_cpr.g_carrier[2].u_carrier.u_buffer_port.access
           note: survivor 21 (all): rtl/cpr_carrier_control.v:113: '|desc_valid' stuck at 0, in the logic of u_cpr.u_carrier_control.shared_clock_enable
           note: survivor 24 (all): rtl/cpr_sync.v:16: u_cpr.u_reg_file.u_reg_reset_sync.stage2 stuck at 1
           note: survivor 25 (all): rtl/cpr_top.v:334: u_cpr.g_pick_stage.occupancy_q is never reset
           note: survivor 92 (control): rtl/cpr_frame_tracker.v:334: u_cpr.g_carrier[0].u_carrier.u_tracker.framing stuck at 1 in 'accept & framing', in the logic of u_cpr.g_carrier[0].u_carrier.u_tracker.block_index
           note: survivor 100 (control): rtl/cpr_frame_tracker.v:136: u_cpr.g_carrier[5].u_carrier.u_tracker.next_is_header stuck at 0 in '~next_is_header', in the logic of u_cpr.g_carrier[5].u_carrier.u_tracker.u_record.in_pilot
           note: survivor 101 (control): rtl/cpr_frame_tracker.v:239: the value after 'end else if (clear) begin' stuck at 1, in the logic of u_cpr.g_carrier[4].u_carrier.u_tracker.confirmed
           note: survivor 104 (control): rtl/cpr_frame_tracker.v:159: '~hdr_pending' stuck at 1, in the logic of u_cpr.g_carrier[3].u_carrier.u_tracker.window_open
           note: survivor 108 (control): rtl/cpr_header_decoder.v:466: '~cancel' stuck at 1, in the logic of u_cpr.u_header_decoder.share_valid
   PASS  drc          3 of 3 items passed, 8495 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_kcycle=1000 synth_cells=50730 die_area_um2=3.3788e+06 core_area_um2=3.2987e+06 cell_area_um2=1.1004e+06 wire_length_um=4.2188e+06 power_mw=30.974 period_ns=8.51 setup_slack_ns=0.13245 hold_slack_ns=0.043799 timed_endpoints=39272 exceptions=10 excepted_endpoints=3752 max_delays_ns=48.51
   SIGNOFF FAIL cpr6_top (not signed off): 26 passed; failed: slack, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

6 Own figures
=============

The own checks ran beside sign-off on the second round's database, in
the lanes of ``scripts/cpr6_signoff.sh``.

====================================  ======================================  =======
Check                                 Figure                                  Result
====================================  ======================================  =======
``make check-clock``, slow            insertion 2.457 ns, skew 0.584 ns       pass
``make check-clock``, typical         insertion 1.705 ns, skew 0.446 ns       pass
``make check-clock``, fast            insertion 1.269 ns, skew 0.377 ns       pass
SRAM clock windows, slow              five of six within 0 to 0.45 ns;        missed
                                      carrier 1 at 0.278 to 0.489 ns
SRAM clock windows, typical           carrier 1 to 0.305 and carrier 4 to     missed
                                      0.306 ns against 0.303
SRAM clock windows, fast              carriers 2, 4 and 5 to 0.222, 0.230     missed
                                      and 0.228 ns against 0.217
``make check-clock-bad``              damaged tree rejected                   pass
``make check-gated``                  8,769 of 8,828 flip-flops (99.33%)      pass
``make check-operand-hold``           no operand change without a symbol      pass
``make power``, full load             30.641 mW of cells, 32.576 mW in all    n/a
``make power``, idle                  1.619 mW, 5.3% of full load             pass
``make power``, two carriers          12.557 mW, 38.9% of full load           pass
``make power-bad``                    every damaged input rejected            pass
``make scan-shift``                   10 chains return their pattern          pass
``make check-power-sources``          146 VDD and 146 VSS feed points match   pass
``make check-macro-antenna``          1,704 macro and 61 port net inputs,     pass
                                      none over the rule
``make check-eco-drc-bad``            damaged routing found                   pass
====================================  ======================================  =======

The clock figures are the same in both modes. Carrier 1's pin moved by
-0.253 ns on the routed wires against the -0.116 ns that the stage read
on placement estimates, so it now lies 0.039 ns too early at slow. The
windows of carriers 2, 4 and 5 at typical and fast are missed because
the registers on one macro's pins spread about 0.20 ns at fast against a
window of 0.217 ns, while the stage judges slow alone.

6.1 Mutant probe
----------------

Sign-off's mutant build of run d04 (its bench with every drawn mutant,
chosen by ``+signoff_mutant=N``) ran with survivors 11, 20, 21 and 25,
each in ten bench tests (workload, two_carrier, contention, beyond,
enable, resets and collide, allowance, latency and pilot_wait, idle and
gap, slips) with seeds 1 to 10 and Verilator's random start taken from
the seed: 400 runs, six at a time, each ending in BENCH PASS. No run
catches them, as the README's reasons say.

7 Not run
=========

No third ECO round ran for carrier 1's window. The trial database d05a
was not signed off in full. The placement of run d03 was not made again
with the committed settings. Sign-off's frozen check does not apply, and
no views were built for the derivative.
