#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models
import chains

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
SRAM_LEF = cell_models.KIT / "sg13g2_sram" / "lef"
PARTITION = "rx_channel"
TOP = "slowtime"
MACROS = {
    PARTITION: ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
    TOP: ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
}
SHIFT_PINS = {"core_clk", "host_clk", "core_rst_n", "host_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}
SIMULATION_SECONDS = 1800

# Plain flops that each chain must hold, one at each of the top's partition scan pins
RETIMING = {TOP: {index: 2 for index in range(16)}}


class CheckFailed(Exception):
    pass


# NETLISTS
# The routed netlist is taken once it exists. Before that the netlist is
# written from the placed DEF, which the flow writes together with placed.odb.
# A netlist given for a level must exist, and the placed DEF never stands in for it.
def netlist(level, out, given):
    if level in given:
        path = Path(given[level]).resolve()
        if not path.is_file():
            raise CheckFailed(f"no netlist {given[level]} for {level}")
        return path
    final = REPO / "build" / level / "final.v"
    if final.exists():
        return final
    placed_db = REPO / "build" / level / "placed.odb"
    placed_def = REPO / "build" / level / "placed.def"
    if not placed_db.exists() or not placed_def.exists():
        raise CheckFailed(f"no placed database for {level} (run make {level}-place)")
    if placed_def.stat().st_mtime < placed_db.stat().st_mtime - 60:
        raise CheckFailed(f"{placed_def} is older than {placed_db}")
    written = out / f"{level}.v"
    if written.exists() and written.stat().st_mtime >= placed_def.stat().st_mtime:
        return written
    lefs = []
    for master in MACROS[level]:
        lef = PLATFORM_LEF / f"{master}.lef"
        lefs.append(lef if lef.exists() else SRAM_LEF / f"{master}.lef")
    if level == TOP:
        lefs.append(REPO / "build" / PARTITION / f"{PARTITION}.lef")
    environment = dict(os.environ, LAYOUT_DEF=str(placed_def), NETLIST_OUT=str(written),
                       MACRO_LEFS=" ".join(str(lef) for lef in lefs))
    log = out / f"write_{level}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 str(HERE / "write_netlist.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not written.exists():
        raise CheckFailed(f"netlist of {level} not written, see {log}")
    return written


# FAULTS
# Copies of a netlist with one defect, to show that the check fails.
def inject(path, fault, out):
    text = path.read_text()
    if fault == "cut-link":
        pattern = re.compile(r"(\.SCD\()(\\u_fft\.slot\[1[0-9]\] )(\))")
        text, count = pattern.subn(r"\1scan_cut_net\3", text, count=1)
    elif fault == "scan-enable":
        pattern = re.compile(r"(sg13g2_sdfrbpq_1 \\u_ingress\.big_flags\[40\]\S* +\([^;]*?\.SCE\()([^)]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
    elif fault == "retiming-bypass":
        pattern = re.compile(r"(rx_channel u_channel0 \([^;]*?\.scan_in\()([^)]*)(\))", re.S)
        text, count = pattern.subn(r"\1scan_in[3:0]\3", text, count=1)
    elif fault == "reset-from-chain":
        flop = re.search(r"sg13g2_sdfrbpq_1 \\u_combiner\S* +\(\.Q\((\S+ ?)\)", text)
        pattern = re.compile(r"(rx_channel u_channel0 \([^;]*?\.core_rst_n\()([^)]*)(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + flop.group(1) + match.group(3), text, count=1) if flop else (text, 0)
    else:
        raise CheckFailed(f"unknown fault {fault}")
    if count != 1:
        raise CheckFailed(f"fault {fault} found no place in {path}")
    faulty = out / f"{path.stem}_{fault}.v"
    faulty.write_text(text)
    return faulty


# TESTBENCH INCLUDES
def reference(path):
    parts = []
    for part in re.findall(r"\\\S+|[^.\\]+", path):
        parts.append(part + " " if part.startswith("\\") else part)
    return "dut." + ".".join(parts)


def write_includes(modules, level, found, out):
    top = modules[level]
    width = len(top.bits("scan_in"))
    lengths = ", ".join(str(len(found[index][0])) for index in range(width))
    inverted = ", ".join(str(int(found[index][2])) for index in range(width))

    # One flop on each net that feeds partition flop resets is watched.
    watched = {}
    for index in range(width):
        for path, _cell, _inv in found[index][0]:
            if level == TOP and not path.startswith("u_channel"):
                continue
            scope = path.rsplit(".\\", 1)[0] if ".\\" in path else ""
            _owner, cell_pins = owner_pins(modules, level, path)
            watched.setdefault((scope, cell_pins["RESET_B"][0]), path)
    if not watched:
        raise CheckFailed("no partition flop reset found to watch")

    (out / "chains.svh").write_text(
        f"localparam int WIDTH = {width};\n"
        f"localparam int RESET_NETS = {len(watched)};\n"
        f"localparam int LENGTH [WIDTH] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [WIDTH] = '{{{inverted}}};\n")

    lines = [f"{level} dut ("]
    connections = []
    for port in top.ports:
        if port in SHIFT_PINS:
            connections.append(f"    .{port}({port})")
        elif top.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")
    pins = ",\n    ".join(f"{reference(path)}.RESET_B" for path in watched.values())
    lines.append(f"assign reset_pins = {{\n    {pins}\n}};")
    lines.append("")
    lines.append("task automatic check_flops(int cycle);")
    for index in range(width):
        for position, (path, _cell, inv) in enumerate(found[index][0]):
            name = path.replace("\\", "\\\\")
            ref = reference(path)
            lines.append(f"    check_flop({index}, {position}, {int(inv)}, {ref}.Q, {ref}.RESET_B, cycle, \"{name}\");")
    lines.append("endtask")
    (out / "dut.svh").write_text("\n".join(lines) + "\n")


def owner_pins(modules, level, path):
    module = modules[level]
    for name, (cell, _pins) in module.instances.items():
        if cell in modules and path.startswith(name + "."):
            return owner_pins(modules, cell, path[len(name) + 1:])
    return module.name, module.instances[path][1]


# ONE LEVEL
def check_level(level, fault, build, given):
    out = build / level
    if fault:
        out = build / f"{level}_{fault}"
    out.mkdir(parents=True, exist_ok=True)

    sources = [netlist(level, build / level, given)]
    if level == TOP:
        sources.append(netlist(PARTITION, build / PARTITION, given))
    if fault:
        target = 0 if fault in ("reset-from-chain", "retiming-bypass") else -1
        sources[target] = inject(sources[target], fault, out)
    modules = chains.parse(sources)
    if level not in modules:
        raise CheckFailed(f"no module {level} in {sources[0]}")

    top = modules[level]
    width = len(top.bits("scan_in"))
    found = {}
    broken = []
    for index in range(width):
        try:
            found[index] = chains.trace(modules, level, f"scan_out[{index}]")
        except chains.ChainError as error:
            broken.append(f"chain {index}: {error}")
            continue
        if found[index][1] != f"scan_in[{index}]":
            broken.append(f"chain {index} starts at {found[index][1]}")
        if not found[index][0]:
            broken.append(f"chain {index} holds no flop")
        retiming = sum(1 for _path, cell, _inv in found[index][0] if not chains.SCAN_FLOP.match(cell))
        wanted = RETIMING.get(level, {}).get(index, 0)
        if retiming != wanted:
            broken.append(f"chain {index} holds {retiming} retiming flops, not {wanted}")

    # Every scan flop must sit on exactly one chain.
    counts = {}
    for index, (flops, _input, _inv) in found.items():
        for path, cell, _flop_inv in flops:
            if chains.SCAN_FLOP.match(cell):
                counts[path] = counts.get(path, 0) + 1
    scan_flops = count_scan_flops(modules, level)
    twice = [path for path, count in counts.items() if count > 1]
    if twice:
        broken.append(f"{len(twice)} flops on more than one chain, first {twice[0]}")
    if not broken and len(counts) != scan_flops:
        broken.append(f"{scan_flops - len(counts)} of {scan_flops} scan flops on no chain")

    print(f"{level}: {width} chains, {scan_flops} scan flops, netlist {' '.join(str(source) for source in sources)}")
    if broken:
        for line in broken:
            print(f"  {line}")
        raise CheckFailed(f"{level}: chains do not trace")

    write_includes(modules, level, found, out)
    masters = set()
    for module in modules.values():
        masters.update(cell for cell, _pins in module.instances.values() if cell.startswith("RM_IHPSG13"))
    models = cell_models.delayed_copy(build / "models") + cell_models.sram_models(masters)
    file_list = out / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL", f"+incdir+{out}"]
                                   + [str(path) for path in models + sources]
                                   + [str(HERE / "scan_shift_tb.sv")]) + "\n")

    log = out / "simulation.log"
    try:
        result = subprocess.run([str(REPO / "tools" / "simulate"), str(file_list), "tb", str(log), "netlist"],
                                timeout=SIMULATION_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{level}: simulation ran past {SIMULATION_SECONDS} s")
    return report(level, found, modules, log, code)


# Spare flops stand off the chains by design, and the spare check holds them there.
SPARE_PREFIX = "spare_"


def count_scan_flops(modules, level):
    total = 0
    for name, (cell, _pins) in modules[level].instances.items():
        if cell in modules:
            total += count_scan_flops(modules, cell)
        elif chains.SCAN_FLOP.match(cell) and not name.lstrip("\\").startswith(SPARE_PREFIX):
            total += 1
    return total


def report(level, found, modules, log, code):
    text = log.read_text() if log.exists() else ""
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) latency (-?\d+) mismatches (\d+) bad_flops (\d+) (PASS|FAIL)", text, re.M):
        results[int(match.group(1))] = match.groups()[1:]
    passed = code == 0 and "SCAN SHIFT PASS" in text and len(results) == len(found)
    print(f"  {'chain':>5}  {'clock':<9} {'flops':>5}  {'retiming':>8}  {'latency':>7}  {'mismatches':>10}  {'bad flops':>9}  result")
    for index in sorted(found):
        flops = found[index][0]
        clock = chains.clock_root(modules, level, flops[0][0])
        length, latency, mismatches, bad, verdict = results.get(index, ("-1", "-", "-", "-", "FAIL"))
        if int(length) != len(flops):
            verdict = "FAIL"
            passed = False
        retiming = sum(1 for _path, cell, _inv in flops if not chains.SCAN_FLOP.match(cell))
        print(f"  {index:>5}  {clock:<9} {len(flops):>5}  {retiming:>8}  {latency:>7}  {mismatches:>10}  {bad:>9}  {verdict}")
    for line in text.splitlines():
        if line.startswith(("RESET", "FLOP", "SHIFT", "MISMATCH")) or "rror" in line:
            print(f"  {line}")
    if not passed:
        raise CheckFailed(f"{level}: scan shift failed (exit {code}), see {log}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=[PARTITION, TOP])
    parser.add_argument("--fault", choices=["cut-link", "scan-enable", "reset-from-chain", "retiming-bypass"])
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--build", default=str(REPO / "build" / "checks" / "scan_shift"))
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    given = dict(item.split("=", 1) for item in arguments.netlist)
    failed = 0
    for level in arguments.levels:
        try:
            check_level(level, arguments.fault, build, given)
            print(f"{level}: PASS")
        except (CheckFailed, chains.ChainError, OSError) as error:
            print(f"{level}: FAIL: {error}")
            failed += 1
    print(f"scan-shift: {len(arguments.levels) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
