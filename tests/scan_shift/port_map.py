# ----------------------------------------------------------------------
# port_map.py           Test port map from the layout's test reports
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

ENGINES = 4
ENGINE_CHAINS = 8
TOP_CHAINS = ENGINE_CHAINS * (ENGINES + 1)
MAX_LENGTH = 600
CLOCKS = ("clk", "host_clk")

ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
FLOP_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")
NUMBER = r"[0-9]+(?:\.[0-9]*)?"


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------

def read_report(path, count):
    chains = {}
    verdict = None
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("result "):
            verdict = line.split()[1]
            continue
        if line.startswith("error "):
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"line not understood in {path}: {line}")
        index, scan_in, scan_out, length, domain, result, first, last = match.groups()
        index = int(index)
        if index in chains:
            raise ReportError(f"chain {index} listed twice in {path}")
        chains[index] = dict(scan_in=scan_in, scan_out=scan_out, length=int(length), domain=domain,
                             result=result, first=first, last=last)

    if verdict != "pass":
        raise ReportError(f"{path} has not passed its trace")
    if sorted(chains) != list(range(count)):
        raise ReportError(f"{path} lists chains {sorted(chains)}, expected 0 to {count - 1}")
    for index, chain in chains.items():
        if chain["result"] != "pass" or not 0 < chain["length"] <= MAX_LENGTH:
            raise ReportError(f"chain {index} of {path} is not a passing chain of 1 to {MAX_LENGTH} flops")
        if chain["domain"] not in CLOCKS:
            raise ReportError(f"chain {index} of {path} is on {chain['domain']}, not on {' or '.join(CLOCKS)}")
    return chains


# Scan order beside each chain report: chain, position, domain, flop
def read_flops(report_path):
    path = os.path.splitext(report_path)[0] + ".flops"
    flops = []
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        match = FLOP_ROW.match(line)
        if not match:
            raise ReportError(f"line not understood in {path}: {line}")
        chain, position, domain, name = match.groups()
        flops.append(dict(chain=int(chain), position=int(position), domain=domain, name=name.replace("\\", "")))
    if not flops:
        raise ReportError(f"{path} lists no flop")
    return flops


# Spare flops of the ECO provision on each chain, by their names
SPARE_FLOP = re.compile(r"^spare_\d+_flop_\d+$")


# Spare flops that a metal-only change took into use, from its mapping
# table: register of the patch, kind, spare cell, cluster, ...
USED_SPARE = re.compile(r"^(\S+)\s+flop\s+(spare_\d+_flop_\d+)\s+(\d+)\s")


def read_spare_map(path, flops):
    used = []
    with open(path) as handle:
        for line in handle:
            match = USED_SPARE.match(line)
            if match:
                register, spare, cluster = match.groups()
                found = [flop for flop in flops if flop["name"] == spare]
                if len(found) != 1:
                    raise ReportError(f"{spare} of {path} is on no chain of the top")
                used.append(dict(register=register, spare=spare, cluster=int(cluster),
                                 chain=found[0]["chain"], position=found[0]["position"]))
    if not used:
        raise ReportError(f"{path} names no spare flop in use")
    return used


def spare_counts(flops):
    counts = {}
    for flop in flops:
        if SPARE_FLOP.match(flop["name"]):
            counts[flop["chain"]] = counts.get(flop["chain"], 0) + 1
    return counts


# The level that holds a top chain's flops, and the engine chain it is
def chain_owner(chain, engine_chains):
    owners = {name.split("/")[0] for name in (chain["first"], chain["last"]) if "/" in name}
    if not owners:
        return "top", None
    if len(owners) > 1:
        raise ReportError(f"{chain['scan_in']} runs through {', '.join(sorted(owners))}")
    instance = owners.pop()
    match = re.fullmatch(r"u_engine(\d)", instance)
    bit = int(re.search(r"\[(\d+)\]$", chain["scan_in"]).group(1))
    if not match or bit != 8 * int(match.group(1)) + 8 + bit % 8:
        raise ReportError(f"{chain['scan_in']} runs through {instance}, not the engine of that port")
    engine_chain = engine_chains[bit % 8]
    if chain["length"] != engine_chain["length"]:
        raise ReportError(f"{chain['scan_in']} has {chain['length']} flops and engine chain {bit % 8} "
                          f"{engine_chain['length']}")
    return instance, bit % 8


# ----------------------------------------------------------------------
# Shift mode constraints
# ----------------------------------------------------------------------

CREATE_CLOCK = re.compile(r"^create_clock\s+(.*)$")
CLOCK_NAME = re.compile(r"-name\s+(?:\{(\S+)\}|(\S+))")
CLOCK_PERIOD = re.compile(rf"-period\s+({NUMBER})(?:\s|$)")
CLOCK_PORT = re.compile(r"\[get_ports\s+(?:\{(\S+)\}|(\S+))\]\s*$")
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]\s*$")

# The values that make a constraint file the shift mode's
SHIFT_CASES = {"test_mode": "1", "test_scan_enable": "1", "test_bist_mode": "0"}


def read_shift_sdc(path):
    periods = {}
    cases = {}
    for line in read_lines(path):
        line = line.strip()
        match = CREATE_CLOCK.match(line)
        if match:
            options = match.group(1)
            name = CLOCK_NAME.search(options)
            period = CLOCK_PERIOD.search(options)
            port = CLOCK_PORT.search(options)
            if not (name and period and port):
                raise ReportError(f"clock not understood in {path}: {line}")
            name = name.group(1) or name.group(2)
            port = port.group(1) or port.group(2)
            if name in periods:
                raise ReportError(f"clock {name} created twice in {path}")
            if name not in CLOCKS or port != name:
                raise ReportError(f"clock {name} on port {port} in {path}, expected {' and '.join(CLOCKS)} "
                                  "on their own ports")
            periods[name] = float(period.group(1))
            if periods[name] <= 0.0:
                raise ReportError(f"clock {name} has period {periods[name]} in {path}")
            continue
        match = CASE.match(line)
        if match:
            for port in (match.group(2) or match.group(3)).split():
                cases[port] = match.group(1)
        elif line.startswith("set_case_analysis"):
            raise ReportError(f"case analysis not understood in {path}: {line}")

    missing = [name for name in CLOCKS if name not in periods]
    if missing:
        raise ReportError(f"{path} creates no clock {', '.join(missing)}")
    for port, value in SHIFT_CASES.items():
        if cases.get(port) != value:
            raise ReportError(f"{path} is not the shift mode: {port} is held at {cases.get(port, 'no value')}, "
                              f"not {value}")
    return periods


# ----------------------------------------------------------------------
# BIST runs
# ----------------------------------------------------------------------

SIMULATOR_LINE = re.compile(r"^\S+: (warning|note):|^\S+:\d+: (warning|note):")
RUN_LINE = re.compile(rf"^test=(\S+) seed=(\d+) clk ({NUMBER}) ns host_clk ({NUMBER}) ns$")
CYCLES_LINE = re.compile(r"^FIGURE bist_cycles (\d+)$")
RESULT_LINE = re.compile(r"^BIST fault (\S+) done ([01xz]) fail ([01xz])$")
FAULT = re.compile(r"^(\d+):(\d+):(\d+):([01])$")
MACROS = {256: "the 256x32 macro", 512: "every 512x32 macro"}


def only_match(pattern, lines, path, what):
    found = [match for match in map(pattern.match, lines) if match]
    if len(found) != 1:
        raise ReportError(f"{path} has {len(found)} {what} lines, expected exactly one")
    return found[0]


# The bench's own lines end in BENCH PASS, after which the simulator may
# still print its warnings
def read_passed_log(path):
    lines = read_lines(path)
    bench_lines = [line for line in lines if line.strip() and not SIMULATOR_LINE.match(line)]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "nothing"
        raise ReportError(f"{path} does not end in BENCH PASS but in: {last}")
    return lines


def read_bist_log(path, faulty):
    lines = read_passed_log(path)

    run = only_match(RUN_LINE, lines, path, "run")
    if run.group(1) != "bist":
        raise ReportError(f"{path} is the run of test {run.group(1)}, not of bist")
    cycles = int(only_match(CYCLES_LINE, lines, path, "FIGURE bist_cycles").group(1))
    result = only_match(RESULT_LINE, lines, path, "BIST result")
    fault, done, fail = result.groups()
    if done != "1" or fail not in "01":
        raise ReportError(f"{path} shows test_bist_done {done} and test_bist_fail {fail}")

    if not faulty:
        if fault != "none":
            raise ReportError(f"{path} is a run with the stuck cell {fault}, not a passing run")
        if fail != "0":
            raise ReportError(f"{path}: test_bist_fail is 1 with no stuck cell")
        return dict(path=path, cycles=cycles, period=float(run.group(3)), fail=0, fault=None)

    selector = FAULT.match(fault)
    if not selector:
        raise ReportError(f"{path} has no stuck cell, or one not understood: {fault}")
    words, word, bit, value = map(int, selector.groups())
    if words not in MACROS or word >= words or bit >= 32:
        raise ReportError(f"{path}: the stuck cell {fault} is in no macro")
    if fail != "1":
        raise ReportError(f"{path}: test_bist_fail is 0 with the stuck cell {fault}")
    return dict(path=path, cycles=cycles, period=float(run.group(3)), fail=1,
                fault=dict(words=words, word=word, bit=bit, value=value))


RERUN_CLOCK_LINE = re.compile(rf"^bist rerun clk ({NUMBER}) ns host_clk ({NUMBER}) ns$")
RERUN_LINE = re.compile(r"^BIST run ([12]) cycles (\d+) done ([01xz]) fail ([01xz])$")
LEFT_LINE = re.compile(r"^BIST left done ([01xz]) fail ([01xz])$")


# Two runs through rst_n with no stuck cell, then BIST mode left
def read_rerun_log(path):
    lines = read_passed_log(path)

    period = float(only_match(RERUN_CLOCK_LINE, lines, path, "clock").group(1))
    found = [match.groups() for match in map(RERUN_LINE.match, lines) if match]
    if [run for run, _, _, _ in found] != ["1", "2"]:
        raise ReportError(f"{path} shows BIST runs {[run for run, _, _, _ in found]}, expected 1 and 2")
    for run, _, done, fail in found:
        if done != "1" or fail != "0":
            raise ReportError(f"{path}: run {run} ends with test_bist_done {done} and test_bist_fail {fail}")
    left = only_match(LEFT_LINE, lines, path, "BIST left")
    if left.groups() != ("0", "0"):
        raise ReportError(f"{path}: test_bist_done and test_bist_fail are {' and '.join(left.groups())} "
                          "after BIST mode was left")
    return dict(path=path, period=period, cycles=[int(cycles) for _, cycles, _, _ in found])


# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def paragraph(text):
    return textwrap.fill(text, width=88, break_on_hyphens=False)


def heading(text, underline="="):
    return [text, underline * len(text), ""]


def literal(name):
    return f"``{name}``"


def period_text(period):
    return f"{period:.1f} ns"


def frequency_text(period):
    return f"{1000.0 / period:.1f} MHz"


def positions_text(found, chain_name=str):
    places = sorted((flop["chain"], flop["position"]) for flop in found)
    return ", ".join(f"{chain_name(chain)}/{position}" for chain, position in places)


# Reset elements that test_mode bypasses, found by their flops in the scan
# order: level, flop pattern, element, clock, function, value in test mode
RESET_ELEMENTS = [
    ("top", r"u_reset_synchronizer\.stage[12]_q\$", "u_reset_synchronizer", "clk",
     "reset of the ``clk`` domain", "``rst_n``"),
    ("top", r"u_register_block\.u_host_reset_synchronizer\.stage[12]_q\$",
     "u_register_block.u_host_reset_synchronizer", "host_clk",
     "reset of the host side of the register port", "``host_rst_n``"),
    ("top", r"u_register_block\.u_clk_reset_crossing\.stage[12]_q\$",
     "u_register_block.u_clk_reset_crossing", "host_clk",
     "handshake clear of the host side", "``rst_n``"),
    ("top", r"u_register_block\.u_host_reset_crossing\.stage[12]_q\$",
     "u_register_block.u_host_reset_crossing", "clk",
     "handshake clear of the clk side", "``host_rst_n``"),
    ("top", r"u_reset_tree\.(root_q|leaf_q\[[0-3]\])\$", "u_reset_tree", "clk",
     "``rst_n`` of the four engines", "``rst_n``"),
    ("engine", r"u_reset\.stage_q\$", "u_engine<e>/u_reset", "clk",
     "reset of every flop of engine e", "``rst_n``"),
]


def reset_rows(top_flops, engine_flops):
    rows = []
    for level, pattern, element, clock, function, value in RESET_ELEMENTS:
        flops = top_flops if level == "top" else engine_flops
        found = [flop for flop in flops if re.match(pattern, flop["name"])]
        if not found:
            raise ReportError(f"no flop of {element} is on a scan chain of tse_{level}")
        wrong = [flop["name"] for flop in found if flop["domain"] != clock]
        if wrong:
            raise ReportError(f"{', '.join(wrong)} of {element} is not on {clock}")
        if level == "top":
            place = positions_text(found)
        else:
            place = positions_text(found, lambda chain: f"(8e + {ENGINE_CHAINS + chain})")
        rows.append([literal(element), literal(clock), function, value, place])
    return rows


def ordinal(number):
    suffix = "th" if number % 100 in (11, 12, 13) else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number:,}{suffix}"


def fault_text(fault):
    if fault is None:
        return "none"
    return f"bit {fault['bit']} of word {fault['word']} at {fault['value']}, {MACROS[fault['words']]}"


def document(top, engine, top_flops, engine_flops, shift, runs, rerun, used_spares=()):
    top_spares = spare_counts(top_flops)
    engine_spares = spare_counts(engine_flops)
    top_rows = []
    top_flop_count = 0
    for index in range(TOP_CHAINS):
        chain = top[index]
        owner, engine_chain = chain_owner(chain, engine)
        if (owner == "top") != (index < ENGINE_CHAINS):
            raise ReportError(f"chain {index} is in the wrong level ({owner})")
        if owner == "top":
            top_flop_count += chain["length"]
            place = "top level"
            spares = top_spares.get(index, 0)
        else:
            place = f"{literal(owner)} chain {engine_chain}"
            spares = engine_spares.get(engine_chain, 0)
        top_rows.append([str(index), literal(chain["scan_in"]), literal(chain["scan_out"]),
                         literal(chain["domain"]), str(chain["length"]), str(spares),
                         frequency_text(shift[chain["domain"]]), place])

    engine_rows = [[str(index), literal(chain["scan_in"]), literal(chain["scan_out"]),
                    literal(chain["domain"]), str(chain["length"]), str(engine_spares.get(index, 0))]
                   for index, chain in sorted(engine.items())]
    top_spare_count = sum(top_spares.values())
    engine_spare_count = sum(engine_spares.values())
    if top_spare_count or engine_spare_count:
        spare_text = (f"The spare flops of the ECO provision (Wapiti-TSE design specification, section 10.7) "
                      f"are on the chains like every other flop, {top_spare_count} at the top level and "
                      f"{engine_spare_count} in each engine. A change that takes one into use therefore needs no "
                      "new chain, and every shift tests them. The Spares column counts them on each chain.")
    else:
        spare_text = "No chain holds a spare flop."
    engine_flop_count = sum(chain["length"] for chain in engine.values())
    longest = max(chain["length"] for chain in top.values())
    load_time = max(chain["length"] * shift[chain["domain"]] for chain in top.values()) / 1000.0
    domains = sorted({chain["domain"] for chain in top.values()})
    host_chains = [str(index) for index, chain in sorted(top.items()) if chain["domain"] == "host_clk"]
    shift_clocks = " and ".join(f"{literal(name)} at {period_text(shift[name])} "
                                f"({frequency_text(shift[name])})" for name in CLOCKS)
    shift_period = period_text(max(shift.values()))
    if len(set(shift.values())) == 1:
        shift_pulses = f"{longest} pulses of both at {shift_period}"
    else:
        shift_pulses = f"{longest} pulses, " + ", ".join(f"``{name}`` at {period_text(shift[name])}"
                                                         for name in CLOCKS)

    passing = runs[0]
    faulty = runs[1:]
    cycles = passing["cycles"]
    for run in runs:
        if run["cycles"] != cycles or run["period"] != passing["period"]:
            raise ReportError(f"{run['path']} ends after {run['cycles']} cycles of {run['period']} ns and "
                              f"{passing['path']} after {cycles} of {passing['period']} ns")
    if rerun["cycles"] != [cycles, cycles] or rerun["period"] != passing["period"]:
        raise ReportError(f"{rerun['path']} ends its runs after {' and '.join(map(str, rerun['cycles']))} "
                          f"cycles of {rerun['period']} ns, {passing['path']} after {cycles} of "
                          f"{passing['period']} ns")
    bist_period = passing["period"]
    bist_time = cycles * bist_period / 1000.0
    run_rows = [["passing", fault_text(None), f"{cycles:,}", f"{bist_time:.2f} us", "0"]]
    for number, count in enumerate(rerun["cycles"], start=1):
        run_rows.append([f"rerun bench, run {number}", fault_text(None), f"{count:,}",
                         f"{count * bist_period / 1000.0:.2f} us", "0"])
    for number, run in enumerate(faulty, start=1):
        run_rows.append([f"stuck cell {number}", fault_text(run["fault"]), f"{run['cycles']:,}",
                         f"{run['cycles'] * run['period'] / 1000.0:.2f} us", str(run["fail"])])

    banner = "\n".join([
        ".. " + "-" * 70,
        ".. test_port_map.rst  Test port map, generated by make scan-map",
        ".. " + "-" * 70,
    ])
    title = "Wapiti-TSE test port map"
    parts = [
        banner,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        paragraph(f"Wapiti-TSE is tested through scan and a memory BIST. Its {TOP_CHAINS} scan chains run "
                  "through every flop of the top level and of the four engine partitions, and the BIST "
                  "controller runs a march test over both ports of the seven SRAMs at the functional clock. "
                  "This map is generated by ``make scan-map`` from the final layout of both levels."),
        "",
        *heading("1 Test ports"),
        "The test ports of ``tse_top`` are listed below.",
        "",
        table(["Port", "Dir", "Width", "Function"], [
            ["``test_mode``", "in", "1", "reset bypass for scan, static"],
            ["``test_scan_enable``", "in", "1", "scan shift, opens every clock gate"],
            ["``test_scan_in``", "in", str(TOP_CHAINS), "scan chain inputs"],
            ["``test_scan_out``", "out", str(TOP_CHAINS), "scan chain outputs"],
            ["``test_bist_mode``", "in", "1", "memory BIST after reset, static"],
            ["``test_bist_done``", "out", "1", "BIST finished"],
            ["``test_bist_fail``", "out", "1", "BIST found a fault, valid with ``test_bist_done``"],
        ]),
        "",
        *heading("2 Modes"),
        "The values of the test inputs and the clocks in each mode are listed below.",
        "",
        table(["Mode", "``test_mode``", "``test_scan_enable``", "``test_bist_mode``", "``clk``", "``host_clk``",
               "Reset pins"], [
            ["func", "0", "0", "0", "functional", "functional", "in operation"],
            ["shift", "1", "1", "0", period_text(shift["clk"]), period_text(shift["host_clk"]), "held high"],
            ["capture, clk", "1", "0", "0", "one pulse", "stopped", "held high"],
            ["capture, host_clk", "1", "0", "0", "stopped", "one pulse", "held high"],
            ["bist", "0", "0", "1", period_text(bist_period), "functional", "``rst_n`` starts"],
        ]),
        "",
        paragraph("``test_mode`` selects the reset bypass of section 5. It is 1 through every shift and capture "
                  "of a scan test and 0 otherwise. Every timing mode holds it constant by case analysis, so it "
                  "changes only while both clocks are stopped. A scan test ends with a reset. "
                  "``test_mode`` falls while ``rst_n`` and ``host_rst_n`` are low, and the pins are then "
                  "released after their minimum lengths (Wapiti-TSE interface specification, section 2), so "
                  "every synchronizer starts again from reset."),
        "",
        paragraph("``test_scan_enable`` selects the scan input of every scan flop and opens every clock gate, "
                  "those of the engines, the dispatcher and the seven SRAM wrappers included. It is 1 in shift "
                  "and 0 in every other mode. It is held by case analysis as well, so it changes only while "
                  f"both clocks are stopped low, and settles for one shift period ({shift_period}) before the "
                  "next rising edge. The SRAM clock gates open during shift while the SRAM selects follow the "
                  "shifted flops, so a scan test does not keep the SRAM contents."),
        "",
        paragraph("``test_bist_mode`` selects the BIST controller on the address, data and enables of all seven "
                  "SRAMs, opens their clock gates and keeps ``START`` from starting a search. It is 1 in BIST "
                  "mode only, and changes only while ``rst_n`` is low. While it is 0, ``test_bist_done`` and "
                  "``test_bist_fail`` are 0."),
        "",
        *heading("3 Scan chains"),
        paragraph(f"Chains 0 to 7 hold the {top_flop_count:,} flops of the top level, and chains 8e + 8 to "
                  f"8e + 15 run through engine e, which holds {engine_flop_count:,} flops in eight chains of its "
                  f"own. Every chain stays in one clock domain ({', '.join(literal(domain) for domain in domains)}), "
                  f"with chain {' and '.join(host_chains)} on ``host_clk``, and is shifted from its "
                  "``test_scan_in`` bit to the ``test_scan_out`` bit of the same index. No chain inverts its "
                  "data."),
        "",
        paragraph(f"In shift mode {shift_clocks} pulse together. A bit applied at ``test_scan_in[k]`` before a "
                  "rising edge appears at ``test_scan_out[k]`` after as many rising edges as the chain has flops. "
                  f"The longest chain has {longest} flops, and a full load takes {load_time:.2f} us."),
        "",
        paragraph(spare_text),
        "",
        "The chains of the top level are listed below.",
        "",
        table(["Chain", "Scan in", "Scan out", "Domain", "Length", "Spares", "Shift", "Flops in"], top_rows),
        "",
        *used_text(used_spares),
        *heading("4 Engine chains"),
        paragraph("Every engine instance has the same eight chains, listed below at the engine's own ports. "
                  "Engine chain k of ``u_engine<e>`` is top chain 8e + 8 + k."),
        "",
        table(["Chain", "Scan in", "Scan out", "Domain", "Length", "Spares"], engine_rows),
        "",
        *heading("5 Shift, capture and the reset bypass"),
        paragraph("A scan test keeps ``test_bist_mode`` at 0, and ``rst_n`` and ``host_rst_n`` high through "
                  "every shift and capture. In test mode each reset pin reaches the asynchronous clear of every "
                  "flop with a reset in its domain directly, so a low pin clears the chains at once. A pattern that tests the "
                  "reset paths drives a pin low only in a capture step with the clocks stopped, and releases it "
                  "one shift period before the next rising edge. The steps of a scan test are listed below."),
        "",
        table(["Step", "``test_mode``", "``test_scan_enable``", "Clocks"], [
            ["enter", "0 to 1", "0 to 1", "stopped low"],
            ["shift", "1", "1", shift_pulses],
            ["to capture", "1", "1 to 0", f"stopped low for {shift_period}"],
            ["capture", "1", "0", "one pulse of ``clk`` or of ``host_clk``"],
            ["to shift", "1", "0 to 1", f"stopped low for {shift_period}"],
            ["leave", "1 to 0", "0", "both resets low, as section 2 gives"],
        ]),
        "",
        paragraph("A capture pulses one clock only. The paths between ``clk`` and ``host_clk`` pass through "
                  "synchronizers and are timed as bounded delays without a hold check, so a capture on both "
                  "clocks at once can take the old or the new value of a crossing. The capture pulse has the "
                  "shift waveform, because no timing mode covers an at-speed capture with ``test_mode`` at 1. "
                  "The SRAMs are on no chain, so the bank output registers capture unknown data unless the "
                  "pattern has written the word it reads."),
        "",
        paragraph("With ``test_mode`` at 1 every reset synchronizer and every leaf of the engine reset tree "
                  "passes the reset pin of its domain unchanged. Shifted data therefore never resets a flop, "
                  "and a reset takes effect and ends with the pin. The elements that the bypass takes out of "
                  "the reset paths are listed below, with their flops by chain and position from the scan "
                  "input."),
        "",
        table(["Element", "Clock", "Drives", "In test mode", "Chain/position"], reset_rows(top_flops, engine_flops)),
        "",
        *heading("6 Memory BIST"),
        paragraph("The BIST controller tests the seven SRAMs in parallel. It writes through port 0 and reads "
                  "through port 1 with a March C- sequence, once on a solid and once on a checkerboard "
                  "background, at the functional clock. It starts by itself when the ``clk`` domain leaves "
                  "reset with ``test_bist_mode`` at 1. ``host_rst_n`` and the register port play no part in "
                  "it. The register port still answers, but ``START`` is ignored and no trace is requested. "
                  "The sequence is listed below."),
        "",
        table(["Step", "Pins", "Outputs"], [
            ["start", "``rst_n`` low, ``test_bist_mode`` to 1, ``test_mode`` and ``test_scan_enable`` 0",
             "done 0, fail 0"],
            ["run", f"``rst_n`` released after its minimum length, ``clk`` at {period_text(bist_period)}",
             "done 0, fail 0"],
            ["result", f"set at the {ordinal(cycles - 1)} ``clk`` edge after the first edge with ``rst_n`` high, "
                       f"first sampled high at the {ordinal(cycles)}",
             "done 1, fail valid"],
            ["rerun", "``rst_n`` low for its minimum length, then released", "done 0, fail 0"],
            ["leave", "``rst_n`` low, ``test_bist_mode`` to 0, ``rst_n`` released", "done 0, fail 0"],
        ]),
        "",
        paragraph(f"``test_bist_done`` rises {cycles:,} ``clk`` cycles ({bist_time:.2f} us) after the first rising "
                  f"edge of ``clk`` that sees ``rst_n`` high. It changes at the {ordinal(cycles - 1)} edge after "
                  f"that first edge, so the {ordinal(cycles)} is the first that samples it high. "
                  "``test_bist_fail`` rises at the same edge when a "
                  "word read from any SRAM differed from the word that the march wrote there. It is 0 before "
                  "``test_bist_done`` rises and is valid only while ``test_bist_done`` is 1. Both outputs hold "
                  "until ``rst_n`` falls or ``test_bist_mode`` falls. A rerun asserts ``rst_n`` again with "
                  "``test_bist_mode`` at 1, and the march then starts from its first element."),
        "",
        paragraph("The BIST runs on the routed netlists of both levels are listed below. The passing run and "
                  "the runs with a stuck cell are those of the top-level testbench. The rerun bench runs the "
                  "BIST twice, the second time after ``rst_n`` alone at its minimum length, and then leaves "
                  "BIST mode as the sequence above gives, after which both outputs stay 0. A stuck cell is given as the "
                  "bit, the word and the value it reads as."),
        "",
        table(["Run", "Stuck cell", "Cycles to done", "Time", "``test_bist_fail``"], run_rows),
        "",
        *heading("7 Source"),
        paragraph("This file is generated by ``make scan-map`` from the final layout and is not edited by hand. "
                  "The chains are traced in the routed databases of both levels, from each scan input port "
                  "through the scan data pins of the flops to the scan output port. The shift clocks are those "
                  "of the top's resolved constraints for the shift mode. The BIST figures come from gate-level "
                  "runs of the routed netlists without delays, with behavioural SRAM models. They show the "
                  "controller's sequence and comparison, and say nothing of the SRAM timing at speed, which "
                  "rests on the typical-only SRAM views and is an estimate."),
        "",
    ]
    return "\n".join(parts)


def used_text(used_spares):
    if not used_spares:
        return []
    rows = [[literal(item["spare"]), literal(item["register"]), str(item["chain"]), str(item["position"])]
            for item in sorted(used_spares, key=lambda item: (item["chain"], item["position"]))]
    return [paragraph(f"The metal revision of release 1.3 took {len(used_spares)} spare flops into use as "
                      "registers of the design. Each keeps its cell name, its place on its chain and its position "
                      "from the scan input, so the chains and their lengths are those of release 1.2. They are "
                      "listed below."),
            "",
            table(["Spare flop", "Register", "Chain", "Position"], rows),
            ""]


def main():
    parser = argparse.ArgumentParser(description="Writes the test port map from the layout's test reports.")
    parser.add_argument("--top", required=True, help="chain report of tse_top")
    parser.add_argument("--engine", required=True, help="chain report of tse_engine")
    parser.add_argument("--shift-sdc", required=True, help="resolved constraints of the top's shift mode")
    parser.add_argument("--bist-pass", required=True, help="log of the BIST run with no stuck cell")
    parser.add_argument("--bist-fault", required=True, action="append", help="log of a BIST run with a stuck cell")
    parser.add_argument("--bist-rerun", required=True, help="log of the rerun bench")
    parser.add_argument("--spare-map", help="mapping table of a metal-only change, whose spare flops are in use")
    parser.add_argument("--out", required=True, help="document to write")
    arguments = parser.parse_args()

    try:
        engine = read_report(arguments.engine, ENGINE_CHAINS)
        top = read_report(arguments.top, TOP_CHAINS)
        engine_flops = read_flops(arguments.engine)
        top_flops = read_flops(arguments.top)
        shift = read_shift_sdc(arguments.shift_sdc)
        runs = [read_bist_log(arguments.bist_pass, False)]
        runs += [read_bist_log(path, True) for path in arguments.bist_fault]
        rerun = read_rerun_log(arguments.bist_rerun)
        used = read_spare_map(arguments.spare_map, top_flops) if arguments.spare_map else []
        text = document(top, engine, top_flops, engine_flops, shift, runs, rerun, used)
    except ReportError as error:
        print(f"port map: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"port map: {arguments.out} written, {TOP_CHAINS} chains, BIST done after {runs[0]['cycles']} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
