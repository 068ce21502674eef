.. ==============================================================
.. integration.rst  Integration notes for the cpr_top hard macro
.. ==============================================================

==============================
Bushchat-CPR integration notes
==============================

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

2 Outline and keep-outs
=======================

The core is 1.4 times as wide as it is tall and is sized for 53% use by
the synthesized cells and the macros, with every flip-flop counted at the
size of its scan twin, since the flow swaps them before placement. The
floorplan check holds this to 53% within one point and the total with
buffers to at most 60%. With the areas of run r05 (563,021 um2 of logic,
99,647 um2 added by scan and 600,410 um2 of macros) the core is
1,826.40 x 1,304.10 um at (10.08, 11.34) um in a die of
1,846.56 x 1,326.78 um. The outline is frozen through ``FP_CORE_AREA`` in
flow/config.mk.

The arrangement of the macros for each carrier count is given below.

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

The block is a hard macro with its own grid, so the chip places no cell
inside the die and routes only TopMetal2 over it (section 8). The 10 um
ring between the die edge and the core holds the pins and the ends of the
grid, and no standard-cell row.

3 Pins
======

Signal pins stand on the die edge, one shape each, at the positions given
below. Positions are the pin centres in um along the edge, measured from
the die's south-west corner (y on the west and east edges, x on the south
and north edges).

.. include:: pins.rst

Every input is driven in the constraints by an ``sg13g2_buf_4``. The
demapper outputs are loaded with 20 fF in the functional mode and 50 fF in
shift, the other outputs with 50 fF. The budgets by mode are given below
as delays outside the block, counted from the mean clock arrival at the
block's port registers (section 4), with a minimum of 0 ns everywhere.

==============================================  =========  =========================  =================
Ports                                           Clock      func (ns)                  shift (ns)
==============================================  =========  =========================  =================
in_valid, in_carrier, in_i, in_q                clk_core   3.4 input                  10.0 input
out_ready                                       clk_core   4.3 input                  10.0 input
out_* (demapper outputs)                        clk_core   4.3 output                 10.0 output
scan_in[0:6], scan_out[0:6]                     clk_core   2.13 in and out            10.0 in and out
test_mode, scan_enable, rst_core_n              clk_core   2.13 input                 10.0 input
reg_req, reg_write, reg_addr, reg_wdata         clk_reg    9.0 input                  10.0 input
reg_ack, reg_rdata                              clk_reg    9.0 output                 10.0 output
scan_in[7], scan_out[7], rst_reg_n              clk_reg    5.0 in and out             10.0 in and out
==============================================  =========  =========================  =================

The periods are 8.51 ns (clk_core) and 20 ns (clk_reg) in the functional
mode, and 40 ns for both clocks in shift. The reset inputs are also held
to one clk_core period by ``set_max_delay`` with hold false paths, since
their release is synchronized inside the block. The constraints are
flow/func.sdc and flow/shift.sdc, which both read flow/cpr_top.sdc, and
the views carry each mode as written by the timer (section 8).

4 Clocks
========

clk_core and clk_reg are balanced by the block's own trees. The chip's
tree must deliver each clock to its pin so that the pin's arrival plus the
block's insertion delay meets the chip-side register of each interface.
The figures below are from ``make check-clock`` on the final layout of
the release run r18 (late arrivals at every register and SRAM clock pin,
5% OCV, one corner a session, RC of the flow's extraction rules), the
same in the func and shift modes.

=======  ======================  ======================  ===================
Corner   clk_core latest (ns)    clk_core earliest (ns)  clk_reg latest (ns)
=======  ======================  ======================  ===================
slow     2.401                   1.902                   0.843
typical  1.563                   1.248                   0.542
fast     1.102                   0.873                   0.377
=======  ======================  ======================  ===================

The clk_core limits are 2.7 ns of insertion and 0.6 ns of skew. The
latest clk_core sink is a register of the input stage at slow, of the
header decoder at typical and of the carrier control at fast, and the
earliest is carrier 0's SRAM clock pin at slow and typical and carrier
2's at fast. clk_reg reaches its 50 flip-flops with 0.006 to 0.013 ns of
skew. Each SRAM clock pin stands 0 to 0.45 ns ahead of its own registers
at slow (the window scaled by insertion delay at typical and fast). In
run r18 the registers arrive 0.060 to 0.408 ns after their SRAM pin at
slow, 0.039 to 0.273 ns at typical and 0.024 to 0.193 ns at fast, inside
every window, as in run r16. Run r15 missed it at three SRAMs (-0.028
to 0.467 ns at slow); the ECO's SRAM clock stage now removes the balance buffers that
held four shared address registers late and centres each SRAM pin on the
routed parasitics (specification section 8).

The clk_core to clk_reg crossings and both asynchronous resets carry
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The
crossings are two-stage synchronizers with held data, so their bound only
has to keep the skew between a level and its held data below one clk_reg
period. The two clocks need no phase relation at the chip.

5 Resets
========

rst_core_n and rst_reg_n are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Each must
be held low for at least 120 ns, which covers three edges of each clock in
every mode, and the two can be asserted and released in any order. The
outcome of each case at the ports is given in the interface
specification, section 4.2. In short, a core reset stops the output at
once and leaves reg_ack low within three clk_reg edges. After both
resets are released, a register request is taken no earlier than the
fifth clk_reg edge after rst_reg_n rises, and reg_ack rises no earlier
than the eighth. No symbol is accepted while the core is in reset. In test
mode both synchronizers are bypassed, so the reset pins reach the
flip-flops directly.

6 Supply
========

6.1 Pins
--------

The block's VDD and VSS pins are the TopMetal1 straps of its grid. They
are 4 um wide, run north-south over the core height and stand in pairs
at a 75.6 um pitch, each VDD strap 8 um east of its VSS strap. Two short
straps stand in the 20 um gap between the south macros. TopMetal2 carries
no block shape and is left to the chip.

The strap centres are given below in die coordinates.

=====  =====================  =====  ===================
Net    x of centre (um)       Count  y extent (um)
=====  =====================  =====  ===================
VSS    23.68 + k x 75.6       24     11.1 to 1315.7
VDD    31.68 + k x 75.6       24     11.1 to 1315.7
VSS    1038.86                1      10.7 to 211.9
VDD    1047.98                1      11.1 to 212.3
=====  =====================  =====  ===================

6.2 Chip feed
-------------

The chip feeds the block from east-west TopMetal2 straps, which cross the
pins and join every pin of their own net through TopVia2. The static drop
is analysed with the chip grid given below. Its pitch is four TopMetal1
pitches, so the straps take about 7% of TopMetal2 over the block and
leave the rest to chip signals, which can cross the block only on that
layer. The chip's grid need not line up with the block, so the first pair
is placed half a pitch above the die's south edge. The north ends of the
pins then reach 257 um past the last strap, which is longer than any span
between two straps.

==================  =========================================
Parameter           Value
==================  =========================================
Strap width         10.0 um
Pitch               302.4 um
VDD strap centres   y = 151.2, 453.6, 756.0 and 1058.4 um
VSS strap centres   y = 166.2, 468.6, 771.0 and 1073.4 um
Feed points         centre of every crossing, 97 on each net
==================  =========================================

The feed points are written from the routed database by
scripts/power_sources.py into signoff/cpr_top.power.toml
(``make power-sources``), which the sign-off configuration includes as its
``power.sources``. ``make check-power-sources`` fails when the committed
file no longer matches the database.

6.3 Static drop
---------------

Sign-off's static drop at its workload power (typical corner, run
``test=workload``, 31.2 mW) is given below for the final layout of run
r06 after its ECO.

=====  ===========  ========  ===================================
Net    Drop         Drop (%)  Worst point (um)
=====  ===========  ========  ===================================
VDD    0.77 mV      0.064     1,664.4, 551.4 (clock buffer)
VSS    0.82 mV      0.068     1,835.5, 517.6 (east output buffer)
=====  ===========  ========  ===================================

On the final layout of run r12, whose gates open only with work, the
drops were 0.89 mV (0.074%) on VDD and 1.29 mV (0.108%) on VSS. Their
worst points were not extracted.

On the final layout of the release run r18 (sign-off power 26.15 mW, as
in run r16) the
drops were 0.90 mV (0.075%) on VDD, worst at a clock buffer at (975.6,
726.3) um, and 0.95 mV (0.079%) on VSS, worst at an output buffer at
(1,833.6, 623.9) um.

The drop on run r04's layout was also analysed for coarser feeds, which
gave 0.120% on VDD at a 604.8 um pitch and 0.362% with a single pair at
the south edge. Most of the drop arises below TopMetal1, so the TopMetal2
pitch moves it little, and the block uses well under a quarter of the 2%
limit, leaving the rest to the chip's own grid. The analysis leaves out
the TopVia2 cuts and the TopMetal2 straps, which belong to the chip, as
well as dynamic drop and current density.

7 Scan
======

Scan is full and is inserted by the flow. The chains are given below,
with lengths from the chain trace of ``make scan-shift`` on the final
netlist of run r18, the same as in run r16.

=====  ==========================  ========  ==========================
Chain  Ports                       Clock     Flip-flops
=====  ==========================  ========  ==========================
0-6    scan_in[k], scan_out[k]     clk_core  974 or 975 each
7      scan_in[7], scan_out[7]     clk_reg   50
=====  ==========================  ========  ==========================

test_mode must be high for the whole test. It makes every clock gate
transparent, bypasses both reset synchronizers and holds the SRAMs
disabled (A_MEN low), so the SRAMs are not tested through scan.
scan_enable high selects shift, and low selects capture, in which the
functional paths are clocked once. Shift is timed at 40 ns on both clocks
(flow/shift.sdc). No chain ends on a synchronizer's first stage and no
chain crosses a clock, so no lockup latch is used.

``make scan-shift`` simulates the final netlist in Verilator with cells
from the kit's Liberty, test_mode and scan_enable high and both resets
released, and shifts a pseudo-random sequence and a walking one and zero
through every chain. It fails unless each scan_out returns its pattern
after exactly the traced chain length. The simulation has no delays, so
shift-mode hold is left to sign-off's shift mode.

8 Hand-off views
================

The views are made by ``make views`` from one routed database (the flow's
``6_final.odb``, or the results folder that ``FLOW_RESULTS`` names) and are
written to build/views. They belong together and must be taken from the
same run. The views are listed below.

========================  =====================================================
View                      Contents
========================  =====================================================
cpr_top.gds               the flow's streamed layout with the SRAMs merged
cpr_top.lef               abstract, written by ``write_abstract_lef``
cpr_top.v                 final netlist without supply ports, fill or decap cells
cpr_top_rcmax.spef        parasitics at the maximum RC corner
cpr_top_rcnom.spef        parasitics at the nominal RC corner
cpr_top_rcmin.spef        parasitics at the minimum RC corner
cpr_top_func.sdc          functional mode constraints, written by ``write_sdc``
cpr_top_shift.sdc         scan shift mode constraints, written by ``write_sdc``
cpr_top_M_C_late.lib      late timing model of mode M (func, shift) at corner C
                          (slow, typ, fast), for setup at the chip
cpr_top_M_C_early.lib     early timing model of mode M at corner C, for hold at
                          the chip
========================  =====================================================

Each Liberty corner is paired with the RC corner that sign-off times it
with. The pairs are given below.

=========  ===========================  =========  ====================================
Corner     Kit Liberty                  RC         Views
=========  ===========================  =========  ====================================
slow       1.08 V, 125 C                maximum    cpr_top_func_slow_late.lib,
                                                   cpr_top_func_slow_early.lib,
                                                   cpr_top_shift_slow_late.lib,
                                                   cpr_top_shift_slow_early.lib,
                                                   cpr_top_rcmax.spef
typical    1.20 V, 25 C                 nominal    cpr_top_func_typ_late.lib,
                                                   cpr_top_func_typ_early.lib,
                                                   cpr_top_shift_typ_late.lib,
                                                   cpr_top_shift_typ_early.lib,
                                                   cpr_top_rcnom.spef
fast       1.32 V, -40 C (SRAM -55 C)   minimum    cpr_top_func_fast_late.lib,
                                                   cpr_top_func_fast_early.lib,
                                                   cpr_top_shift_fast_late.lib,
                                                   cpr_top_shift_fast_early.lib,
                                                   cpr_top_rcmin.spef
=========  ===========================  =========  ====================================

8.1 Abstract and netlist
------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip may route only TopMetal2 over the block. ``write_abstract_lef``
writes no antenna figures, so flow/abstract_antenna.py adds them to every
signal pin from the final database, in the LEF terms given below. The
chip's antenna check can then count the block's side of each net that
crosses the edge.

=======================  =================================================
LEF statement            Value
=======================  =================================================
ANTENNAGATEAREA          gate area of the cell inputs on the pin's net
                         (the input buffers), oxide model OXIDE1
ANTENNADIFFAREA          diffusion area on the net (the output buffer or
                         tie cell, and an antenna diode where one is placed)
ANTENNAPARTIALMETALAREA  area of the net's routed metal inside the block,
                         by layer, with the pin shape
ANTENNAPARTIALCUTAREA    area of the net's vias inside the block, by cut
                         layer
=======================  =================================================

The areas of the routed metal are the sums of the stored wire rectangles,
so the overlaps at bends count twice and the figures are slightly high.
The netlist keeps tie cells, antenna diodes and the clock tree's dummy
loads, and serves simulation and timing but not LVS.

8.2 Parasitics
--------------

The parasitics are extracted once by OpenRCX with the flow's rule file,
which holds one nominal model. The via resistances of the flow's
technology LEF are those that sign-off sets. The maximum and minimum RC
corners are formed from that extraction as sign-off forms its own, by
scaling every capacitance by 1.12 and 0.88 in the SPEF's unit line with
the resistances unchanged. On the final database of run r14 the three
files equal sign-off's SPEFs of that run apart from the date line.

8.3 Constraints by mode
-----------------------

cpr_top_func.sdc and cpr_top_shift.sdc are written by ``write_sdc`` after
flow/func.sdc or flow/shift.sdc has been read on cpr_top.v with all three
corners and their SPEFs loaded and the clocks propagated. The mode is
named in the file's name and in its header. The modes are given below.

=======  ========================  =========  ========
Mode     test_mode, scan_enable    clk_core   clk_reg
=======  ========================  =========  ========
func     0                         8.51 ns    20 ns
shift    1                         40 ns      40 ns
=======  ========================  =========  ========

The files are not copies, because flow/cpr_top.sdc is a Tcl script that
finds its reference registers from the built tree. The reference pins
lie inside the block, so each file applies to cpr_top.v with the SPEFs.

8.4 Timing models
-----------------

Each mode (func, shift) and corner has two Liberty models of the cell
cpr_top: a late model, whose clock-to-output tables hold the latest
arrival at each output, and an early model, whose tables hold the
earliest. Both hold, for every input, the setup constraint of the
latest path and the hold constraint of the earliest. Liberty gives one
delay per arc and table, so a chip takes the early and the late delay
from two libraries of the same cell: in OpenSTA with ``read_liberty -max``
on the late model and ``read_liberty -min`` on the early one, or with
``define_scene -liberty_max`` and ``-liberty_min``. Setup is then timed
on the late tables and hold on the early ones. The file name gives the
mode, the corner and the kind (section 8), and so does the library name
inside (``cpr_top_func_slow_late``).

The models are written by flow/timing_model.tcl and flow/pin_tables.tcl,
one session a mode and corner, because with several corners loaded the
fast model gets the slow clock-to-output. ``write_timing_model`` writes
the model from cpr_top.v, the corner's SPEF and the mode's SDC without its
driving cells. All arcs count from the clock pin and include the block's
own clock tree. The fast models pair the kit's -40 C cells with the
SRAM's -55 C view, since the kit has no -40 C SRAM view.

``write_timing_model`` builds an output's clock-to-output table from the
delay table of the cell that drives the port, with the late arrival only.
It places the chip's load at the driver and keeps none of the resistance
of the net between driver and pin, so on a long port net its table is
early by roughly that resistance times the chip's load, and its transition
is the driver's. Every output's tables are therefore timed again at the
pin by flow/pin_tables.tcl, in a session of its own with the same
netlist, SPEF and constraints. For each load point of an output's table
the load is set on the port and the SPEF is read again, because a load
set after ``read_spef`` does not reach the reduced port net. The arrival
and the transition at the pin along the latest path fill the late model's
table at that point, and those along the earliest path the early model's,
counted from the clock pin without derate. The load axis then holds the
chip's load alone, so each output pin's ``capacitance`` is 0 pF. A nonzero
value would make the chip's timing count the port net a second time.
Between the load points of a table the chip's timing interpolates
linearly.

The early clock-to-output lies before the late one by up to the figures
below (the ``INFO pin_tables`` lines of ``make views``, release run r19). A chip
that timed hold on the late tables, as with the models of release 1.1,
was optimistic by these amounts.

=======  ==============================================
Corner   Early before late, worst output
=======  ==============================================
slow     89.6 ps (``out_valid`` rising, 108 fF)
typical  66.6 ps (``out_valid`` rising, 1 fF)
fast     51.9 ps (``out_valid`` falling, 23.4 fF)
=======  ==============================================

The figures are those of the functional models; the shift models give
the same, since their paths to the outputs are the same.

On the layout of the 4-thread pre-run of commit 259d420, scan_out[5] and
scan_out[6] are driven by sg13g2_buf_8 cells through 721 ohm and 746 ohm
of routing. The falling clock-to-output of ``scan_out[6]`` at the fast
corner with the minimum RC corner is given below, from cpr_top.v with its
SPEF, from the model with its tables timed at the pin, and from the model
as ``write_timing_model`` writes it, each in the check's boundary.
Times are in ns.

=============  =======  ==========  =============  ============  ===============  ==================
External load  Netlist  Pin tables  Driver tables  Netlist slew  Pin tables slew  Driver tables slew
=============  =======  ==========  =============  ============  ===============  ==================
0 fF           1.3920   1.3920      1.3920         0.1630        0.1630           0.0615
25 fF          1.4074   1.4072      1.3968         0.1931        0.1931           0.0678
50 fF          1.4227   1.4225      1.4017         0.2233        0.2232           0.0740
100 fF         1.4534   1.4530      1.4113         0.2839        0.2835           0.0866
187 fF         1.5061   1.5061      1.4279         0.3884        0.3884           0.1089
=============  =======  ==========  =============  ============  ===============  ==================

The driver tables are early by 21.0 ps at the specified 50 fF and by
78.2 ps at 187 fF. With the resistances of that net set to zero in the
SPEF, the driver tables agree with the netlist within 0.1 ps at every load
up to 243 fF, which places the whole miss in the port net. The pin tables
agree within 0.4 ps at these loads. The remaining difference comes from
the linear interpolation between the table's first two load points (1 fF
and 187 fF).

Leakage
~~~~~~~

Each model carries the block's leakage at its corner as the cell's
``cell_leakage_power``, from ``report_power`` on cpr_top.v with the
kit's views of that corner: the standard cells (sequential, combinational
and clock rows) and the four SRAMs (macro row), with a comment in the
model that gives the two parts. Leakage does not depend on the activity
that ``report_power`` assumes. The functional models of the release run r19 give:

=======  ==========  ===============  =========
Corner   Total       Standard cells   SRAMs
=======  ==========  ===============  =========
slow     63.319 uW   52.866 uW        10.453 uW
typical  13.271 uW   11.687 uW        1.584 uW
fast     29.362 uW   25.606 uW        3.757 uW
=======  ==========  ===============  =========

The shift models differ by less than 0.2 uW, since the held test inputs
change the state that the kit's leakage tables read. The power figures of
section 9 are unchanged and do not add this leakage a second time.

OCV derate
~~~~~~~~~~

The models hold no derate. The block's own sign-off derates cells and
nets by 0.95 (early) and 1.05 (late) (flow/cpr_top.sdc). A chip applies
its derate to the models as to any cell, with ``set_timing_derate -early``
and ``-late`` on cell delays. A clock-to-output arc is a path of the
block's cells and nets from the clock pin, so it is scaled as the block's
own derate scales it: ``make check-views`` times both designs once more
with the block's derate commands at 50 fF, and the derated models agree
with the derated netlist within 0.8 ps at every output (run r19).

An input's setup or hold constraint is a difference of a data path and a
clock path inside the block, which a derate on cell delays does not
reach, and a derate on check arcs (``-cell_check``) scales the difference
and not its two parts. The constraints are therefore those of the block
without derate, and a chip that derates the models so is optimistic at
the block's inputs by up to the figures below (run r19, the same in both
modes). Its margin at the block's inputs must cover them.

=======  ===========================  ===========================
Corner   Input setup                  Input hold
=======  ===========================  ===========================
slow     243.4 ps (``out_ready``)     164.6 ps (``in_valid``)
typical  150.2 ps (``out_ready``)     104.8 ps (``in_valid``)
fast     97.8 ps (``out_ready``)      72.6 ps (``in_valid``)
=======  ===========================  ===========================

Reset and test ports
~~~~~~~~~~~~~~~~~~~~

rst_core_n and rst_reg_n carry the arcs that ``write_timing_model``
writes for the paths that the functional constraints time from them: a
setup arc to clk_core (the recovery of the core reset's own
synchronizer) and a setup arc to clk_reg (the first stage of the
synchronizer that brings the other reset into the register domain). They
carry no hold arc, because the constraints set ``set_false_path -hold``
on them. Both are compared with the netlist like any input.

flow/cpr_top.sdc also bounds the reset assertion from each reset port to
one core period (``set_max_delay 8.51 -ignore_clock_latency``). A
Liberty arc cannot carry that bound: every constraint arc of a model is
a check against an edge of one of its clock pins, taken with the chip's
clock latency and period, while this bound is a fixed time that ignores
clock latency, and some of its endpoints are pins that no clock checks
(the test bypass inputs of the reset muxes, held off in functional
mode). The chip sets it instead, at the block's pin:

.. code-block:: tcl

   set_max_delay [expr {8.51 - D}] -ignore_clock_latency \
       -from <reset source> -to [get_pins <instance>/rst_core_n]

where D is the part of the bound inside the block, from the pin to the
farthest endpoint with its setup. ``make check-views`` gives D at each
corner (``INFO reset_assertion``); in run r19 D is 0.747 ns for
rst_core_n and 0.920 ns for rst_reg_n at slow, 0.491 and 0.530 ns at
typical and 0.336 and 0.326 ns at fast. The chip's largest D, 0.920 ns,
leaves 7.59 ns for the path to the pin.

test_mode and scan_enable carry no arc in any model. The functional mode
holds both at 0 and the shift mode at 1 (section 8.3), so no timed path
starts at them in either mode, and the chip holds them so by case
analysis in the mode that it times with each model. Their change between
modes (scan_enable switching between shift and capture) is timed in
neither of the block's two modes and is not modelled.

8.5 Committed views
-------------------

The abstract and the twelve timing models of the release are committed
in views/, each with a header that names ``make views`` as its source.
Sign-off's rebuilt check holds them equal to the files in build/views
that ``make views`` has just made, with Liberty figures within 1% or
0.5 ps. When a new layout or model writer changes them, ``make
release-views`` copies the built files into views/, where they are
committed. The headers hold no date or path, so two builds from one
database are equal byte for byte. The GDS, netlist, SPEFs and SDC files
are not committed and are made by ``make views``. Which file times which
mode is given by its name: cpr_top_func_* with cpr_top_func.sdc,
cpr_top_shift_* with cpr_top_shift.sdc.

8.6 Checks
----------

``make check-views`` fails when a view is missing or empty, when the
layout is not a GDSII stream naming cpr_top, when the netlist holds
fill, decap or tap cells, or when the SPEF leaves a driver other than
the clock tree's dummy loads without parasitics. The abstract must match
the netlist's ports, carry antenna figures on every signal pin, have the
die size of the locked goals with every signal pin on its outline and
every layer up to TopMetal1 obstructed over it, and give VDD and VSS as
TopMetal1 supply pins. A mode file must name its mode, hold test_mode
and scan_enable at its mode's value with no other case analysis, and
set the clock periods of the locked limits. A model must hold every
port, the clock pins with clock tree arcs within 20 ps of the netlist's
clock latency, the arc of every timed input and output, its
leakage in pW within 0.1% of the netlist's at the corner, single-value
input constraints, and input capacitances within 0.5 fF of the port
nets' in the netlist. The early and late
models of a mode and corner must hold the same inputs, clock pins and
leakage and the same output arcs, with no early clock-to-output after
the late one.

It also times the models of each mode and corner against the netlist.
The netlist is timed with its corner's Liberty and SPEF, and the late and
early models together (``read_liberty -max`` and ``-min``) in a boundary
of the same ports. Both are timed with the mode SDC under check, without
its driving cells and OCV derates, with port delays counted from the clock ports and with the clock
latency kept in every ``set_max_delay``, because the models hold no
derate and count their arcs from the clock pins. The bound on the reset
ports is left out (section 8.4). Every output is timed at every load
point of its own tables (seven points, 1 fF to 300 fF, or 1 fF to
2.4 pF on the scan outputs), and at 50 fF and 150 fF between them, where
the chip's timing interpolates. The inputs' constraints are single values,
so each input is timed at its one point. Each kind of figure must agree
within 20 ps, which is below a tenth of the setup uncertainty of
clk_core: input setup and hold slacks, output setup slacks (late model)
and output hold slacks (early model), and the output transitions of the
latest and of the earliest path, rise and fall. A transition error moves
the delay of the chip's first cell by only a fraction of itself, so the
delay tolerance also covers it. Every port that is neither a clock nor
held constant must have a figure of each kind compared, except input
hold, which the reset ports do not have.

In the release run r19 all 1,512 items of the check of commit 1b8fcc8
passed, with 4,328 figures compared in each mode and corner. The worst
difference of each kind was:

================  =======  =================================================
Kind              Worst    Where
================  =======  =================================================
input setup       0.1 ps   ``in_i[0]`` rising, shift, typical
input hold        0.1 ps   ``in_carrier[0]`` rising, func, typical
output late       3.1 ps   ``out_i[4]`` falling at 150 fF, func, typical
output early      3.1 ps   ``out_i[4]`` falling at 150 fF, func, fast
transition late   5.0 ps   ``out_i[4]`` rising at 150 fF, func, fast
transition early  5.0 ps   ``out_i[4]`` rising at 150 fF, func, fast
================  =======  =================================================

At the table points the models agree within 0.1 ps; the larger
differences lie between points, from the linear interpolation. The check
of commit d8840fe, which adds the items of the first paragraph of this
section that release 1.2 lacked (the early against the late model, input
capacitance, leakage and clock tree arcs against the netlist, the
parasitic annotation, the outline, the SDC periods and case analysis),
passed all 1,578 items on the views of run r19 after the run.

The input constraints are single values, taken with an ideal transition
at the port because the models' SDC has no driving cells. Measured once
by hand on pre-run r19p, with the functional constraints' driving cell
(sg13g2_buf_4) on every port of both designs, the slow models stood
within 4.9 ps (setup) and 6.0 ps (hold) of the netlist at every input
(``in_valid``). ``make check-views`` does not make this comparison.

With the block's derate on both designs, run r19 gave the differences of
section 8.4: within 0.8 ps at the outputs, and up to 243.4 ps (setup)
and 164.6 ps (hold) at the inputs, which are reported and not judged.

A slow model built on the nominal RC corner differs from the netlist by
up to 101 ps in input setup and 777 ps in output setup at slow. A
typical late model whose output with the largest change at the pin
(``scan_out[6]`` on this layout) keeps its driver tables differs by up to
892 ps in output setup and 2.3 ns in transition at 2.4 pF. An early slow
model whose tables are the late ones differs by 89.7 ps in output hold
at ``out_valid``. ``make check-views-bad`` runs the check on a damaged
copy that holds these models and the other faults that
tests/cases/views_bad/damage.tcl plants (a taller abstract, an SDC with
a wrong period, an extra case analysis and an output without delays, a
SPEF without the SRAM read data nets, an early arrival after the late
one, a wrong input capacitance, among others), and fails unless every
item of tests/cases/views_bad/expected.txt is named, where the list asks
it, at its port and load.

9 Power
=======

Power is given at typical from testbench activity on the final netlist
(``make power``: Verilator with cells from Liberty, SAIF over a steady
window of each run, OpenROAD's report_power with the flow's extraction).
The ratio targets count standard cells only. The figures are from
``make power`` in the release run r18 (commit e84cd36, RTL of commit
85d6fef).

============  =============  =======  ==========  =====  =====  ========  ======
Run           Window (us)    Total    Std cells   SRAM   Clock  Ratio     Target
============  =============  =======  ==========  =====  =====  ========  ======
workload      100 to 1,700   27.13    24.55       2.58   10.80  100%      full load
idle          20 to 170      1.42     1.41        0.00   1.07   5.8%      15%
two_carrier   100 to 1,000   10.25    9.62        0.63   4.68   39.2%     45%
============  =============  =======  ==========  =====  =====  ========  ======

Power is in mW. The clock column is the clock network (buffers, delay
buffers and gates), with the flip-flops' own clock pins counted under the
cells. The activity of each run comes from the testbench's ``workload``,
``idle`` and ``two_carrier +seed=3`` runs on the final netlist, over the
window given.

The carrier gates and the shared gate open only in cycles with work (spec
section 8). In run r06, whose gates followed the carrier enables, the
two-carrier case took 50.5% of full load (27.72 mW) and missed its
target.

10 Known weaknesses
===================

A header hit at the track threshold on an SOF lost in noise, with an
intact PLS code, decodes the code against a random SOF sum. The
complement bit (the frame size) can then flip and still be accepted. The
frame then ends at the wrong place, its next SOF is missed and the carrier
reacquires through search.

A carrier reacquiring after a flush is blind for the symbols of each false
candidate's decode, which misses a true SOF on about 2% of frames and
delays lock by one frame.

The enable logic of the clock gates cannot be observed by scan, because
every gate is transparent in test mode. A stuck enable term costs power
or drops an edge in functional mode and passes every scan pattern.

The derotator serves the carrier with the most stored symbols first, so
a carrier that sends slowly or stops has no bounded output delay while
others send at the full rate. In the bench, a carrier that stopped after
a pilot block beside three full carriers waited 4,359 cycles for its
first output (commit ae34b3b), and its segment would take about 0.5 ms to
leave. No buffer can overrun, but the demapper must not rely on a
per-carrier delay. The interface specification, section 3, gives the
rule.

The hold proof of the gated domains (``make check-gating``,
``make check-gating-shared``) covers the carriers, the header decoder,
the estimator and the derotator. The derotator's hold checks assume
seven lemmas, which say that every symbol and word in flight carries a
carrier tag, so ``busy`` covers it. The lemmas are proven from reset in
a run of their own before they are assumed. No bench run shows that the
``desc_valid`` term of the shared enable is needed.

The timing models leave four things to the chip (section 8.4). Their
input constraints hold no OCV derate, so a chip that derates the models
on cell delays is optimistic at the block's inputs by up to 243.4 ps in
setup and 164.6 ps in hold at slow (run r19). The reset assertion
bound is not an arc and is set by the chip at the reset pins. The change
of test_mode and scan_enable between modes is timed in neither mode. The
input constraints are single values at an ideal input transition
(section 8.6).
