.. ==============================================================
.. r19_make_signoff.rst  Release run of release 1.2
.. ==============================================================

======================================
r19 release run of commit 1b8fcc8
======================================

1 What was run
==============

Run r19 is the release run of release 1.2, commit 1b8fcc8. It built
cpr_top with one ``make signoff SIGNOFF_RELEASE=1 NUM_CORES=8`` from a
clean checkout placed beside the locked limits, so that sign-off's lock
check is judged. The flow, the ECO and the views ran at 4 threads, then
the recording sign-off run and the release sign-off run one after the
other at 8 threads, beside the own checks in three lanes. The log of the
run begins with the checkout's commit:

.. code-block:: text

   Sat Dec 26 10:41:36 UTC 2026
   1b8fcc809bbd226440b80f9b00074300cd514716
   scripts/signoff.sh

It is the first whole run of the early and late models of both modes
with their leakage, and of ``make check-views`` over every table point.

2 Result
========

All 34 steps of ``make signoff`` passed. The two sign-off runs printed
the lines below, every line of each.

.. code-block:: text

   recording run (--record), 73 min:
   signoff 1.6d: cpr_top (block, ihp-sg13g2); logs in /var/cache/bushchat-cpr/r19-build/signoff/cpr_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
           note: the design has 31174 of the 66000 cells planned
   PASS  structure    7 of 7 items passed, 24 s
           note: constant outputs that are listed: 1
   PASS  placement    3 of 3 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 75 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  crossings    7 of 7 items passed, 223 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 283 s
   PASS  routing      6 of 6 items passed, 357 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        16 of 16 items passed, 402 s
   PASS  parasitics   3 of 3 items passed, 413 s
   PASS  electrical   19 of 19 items passed, 414 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 415 s
   PASS  corners      12 of 12 items passed, 415 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  power        4 of 4 items passed, 601 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  coverage     3 of 3 items passed, 618 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  lvs          10 of 10 items passed, 618 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  constrained  19 of 19 items passed, 652 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  clocks       16 of 16 items passed, 652 s
   PASS  exceptions   3 of 3 items passed, 652 s
   PASS  sdc          21 of 21 items passed, 652 s
   PASS  macros       7 of 7 items passed, 704 s
   PASS  ir           2 of 2 items passed, 1555 s
           note: static, with ideal supplies: VSS at the 97 points of power.sources; VDD at the 97 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1649 s
   PASS  mutants      2 of 2 items passed, 1858 s
           note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): rtl/cpr_carrier.v:186: g_carrier[3].u_carrier.u_packer.write_req stuck at 1 in 'metric_valid | write_req', in the logic of g_carrier[3].u_carrier.pending
           note: survivor 91 (control): rtl/cpr_frame_tracker.v:225: g_carrier[1].u_carrier.u_tracker.confirmed is never reset
   PASS  rtl          6 of 6 items passed, 1866 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  drc          3 of 3 items passed, 4360 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_kcycle=1000 synth_cells=39747 die_area_um2=2.45e+06 core_area_um2=2.3818e+06 cell_area_um2=8.3358e+05 wire_length_um=2.4512e+06 power_mw=26.154 period_ns=8.51 setup_slack_ns=0.27424 hold_slack_ns=0.040487 timed_endpoints=30230 exceptions=10 excepted_endpoints=2744 max_delays_ns=48.51
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, levels, faults, record

   release run (--release), 20 min:
   signoff 1.6d: cpr_top (block, ihp-sg13g2); logs in /var/cache/bushchat-cpr/r19-build/signoff-release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
           note: the design has 31174 of the 66000 cells planned
   PASS  structure    7 of 7 items passed, 24 s
           note: constant outputs that are listed: 1
   PASS  placement    3 of 3 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 88 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 143 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  crossings    7 of 7 items passed, 272 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  routing      6 of 6 items passed, 324 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 334 s
   PASS  bench        16 of 16 items passed, 334 s
   PASS  electrical   19 of 19 items passed, 335 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 335 s
   PASS  corners      12 of 12 items passed, 336 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  coverage     3 of 3 items passed, 407 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       7 of 7 items passed, 500 s
   PASS  lvs          10 of 10 items passed, 518 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  constrained  19 of 19 items passed, 551 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  clocks       16 of 16 items passed, 551 s
   PASS  exceptions   3 of 3 items passed, 551 s
   PASS  sdc          21 of 21 items passed, 551 s
   PASS  power        4 of 4 items passed, 597 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  drc          3 of 3 items passed, 678 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 793 s
           note: static, with ideal supplies: VSS at the 97 points of power.sources; VDD at the 97 points of power.sources
   PASS  rtl          6 of 6 items passed, 1176 s
           note: compared only with scan_enable = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 1178 s
           note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): rtl/cpr_carrier.v:186: g_carrier[3].u_carrier.u_packer.write_req stuck at 1 in 'metric_valid | write_req', in the logic of g_carrier[3].u_carrier.pending
           note: survivor 91 (control): rtl/cpr_frame_tracker.v:225: g_carrier[1].u_carrier.u_tracker.confirmed is never reset
   PASS  gatesim      24 of 24 items passed, 1183 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbols_per_kcycle=1000 synth_cells=39747 die_area_um2=2.45e+06 core_area_um2=2.3818e+06 cell_area_um2=8.3358e+05 wire_length_um=2.4512e+06 power_mw=26.154 period_ns=8.51 setup_slack_ns=0.27424 hold_slack_ns=0.040487 timed_endpoints=30230 exceptions=10 excepted_endpoints=2744 max_delays_ns=48.51
   SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, levels, faults

The steps of ``make signoff``, with their times in seconds:

.. code-block:: text

   flow                 pass    3591 s
   eco                  pass    2546 s
   views                pass     674 s
   signoff              pass    4366 s
   release              pass    1189 s
   gating               pass      24 s
   gating_bad           pass       7 s
   gating_shared        pass     103 s
   gating_shared_bad    pass     243 s
   confirmed            pass      12 s
   confirmed_bad        pass      11 s
   gate_quiet           pass      99 s
   operand_hold         pass       0 s
   gate_quiet_bad       pass      83 s
   operand_hold_bad     pass     114 s
   header_wait_bad      pass    1083 s
   pilot_wait_bad       pass      93 s
   collide_bad          pass      65 s
   power                pass    1260 s
   power_bad            pass     120 s
   clock                pass     215 s
   clock_bad            pass      81 s
   gated                pass       5 s
   gated_bad            pass       8 s
   scan                 pass      56 s
   scan_bad             pass      70 s
   sources              pass       2 s
   sources_bad          pass       1 s
   views_bad            pass     455 s
   pins                 pass       2 s
   pins_bad             pass       2 s
   eco_drc_bad          pass     579 s
   macro_antenna        pass      12 s
   macro_antenna_bad    pass      10 s
   34 passed, 0 failed
   
   real	206m6.553s

3 Layout
========

Release 1.2 changes the views, their checks and the documents, and no
file that the flow or the ECO reads. Between commit e84cd36 (release 1.1)
and commit 1b8fcc8 the diff of ``rtl``, ``flow``, ``mk``, ``scripts``,
``signoff`` and ``Makefile``, without the four files that only ``make
views`` and ``make check-views`` read, is empty:

.. code-block:: text

   $ git diff --stat e84cd36 1b8fcc8 -- rtl flow Makefile scripts signoff mk \
       ':!flow/check_views.tcl' ':!flow/pin_tables.tcl' ':!flow/view_figures.tcl' ':!mk/views.mk'
   $

The base and final DEF files of run r19 equal those of run r18 line for
line with the comment and date lines left out, and its layout figures
equal run r18's, given below. runs/signoff.csv, which the recording run
wrote again, is unchanged, and so are the timing and layout excerpts
(runs/r19_excerpts.txt against runs/r18_excerpts.txt, its first line
aside).

=================================  ==============  ==============
Figure                             r18             r19
=================================  ==============  ==============
cell area                          833,581 um2     833,581 um2
logic cells (size check)           31,174          31,174
wire length                        2,451,196 um    2,451,196 um
setup WNS, slow (func)             +0.274 ns       +0.274 ns
hold WNS, fast                     +0.040 ns       +0.040 ns
antenna diodes                     175             175
static drop, VDD / VSS             0.075 / 0.079%  0.075 / 0.079%
insertion / skew at slow           2.401 / 0.499   2.401 / 0.499 ns
SRAM window offsets at slow        0.060..0.408    0.060..0.408 ns
full-load power, std cells         24.55 mW        24.55 mW
idle / two-carrier ratio           5.8 / 39.2%     5.8 / 39.2%
coverage, lines / branches         98.3 / 96.9%    98.3 / 96.9%
mutants, all / control             29/30, 19/20    29/30, 19/20
=================================  ==============  ==============

The ECO's antenna stage found and mended the same two inputs as in run
r18, and ``make check-macro-antenna`` passed (its failing input failed
as it must).

4 Views
=======

The abstract and the twelve models that ``make views`` built equal the
committed ones byte for byte, and ``make release-views`` from this build
left views/ unchanged (``git status`` clean). The pin table sessions
printed:

.. code-block:: text

   INFO pin_tables func_slow: early clock-to-output up to 89.6 ps before the late one (out_valid rise at 0.10800 pF)
   INFO pin_tables func_slow: leakage 63.319 uW (standard cells 52.866 uW, SRAMs 10.453 uW)
   INFO pin_tables func_typ: early clock-to-output up to 66.6 ps before the late one (out_valid rise at 0.00100 pF)
   INFO pin_tables func_typ: leakage 13.271 uW (standard cells 11.687 uW, SRAMs 1.584 uW)
   INFO pin_tables func_fast: early clock-to-output up to 51.9 ps before the late one (out_valid fall at 0.02340 pF)
   INFO pin_tables func_fast: leakage 29.362 uW (standard cells 25.606 uW, SRAMs 3.757 uW)
   INFO pin_tables shift_slow: leakage 63.180 uW (standard cells 52.728 uW, SRAMs 10.453 uW)
   INFO pin_tables shift_typ: leakage 13.256 uW (standard cells 11.672 uW, SRAMs 1.584 uW)
   INFO pin_tables shift_fast: leakage 29.319 uW (standard cells 25.562 uW, SRAMs 3.757 uW)

``make check-views`` passed all 1,512 items, with 4,328 figures compared
in each mode and corner at 15 loads. The worst difference of each kind,
and the models against the derated netlist at slow, were:

.. code-block:: text

   INFO worst input_setup: 0.1 ps (shift typ: in_i[0] setup_rise netlist 30.2431 model 30.2432 ns)
   INFO worst input_hold: 0.1 ps (func typ: in_carrier[0] hold_rise netlist -1.0011 model -1.001 ns)
   INFO worst output_late: 3.1 ps (func typ: out_i[4] setup_fall at 0.15 pF netlist 1.8457 model 1.8426 ns)
   INFO worst output_early: 3.1 ps (func fast: out_i[4] hold_fall at 0.15 pF netlist 1.3231 model 1.3262 ns)
   INFO worst slew_late: 5.0 ps (func fast: out_i[4] slew_max_rise at 0.15 pF netlist 0.4003 model 0.4053 ns)
   INFO worst slew_early: 5.0 ps (func fast: out_i[4] slew_min_rise at 0.15 pF netlist 0.4003 model 0.4053 ns)
   INFO derated func slow: input_setup 243.4 ps (out_ready setup_rise netlist 2.7219 model 2.9653 ns); input_hold 164.6 ps (in_valid hold_fall netlist -1.133 model -0.9684 ns); output_late 0.6 ps (scan_out[6] setup_fall at 0.05 pF netlist 2.6685 model 2.6691 ns); output_early 0.8 ps (scan_out[6] hold_rise at 0.05 pF netlist 3.0617 model 3.0609 ns)
   INFO reset_assertion slow rst_reg_n: 0.920 ns from the pin to u_reg_file.u_reg_reset_sync.stage1$_DFF_PN0_ with its setup, so 7.590 ns of the 8.51 ns bound remain outside
   check_views: 1512 passed, 0 failed

``make check-views-bad`` failed on the damaged copy with 70 items and
named every item of its list (455 s).

After the run the checkout was moved to commit d8840fe, whose check has
the items that a probe of release 1.2's check showed missing, and ``make
check-views NUM_CORES=8`` and ``make check-views-bad NUM_CORES=8`` ran on
this build's views (the views themselves were not made again): 1,578
items passed, and the damaged copy failed with 97 items, naming every
item of its list.

5 Not met or not run
====================

Nothing failed. Control mutant 91 survives every bench run and is covered
by its proof; all-mutant 23 survives at the ports and is caught by
``make check-gate-quiet``. At the release the kit's extra DRC rules are
not run (over 10,000 cells); the recording run runs them. The models'
input constraints hold no derate, which ``make check-views`` reports
(above) and does not judge. The stricter antenna count of
runs/r18p_macro_antenna.rst was not made again, since the layout equals
r18's. The occupancy model tests run in CI and not in ``make signoff``.
``make signoff`` took 3 hours 26 minutes.
