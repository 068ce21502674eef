# Bushchat-CPR

Bushchat-CPR is the pilot-aided carrier phase tracker of a DVB-S2X uplink
demodulator, built as one flat hard macro (`cpr_top`) in IHP SG13G2 at
117.5 MHz. Matched-filtered symbols of up to four carriers (CARRIERS = 4,
chosen by the trial synthesis) arrive at one per cycle. The same RTL is
being hardened at six carriers as the derivative `cpr6_top` (section
below). Each carrier's
symbols are written to its own 512x64 SRAM ring buffer, a phase reference
is measured on every pilot block and PL header, a second-order recursion
updates phase and frequency, and the data symbols between two references
are read back, rotated by the interpolated phase and sent to the soft
demapper as 10-bit I and Q.

![Routed cpr_top, run r18](doc/cpr_top_routed.png)

The picture is the routed layout of run r18 after its ECO, which run r19
repeats DEF for DEF: four macros in
rows against the north and south edges, facing one central channel that
holds all the logic (Metal3 in yellow), with a pocket at the southwest
corner for the clock root and the symbol inputs.

## Status

Release 1.2 of cpr_top is commit 1b8fcc8 (doc/releases.rst lists every
release by its commit, with its release run). Its release run, r19,
built it with one `make signoff SIGNOFF_RELEASE=1 NUM_CORES=8` from a
clean checkout of that commit placed beside the locked limits, so that
the lock check was judged: the flow, the ECO and the views at 4 threads,
then the recording sign-off run, the release sign-off run and the own
checks in three lanes. All 34 steps passed. `signoff run --record` ended
with **SIGNOFF PASS** (30 passed; frozen, levels, faults and record not
applicable) and `signoff run --release` with **SIGNOFF PASS** (31 passed,
the 13 committed views rebuilt equal). The record is
runs/r19_make_signoff.rst, which gives every line of both sign-off runs,
and runs/signoff.csv holds its figures. signoff/pending holds no row of
cpr_top.

Release 1.2 differs from release 1.1 (commit e84cd36) in the hand-off
views, their checks and the documents. Each mode (functional and scan
shift) and corner now has a late and an early timing model, read by the
chip with `read_liberty -max` and `-min`, so that hold at an output sees
the earliest arrival (up to 89.6 ps before the late one, `out_valid` at
slow). Each model carries the block's leakage, and `make check-views`
compares the models with the netlist at every load point of their tables,
output hold among the figures (integration notes, section 8). No file
that the flow or the ECO reads changed, and run r19's DEF files and
layout figures equal run r18's. Release 1.1 (run r18) added two antenna
diodes and antenna figures in the abstract to release 1.0 (commit
2c94377, run r16).

The commits after 1b8fcc8 add checks to `make check-views` and the
six-carrier derivative. They change no view of cpr_top, but they change
files that its flow and ECO read: the Makefile (the level selection, with
`make -n` printing cpr_top's commands unchanged at commit 88f2e90, and
the ECO's source and target variants, whose defaults copy the same files
for cpr_top in two commands), rtl/cpr_top.v (scan ports sized by CARRIERS and the
registered pick occupancy selected from six carriers on),
flow/cpr_top.sdc (scan ports found by count, its written SDC unchanged in
both modes), flow/macros.tcl, flow/clock_trunk.tcl, flow/fastroute.tcl
and flow/wire_rc.tcl (six-carrier rows, branches and clock layers, with
options unset for cpr_top), flow/eco.tcl (name lookup, drivers at their
largest size, and the derivative's steps under variables unset for
cpr_top) and flow/sram_clock_trim.tcl (the same). Run r20 built cpr_top
again from synthesis through routing and the ECO at 4 threads with the
files of commit 3ff2ffe (`make finish`, then `make eco`): its DEF,
netlist and SPEF after routing and after the ECO equal run r19's (the
SPEF but for its date line), and its synthesized netlist equals run
r19's apart from source line attributes. Commit c2002ef changed
flow/sram_clock_trim.tcl again (a third stage under a variable unset for
cpr_top), and run r21 ran cpr_top's ECO again with the files of that
commit: its DEF and netlist equal run r19's, and its SPEF but for its
date line (runs/r21_eco_again.rst). CI proves its netlist
equivalent to release 1.2's. A probe of the view check with views damaged by hand had found
wrong views that passed, and the check of commit d8840fe passed on the
views of run r19 (section below, and integration notes section 8.6).

The RTL is frozen at commit 61b768e with one change since, commit 85d6fef,
which guards the loads of seven operand registers because the operand
hold check failed on them (specification section 10.1). It synthesizes
to 31,174 logic cells (sign-off size check, runs r15 to r19) in the
outline frozen at run r05 (die 1,846.56 x 1,326.78 um), which the locked
limits hold as goals. `cells = 66000` of the locked limits is a ceiling on
the synthesized count and not the planned size (specification section
10).

The figures below come from the release run r19 (commit 1b8fcc8), whose
layout, sign-off figures and bench lines equal those of run r18, or from
the run or commit that the source names.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns) | setup WNS +0.274 ns at slow, hold +0.040 ns at fast, both modes | sign-off, run r19 |
| Register port clock | 50 MHz (20 ns) | met in sign-off, both modes | sign-off, run r19 |
| Throughput | a symbol every cycle without loss | 1000 symbols per kcycle (`test=workload`), also on the final netlist (gatesim) | sign-off, run r19 |
| Pilot latency | at most 47 cycles | 40 cycles, worst of 44 pilot blocks, and 40 after 200 idle cycles (`test=gap`) | bench in sign-off, run r19 |
| Pilot latency under contention | 138 cycles, 182 beside a header segment, 192 after a contended header (section 4.2) | 136, 165 and 159 cycles (`test=pilot_wait`, `test=header_wait`), also on both netlists | bench and gatesim in sign-off, run r19 |
| Header latency to first output | at most 83 cycles once the carrier's previous segment has left | 70 cycles, also after 200 idle cycles | bench in sign-off, run r19 |
| Header latency under contention | 206 cycles for the fullest carrier, 3,467 for a short last segment beside full ones (section 4.1) | 202 cycles, worst of 20 headers (`test=header_wait`); 3,339 cycles (`test=short_header`); also on both netlists | bench and gatesim in sign-off, run r19 |
| Buffer occupancy | 2,048 symbols, 2,030 budgeted with the allowance | 2,003 with the 300-cycle stall and contention (`test=header_wait`), on RTL and both netlists; 1,996 in the abstract occupancy model | bench and gatesim in sign-off, run r19; `test_contention_allowance` |
| Size | about 33,000 cells | 31,174 logic cells | sign-off size check, run r19 |
| Utilization at first placement | 53% | 53.00% in the outline frozen at run r05 (53.03% there) | `make check-floorplan`, CI of commit 2c94377 |
| Outline | 1.4:1, fixed at freeze | die 1,846.56 x 1,326.78 um (2,449,979 um2), core 1,826.40 x 1,304.10 um | goals in sign-off, run r19 |
| Insertion delay, skew | 2.7 ns, 0.6 ns | 2.401 ns, 0.499 ns at slow (typical 1.563 / 0.315, fast 1.102 / 0.230) | `make check-clock`, run r19 |
| SRAM clock window | each SRAM pin 0 to 0.45 ns ahead of its registers at slow | offsets 0.060 to 0.408 ns at slow, inside the scaled window at typical and fast, both modes | `make check-clock`, run r19 |
| Flops behind clock gates | at least 90% | 99.34% (6,825 of 6,870) | `make check-gated`, run r19 |
| Operand hold | shared operands held without a valid symbol | 64 registers, no change in idle, gap and two_carrier | `make check-operand-hold`, run r19 |
| Static IR drop | 2% per rail | 0.075% VDD (0.90 mV), 0.079% VSS (0.95 mV), fed from TopMetal2 straps at a 302.4 um pitch | sign-off ir, run r19 |
| Idle power | at most 15% of full load | 5.8% (1.41 of 24.55 mW, standard cells, typical) | `make power`, run r19 |
| Two carriers on a third of the cycles | at most 45% of full load | 39.2% (9.62 of 24.55 mW) | `make power`, run r19 |
| Scan | full, chains shift | 8 chains (974 to 975 flops, and 50 on clk_reg) return their pattern | `make scan-shift`, run r19 |
| Routing | Metal1 to Metal5, no DRC | 0 overflow, 0 router violations, 0 antenna, 0 deck markers in the ECO, KLayout DRC clean, LVS passes | sign-off, run r19 |
| Antenna ratio of SRAM and port inputs | the kit's cumulative limit (200) | every input under it with the SRAM's own ratio and the pin shapes counted, after two diodes | `make check-macro-antenna`, run r19 |
| Views | models within 20 ps of the netlist | 12 models (early and late, functional and shift, three corners) with leakage: 1,512 items pass with 4,328 figures in each mode and corner at every table point and at 50 and 150 fF, worst 5.0 ps (transition at 150 fF, fast), output hold 3.1 ps; the abstract carries antenna figures on its 119 signal pins; the check of the head commit passes on the same views | `make check-views`, run r19 |
| Coverage | 90% lines and branches | 98.3% lines, 96.9% branches | sign-off, run r19 |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20; control mutant 91 proved to change no tracker output under the decoder bound | sign-off and `make check-confirmed-proof`, run r19 |
| Sign-off | SIGNOFF PASS and every own script | **SIGNOFF PASS** with `--record` (30 checks) and with `--release` (31 checks, lock and 13 rebuilt views judged); 34 of 34 steps of `make signoff` pass | `make signoff SIGNOFF_RELEASE=1`, run r19 |

The design is flat, so sign-off's timing is the flat timing of the block.

Closed: release 1.2 with its release run and the release list, the specification and
interface (with the outcome of every request that meets), the review
table, the model and its cases, the RTL and testbench, constraints for
both modes, scan insertion, the floorplan, grid, own clock trunk,
routing and an ECO stage that reroutes at the kit's DRC markers and
mends the antenna ratios that the router undercounts, clock gates that
follow the work and their hold proofs, operand hold, the SRAM clock
windows, the full sign-off run in both modes with SIGNOFF PASS and the
lock judged, with and without the release bars, the own figures (clock
tree, gating, scan shift, power, chip feed for the drop), the hand-off
views at each sign-off corner with early and late models of both modes,
their leakage and antenna figures in the abstract, the header and pilot latency under
contention (sections 4.1 and 4.2, with bench runs), and the proof for
control mutant 91.

Open: the weaknesses below. None of them is in signoff/pending, which
holds sign-off's own checks.

| Weakness | Where it shows | Document |
|---|---|---|
| Control mutant 91 (carrier 1's `confirmed` never reset) survives every bench run. `make check-confirmed-proof` proves by k-induction (Yices and Z3) that no output changes when the header decoder answers within 270 accepted symbols of the SOF hit, and fails with the bound at 1,600. Section 4.1 bounds only the fullest carrier, so for the others the assumption rests on the decoder's order rule. | sign-off mutants | spec section 4.1 |
| Mutant 23 of all (a carrier's pending term stuck at 1) survives at the ports; only the clock gate probes of `make check-gate-quiet` catch it. | sign-off mutants | doc/design_review.rst |
| The `header_wait` run reaches the case of the derotator row of section 4.1 but not its 22 cycles (worst header 202 against 206). | bench | spec section 4.1 |
| Only the fullest carrier's header is bounded when several headers end together; in the `short_header` run the third of three waited 215 cycles. | bench | spec section 4.1 |
| The derotator serves the fullest carrier first, so a slow carrier has no bounded output delay: one that stopped after a pilot block waited 4,359 cycles beside three full carriers (about 0.5 ms for its segment), and a short last segment has a stated bound (3,467 cycles) only at one symbol in four cycles per carrier. | bench (`pilot_wait`, `short_header`) | spec sections 4.1 and 4.2, integration notes section 10 |
| Kp and Kf of GAIN_c are read ten cycles apart in a reference's recursion, so GAIN_c must be written while the carrier is disabled to apply both together. The `collide` run drives six cases of that section; five are not driven at the edge. | bench (`collide`) | interface specification section 6 |
| The models' input constraints hold no OCV derate. A chip that derates the models on cell delays is optimistic at the block's inputs by up to 243.4 ps in setup (`out_ready`) and 164.6 ps in hold (`in_valid`) at slow, and its margin there must cover them; at the outputs the derated models agree within 0.8 ps. | `make check-views` (reported, not judged) | integration notes section 8.4 |
| The reset assertion bound of one core period is not a Liberty arc; the chip sets it at the reset pins, less the block's part D from `make check-views` (0.920 ns worst, `rst_reg_n` at slow). | `make check-views` (reported) | integration notes section 8.4 |
| test_mode and scan_enable are constant in both modes, so their change between modes (scan_enable between shift and capture) is timed in neither and is in no model. | sign-off modes | integration notes section 8.4 |
| The input constraints of the models are single values at an ideal input transition. With the constraints' driving cell on every port they were within 6.0 ps of the netlist at slow, measured once by hand on pre-run r19p and not by `make check-views`. | by hand | integration notes section 8.6 |
| `make check-views` holds the abstract's pins to the netlist's names, directions and layers and to the outline, but not to their places along the edge, which `make check-pin-table` holds to the final layout only as the ranges of doc/pins.rst. | `make check-views` | integration notes section 8.6 |
| The sign-off bench prints that its clock gate check is skipped, because the gate probes are bound only in `make check-gate-quiet`. | sign-off bench | this list |
| The SRAM clock window stage has no failing input of its own; `make check-clock-bad` is the window check's. | `make eco` | this list |

## Derivative cpr6_top

`cpr6_top` is the six-carrier hard macro built from the same RTL
(rtl/cpr6_top.v instantiates `cpr_top` with CARRIERS = 6 and holds
nothing else), with its own design file (cpr6_top.json), sign-off
configuration (signoff/cpr6_top.toml with the locked
signoff/cpr6_top.limits.toml), bench define (`CPR6_TOP`), cases
(tests/cases/cpr6_top) and flow settings (flow/cpr6_top.mk, build folder
build/cpr6_top). Its RTL is frozen at commit 88f2e90, and its outline is
computed from that RTL and fixed in flow/cpr6_top.mk. It has had two
full passes through GDS and sign-off: runs d02 and d03 of commit 21c46a7
(runs/d03_first_pass.rst), and run d04 (runs/d04_second_pass.rst), whose
clock tree (commit 35407ad) was built on run d03's placement and routed
by the flow of that commit. Run d05 (runs/d05_eco_rounds.rst) repaired
run d04's routed database again in two ECO rounds with the scripts of
commit 3ff2ffe, and run d06 (runs/d06_sram_clock_rounds.rst) added two
rounds that change SRAM clock paths alone, with the scripts of commit
c2002ef; sign-off ran on run d06's result in both modes at every check.
It is not signed off. cpr_top's release and CI are unchanged: CI
proves cpr_top's netlist at four carriers equivalent to that of release
1.2, and run r20 rebuilt cpr_top with the changed files to DEF files
equal to run r19's.

![Routed cpr6_top, run d06 after its fourth ECO round](doc/cpr6_top_routed_d06.png)

The figures below come from run d06 (its database after the fourth ECO
round) and from CI of commit 6f0e4fb for the bench, unless the source
names another.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns), setup at slow, hold at slow and fast | met in both modes at every corner: setup WNS +0.130 ns, hold WNS +0.051 ns | sign-off, run d06 |
| Electrical | Liberty slew and capacitance limits at every corner | met: 19 of 19 items | sign-off, run d06 |
| Throughput | a symbol every cycle across six carriers | 1000 symbols per kcycle (`test=workload`) | sign-off bench, run d06 |
| Pilot latency under contention | 198 cycles, 242 beside a header segment (section 4.2.1) | 193 and 194 cycles | bench, CI of commit 6f0e4fb |
| Header latency under contention | 206 cycles for the fullest carrier, 5,641 for a short last segment (section 4.1.1) | 202 cycles; 5,165 and 5,499 cycles | bench, CI of commit 6f0e4fb |
| Buffer occupancy | 2,048 symbols, 2,030 budgeted with the allowance | 2,003 | bench, CI of commit 6f0e4fb |
| Size | cells ceiling 66,000 | 39,854 logic cells, 8,828 flip-flops | synthesis of the frozen RTL, run d02 |
| Utilization at first placement | 53% | 53.02% | `make cpr6-check-floorplan`, run d03 |
| Outline | 1.4:1, fixed at freeze | die 2,169.60 x 1,557.36 um (3,378,848 um2), core 2,149.44 x 1,534.68 um | flow/cpr6_top.mk, run d02 |
| Insertion delay, skew | 2.7 ns, 0.6 ns | 2.457 ns, 0.524 ns at slow (typical 1.705 / 0.407, fast 1.269 / 0.337), both modes | `make check-clock LEVEL=cpr6_top`, run d06 |
| SRAM clock window | each SRAM pin 0 to 0.45 ns ahead of its registers at slow, scaled at typical and fast | met by all six SRAMs at every corner in both modes; least margin 0.003 ns (carrier 4 at fast: 0.014 to 0.214 ns against 0.217) | `make check-clock LEVEL=cpr6_top`, run d06 |
| Flops behind clock gates | at least 90% | 99.33% (8,769 of 8,828) | `make check-gated LEVEL=cpr6_top`, run d06 |
| Operand hold | shared operands held without a valid symbol | held in idle, gap and two_carrier | `make check-operand-hold LEVEL=cpr6_top`, run d06 |
| Static IR drop | 2% per rail | 0.06% on the worse rail (0.67 mV, VDD; VSS 0.65 mV) | sign-off ir, run d06 |
| Idle power | at most 15% of full load | 5.3% (1.616 of 30.641 mW, standard cells, typical; 32.576 mW in all at full load) | `make power LEVEL=cpr6_top`, run d06 |
| Two carriers on a third of the cycles | at most 45% of full load | 38.9% (11.933 of 30.641 mW) | `make power LEVEL=cpr6_top`, run d06 |
| Scan | full, chains near 1,000 flops | 10 chains (975 to 976 flops, and 50 on clk_reg) return their pattern | `make scan-shift LEVEL=cpr6_top`, run d06 |
| Routing | Metal1 to Metal5, no DRC | 0 overflow, 0 router violations, KLayout DRC clean, LVS passes, routing and antenna checks pass | sign-off, run d06 |
| Coverage | 90% lines and branches | 98.9% lines, 97.6% branches | sign-off, run d06 |
| Mutants | 85% of all, 70% of control | **missed**: 24 of 30, the six survivors changing no port by the reasons below, two of them proved on their unit, four of them in 400 probe runs with seeds 1 to 10; 15 of 20 | `signoff run signoff/cpr6_top.toml --only mutants`, working tree based on commit d369f41, again on commit f14d375 and in runs d05 and d06; signoff/pending |
| Sign-off | SIGNOFF PASS and every own script | **SIGNOFF OPEN**, on the mutant row alone: 28 checks pass (drc, lvs, slack, electrical, clocks, ir, gatesim, rtl, equiv among them), mutants is open on its row in signoff/pending; every own script passes | `scripts/cpr6_signoff.sh` (`signoff run signoff/cpr6_top.toml --record`), run d06 |

Closed for the derivative: the specification and interface at six
carriers with the bounds of sections 4.1, 4.2 and 5 restated, the review
rows D1 to D4, the six-carrier model, cases and bench with its function
group in CI, the floorplan chosen at global route (run d01,
arrangement A), placed timing at slow within the aim (0.00 ns after
placement), the clock insertion estimate of finding D1 (2.238 ns after
the tree against 2.55, `make cpr6-clock-estimate`), insertion, skew and
the six SRAM clock windows on the routed layout at every corner and mode
(run d06), two passes through GDS and sign-off in both modes, setup,
hold, slew and capacitance at every corner in both modes after the ECO
rounds (runs d05 and d06), the RTL freeze and the outline.

Open for the derivative: the mutant count of the six-carrier bench (24
of 30, listed in signoff/pending), so that sign-off ends OPEN and not
PASS; the outline's goals in the locked limits, which are the lock's to
add; views and release. Listed as weaknesses in signoff/pending: the
SRAM clock probe judges its changes on placement estimates, which missed
two buffers at the ends of long nets by about 0.1 ns in round 3 (round 4
undid them), and carrier 4's window at fast is met by 0.003 ns.

The derivative's mutant draw left seven survivors in the bench of commit
d369f41. One of them, bit 58 of the Hadamard row register inverted
(mutant 27), shifts a losing U candidate, and the `pls_margin` run now
fails on it with two headers whose U1 lies 128 below and above the sent
code's metric. The other six, given below, change no port and no
register read under legal inputs, by the reasons in the table. For
mutants 1 and 24 the reason is proved on the unit that holds the mutant
(second table below). The reasons for the other four come from reading
the RTL, and no formal tool was run on them apart from
`make check-gating`, on which mutants 11 and 20 rest and which passes on
the same working tree. In run d05 a probe ran sign-off's mutant build of
run d04 with each of these four on, in ten bench tests with seeds 1 to
10 (400 runs), and every run passed (runs/d05_eco_rounds.rst). A run of
the mutants check on the RTL and bench of commit c701a5c with the
configuration's patience raised from 4 to 12 caught the same 24 of 30
with the same survivors: the limits of its proofs and of its set-aside
analysis that its logs show (20 and 18 s of CPU, 8 frames) stayed as
they were, so patience was left at 4. With six survivors that no test
can reach, the draw stays two below the bar of 26 of 30.

| Mutant | Change | Why no port shows it |
|---|---|---|
| 1 | a clear sets `in_block` of carrier 3 | The flag is read while the tracker frames, and in search only through `in_pilot` by the pilot sum. The next SOF candidate's header move clears it before framing starts, and the sum gathered in search is started again by the first pilot block or overwritten by the decoder's answer before any record is offered. A flush after an overrun in search offers no record. |
| 11 | `write_req` of carrier 2 inverted in `pending` | `write_req` and `metric_valid` are loaded from the same accepted symbol, so `pending` is 1 in every cycle and the carrier's gate stays open. `make check-gating` proves that no flop under a carrier gate changes at an edge that its enable holds back, apart from two listed reloads of the value held, so the extra edges change no state. Only the edge probes of `make check-gate-quiet` would see it, as for cpr_top's mutant 23. |
| 20 | `access` of carrier 2 stuck at 1 | The macro reads in every cycle without a write, and the capture register loads after each of these reads. The decoder and the derotator take it only in cycle k + 2 of a read granted in cycle k, and an idle read in cycle k + 1 loads it at the end of cycle k + 2. The carrier's gate then stays open through `read_issued`, as for mutant 11. |
| 21 | `\|desc_valid` left out of the shared gate's enable | A descriptor reaches the head of its queue in the cycle after its push, while the recursion still runs for four cycles, or after a pop, which `desc_pop` and the derotator's busy flag cover. The derotator starts it in that cycle unless the carrier's previous segment is still active or held, which busy covers, or the carrier drains. |
| 24 | the core's copy of `rst_reg_n` never asserted | `rst_reg_n` clears `request_level` at once, and both reach the core through two stages, so the request synchronizer is already 0 in every edge at which the copy would clear it, and the acknowledge falls in the same edge either way. After a reset the port takes a request at its third clk_reg edge at the earliest (fifth after `rst_reg_n`), at least 40 ns on, while the copy releases within four clk_core edges (34 ns). A core reset must last three clk_reg edges, so that the port drops a request in flight before the core leaves reset. |
| 25 | `occupancy_q` of the picks without reset | The register loads at every shared clock edge. After a reset the first edge ends the cycle of the first `hdr_pending` or drain, and `hdr_pending` rises only on a carrier's own metric, one carrier a cycle, so at that edge at most one carrier is eligible in the decoder and none waits in the estimator or the derotator. |

Each proof is a miter of the unit as written and the mutated unit from a
common reset, with free inputs under the assumptions below, and is
proved by k-induction on Yices and Z3 with lemmas on the registers that
may differ. A cover run first shows that the differing states are
reached. Each has a failing input that loosens one assumption, where the
solver finds a trace from reset in which an output differs. The times are
of the working tree based on commit f14d375, beside other runs.

| Mutant | Unit and proof | Assumptions | Failing input | Time |
|---|---|---|---|---|
| 1 | one frame tracker with its packer, depth 2, five lemmas (`make cpr6-check-mutant1-proof`) | Every input is free, `rst_n` and `clear` included. `ref_sum_re` and `ref_sum_im` count while `ref_valid` is high, because the estimator loads them into the CORDIC only when it takes the record. | both sums counted in every cycle: they differ in cycle 3, after a reset and a clear (`make cpr6-check-mutant1-proof-bad`) | 10 s, bad 4 s |
| 24 | the register port and register file with the two reset synchronizers of `cpr_top`, each flop loading at its own clock's edges, depth 4, eight lemmas (`make cpr6-check-mutant24-proof`) | At least two clk_core edges in every clk_reg period (117.5 and 50 MHz give 2.35), and each reset low for three edges of each clock (the 120 ns of interface specification section 4.2). The port inputs, the core status and `test_mode` are free. | one clk_core edge a period, then resets of two edges: an output differs in step 10 and in step 12 (`make cpr6-check-mutant24-proof-bad`) | 8 s, bad 13 s |

The proof for mutant 24 takes each synchronizer to sample its input at
the edge, as simulation does, and does not model one that resolves an
edge late in silicon (interface specification section 4.1). By reading
the RTL, with `rst_reg_n` asserted just after a request is taken, a late
request synchronizer beside a punctual reset synchronizer lets the mutant
make a write that the RTL as written makes only when its own reset
synchronizer is late as well. Section 4.2 allows either outcome ("may
have been made"). No tool has checked that case. Sign-off still counts
both mutants as survivors. Its own analysis, which takes any inputs, left
mutant 1 undecided and found a difference for mutant 24 in
`signoff run signoff/cpr6_top.toml --only mutants` on commit f14d375,
which caught 24 of 30 again.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs in six lanes side by side, at two to four threads each:
the model tests, the committed cases and the sign-off function group
(lock, design, bench, coverage, mutants) with the four-state reset
check; the clock gate edge and operand hold checks of the idle, gap and
two-carrier runs with the hold proofs of the carrier and shared gates;
the failing input of the gate edge check with the proof for control
mutant 91 and the failing inputs of both and of the `collide` run, with
the proofs for survivors 1 and 24 of the six-carrier bench and their
failing inputs; the
failing input of the operand hold check; the flow through placement
with its structural checks, the floorplan and clock-gating checks with
their failing inputs and the early sign-off run; and the model tests,
cases and function group of the six-carrier derivative cpr6_top, with
the failing inputs of its model tests and cases check. The fourth lane
also holds the view name check and the release equivalence proof with
their failing inputs, and the SRAM clock chooser's case with its
failing input. Nothing is reused between runs. CI of commit bee368b
passed its 35 steps in 18 min 7 s on a clean checkout with an empty HOME
and the machine otherwise idle. CI of commit c2002ef
passed its 35 steps in 16 min 57 s on a clean checkout with an empty
HOME, beside the fourth ECO round of run d06 at 4 threads. CI of commit
b09ec18 passed its 33 steps in 15 min 4 s on a clean checkout with an
empty HOME and the machine otherwise idle, and CI of commit c3e1de9 in
18 min 37 s beside the mutants and drc checks of sign-off run d05. CI of
commit d994d50 passed its 33 steps in 14 min 33 s on a clean checkout
with an empty HOME and the machine otherwise idle. CI of commit 5c9c4aa passed its 33 steps in 15 min 11 s on a clean checkout with an
empty HOME, beside the drc check of sign-off run d04, and CI of
commit 01d89f2 its 29 steps in 12 min 57 s beside the ECO of run d04.
CI of commit 0b4e46b passed its 29 steps in 12 min 27 s on a clean checkout with the
machine otherwise idle but for one analysis at one thread, CI of commit
10dc5d8 in 13 min 9 s beside the
drc check of sign-off run d03, and CI of commit 6f0e4fb in 13 min 8 s
beside the detailed routing of run d03, the cpr6_top function group
taking 12 min of it. CI of commit 4567427 passed its 20 steps
in 8 min 52 s on a clean checkout with the machine otherwise idle, CI of commit d2e47b8
in 7 min 24 s, also idle, and CI of commit 2c94377 in 6 min 58 s beside
the flow of run r16 (4 threads). Commit 259d420,
before the -O0 builds, took 16 min 45 s beside the flow of run r15, and
commit c62d765, whose steps ran one after another, 26 minutes.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make check-header-wait-bad` | the `header_wait` run as committed, then with each failing input of tests/cases/header_wait_bad |
| `make cpr6-model-test`, `make cpr6-check-cases` | the model tests of cpr6_top and the check of its cases in tests/cases/cpr6_top (failing inputs: `make cpr6-model-test-bad`, `make cpr6-check-cases-bad`) |
| `make cpr6-cases` | regenerates tests/cases/cpr6_top from the model |
| `make cpr6-check-bench-bad` | the six-carrier testbench runs with each limit one below its worst figure, slips on an input stage that takes tags 6 and 7, and pls_margin with one bit of the Hadamard row register inverted |
| `signoff run signoff/cpr6_top.toml --only function` | the testbench, coverage and mutants of cpr6_top |
| `make synth` ... `make finish` | the flow stages under build/flow (synth, floorplan, place, cts, route, finish) |
| `make eco` | capacitance resizing, the SRAM clock window stage, setup and hold repair on the routed database with sign-off's parasitics, antenna diodes on SRAM and port inputs that `check_antennas` undercounts, then rounds of the PDK deck's routing rules with a new route of the nets at each marker (variant eco) |
| `make check-macro-antenna` | the cumulative antenna ratio of every SRAM input and port net input with the SRAM's own ratio and the pin shapes added (failing input: `make check-macro-antenna-bad`, on the base layout) |
| `make check-eco-drc` | the deck's routing rules on the final layout, mapped to nets (failing input: `make check-eco-drc-bad`) |
| `make signoff` | clean build to GDS and the ECO at 4 threads (`FLOW_CORES`), the views, then `signoff run --record` at 8 threads (`NUM_CORES`) beside every own check with its failing input in three lanes; 3 hours 26 minutes in run r19. `SIGNOFF_RELEASE=1` adds a second sign-off run with the release bars (`--release`) after the recording run |
| `make cpr6-synth` ... `make cpr6-finish`, `make cpr6-eco`, `make cpr6-eco2`, `make cpr6-eco3`, `make cpr6-eco4` | the flow stages and the four ECO rounds of the six-carrier derivative cpr6_top (flow/cpr6_top.mk) under build/cpr6_top/flow; each round after the first starts from the finished database of the one before, and rounds 3 and 4 first run their probe |
| `make cpr6-pin-probe` | the SRAM clock probe of a round (flow/sram_pin_probe.tcl at slow, typical and fast, then flow/sram_pin_choose.py) on the database that `CPR6_PIN_FROM` names; `make check-pin-choose` runs the chooser on tests/cases/sram_pin_choose (failing input: `make check-pin-choose-bad`) |
| `make cpr6-clock-estimate` | the clock tree path to the latest register without a balance buffer at slow after the tree, on placement wires (or `CPR6_CLOCK_PARASITICS=global_route`), failing above finding D1's 2.55 ns (seen to fail at 2.679 ns on run d03's tree) |
| `make cpr6-signoff` | the derivative's full pass: flow to GDS and the four ECO rounds at 4 threads (`SIGNOFF_KEEP_FLOW=1` and `SIGNOFF_KEEP_ECO=1` keep results made before), its chip feed points from the base layout while none are committed, then `signoff run signoff/cpr6_top.toml --record` beside its own checks and their failing inputs in two lanes. A failed check stops no later step, so that a first pass is recorded in full |
| `LEVEL=cpr6_top` | runs the ECO, a layout check, `make power` or `make check-operand-hold` on the derivative, with its build folder, sign-off configuration, bench define (CPR6_TOP) and cases (tests/cases/cpr6_top) |
| `make check-clock`, `make check-gated` | insertion delay, skew and SRAM clock windows at every corner and mode, flops behind clock gates |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make power` | full-load, idle and two-carrier power at typical from testbench activity |
| `make power-sources`, `make check-power-sources` | the chip's TopMetal2 feed points for sign-off's drop analysis |
| `make views`, `make check-views` | GDS, LEF with antenna figures, netlist, SPEF at each RC corner, SDC of each mode, and an early and a late Liberty model of each mode at each corner with the block's leakage, for integration; the check times the models of each mode and corner against the netlist at every load point of each output's tables and at 50 and 150 fF, inputs at their single constraint point (failing input: `make check-views-bad`) |
| `make release-views` | copies the built LEF and Liberty models into views/, where they are committed and sign-off holds them equal to a new build |
| `make cases` | regenerates the tables and tests/cases from the model |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-gating`, `make check-gating-shared` | proofs that no flop under a carrier gate, or under the shared gate, needs an edge while its enable is low (failing inputs: `make check-gating-bad`, `make check-gating-shared-bad`) |
| `make check-gate-quiet`, `make check-operand-hold` | the idle, gap and two-carrier runs with an edge probe on every coarse clock gate and a hold probe on the 64 operand registers of the shared units (failing inputs: `make check-gate-quiet-bad`, `make check-operand-hold-bad`) |
| `make pin-table`, `make check-pin-table` | the pin table of the integration notes from the final layout (failing input: `make check-pin-table-bad`) |
| `make check-pilot-wait-bad` | the `pilot_wait` run, and the `short_header` run that follows it, with each limit one below its worst wait, which must fail |
| `make check-collide-bad` | the `collide` run with each expected outcome inverted, which must fail |
| `make check-confirmed-proof` | proof that the frame tracker without the reset of `confirmed` changes no output (failing input: `make check-confirmed-proof-bad`) |
| `make cpr6-check-mutant1-proof`, `make cpr6-check-mutant24-proof` | proofs that survivors 1 and 24 of the six-carrier draw change no output of their unit that is read (failing inputs: `make cpr6-check-mutant1-proof-bad`, `make cpr6-check-mutant24-proof-bad`) |
| `signoff run signoff/cpr_top.toml --only function` | the testbench, coverage and mutants |

The project needs the machine's tools where they are installed: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, SymbiYosys with ABC, Yices and Z3 (for
`make check-gating-shared`, `make check-confirmed-proof` and the
survivor proofs of cpr6_top),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit, and Python 3 with
NumPy and pytest. Build results go to `build/`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the design specification, with the numeric formats, budgets and size |
| doc/interface.rst | ports, protocols, register map, resets and the outcome of requests that meet |
| doc/integration.rst | floorplan, pins, timing, clock tree, supply, scan, views and power for chip integration |
| doc/proposals/gating.rst | the clock-gate enable change for the two-carrier power target, as proposed (implemented in commit 2291b0e) |
| doc/releases.rst | the releases by commit, with their release runs, changes and open items |
| doc/design_review.rst | the review findings and the tests that cover them |
| runs/runs.rst | the table of flow runs and their records |
| tests/cases/README.rst | the case files and the model's rules |

The frame structure follows ETSI EN 302 307-1, section 5.5.
