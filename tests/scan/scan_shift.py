#!/usr/bin/env python3
# Scan shift simulation of a final netlist

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
PARTITION = "subcarrier_partition"
TOP = "kantele_csd"
PARTITIONS = 8
PARTITION_CHAINS = 6
SCAN_FLOP_PREFIX = "SDFH"
HALF_PERIOD_NS = 5
RUN_LENGTH = 40
MARGIN = 256
SEED = 7411


class ScanError(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


def require(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ScanError(f"no {what} at {path}")
    return path


def plain_name(name):
    return name.strip().lstrip("\\")


class Netlist:
    port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    scan_in_pattern = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        found = re.search(r"^\s*module\s+(\S+?)\s*[(;]", self.text, re.M)
        if not found:
            raise ScanError(f"{path} holds no module")
        self.module = found.group(1)
        if len(re.findall(r"^\s*module\s", self.text, re.M)) != 1:
            raise ScanError(f"{path} holds more than one module")

        # ports, as buses or as single escaped bits
        self.ports = []
        for match in self.port_pattern.finditer(self.text):
            direction, msb, lsb, name = match.groups()
            bit = re.fullmatch(r"\\(\w+)\[(\d+)\]\s*", name + " ")
            if bit:
                self.ports.append((direction, plain_name(name), bit.group(1), int(bit.group(2)), 1))
            elif msb is not None:
                if int(lsb) != 0 or int(msb) < 0:
                    raise ScanError(f"{path}: port {name} is declared [{msb}:{lsb}], expected [N:0]")
                self.ports.append((direction, name, name, None, int(msb) + 1))
            else:
                self.ports.append((direction, plain_name(name), plain_name(name), None, 1))

        # instances with their cell, text span and scan input
        self.instances = {}
        self.connected_cells = set()
        self.cells = set()
        for match in self.instance_pattern.finditer(self.text):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain_name(name)
            if name in self.instances:
                raise ScanError(f"{path}: instance {name} appears twice")
            self.cells.add(cell)
            if pins.strip():
                self.connected_cells.add(cell)
            scan_in = None
            inverting = False
            if cell.startswith(SCAN_FLOP_PREFIX):
                inverting = re.search(r"\.QN\s*\(", pins) is not None
                si = self.scan_in_pattern.search(pins)
                if not si:
                    raise ScanError(f"{path}: scan flop {name} has no SI connection")
                start = match.start(3) + si.start(1)
                scan_in = (si.group(1).strip(), start, start + len(si.group(1).rstrip()))
            self.instances[name] = (cell, scan_in, inverting)

        # Verilog keeps instances and nets in one name space, so a shared name stops every simulator
        nets = {plain_name(name) for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;",
                                                      self.text, re.M)}
        nets |= {port[1] for port in self.ports} | {port[2] for port in self.ports}
        shared = sorted(nets & set(self.instances))
        if shared:
            raise ScanError(f"{path}: {len(shared)} names belong to both an instance and a net, "
                            f"for example {', '.join(shared[:3])}")

    def scan_flops(self):
        return {name for name, (cell, _, _) in self.instances.items() if cell.startswith("SDF")}

    def port_width(self, base):
        bits = [port for port in self.ports if port[2] == base]
        if len(bits) == 1 and bits[0][3] is None:
            return bits[0][4]
        indices = sorted(port[3] for port in bits)
        if indices != list(range(len(indices))):
            raise ScanError(f"{self.path}: the bits of {base} are not 0 to {len(indices) - 1}")
        return len(indices)


def read_chains(path):
    require(path, "chain report")
    chains = {}
    declared = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()

            # a chain line gives clock, scan ports and length
            if fields[0] == "chain":
                if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                    raise ScanError(f"{path}:{number}: expected 'chain index clock scan_in scan_out length'")
                index = int(fields[1])
                if fields[3] != f"scan_in[{index}]" or fields[4] != f"scan_out[{index}]":
                    raise ScanError(f"{path}:{number}: chain {index} runs from {fields[3]} to {fields[4]}")
                declared[index] = int(fields[5])
                continue

            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ScanError(f"{path}:{number}: expected 'chain position instance', found '{text}'")
            chain = int(fields[0])
            stages = chains.setdefault(chain, [])
            if int(fields[1]) != len(stages):
                raise ScanError(f"{path}:{number}: chain {chain} position {fields[1]} follows position {len(stages) - 1}")
            stages.append(fields[2].replace("\\", ""))
    if not chains:
        raise ScanError(f"{path} lists no chain")
    for index, length in declared.items():
        if len(chains.get(index, [])) != length:
            raise ScanError(f"{path}: chain {index} is given {length} flops and lists {len(chains.get(index, []))}")
    return chains


def check_coverage(netlist, chains, label):
    listed = [name for stages in chains.values() for name in stages]
    if len(listed) != len(set(listed)):
        raise ScanError(f"{label}: an instance is listed twice in the chain report")
    missing = netlist.scan_flops() - set(listed)
    if missing:
        raise ScanError(f"{label}: {len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    for name in listed:
        if name not in netlist.instances:
            raise ScanError(f"{label}: the report lists {name}, which the netlist does not hold")
        cell = netlist.instances[name][0]
        if not cell.startswith(SCAN_FLOP_PREFIX):
            raise ScanError(f"{label}: the report lists {name}, a {cell}, which is no {SCAN_FLOP_PREFIX} scan flop")


def plan_chains(args, level_netlist, partition_netlist):
    own = read_chains(args.chains)
    if args.level == PARTITION:
        check_coverage(level_netlist, own, PARTITION)
        plan = {chain: [(name, level_netlist.instances[name][2]) for name in stages] for chain, stages in own.items()}
    else:
        parts = read_chains(args.partition_chains)
        check_coverage(partition_netlist, parts, PARTITION)
        first_top_chain = PARTITIONS * PARTITION_CHAINS
        through = {chain: stages for chain, stages in own.items() if chain < first_top_chain}
        own = {chain: stages for chain, stages in own.items() if chain >= first_top_chain}
        check_coverage(level_netlist, own, TOP)
        plan = {chain: [(name, level_netlist.instances[name][2]) for name in stages] for chain, stages in own.items()}
        for index in range(PARTITIONS):
            instance = f"partition_{index}"
            if level_netlist.instances.get(instance, ("",))[0] != PARTITION:
                raise ScanError(f"the top netlist holds no {PARTITION} named {instance}")
            for chain, stages in parts.items():
                plan[index * PARTITION_CHAINS + chain] = [(f"{instance}.{name}", partition_netlist.instances[name][2])
                                                          for name in stages]

        # Chains through the partitions are taken from the partition's report. Where the top's report lists
        # them as well, the two must agree in length.
        for chain, stages in through.items():
            if chain in plan and len(stages) != len(plan[chain]):
                raise ScanError(f"chain {chain}: the top's report lists {len(stages)} stages, "
                                f"the partition's {len(plan[chain])}")
    return own, plan


def swap_scan_inputs(netlist, stages, copy_path):
    first = stages[len(stages) // 3][0]
    second = stages[2 * len(stages) // 3][0]
    _, (net_a, start_a, end_a), _ = netlist.instances[first]
    _, (net_b, start_b, end_b), _ = netlist.instances[second]
    text = netlist.text
    edits = sorted([(start_a, end_a, net_b), (start_b, end_b, net_a)], reverse=True)
    for start, end, net in edits:
        text = text[:start] + (net + " " if net.startswith("\\") else net) + text[end:]
    with open(copy_path, "w") as handle:
        handle.write(text)
    return first, second


def write_models(work, netlists, provided):
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    library = os.path.join(platform, "lib", "NLDM")
    groups = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
              "SIMPLE_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib"]
    libraries = [require(os.path.join(library, "asap7sc7p5t_" + group.format(flavor)), "Liberty file")
                 for flavor in ("RVT", "LVT", "SLVT") for group in groups]

    # build cell models from the Liberty functions
    # The clock gate has no function there, so its model is kept in this folder.
    everything = os.path.join(work, "liberty_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {everything}"
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise ScanError(f"yosys could not read the Liberty files, see {log}")
    with open(everything) as handle:
        modules = {match.group(1): match.group(0) for match in
                   re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", handle.read(), re.M | re.S)}

    # keep the cells in use, with empty shells for cells without pins
    used = set().union(*(netlist.cells for netlist in netlists)) - provided
    connected = set().union(*(netlist.connected_cells for netlist in netlists))
    chosen = []
    for cell in sorted(used):
        if cell in modules:
            chosen.append(modules[cell])
        elif cell not in connected:
            chosen.append(f"module {cell} ();\nendmodule")
        else:
            raise ScanError(f"no model for {cell}")
    models = os.path.join(work, "cell_models.v")
    with open(models, "w") as handle:
        handle.write("\n\n".join(chosen) + "\n")
    say(f"{len(chosen)} cell models written from {len(libraries)} Liberty files")
    return models


def write_testbench(path, netlist, width, cycles, pattern_path, output_path):
    tied_high = {"rst_n", "presetn", "scan_en", "test_mode"}
    connections = []
    for direction, name, base, index, size in netlist.ports:
        reference = f".\\{name} " if index is not None else f".{name}"
        select = f"[{index}]" if index is not None else ""
        if base in ("scan_in", "scan_out"):
            connections.append(f"{reference}({base}{select})")
        elif direction != "input":
            connections.append(f"{reference}()")
        elif base in ("clk", "pclk"):
            connections.append(f"{reference}({base})")
        elif base in tied_high:
            connections.append(f"{reference}({size}'b1)" if size == 1 else f"{reference}({{{size}{{1'b1}}}})")
        else:
            connections.append(f"{reference}({size}'b0)" if size == 1 else f"{reference}({{{size}{{1'b0}}}})")
    step = max(cycles // 8, 1)
    text = f"""// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [{width - 1}:0] scan_in = {{{width}{{1'b0}}}};
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer output_file;

  // clocks
  always #{HALF_PERIOD_NS} clk = ~clk;
  always #{HALF_PERIOD_NS} pclk = ~pclk;

  {netlist.module} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // sample every scan output, then drive the next input bit, on each falling edge
  initial begin
    $readmemb("{pattern_path}", pattern);
    output_file = $fopen("{output_path}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(output_file, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % {step} == 0) begin
        $display("scan-shift: cycle %0d of {cycles}", cycle);
      end
    end
    $fclose(output_file);
    $display("scan-shift: simulation finished at %0t ps", $time);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(command, log, timeout, cwd, show):
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        def copy():
            for line in process.stdout:
                handle.write(line)
                if show(line):
                    print(line.rstrip(), flush=True)

        reader = threading.Thread(target=copy)
        reader.start()
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            reader.join()
            raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
        reader.join()
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        print("".join(tail), end="", flush=True)
        raise ScanError(f"{command[0]} ended with status {status}, see {log}")
    return time.monotonic() - started


def compile_error(line):
    return "%Error" in line or "error:" in line


def simulate(args, work, sources):
    if args.simulator == "verilator":
        objects = os.path.join(work, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        jobs = str(args.jobs)
        command = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", jobs, "--top-module", "scan_shift_tb",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Mdir", objects, "-o", "scan_shift_sim"]

        # Verilate the partition once as a block of its own. Flat, the eight copies held the front end for over
        # nine minutes.
        if args.level == TOP:
            config = os.path.join(work, "partition_block.vlt")
            with open(config, "w") as handle:
                handle.write(f'`verilator_config\nhier_block -module "{PARTITION}"\n')
            command += ["--hierarchical", config]
        command += sources
        binary = [os.path.join(objects, "scan_shift_sim")]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(work, "scan_shift.vvp")] + sources
        binary = ["vvp", "-n", os.path.join(work, "scan_shift.vvp")]
    for tool in {"verilator": ["verilator", "make"], "icarus": ["iverilog", "vvp"]}[args.simulator]:
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} not found")

    say(f"compiling with {args.simulator}")
    seconds = run(command, os.path.join(work, "compile.log"), args.compile_timeout, work, compile_error)

    # build the partition library, then the testbench, one make at a time
    # Verilator's own build (--binary) runs its hierarchical makefiles in parallel, which verilates the block twice at
    # once and builds the block library from two makes in the same folder. The top then now and then linked against
    # an absent or empty library.
    if args.simulator == "verilator":
        say(f"verilated in {seconds:.0f} s")
        steps = []
        if args.level == TOP:
            block = f"V{PARTITION}"
            steps.append((f"{PARTITION} library", "build_block.log",
                          ["make", "-C", os.path.join(objects, block), "-f", f"{block}.mk", f"VM_PREFIX={block}"]))
        steps.append(("testbench", "build_top.log", ["make", "-C", objects, "-f", "Vscan_shift_tb.mk"]))
        for label, log, make in steps:
            step_seconds = run(make + ["-j", jobs], os.path.join(work, log), args.compile_timeout, work,
                               compile_error)
            say(f"{label} built in {step_seconds:.0f} s")
            seconds += step_seconds
    say(f"compiled in {seconds:.0f} s")

    say("simulating")
    seconds = run(binary, os.path.join(work, "simulate.log"), args.simulate_timeout, work,
                  lambda line: line.startswith("scan-shift:") or "rror" in line)
    say(f"simulated in {seconds:.0f} s")


def flip(bits, invert):
    return bits.translate(str.maketrans("01", "10")) if invert else bits


def compare(chain, stages, inputs, outputs, cycles):
    length = len(stages)
    inversions = sum(inverting for _, inverting in stages)
    invert = inversions % 2 == 1
    expected = flip(inputs[: cycles - length], invert)
    observed = outputs[length:]
    problems = []
    if observed != expected:
        first = next(index for index, (a, b) in enumerate(zip(observed, expected)) if a != b)
        wrong = sum(a != b for a, b in zip(observed, expected))
        problems.append(f"{wrong} of {len(expected)} bits differ, first at cycle {first + length}")

    # find the delay and inversion that the chain shows
    seen = [(delay, odd) for delay in range(1, cycles - MARGIN + 1) for odd in (False, True)
            if outputs[delay:] == flip(inputs[: cycles - delay], odd)]
    if not seen:
        problems.append("no delay reproduces the shifted pattern")
        shown = "none"
    else:
        delay, odd = seen[0]
        shown = f"{delay} {'inverting' if odd else 'non-inverting'}"
        if delay != length:
            problems.append(f"the chain is {delay} stages long, the report lists {length}")
        if odd != invert:
            problems.append(f"the chain is {'inverting' if odd else 'non-inverting'} end to end, expected the opposite")
    status = "ok" if not problems else "FAIL: " + "; ".join(problems)
    expected_kind = "inverting" if invert else "non-inverting"
    say(f"chain {chain:2d}: report {length} stages, {inversions} inverting, {expected_kind} end to end; "
        f"seen {shown}, {status}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/6_final.v)")
    parser.add_argument("--chains", help="chain report of the level (default build/LEVEL/reports/chains.txt)")
    parser.add_argument("--partition-netlist", help=f"netlist of {PARTITION}, for the top")
    parser.add_argument("--partition-chains", help=f"chain report of {PARTITION}, for the top")
    parser.add_argument("--work", help="build folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--swap-si", action="store_true",
                        help="swap the SI nets of two flops of the level's first chain in a copy of the netlist")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--compile-timeout", type=int, default=1800)
    parser.add_argument("--simulate-timeout", type=int, default=1200)
    args = parser.parse_args()

    # Verilator runs in the work folder, so every path it reads is made absolute here
    build = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")))
    args.netlist = args.netlist or os.path.join(build, args.level, "6_final.v")
    args.chains = args.chains or os.path.join(build, args.level, "reports", "chains.txt")
    args.partition_netlist = args.partition_netlist or os.path.join(build, PARTITION, "6_final.v")
    args.partition_chains = args.partition_chains or os.path.join(build, PARTITION, "reports", "chains.txt")
    for name in ("netlist", "chains", "partition_netlist", "partition_chains"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    work = os.path.abspath(args.work or os.path.join(build, "scan_shift", args.level))
    os.makedirs(work, exist_ok=True)
    views = os.path.join(ROOT, "views")

    # read the netlists and chain reports
    say(f"reading {args.netlist}")
    level_netlist = Netlist(require(args.netlist, "netlist"))
    if level_netlist.module != args.level:
        raise ScanError(f"{args.netlist} holds module {level_netlist.module}, not {args.level}")
    netlists = [level_netlist]
    partition_netlist = None
    if args.level == TOP:
        say(f"reading {args.partition_netlist}")
        partition_netlist = Netlist(require(args.partition_netlist, "partition netlist"))
        if partition_netlist.module != PARTITION:
            raise ScanError(f"{args.partition_netlist} holds module {partition_netlist.module}, not {PARTITION}")
        netlists.append(partition_netlist)
    own, plan = plan_chains(args, level_netlist, partition_netlist)

    # match the chains to the scan ports
    width = level_netlist.port_width("scan_in")
    if level_netlist.port_width("scan_out") != width:
        raise ScanError("scan_in and scan_out differ in width")
    if sorted(plan) != list(range(width)):
        raise ScanError(f"the reports give chains {sorted(plan)}, the ports {width} chains")
    longest = max(len(stages) for stages in plan.values())
    flops = sum(len(stages) for stages in plan.values())
    say(f"{width} chains, {flops} scan flops, longest chain {longest}")

    # break a chain on request
    simulated = level_netlist.path
    if args.swap_si:
        chain = min(own)
        stages = plan[chain]
        if len(stages) < 3:
            raise ScanError(f"chain {chain} is too short to break")
        simulated = os.path.join(work, f"{args.level}_swapped.v")
        first, second = swap_scan_inputs(level_netlist, stages, simulated)
        say(f"chain {chain}: SI nets of {first} and {second} swapped in {simulated}")

    # write the pattern: a run of 0s, a run of 1s and pseudo-random bits, separately for every chain
    cycles = 2 * RUN_LENGTH + 2 * longest + MARGIN
    inputs = []
    for chain in range(width):
        generator = random.Random(SEED + chain)
        bits = "0" * RUN_LENGTH + "1" * RUN_LENGTH
        bits += "".join(generator.choice("01") for _ in range(cycles - len(bits)))
        inputs.append(bits)
    pattern_path = os.path.join(work, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(inputs[chain][cycle] for chain in reversed(range(width))) + "\n")
    output_path = os.path.join(work, "scan_out.txt")
    if os.path.exists(output_path):
        os.remove(output_path)

    # collect the sources
    provided = {"ICGx1_ASAP7_75t_R", "fakeregfile_128x64", "thermal_monitor", PARTITION}
    models = write_models(work, netlists, provided)
    testbench = os.path.join(work, "scan_shift_tb.v")
    write_testbench(testbench, level_netlist, width, cycles, pattern_path, output_path)
    sources = [testbench, simulated]
    if partition_netlist:
        sources.append(partition_netlist.path)
    sources += [models, os.path.join(HERE, "icg_model.v"), require(os.path.join(views, "fakeregfile_128x64.v"), "SRAM model")]
    if args.level == TOP:
        sources.append(require(os.path.join(views, "thermal_monitor_model.v"), "monitor model"))

    simulate(args, work, sources)

    # check every chain
    require(output_path, "simulation output")
    with open(output_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise ScanError(f"{output_path} holds {len(rows)} rows, expected {cycles} of {width} bits")
    passed = 0
    for chain in range(width):
        outputs = "".join(row[width - 1 - chain] for row in rows)
        passed += compare(chain, plan[chain], inputs[chain], outputs, cycles)
    if passed != width:
        raise ScanError(f"{width - passed} of {width} chains failed")
    say(f"{width} chains shifted {cycles} cycles at {2 * HALF_PERIOD_NS} ns")
    print("SCAN SHIFT PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        say(str(error))
        print("SCAN SHIFT FAIL", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAIL", flush=True)
        sys.exit(1)
