#!/usr/bin/env python3
"""Changes at the SRAM clock pins from flow/sram_pin_probe.tcl's figures.

Usage:
  sram_pin_choose.py propose LIST REPORT PROBE_FILE...
  sram_pin_choose.py choose  OUT  REPORT PROBE_FILE...

Each probe file holds one corner; slow, typ and fast must all be given,
and 'choose' may take two passes of the three. An SRAM's window at a
corner is 0 to 0.45 ns at slow, scaled by the mean clk_core insertion
delay against slow, as scripts/clock_tree.tcl scales it. The margin of a
change is the least, over the corners, of the earliest register's offset
and the room under the window's top. A change whose A_CLK slew at typical
would pass SLEW_TYP is not taken.

Only an SRAM whose margin as laid out is under ACT_BELOW is changed.
'propose' adds the shifts of two measured changes that touch different
cells, and lists, for each such SRAM, the PAIRS pairs with the largest
sums that beat its best single change; the probe then measures them.
'choose' takes, for each such SRAM, the measured change with the largest
margin, where it gains at least GAIN; OUT lists 'MACRO CHANGE' lines for
flow/sram_clock_trim.tcl. REPORT shows every candidate.
"""

import itertools
import sys

LEAD = 0.45        # window at slow, ns (specification, clock section)
ACT_BELOW = 0.02   # ns: SRAMs with more margin than this are left alone
GAIN = 0.005       # ns: least gain for a change
SLEW_TYP = 0.135   # ns at A_CLK, typical: sign-off's clock-pin bar (0.150) less 10%
PAIRS = 4
CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"sram_pin_choose: {message}", file=sys.stderr)
    sys.exit(1)


def read(files):
    means = {}
    windows = {}
    for path in files:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "mean" and len(fields) == 3:
                    means.setdefault(fields[1], float(fields[2]))
                    continue
                if fields[0] == "window" and len(fields) == 7:
                    corner, macro, change = fields[1:4]
                    windows.setdefault(macro, {}).setdefault(change, {})[corner] = tuple(
                        float(value) for value in fields[4:7])
                    continue
            except ValueError:
                pass
            fail(f"{path}:{number}: unreadable line '{line}'")
    for corner in CORNERS:
        if corner not in means or means[corner] <= 0.0:
            fail(f"no mean insertion delay at {corner}")
    if not windows:
        fail("no SRAM windows")
    for macro, changes in windows.items():
        if "none" not in changes:
            fail(f"{macro}: no window as laid out")
        for change, corners in changes.items():
            missing = [c for c in CORNERS if c not in corners]
            if missing:
                fail(f"{macro} {change}: no window at {', '.join(missing)}")
    return means, windows


def cells_of(change):
    """Cells that a change touches: a resized buffer, or the pin itself."""
    return {part.split("=")[0] if "=" in part else "(pin)" for part in change.split("+")}


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("propose", "choose"):
        fail("usage: sram_pin_choose.py propose|choose OUT REPORT PROBE_FILE...")
    mode, out_path, report_path = sys.argv[1:4]
    means, windows = read(sys.argv[4:])
    tops = {c: LEAD * means[c] / means["slow"] for c in CORNERS}

    def margin(corners):
        return min(min(corners[c][0], tops[c] - corners[c][1]) for c in CORNERS)

    def allowed(change, corners):
        return change == "none" or corners["typ"][2] <= SLEW_TYP

    lines = []
    report = [f"SRAM clock pin changes ({mode}): margin = least over slow, typ, fast of "
              "(earliest offset, window top - latest offset), ns",
              "window tops: " + ", ".join(f"{c} {tops[c]:.3f}" for c in CORNERS)]
    for macro in sorted(windows):
        changes = windows[macro]
        laid = margin(changes["none"])
        usable = [change for change in changes if allowed(change, changes[change])]
        best = max(usable, key=lambda change: (margin(changes[change]), change == "none"))
        act = laid < ACT_BELOW
        if mode == "propose":
            proposed = []
            if act:
                none = changes["none"]
                singles = [change for change in usable if change != "none" and "+" not in change]
                for first, second in itertools.combinations(singles, 2):
                    if cells_of(first) & cells_of(second):
                        continue
                    summed = {}
                    for c in CORNERS:
                        summed[c] = tuple(
                            none[c][i] + (changes[first][c][i] - none[c][i])
                            + (changes[second][c][i] - none[c][i]) for i in (0, 1)) + (
                            max(changes[first][c][2], changes[second][c][2]),)
                    if allowed("pair", summed) and margin(summed) > margin(changes[best]):
                        proposed.append((margin(summed), f"{first}+{second}"))
                proposed.sort(reverse=True)
                proposed = proposed[:PAIRS]
            report.append(f"{macro}  as laid out {laid:+.4f}  best single {best} {margin(changes[best]):+.4f}"
                          + ("" if act else "  (left alone)"))
            for summed_margin, pair in proposed:
                report.append(f"    proposed {pair:60s} {summed_margin:+.4f} (sum of shifts)")
                lines.append(f"{macro} {pair}")
            continue
        take = act and best != "none" and margin(changes[best]) >= laid + GAIN
        report.append(f"{macro}  as laid out {laid:+.4f}  "
                      + (f"-> {best} {margin(changes[best]):+.4f}" if take else "kept"))
        for change in sorted(changes):
            figures = "  ".join(f"{c} {changes[change][c][0]:.4f}..{changes[change][c][1]:.4f}"
                                for c in CORNERS)
            slew = changes[change]["typ"][2]
            note = "" if allowed(change, changes[change]) else f"  (slew over {SLEW_TYP})"
            report.append(f"    {change:60s} {margin(changes[change]):+.4f}  {figures}  slew typ {slew:.3f}{note}")
        if take:
            lines.append(f"{macro} {best}")
    with open(out_path, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"sram_pin_choose {mode}: {len(lines)} lines in {out_path}")


if __name__ == "__main__":
    main()
