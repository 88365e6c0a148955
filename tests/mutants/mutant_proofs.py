#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_proofs.py      Own proofs of the top's surviving mutants
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import copy
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
# The clk domain's reset logic is in every scope, so that every proof starts
# from the reset that the pins give. So are the SRAM wrappers, whose model
# compares the accesses of the two designs.
RESET_LOGIC = {"u_reset_synchronizer", "u_reset_tree"}
FLOP_TYPES = {"$dff", "$dffe", "$aldff", "$aldffe", "$adff", "$adffe"}
# Solver processes at once, the guarantees' included (--jobs)
SOLVER_SLOTS = threading.BoundedSemaphore(4)


class ProofError(Exception):
    pass


# ----------------------------------------------------------------------
# Change text
# ----------------------------------------------------------------------

# A change names its place, the signal, the kind and where the kind acts.
# Forms that are not listed here fail the check.
CHANGE = re.compile(
    r"^(?P<file>[^:]+):(?P<line>\d+): (?P<signal>[A-Za-z_][\w.\[\]]*) "
    r"(?P<kind>is never reset|inverted|stuck at [01])"
    r"(?: at pin (?P<pin>\w+) of (?P<cell>[\w.\[\]]+))?"
    r"(?: (?P<place>in|as the condition of) '(?P<text>.*)')?"
    r"(?:, in the logic of (?P<target>[\w.\[\]]+))?$")


def parse_change(text):
    match = CHANGE.match(text.strip())
    if not match:
        raise ProofError(f"unknown change kind: {text}")
    change = match.groupdict()
    change["line"] = int(change["line"])
    change["text_form"] = text.strip()
    return change


# ----------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]
        self.next_bit = 1 + max(bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def net_bits(self, name):
        base, index = name, None
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if name not in self.nets and match:
            base, index = match.group(1), int(match.group(2))
        if base not in self.nets:
            raise ProofError(f"no net {name} in the design")
        bits = self.nets[base]["bits"]
        if index is None:
            return bits
        offset = self.nets[base].get("offset", 0)
        return [bits[index - offset]]

    def outputs(self, cell):
        directions = cell.get("port_directions", {})
        return [port for port in cell["connections"] if directions.get(port) == "output"]

    def inputs(self, cell):
        directions = cell.get("port_directions", {})
        return [port for port in cell["connections"] if directions.get(port) != "output"]

    def drivers(self):
        driver = {}
        for name, cell in self.cells.items():
            for port in self.outputs(cell):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
        return driver

    def add_cell(self, name, kind, parameters, connections, directions, scope=""):
        attributes = {"scopename": scope.replace(".", " ")} if scope else {}
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": attributes,
                            "port_directions": directions, "connections": connections}


def width_parameter(width):
    return format(width, "032b")


def scope_of(name, cell):
    scope = cell["attributes"].get("scopename") or cell["attributes"].get("hdlname", "")
    if "scopename" not in cell["attributes"] and scope:
        scope = " ".join(scope.split(" ")[:-1])
    return scope.split(" ")[0] if scope else ""


def src_lines(cell):
    places = []
    for part in cell["attributes"].get("src", "").split("|"):
        match = re.match(r"^(.*):(\d+)\.", part)
        if match:
            places.append((match.group(1), int(match.group(2))))
    return places


# ----------------------------------------------------------------------
# Mutation
# ----------------------------------------------------------------------

def fan_in_cells(netlist, bits):
    driver = netlist.drivers()
    seen, stack = set(), [bit for bit in bits if isinstance(bit, int)]
    visited = set()
    while stack:
        bit = stack.pop()
        if bit in visited or bit not in driver:
            continue
        visited.add(bit)
        name = driver[bit]
        if name in seen:
            continue
        seen.add(name)
        cell = netlist.cells[name]
        if cell["type"] in FLOP_TYPES:
            for port in ("D", "EN"):
                stack.extend(cell["connections"].get(port, []))
            continue
        for port in netlist.inputs(cell):
            stack.extend(cell["connections"][port])
    return seen


def mutated_bits(netlist, bits, kind):
    if kind == "stuck at 0":
        return ["0"] * len(bits)
    if kind == "stuck at 1":
        return ["1"] * len(bits)
    inverted = netlist.new_bits(len(bits))
    netlist.add_cell(f"$mutant$not${netlist.next_bit}", "$not",
                     {"A_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(len(bits)),
                      "Y_WIDTH": width_parameter(len(bits))},
                     {"A": list(bits), "Y": inverted}, {"A": "input", "Y": "output"})
    return inverted


def reconnect(cell, port, bits, replacement):
    mapping = dict(zip(bits, replacement))
    connection = cell["connections"][port]
    changed = [mapping.get(bit, bit) if isinstance(bit, int) else bit for bit in connection]
    if changed == connection:
        return False
    cell["connections"][port] = changed
    return True


def apply_mutation(netlist, change):
    kind = change["kind"]
    bits = netlist.net_bits(change["signal"])

    # Lost reset: the flops of the signal keep their clock and data only
    if kind == "is never reset":
        found = []
        for name, cell in list(netlist.cells.items()):
            if cell["type"] not in FLOP_TYPES:
                continue
            if not set(bits) & set(cell["connections"]["Q"]):
                continue
            if cell["type"] not in ("$aldff", "$adff"):
                raise ProofError(f"{change['signal']}: flop {name} has no reset to remove")
            cell["type"] = "$dff"
            cell["parameters"] = {"CLK_POLARITY": cell["parameters"]["CLK_POLARITY"],
                                  "WIDTH": cell["parameters"]["WIDTH"]}
            for port in ("AD", "ALOAD", "ARST"):
                cell["connections"].pop(port, None)
                cell["port_directions"].pop(port, None)
            found.append(name)
        if not found:
            raise ProofError(f"{change['signal']}: no flop found")
        return f"{len(found)} flop cells lose their reset", set(found)

    replacement = mutated_bits(netlist, bits, kind)

    # One pin of one named cell
    if change["pin"]:
        cell = netlist.cells.get(change["cell"])
        if cell is None or change["pin"] not in cell["connections"]:
            raise ProofError(f"no pin {change['pin']} of {change['cell']}")
        if not reconnect(cell, change["pin"], bits, replacement):
            raise ProofError(f"pin {change['pin']} of {change['cell']} does not carry {change['signal']}")
        return f"pin {change['pin']} of {change['cell']}", set()

    # The signal where the statement of the given line reads it
    if change["place"]:
        candidates = []
        cone = fan_in_cells(netlist, netlist.net_bits(change["target"])) if change["target"] else None
        for name, cell in netlist.cells.items():
            if cell["type"] in FLOP_TYPES or name.startswith("$mutant$"):
                continue
            if not any(line == change["line"] and os.path.realpath(path) == os.path.realpath(change["file"])
                       for path, line in src_lines(cell)):
                continue
            if cone is not None and name not in cone:
                continue
            ports = ["S"] if change["place"] == "as the condition of" else netlist.inputs(cell)
            ports = [port for port in ports if set(bits) & set(cell["connections"].get(port, []))]
            candidates.extend((name, port) for port in ports)
        if not candidates:
            raise ProofError(f"no cell of line {change['line']} reads {change['signal']}")
        if len(candidates) > 1:
            raise ProofError(f"{len(candidates)} places match: {candidates}")
        name, port = candidates[0]
        reconnect(netlist.cells[name], port, bits, replacement)
        return f"pin {port} of {name}", set()

    # The signal itself, for every reader
    count = 0
    for name, cell in list(netlist.cells.items()):
        if name.startswith("$mutant$"):
            continue
        for port in netlist.inputs(cell):
            count += reconnect(cell, port, bits, replacement)
    for port in netlist.ports.values():
        if port["direction"] == "output":
            mapping = dict(zip(bits, replacement))
            port["bits"] = [mapping.get(bit, bit) if isinstance(bit, int) else bit for bit in port["bits"]]
    return f"{count} readers of {change['signal']}", set()


# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

def enable_clock_gates(netlist):
    """Flops behind gate cells take the root clock and the AND of GATE | SCE of every gate on the chain."""
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"].startswith("sky130_fd_sc_hd__sdlclkp"):
            connections = cell["connections"]
            enable = netlist.new_bits(1)
            netlist.add_cell(f"{name}$enable", "$or",
                             {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0),
                              "A_WIDTH": width_parameter(1), "B_WIDTH": width_parameter(1),
                              "Y_WIDTH": width_parameter(1)},
                             {"A": connections["GATE"], "B": connections["SCE"], "Y": enable},
                             {"A": "input", "B": "input", "Y": "output"}, scope_of(name, cell))
            gates[connections["GCLK"][0]] = (connections["CLK"][0], enable[0], name)

    # Chains. A gate whose clock is another gate's output takes the root
    # clock and the AND of both enables. Its latch is transparent while
    # that output is low, also while the outer gate is closed, so at each
    # edge of the root clock it holds the enable of that edge, as a single
    # gate's latch does.
    clocks = {bit for port in netlist.ports.values() if port["direction"] == "input"
              for bit in port["bits"] if isinstance(bit, int)}
    chains = {}
    for output in gates:
        path, clock = [], output
        while clock in gates and clock not in chains:
            if clock in path:
                raise ProofError(f"clock gate {gates[output][2]} lies in a loop of gates")
            path.append(clock)
            clock = gates[clock][0]
        root, enable = chains[clock] if clock in chains else (clock, None)
        if root not in clocks:
            raise ProofError(f"clock gate {gates[path[-1]][2]} is clocked by a net that is no input of the design")
        for gate_output in reversed(path):
            _, own, name = gates[gate_output]
            if enable is not None:
                both = netlist.new_bits(1)
                netlist.add_cell(f"{name}$chain", "$and",
                                 {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0),
                                  "A_WIDTH": width_parameter(1), "B_WIDTH": width_parameter(1),
                                  "Y_WIDTH": width_parameter(1)},
                                 {"A": [enable], "B": [own], "Y": both},
                                 {"A": "input", "B": "input", "Y": "output"},
                                 scope_of(name, netlist.cells[name]))
                own = both[0]
            chains[gate_output] = (root, own)
            enable = own

    count = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in FLOP_TYPES:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in chains:
            continue
        source, enable = chains[clock]
        cell["connections"]["CLK"] = [source]
        if "EN" in cell["connections"]:
            both = netlist.new_bits(1)
            netlist.add_cell(f"{name}$gated", "$and",
                             {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0),
                              "A_WIDTH": width_parameter(1), "B_WIDTH": width_parameter(1),
                              "Y_WIDTH": width_parameter(1)},
                             {"A": cell["connections"]["EN"], "B": [enable], "Y": both},
                             {"A": "input", "B": "input", "Y": "output"}, scope_of(name, cell))
            cell["connections"]["EN"] = both
        else:
            cell["type"] = cell["type"] + "e"
            cell["parameters"]["EN_POLARITY"] = width_parameter(1)
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
        count += 1
    for name in [name for name, cell in netlist.cells.items() if cell["type"].startswith("sky130_fd_sc_hd__sdlclkp")]:
        del netlist.cells[name]
    return count


# ----------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------

class Miter:
    """Both designs in one module, sharing the top's inputs, the cut signals and the cells the change does not reach."""

    def __init__(self, gold, gate, keep, cut_clocks, mutated, compare=True, asserted=(), assumed=(), points=(),
                 merged=()):
        self.mutated = mutated
        self.compare = compare
        self.asserted = list(asserted)
        self.assumed = list(assumed)
        self.points = list(points)
        self.merged = list(merged)
        self.shared_names = set()
        self.forced = set()
        self.module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": {},
                       "netnames": {}}
        self.next_bit = 2
        self.checks = []
        self.shared = {}
        self.gold, self.gate = gold, gate
        self.keep = keep
        self.cut_clocks = cut_clocks
        self.maps = {}

    def bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, name, kind, parameters, connections, directions):
        self.module["cells"][name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                                      "port_directions": directions, "connections": connections}

    def unary(self, kind, a, width=1):
        y = self.bits(width)
        self.cell(f"$miter${len(self.module['cells'])}", kind,
                  {"A_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(len(a)), "Y_WIDTH": width_parameter(width)},
                  {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def binary(self, kind, a, b, width=1):
        y = self.bits(width)
        self.cell(f"$miter${len(self.module['cells'])}", kind,
                  {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(len(a)),
                   "B_WIDTH": width_parameter(len(b)), "Y_WIDTH": width_parameter(width)},
                  {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def free(self, width, kind="$anyseq"):
        y = self.bits(width)
        self.cell(f"$miter$free{len(self.module['cells'])}", kind, {"WIDTH": width_parameter(width)},
                  {"Y": y}, {"Y": "output"})
        return y

    def check(self, label, gold_bits, gate_bits, condition=None):
        same = self.binary("$eq", gold_bits, gate_bits)
        if condition is not None:
            same = self.binary("$logic_or", self.unary("$logic_not", condition), same)
        self.checks.append((label, same))

    def cut(self, netlist, name, cell):
        if cell["type"] in FLOP_TYPES and cell["connections"]["CLK"][0] in self.cut_clocks:
            return True
        return cell["type"] not in ("$scopeinfo",) and scope_of(name, cell) not in self.keep \
            and scope_of(name, cell) != ""

    def build(self, top_ports):
        # Top inputs are shared, every other bit is the design's own
        for port_name, port in top_ports.items():
            if port["direction"] == "input":
                bits = self.bits(len(port["bits"]))
                self.module["ports"][port_name] = {"direction": "input", "bits": bits}
                self.shared[port_name] = bits

        cut_outputs = {}
        for label, netlist in (("gold", self.gold), ("gate", self.gate)):
            mapping = {}
            for port_name, port in netlist.ports.items():
                if port["direction"] == "input":
                    for bit, shared in zip(port["bits"], self.shared[port_name]):
                        mapping[bit] = shared
            self.maps[label] = mapping

        def mapped(label, bit):
            if not isinstance(bit, int):
                return "0" if bit == "x" else bit
            mapping = self.maps[label]
            if bit not in mapping:
                mapping[bit] = self.bits(1)[0]
            return mapping[bit]

        # Cut cells: their outputs are free and the same in both designs
        cut_names = {name for name, cell in self.gold.cells.items() if self.cut(self.gold, name, cell)}
        for name in cut_names:
            cell = self.gold.cells[name]
            for port in self.gold.outputs(cell):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int) and bit not in cut_outputs:
                        cut_outputs[bit] = None
        free_bits = self.free(len(cut_outputs)) if cut_outputs else []
        for bit, shared in zip(cut_outputs, free_bits):
            cut_outputs[bit] = shared
            self.maps["gold"][bit] = shared
        for name in cut_names:
            cell, other = self.gold.cells[name], self.gate.cells.get(name)
            if other is None:
                raise ProofError(f"the mutated design has no cell {name}")
            for port in self.gold.outputs(cell):
                for bit, gate_bit in zip(cell["connections"][port], other["connections"][port]):
                    if isinstance(bit, int) and isinstance(gate_bit, int):
                        self.maps["gate"][gate_bit] = cut_outputs[bit]

        # Cut signals that kept logic reads, for the counterexample lists
        read_cut = set()
        for name, cell in self.gold.cells.items():
            if name not in cut_names:
                for port in self.gold.inputs(cell):
                    read_cut.update(bit for bit in cell["connections"][port] if bit in cut_outputs)

        # One name for each cut signal, the shortest
        cut_names_by_bits = {}
        for net_name, net in sorted(self.gold.nets.items(), key=lambda item: (len(item[0]), item[0])):
            if net["bits"] and all(bit in read_cut for bit in net["bits"]):
                cut_names_by_bits.setdefault(tuple(net["bits"]), net_name)

        # Inputs of cut cells that kept logic drives are compared
        gold_driver = self.gold.drivers()
        compared = {}
        for name in cut_names:
            cell = self.gold.cells[name]
            for port in self.gold.inputs(cell):
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int) and bit in gold_driver and gold_driver[bit] not in cut_names:
                        compared.setdefault(bit, (name, port, index))
        missing = [name for name in cut_names if name not in self.gate.cells]
        if missing:
            raise ProofError(f"the mutated design has no cell {missing[0]}")

        # One start state for both designs, but for the flops that the
        # change itself concerns. A shared flop starts at zero and shows a
        # value that both designs share in the first cycle, which keeps the
        # two designs' flops matched for the solver.
        initial = self.bits(1)
        self.cell("$miter$initstate", "$initstate", {}, {"Y": initial}, {"Y": "output"})
        shared_start = {}
        for name, cell in self.gold.cells.items():
            other = self.gate.cells.get(name)
            if name in cut_names or other is None or cell["type"] not in FLOP_TYPES or name in self.mutated:
                continue
            if other["type"] in FLOP_TYPES and len(other["connections"]["Q"]) == len(cell["connections"]["Q"]):
                shared_start[name] = self.free(len(cell["connections"]["Q"]), "$anyconst")

        # Gate cells that equal their gold cell and read only shared bits are
        # not copied. The gate's readers of a merged point read the gold
        # copy, and the gate's own point registers only meet the point check.
        # A first difference of a point still shows in that check, so the
        # merge hides none.
        self.shared_names = self.shared_cells(cut_names)
        own = {}
        for name in self.shared_names:
            gold_cell, gate_cell = self.gold.cells[name], self.gate.cells[name]
            for port in self.gate.outputs(gate_cell):
                for gate_bit, gold_bit in zip(gate_cell["connections"][port], gold_cell["connections"][port]):
                    if isinstance(gate_bit, int):
                        self.maps["gate"][gate_bit] = mapped("gold", gold_bit)

        # The reset pins are low in the first cycle
        for port_name in ("rst_n", "host_rst_n"):
            released = self.binary("$logic_and", self.shared[port_name], self.unary("$logic_not", initial))
            for label in ("gold", "gate"):
                for bit in self.gold.ports[port_name]["bits"]:
                    self.maps[label][bit] = released[0]

        # Both designs' kept cells
        for label, netlist in (("gold", self.gold), ("gate", self.gate)):
            for name, cell in netlist.cells.items():
                if name in cut_names or (label == "gate" and name in self.shared_names - self.forced):
                    continue
                copied = copy.deepcopy(cell)
                copied["connections"] = {port: [mapped(label, bit) for bit in bits]
                                         for port, bits in cell["connections"].items()}
                if label == "gate" and name in self.forced:
                    for port in netlist.outputs(cell):
                        copied["connections"][port] = self.bits(len(cell["connections"][port]))
                        own.update(zip(cell["connections"][port], copied["connections"][port]))
                if name in shared_start or (name in self.mutated and label == "gold"):
                    q = copied["connections"]["Q"]
                    raw = self.bits(len(q))
                    copied["connections"]["Q"] = raw
                    self.module["netnames"][f"{label}.{name}$raw"] = {
                        "hide_name": 1, "bits": raw, "attributes": {"init": "0" * len(raw)}}
                    start = shared_start[name] if name in shared_start else ["0"] * len(q)
                    select = initial
                    if "ALOAD" in copied["connections"]:
                        # A load or reset that acts in the first cycle wins
                        load = copied["connections"]["ALOAD"]
                        if cell["parameters"]["ALOAD_POLARITY"].lstrip("0") == "1":
                            load = self.unary("$logic_not", load)
                        select = self.binary("$logic_and", initial, load)
                    self.cell(f"{label}.{name}$start", "$mux", {"WIDTH": width_parameter(len(q))},
                              {"A": raw, "B": start, "S": select, "Y": q},
                              {"A": "input", "B": "input", "S": "input", "Y": "output"})
                copied["attributes"] = dict(cell["attributes"])
                self.module["cells"][f"{label}.{name}"] = copied
            for net_name, net in netlist.nets.items():
                if label == "gold" and cut_names_by_bits.get(tuple(net["bits"])) == net_name:
                    self.module["netnames"][f"cut.{net_name}"] = {
                        "hide_name": 0, "bits": [cut_outputs[bit] for bit in net["bits"]], "attributes": {}}
                self.module["netnames"][f"{label}.{net_name}"] = {
                    "hide_name": net.get("hide_name", 0),
                    "bits": [mapped(label, bit) for bit in net["bits"]], "attributes": {}}

        # Model read data. A macro whose accesses and edges are the same in
        # both designs gives the same data, unknown values included.
        for net_name in self.gold.nets:
            if re.search(r"\.u_model\.(memory_read\d|unknown_read\d)$", net_name) is None:
                continue
            gold_bits = [mapped("gold", bit) for bit in self.gold.nets[net_name]["bits"]]
            gate_bits = [mapped("gate", bit) for bit in self.gate.nets[net_name]["bits"]]
            if any(bit in gold_driver for bit in self.gold.nets[net_name]["bits"]):
                continue
            value = self.free(len(gold_bits))
            self.connect(gold_bits, value)
            self.connect(gate_bits, value)

        # Lemmas: asserted on a single copy, assumed on both copies
        for net in self.asserted:
            self.cell(f"$lemma$assert${net}", "$assert", {}, {"A": self.lemma_bit(net, "gold", mapped), "EN": ["1"]},
                      {"A": "input", "EN": "input"})
        for net in self.assumed:
            bits = {self.lemma_bit(net, label, mapped)[0] for label in ("gold", "gate")}
            for index, bit in enumerate(sorted(bits)):
                self.cell(f"$lemma$assume${net}${index}", "$assume", {}, {"A": [bit], "EN": ["1"]},
                          {"A": "input", "EN": "input"})
        if not self.compare:
            return len(cut_names), 0, len(shared_start)

        # Points. A point with a condition net of n bits splits into n equal fields,
        # and field k is compared only while bit k of the gold copy is high.
        if self.points:
            for point in self.points:
                net = point if isinstance(point, str) else point["net"]
                gold_bits = [mapped("gold", bit) for bit in self.gold.net_bits(net)]
                gate_bits = [own[bit] if bit in own else mapped("gate", bit) for bit in self.gate.net_bits(net)]
                if isinstance(point, str):
                    self.check(f"point {net}", gold_bits, gate_bits)
                    continue
                when = [mapped("gold", bit) for bit in self.gold.net_bits(point["when"])]
                if len(gold_bits) % len(when):
                    raise ProofError(f"point {net} does not split into {len(when)} fields")
                field = len(gold_bits) // len(when)
                for index, condition in enumerate(when):
                    part = slice(index * field, (index + 1) * field)
                    self.check(f"point {net}[{index}] when {point['when']}", gold_bits[part], gate_bits[part],
                               [condition])
            self.finish_checks()
            return len(cut_names), len(self.points), len(shared_start)

        # Checks: top outputs, inputs of cut logic, and every SRAM access
        for port_name, port in self.gold.ports.items():
            if port["direction"] == "output":
                self.check(f"output {port_name}", [mapped("gold", bit) for bit in port["bits"]],
                           [mapped("gate", bit) for bit in self.gate.ports[port_name]["bits"]])
        names = self.bit_names(self.gold)
        for bit, (reader, port, index) in compared.items():
            other = self.gate.cells[reader]["connections"][port][index]
            self.check(f"{names.get(bit, bit)} into {reader}", [mapped("gold", bit)], [mapped("gate", other)])
        self.check_srams(mapped)
        self.finish_checks()
        return len(cut_names), len(compared), len(shared_start)

    def finish_checks(self):
        # One property over all checks, and a named mismatch flag for each
        every = []
        for index, (label, same) in enumerate(self.checks):
            name = "mismatch." + re.sub(r"[^\w.\[\]]+", "_", label)[:160]
            self.module["netnames"][name] = {"hide_name": 0, "bits": self.unary("$logic_not", same),
                                             "attributes": {"keep": width_parameter(1)}}
            every.extend(same)
        all_same = self.unary("$reduce_and", every)
        self.cell("$miter$equal", "$assert", {}, {"A": all_same, "EN": ["1"]}, {"A": "input", "EN": "input"})

    def lemma_bit(self, net, label, mapped):
        netlist = self.gold if label == "gold" else self.gate
        bits = netlist.net_bits(net)
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise ProofError(f"lemma {net} is not one signal")
        return [mapped(label, bits[0])]

    def is_shared(self, net):
        """True where the gate's copy of a net is the gold copy's."""
        return all(self.maps["gate"].get(gate_bit) is not None
                   and self.maps["gate"].get(gate_bit) == self.maps["gold"].get(gold_bit)
                   for gate_bit, gold_bit in zip(self.gate.net_bits(net), self.gold.net_bits(net)))

    def shared_cells(self, cut_names):
        gold, gate = self.gold, self.gate
        gate_driver = gate.drivers()

        # Merged points: every output of their drivers lies in the point
        forced = set()
        for net in self.merged:
            bits = set(gate.net_bits(net))
            for bit in bits:
                name = gate_driver.get(bit)
                if name is None or name not in gold.cells:
                    raise ProofError(f"point {net} has no driver in both designs")
                outputs = {b for port in gate.outputs(gate.cells[name]) for b in gate.cells[name]["connections"][port]}
                if not outputs <= bits or gate.cells[name]["type"] not in FLOP_TYPES:
                    raise ProofError(f"point {net} is not the whole output of registers")
                forced.add(name)
        self.forced = forced

        candidates = set()
        for name, cell in gate.cells.items():
            other = gold.cells.get(name)
            if name in cut_names or other is None:
                continue
            if name in forced:
                candidates.add(name)
                continue
            if name in self.mutated or other["type"] != cell["type"] or other["parameters"] != cell["parameters"]:
                continue
            if set(other["connections"]) != set(cell["connections"]):
                continue
            candidates.add(name)

        # Bits that both designs share from the start
        base = {}
        for port_name, port in gate.ports.items():
            if port["direction"] == "input":
                base.update(zip(port["bits"], gold.ports[port_name]["bits"]))
        for name in cut_names:
            for port in gate.outputs(gate.cells[name]):
                base.update(zip(gate.cells[name]["connections"][port], gold.cells[name]["connections"][port]))
        for net_name, net in gate.nets.items():
            if re.search(r"\.u_model\.(memory_read\d|unknown_read\d)$", net_name) and net_name in gold.nets:
                base.update(zip(net["bits"], gold.nets[net_name]["bits"]))

        # Largest set of cells whose inputs are all shared
        while True:
            correspondence = dict(base)
            for name in candidates:
                for port in gate.outputs(gate.cells[name]):
                    correspondence.update(zip(gate.cells[name]["connections"][port],
                                              gold.cells[name]["connections"][port]))
            dropped = set()
            for name in candidates - forced:
                cell, other = gate.cells[name], gold.cells[name]
                for port in gate.inputs(cell):
                    for gate_bit, gold_bit in zip(cell["connections"][port], other["connections"][port]):
                        same = correspondence.get(gate_bit) == gold_bit if isinstance(gate_bit, int) \
                            else gate_bit == gold_bit
                        if not same:
                            dropped.add(name)
            if not dropped:
                return candidates
            candidates -= dropped

    def connect(self, destination, source):
        self.cell(f"$miter$connect{len(self.module['cells'])}", "$pos",
                  {"A_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(len(source)),
                   "Y_WIDTH": width_parameter(len(destination))},
                  {"A": source, "Y": destination}, {"A": "input", "Y": "output"})

    def bit_names(self, netlist):
        names = {}
        for net_name, net in sorted(netlist.nets.items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in names:
                    names[bit] = f"{net_name}[{index}]" if len(net["bits"]) > 1 else net_name
        return names

    def check_srams(self, mapped):
        prefixes = sorted({name[:-len(".u_model.csb0")] for name in self.gold.nets if name.endswith(".u_model.csb0")})
        for prefix in prefixes:
            if prefix.split(".")[0] not in self.keep:
                continue
            model = prefix + ".u_model"

            def both(net):
                return ([mapped("gold", bit) for bit in self.gold.nets[net]["bits"]],
                        [mapped("gate", bit) for bit in self.gate.nets[net]["bits"]])

            csb0, web0, csb1 = both(model + ".csb0"), both(model + ".web0"), both(model + ".csb1")
            events = {}
            for index, (label, netlist) in enumerate((("gold", self.gold), ("gate", self.gate))):
                edge = [mapped(label, bit) for bit in self.sram_enable(netlist, model, "edge0_q")]
                write = self.binary("$logic_and", edge, self.binary("$logic_and", self.unary("$logic_not", csb0[index]),
                                                                    self.unary("$logic_not", web0[index])))
                read0 = self.binary("$logic_and", edge, self.binary("$logic_and", self.unary("$logic_not", csb0[index]),
                                                                    web0[index]))
                edge = [mapped(label, bit) for bit in self.sram_enable(netlist, model, "edge1_q")]
                read1 = self.binary("$logic_and", edge, self.unary("$logic_not", csb1[index]))
                events[label] = (write, read0, read1)
            for number, event in enumerate(("write", "port 0 read", "port 1 read")):
                self.check(f"{prefix} {event}", events["gold"][number], events["gate"][number])
            for net in ("addr0", "din0", "wmask0"):
                gold_bits, gate_bits = both(f"{model}.{net}")
                self.check(f"{prefix} {net} at a write", gold_bits, gate_bits, events["gold"][0])
            gold_bits, gate_bits = both(f"{model}.addr0")
            self.check(f"{prefix} addr0 at a read", gold_bits, gate_bits, events["gold"][1])
            gold_bits, gate_bits = both(f"{model}.addr1")
            self.check(f"{prefix} addr1 at a read", gold_bits, gate_bits, events["gold"][2])

    def sram_enable(self, netlist, model, port):
        dout = netlist.nets[f"{model}.{port}"]["bits"]
        for name, cell in netlist.cells.items():
            if cell["type"] in FLOP_TYPES and set(dout) & set(cell["connections"]["Q"]):
                return cell["connections"].get("EN", ["1"])
        raise ProofError(f"no read register in {model}")


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def read_design(design_path, out):
    design = json.load(open(design_path))
    files = [os.path.join(HERE, "formal_models.sv")] + design["files"] + [os.path.join(HERE, "lemmas.sv")]
    script = os.path.join(out, "read.ys")
    flat = os.path.join(out, "design.json")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top {design['top']} --keep-hierarchy --single-unit --ignore-timing "
                     f"--ignore-assertions {' '.join(files)}\n")
        handle.write(f"hierarchy -top {design['top']}\nproc\nflatten -scopename\nopt_clean\n")
        handle.write(f"write_json {flat}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "read.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"the design does not read: {result.stderr.strip()[-400:]}")
    return json.load(open(flat))["modules"][design["top"]]


def load_scopes(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("scope", [])


def choose_scope(change, scopes):
    for scope in scopes:
        if re.search(scope["match"], change["text_form"]):
            return scope
    first = change["signal"].split(".")[0]
    return {"keep": [first], "reason": "the instance of the change", "engine": "abc pdr"}


def run_proof(job, timeout):
    # The solver runs in a process group of its own, which a time-out ends.
    # Its time and limit start once it has a slot.
    with SOLVER_SLOTS:
        start = time.time()
        with open(os.path.join(job, "sby.log"), "w") as log_file:
            process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=job, stdout=log_file,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, 15)
                process.wait()
                return "undecided", time.time() - start, f"no answer within {timeout} s"
        elapsed = time.time() - start
    log = open(os.path.join(job, "sby.log")).read()
    if re.search(r"DONE \(PASS", log):
        return "proved", elapsed, ""
    if re.search(r"DONE \(FAIL", log):
        failed = re.findall(r"Assert failed in \S+: (\S+)", log) or re.findall(r"(check_\w+)", log)
        steps = re.findall(r"failed assertion .* at\s+step (\d+)", log) or re.findall(r"asserted in frame (\d+)", log)
        details = sorted(set(failed))[:4] + ([f"trace of {int(steps[-1]) + 1} cycles"] if steps else [])
        return "counterexample", elapsed, ", ".join(details)
    return "undecided", elapsed, (re.findall(r"DONE \((\w+)", log) or ["no result"])[0]


SBY = """\
[options]
mode {mode}
multiclock off
{options}

[engines]
{engine}

[script]
read_json miter.json
prep -top miter

[files]
miter.json
"""


def write_inputs_list(job, miter_ports):
    """The counterexample as input values per cycle, from the trace."""
    traces = [os.path.join(root, name) for root, _, names in os.walk(job) for name in names
              if name.endswith(".vcd")]
    if not traces:
        return None
    values, names, times = {}, {}, []
    current = 0
    with open(traces[0]) as handle:
        scopes = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[1:] + [words[4]])
                if name != "clk" and (name in miter_ports or name.startswith("cut.") or name.startswith("\\cut.")):
                    names[words[3]] = name.lstrip("\\")
            elif words[0].startswith("#"):
                # The trace takes two time points per cycle of clk
                current = int(words[0][1:]) // 10
                times.append(current)
            elif words[0][0] in "b" and len(words) == 2 and words[1] in names:
                values.setdefault(names[words[1]], {})[current] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in names:
                values.setdefault(names[words[0][1:]], {})[current] = words[0][0]
    steps = sorted(set(times))
    out = os.path.join(job, "inputs.txt")
    with open(out, "w") as handle:
        handle.write(f"# Counterexample inputs per cycle of clk, from {os.path.relpath(traces[0], job)}\n")
        handle.write("# Written by tests/mutants/mutant_proofs.py. Signals named cut.* are outputs of logic\n")
        handle.write("# outside the proof's scope, which the proof leaves free.\n")
        last = {}
        for number, step in enumerate(steps):
            changes = []
            for name in sorted(values):
                if step in values[name]:
                    value = values[name][step]
                    if last.get(name) != value:
                        width = len(value)
                        shown = value if width == 1 else f"{width}'h{int(value.replace('x', '0'), 2):x}"
                        changes.append(f"{name}={shown}")
                        last[name] = value
            handle.write(f"cycle {number:4d}: " + (" ".join(changes) if changes else "(no change)") + "\n")
    return out


def keep_set(names, netlist):
    wrappers = {name.split(".")[0] for name in netlist.nets if name.endswith(".u_model.csb0")}
    checkers = {name.split(".")[0] for name in netlist.nets
                if name.startswith(("u_lemma_", "u_environment_", "u_guarantee_"))}
    return set(names) | RESET_LOGIC | wrappers | checkers


def solve(job, miter, engine, timeout, depth=None):
    os.makedirs(job, exist_ok=True)
    miter.module["attributes"]["top"] = "00000000000000000000000000000001"
    with open(os.path.join(job, "miter.json"), "w") as handle:
        json.dump({"creator": "tests/mutants/mutant_proofs.py", "modules": {"miter": miter.module}}, handle)
    options = "aigsmt z3" if engine.startswith("abc") else ""

    # A search to a depth only looks for a counterexample, so its pass is
    # bounded and never counts as a proof. It gives the counterexample as
    # a witness only, since a trace of every net over that many cycles
    # takes long to write.
    mode = "prove"
    if depth is not None:
        mode = "bmc"
        options = ("aigsmt none" if engine.startswith("abc") else "") + f"\ndepth {depth}"
    with open(os.path.join(job, "proof.sby"), "w") as handle:
        handle.write(SBY.format(mode=mode, engine=engine, options=options))
    result, elapsed, detail = run_proof(job, timeout)
    if depth is not None and result == "proved":
        result, detail = "bounded", f"no counterexample within {depth} cycles"
    inputs = write_inputs_list(job, set(miter.module["ports"])) if result == "counterexample" else None
    return result, elapsed, detail, inputs


def changed_cells(gold, gate):
    """Cells of the mutated design that differ from the original, added cells left out."""
    changed = []
    for name, cell in gate.cells.items():
        other = gold.cells.get(name)
        if other is None:
            if not name.startswith("$mutant$"):
                raise ProofError(f"the mutated design has a new cell {name}")
            continue
        if (cell["type"], cell["parameters"], cell["connections"]) != \
                (other["type"], other["parameters"], other["connections"]):
            changed.append(name)
    return changed


class Guarantees:
    """Each guarantee is proved once, on one copy of the unmodified design."""

    def __init__(self, table, environment, design, out, timeout):
        self.table = table
        self.environment = environment
        self.design = design
        self.out = out
        self.timeout = timeout
        self.results = {}
        self.lock = threading.Lock()
        self.running = {}

    def holds(self, name):
        holds = self.table[name]["holds"]
        return [holds] if isinstance(holds, str) else list(holds)

    def check_place(self, name, netlist, cells):
        # The proof cut every instance outside the guarantee's scope, so it
        # holds for any logic there, the change included. A changed cell in
        # the kept logic or at the top level refuses the guarantee.
        keep = keep_set(self.table[name]["keep"], netlist)
        for cell in cells:
            scope = scope_of(cell, netlist.cells[cell])
            if scope == "" or scope in keep:
                raise ProofError(f"guarantee {name} keeps {cell}, which the change reaches")

    def prove(self, name):
        with self.lock:
            if name not in self.running:
                self.running[name] = threading.Event()
                owner = True
            else:
                owner = False
            done = self.running[name]
        if not owner:
            done.wait()
            return self.results[name]
        try:
            guarantee = self.table[name]
            netlist = Netlist(copy.deepcopy(self.design))
            enable_clock_gates(netlist)
            host = set(netlist.ports["host_clk"]["bits"])
            assumed = []
            for rule in guarantee.get("environment", []):
                if rule not in self.environment:
                    raise ProofError(f"no environment rule {rule}")
                assumed.append(self.environment[rule]["holds"])
            single = Miter(netlist, netlist, keep_set(guarantee["keep"], netlist), host, set(), compare=False,
                           asserted=self.holds(name), assumed=assumed)
            single.build(netlist.ports)
            engine = guarantee.get("engine", "abc pdr")
            result, elapsed, detail, inputs = solve(os.path.join(self.out, f"guarantee_{name}"), single, engine,
                                                    guarantee.get("timeout", self.timeout), guarantee.get("depth"))
            self.results[name] = {"label": f"guarantee_{name}", "engine": engine, "result": result,
                                  "seconds": elapsed, "detail": detail, "inputs": inputs}
        except ProofError as error:
            self.results[name] = {"label": f"guarantee_{name}", "engine": "-", "result": "not built",
                                  "seconds": 0.0, "detail": str(error), "inputs": None}
        finally:
            done.set()
        return self.results[name]


def prove(row, change, scope, lemmas, environment, guarantees, design, job, timeout):
    entry = prove_own(row, change, scope, lemmas, environment, guarantees, design, job, timeout)
    own_result = (entry["result"], entry["detail"], entry["inputs"])
    collected = []
    for name in scope.get("guarantees", []):
        proof = guarantees.prove(name)
        collected.append({key: proof[key] for key in ("label", "engine", "result", "seconds", "detail")})
        entry["seconds"] += proof["seconds"]
        if proof["result"] != "proved" and own_result is not None:
            entry["result"] = "guarantee not proved"
            entry["detail"] = f"{proof['label']}: {proof['detail']}"
            entry["inputs"] = proof["inputs"]
            own_result = None
    place = entry.pop("guarantee_place", len(entry["steps"]))
    entry["steps"][place:place] = collected
    return entry


def prove_own(row, change, scope, lemmas, environment, guarantees, design, job, timeout):
    os.makedirs(job, exist_ok=True)
    gold = Netlist(copy.deepcopy(design))
    gate = Netlist(copy.deepcopy(design))
    where, mutated = apply_mutation(gate, change)
    changed = changed_cells(gold, gate)
    for name in scope.get("guarantees", []):
        if name not in guarantees.table:
            raise ProofError(f"no guarantee {name}")
        guarantees.check_place(name, gold, changed)
    enable_clock_gates(gold)
    enable_clock_gates(gate)
    host = set(gold.ports["host_clk"]["bits"])
    keep = keep_set(scope["keep"], gold)
    engine = scope.get("engine", "abc pdr")
    points = scope.get("points", [])
    entry = {"row": row, "change": change["text_form"], "where": where, "scope": " ".join(scope["keep"]),
             "reason": scope.get("reason", ""), "engine": engine, "result": "proved", "seconds": 0.0,
             "detail": "", "inputs": None, "steps": []}

    # A lemma is used only inside a scope that holds all of its own
    used = []
    for name in scope.get("lemmas", []):
        if name not in lemmas:
            raise ProofError(f"no lemma {name}")
        lemma = lemmas[name]
        if not keep_set(lemma["keep"], gold) <= keep:
            raise ProofError(f"lemma {name} needs {lemma['keep']}, outside the proof's scope")
        for kind in ("environment", "guarantees"):
            missing = set(lemma.get(kind, [])) - set(scope.get(kind, []))
            if missing:
                raise ProofError(f"lemma {name} rests on {sorted(missing)[0]}, which the scope does not assume")
        used.append(lemma)
    assumed = [lemma["holds"] for lemma in used]

    # Rules that the specification sets on the inputs are assumed, not proved
    for name in scope.get("environment", []):
        if name not in environment:
            raise ProofError(f"no environment rule {name}")
        assumed.append(environment[name]["holds"])
        entry["steps"].append({"label": f"environment_{name}", "engine": "-", "result": "assumed",
                               "seconds": 0.0, "detail": environment[name]["reason"]})

    # Guarantees of the unmodified design, proved at their own scope on the
    # environment rules that they list, while the mutant's own half runs.
    # Their steps are reported ahead of it, and a guarantee that is not
    # proved stands as the mutant's result whatever its own half gives.
    for name in scope.get("guarantees", []):
        for rule in guarantees.table[name].get("environment", []):
            label = f"environment_{rule}"
            if rule in environment and all(step["label"] != label for step in entry["steps"]):
                entry["steps"].append({"label": label, "engine": "-", "result": "assumed", "seconds": 0.0,
                                       "detail": environment[rule]["reason"]})
        assumed.extend(guarantees.holds(name))
    entry["guarantee_place"] = len(entry["steps"])

    def step(label, miter, step_engine):
        miter.build(gold.ports)
        result, elapsed, detail, inputs = solve(os.path.join(job, label), miter, step_engine,
                                                scope.get("timeout", timeout))
        entry["steps"].append({"label": label, "engine": step_engine, "result": result, "seconds": elapsed,
                               "detail": detail})
        entry["seconds"] += elapsed
        if result != "proved" and entry["result"] == "proved":
            entry["result"] = {"miter": result, "points": "point not proved"}.get(label, "lemma not proved")
            entry["detail"] = detail
            entry["inputs"] = inputs
        return result == "proved"

    def miter(checked=()):
        return Miter(gold, gate, keep, host, mutated, assumed=assumed, points=checked,
                     merged=[point for point in points if isinstance(point, str)])

    # Lemmas on one copy, on the mutant too where its copy is not shared.
    # A lemma may rest on environment rules and guarantees of the scope,
    # which the miter assumes as well.
    probe = miter(points)
    probe.build(gold.ports)
    for lemma in used:
        lemma_keep = keep_set(lemma["keep"], gold)
        copies = [("original", gold)] + ([] if probe.is_shared(lemma["holds"]) else [("mutant", gate)])
        resting = [environment[name]["holds"] for name in lemma.get("environment", [])]
        for name in lemma.get("guarantees", []):
            resting.extend(guarantees.holds(name))
        for label, netlist in copies:
            single = Miter(netlist, netlist, lemma_keep, host, set(), compare=False, asserted=[lemma["holds"]],
                           assumed=resting)
            if not step(f"lemma_{lemma['name']}_{label}", single, lemma.get("engine", "abc pdr")):
                return entry

    # Points first, alone, then the outputs with the points merged
    if not points or step("points", miter(points), engine):
        step("miter", miter(), engine)
    return entry


def design_file(path, files):
    """The design's file with the longest common tail, for paths written from another folder."""
    if path in files:
        return path
    parts = os.path.normpath(path).split(os.sep)
    best, length, tied = None, 0, False
    for candidate in files:
        other = os.path.normpath(candidate).split(os.sep)
        common = 0
        while common < min(len(parts), len(other)) and parts[-1 - common] == other[-1 - common]:
            common += 1
        if common > length:
            best, length, tied = candidate, common, False
        elif common == length and common > 0:
            tied = True
    if best is None or length < 2 or tied:
        raise ProofError(f"{path} is not a file of the design")
    return best


def load_lemmas(path):
    with open(path, "rb") as handle:
        return {lemma["name"]: lemma for lemma in tomllib.load(handle).get("lemma", [])}


def load_guarantees(path):
    with open(path, "rb") as handle:
        return {guarantee["name"]: guarantee for guarantee in tomllib.load(handle).get("guarantee", [])}


def load_environment(path):
    with open(path, "rb") as handle:
        return {rule["name"]: rule for rule in tomllib.load(handle).get("environment", [])}


def main():
    parser = argparse.ArgumentParser(description="Prove the surviving mutants of a sign-off run")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--scopes", default=os.path.join(HERE, "scopes.toml"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="solver processes at once")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--only", default="", help="comma-separated mutant numbers")
    arguments = parser.parse_args()

    for path in (arguments.csv, arguments.design, arguments.scopes):
        if not os.path.isfile(path):
            print(f"mutant-proofs: {path} is missing")
            return 1
    global SOLVER_SLOTS
    SOLVER_SLOTS = threading.BoundedSemaphore(max(1, arguments.jobs))
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)

    survivors = [row for row in csv.DictReader(open(arguments.csv)) if row["verdict"] == "survived"]
    if arguments.only:
        survivors = [row for row in survivors if row["number"] in arguments.only.split(",")]
    scopes = load_scopes(arguments.scopes)
    lemmas = load_lemmas(arguments.scopes)
    environment = load_environment(arguments.scopes)
    files = json.load(open(arguments.design))["files"]
    design = read_design(arguments.design, arguments.out)
    guarantees = Guarantees(load_guarantees(arguments.scopes), environment, design,
                            os.path.abspath(arguments.out), arguments.timeout)

    # Guarantees start as soon as a scope names them, beside the mutants
    results, failures = [], []
    started = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(guarantees.table))) as guarantee_pool, \
            concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for row in survivors:
            try:
                change = parse_change(row["change"])
                change["file"] = design_file(change["file"], files)
            except ProofError as error:
                failures.append({"row": row["number"], "change": row["change"], "result": "not built",
                                 "detail": str(error), "scope": "-", "engine": "-", "seconds": 0.0})
                continue
            scope = choose_scope(change, scopes)
            for name in scope.get("guarantees", []):
                if name in guarantees.table and name not in started:
                    started.add(name)
                    guarantee_pool.submit(guarantees.prove, name)
            job = os.path.join(os.path.abspath(arguments.out), f"mutant{row['number']}")
            futures[pool.submit(prove, row["number"], change, scope, lemmas, environment, guarantees, design,
                                 job, arguments.timeout)] = row
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                results.append(future.result())
            except ProofError as error:
                failures.append({"row": row["number"], "change": row["change"], "result": "not built",
                                 "detail": str(error), "scope": "-", "engine": "-", "seconds": 0.0})

    rows = sorted(results + failures, key=lambda entry: int(entry["row"]))
    report = os.path.join(arguments.out, "report.txt")
    with open(report, "w") as handle:
        handle.write(f"Mutant proofs of {arguments.csv} on {arguments.design}\n")
        handle.write(f"Written by tests/mutants/mutant_proofs.py, {len(rows)} survivors, "
                     f"limit {arguments.timeout} s for each proof step\n\n")
        handle.write(f"{'number':>6}  {'result':<14}  {'seconds':>8}  {'engine':<8}  scope and change\n")
        for entry in rows:
            handle.write(f"{entry['row']:>6}  {entry['result']:<14}  {entry['seconds']:8.1f}  "
                         f"{entry['engine']:<8}  [{entry['scope']}] {entry['change']}\n")
            for step in entry.get("steps", []):
                handle.write(f"{'':>42}{step['label']:<34} {step['result']:<14} {step['seconds']:8.1f} s  "
                             f"{step['engine']}\n")
                if step["result"] == "assumed":
                    handle.write(f"{'':>42}{step['detail']}\n")
            if entry.get("detail"):
                handle.write(f"{'':>42}{entry['detail']}\n")
            if entry.get("inputs"):
                handle.write(f"{'':>42}inputs per cycle: {os.path.relpath(entry['inputs'])}\n")
    print(open(report).read(), end="")
    proved = sum(1 for entry in rows if entry["result"] == "proved")
    print(f"mutant-proofs: {proved} of {len(rows)} survivors proved")
    return 0 if rows and proved == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
