.. ==============================================================
.. d06_sram_clock_rounds.rst  ECO rounds 3 and 4 of cpr6_top
.. ==============================================================

==============================================
d06 SRAM clock rounds 3 and 4 of cpr6_top
==============================================

1 Cause
=======

Run d05 (runs/d05_eco_rounds.rst) met setup, hold, slew and capacitance
at sign-off after two ECO rounds, but ``make check-clock LEVEL=cpr6_top``
read four SRAM clock windows outside (window 0 to 0.45 ns at slow,
0.303 ns at typical and 0.217 ns at fast, scaled by the mean insertion
delay):

==========  ======================  ======================  ======================
SRAM        slow                    typical                 fast
==========  ======================  ======================  ======================
carrier 1   0.278 to **0.489**      0.175 to **0.305**      0.109 to 0.203
carrier 2   0.118 to 0.379          0.104 to 0.288          0.083 to **0.222**
carrier 4   0.083 to 0.413          0.053 to **0.306**      0.030 to **0.230**
carrier 5   0.084 to 0.411          0.066 to 0.300          0.056 to **0.228**
==========  ======================  ======================  ======================

(offsets of the SRAM's registers after its A_CLK, ns; misses in bold).
The window stage of rounds 1 and 2 judges slow alone, and on placement
estimates: its move of carrier 1's chain up the tree read -0.116 ns and
came to -0.253 ns on the routed wires. On run d05's layout
(flow/sram_pin_probe.tcl's figures, one session a corner) the late
registers of carrier 4 are its capture registers behind its capture
gate (+0.230 ns at fast), those of carrier 5 the derotator's read
address registers behind its request gate, which every SRAM shares
(+0.228 ns), and the early ones each carrier's write address registers
(+0.030 and +0.056 ns at fast). Each pin needed a later arrival at fast
that stays within the room at slow: carrier 4, 0.013 to 0.030 ns at
fast against at most 0.083 ns at slow.

2 Probe and chooser
===================

Two scripts stand in front of the window stage of a third round
(flow/sram_clock_trim.tcl, stage 3, which leaves stages 1 and 2 out):

- flow/sram_pin_probe.tcl reads the finished database one corner a
  session, with the parasitics that scripts/clock_tree.tcl extracts, so
  that its windows as laid out are that check's (carrier 1 at slow:
  0.2780 to 0.4888 ns, the check's 0.278 to 0.489). For each SRAM it
  tries changes at the A_CLK (flow/sram_pin_delay.tcl): a buffer at the
  pin on the first row outside the macro's blockage, or a buffer of the
  pin's own chain at another size, and, from round 4 on, a chain buffer
  taken out where its two nets span less than 300 um. Each change's
  shift of the pin and of every register on the macro's pins is taken
  on placement estimates and added to the routed arrivals.
- flow/sram_pin_choose.py takes the three corners. An SRAM with less
  than 0.02 ns of margin (the least of the earliest offset and the room
  under the top, over the corners) gets the change with the largest
  margin, if it gains at least 0.005 ns and the pin's slew at typical
  stays under 0.135 ns (sign-off's clock-pin bar of 0.150 ns less 10%).
  It first proposes pairs of changes whose summed shifts beat the best
  single one, and the probe measures those pairs before the choice.

``make check-pin-choose`` in CI runs the chooser on a written case
(tests/cases/sram_pin_choose) and ``make check-pin-choose-bad`` sees it
fail with a corner left out and with an unreadable figure.

3 Round 3
=========

``make cpr6-pin-probe`` on round 2's database (the probe at 2 threads a
corner, 7 min) tried 61 changes at slow, typical and fast: buffers
sg13g2_buf_1, _4 and _16 at each pin and chain buffers at sizes 2, 4 and
8. A buffer at the pin shifts fast far less than slow (carrier 4,
sg13g2_buf_4: +0.085 ns at slow, +0.012 ns at fast), because it takes
the SRAM pin's load off a long wire whose delay is alike at every
corner; a smaller chain buffer shifts both as a cell's delay does
(about 2.5 to 1). Its choice (build/cpr6_top/eco3_pin_probe/choose.rpt),
with the predicted margins:

==========  ==================================================  ==========
SRAM        change                                              predicted
==========  ==================================================  ==========
carrier 1   sg13g2_buf_4 at the pin, cpr_clk_37526256 to _8     +0.062
carrier 2   sg13g2_buf_4 at the pin                             +0.017
carrier 4   cpr_clk_23626117 and delaybuf_107_clk_core to _8    +0.005
carrier 5   sg13g2_buf_16 at the pin                            +0.002
==========  ==================================================  ==========

The round (``make eco`` with the options of ``make cpr6-eco3``, on
sign-off's parasitics of round 2's database, 4 threads) stopped at its
first attempt in the hold repair with EST-0104 (inconsistent parasitics
state) after stage 3 had joined the new buffers' supply pins
(global_connect). Without that call, which the flow's final report
makes for every added cell, it ran in 30 min::

    eco: 1 drivers of size 1 above 285 fF resized
    sram_clock_trim: 6 SRAMs, 0 register delay buffers removed, 4 SRAM clock paths changed, 10 clock nets to route
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 64 nets rerouted
    macro_antenna: 1704 macro inputs and 61 port net inputs checked, 0 over the rule
    eco drc: 0 markers on 0 nets in 530 s

``make check-clock LEVEL=cpr6_top`` on its result (func mode; shift
reads the same):

==========  ======================  ======================  ======================
SRAM        slow                    typical                 fast
==========  ======================  ======================  ======================
carrier 0   0.122 to 0.352          0.063 to 0.232          0.023 to 0.156
carrier 1   0.131 to 0.338          0.086 to 0.214          0.053 to 0.145
carrier 2   **-0.084** to 0.177     **-0.038** to 0.146     **-0.024** to 0.114
carrier 3   0.117 to 0.333          0.097 to 0.250          0.069 to 0.183
carrier 4   0.021 to 0.351          0.020 to 0.273          0.014 to 0.214
carrier 5   **-0.072** to 0.256     **-0.043** to 0.191     **-0.027** to 0.145
==========  ======================  ======================  ======================

Insertion and skew: 2.457 / 0.508 ns at slow, 1.705 / 0.396 typical,
1.269 / 0.333 fast. Carriers 1 and 4 came within 0.01 ns of their
predictions and into their windows. The buffers at the pins of carriers
2 and 5, at the ends of nets 450 and 615 um long, made the pins 0.202
and 0.156 ns later at slow against 0.100 and 0.071 predicted. Carrier
2's net, routed again, carries 117 fF against 63 fF before (extracted as
scripts/clock_tree.tcl extracts it) and 52 fF on the estimate, so the
new buffer's input slew is 0.097 ns against 0.043 estimated and its
delay 0.171 ns against 0.138. A buffer at the end of a long net is
therefore not judged well on placement estimates; carrier 1's came
right on a 408 um net that was routed again much as before.

4 Round 4
=========

Round 4 (``make cpr6-eco4``) starts from round 3's database and tries no
buffer at a pin: chain buffers at sizes 2, 4, 8 and 16, chain buffers on
nets spanning less than 300 um taken out, and chains that run past
antenna diodes (carrier 2's had stopped at one). Its new buffers are
named after the round.

``make cpr6-pin-probe`` with the round's settings on round 3's database
(7 min) tried 60 changes and 4 proposed pairs at each corner; the
windows as laid out were those of the check above. Its choice
(build/cpr6_top/eco4_pin_probe/choose.rpt):

==========  ==================================================  ==========
SRAM        change                                              predicted
==========  ==================================================  ==========
carrier 2   delaybuf_21_clk_core taken out, and                 +0.039
            delaybuf_20_clk_core (sg13g2_buf_4) to _8
carrier 5   delaybuf_95_clk_core (sg13g2_buf_4) to _8           +0.021
==========  ==================================================  ==========

Carrier 4 (+0.003 ns as laid out) was left as it was: its best change
gained 0.002 ns, under the chooser's 0.005. The round (``make eco`` with
the options of ``make cpr6-eco4``, 4 threads) ran in 35 min, its
session reading hold at -0.03 ns on sign-off's parasitics of round 3's
database before the change (an input of an SRAM whose pin round 3 had
made late)::

    eco: 322161 fillers removed
    sram_clock_trim: 6 SRAMs, 0 register delay buffers removed, 2 SRAM clock paths changed, 4 clock nets to route
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 11 nets rerouted
    macro_antenna: 1704 macro inputs and 61 port net inputs checked, 0 over the rule
    eco drc: 0 markers on 0 nets in 557 s

scripts/clock_tree.tcl on its result, func mode, before the full pass
(the full pass's ``make check-clock`` below runs both modes):

==========  ======================  ======================  ======================
SRAM        slow (window 0.450)     typical (0.303)         fast (0.217)
==========  ======================  ======================  ======================
carrier 0   0.122 to 0.353          0.063 to 0.233          0.022 to 0.157
carrier 1   0.131 to 0.338          0.086 to 0.214          0.053 to 0.145
carrier 2   0.092 to 0.353          0.073 to 0.256          0.050 to 0.188
carrier 3   0.117 to 0.333          0.097 to 0.250          0.069 to 0.183
carrier 4   0.022 to 0.351          0.020 to 0.273          0.014 to 0.214
carrier 5   0.040 to 0.367          0.027 to 0.261          0.016 to 0.188
==========  ======================  ======================  ======================

Every window is met at every corner; the least margin is carrier 4's
0.003 ns at fast. Carrier 5's resize came within 0.01 ns of its
prediction; carrier 2's removal came out 0.028 ns earlier at slow than
predicted, inside its window. Insertion and skew: 2.457 / 0.524 ns at
slow, 1.705 / 0.407 typical, 1.269 / 0.337 fast.

The layout after round 4 is shown below (``make cpr6-layout-image
CPR6_VARIANT=eco4``, Metal3 in yellow).

.. image:: ../doc/cpr6_top_routed_d06.png
   :width: 60%

5 Own checks
============

``scripts/cpr6_signoff.sh`` ran with ``SIGNOFF_KEEP_FLOW=1
SIGNOFF_KEEP_ECO=1 FLOW_CORES=4 NUM_CORES=8`` at commit c2002ef (the
flow step found every stage made, and the four ECO steps their GDS),
then sign-off and its own checks on round 4's database in three lanes.
Every own step passed:

==================  =======  ==========================================================
Step                  Time   Result
==================  =======  ==========================================================
clock                 366 s  insertion and skew within 2.7 / 0.6 ns at every corner and
                             mode (2.457 / 0.524 ns at slow, 1.705 / 0.407 typical,
                             1.269 / 0.337 fast); all six SRAM windows met at slow,
                             typical and fast in both modes
clock_bad             133 s  fails on its planted tree and window faults
gated                   7 s  8,769 of 8,828 flip-flops behind a clock gate, 99.33%
gated_bad              15 s  fails on its planted input
operand_hold            0 s  made before from the same RTL (the check reads the RTL's
                             runs, not the layout): PASS
operand_hold_bad       58 s  fails on its planted input
power                2149 s  32.576 mW at full load (cells 30.641, SRAM 1.935), idle
                             5.3% of the cells' figure, two carriers 38.9%, typical,
                             99.84% of pins annotated
power_bad             258 s  fails on its planted input
scan                  116 s  10 chains (nine of 975 or 976 clk_core flops, one of 50
                             clk_reg flops) return their pattern; 8,828 of 8,828 scan
                             flops on a traced chain
scan_bad              120 s  fails on its planted input
sources                 2 s  signoff/cpr6_top.power.toml matches the layout
sources_bad             3 s  fails on its planted input
eco_drc_bad          1077 s  the ECO's deck tables fail on planted Metal2 faults
macro_antenna          33 s  1,704 macro inputs and 61 port net inputs within the
                             cumulative ratio
==================  =======  ==========================================================

The full-load and idle power figures equal run d05's to the last digit
printed, and the two-carrier figure is 11.933 mW of standard cells
against 11.928: rounds 3 and 4 added three clock buffers, took one out
and resized five, added nine hold buffers and resized one driver, of
about 66,000 cells.

6 Sign-off
==========

The sign-off command ran on round 4's database (the configuration's
variant eco4), both modes and every check, at 8 threads beside the own
checks, in 149 min, with drc the last to end (8,370 s). It ended with
**SIGNOFF OPEN**: 28 checks pass, and mutants is open on its row in
signoff/pending (24 of 30 caught, the draw and survivors of run d05).
Setup is +0.130 ns (func, slow: u_cpr.u_derotator.take_carrier[5] to
g_carrier[1].low[15]) and hold +0.051 ns; static IR drop 0.056% on VDD
and 0.054% on VSS. Its figures went to runs/signoff.csv in place of run
d05's. Every line that it printed, in the order printed:

.. code-block:: text

   signoff 1.6d: cpr6_top (block, ihp-sg13g2); logs in /var/cache/bushchat-cpr/build/cpr6_top/signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  crossings    7 of 7 items passed, 165 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    3 of 3 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 199 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  grid         7 of 7 items passed, 294 s
   PASS  bench        16 of 16 items passed, 480 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 525 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  parasitics   3 of 3 items passed, 526 s
   PASS  slack        39 of 39 items passed, 528 s
   PASS  corners      12 of 12 items passed, 529 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  power        4 of 4 items passed, 735 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  antenna      1 of 1 items passed, 785 s
   PASS  coverage     3 of 3 items passed, 822 s
   PASS  lvs          10 of 10 items passed, 888 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  clocks       16 of 16 items passed, 905 s
   PASS  exceptions   3 of 3 items passed, 906 s
   PASS  constrained  19 of 19 items passed, 906 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  sdc          21 of 21 items passed, 906 s
   PASS  macros       7 of 7 items passed, 1580 s
   PASS  ir           2 of 2 items passed, 2110 s
           note: static, with ideal supplies: VSS at the 146 points of power.sources; VDD at the 146 points of power.sources
   PASS  routing      6 of 6 items passed, 2207 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 2812 s
   PASS  rtl          6 of 6 items passed, 3203 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   OPEN  mutants      1 of 2 items passed, 3273 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/bushchat-cpr/build/cpr6_top/signoff/mutants/mutants.csv [open: 24 of 30 drawn mutants caught (80.0%, bar 85%) by the six-carrier bench (signoff run --only mutants, working tree based on commit d369f41, and again on commit f14d375); the six survivors change no port or register read under legal inputs by the reasons of README (derivative). Two are proved on their unit by k-induction (make cpr6-check-mutant1-proof, and make cpr6-check-mutant24-proof under the specification's clock ratio and reset length): the clear value of carrier 3's in_block (cleared by the header move before framing) and the core's copy of rst_reg_n (whose release the register port's own synchronizer hides). The other four rest on reading the RTL and make check-gating and were not proved by a tool: carrier 2's gate enable with its write term inverted (always open), carrier 2's SRAM enabled in every cycle (idle reads), the shared gate without its descriptor term (a head descriptor always comes with recursion or derotator work) and the unreset pick register occupancy_q (loaded before any pick between two carriers); a probe ran sign-off's mutant build of run d04 with each of those four on, in ten bench tests with seeds 1 to 10 each (400 runs), and every run passed]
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
   PASS  drc          3 of 3 items passed, 8370 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_kcycle=1000 synth_cells=50730 die_area_um2=3.3788e+06 core_area_um2=3.2987e+06 cell_area_um2=1.1005e+06 wire_length_um=4.2177e+06 power_mw=30.974 period_ns=8.51 setup_slack_ns=0.13042 hold_slack_ns=0.050564 timed_endpoints=39272 exceptions=10 excepted_endpoints=3752 max_delays_ns=48.51
   SIGNOFF OPEN cpr6_top (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

signoff/pending was changed after the run: the mutant row now names runs
d05 and d06, the row of the SRAM windows was removed, and the ECO row
lists the probe's weaknesses; the open line above quotes the mutant row
as it stood during the run.

7 Mutants with more patience
============================

``signoff run --only mutants`` on the RTL and bench of commit c701a5c,
with a copy of the configuration whose patience was 12 in place of 4,
caught the same 24 of 30 with the same survivors in 863 s. Its logs show
the same limits as at patience 4 for each survivor's proof (20 s of CPU,
8 frames) and for its set-aside analysis (18 s of CPU), so patience does
not reach them, and the configuration keeps 4.
