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

![Placed cpr_top, run r04](doc/cpr_top_placed.png)

The picture is the placed layout of run r04: four macros in rows against
the north and south edges, facing one central channel that holds all the
logic, with a pocket at the southwest corner for the clock root and the
symbol inputs.

## Status

The design is not signed off. The RTL, model, testbench, constraints and
the flow through placement are in place, and run r04 took the design
through the clock tree and global routing with no overflow, and on with
the stock stages to a GDS with no detailed-route or antenna violation.
The full sign-off run, the post-tree constraint hook, the power figures
and the static drop at the chip's feed are open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns) | placed WNS 0.00 ns, minimum period 8.13 ns at slow, ideal clocks; WNS +0.003 ns after the tree and global route | runs r02 (commit e91ad51) and r04 |
| Register port clock | 50 MHz (20 ns) | minimum period 10.75 ns at slow, ideal clocks | run r02 |
| Throughput | a symbol every cycle without loss | 1000 symbols per kcycle (`test=workload`) | sign-off bench, commit e91ad51 |
| Pilot latency | at most 47 cycles | 40 cycles, worst of 44 pilot blocks | `test=latency`, commit e91ad51 |
| Header latency to first output | at most 83 cycles | 70 cycles, worst of 4 headers | `test=latency` |
| Size | about 33,000 cells | 31,275 logic cells, 561,852 um2 | run r02 |
| Utilization at first placement | 53% | 53.03% | run r02 |
| Aspect ratio | 1.4:1 | 1,826.40 x 1,304.10 um core | run r02 |
| Coverage | 90% lines and branches | 98.3% lines, 96.8% branches | sign-off function group, commit 869aa7f |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 18 of 20; two survivors change no specified behaviour | sign-off function group, commit 869aa7f |
| Insertion delay, skew | 2.7 ns, 0.6 ns | not measured (no clock tree yet) | open |
| Static IR drop | 2% per rail | not analysed | open |
| Idle power | at most 15% of full load | not measured | open |
| Two carriers on a third of the cycles | at most 45% of full load | not measured | open |
| Flops behind clock gates | at least 90% | not measured at the top (the units report 94 to 98%) | open |
| Routing | no overflow, no DRC | 0 overflowed global cells, 0 detailed-route violations, 0 antenna violations | run r04 |
| Routed setup | met at slow | -0.45 ns WNS with the flow SDC (worst path from the free test_mode port) | run r04, final report |
| Sign-off | SIGNOFF PASS | PARTIAL: lock, design, bench, coverage, mutants pass; early run on the placed database passes | CI |

Closed: the specification and interface (doc/), the review table, the
bit-exact model and its cases, the full RTL, the testbench with twelve
runs, constraints for both modes, the floorplan, grid, scan insertion and
placement scripts, the CI checks through placement, and a first clock tree
and global route without overflow.

Open: the project's post-tree hook and its insertion and skew script,
the sign-off run on the r04 GDS, the full `signoff run signoff/cpr_top.toml` in both
modes, the scan shift simulation of the final netlist, the power figures
and the static drop, `make signoff`, and the hand-off views. The locked
planned size (66,000 cells) disagrees with the specification's 33,000 and
is listed in signoff/pending.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model tests, checks that the committed cases are what
the generator makes, runs the sign-off function group (lock, design,
bench, coverage, mutants), the four-state reset check, the flow through
placement with its structural checks, the floorplan check with its failing
input, and the early sign-off run on the placed database. It took
about 13 minutes on a clean checkout of commit 1b021f2.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make synth`, `make floorplan`, `make place` | the flow stages under build/flow |
| `make cases` | regenerates the tables and tests/cases from the model |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/cpr_top.toml --only function` | the testbench, coverage and mutants |

The project needs the machine's tools where they are installed: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit, and Python 3 with NumPy and pytest. Build results go to `build/`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the design specification, with the numeric formats, budgets and size |
| doc/interface.rst | ports, protocols, register map and resets |
| doc/integration.rst | floorplan, pins, timing, supply and scan for chip integration |
| doc/design_review.rst | the review findings and the tests that cover them |
| runs/runs.rst | the table of flow runs and their records |
| tests/cases/README.rst | the case files and the model's rules |

The frame structure follows ETSI EN 302 307-1, section 5.5.
