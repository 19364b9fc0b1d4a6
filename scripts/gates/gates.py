#!/usr/bin/env python3
# Gate-level checks of the final netlist

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "gates", "gates_tb.sv")
SPEC = os.path.join(ROOT, "doc", "interface.rst")

# Clock-to-Q delay given to every flop and latch model, in ns
# With zero-delay models a flop behind more clock buffers than its driver
# samples the driver's new value, so shifted bits are lost.
FLOP_DELAY = "0.1"

CHAINS = 8
ENABLE_PINS = ("MEN", "REN", "WEN", "BIST_EN", "BIST_MEN", "BIST_REN", "BIST_WEN")
STUCK_MACRO = 5
FAULT_STUCK_MACRO = 9
FAULT_IDLE_MACRO = 10
BIST_ACTIVE_FLOP = "u_mbist.bist_active_reg"

# Timed paths that a BIST run exercises, by startpoint or endpoint
# Scan inputs are left out, since scan_en is held low in the mbist mode.
BIST_PATH = re.compile(r"u_mbist\.|u_macro/[AB]_BIST_|u_macro/[AB]_DOUT|bist|compare_local|expect_local|\.fail_reg")


def say(text):
    print(text, flush=True)


def elapsed(start):
    return "%.0f s" % (time.time() - start)


class CheckFailed(Exception):
    pass


# Memory order of BIST.fail, from the interface document
def memory_order():
    """The memories in BIST.fail order, from the first "Bit Memory" table
    after the interface document's first mention of the BIST.fail bits."""
    text = open(SPEC).read()
    start = text.find("``BIST.fail`` bits")
    if start < 0:
        raise CheckFailed("%s never names the BIST.fail bits" % SPEC)
    order = {}
    in_table = False
    for line in text[start:].splitlines():
        if not in_table:
            in_table = re.match(r"^Bit\s+Memory\s*$", line) is not None
            continue
        match = re.match(r"^(\d+)\s+``([\w/\[\].]+)``\s*$", line)
        if match:
            order[int(match.group(1))] = match.group(2)
        elif order and line.startswith("==="):
            break
    if not order or sorted(order) != list(range(len(order))):
        raise CheckFailed("no table of BIST.fail bits 0 to n in %s" % SPEC)
    return [order[k] for k in range(len(order))]


def memory_path(name):
    """Instance path with a generate loop's index folded into the name.

    u_resolver/g_steer[0]/u_steer and u_resolver/g_steer[0].u_steer both
    become u_resolver/u_steer0, so the netlist and the specification compare.
    """
    path = re.sub(r"[./]", "/", name)
    return re.sub(r"\bg_(\w+)\[(\d+)\]/u_\1\b", r"u_\1\2", path)


def macros_in_order(design):
    """The netlist's memory instances in BIST.fail order."""
    macros = [i for i in design.instances.values() if i.cell.startswith("RM_IHPSG13")]
    ordered = []
    for memory in memory_order():
        found = [m for m in macros if memory_path(m.name).startswith(memory_path(memory) + "/")]
        if len(found) != 1:
            raise CheckFailed("memory %s of the specification matches %d instances" % (memory, len(found)))
        ordered.append((memory, found[0]))
    if len(ordered) != len(macros):
        raise CheckFailed("%d memory instances, %d in the specification" % (len(macros), len(ordered)))
    return ordered


# Simulation models
def cell_models(build):
    """Kit cell models with a clock-to-Q delay on every flop and latch."""
    path = os.path.join(build, "cells.v")
    module = None
    delayed = 0
    with open(nl.CELL_MODELS) as source, open(path, "w") as out:
        for line in source:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
            if module and re.match(r"sg13g2_(s?df|dl[hl])", module):
                line, count = re.subn(r"\bbuf\s*\((Q|Q_N),", r"buf #(%s) (\1," % FLOP_DELAY, line)
                delayed += count
            out.write(line)
    if delayed < 20:
        raise CheckFailed("only %d flop outputs delayed in the cell models" % delayed)
    return path


def simulation_netlist(design, build):
    """The netlist, or a copy without pins that the models lack (supply pins)."""
    extra = set()
    for instance in design.instances.values():
        ports = design.directions[instance.cell]
        extra.update(pin for pin in instance.pins if pin not in ports)
    if not extra:
        return design.path
    say("removing pins without a model: " + " ".join(sorted(extra)))
    text = open(design.path).read()
    for pin in extra:
        text = re.sub(r"\.\s*" + re.escape(nl.escaped(pin).rstrip()) + r"\s*\([^()]*\)\s*,?", "", text)
    text = re.sub(r",(\s*\))", r"\1", text)
    path = os.path.join(build, "netlist.v")
    open(path, "w").write(text)
    return path


def spell(design, bit):
    """Verilog spelling of one net bit in a rewritten netlist."""
    if nl.is_constant(bit):
        return bit
    match = re.match(r"(.+)\[(\d+)\]$", bit)
    if bit in design.ports:
        return nl.escaped(bit)
    if match and match.group(1) in design.ports:
        return nl.escaped(match.group(1)) + "[%s]" % match.group(2)
    return nl.escaped(bit)


def shift_view(design, build):
    """The cells that take part in scan shift, with every functional D input tied low.

    While SCE is 1 at every flop, D reaches no flop, so the cones that only
    feed D inputs, memories and functional outputs are left out. They hold
    most of the cells and would toggle on every shift cycle.
    """
    kept = {}
    frontier = []
    for instance in design.instances.values():
        if is_scan_flop(instance) or instance.cell.startswith("sg13g2_df"):
            kept[instance.name] = instance
            frontier += [bit for pin in ("CLK", "RESET_B", "SCE", "SCD") for bit in instance.pins.get(pin, [])]
    frontier += design.port_bits("scan_out")
    seen = set()
    while frontier:
        net = design.net(frontier.pop())
        if net in seen or nl.is_constant(net):
            continue
        seen.add(net)
        for instance, _, _ in design.drivers.get(net, []):
            if instance.name in kept:
                continue
            kept[instance.name] = instance
            if instance.cell.startswith("RM_"):
                continue
            ports = design.directions[instance.cell]
            frontier += [bit for pin, bits in instance.pins.items() if ports.get(pin) != "output" for bit in bits]

    # Write the kept cells with every net as a scalar wire
    wires = set()
    body = []
    for instance in kept.values():
        ports = design.directions[instance.cell]
        connections = []
        for pin, bits in instance.pins.items():
            if pin not in ports:
                continue
            if pin == "D" and re.match(r"sg13g2_s?df", instance.cell):
                bits = ["1'b0"]
            nets = [design.net(bit) for bit in bits]
            wires.update(net for net in nets if not nl.is_constant(net) and spell(design, net) == nl.escaped(net)
                         and net not in design.ports)
            spelled = [spell(design, net) for net in nets]
            connections.append(".%s(%s)" % (pin, spelled[0] if len(spelled) == 1 else "{" + ", ".join(spelled) + "}"))
        body.append(" %s %s (%s);" % (instance.cell, nl.escaped(instance.name), ", ".join(connections)))
    lines = ["module %s (%s);" % (design.module, ", ".join(nl.escaped(p) for p in design.port_order))]
    for port, direction in design.ports.items():
        width = "[%d:%d] " % design.widths[port] if port in design.widths else ""
        lines.append(" %s %s%s;" % (direction, width, nl.escaped(port)))
    lines += [" wire %s;" % nl.escaped(net) for net in sorted(wires)]
    lines += body
    lines.append("endmodule")
    path = os.path.join(build, "shift_view.v")
    open(path, "w").write("\n".join(lines) + "\n")
    say("shift view: %d of %d cells" % (len(kept), len(design.instances)))
    return path


def hierarchical(instance, pin=None):
    path = "dut." + nl.escaped(instance.name)
    return path + "." + pin if pin else path


def write_probes(design, build, shift_only=False):
    """Bench include with the clock gates and memories of this netlist."""
    if shift_only:
        open(os.path.join(build, "probes.svh"), "w").write(
            "localparam int MACROS = 0;\n"
            "function automatic string macro_name(input int macro); return \"none\"; endfunction\n"
            "function automatic int count_unknown_enables(input bit show); return 0; endfunction\n"
            "function automatic void sample_macro_enables(); endfunction\n")
        return
    lines = []
    macros = macros_in_order(design)
    lines.append("localparam int MACROS = %d;" % len(macros))
    lines.append("")
    lines.append("function automatic string macro_name(input int macro);")
    lines.append("  case (macro)")
    for index, (memory, _) in enumerate(macros):
        lines.append('    %d: return "%s";' % (index, memory))
    lines.append('    default: return "none";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # Enables that must be known after reset
    gates = sorted((i for i in design.instances.values() if re.match(r"sg13g2_s?lgcp_", i.cell)),
                   key=lambda i: i.name)
    pins = []
    for instance in gates:
        pins += [(instance, pin) for pin in ("GATE", "SCE") if pin in design.directions[instance.cell]]
    for _, instance in macros:
        ports = design.directions[instance.cell]
        pins += [(instance, side + pin) for side in ("A_", "B_") for pin in ENABLE_PINS if side + pin in ports]
    lines.append("function automatic int count_unknown_enables(input bit show);")
    lines.append("  int unknown;")
    lines.append("  unknown = 0;")
    for instance, pin in pins:
        probe = hierarchical(instance, pin)
        lines.append("  if (%s !== 1'b0 && %s !== 1'b1) begin" % (probe, probe))
        lines.append("    unknown++;")
        lines.append('    report_unknown("%s/%s", %s, show);' % (instance.name, pin, probe))
        lines.append("  end")
    lines.append("  return unknown;")
    lines.append("endfunction")
    lines.append("")

    # Memory enables, all active high in the kit's models
    lines.append("function automatic void sample_macro_enables();")
    for index, (_, instance) in enumerate(macros):
        ports = design.directions[instance.cell]
        for side in ("A_", "B_"):
            for pin in ENABLE_PINS:
                if side + pin in ports:
                    probe = hierarchical(instance, side + pin)
                    lines.append('  if (%s !== 1\'b0) report_active(%d, "%s", %s);'
                                 % (probe, index, side + pin, probe))
    lines.append("endfunction")
    lines.append("")

    # Accesses, as the models see them: a rising clock with the enable high
    # after the BIST multiplexer
    for index, (_, instance) in enumerate(macros):
        if "_2P_" in instance.cell:
            core = hierarchical(instance, "i_SRAM_2P_behavioral_bm_bist")
            ports = [("A_CLK_MUX", "A_MEN_MUX"), ("B_CLK_MUX", "B_MEN_MUX")]
        else:
            core = hierarchical(instance, "i_SRAM_1P_behavioral_bm_bist")
            ports = [("CLK_MUX", "MEN_MUX")]
        for clock, enable in ports:
            lines.append("always @(posedge %s.%s) if (access_watch && %s.%s !== 1'b0) macro_accesses[%d]++;"
                         % (core, clock, core, enable, index))
    lines.append("")

    # Cycles with the sequencer active
    active = design.instances.get(BIST_ACTIVE_FLOP)
    if active is None or "Q" not in active.pins:
        raise CheckFailed("no flop %s with a Q pin in the netlist" % BIST_ACTIVE_FLOP)
    lines.append("always @(posedge clk) if (%s === 1'b1) bist_active_cycles++;" % hierarchical(active, "Q"))
    lines.append("")

    # Stuck cell, written again after every clock edge that may overwrite it
    lines.append("always @(negedge clk) begin")
    lines.append("  case (stuck_macro)")
    for index, (_, instance) in enumerate(macros):
        if "_2P_" in instance.cell:
            array = hierarchical(instance, "i_SRAM_2P_behavioral_bm_bist.mem_arr")
        else:
            array = hierarchical(instance, "i_SRAM_1P_behavioral_bm_bist.memory")
        lines.append("    %d: %s[stuck_address][stuck_bit] = stuck_value;" % (index, array))
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("end")

    open(os.path.join(build, "probes.svh"), "w").write("\n".join(lines) + "\n")
    say("probes: %d clock gates, %d memories, %d enable pins" % (len(gates), len(macros), len(pins)))


def compile_bench(design, build, shift_only=False):
    start = time.time()
    say("== build %s" % os.path.relpath(design.path, ROOT))
    os.makedirs(build, exist_ok=True)
    write_probes(design, build, shift_only)
    memories = sorted({i.cell for i in design.instances.values() if i.cell.startswith("RM_")})
    sources = [BENCH, cell_models(build), nl.CELL_PRIMITIVES]
    sources += [os.path.join(nl.SRAM_DIR, cell + ".v") for cell in memories]
    sources += [os.path.join(nl.SRAM_DIR, core) for core in nl.SRAM_CORES]
    sources.append(shift_view(design, build) if shift_only else simulation_netlist(design, build))
    binary = os.path.join(build, "gates_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", build, "-s", "gates_tb", "-o", binary] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(build, "build.log")
    open(log, "w").write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
    if result.returncode != 0 or not os.path.exists(binary):
        for line in errors[-10:]:
            say("  " + line)
        raise CheckFailed("the bench does not build, see %s" % os.path.relpath(log, ROOT))
    say("built in %s" % elapsed(start))
    return binary


def simulate(binary, build, name, plusargs, timeout=600):
    """Run one check of the bench, echoing its progress, and return its output."""
    start = time.time()
    say("== simulate %s" % name)
    log = os.path.join(build, name + ".log")
    lines = []
    with open(log, "w") as out:
        process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=build)
        try:
            for line in process.stdout:
                out.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("[", "BENCH", "BIST", "FAILED", "IDLE", "ACTIVE")):
                    say("  " + line.rstrip())
                if time.time() - start > timeout:
                    process.kill()
                    lines.append("BENCH FAIL: timeout after %d s" % timeout)
                    say("  timeout after %d s" % timeout)
                    break
        finally:
            process.wait()
    passed = any(line == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    say("%s in %s" % ("passed" if passed else "failed", elapsed(start)))
    return passed, lines


def load(path):
    if not os.path.exists(path):
        raise CheckFailed("no netlist %s" % path)
    start = time.time()
    say("== read %s" % os.path.relpath(path, ROOT))
    design = nl.Netlist(path)
    cells = {}
    for instance in design.instances.values():
        cells[instance.cell] = cells.get(instance.cell, 0) + 1
    flops = sum(count for cell, count in cells.items() if re.match(r"sg13g2_s?df", cell))
    say("%d instances, %d flops, %d memories, read in %s"
        % (len(design.instances), flops, sum(c for k, c in cells.items() if k.startswith("RM_")), elapsed(start)))
    return design


# Scan chains
def through_cell(instance):
    """Output pin and inversion of a buffer, delay cell or inverter."""
    if re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", instance.cell):
        return "X", 0
    if re.match(r"sg13g2_inv_\d+$", instance.cell):
        return "Y", 1
    return None, 0


def is_scan_flop(instance):
    return instance.cell.startswith("sg13g2_sdf")


def scan_successors(design, net, ends):
    """Scan inputs and chain ends reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            found.append(("port", ends[net], parity))
        for instance, pin, _ in design.loads.get(net, []):
            output, inversion = through_cell(instance)
            if output and pin == "A" and instance.pins.get(output):
                frontier.append((design.net(instance.pins[output][0]), parity ^ inversion))
            elif is_scan_flop(instance) and pin == "SCD":
                found.append(("flop", instance, parity))
    return found


def trace_chains(design):
    """Follow every chain from its scan_in pin and check the stitching."""
    problems = []
    flops = [i for i in design.instances.values() if is_scan_flop(i)]
    plain = [i for i in design.instances.values() if i.cell.startswith("sg13g2_df")]
    if plain:
        problems.append("%d flops without scan, for example %s" % (len(plain), plain[0].name))
    ends = {design.net(bit): int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in design.port_bits("scan_out")}
    chains = []
    owner = {}
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "parity": 0, "end": None, "broken": None}
        net = design.net("scan_in[%d]" % index)
        last = "scan_in[%d]" % index
        while True:
            found = scan_successors(design, net, ends)
            if len(found) != 1:
                what = "reaches no scan input and no scan_out" if not found else \
                    "forks to %d scan inputs" % len(found)
                chain["broken"] = "after %s the chain %s" % (last, what)
                break
            kind, target, parity = found[0]
            chain["parity"] ^= parity
            if kind == "port":
                chain["end"] = target
                if target != index:
                    chain["broken"] = "ends at scan_out[%d]" % target
                break
            if target.name in owner:
                chain["broken"] = "reaches %s again, which is on chain %d" % (target.name, owner[target.name])
                break
            owner[target.name] = index
            chain["flops"].append(target.name)
            if not target.pins.get("Q"):
                chain["broken"] = "stops at %s, whose Q is open" % target.name
                break
            net = design.net(target.pins["Q"][0])
            last = target.name
        chains.append(chain)
        state = "ok" if not chain["broken"] else chain["broken"]
        say("chain %d: %d flops, %s, %s" % (index, len(chain["flops"]),
                                            "inverting" if chain["parity"] else "non-inverting", state))
        if chain["broken"]:
            problems.append("chain %d %s" % (index, chain["broken"]))

    # Every scan flop on exactly one chain
    missing = [f.name for f in flops if f.name not in owner]
    if missing:
        problems.append("%d scan flops on no chain, for example %s" % (len(missing), missing[0]))
    lengths = [len(c["flops"]) for c in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append("chain lengths %d to %d differ by more than one" % (min(lengths), max(lengths)))

    # Scan enable of every flop from the scan_en pin
    enabled = set()
    frontier = [design.net("scan_en")]
    while frontier:
        net = frontier.pop()
        if net in enabled:
            continue
        enabled.add(net)
        for instance, pin, _ in design.loads.get(net, []):
            output, inversion = through_cell(instance)
            if output and not inversion and pin == "A" and instance.pins.get(output):
                frontier.append(design.net(instance.pins[output][0]))
    loose = [f.name for f in flops if not f.pins.get("SCE") or design.net(f.pins["SCE"][0]) not in enabled]
    if loose:
        problems.append("%d scan flops with SCE not driven from scan_en, for example %s" % (len(loose), loose[0]))

    say("%d scan flops, %d on chains, lengths %s" % (len(flops), len(owner), " ".join(map(str, lengths))))
    return chains, problems


def compare_shift(dump, chains, pattern_cycles):
    """Latency from each scan_in to each scan_out in the shift dump."""
    inputs = ["" for _ in range(CHAINS)]
    outputs = ["" for _ in range(CHAINS)]
    for line in open(dump):
        driven, sampled = line.split()
        for k in range(CHAINS):
            inputs[k] += driven[CHAINS - 1 - k]
            outputs[k] += sampled[CHAINS - 1 - k].lower()
    invert = str.maketrans("01", "10")
    bad = set()
    for chain in chains:
        index = chain["index"]
        seen = None
        for source in range(CHAINS):
            pattern = inputs[source][:pattern_cycles]
            for parity, text in ((0, pattern), (1, pattern.translate(invert))):
                position = outputs[index].find(text)
                if position >= 0 and seen is None:
                    seen = (source, position, parity)
        expected = (index, len(chain["flops"]), chain["parity"])
        if seen == expected and not chain["broken"]:
            say("scan_out[%d]: pattern of scan_in[%d] after %d cycles, as traced" % (index, index, seen[1]))
            continue
        bad.add(index)
        if seen is None:
            unknown = outputs[index].count("x") + outputs[index].count("z")
            say("scan_out[%d]: no scan_in pattern seen (%d unknown samples), traced %d flops"
                % (index, unknown, len(chain["flops"])))
        else:
            say("scan_out[%d]: %spattern of scan_in[%d] after %d cycles, traced %d flops from scan_in[%d]"
                % (index, "inverted " if seen[2] else "", seen[0], seen[1], len(chain["flops"]), index))
    return bad


def check_scan(path, build):
    design = load(path)
    say("== trace chains")
    chains, problems = trace_chains(design)
    for problem in problems:
        say("problem: " + problem)
    longest = max(len(c["flops"]) for c in chains)
    if longest == 0:
        raise CheckFailed("no chain could be traced")
    pattern_cycles = longest + 100
    cycles = pattern_cycles + longest + 20
    binary = compile_bench(design, build, shift_only=True)
    dump = os.path.join(build, "shift.txt")
    passed, _ = simulate(binary, build, "scan", ["+check=scan", "+shift_cycles=%d" % cycles,
                                                 "+dump=" + dump, "+watchdog_ns=%d" % (cycles * 40 + 10000)],
                          timeout=1500)
    if not passed:
        problems.append("the shift simulation did not finish")
        bad = set(range(CHAINS))
    else:
        say("== compare %d random bits per chain" % pattern_cycles)
        bad = compare_shift(dump, chains, pattern_cycles)
    if bad:
        problems.append("chains %s do not shift as traced" % " ".join(map(str, sorted(bad))))
    bad |= {c["index"] for c in chains if c["broken"]}
    return problems, bad


# Reset to known values
def check_reset(path, build):
    design = load(path)
    binary = compile_bench(design, build)
    passed, lines = simulate(binary, build, "reset", ["+check=reset"])
    unknown = sorted({line.split()[1] for line in lines if line.startswith("UNKNOWN ")})
    problems = []
    if unknown:
        problems.append("%d pins or outputs unknown after reset: %s" % (len(unknown), " ".join(unknown[:20])))
    if not passed and not unknown:
        problems.append("the reset simulation failed")
    return problems, set(unknown)


# Memory BIST and the idle workload
def bist_table(macros, name, lines, expected):
    """Print the BIST register that the bench read by packet, one row per memory."""
    problems = []
    found = [re.match(r"^BIST done (\S) pass (\S) fail 0x(\S+)$", line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        return ["%s: %d BIST register reads in the log, not one" % (name, len(found))]
    done, passed, fail = found[0].groups()
    if not re.fullmatch(r"[0-9a-f]{3}", fail) or done not in "01" or passed not in "01":
        return ["%s: BIST register unknown, done %s pass %s fail 0x%s" % (name, done, passed, fail)]
    bits = int(fail, 16)
    say("BIST register after %s: done %s, pass %s, fail 0x%s" % (name, done, passed, fail))
    say("  %3s  %-34s  %-44s  %4s  %4s" % ("bit", "memory", "macro instance", "pass", "fail"))
    for index, (memory, instance) in enumerate(macros):
        fail_bit = bits >> index & 1
        passed_here = int(done == "1" and not fail_bit)
        say("  %3d  %-34s  %-44s  %4d  %4d" % (index, memory, instance.name, passed_here, fail_bit))
    if done != "1":
        problems.append("%s: BIST.done is not set" % name)
    if bits != expected:
        problems.append("%s: fail bits 0x%03x, expected 0x%03x" % (name, bits, expected))
    if passed != ("1" if expected == 0 else "0"):
        problems.append("%s: BIST.pass is %s" % (name, passed))
    cycles = [re.match(r"^BIST active for (\d+) core cycles of ([\d.]+) ns$", line) for line in lines]
    cycles = [match for match in cycles if match]
    if len(cycles) != 1 or int(cycles[0].group(1)) == 0:
        problems.append("%s: no count of the sequencer's active cycles" % name)
    else:
        count, period = int(cycles[0].group(1)), float(cycles[0].group(2))
        say("BIST sequencer active for %d core cycles, %.3f us at %.3f ns" % (count, count * period / 1000, period))
    return problems


def bist_run(binary, build, name, stuck, expected, macros):
    plusargs = ["+check=bist", "+expect_fail=%03x" % expected]
    if stuck is not None:
        plusargs.append("+stuck_macro=%d" % stuck)
    passed, lines = simulate(binary, build, name, plusargs)
    failed = {int(line.split()[1]) for line in lines if line.startswith("FAILED ")}
    return passed, failed, bist_table(macros, name, lines, expected)


# Sign-off timing of the BIST mode, read for the record
def slack_blocks(path):
    """Worst path of each path group in a report_checks report."""
    if not os.path.isfile(path):
        raise CheckFailed("no timing report %s" % path)
    worst = {}
    block = {}
    for line in open(path):
        for key in ("Startpoint", "Endpoint", "Path Group"):
            if line.startswith(key + ":"):
                block[key] = line.split(":", 1)[1].split("(")[0].strip()
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if set(block) != {"Startpoint", "Endpoint", "Path Group"}:
                raise CheckFailed("%s: a slack line without its start, end and group" % path)
            slack = float(match.group(1))
            group = block["Path Group"]
            if group not in worst or slack < worst[group][0]:
                worst[group] = (slack, block["Startpoint"], block["Endpoint"])
            block = {}
    if not worst:
        raise CheckFailed("no path in %s" % path)
    return worst


def bist_slacks(path):
    """Worst setup and hold slack, over all endpoints and over the BIST paths."""
    if not os.path.isfile(path):
        raise CheckFailed("no endpoint table %s" % path)
    worst = {}
    counts = {}
    missed = {}
    overall = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            if len(fields) != 3:
                raise CheckFailed("%s line %d is not understood" % (path, number))
            overall[fields[1]] = float(fields[2])
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CheckFailed("%s line %d is not understood" % (path, number))
        side, role, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        if role not in ("setup", "hold") or end.endswith("/SCD"):
            continue
        if not (BIST_PATH.search(end) or BIST_PATH.search(start)):
            continue
        counts[side] = counts.get(side, 0) + 1
        missed[side] = missed.get(side, 0) + (slack < 0)
        if side not in worst or slack < worst[side][0]:
            worst[side] = (slack, start, end)
    if set(overall) != {"max", "min"} or set(worst) != {"max", "min"}:
        raise CheckFailed("%s lacks the worst setup or hold slack" % path)
    return overall, worst, counts, missed


def report_timing(folder):
    say("== timing of the mbist mode in %s" % folder)
    for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        for group, (slack, start, end) in sorted(slack_blocks(os.path.join(folder, report)).items()):
            say("%-5s %-14s %9.3f ns  %-6s  %s -> %s" % (side, group, slack, "met" if slack >= 0 else "missed",
                                                         start, end))
    overall, worst, counts, missed = bist_slacks(os.path.join(folder, "sta.tsv"))
    for side, name in (("max", "setup"), ("min", "hold")):
        slack, start, end = worst[side]
        say("%-5s all endpoints %9.3f ns, the %d BIST paths %.3f ns, %d below zero, worst %s -> %s"
            % (name, overall[side], counts[side], slack, missed[side], start, end))


def check_bist(path, build, clean_stuck=None, idle_only=False):
    design = load(path)
    binary = compile_bench(design, build)
    macros = macros_in_order(design)
    problems = []
    flagged = set()
    if not idle_only:
        passed, failed, table = bist_run(binary, build, "bist", clean_stuck, 0, macros)
        flagged |= failed
        problems += table
        if not passed:
            problems.append("BIST did not pass on the netlist, fail bits %s"
                            % (" ".join(macros[k][0] for k in sorted(failed)) or "none"))
        passed, failed, table = bist_run(binary, build, "bist_stuck", STUCK_MACRO, 1 << STUCK_MACRO, macros)
        problems += table
        if not passed:
            problems.append("a stuck bit in %s gave fail bits %s" % (
                macros[STUCK_MACRO][0], " ".join(macros[k][0] for k in sorted(failed)) or "none"))
    passed, lines = simulate(binary, build, "idle", ["+check=idle"])
    accessed = {int(line.split()[2]) for line in lines if line.startswith("IDLE ACCESS ")}
    held = {int(line.split()[2]) for line in lines if line.startswith("IDLE LEVEL ")} - accessed
    flagged |= {("idle", k) for k in accessed | held}
    if accessed:
        problems.append("memories accessed in the idle workload: %s"
                        % " ".join(macros[k][0] for k in sorted(accessed)))
    if held:
        problems.append("memory enables held active, with no access, in the idle workload: %s"
                        % " ".join(macros[k][0] for k in sorted(held)))
    if not passed and not accessed and not held:
        problems.append("the idle workload failed, see %s" % os.path.relpath(os.path.join(build, "idle.log"), ROOT))
    return problems, flagged


# Faults planted in a copy of the netlist
def plant_scan_fault(design, kind, build):
    chains, _ = trace_chains(design)
    text = open(design.path).read()
    if kind == "link":
        chain = chains[3]
        victim = chain["flops"][len(chain["flops"]) // 2]
        text = nl.replace_pin(text, victim, "SCD", "1'b0")
        say("fault: the scan input of %s, flop %d of chain 3, tied low" % (victim, len(chain["flops"]) // 2))
        expected = {3}
        clean = not chain["broken"]
    else:
        position = min(len(chains[2]["flops"]), len(chains[5]["flops"])) // 3
        first = design.instances[chains[2]["flops"][position]]
        second = design.instances[chains[5]["flops"][position]]
        text = nl.replace_pin(text, first.name, "SCD", nl.escaped(second.pins["SCD"][0]))
        text = nl.replace_pin(text, second.name, "SCD", nl.escaped(first.pins["SCD"][0]))
        say("fault: scan inputs of flop %d of chains 2 and 5 swapped" % position)
        expected = {2, 5}
        clean = not chains[2]["broken"] and not chains[5]["broken"]
    if not clean:
        say("the chains of the fault are already broken on the netlist as it is")
    os.makedirs(build, exist_ok=True)
    path = os.path.join(build, "fault.v")
    open(path, "w").write(text)
    return path, expected, clean


def driver_flop(design, port):
    """The flop that drives an output port through buffers."""
    net = design.net(port)
    for _ in range(20):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance, _, _ = drivers[0]
        if re.match(r"sg13g2_s?df", instance.cell):
            return instance
        output, inversion = through_cell(instance)
        if not output:
            break
        net = design.net(instance.pins["A"][0])
    raise CheckFailed("no flop found behind %s" % port)


def logged_scan(path, build):
    """The scan check with its progress in a log of its own."""
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "check.log")
    with open(log, "w") as out:
        sys.stdout = out
        try:
            problems, bad = check_scan(path, build)
        except CheckFailed as error:
            problems, bad = ["could not run: %s" % error], set(range(CHAINS))
        finally:
            sys.stdout = sys.__stdout__
    return problems, bad, open(log).read().splitlines()


def plant_reset_fault(design, kind, build):
    text = open(design.path).read()
    if kind == "enable":
        _, macro = macros_in_order(design)[FAULT_IDLE_MACRO]
        text = nl.declare_wire(text, "gates_undriven")
        text = nl.replace_pin(text, macro.name, "A_MEN", "gates_undriven")
        expected = {"%s/A_MEN" % macro.name}
        say("fault: A_MEN of %s on an undriven net" % macro.name)
    else:
        flop = driver_flop(design, "m_axis_tvalid")
        text = nl.replace_pin(text, flop.name, "RESET_B", "1'b1")
        expected = {"m_axis_tvalid"}
        say("fault: reset of %s, which drives m_axis_tvalid, removed" % flop.name)
    path = os.path.join(build, "fault.v")
    open(path, "w").write(text)
    return path, expected


def plant_idle_fault(design, build):
    _, macro = macros_in_order(design)[FAULT_IDLE_MACRO]
    pin = "A_MEN" if "A_MEN" in design.directions[macro.cell] else "B_MEN"
    text = nl.replace_pin(open(design.path).read(), macro.name, pin, "1'b1")
    say("fault: %s of %s tied high" % (pin, macro.name))
    path = os.path.join(build, "fault.v")
    open(path, "w").write(text)
    return path


def verdict(name, problems, start):
    for problem in problems:
        say("  " + problem)
    if problems:
        say("FAIL: %s check, %d problems, %s" % (name, len(problems), elapsed(start)))
        return 1
    say("PASS: %s check, %s" % (name, elapsed(start)))
    return 0


def fault_verdict(name, caught, what):
    say("%s: the %s check %s %s" % ("caught" if caught else "missed", name,
                                   "failed on" if caught else "did not catch", what))
    return what if not caught else None


def main():
    parser = argparse.ArgumentParser(description="Gate-level checks of a netlist")
    parser.add_argument("check", choices=["scan", "reset", "bist"])
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "final.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gates"))
    parser.add_argument("--fault", action="store_true", help="plant faults and expect the check to fail")
    parser.add_argument("--timing", action="append", default=[],
                        help="sign-off timing folder of the mbist mode at one corner, read after the bist check")
    args = parser.parse_args()
    if args.timing and (args.check != "bist" or args.fault):
        parser.error("--timing goes with the bist check only")
    start = time.time()
    path = os.path.abspath(args.netlist)
    build = os.path.abspath(os.path.join(args.build, args.check + ("_fault" if args.fault else "")))
    os.makedirs(build, exist_ok=True)
    try:
        if not args.fault:
            if args.check == "scan":
                problems, _ = check_scan(path, build)
            elif args.check == "reset":
                problems, _ = check_reset(path, build)
            else:
                problems, _ = check_bist(path, build)
                if not args.timing:
                    say("mbist timing not read, no --timing folder given")
                for folder in args.timing:
                    report_timing(folder)
            return verdict(args.check, problems, start)

        design = load(path)
        missed = []
        if args.check == "scan":
            # Shift both faulty netlists side by side, each in its own process
            runs = []
            for kind in ("link", "swap"):
                say("== fault %s" % kind)
                faulty, expected, clean = plant_scan_fault(design, kind, os.path.join(build, kind))
                runs.append((kind, faulty, expected, clean))
            say("== shift both faulty netlists, progress in %s/*/check.log" % os.path.relpath(build, ROOT))
            with multiprocessing.get_context("fork").Pool(len(runs)) as pool:
                results = pool.starmap(logged_scan, [(faulty, os.path.join(build, kind))
                                                     for kind, faulty, _, _ in runs])
            for (kind, _, expected, clean), (problems, bad, log) in zip(runs, results):
                say("== fault %s" % kind)
                for line in log:
                    if line.startswith(("scan_out", "chain ")):
                        say(line)
                for problem in problems:
                    say("  " + problem)
                what = "a %s fault on chains %s" % (kind, " ".join(map(str, sorted(expected))))
                missed.append(fault_verdict("scan", clean and bool(problems) and bad == expected, what))
        elif args.check == "reset":
            say("== netlist as it is")
            _, clean = check_reset(path, os.path.join(build, "clean"))
            for kind in ("enable", "reset"):
                say("== fault %s" % kind)
                faulty, expected = plant_reset_fault(design, kind, build)
                problems, unknown = check_reset(faulty, os.path.join(build, kind))
                for problem in problems:
                    say("  " + problem)
                # The planted pin must be unknown, and known on the netlist as it is
                what = "an unknown %s" % " ".join(sorted(expected))
                missed.append(fault_verdict("reset", bool(problems) and expected <= unknown - clean, what))
        else:
            macros = macros_in_order(design)
            memory = macros[FAULT_STUCK_MACRO][0]
            say("== fault stuck bit in %s" % memory)
            problems, flagged = check_bist(path, build, clean_stuck=FAULT_STUCK_MACRO)
            for problem in problems:
                say("  " + problem)
            caught = bool(problems) and {k for k in flagged if isinstance(k, int)} == {FAULT_STUCK_MACRO}
            missed.append(fault_verdict("BIST", caught, "a stuck bit in %s" % memory))
            clean = {k for k in flagged if isinstance(k, tuple)}
            memory = macros[FAULT_IDLE_MACRO][0]
            say("== fault memory enable tied high in %s" % memory)
            faulty = plant_idle_fault(design, build)
            problems, flagged = check_bist(faulty, os.path.join(build, "idle"), idle_only=True)
            for problem in problems:
                say("  " + problem)
            # The planted enable must be flagged, and not already on the netlist as it is
            caught = bool(problems) and ("idle", FAULT_IDLE_MACRO) in flagged - clean
            missed.append(fault_verdict("idle", caught, "an enable tied high in %s" % memory))
        missed = [what for what in missed if what]
        if missed:
            say("FAIL: %s faults not caught: %s (%s)" % (args.check, "; ".join(missed), elapsed(start)))
            return 1
        say("PASS: every planted %s fault made the check fail, as it must (%s)" % (args.check, elapsed(start)))
        return 0
    except (CheckFailed, ValueError, OSError) as error:
        say("FAIL: %s check could not run: %s" % (args.check, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
