.. ==============================================================
.. integration.rst  Integration notes for the cpr_top hard macro
.. ==============================================================

=================================
Bushchat-CPR integration notes
=================================

1 Block
=======

``cpr_top`` is delivered as one flat hard macro with four carriers
(CARRIERS = 4) and four RM_IHPSG13_1P_512x64_c2_bm_bist ring buffers.
Signals use Metal1 to Metal5. The supply grid uses Metal1 rails, Metal5
straps over the macros and TopMetal1 straps, which are the block's VDD and
VSS pins. TopMetal2 is left to the chip. Over the standard cells the rails
join the TopMetal1 straps through via stacks, because east-west Metal5
straps would run parallel to the rails and never cross them. Over the
macros, east-west Metal5 straps cross the macros' Metal4 supply pins and
rise to TopMetal1.

2 Floorplan
===========

The core is 1.4 times as wide as it is tall and is sized for 53% use by
the synthesized cells and the macros, with every flip-flop counted at the
size of its scan twin, since the flow swaps them before placement. The
floorplan check holds this to 53% within one point and the total with
buffers to at most 60%. With the
areas of run r02 (561,852 um2 of logic, 99,647 um2 added by scan and
600,410 um2 of macros) the core is 1,826.40 x 1,304.10 um, inside a
10 um margin. The outline is fixed at RTL freeze through ``FP_CORE_AREA``
in flow/config.mk, which is still empty, so the outline above is the
computed one.

The macros stand in two columns at the west and east core edges. The
arrangement for each carrier count is given below.

========  =====================================================================
Carriers  Macro rows
========  =====================================================================
4         one row against the north edge with pins facing south, one against
          the south edge with pins facing north, all logic in one central
          channel; the south row stands east of a 237 um pocket at the
          southwest corner
5         two middle rows back to back, the upper facing north and the lower
          south, plus one macro against the north edge at the northwest,
          facing south
6         as 5, with the north row complete
7         as 6, plus one macro at the southeast corner facing north
========  =====================================================================

For four carriers the plan first placed the two rows back to back in the
middle, with full-width north and south channels. That arrangement failed
global routing (run r03), because every net between the channels had to
cross the macro band, where the macros block Metal2 to Metal4 and only the
spine is left. With the rows at the edges no net crosses a macro, and
global routing finished with no overflow (run r04). The pocket keeps the
southwest corner free for the clock root, the input stage and the clock
and symbol pins.

Macros keep their R0 or MX orientation, with a 20 um halo on the pin edge
and 10 um elsewhere. The read capture registers stand within 100 um of
their macro's pins. The north row leaves a 257 um gap between its
macros, where the register port pins enter.

Pins are placed by side, as given below.

=========================================  ======================================
Ports                                      Edge
=========================================  ======================================
clk_core, rst_core_n                       west, at the southwest corner
in_*                                       west, just above the corner
out_*                                      east, in the south channel
reg_*, clk_reg, rst_reg_n                  north, within the spine
scan_*, test_*                             south, in the southwest pocket
=========================================  ======================================

3 Timing
========

The port budgets of the specification are met from the mean clock arrival
at the port registers, so the chip must deliver clk_core and clk_reg with
their insertion delays balanced to that arrival. The constraints by mode
are flow/func.sdc and flow/shift.sdc, both reading flow/cpr_top.sdc.

The clk_core to clk_reg crossings and both asynchronous resets carry
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The
crossings are two-stage synchronizers with held data, so their bound only
has to keep the skew between a level and its held data below one clk_reg
period.

4 Supply
========

The block's supply pins are the TopMetal1 straps, 4 um wide at a 75.6 um
pitch, running north-south. The static drop is meant to be fed where the
chip's TopMetal2 straps cross them. The drop has not yet been analysed
with a stated TopMetal2 pitch, so the share of the 2% limit that the block
may take is open.

5 Scan
======

Scan is full and is inserted by the flow. Chains 0 to 6 hold the clk_core
flip-flops, 973 or 974 each in run r02, and chain 7 the 50 clk_reg
flip-flops. ``scan_in[k]`` and ``scan_out[k]`` belong to chain k. In test
mode every clock gate is transparent, both reset synchronizers are
bypassed and the SRAMs are disabled.

6 Known weaknesses
==================

A header hit at the track threshold on an SOF lost in noise, with an
intact PLS code, decodes the code against a random SOF sum. The
complement bit (the frame size) can then flip and still be accepted. The
frame then ends at the wrong place, its next SOF is missed and the carrier
reacquires through search.

A carrier reacquiring after a flush is blind for the symbols of each false
candidate's decode, which misses a true SOF on about 2% of frames and
delays lock by one frame.
