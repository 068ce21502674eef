#!/usr/bin/env python3
# ==============================================================
# confirmed_proof.py  Frame tracker equal with confirmed left unreset
# ==============================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--work", default="build/confirmed-proof/good")
parser.add_argument("--decoder-bound", type=int, default=270)
parser.add_argument("--solver", choices=["yices", "z3"], default="yices")
parser.add_argument("--depth", type=int, default=2)
parser.add_argument("--cover-depth", type=int, default=6)
parser.add_argument("--prefix")
parser.add_argument("--search-depth", type=int, default=12)
parser.add_argument("--timeout", type=int, default=120)
args = parser.parse_args()

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
MITER = os.path.join(SCRIPTS, "confirmed_proof_miter.sv")
TOP = "cpr_confirmed_miter"
GATE_CELL = "sg13g2_slgcp_1"
RTL_UNITS = ["cpr_clock_gate.v", "cpr_packer.v", "cpr_frame_table.v", "cpr_release_index.v",
             "cpr_ref_record.v", "cpr_frame_tracker.v"]
TOOLS = ["yosys", "sby", "yosys-smtbmc", "yices-smt2" if args.solver == "yices" else "z3"]


class ProofError(Exception):
    pass


# ==============================================================
# Mutant
# ==============================================================

# The asynchronous reset branch of the tracker state block loses its
# assignment of confirmed. The clear branch keeps its own.
RESET_LINE = re.compile(r"(        if \(!rst_n\) begin\n            state        <= SEARCH;\n)"
                        r"            confirmed    <= 1'b0;\n")


def make_mutant(source, target):
    with open(source) as file:
        text = file.read()
    text, renamed = re.subn(r"^module cpr_frame_tracker \(", "module cpr_frame_tracker_mutant (",
                            text, flags=re.M)
    text, removed = RESET_LINE.subn(r"\1", text)
    if renamed != 1 or removed != 1:
        raise ProofError(f"{source}: mutant not made ({renamed} module lines, {removed} reset lines)")
    if text.count("confirmed    <= 1'b0;") != 1:
        raise ProofError(f"{source}: the clear branch no longer clears confirmed")
    with open(target, "w") as file:
        file.write(text)


# ==============================================================
# Elaboration
# ==============================================================

def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ProofError(f"{command[0]} timed out after {timeout} s")
    with open(log, "w") as file:
        file.write(result.stdout)
    return result


def elaborate(work):
    stub = os.path.join(work, "gate_stub.v")
    with open(stub, "w") as file:
        file.write(f"(* blackbox *)\nmodule {GATE_CELL} (output GCLK, input GATE, input CLK, input SCE);\n"
                   "endmodule\n")
    rtl_files = [os.path.join(args.rtl, name) for name in RTL_UNITS]
    for path in rtl_files:
        if not os.path.isfile(path):
            raise ProofError(f"no {path}")
    mutant = os.path.join(work, "cpr_frame_tracker_mutant.v")
    make_mutant(os.path.join(args.rtl, "cpr_frame_tracker.v"), mutant)
    design = os.path.join(work, "miter.json")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as file:
        file.write("\n".join([
            f"read_slang --threads 1 --top {TOP} -G DECODER_BOUND={args.decoder_bound} "
            + " ".join([stub] + rtl_files + [mutant, MITER]),
            f"hierarchy -check -top {TOP}",
            "proc",
            "flatten",
            "opt_clean",
            f"write_json {design}",
        ]) + "\n")
    result = run(["yosys", "-q", "-s", script], os.path.join(work, "elaborate.log"), args.timeout)
    if result.returncode != 0:
        tail = (result.stdout.strip().splitlines() or ["no message"])[-1]
        raise ProofError(f"yosys exit {result.returncode}: {tail}")
    with open(design) as file:
        return json.load(file)["modules"][TOP]


# ==============================================================
# Netlist rewrite
# ==============================================================

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
FREE_TYPES = {"$dff", "$dffe"}


def binary(value):
    return format(value, "032b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.last_bit = max([bit for entry in module["netnames"].values()
                             for bit in entry["bits"] if isinstance(bit, int)]
                            + [bit for cell in self.cells.values()
                               for bits in cell["connections"].values()
                               for bit in bits if isinstance(bit, int)])
        self.count = 0

    def net(self, name):
        entry = self.module["netnames"].get(name)
        if entry is None:
            raise ProofError(f"no net {name}")
        return entry["bits"]

    def add(self, kind, connections, parameters):
        self.count += 1
        self.last_bit += 1
        output = [self.last_bit]
        self.cells[f"$confirmed${self.count}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: binary(value) for key, value in parameters.items()},
            "port_directions": dict({port: "input" for port in connections}, Y="output"),
            "connections": dict(connections, Y=output),
        }
        return output

    def logic(self, kind, a, b):
        return self.add(kind, {"A": a, "B": b},
                        {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1})


def resolve_gates(netlist, clock):
    # A latch clock gate passes an edge exactly when GATE | SCE was high
    # before it, so every flop below it becomes an enable flop on clk.
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == GATE_CELL:
            connections = cell["connections"]
            enable = netlist.add("$or", {"A": connections["GATE"], "B": connections["SCE"]},
                                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
            gates[connections["GCLK"][0]] = (connections["CLK"][0], enable)
            del netlist.cells[name]

    flops = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$dffsr", "$dffsre"):
            raise ProofError(f"unsupported cell {kind} ({name})")
        if "CLK" not in cell["connections"]:
            continue
        if kind not in FLOP_TYPES:
            raise ProofError(f"unsupported flop type {kind} ({name})")
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise ProofError(f"flop {name} on a falling edge")
        source = cell["connections"]["CLK"][0]
        enables = []
        while source in gates:
            source, enable = gates[source]
            enables += enable
        if source != clock:
            raise ProofError(f"flop {name} on a clock other than clk")
        if enables:
            if kind.endswith("e"):
                old = cell["connections"]["EN"]
                if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                    old = netlist.add("$not", {"A": old}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
                enables += old
            enable = enables[:1]
            for bit in enables[1:]:
                enable = netlist.logic("$and", enable, [bit])
            cell["type"] = kind if kind.endswith("e") else kind + "e"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["connections"]["EN"] = enable
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [clock]
        flops[name] = cell

    gated = set(gates)
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and gated & set(bits) and port != "CLK":
                raise ProofError(f"gated clock used as data by {name}")
    return flops


def pair_flops(flops):
    # Every flop of the copy as written has its twin in the mutant, of
    # the same kind, except confirmed, which there has lost its reset.
    pairs = []
    confirmed = None
    for name, cell in list(flops.items()):
        match = re.fullmatch(r"\$driver\$u_good((_packer)?\..+)", name)
        if not match:
            continue
        other = flops.pop("$driver$u_mutant" + match.group(1), None)
        if other is None or len(other["connections"]["Q"]) != len(cell["connections"]["Q"]):
            raise ProofError(f"flop {name} has no twin in the mutant")
        if match.group(1) == ".confirmed":
            if cell["type"] in FREE_TYPES or other["type"] not in FREE_TYPES:
                raise ProofError("confirmed is not reset as written, or still reset in the mutant")
            confirmed = (cell, other)
            continue
        if other["type"] != cell["type"]:
            raise ProofError(f"flop {name} differs in kind from its twin")
        pairs.append((cell, other))
    unpaired = [name for name in flops if name.startswith("$driver$u_mutant")]
    if unpaired or confirmed is None:
        raise ProofError("mutant flops without a twin: " + (", ".join(unpaired) or "confirmed"))
    return pairs


def add_check(netlist, name, kind, good, mutant, guard):
    same = netlist.add("$eq", {"A": good, "B": mutant},
                       {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(good), "B_WIDTH": len(mutant),
                        "Y_WIDTH": 1})
    holds = netlist.logic("$or", guard, same) if guard else same
    netlist.cells[name] = {
        "hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": holds, "EN": ["1"]},
    }


def add_twin_checks(netlist, pairs):
    # Flops without a reset power up free, and equal in both copies.
    # Every other pair is equal from reset on, and stays equal.
    free = [pair for pair in pairs if pair[0]["type"] in FREE_TYPES]
    add_check(netlist, "start_equal", "$assume",
              [bit for pair in free for bit in pair[0]["connections"]["Q"]],
              [bit for pair in free for bit in pair[1]["connections"]["Q"]], netlist.net("started"))
    add_check(netlist, "lemma_twins", "$assert",
              [bit for pair in pairs for bit in pair[0]["connections"]["Q"]],
              [bit for pair in pairs for bit in pair[1]["connections"]["Q"]], None)
    return sum(len(pair[0]["connections"]["Q"]) for pair in free)


# ==============================================================
# Solver runs
# ==============================================================

SBY_FILE = """[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_json design.json
prep -top {top}

[files]
design.json
"""


def run_sby(work, design, mode, depth):
    os.makedirs(work, exist_ok=True)
    shutil.rmtree(os.path.join(work, mode), ignore_errors=True)
    with open(os.path.join(work, mode + ".sby"), "w") as file:
        file.write(SBY_FILE.format(mode=mode, depth=depth, timeout=args.timeout,
                                   solver=args.solver, top=TOP))
    shutil.copy(design, os.path.join(work, "design.json"))
    result = run(["sby", "-j", "1", "-f", mode + ".sby"], os.path.join(work, mode + ".log"),
                 args.timeout + 60, cwd=work)
    status = re.search(r"DONE \((\w+), rc=\d+\)", result.stdout)
    if not status:
        raise ProofError(f"sby gave no status, see {work}/{mode}.log")
    failed = {}
    for phase, name in re.findall(r"engine_0(\.\w+)?: .*Assert failed in \S+: (?:\S+ \()?(\w+)\)?$",
                                  result.stdout, flags=re.M):
        failed.setdefault(phase.lstrip(".") or "bmc", set()).add(name)
    steps = [int(step) for step in re.findall(r"failed assertion \S+ at .* step (\d+)$",
                                             result.stdout, flags=re.M)]
    return status.group(1), result.stdout, failed, steps


def outputs_in(names):
    return sorted(name[len("equal_"):] for name in names if name.startswith("equal_"))


def check_covers(work, design, covers):
    status, text, _, _ = run_sby(work, design, "cover", args.cover_depth)
    reached = set(re.findall(r"summary: +reached cover statement \w+\.(\w+) at", text))
    missing = sorted(set(covers) - reached)
    if status != "PASS" or missing:
        raise ProofError(f"cover {status}, not reached: {', '.join(missing) or 'none'}; "
                         f"see {work}/cover.log")


# ==============================================================
# Trace from reset
# ==============================================================

def read_prefix(path, ports):
    values = {}
    cycles = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            match = re.fullmatch(r"(\w+)\s+(0x[0-9a-fA-F]+|\d+)", text)
            if not match:
                raise ProofError(f"{path}:{number}: unparsed line")
            value = int(match.group(2), 0)
            if match.group(1) == "cycles":
                cycles = value
            elif match.group(1) in ports and match.group(1) != "clk":
                values[match.group(1)] = value
            else:
                raise ProofError(f"{path}:{number}: no input {match.group(1)}")
    if not cycles:
        raise ProofError(f"{path}: no cycles line")
    return cycles, values


def write_witness(path, ports, cycles, values):
    inputs = [(name, len(port["bits"])) for name, port in ports.items()
              if port["direction"] == "input" and name != "clk"]
    steps = []
    for cycle in range(cycles):
        bits = ""
        for name, width in reversed(inputs):
            value = values.get(name, 1 if name == "rst_n" else 0)
            if name == "rst_n" and cycle == 0:
                value = 0
            bits += format(value & ((1 << width) - 1), f"0{width}b")
        steps.append({"bits": bits})
    with open(path, "w") as file:
        json.dump({"format": "Yosys Witness Trace", "generator": "confirmed_proof.py",
                   "clocks": [{"path": ["\\clk"], "edge": "posedge", "offset": 0}],
                   "signals": [{"path": ["\\" + name], "width": width, "offset": 0, "init_only": False}
                               for name, width in inputs],
                   "steps": steps}, file)


def search_trace(work, design, module):
    # A trace from reset to the first pilot block is too deep for BMC, so
    # its prefix is simulated and only its last cycles are left to the
    # solver. Flops without a reset power up at 0 in both copies, except
    # the mutant's confirmed, which powers up set.
    os.makedirs(work, exist_ok=True)
    cycles, values = read_prefix(args.prefix, module["ports"])
    witness = os.path.join(work, "prefix.yw")
    write_witness(witness, module["ports"], cycles, values)
    prefixed = os.path.join(work, "prefixed.json")
    script = os.path.join(work, "prefix.ys")
    with open(script, "w") as file:
        file.write("\n".join([
            f"read_json {design}",
            "chformal -lower",
            "async2sync",
            "setattr -set init 1'1 w:u_mutant.confirmed",
            f"sim -r {witness} -zinit -w -assert -q",
            f"write_json {prefixed}",
        ]) + "\n")
    result = run(["yosys", "-q", "-s", script], os.path.join(work, "prefix.log"), args.timeout)
    if result.returncode != 0:
        tail = (result.stdout.strip().splitlines() or ["no message"])[-1]
        raise ProofError(f"prefix simulation: {tail}")
    with open(prefixed) as file:
        netnames = json.load(file)["modules"][TOP]["netnames"]
    pending = int(netnames["pending_symbols"]["attributes"]["init"], 2)
    if pending >= args.decoder_bound:
        raise ProofError(f"the prefix holds the decoder answer for {pending} symbols, "
                         f"beyond the bound of {args.decoder_bound}")

    status, _, failed, steps = run_sby(work, prefixed, "bmc", args.search_depth)
    differ = outputs_in(failed.get("bmc", ()))
    if status == "FAIL" and differ and steps:
        return cycles + min(steps), differ, cycles
    raise ProofError(f"no trace from reset: bmc {status} to depth {args.search_depth} after a "
                     f"prefix of {cycles} cycles; see {work}/bmc.log")


# ==============================================================
# Main
# ==============================================================

def main():
    start = time.time()
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        raise ProofError("missing tools: " + ", ".join(missing))
    os.makedirs(args.work, exist_ok=True)

    module = elaborate(args.work)
    netlist = Netlist(module)
    flops = resolve_gates(netlist, netlist.net("clk")[0])
    pairs = pair_flops(dict(flops))
    shared = add_twin_checks(netlist, pairs)
    kinds = {name: cell["parameters"].get("FLAVOR", cell["type"].lstrip("$"))
             for name, cell in netlist.cells.items() if cell["type"] in ("$check", "$assert", "$cover")}
    outputs = [name for name, kind in kinds.items() if kind == "assert" and name.startswith("equal_")]
    lemmas = [name for name, kind in kinds.items() if kind == "assert" and name.startswith("lemma_")]
    covers = [name for name, kind in kinds.items() if kind == "cover"]
    if not outputs or not lemmas or not covers:
        raise ProofError("the miter lacks output checks, lemmas or covers")
    design = os.path.join(args.work, "miter_rewritten.json")
    with open(design, "w") as file:
        json.dump({"creator": "confirmed_proof.py", "modules": {TOP: module}}, file)

    check_covers(args.work, design, covers)
    status, _, failed, _ = run_sby(args.work, design, "prove", args.depth)
    with open(os.path.join(args.work, "prove", "model", "design_smt2.smt2")) as file:
        model = file.read()
    proven = set(re.findall(r"^; yosys-smt2-assert \d+ (\w+)", model, flags=re.M))
    if proven != set(outputs + lemmas) or "start_equal" not in model:
        raise ProofError("the solver model lost a check or an assumption")
    summary = (f"decoder bound {args.decoder_bound} symbols, {len(outputs)} outputs, "
               f"{len(lemmas)} lemmas, {len(covers)} covers reached, {len(pairs)} register pairs, "
               f"{shared} bits start equal, smtbmc {args.solver}")

    if status == "PASS" and not failed:
        print(f"PASS confirmed: every output equal in every cycle, k-induction depth {args.depth} "
              f"({summary}, {time.time() - start:.0f} s)")
        return 0

    base = failed.get("basecase", set())
    if status == "FAIL" and outputs_in(base):
        print(f"FAIL confirmed: counterexample from reset, outputs differ within {args.depth} cycles: "
              f"{', '.join(outputs_in(base))} ({summary})")
        return 1
    if status != "UNKNOWN" or base or not failed.get("induction"):
        raise ProofError(f"sby status {status}, see {args.work}/prove.log")

    print(f"FAIL confirmed: induction fails on {', '.join(sorted(failed['induction']))} ({summary})")
    if not args.prefix:
        print("FAIL confirmed: undecided, no trace from reset was searched")
        return 2
    cycle, differ, cycles = search_trace(os.path.join(args.work, "trace"), design, module)
    print(f"FAIL confirmed: counterexample from reset, outputs differ in cycle {cycle}: "
          f"{', '.join(differ)} (prefix of {cycles} cycles simulated, the rest found by smtbmc "
          f"{args.solver}, {time.time() - start:.0f} s)")
    print(f"  trace {args.work}/trace/bmc/engine_0/trace.vcd after {args.work}/trace/prefix.yw")
    return 1


try:
    sys.exit(main())
except (ProofError, OSError, KeyError, ValueError) as error:
    print(f"FAIL confirmed: {type(error).__name__} {error}")
    sys.exit(2)
