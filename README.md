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

![Routed cpr_top, run r12](doc/cpr_top_routed.png)

The picture is the routed layout of run r12 after its ECO, whose DEF
files runs r13 and r14 repeated exactly: four macros in rows against the
north and south edges, facing one central channel that holds all the
logic (Metal3 in yellow), with a pocket at the southwest corner for the
clock root and the symbol inputs.

## Status

The RTL of this commit differs from the signed-off layout. Commit
85d6fef guards the loads of seven operand registers of the header
decoder and the recursion, because the new operand hold check
(`make check-operand-hold`, specification section 8.1) failed on them.
The sign-off function group (bench, coverage, mutants), the gating
proofs, the gate-quiet and operand hold checks pass on it, and a flow
of it at 4 threads reached the routed base layout with no setup
violation in the flow's own timing. No `make signoff` of this RTL has
been made yet, so the layout figures below are those of run r14.

Run r14 built the RTL of commit 61b768e with one `make signoff` from a
clean checkout of commit ae34b3b. The sign-off run ended with SIGNOFF
PASS (28 checks passed, and lock, frozen, rebuilt, levels, faults and
record had nothing to judge, each with its reason in the run's log),
and 23 of the 25 steps of `make signoff` passed. `make power` and
`make power-bad` failed there on a Verilator internal error, fixed in
commit c62d765 and passed in run r14p on the final netlist of run r14.
A clean checkout holds no locked limits to compare, and `signoff lock`
passes on the project's checkout. The locked limits now hold the frozen
outline as goals (die 1,846.56 x 1,326.78 um), which the die of run
r14 meets. signoff/pending is empty: its one row said that the locked
`cells = 66000` misstates the planned 33,000 cells, but that figure is
a ceiling on the synthesized count, not the planned size (specification
section 10).

Since run r14 the project has gained the operand hold check, the
outcome of every request that meets (interface section 6, `collide`
run), bounds and bench passes for a short last header segment beside
full carriers and for the first pilot block after a contended header
(specification sections 4.1 and 4.2), views at each sign-off corner
with the constraints of both modes and the committed abstract and
models in views/, a pin table drawn from the layout (doc/pins.rst), and
an ECO stage that finds its reroute nets from the kit's DRC deck. make
signoff and CI now run their steps in lanes.

The views in views/ and the pin table come from a flow and ECO of this
RTL at 4 threads, the thread count at which `make signoff` pins the
flow, so the next run r15 must draw the same layout. On that layout the
ECO's deck round found no marker, and `make check-views` failed at the
fast corner. The model's setup slack at `scan_out[6]` differed from the
netlist's by 21.0 ps against the check's 20 ps, because
`write_timing_model` adds the chip's load at the output's driver and
keeps none of the 746 ohm of port net to the pin. `make views` now times
every output's clock-to-output tables again at the pin on the corner's
SPEF (flow/pin_tables.tcl) and gives the output pins 0 pF. On the same
layout the model then agrees with the netlist within 1.3, 0.8 and 0.6 ps
in setup (slow, typical, fast), within 5.0 ps in output transition, and
within 3.1 ps in setup with 150 fF on every output, which the check now
also compares (integration notes, sections 8.4 and 8.6). The models
committed in views/ still hold the driver tables, so they must be
renewed with `make release-views` from the next `make signoff` run.

The figures below come from run r14 (commit ae34b3b, RTL of commit
61b768e), or from the run or commit that the source names.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns) | setup WNS +0.469 ns at slow, hold +0.042 ns at fast, both modes | sign-off, run r14 |
| Register port clock | 50 MHz (20 ns) | met in sign-off, both modes | sign-off, run r14 |
| Throughput | a symbol every cycle without loss | 1000 symbols per kcycle (`test=workload`), also on the final netlist (gatesim) | sign-off, run r14 |
| Pilot latency | at most 47 cycles | 40 cycles, worst of 44 pilot blocks, and 40 after 200 idle cycles (`test=gap`) | bench in sign-off, run r14 |
| Pilot latency under contention | 138 cycles, 182 beside a header segment (section 4.2) | 136 and 165 cycles (`test=pilot_wait`), also on both netlists | bench and gatesim in sign-off, run r14 |
| Header latency to first output | at most 83 cycles | 70 cycles, also after 200 idle cycles | bench in sign-off, run r14 |
| Header latency under contention | at most 206 cycles (section 4.1, from the buffer budget) | 202 cycles, worst of 17 headers (`test=header_wait`), also on both netlists | bench and gatesim in sign-off, run r14 |
| Buffer occupancy | 2,048 symbols, 2,030 budgeted with the allowance | 2,003 with the 300-cycle stall and contention (`test=header_wait`), on RTL and both netlists; 1,996 in the abstract occupancy model | bench and gatesim in sign-off, run r14; `test_contention_allowance` |
| Size | about 33,000 cells | 31,255 logic cells (31,260 in the synthesis report), 562,275 um2 | sign-off size check and synthesis, run r14 |
| Utilization at first placement | 53% | 53.00% in the outline frozen at run r05 (53.03% there) | `make check-floorplan`, CI of commit c62d765 |
| Outline | 1.4:1, fixed at freeze | core 1,826.40 x 1,304.10 um, die 1,846.56 x 1,326.78 um (2,449,979 um2) | run r05, frozen in flow/config.mk |
| Insertion delay, skew | 2.7 ns, 0.6 ns | 2.397 ns, 0.500 ns at slow (typical 1.548 / 0.291, fast 1.091 / 0.211); each SRAM pin 0.041 to 0.399 ns ahead of its registers at slow | `make check-clock`, run r14 |
| Flops behind clock gates | at least 90% | 99.34% (6,819 of 6,864) | `make check-gated`, run r14 |
| Static IR drop | 2% per rail | 0.074% VDD (0.89 mV), 0.108% VSS (1.29 mV), fed from TopMetal2 straps at a 302.4 um pitch | sign-off ir, run r14 |
| Idle power | at most 15% of full load | 5.9% (1.47 of 24.76 mW, standard cells, typical) | `make power`, run r14p (commit c62d765 on the build of run r14) |
| Two carriers on a third of the cycles | at most 45% of full load | 39.3% (9.73 of 24.76 mW) | `make power`, run r14p (commit c62d765 on the build of run r14) |
| Scan | full, chains shift | 8 chains (973 to 974 flops, and 50 on clk_reg) return their pattern | `make scan-shift`, run r14 |
| Routing | Metal1 to Metal5, no DRC | 0 overflow, 0 router violations, 0 antenna, KLayout DRC clean, LVS passes | sign-off, run r14 |
| Coverage | 90% lines and branches | 98.3% lines (1,301 of 1,323), 96.8% branches (644 of 665) | sign-off, run r14 |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20; control mutant 91 proved to change no tracker output under the decoder bound | sign-off and `make check-confirmed-proof`, run r14 |
| Sign-off | SIGNOFF PASS and every own script | **SIGNOFF PASS**, 28 checks; 20 of 22 own checks pass (power and power-bad failed to build, and pass in run r14p); every step of run r13 passed | `make signoff`, runs r14 and r13 |

The design is flat, so sign-off's timing is the flat timing of the block.

Closed: the specification and interface, the review table, the model and
its cases, the RTL and testbench, constraints for both modes, scan
insertion, the floorplan, grid, own clock trunk with its SRAM windows,
routing and ECO scripts, clock gates that follow the work and their hold
proofs, the full sign-off run in both modes with SIGNOFF PASS, the own
figures (clock tree, gating, scan shift, power, chip feed for the drop),
the hand-off views, `make signoff` from a clean checkout with every step
passing (run r13), the header and pilot latency under contention
(sections 4.1 and 4.2, with bench runs), and the proof for control
mutant 91.

Open: the items below, none of them in signoff/pending. The power
steps of run r14 failed to build on commit ae34b3b, and the fix of commit
c62d765 has passed `make power` and `make power-bad` (run r14p), the
sign-off bench and CI, but no whole `make signoff` run of it has been
made.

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
cycle up to that pilot block. Both figures come from the sign-off bench
of the working tree based on commit fb13306, and neither case has been
run on the netlists.

The sign-off bench prints that its clock gate check is skipped, because
the gate probes are bound only in `make check-gate-quiet`.

Kp and Kf of GAIN_c are read ten cycles apart in a reference's recursion,
so a write that lands between them gives that reference the old Kp and
the new Kf (interface specification, section 6). GAIN_c must be written
while the carrier is disabled to apply both fields together. The
`collide` run, added to the sign-off entry of the `resets` run, drives
six cases of that section in the same cycle. The sign-off bench passed
with it on the working tree based on commit 16a939c. Five cases of the
section are not driven at the edge.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model tests, checks that the committed cases are what
the generator makes, runs the sign-off function group (lock, design,
bench, coverage, mutants), the four-state reset check, the hold proof of
the carrier gates with its failing input, the hold proof of the shared
gate (header decoder, estimator, derotator, carrier control), the proof
for control mutant 91 with its failing input, the clock gate edge check
of the idle and gap runs with its failing input, the flow through
placement with its structural checks, the floorplan check with its
failing input, the clock-gating check on the placed database with its
failing input, and the early sign-off run on the placed database. It
took 26 minutes on a clean checkout of commit c62d765, beside a
`make signoff` run on 8 threads.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make check-header-wait-bad` | the `header_wait` run as committed, then with each failing input of tests/cases/header_wait_bad |
| `make synth` ... `make finish` | the flow stages under build/flow (synth, floorplan, place, cts, route, finish) |
| `make eco` | capacitance, setup and hold repair on the routed database with sign-off's parasitics, then rounds of the PDK deck's routing rules with a new route of the nets at each marker (variant eco) |
| `make check-eco-drc` | the deck's routing rules on the final layout, mapped to nets (failing input: `make check-eco-drc-bad`) |
| `make signoff` | clean build to GDS, the ECO, the gating proofs, every own check with its failing input, and `signoff run --record`; about three hours on 8 cores |
| `make check-clock`, `make check-gated` | insertion delay, skew and SRAM clock windows at every corner and mode, flops behind clock gates |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make power` | full-load, idle and two-carrier power at typical from testbench activity |
| `make power-sources`, `make check-power-sources` | the chip's TopMetal2 feed points for sign-off's drop analysis |
| `make views`, `make check-views` | GDS, LEF, netlist, SPEF at each RC corner, SDC of each mode and Liberty at each corner for integration; the check times each model against the netlist at the specified loads and at 150 fF (failing input: `make check-views-bad`) |
| `make release-views` | copies the built LEF and Liberty models into views/, where they are committed and sign-off holds them equal to a new build |
| `make cases` | regenerates the tables and tests/cases from the model |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-gating`, `make check-gating-shared` | proofs that no flop under a carrier gate, or under the shared gate, needs an edge while its enable is low (failing inputs: `make check-gating-bad`, `make check-gating-shared-bad`) |
| `make check-gate-quiet` | the idle and gap runs with an edge probe on every coarse clock gate |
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
