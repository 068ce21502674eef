.. ==============================================================
.. r19p_views.rst  Early and late models of both modes, pre-run
.. ==============================================================

=====================================================
r19p early and late models of both modes, pre-run
=====================================================

1 What was run
==============

Run r19p is the pre-run of run r19. The final layout and views of the
release run r18 (commit e84cd36) were copied into a build folder, and the
views scripts of the release 1.2 commit (then uncommitted) were run on
them: ``make views NUM_CORES=4`` (which made the twelve models again from
cpr_top.v, the three SPEFs and the two mode SDCs of run r18, the other
views being up to date), ``make check-views NUM_CORES=4`` and ``make
check-views-bad NUM_CORES=2``, then ``make release-views`` and ``signoff
run signoff/cpr_top.toml --only rebuilt``. The committed models of the
release 1.2 commit come from it. Nothing of the flow or the ECO ran, and
no sign-off check other than rebuilt.

2 Result
========

``make views``: the twelve models in 3 min at 4 sessions side by side
(each mode and corner: ``write_timing_model`` in 11 to 13 s, the early
and late pin tables in 71 to 78 s). The pin table sessions printed:

.. code-block:: text

   INFO pin_tables func_slow: early clock-to-output up to 89.6 ps before the late one (out_valid rise at 0.10800 pF)
   INFO pin_tables func_slow: leakage 63.319 uW (standard cells 52.866 uW, SRAMs 10.453 uW)
   INFO pin_tables func_typ: early clock-to-output up to 66.6 ps before the late one (out_valid rise at 0.00100 pF)
   INFO pin_tables func_typ: leakage 13.271 uW (standard cells 11.687 uW, SRAMs 1.584 uW)
   INFO pin_tables func_fast: early clock-to-output up to 51.9 ps before the late one (out_valid fall at 0.02340 pF)
   INFO pin_tables func_fast: leakage 29.362 uW (standard cells 25.606 uW, SRAMs 3.757 uW)
   INFO pin_tables shift_slow: early clock-to-output up to 89.6 ps before the late one (out_valid rise at 0.10800 pF)
   INFO pin_tables shift_slow: leakage 63.180 uW (standard cells 52.728 uW, SRAMs 10.453 uW)

``make check-views``: 1,512 passed, 0 failed, 4,328 figures compared in
each mode and corner at 15 loads (1 fF to 2.4 pF, with 50 and 150 fF).
Worst differences:

.. code-block:: text

   INFO worst input_setup: 0.1 ps (shift typ: in_i[0] setup_rise netlist 30.2431 model 30.2432 ns)
   INFO worst input_hold: 0.1 ps (func typ: in_carrier[0] hold_rise netlist -1.0011 model -1.001 ns)
   INFO worst output_late: 3.1 ps (func typ: out_i[4] setup_fall at 0.15 pF netlist 1.8457 model 1.8426 ns)
   INFO worst output_early: 3.1 ps (func fast: out_i[4] hold_fall at 0.15 pF netlist 1.3231 model 1.3262 ns)
   INFO worst slew_late: 5.0 ps (func fast: out_i[4] slew_max_rise at 0.15 pF netlist 0.4003 model 0.4053 ns)
   INFO worst slew_early: 5.0 ps (func fast: out_i[4] slew_min_rise at 0.15 pF netlist 0.4003 model 0.4053 ns)
   INFO derated func slow: input_setup 243.4 ps (out_ready setup_rise netlist 2.7219 model 2.9653 ns); input_hold 164.6 ps (in_valid hold_fall netlist -1.133 model -0.9684 ns); output_late 0.6 ps (scan_out[6] setup_fall at 0.05 pF netlist 2.6685 model 2.6691 ns); output_early 0.8 ps (scan_out[6] hold_rise at 0.05 pF netlist 3.0617 model 3.0609 ns)
   INFO reset_assertion slow rst_core_n: 0.747 ns from the pin to u_reg_port.u_core_reset_sync.stage1$_DFF_PN0_ with its setup, so 7.763 ns of the 8.51 ns bound remain outside
   INFO reset_assertion slow rst_reg_n: 0.920 ns from the pin to u_reg_file.u_reg_reset_sync.stage1$_DFF_PN0_ with its setup, so 7.590 ns of the 8.51 ns bound remain outside

``make check-views-bad``: the check failed on the damaged copy (70 items)
and named every item of tests/cases/views_bad/expected.txt, among them
``timing func slow output_early`` at ``out_valid`` (89.7 ps, the early
model holding the late tables). Before the comparison was limited to
each output's own table points, the first check also compared every
output at the scan outputs' points up to 2.4 pF, where the other
outputs' tables (up to 300 fF) are extrapolated; it failed there by up
to 334 ps, which is the chip's extrapolation beyond a table and not a
model error at its points. The first ``make check-views-bad`` also showed
that OpenSTA's Liberty reader stops with signal 11 on a scalar table
that holds an index, so that fault is planted as a table with a
template of its own.

Sign-off's rebuilt check: 13 of 13 items passed (the abstract and the
twelve models equal the build).
