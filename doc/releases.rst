.. ==============================================================
.. releases.rst  Releases of cpr_top
.. ==============================================================

=====================
Releases of cpr_top
=====================

A release is named by the commit that builds it. Each release below was
built by its release run: one ``make signoff SIGNOFF_RELEASE=1
NUM_CORES=8`` from a clean checkout of that commit, placed beside the
locked limits so that sign-off's lock check is judged, with the flow, the
ECO and the views at 4 threads. The repository holds no tags; the commit
is the name. A later commit that only adds the release run's record or
documents names the same release.

1 Release list
==============

=======  ========  ===========  =================================  ==========================================
Version  Commit    Release run  Record                             Sign-off
=======  ========  ===========  =================================  ==========================================
1.0      2c94377   r16          runs/r16_make_signoff.rst          ``--record`` and ``--release`` SIGNOFF PASS
1.1      e84cd36   r18          runs/r18_make_signoff.rst          ``--record`` and ``--release`` SIGNOFF PASS
1.2      1b8fcc8   r19          runs/r19_make_signoff.rst          ``--record`` and ``--release`` SIGNOFF PASS
=======  ========  ===========  =================================  ==========================================

Each record names the commit that its run was made from, in its heading
and first section.

2 Release 1.0
=============

Commit 2c94377, release run r16 (runs/r16_make_signoff.rst).

Changed from the run before it (r15, commit 259d420), and why:

- The timing models' output tables are timed at the pins (commit
  abcea22), because ``write_timing_model`` keeps none of the port net's
  resistance and the fast model failed ``make check-views`` by 1 ps at
  ``scan_out[6]`` in run r15.
- A new ECO stage, ``flow/sram_clock_trim.tcl``, removes the balance
  buffers that set four shared address registers 0.1 ns after the others
  on three SRAM clock pins, and centres each SRAM pin in its window,
  because ``make check-clock`` failed the SRAM clock windows in run r15.

Result: all 30 own steps passed. The script's sign-off step asked for
``--record`` and ``--release`` together, which the command refuses; the
two sign-off runs were then made by hand on the same build and both gave
SIGNOFF PASS (30 and 31 checks). scripts/signoff.sh now makes them one
after the other, as run r17 showed on commit e6c3ece (32 of 32 steps).

Left open: the weaknesses listed in the README of commit 2c94377, and the
antenna ratios of two nets that release 1.1 mends.

3 Release 1.1
=============

Commit e84cd36, release run r18 (runs/r18_make_signoff.rst).

Changed from release 1.0, and why:

- The ECO stage ``flow/macro_antenna.tcl`` adds an SRAM input's own
  ``ANTENNAMAXAREACAR`` and the block's pin shapes to the router's
  cumulative antenna ratios and places a diode beside each input at or
  over the kit's limit, because on the layout of release 1.0 an SRAM
  address net reached 227.3 and the net of ``reg_wdata[13]`` 200.7
  against 200 in the kit's antenna deck with each diode counted only on
  the layers that join it (pre-run r18p). Two diodes were added; the
  rest of the layout is unchanged.
- The abstract carries antenna figures on all 119 signal pins
  (``flow/abstract_antenna.py``), and ``make check-views`` fails on a pin
  without them.

Result: 34 of 34 steps of ``make signoff`` passed; ``--record`` SIGNOFF
PASS (30 passed) and ``--release`` SIGNOFF PASS (31 passed).

Left open: the weaknesses in the README table of commit e84cd36, among
them timing models with the late clock-to-output only (a chip hold check
at an output optimistic by up to 89.3 ps at ``out_valid``, slow), no
reset arcs, no model of the shift mode, and model checks at the
specified loads and 150 fF only.

4 Release 1.2
=============

Commit 1b8fcc8, release run r19 (runs/r19_make_signoff.rst), whose log
begins with the checkout's commit 1b8fcc809bbd.

Changed from release 1.1, and why. Chip integration times the block from
its models, and those of release 1.1 held the late clock-to-output of the
functional mode only.

- Each mode (func, shift) and corner has a late and an early model, read
  with ``read_liberty -max`` and ``-min``, so that a chip hold check at an
  output sees the earliest arrival. The late tables were up to 89.6 ps
  later than the earliest path (``out_valid``, slow).
- The shift mode has its own models, from cpr_top_shift.sdc.
- Each model carries the block's leakage at its corner (standard cells
  and SRAMs).
- ``make check-views`` compares each mode and corner with the netlist at
  every load point of each output's tables and at 50 and 150 fF, output
  hold among the figures, and reports the reset assertion delay inside
  the block and the models against the derated netlist. Its failing
  input gains an early model with the late tables, which fails at
  ``out_valid``.
- The integration notes state how a chip applies its derate and the
  reset bound, and list what the models do not carry.

The RTL, the flow and the layout are those of release 1.1: no file that
the flow or the ECO reads changed, and run r19's DEF files and layout
figures equal run r18's.

Result: 34 of 34 steps of ``make signoff`` passed; ``--record`` SIGNOFF
PASS (30 passed) and ``--release`` SIGNOFF PASS (31 passed, 13 views
rebuilt).

Left open: the models' input constraints hold no derate (a chip that
derates the models is optimistic at the inputs by up to 243.4 ps in
setup and 164.6 ps in hold at slow), the reset assertion bound is set by
the chip, the change of test_mode and scan_enable between modes is timed
in neither mode, the input constraints are single values, and the other
weaknesses of the README table of commit 1b8fcc8.

5 After release 1.2
===================

The commits after 1b8fcc8 add checks to ``make check-views`` and the
six-carrier derivative cpr6_top, which has no release yet. They change no
view of cpr_top, but they change files that its flow and ECO read
(rtl/cpr_top.v, flow/cpr_top.sdc, flow/macros.tcl, flow/clock_trunk.tcl,
flow/fastroute.tcl, flow/wire_rc.tcl, flow/eco.tcl,
flow/sram_clock_trim.tcl and the Makefile). Run r20 built cpr_top again
from synthesis through routing and the ECO with the files of commit
3ff2ffe, at 4 threads: its DEF, netlist and SPEF after routing and after
the ECO equal those of run r19 (the SPEF but for its date line), its
synthesized netlist equals run r19's apart from source line attributes,
and CI proves its netlist equivalent to that of release 1.2. Commit
c2002ef changed flow/sram_clock_trim.tcl again, under a variable unset
for cpr_top, and run r21 ran cpr_top's ECO again with its files: DEF and
netlist equal run r19's, and the SPEF but for its date line
(runs/r21_eco_again.rst). The views were not built again in runs r20
and r21, and a next release of cpr_top still
takes its own release run. A probe of the check with views damaged
by hand found wrong views that passed (an early model checked only
through the late one, a wrong input capacitance, leakage or clock tree
arc in both models, an SDC period or case analysis shared by both
designs, a SPEF without some nets, a taller abstract). The check now
fails on each, and its failing input plants them.
