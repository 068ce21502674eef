#!/usr/bin/env python3
# ==============================================================
# gating_proof.py  Hold proofs of the coarse clock gate domains
# ==============================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--work", default="build/gating-proof")
parser.add_argument("--exceptions", default="tests/cases/gating_exceptions.txt")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=240)
parser.add_argument("--only", action="append", default=[])
parser.add_argument("--reach-timeout", type=int, default=600)
args = parser.parse_args()

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CELL_FILES = [os.path.join(SCRIPTS, "../tests/power/sg13g2_slgcp_1.v"),
              os.path.join(SCRIPTS, "gating_proof_cells.v")]
GATE_CELL = "sg13g2_slgcp_1"


class ProofError(Exception):
    pass


# ==============================================================
# Proofs
# ==============================================================

CARRIERS = 4

# Rules of the shared units' neighbours, from one cycle to the next,
# bit by bit for each carrier. The carrier control and the estimator
# prove them, and the shared units assume them.
DRAIN_RULES = [
    {"if": ["drain", "~clear"], "then": ["drain"], "text": "drain falls only after clear"},
    {"if": ["~drain"], "then": ["~clear"], "text": "clear follows a drain cycle"},
    {"if": ["clear"], "then": ["~clear"], "text": "clear lasts one cycle"},
]

QUEUE_RULE = {"if": ["desc_valid", "~desc_pop", "~drain"], "then": ["desc_valid"],
              "text": "a descriptor stays until popped or drained"}

# Lemmas of the derotator: every symbol and word in flight has a
# carrier, so busy covers it. They are proven from reset first and then
# assumed by the hold checks, which pdr does not decide without them.
DEROTATOR_LEMMAS = [
    {"if": ["index_valid"], "then": ["|index_carrier"], "text": "a symbol in the index stage has a carrier"},
    {"if": ["table_valid"], "then": ["|table_carrier"], "text": "a symbol in the table stage has a carrier"},
    {"if": ["rotate_valid"], "then": ["|rotate_carrier"], "text": "a symbol in the rotate stage has a carrier"},
    {"if": ["filled"], "then": ["allocated"], "text": "a filled word buffer is allocated"},
] + [
    {"if": [f"allocated[{word}]"], "then": [f"|g_buffer[{word}].carrier"],
     "text": f"word buffer {word} has a carrier while allocated"} for word in range(3)
]

# Hold proofs: with the gate's enable terms at 0, every flop of the
# module must keep its value. The settings are the enable terms that are
# ports of the module, the stated input assumptions, and test and reset.
HOLD_PROOFS = [
    {
        "name": "carrier",
        "top": "cpr_carrier",
        "parameters": {},
        "clock": "clk",
        "reset": "rst_n",
        "settings": {
            "pending": 0, "ref_valid": 0,
            "sym_valid": 0, "clear": 0, "hdr_rd_req": 0, "rot_rd_req": 0,
            "dec_done": 0, "rel_load": 0,
            "test_mode": 0, "rst_n": 1,
        },
    },
    {
        "name": "header_decoder",
        "top": "cpr_header_decoder",
        "parameters": {"CARRIERS": 4},
        "clock": "clk",
        "reset": "rst_n",
        "reach": True,
        "settings": {"test_mode": 0, "rst_n": 1},
        "assume_next": [],
        "closed": {"work": 0, "hdr_pending": 0, "drain": 0},
    },
    {
        "name": "estimator",
        "top": "cpr_estimator",
        "parameters": {"CARRIERS": 4},
        "clock": "clk",
        "reset": "rst_n",
        "reach": True,
        "settings": {"test_mode": 0, "rst_n": 1},
        "assume": [("clear", "drain")],
        "assume_next": DRAIN_RULES,
        "assert_next": [QUEUE_RULE],
        "closed": {"work": 0, "drain": 0, "desc_pop": 0},
    },
    {
        "name": "derotator",
        "top": "cpr_derotator",
        "parameters": {"CARRIERS": 4},
        "clock": "clk",
        "reset": "rst_n",
        "reach": True,
        "settings": {"test_mode": 0, "rst_n": 1},
        "assume": [("clear", "drain")],
        "assume_next": DRAIN_RULES + [QUEUE_RULE],
        "lemmas": DEROTATOR_LEMMAS,
        "closed": {"busy": 0, "desc_valid": 0, "drain": 0},
    },
    {
        "name": "carrier_control",
        "top": "cpr_carrier_control",
        "parameters": {"CARRIERS": 4},
        "clock": "clk",
        "reset": "rst_n",
        "reach": True,
        "settings": {"rst_n": 1},
        "assert_next": DRAIN_RULES,
    },
]

# Invariants of cpr_top. Each is a list of implications, bit by bit.
# "step" proves it for every successor of a state in which it holds, and
# "base" for the reset values. "any" proves it for every state.
READ_ISSUED = [f"g_carrier[{c}].u_carrier.read_issued" for c in range(CARRIERS)]

TOP_PROOF = {
    "top": "cpr_top",
    "parameters": {"CARRIERS": CARRIERS},
    "clock": "clk_core",
    "free_clocks": ["clk_reg"],
    "settings": {"test_mode": 0, "scan_enable": 0},
}

INVARIANTS = [
    {
        "name": "arrive",
        "checks": ["base", "step"],
        "hypothesis": False,
        "implies": [("sym_valid", "arrive")],
    },
    {
        "name": "release",
        "checks": ["base", "step"],
        "hypothesis": True,
        "implies": [("rel_load", READ_ISSUED), ("rel_load", ["derotator_busy"] * CARRIERS)],
    },
    {
        "name": "clear_drain",
        "checks": ["any"],
        "hypothesis": False,
        "implies": [("clear", "drain")],
    },
    {
        "name": "done_strobe",
        "checks": ["any"],
        "hypothesis": False,
        "implies": [("dec_done", "dec_strobe")],
    },
]


# ==============================================================
# Tools
# ==============================================================

def run_yosys(script_lines, work, stem, timeout):
    script = os.path.join(work, stem + ".ys")
    log = os.path.join(work, stem + ".log")
    with open(script, "w") as file:
        file.write("\n".join(script_lines) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise ProofError("yosys not found")
    except subprocess.TimeoutExpired:
        raise ProofError(f"{stem} timed out after {timeout} s")
    with open(log) as file:
        text = file.read()
    if result.returncode != 0 and "model found: FAIL!" not in text:
        tail = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise ProofError(f"{stem}: yosys exit {result.returncode}: {tail}")
    return text


def sat_verdict(text, stem):
    if re.search(r"timeout|TIMEOUT|Interrupted", text):
        raise ProofError(f"{stem}: SAT solver timed out")
    success = "SAT proof finished - no model found: SUCCESS!" in text
    failure = "SAT proof finished - model found: FAIL!" in text
    if success == failure:
        raise ProofError(f"{stem}: no SAT verdict in the log")
    return success


def elaborate(proof, rtl_files, work):
    json_file = os.path.join(work, "elaborated.json")
    hierarchy = f"hierarchy -check -top {proof['top']}"
    for name, value in proof["parameters"].items():
        hierarchy += f" -chparam {name} {value}"
    run_yosys([
        "read_verilog -sv " + " ".join(CELL_FILES + rtl_files),
        f"setattr -mod -set keep_hierarchy 1 {GATE_CELL}",
        hierarchy,
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        f"write_json {json_file}",
    ], work, "elaborate", args.timeout)
    with open(json_file) as file:
        return json.load(file)["modules"][proof["top"]]


# ==============================================================
# Netlist rewrite
# ==============================================================

def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.last_bit = max(bit for entry in self.netnames.values()
                            for bit in entry["bits"] if isinstance(bit, int))
        self.cell_count = 0
        self.names = {}
        for name, entry in self.netnames.items():
            if entry.get("hide_name"):
                continue
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index + entry.get("offset", 0)))

    def bits(self, spec):
        if isinstance(spec, list):
            return [bit for item in spec for bit in self.bits(item)]
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", spec)
        name, index = match.group(1), match.group(2)
        if spec in self.netnames:
            name, index = spec, None
        if name not in self.netnames:
            raise ProofError(f"no net {name}")
        bits = self.netnames[name]["bits"]
        return bits if index is None else [bits[int(index)]]

    def new_bits(self, width):
        bits = list(range(self.last_bit + 1, self.last_bit + 1 + width))
        self.last_bit += width
        return bits

    def add_cell(self, kind, connections, parameters):
        self.cell_count += 1
        directions = {port: ("output" if port == "Y" else "input") for port in connections}
        self.cells[f"$gating${self.cell_count}"] = {
            "hide_name": 1, "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {}, "port_directions": directions, "connections": connections,
        }

    def gate(self, kind, a, b=None):
        width = len(a)
        y = self.new_bits(width)
        connections = {"A": a, "Y": y}
        parameters = {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width}
        if b is not None:
            connections["B"] = b
            parameters.update({"B_SIGNED": 0, "B_WIDTH": width})
        self.add_cell(kind, connections, parameters)
        return y

    def mux(self, a, b, select):
        y = self.new_bits(len(a))
        self.add_cell("$mux", {"A": a, "B": b, "S": select, "Y": y}, {"WIDTH": len(a)})
        return y

    def reduce_and(self, bits):
        if not bits:
            return ["1"]
        y = self.new_bits(1)
        self.add_cell("$reduce_and", {"A": bits, "Y": y},
                      {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1})
        return y

    def reduce_or(self, bits):
        y = self.new_bits(1)
        self.add_cell("$reduce_or", {"A": bits, "Y": y},
                      {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1})
        return y

    def add_net(self, name, bits):
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def register_name(self, bit, cell_name, gate_prefixes):
        # The declaring module is the deepest alias of the flop output,
        # other than the enable port of a clock gate wrapper.
        candidates = [item for item in self.names.get(bit, [])
                      if not item[0].startswith(gate_prefixes)]
        if not candidates:
            return cell_name, 0
        return min(candidates, key=lambda item: (-item[0].count("."), len(item[0])))

    def write(self, top, path):
        with open(path, "w") as file:
            json.dump({"creator": "gating_proof.py", "modules": {top: self.module}}, file)


FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe"}


def resolve_clocks(netlist, proof):
    # Each gate becomes an enable GATE | SCE on every flop below it. The
    # latch passes the GATE value of the cycle to the following rising
    # edge, so the gated clock has an edge exactly when the enable was high.
    root = netlist.bits(proof["clock"])[0]
    free_roots = {netlist.bits(name)[0] for name in proof.get("free_clocks", [])}
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = (name, cell)
    gate_enable = {}
    for gclk, (name, cell) in gates.items():
        gate_enable[gclk] = netlist.gate("$or", cell["connections"]["GATE"],
                                         cell["connections"]["SCE"])[0]

    flops = []
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        if kind.startswith("$") and "CLK" in cell["connections"] and kind not in FLOP_TYPES:
            raise ProofError(f"unsupported flop type {kind} ({name})")
        if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
            raise ProofError(f"latch {name} in the domain")
        if kind not in FLOP_TYPES:
            continue
        if parameter(cell, "CLK_POLARITY") != 1:
            raise ProofError(f"flop {name} on a falling edge")
        clock = cell["connections"]["CLK"][0]
        chain = []
        enables = []
        while clock in gates:
            chain.append(gates[clock][0])
            enables.append(gate_enable[clock])
            clock = gates[clock][1]["connections"]["CLK"][0]
        if clock in free_roots:
            flops.append({"name": name, "cell": cell, "free": True})
            continue
        if clock != root:
            raise ProofError(f"flop {name} on a clock other than {proof['clock']}")
        if kind in ("$dffe", "$adffe"):
            enable = cell["connections"]["EN"]
            if parameter(cell, "EN_POLARITY") == 0:
                enable = netlist.gate("$not", enable)
            enables.append(enable[0])
        flops.append({"name": name, "cell": cell, "free": False,
                      "enable": netlist.reduce_and(enables)})
    for name, _ in gates.values():
        del netlist.cells[name]
    netlist.gate_prefixes = tuple(name.rpartition(".")[0] + "." for name, _ in gates.values()
                                  if "." in name)

    # A gated clock must reach flops and other gates only.
    gated = set(gates)
    flop_cells = {flop["name"] for flop in flops}
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and gated & set(bits):
                if not (name in flop_cells and port == "CLK"):
                    raise ProofError(f"gated clock used as data by {name}")
    for name, entry in netlist.module["ports"].items():
        if entry["direction"] == "output" and gated & set(entry["bits"]):
            raise ProofError(f"gated clock on port {name}")
    return flops


def check_reset(netlist, flop, reset_bits):
    cell = flop["cell"]
    if cell["type"] in ("$adff", "$adffe"):
        if reset_bits is not None and (cell["connections"]["ARST"] != reset_bits
                                       or parameter(cell, "ARST_POLARITY") != 0):
            raise ProofError(f"flop {flop['name']} reset by other than the reset port")


def build_hold(module, proof, path):
    netlist = Netlist(module)
    flops = resolve_clocks(netlist, proof)
    reset_bits = netlist.bits(proof["reset"])

    # Each flop is cut: its output becomes free and its next state is
    # compared with it.
    change = []
    registers = []
    for flop in flops:
        check_reset(netlist, flop, reset_bits)
        cell = flop["cell"]
        q = cell["connections"]["Q"]
        next_state = netlist.mux(q, cell["connections"]["D"], flop["enable"])
        change += netlist.gate("$xor", next_state, q)
        for bit in q:
            registers.append(netlist.register_name(bit, flop["name"], netlist.gate_prefixes))
        del netlist.cells[flop["name"]]
    netlist.add_net("gating_hypothesis",
                    implications(netlist, proof.get("hypotheses", []), "hypotheses"))
    mask = netlist.new_bits(len(change))
    netlist.add_net("gating_change", change)
    netlist.add_net("gating_mask", mask)
    netlist.add_net("gating_check", netlist.gate("$and", change, netlist.gate("$not", mask)))
    netlist.write(proof["top"], path)
    return registers


def implications(netlist, pairs, label):
    antecedent = []
    consequent = []
    for left, right in pairs:
        left_bits = netlist.bits(left)
        right_bits = netlist.bits(right)
        if len(right_bits) == 1:
            right_bits = right_bits * len(left_bits)
        antecedent += left_bits
        consequent += right_bits
    if len(antecedent) != len(consequent):
        raise ProofError(f"{label} has sides of unequal width")
    holds = netlist.gate("$or", netlist.gate("$not", antecedent), consequent)
    return netlist.reduce_and(holds)


def build_sequential(module, proof, path, invariants):
    netlist = Netlist(module)
    flops = resolve_clocks(netlist, proof)

    # Flops of the register clock are cut and free in every step. Those of
    # the core clock become plain flops, reset released, and their reset
    # values are collected for the base checks.
    reset_state = []
    reset_value = ""
    for flop in flops:
        cell = flop["cell"]
        q = cell["connections"]["Q"]
        if flop["free"]:
            del netlist.cells[flop["name"]]
            continue
        if cell["type"] in ("$adff", "$adffe"):
            reset_state += q
            value = cell["parameters"]["ARST_VALUE"]
            if not re.fullmatch(r"[01]+", value):
                raise ProofError(f"flop {flop['name']} without a defined reset value")
            reset_value = value + reset_value
        d = netlist.mux(q, cell["connections"]["D"], flop["enable"])
        cell["type"] = "$dff"
        cell["parameters"] = {"CLK_POLARITY": "1", "WIDTH": format(len(q), "032b")}
        cell["connections"] = {"CLK": netlist.bits(proof["clock"]), "D": d, "Q": q}
        cell["port_directions"] = {"CLK": "input", "D": "input", "Q": "output"}
    netlist.add_net("gating_reset_state", reset_state)

    for invariant in invariants:
        netlist.add_net("gating_" + invariant["name"],
                        implications(netlist, invariant["implies"], invariant["name"]))
    netlist.write(proof["top"], path)
    return f"{len(reset_state)}'b{reset_value}"


def equals(netlist, settings):
    terms = []
    for name, value in settings.items():
        bits = netlist.bits(name)
        pattern = [str((value >> index) & 1) for index in range(len(bits))]
        terms += netlist.gate("$xnor", bits, pattern)
    return netlist.reduce_and(terms)


def conjunction(netlist, terms):
    # A term is a net or a bit, with ~ for its inverse and | for the OR
    # of its bits.
    result = None
    for term in terms:
        bits = netlist.bits(term.lstrip("~|"))
        if term.lstrip("~").startswith("|"):
            bits = netlist.reduce_or(bits)
        if term.startswith("~"):
            bits = netlist.gate("$not", bits)
        result = bits if result is None else netlist.gate("$and", result, bits)
    return result


def next_cycle(netlist, rule, clock):
    # A registered copy of the condition, zero in the first cycle
    condition = conjunction(netlist, rule["if"])
    held = netlist.new_bits(len(condition))
    netlist.add_cell("$dff", {"CLK": clock, "D": condition, "Y": held},
                     {"CLK_POLARITY": 1, "WIDTH": len(condition)})
    cell = netlist.cells[f"$gating${netlist.cell_count}"]
    cell["connections"]["Q"] = cell["connections"].pop("Y")
    cell["port_directions"] = {"CLK": "input", "D": "input", "Q": "output"}
    netlist.netnames[f"gating_assume_{netlist.cell_count}"] = {
        "hide_name": 0, "bits": held, "attributes": {"init": "0" * len(held)}}
    consequent = conjunction(netlist, rule["then"])
    return netlist.gate("$or", netlist.gate("$not", held), consequent)


def lemma_holds(netlist, lemma):
    condition = conjunction(netlist, lemma["if"])
    consequent = conjunction(netlist, lemma["then"])
    if len(condition) != len(consequent):
        raise ProofError(f"lemma '{lemma['text']}' has sides of unequal width")
    return netlist.reduce_and(netlist.gate("$or", netlist.gate("$not", condition), consequent))


def build_reach(module, proof, path, listed, lemmas=None):
    netlist = Netlist(module)
    flops = resolve_clocks(netlist, proof)
    reset_bits = netlist.bits(proof["reset"])
    clock = netlist.bits(proof["clock"])

    # Flops keep their state and start from their reset values. Flops
    # without a reset start free, as after power-up.
    change = []
    registers = []
    for number, flop in enumerate(flops):
        check_reset(netlist, flop, reset_bits)
        cell = flop["cell"]
        q = cell["connections"]["Q"]
        d = netlist.mux(q, cell["connections"]["D"], flop["enable"])
        change += netlist.gate("$xor", d, q)
        for bit in q:
            registers.append(netlist.register_name(bit, flop["name"], netlist.gate_prefixes))
        if cell["type"] in ("$adff", "$adffe"):
            value = cell["parameters"]["ARST_VALUE"]
            if not re.fullmatch(r"[01]+", value):
                raise ProofError(f"flop {flop['name']} without a defined reset value")
            netlist.netnames[f"gating_state_{number}"] = {
                "hide_name": 0, "bits": q, "attributes": {"init": value}}
        cell["type"] = "$dff"
        cell["parameters"] = {"CLK_POLARITY": "1", "WIDTH": format(len(q), "032b")}
        cell["connections"] = {"CLK": clock, "D": d, "Q": q}
        cell["port_directions"] = {"CLK": "input", "D": "input", "Q": "output"}

    # Environment
    holds = [equals(netlist, proof["settings"])[0]]
    holds += implications(netlist, proof.get("assume", []), "assumptions")
    for rule in proof.get("assume_next", []):
        holds += netlist.reduce_and(next_cycle(netlist, rule, clock))
    if lemmas == "assume":
        for lemma in proof.get("lemmas", []):
            holds += lemma_holds(netlist, lemma)
    netlist.add_cell("$assume", {"A": netlist.reduce_and(holds), "EN": ["1"]}, {})

    # Properties: the lemmas alone, or the rules the unit guarantees to
    # its neighbours, then one hold check for each listed register and
    # one for all others
    properties = []
    if lemmas == "prove":
        for number, lemma in enumerate(proof["lemmas"]):
            properties.append((f"lemma {number}", lemma_holds(netlist, lemma)))
    else:
        for number, rule in enumerate(proof.get("assert_next", [])):
            properties.append((f"rule {number}", netlist.reduce_and(next_cycle(netlist, rule, clock))))
    checks = {}
    if proof.get("closed") and lemmas != "prove":
        closed = equals(netlist, proof["closed"])
        for position, (name, _) in enumerate(registers):
            key = name if listed(name) else None
            checks.setdefault(key, []).append(change[position])
        for name, bits in sorted(checks.items(), key=lambda item: item[0] or ""):
            held = netlist.gate("$not", netlist.gate("$and", closed, netlist.reduce_or(bits)))
            properties.append((name, held))
    for number, (_, held) in enumerate(properties):
        netlist.cells[f"gating_property_{number}"] = {
            "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": held, "EN": ["1"]}}
    netlist.write(proof["top"], path)
    return registers, [name for name, _ in properties]


# ==============================================================
# Proof runs
# ==============================================================

def settings_text(settings):
    return " ".join(f"-set {name} {value}" for name, value in settings.items())


def run_hold(proof, rtl_files):
    work = os.path.join(args.work, proof["name"])
    os.makedirs(work, exist_ok=True)
    start = time.time()
    module = elaborate(proof, rtl_files, work)
    design = os.path.join(work, "hold.json")
    registers = build_hold(module, proof, design)

    # Each model names some flops that change. They are masked and the
    # proof is run again until none is left.
    width = len(registers)
    changed = set()
    rounds = 0
    while True:
        rounds += 1
        mask = "".join("1" if index in changed else "0" for index in reversed(range(width)))
        stem = f"sat_{rounds:02d}"
        model = os.path.join(work, stem + ".json")
        if os.path.exists(model):
            os.remove(model)
        text = run_yosys([
            f"read_json {design}",
            f"sat -timeout {args.timeout} -prove gating_check {width}'b0 "
            f"-set gating_mask {width}'b{mask} -set gating_hypothesis 1 "
            f"{settings_text(proof['settings'])} "
            f"-show gating_change -dump_json {model}",
        ], work, stem, args.timeout + 60)
        if sat_verdict(text, stem):
            break
        found = model_bits(model, "gating_change", width)
        new = found - changed
        if not new:
            raise ProofError(f"{stem}: model shows no new change")
        changed |= new
    # The hypotheses are shown by induction over the edges of the unit.
    verdicts = []
    if proof.get("hypotheses"):
        invariant = {"name": "hypothesis", "checks": ["base", "step"], "hypothesis": True,
                     "implies": proof["hypotheses"]}
        sequential = dict(proof, settings={"test_mode": 0, "rst_n": 1})
        results, _ = run_invariants(sequential, [invariant], rtl_files,
                                    os.path.join(work, "hypothesis"))
        verdicts = results[0]["verdicts"]
    return {
        "name": proof["name"],
        "verdicts": verdicts,
        "registers": registers,
        "changed": sorted(changed),
        "rounds": rounds,
        "seconds": time.time() - start,
    }


SBY_FILE = """[options]
mode prove
vcd off
timeout {timeout}

[engines]
abc --keep-going pdr

[script]
read_json reach.json
prep -top {top}
techmap
opt -fast
setundef -anyseq

[files]
reach.json
"""


def run_sby(proof, design, work, names):
    with open(os.path.join(work, "reach.sby"), "w") as file:
        file.write(SBY_FILE.format(timeout=args.reach_timeout, top=proof["top"]))
    shutil.copy(design, os.path.join(work, "reach.json"))
    try:
        result = subprocess.run(["sby", "-f", "reach.sby"], cwd=work, capture_output=True,
                                text=True, timeout=args.reach_timeout + 120)
    except FileNotFoundError:
        raise ProofError("sby not found")
    except subprocess.TimeoutExpired:
        raise ProofError(f"sby timed out after {args.reach_timeout + 120} s")
    with open(os.path.join(work, "sby.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if "DONE (ERROR" in result.stdout or result.returncode not in (0, 2, 8):
        raise ProofError(f"sby exit {result.returncode}, see {work}/sby.log")

    # The order of the AIGER outputs is the order of the asserts in the map.
    with open(os.path.join(work, "reach", "model", "design_aiger.ywa")) as file:
        order = [int(path[-1].rpartition("_")[2]) for path in json.load(file)["asserts"]]
    if sorted(order) != list(range(len(names))):
        raise ProofError("sby lost a property")
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.search(r"Proved output +(\d+) in frame", line)
        if match:
            verdicts[order[int(match.group(1))]] = "proven"
        match = re.search(r"Output +(\d+) was asserted in frame +(\d+)", line)
        if match:
            verdicts[order[int(match.group(1))]] = f"fails in cycle {match.group(2)}"
    return {name: verdicts.get(number, "undecided") for number, name in enumerate(names)}


def run_reach(proof, rtl_files, entries):
    work = os.path.join(args.work, proof["name"])
    os.makedirs(work, exist_ok=True)
    start = time.time()
    module = elaborate(proof, rtl_files, work)

    # Lemmas, on their own model. The hold checks assume them only once
    # every one is proven.
    lemmas = []
    assumed = None
    if proof.get("lemmas"):
        lemma_work = os.path.join(work, "lemmas")
        os.makedirs(lemma_work, exist_ok=True)
        design = os.path.join(lemma_work, "reach_design.json")
        _, names = build_reach(json.loads(json.dumps(module)), proof, design, lambda name: False, "prove")
        lemmas = list(run_sby(proof, design, lemma_work, names).items())
        open_lemmas = [f"{name} ({proof['lemmas'][int(name.split()[1])]['text']}) {verdict}"
                       for name, verdict in lemmas if verdict != "proven"]
        if open_lemmas:
            raise ProofError("; ".join(open_lemmas) + "; hold checks not run")
        assumed = "assume"

    patterns = [entry["pattern"] for entry in entries or [] if entry["domain"] == proof["name"]]
    design = os.path.join(work, "reach_design.json")
    registers, names = build_reach(json.loads(json.dumps(module)), proof, design,
                                   lambda name: any(pattern.fullmatch(name) for pattern in patterns),
                                   assumed)
    verdicts = run_sby(proof, design, work, names)

    # A change outside the list is named by a second run with one check
    # for each register.
    runs = 1
    if verdicts.get(None, "proven") != "proven":
        runs += 1
        each = os.path.join(work, "each")
        os.makedirs(each, exist_ok=True)
        registers, names = build_reach(module, proof, os.path.join(each, "reach_design.json"),
                                       lambda name: True, assumed)
        verdicts.update(run_sby(proof, os.path.join(each, "reach_design.json"), each, names))
    changed = [position for position, (name, _) in enumerate(registers)
               if verdicts.get(name, "proven").startswith("fails")]
    open_checks = [name or "unlisted registers" for name, verdict in verdicts.items()
                   if verdict == "undecided" or (name is None and runs == 1 and verdict != "proven")]
    rules = [(name, verdict) for name, verdict in verdicts.items()
             if isinstance(name, str) and name.startswith("rule ")]
    return {
        "name": proof["name"],
        "verdicts": [],
        "lemmas": lemmas,
        "rules": rules,
        "undecided": sorted(set(open_checks)),
        "registers": registers,
        "changed": changed,
        "rounds": runs + (1 if lemmas else 0),
        "seconds": time.time() - start,
    }


def model_bits(path, signal, width):
    with open(path) as file:
        wave = json.load(file)
    for entry in wave["signal"]:
        if entry["name"].lstrip("\\") == signal:
            value = entry["data"][0] if entry.get("data") else entry["wave"]
            value = value.strip()
            if len(value) != width or not re.fullmatch(r"[01]+", value):
                raise ProofError(f"{path}: unreadable value of {signal}")
            return {width - 1 - position for position, bit in enumerate(value) if bit == "1"}
    raise ProofError(f"{path}: no {signal}")


def run_invariants(proof, invariants, rtl_files, work):
    os.makedirs(work, exist_ok=True)
    start = time.time()
    module = elaborate(proof, rtl_files, work)
    design = os.path.join(work, "sequential.json")
    reset_value = build_sequential(module, proof, design, invariants)
    settings = settings_text(proof["settings"])
    results = []
    for invariant in invariants:
        signal = "gating_" + invariant["name"]
        verdicts = []
        for check in invariant["checks"]:
            stem = f"{invariant['name']}_{check}"
            if check == "base":
                command = f"sat -seq 1 -prove {signal} 1 -set gating_reset_state {reset_value} {settings}"
            elif check == "any":
                command = f"sat -seq 1 -prove {signal} 1 {settings}"
            else:
                hypothesis = f"-set-at 1 {signal} 1 " if invariant["hypothesis"] else ""
                command = f"sat -seq 2 {hypothesis}-prove-skip 1 -prove {signal} 1 {settings}"
            text = run_yosys([f"read_json {design}", f"{command} -timeout {args.timeout}"],
                             work, stem, args.timeout + 60)
            verdicts.append((check, sat_verdict(text, stem)))
        results.append({"name": invariant["name"], "verdicts": verdicts})
    return results, time.time() - start


def run_top(rtl_files):
    return run_invariants(TOP_PROOF, INVARIANTS, rtl_files, os.path.join(args.work, "top"))


# ==============================================================
# Exceptions
# ==============================================================

def read_exceptions(path, domains):
    entries = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\S+)\s+(\S+)\s+(\S.*)", text)
            if not match or match.group(1) not in domains:
                raise ProofError(f"{path}:{number}: unparsed line")
            pattern = "".join(".*" if part == "*" else re.escape(part)
                              for part in re.split(r"(\*)", match.group(2)))
            entries.append({"domain": match.group(1), "name": match.group(2),
                            "pattern": re.compile(pattern), "reason": match.group(3),
                            "line": number})
    return entries


def bit_ranges(indices):
    indices = sorted(indices)
    ranges = []
    for index in indices:
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(str(high) if low == high else f"{high}:{low}" for low, high in ranges)


def judge(result, entries):
    registers = {}
    for position, (name, index) in enumerate(result["registers"]):
        registers.setdefault(name, {"bits": [], "changed": []})["bits"].append(index)
        if position in result["changed"]:
            registers[name]["changed"].append(index)
    mine = [entry for entry in entries if entry["domain"] == result["name"]]
    problems = []
    lines = []
    for name, register in sorted(registers.items()):
        if not register["changed"]:
            continue
        bits = f"[{bit_ranges(register['changed'])}]"
        listed = [entry for entry in mine if entry["pattern"].fullmatch(name)]
        if listed:
            lines.append(f"  changed {name} {bits} listed (line {listed[0]['line']})")
        else:
            lines.append(f"  changed {name} {bits} NOT LISTED")
            problems.append(f"{name} changes and is not listed")
    for entry in mine:
        matched = [name for name in registers if entry["pattern"].fullmatch(name)]
        if not matched:
            lines.append(f"  listed {entry['name']} matches no flop")
            problems.append(f"{entry['name']} matches no flop")
        elif not any(registers[name]["changed"] for name in matched):
            lines.append(f"  listed {entry['name']} never changes")
            problems.append(f"{entry['name']} never changes")
    return problems, lines, len(registers), len(result["registers"])


# ==============================================================
# Main
# ==============================================================

rtl_files = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
if not rtl_files:
    sys.exit(f"FAIL gating: no RTL in {args.rtl}")
os.makedirs(args.work, exist_ok=True)
selected = [proof for proof in HOLD_PROOFS if not args.only or proof["name"] in args.only]
with_invariants = not args.only or "invariants" in args.only

failures = 0
total = 0
try:
    entries = read_exceptions(args.exceptions, {proof["name"] for proof in HOLD_PROOFS})
except (OSError, ProofError) as error:
    print(f"FAIL gating exceptions: {error}")
    entries = None
    failures += 1

with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
    hold_jobs = [(proof, pool.submit(run_reach, proof, rtl_files, entries) if proof.get("reach")
                  else pool.submit(run_hold, proof, rtl_files)) for proof in selected]
    top_job = pool.submit(run_top, rtl_files) if with_invariants else None

    for proof, job in hold_jobs:
        total += 1
        try:
            result = job.result()
        except (ProofError, OSError, KeyError, ValueError) as error:
            print(f"FAIL gating {proof['name']}: {type(error).__name__} {error}")
            failures += 1
            continue
        if entries is None:
            print(f"FAIL gating {proof['name']}: no exception list")
            failures += 1
            continue
        problems, lines, register_count, bit_count = judge(result, entries)
        for check, verdict in result["verdicts"]:
            lines.insert(0, f"  hypothesis {check} {'proven' if verdict else 'FAILS'}")
            if not verdict:
                problems.append(f"hypothesis {check} fails")
        for name, verdict in result.get("rules", []):
            lines.insert(0, f"  {name} {proof['assert_next'][int(name.split()[1])]['text']} {verdict}")
            if verdict != "proven":
                problems.append(f"{name} {verdict}")
        lines[0:0] = [f"  {name} {proof['lemmas'][int(name.split()[1])]['text']} {verdict}"
                      for name, verdict in result.get("lemmas", [])]
        for name in result.get("undecided", []):
            lines.insert(0, f"  {name} undecided")
            problems.append(f"{name} undecided")
        summary = (f"{register_count} registers, {bit_count} flops, {len(result['changed'])} change, "
                   f"{result['rounds']} {'sby' if proof.get('reach') else 'SAT'} runs, {result['seconds']:.0f} s")
        if problems:
            failures += 1
            shown = "; ".join(problems[:3]) + (f"; {len(problems) - 3} more" if len(problems) > 3 else "")
            print(f"FAIL gating {proof['name']}: {shown} ({summary})")
        else:
            print(f"PASS gating {proof['name']}: every flop holds or is listed ({summary})")
        for line in lines:
            print(line)

    if top_job is not None:
        try:
            results, seconds = top_job.result()
        except (ProofError, OSError, KeyError, ValueError) as error:
            total += 1
            failures += 1
            print(f"FAIL gating invariants: {error}")
        else:
            for result in results:
                total += 1
                text = ", ".join(f"{check} {'proven' if verdict else 'FAILS'}"
                                 for check, verdict in result["verdicts"])
                if all(verdict for _, verdict in result["verdicts"]):
                    print(f"PASS gating invariant {result['name']}: {text}")
                else:
                    failures += 1
                    print(f"FAIL gating invariant {result['name']}: {text}")
            print(f"INFO gating invariants: {seconds:.0f} s")

if failures:
    print(f"FAIL gating: {failures} of {total} proofs failed")
    sys.exit(1)
print(f"PASS gating: {total} of {total} proofs")
