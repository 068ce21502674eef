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

The picture is the routed layout of run r12 after its ECO: four macros in
rows against the north and south edges, facing one central channel that
holds all the logic (Metal3 in yellow), with a pocket at the southwest
corner for the clock root and the symbol inputs.

## Status

cpr_top is signed off. Run r12 built it with one `make signoff` from a
clean checkout of commit 300c395: the flow to GDS, the ECO stage, the
gating proofs, every own script with its failing input and the full
`signoff run --record` in both modes. The sign-off run ended with
SIGNOFF PASS (28 checks passed, and lock, frozen, rebuilt, levels,
faults and record had nothing to judge, each with its reason in the
run's log), and all 21 own scripts passed. A clean checkout holds no
locked limits to compare, and `signoff lock` passes separately on the
project's checkout. signoff/pending keeps one row, the locked planned
size (66,000 cells), which disagrees with the specification's 33,000
cells.

Three later commits add checks and change no RTL, constraint or flow
script. Commit 947d71a bounds the header latency under contention
(specification section 4.1) and adds the `header_wait` bench run, commit
bf3f354 adds the same case with the output allowance stall to the
occupancy model, and commit c77cc75 adds passes in which the other
header's carrier keeps sending. Runs r12b and r12c ran sign-off's design,
bench and gatesim checks of commits bf3f354 and c77cc75 on the build of
run r12, and CI ran their function group and model tests. The working
tree based on commit 7073fba bounds the pilot-block latency under
contention (specification section 4.2) and adds the `pilot_wait` bench
run. Of sign-off's checks only design and bench have run it.

The figures below come from run r12 (commit 300c395, RTL of commit
61b768e), or from the run or commit that the source names. The layout of
run r12 is the same as that of run r11, DEF for DEF.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns) | setup WNS +0.469 ns at slow, hold +0.042 ns at fast, both modes | sign-off, run r12 |
| Register port clock | 50 MHz (20 ns) | met in sign-off, both modes | sign-off, run r12 |
| Throughput | a symbol every cycle without loss | 1000 symbols per kcycle (`test=workload`), also on the final netlist (gatesim) | sign-off, run r12 |
| Pilot latency | at most 47 cycles | 40 cycles, worst of 44 pilot blocks, and 40 after 200 idle cycles (`test=gap`) | bench in sign-off, run r12 |
| Header latency to first output | at most 83 cycles | 70 cycles, also after 200 idle cycles | bench in sign-off, run r12 |
| Header latency under contention | at most 206 cycles (section 4.1, from the buffer budget) | 201 cycles, worst of 10 headers, with at most 1,718 symbols stored, on RTL and on the synthesized and final netlists | bench and gatesim, run r12c |
| Pilot latency under contention | 138 cycles for the carrier taken last, 182 beside a header segment (section 4.2) | 136 and 165 cycles, worst of 34 pilot blocks; a carrier that stops sending waited 4,359 cycles | bench run `pilot_wait`, working tree based on commit 7073fba |
| Buffer occupancy | 2,048 symbols, 2,030 budgeted with the allowance | 1,996 at the worst contention with the 300-cycle stall (abstract occupancy model) | `test_contention_allowance`, commit bf3f354 |
| Size | about 33,000 cells | 31,255 logic cells (31,260 in the synthesis report), 562,275 um2 | sign-off size check and synthesis, run r12 |
| Utilization at first placement | 53% | 53.00% in the outline frozen at run r05 (53.03% there) | `make check-floorplan`, CI run of commit bf3f354 |
| Outline | 1.4:1, fixed at freeze | core 1,826.40 x 1,304.10 um, die 1,846.56 x 1,326.78 um (2,449,979 um2) | run r05, frozen in flow/config.mk |
| Insertion delay, skew | 2.7 ns, 0.6 ns | 2.397 ns, 0.500 ns at slow (typical 1.548 / 0.291, fast 1.091 / 0.211); each SRAM pin 0.041 to 0.399 ns ahead of its registers at slow | `make check-clock`, run r12 |
| Flops behind clock gates | at least 90% | 99.34% (6,819 of 6,864) | `make check-gated`, run r12 |
| Static IR drop | 2% per rail | 0.074% VDD (0.89 mV), 0.108% VSS (1.29 mV), fed from TopMetal2 straps at a 302.4 um pitch | sign-off ir, run r12 |
| Idle power | at most 15% of full load | 5.9% (1.47 of 24.76 mW, standard cells, typical) | `make power`, run r12 |
| Two carriers on a third of the cycles | at most 45% of full load | 39.3% (9.73 of 24.76 mW) | `make power`, run r12 |
| Scan | full, chains shift | 8 chains (973 to 974 flops, and 50 on clk_reg) return their pattern | `make scan-shift`, run r12 |
| Routing | Metal1 to Metal5, no DRC | 0 overflow, 0 router violations, 0 antenna, KLayout DRC clean, LVS passes | sign-off, run r12 |
| Coverage | 90% lines and branches | 98.3% lines (1,301 of 1,323), 96.8% branches (644 of 665) | sign-off, run r12 |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20 | sign-off, run r12 |
| Sign-off | SIGNOFF PASS and every own script | **SIGNOFF PASS**, 28 checks; 21 of 21 own scripts pass | `make signoff`, run r12 |

The design is flat, so sign-off's timing is the flat timing of the block.

Closed: the specification and interface, the review table, the model and
its cases, the RTL and testbench, constraints for both modes, scan
insertion, the floorplan, grid, own clock trunk with its SRAM windows,
routing and ECO scripts, clock gates that follow the work and their hold
proofs, the full sign-off run in both modes with SIGNOFF PASS, the own
figures (clock tree, gating, scan shift, power, chip feed for the drop),
the hand-off views, and `make signoff` from a clean checkout with every
own script passing (run r12).

Open: the locked planned size, which stands in signoff/pending. The
`header_wait` bench run and the occupancy model test came after the
commit of run r12, so no `make signoff` run holds them yet (runs r12b
and r12c and CI ran them). Control mutant 91 (carrier 1's `confirmed` never reset in
the frame tracker) survives every bench run and is taken as equivalent
at the ports by reasoning. The flag is read only in the tracking state
and at a pilot block of the first frame, both of which follow the
decoder answer that rewrites it, and that first pilot block comes 1,530
symbols after the header start, far beyond the decoder's answer. No
proof or test shows this. Mutant 23 of all (a carrier's pending term
stuck at 1) survives at the ports and is caught by
`make check-gate-quiet`.

The header latency is met without contention (70 cycles against 83).
With another carrier's header ahead in the decoder and a CORDIC pass
ahead, specification section 4.1 bounds it at 206 cycles for the fullest
carrier, which the buffer budget of section 5 carries. In the
`header_wait` run of the working tree based on commit 7073fba, the
derotator holds words of another carrier's segment when the header's
descriptor arrives, and in one pass also a full output queue after an
`out_ready` stall. Its worst pass comes within 4 cycles of the bound (202
cycles), so the derotator step's 22 cycles are not reached. Four passes
add the 300-cycle allowance stall to the contention at RTL: carrier 2
peaked at 2,003 stored symbols against 2,048 (the abstract occupancy
model gives 1,996), with no overrun. These passes have not run on the
netlists.

Section 4.2 bounds the pilot-block latency under contention at 138
cycles for the carrier taken last in the CORDIC, and at 182 cycles beside
a header segment of another carrier. The `pilot_wait` run measures 136 and
165 cycles, and its header row is not reached. A carrier that holds fewer
symbols than the others has no fixed limit at the derotator. In the run a
carrier that stopped sending after a pilot block waited 4,359 cycles for
its first output, and while three carriers used the full input its segment
left at about 100 symbols in 4,428 cycles, so the whole segment would take
about 0.5 ms. This follows from the fullest-first rule and is a weakness
for a demapper that expects a bounded delay per carrier. The first pilot
block after a contended header, which waits for the header's backlog (up
to 170 cycles), is not driven by any bench run.

The sign-off bench prints that its clock gate check is skipped, because
the gate probes are bound only in `make check-gate-quiet`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model tests, checks that the committed cases are what
the generator makes, runs the sign-off function group (lock, design,
bench, coverage, mutants), the four-state reset check, the hold proof of
the carrier gates with its failing input, the hold proof of the shared
gate (header decoder, estimator, derotator, carrier control), the clock
gate edge check of the idle and gap runs with its failing input, the flow through placement
with its structural checks, the floorplan check with its failing input,
the clock-gating check on the placed database with its failing input,
and the early sign-off run on the placed database. It took 17 minutes on a
clean checkout of commit df7bdbd.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make check-header-wait-bad` | the `header_wait` run as committed, then with each failing input of tests/cases/header_wait_bad |
| `make synth` ... `make finish` | the flow stages under build/flow (synth, floorplan, place, cts, route, finish) |
| `make eco` | capacitance, setup and hold repair on the routed database with sign-off's parasitics, and a new route of the nets in flow/eco_reroute.txt (variant eco) |
| `make signoff` | clean build to GDS, the ECO, the gating proofs, every own check with its failing input, and `signoff run --record`; about three hours on 8 cores |
| `make check-clock`, `make check-gated` | insertion delay, skew and SRAM clock windows at every corner and mode, flops behind clock gates |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make power` | full-load, idle and two-carrier power at typical from testbench activity |
| `make power-sources`, `make check-power-sources` | the chip's TopMetal2 feed points for sign-off's drop analysis |
| `make views`, `make check-views` | GDS, LEF, netlist, SPEF, SDC and Liberty for integration |
| `make cases` | regenerates the tables and tests/cases from the model |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-gating`, `make check-gating-shared` | proofs that no flop under a carrier gate, or under the shared gate, needs an edge while its enable is low (failing inputs: `make check-gating-bad`, `make check-gating-shared-bad`) |
| `make check-gate-quiet` | the idle and gap runs with an edge probe on every coarse clock gate |
| `make check-pilot-wait-bad` | the `pilot_wait` run with each limit one below its worst wait, which must fail |
| `signoff run signoff/cpr_top.toml --only function` | the testbench, coverage and mutants |

The project needs the machine's tools where they are installed: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, SymbiYosys with ABC (for `make check-gating-shared`),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit, and Python 3 with
NumPy and pytest. Build results go to `build/`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the design specification, with the numeric formats, budgets and size |
| doc/interface.rst | ports, protocols, register map and resets |
| doc/integration.rst | floorplan, pins, timing, clock tree, supply, scan, views and power for chip integration |
| doc/proposals/gating.rst | the clock-gate enable change for the two-carrier power target, as proposed (implemented in commit 2291b0e) |
| doc/design_review.rst | the review findings and the tests that cover them |
| runs/runs.rst | the table of flow runs and their records |
| tests/cases/README.rst | the case files and the model's rules |

The frame structure follows ETSI EN 302 307-1, section 5.5.
