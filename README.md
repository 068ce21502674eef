# Bushchat-CPR

Bushchat-CPR is the pilot-aided carrier phase tracker of a DVB-S2X uplink
demodulator, built as one flat hard macro (`cpr_top`) in IHP SG13G2 at
117.5 MHz. Matched-filtered symbols of up to four carriers (CARRIERS = 4,
chosen by the trial synthesis) arrive at one per cycle. Each carrier's
symbols are written to its own 512x64 SRAM ring buffer, a phase reference
is measured on every pilot block and PL header, a second-order recursion
updates phase and frequency, and the data symbols between two references
are read back, rotated by the interpolated phase and sent to the soft
demapper as 10-bit I and Q.

![Routed cpr_top, run r15](doc/cpr_top_routed.png)

The picture is the routed layout of run r15 after its ECO: four macros in
rows against the north and south edges, facing one central channel that
holds all the logic (Metal3 in yellow), with a pocket at the southwest
corner for the clock root and the symbol inputs.

## Status

This commit is release 1.0 of cpr_top. Its release run, r16, is one
`make signoff SIGNOFF_RELEASE=1` of this commit from a clean checkout,
with the sign-off command's release bars (`--release`), and has not been
recorded yet. The figures below come from run r15 (commit 259d420) and
from the pre-run r16p, as each row names.

Run r15 built cpr_top with one `make signoff` from a clean checkout of
commit 259d420, placed beside the locked limits so that the lock check was
judged: the flow, the ECO and the views at 4 threads, and the full
`signoff run --record` at 8 threads beside the own checks. The sign-off
run ended with SIGNOFF PASS (30 checks passed, lock, rebuilt and the
outline goals among them; frozen, levels, faults and record had nothing to
judge). 29 of the 31 steps of `make signoff` passed; `make check-views`
failed by 1 ps at the fast corner and `make check-clock` failed its SRAM
clock windows. The record is runs/r15_make_signoff.rst. A
`signoff run --release` of run r15's build also ended with SIGNOFF PASS
(31 passed; frozen, levels and faults not applicable).

Both failures are fixed at their causes in this commit. The timing
models' output tables are measured at the pins (commit abcea22), since
write_timing_model keeps none of the port net's resistance. The SRAM
window had 0.03 ns of room at three SRAMs on the routed base layout,
because four address registers shared by all four SRAMs sat 0.1 ns after
every other register on those pins, behind balance buffers of the tree
builder; a new ECO stage (`flow/sram_clock_trim.tcl`) removes those
buffers and centres each SRAM pin on the routed parasitics. Pre-run r16p
(runs/r16p_sram_trim.rst), the 4-thread base layout of run r15 with this
commit's ECO, passed `make check-clock` at every corner and mode (slow
offsets 0.060 to 0.408 ns) and `make check-views` (worst 5.0 ps), and
the committed models and pin table come from it.

The RTL is frozen at commit 61b768e with one change since, commit 85d6fef,
which guards the loads of seven operand registers because the operand
hold check failed on them (specification section 10.1). It synthesizes
to 31,174 logic cells (sign-off size check, run r15) in the outline
frozen at run r05 (die 1,846.56 x 1,326.78 um), which the locked limits
hold as goals. signoff/pending is empty, since `cells = 66000` of the
locked limits is a ceiling on the synthesized count and not the planned
size (specification section 10).

The figures below come from run r15 (commit 259d420), or from the run or
commit that the source names.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns) | setup WNS +0.282 ns at slow, hold +0.047 ns at fast, both modes | sign-off, run r15 |
| Register port clock | 50 MHz (20 ns) | met in sign-off, both modes | sign-off, run r15 |
| Throughput | a symbol every cycle without loss | 1000 symbols per kcycle (`test=workload`), also on the final netlist (gatesim) | sign-off, run r15 |
| Pilot latency | at most 47 cycles | 40 cycles, worst of 44 pilot blocks, and 40 after 200 idle cycles (`test=gap`) | bench in sign-off, run r15 |
| Pilot latency under contention | 138 cycles, 182 beside a header segment, 192 after a contended header (section 4.2) | 136, 165 and 159 cycles (`test=pilot_wait`, `test=header_wait`), also on both netlists | bench and gatesim in sign-off, run r15 |
| Header latency to first output | at most 83 cycles | 70 cycles, also after 200 idle cycles | bench in sign-off, run r15 |
| Header latency under contention | 206 cycles for the fullest carrier, 3,467 for a short last segment beside full ones (section 4.1) | 202 cycles, worst of 20 headers (`test=header_wait`); 3,339 cycles (`test=short_header`); also on both netlists | bench and gatesim in sign-off, run r15 |
| Buffer occupancy | 2,048 symbols, 2,030 budgeted with the allowance | 2,003 with the 300-cycle stall and contention (`test=header_wait`), on RTL and both netlists; 1,996 in the abstract occupancy model | bench and gatesim in sign-off, run r15; `test_contention_allowance` |
| Size | about 33,000 cells | 31,174 logic cells | sign-off size check, run r15 |
| Utilization at first placement | 53% | 53.00% in the outline frozen at run r05 (53.03% there) | `make check-floorplan`, CI of commit 259d420 |
| Outline | 1.4:1, fixed at freeze | die 1,846.56 x 1,326.78 um (2,449,979 um2), core 1,826.40 x 1,304.10 um | goals in sign-off, run r15 |
| Insertion delay, skew | 2.7 ns, 0.6 ns | 2.405 ns, 0.478 ns at slow (typical 1.572 / 0.311, fast 1.102 / 0.217); r16p 2.401 / 0.499 ns at slow | `make check-clock`, runs r15 and r16p |
| SRAM clock window | each SRAM pin 0 to 0.45 ns ahead of its registers at slow | **missed** in r15 at three SRAMs (offsets -0.028 to 0.467 ns); met in r16p at every corner and mode, slow offsets 0.060 to 0.408 ns | `make check-clock`, runs r15 and r16p |
| Flops behind clock gates | at least 90% | 99.34% (6,825 of 6,870) | `make check-gated`, run r15 |
| Operand hold | shared operands held without a valid symbol | 64 registers, no change in idle, gap and two_carrier | `make check-operand-hold`, run r15 |
| Static IR drop | 2% per rail | 0.076% VDD (0.91 mV), 0.079% VSS (0.95 mV), fed from TopMetal2 straps at a 302.4 um pitch | sign-off ir, run r15 |
| Idle power | at most 15% of full load | 5.7% (1.41 of 24.67 mW, standard cells, typical) | `make power`, run r15 |
| Two carriers on a third of the cycles | at most 45% of full load | 39.2% (9.66 of 24.67 mW) | `make power`, run r15 |
| Scan | full, chains shift | 8 chains (974 to 975 flops, and 50 on clk_reg) return their pattern | `make scan-shift`, run r15 |
| Routing | Metal1 to Metal5, no DRC | 0 overflow, 0 router violations, 0 antenna, 0 deck markers in the ECO, KLayout DRC clean, LVS passes | sign-off, run r15 |
| Views | models within 20 ps of the netlist | 21.0 ps at fast in run r15 (**missed**); 386 comparisons pass in r16p, worst 5.0 ps | `make check-views`, runs r15 and r16p |
| Coverage | 90% lines and branches | 98.3% lines, 96.9% branches | sign-off, run r15 |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20; control mutant 91 proved to change no tracker output under the decoder bound | sign-off and `make check-confirmed-proof`, run r15 |
| Sign-off | SIGNOFF PASS and every own script | **SIGNOFF PASS**, 30 checks with lock and rebuilt judged; 29 of 31 steps pass (views and clock fail) | `make signoff`, run r15 |

The design is flat, so sign-off's timing is the flat timing of the block.

Closed: the specification and interface (with the outcome of every
request that meets), the review table, the model and its cases, the RTL
and testbench, constraints for both modes, scan insertion, the
floorplan, grid, own clock trunk, routing and an ECO stage that reroutes
at the kit's DRC markers, clock gates that follow the work and their
hold proofs, operand hold, the full sign-off run in both modes with
SIGNOFF PASS and the lock judged, the own figures (clock tree, gating,
scan shift, power, chip feed for the drop), the hand-off views at each
sign-off corner with the constraints of both modes, the header and pilot
latency under contention (sections 4.1 and 4.2, with bench runs), and
the proof for control mutant 91.

Open: the release run r16 (a whole `make signoff` with `--release` of
this commit, which no run has made yet: the SRAM window stage and the
views fix have run in r16p only), and the items below. None of them is in
signoff/pending, which holds sign-off's own checks.

Control mutant 91 (carrier 1's `confirmed` never reset in the frame
tracker) survives every bench run. `make check-confirmed-proof` proves
by k-induction, on Yices and Z3, that the tracker without that reset
gives the same value on every output in every cycle, from a common reset
and under any other inputs, when the header decoder answers within 270
accepted symbols of the SOF hit (64 header symbols and the 206 cycles of
section 4.1). With the bound at 1,600 symbols the induction fails and a
trace from reset differs (`make check-confirmed-proof-bad`). Section 4.1
states its bound for the fullest carrier only, so for the others the
assumption rests on the decoder's order rule. Mutant 23 of all (a
carrier's pending term stuck at 1) survives at the ports and is caught
by `make check-gate-quiet`.

The header latency is met without contention (70 cycles against 83).
Specification section 4.1 bounds it at 206 cycles for the fullest carrier
with another header and a CORDIC pass ahead, and the `header_wait` run
comes within 4 cycles (202). Its passes reach the case of the derotator
row (three words and five symbols of another carrier ahead), but not that
row's 22 cycles. The bound holds while `out_ready` is high from the
header on. With the 300-cycle allowance stall at four alignments, carrier
2 peaked at 2,003 stored symbols against 2,048, with no overrun.

Section 4.2 bounds the pilot-block latency under contention at 138
cycles for the carrier taken last in the CORDIC, and at 182 cycles beside
a header segment of another carrier. The `pilot_wait` run measures 136 and
165 cycles, and its header row is not reached. A carrier that holds fewer
symbols than the others has no fixed limit at the derotator. In the run a
carrier that stopped sending after a pilot block waited 4,359 cycles for
its first output, and while three carriers used the full input its segment
left at about 100 symbols in 4,428 cycles, so the whole segment would take
about 0.5 ms. This follows from the fullest-first rule and is a weakness
for a demapper that expects a bounded delay per carrier. A header that
closes a short last segment beside carriers with full segments waits the
same way. Section 4.1 bounds it at 3,467 cycles while every carrier sends
one symbol in four cycles, and at other rates it has no fixed limit. The
`short_header` run, which follows `pilot_wait`, measured 3,113 cycles
beside three pilot blocks and 3,339 beside three headers. The first pilot
block after a contended header waits for the header's backlog, and
section 4.2 bounds it at 192 cycles at full rate, or 492 with a stall in
between. The `header_wait` run measures it after each of its 20 headers,
worst 159 cycles in the three passes in which carrier 2 sends in every
cycle up to that pilot block. Both figures come from run r15, whose
gatesim also ran both runs on the synthesized and final netlists. Only
the fullest carrier's header is bounded when several headers end
together, and in the `short_header` run the third of three such headers
waited 215 cycles, above the 206 of the fullest.

The sign-off bench prints that its clock gate check is skipped, because
the gate probes are bound only in `make check-gate-quiet`.

Kp and Kf of GAIN_c are read ten cycles apart in a reference's recursion,
so a write that lands between them gives that reference the old Kp and
the new Kf (interface specification, section 6). GAIN_c must be written
while the carrier is disabled to apply both fields together. The
`collide` run, added to the sign-off entry of the `resets` run, drives
six cases of that section in the same cycle, and passed in run r15.
Five cases of the section are not driven at the edge.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs in five lanes side by side, at two to four threads each:
the model tests, the committed cases and the sign-off function group
(lock, design, bench, coverage, mutants) with the four-state reset
check; the clock gate edge and operand hold checks of the idle, gap and
two-carrier runs with the hold proofs of the carrier and shared gates;
the failing input of the gate edge check with the proof for control
mutant 91 and the failing inputs of both and of the `collide` run; the
failing input of the operand hold check; and the flow through placement
with its structural checks, the floorplan and clock-gating checks with
their failing inputs and the early sign-off run. Nothing is reused
between runs. CI of commit f2a541d passed its 20 steps in 7 min 1 s on a
clean checkout with the machine otherwise idle. Commit 259d420, before
the -O0 builds, took 16 min 45 s beside the flow of run r15, and commit
c62d765, whose steps ran one after another, 26 minutes.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make check-header-wait-bad` | the `header_wait` run as committed, then with each failing input of tests/cases/header_wait_bad |
| `make synth` ... `make finish` | the flow stages under build/flow (synth, floorplan, place, cts, route, finish) |
| `make eco` | capacitance resizing, the SRAM clock window stage, setup and hold repair on the routed database with sign-off's parasitics, then rounds of the PDK deck's routing rules with a new route of the nets at each marker (variant eco) |
| `make check-eco-drc` | the deck's routing rules on the final layout, mapped to nets (failing input: `make check-eco-drc-bad`) |
| `make signoff` | clean build to GDS and the ECO at 4 threads (`FLOW_CORES`), the views, then `signoff run --record` at 8 threads (`NUM_CORES`) beside every own check with its failing input in three lanes; 2 hours 50 minutes in run r15. `SIGNOFF_RELEASE=1` adds `--release`, the sign-off command's release bars |
| `make check-clock`, `make check-gated` | insertion delay, skew and SRAM clock windows at every corner and mode, flops behind clock gates |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make power` | full-load, idle and two-carrier power at typical from testbench activity |
| `make power-sources`, `make check-power-sources` | the chip's TopMetal2 feed points for sign-off's drop analysis |
| `make views`, `make check-views` | GDS, LEF, netlist, SPEF at each RC corner, SDC of each mode and Liberty at each corner for integration; the check times each model against the netlist at the specified loads and at 150 fF (failing input: `make check-views-bad`) |
| `make release-views` | copies the built LEF and Liberty models into views/, where they are committed and sign-off holds them equal to a new build |
| `make cases` | regenerates the tables and tests/cases from the model |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-gating`, `make check-gating-shared` | proofs that no flop under a carrier gate, or under the shared gate, needs an edge while its enable is low (failing inputs: `make check-gating-bad`, `make check-gating-shared-bad`) |
| `make check-gate-quiet`, `make check-operand-hold` | the idle, gap and two-carrier runs with an edge probe on every coarse clock gate and a hold probe on the 64 operand registers of the shared units (failing inputs: `make check-gate-quiet-bad`, `make check-operand-hold-bad`) |
| `make pin-table`, `make check-pin-table` | the pin table of the integration notes from the final layout (failing input: `make check-pin-table-bad`) |
| `make check-pilot-wait-bad` | the `pilot_wait` run, and the `short_header` run that follows it, with each limit one below its worst wait, which must fail |
| `make check-collide-bad` | the `collide` run with each expected outcome inverted, which must fail |
| `make check-confirmed-proof` | proof that the frame tracker without the reset of `confirmed` changes no output (failing input: `make check-confirmed-proof-bad`) |
| `signoff run signoff/cpr_top.toml --only function` | the testbench, coverage and mutants |

The project needs the machine's tools where they are installed: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, SymbiYosys with ABC, Yices and Z3 (for
`make check-gating-shared` and `make check-confirmed-proof`),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit, and Python 3 with
NumPy and pytest. Build results go to `build/`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the design specification, with the numeric formats, budgets and size |
| doc/interface.rst | ports, protocols, register map, resets and the outcome of requests that meet |
| doc/integration.rst | floorplan, pins, timing, clock tree, supply, scan, views and power for chip integration |
| doc/proposals/gating.rst | the clock-gate enable change for the two-carrier power target, as proposed (implemented in commit 2291b0e) |
| doc/design_review.rst | the review findings and the tests that cover them |
| runs/runs.rst | the table of flow runs and their records |
| tests/cases/README.rst | the case files and the model's rules |

The frame structure follows ETSI EN 302 307-1, section 5.5.
