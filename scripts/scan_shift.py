#!/usr/bin/env python3
"""Scan shift simulation of a level's placed netlist (make check-scan LEVEL=...)"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEVELS = ("fwu_warp_slice", "fwu_consistency", "fwu_top")
CLOCKS = ("clk", "lite_clk")
CHAIN_LIMIT = 500
SIMULATION_SECONDS = 300

# First top scan bit of each partition's chains, as the interface specification assigns them
PARTITION_BITS = (
    ("fwu_warp_slice", 16), ("fwu_warp_slice", 22), ("fwu_warp_slice", 28), ("fwu_warp_slice", 34),
    ("fwu_consistency", 40),
)

# Typical-corner Liberty of the three threshold flavours, read in place
LIBERTY = [
    PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{name}"
    for vt in ("RVT", "LVT", "SLVT")
    for name in (f"AO_{vt}_TT_nldm_211120.lib.gz", f"INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 f"OA_{vt}_TT_nldm_211120.lib.gz", f"SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                 f"SEQ_{vt}_TT_nldm_220123.lib")
]


class CheckError(Exception):
    pass


def run(command, log, seconds=120):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed, see {log}")


# Levels that the A1 respin changes; the slice's A1 is its A0
A1_LEVELS = ("fwu_consistency", "fwu_top")


def latest_database(level, revision="a0"):
    """The database of the latest stage from placement on, or the A1 final database"""
    if revision == "a1" and level in A1_LEVELS:
        path = ROOT / "build" / "a1" / level / "6_final.odb"
        if not path.is_file():
            raise CheckError(f"no A1 database in build/a1/{level}")
        return path
    for stage in ("6_final", "5_route", "4_cts", "3_place"):
        path = ROOT / "build" / level / f"{stage}.odb"
        if path.is_file():
            return path
    raise CheckError(f"no placed database in build/{level}")


def write_netlist(level, database, work):
    if not database.is_file():
        raise CheckError(f"{database} does not exist")
    netlist = work / f"{level}.v"
    script = work / f"write_{level}.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], work / f"write_{level}.log")
    return netlist


def stitched_chains(level):
    """Clock and length of each chain, as placement stitched it"""
    metrics = ROOT / "build" / level / "reports" / "3_place.metrics"
    if not metrics.is_file():
        raise CheckError(f"{metrics.relative_to(ROOT)} is missing")
    chains = {}
    for line in metrics.read_text().splitlines():
        match = re.match(r"scan_chain_(\d+)\s+(\w+)\s+(\d+)$", line.strip())
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{metrics.relative_to(ROOT)} lists no complete set of chains")
    return chains


def count_instances(netlist, master_pattern):
    return len(re.findall(rf"^\s*{master_pattern}\s+\S+\s*\(", netlist, re.MULTILINE))


def cell_models(work):
    """Verilog models of the kit's cells, from Liberty"""
    for path in LIBERTY:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    models = work / "asap7_cells.v"
    script = work / "asap7_cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in LIBERTY)
                      + f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", str(script)], work / "asap7_cells.log")
    return models


def physical_models(netlists, defined, work):
    """Empty modules for cells without pins, such as taps"""
    masters = set()
    for netlist in netlists:
        masters |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\);", netlist, re.MULTILINE))
    models = work / "physical_cells.v"
    models.write_text("".join(f"module {master}; endmodule\n" for master in sorted(masters - defined)))
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--db", type=Path, help="database of the level instead of its latest")
    parser.add_argument("--revision", choices=("a0", "a1"), default="a0",
                        help="a1: the A1 final databases, with the chains that A0's placement stitched")
    arguments = parser.parse_args()
    level = arguments.level

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    match = re.search(r"version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise CheckError(f"Icarus 13 or later is needed, found {version}")

    revision = arguments.revision
    work = ROOT / "build" / "checks" / ("scan" if revision == "a0" else "scan-a1") / level
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Netlists
    # The top is simulated with the partitions' own netlists inside, so its chains 16 to 44 run through them.
    database = Path(os.path.abspath(arguments.db)) if arguments.db else latest_database(level, revision)
    print(f"scan_shift {level}: {database.relative_to(ROOT) if database.is_relative_to(ROOT) else database}")
    netlists = {level: write_netlist(level, database, work)}
    if level == "fwu_top":
        for partition in sorted({name for name, _ in PARTITION_BITS}):
            partition_database = latest_database(partition, revision)
            print(f"scan_shift {level}: {partition_database.relative_to(ROOT)}")
            netlists[partition] = write_netlist(partition, partition_database, work)
    texts = {name: path.read_text() for name, path in netlists.items()}

    # Chain plan
    chains = dict(stitched_chains(level))
    if level == "fwu_top":
        partition_chains = {name: stitched_chains(name) for name in texts if name != level}
        for name, first in PARTITION_BITS:
            for bit, chain in partition_chains[name].items():
                chains[first + bit] = chain
    port_width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", texts[level], re.MULTILINE)
    if port_width is None or int(port_width.group(1)) + 1 != len(chains):
        raise CheckError(f"the chain plan has {len(chains)} chains, scan_in does not match")
    for bit, (clock, length) in chains.items():
        if clock not in CLOCKS or not 0 < length <= CHAIN_LIMIT:
            raise CheckError(f"chain {bit} is planned on {clock} with {length} flops")
    plan = work / "plan.hex"
    plan.write_text("".join(f"{CLOCKS.index(clock) << 16 | length:08x}\n"
                            for _, (clock, length) in sorted(chains.items())))

    # Every scan flop of the level must sit in one of the chains
    flops = count_instances(texts[level], r"SDFH\w+")
    for name in texts:
        if name != level:
            flops += count_instances(texts[level], name) * count_instances(texts[name], r"SDFH\w+")
    planned = sum(length for _, length in chains.values())
    problems = []
    if planned != flops:
        problems.append(f"the chains plan {planned} flops, the netlist has {flops}")

    # Models
    models = cell_models(work)
    own_models = [ROOT / "tests" / "scan_shift_cells.sv"] + sorted((ROOT / "models").glob("*.sv"))
    defined = set(texts)
    for path in [models] + own_models:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE))
    physical = physical_models(texts.values(), defined, work)

    # Simulation
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary),
               f"-DSCAN_TOP={level}", f"-DSCAN_CHAINS={len(chains)}"]
    if level == "fwu_top":
        command.append("-DSCAN_LITE")
    command += [str(path) for path in [models, physical] + own_models + list(netlists.values())]
    command.append(str(ROOT / "tests" / "scan_shift_tb.sv"))
    run(command, work / "compile.log", SIMULATION_SECONDS)
    log = work / "simulation.log"
    run(["vvp", "-n", str(binary), f"+plan={plan}"], log, SIMULATION_SECONDS)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("wrong chain"):
            problems.append(line)
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) scan_shift", line)]
    if not verdicts:
        raise CheckError(f"the simulation gave no verdict, see {log.relative_to(ROOT)}")
    if verdicts[-1].startswith("FAIL") and not problems:
        problems.append(verdicts[-1])

    seconds = time.time() - started
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL scan_shift {level}: {len(problems)} faults, {seconds:.0f} s")
        return 1
    lengths = sorted({length for _, length in chains.values()})
    print(f"PASS scan_shift {level}: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"{flops} scan flops, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
