# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

TOP = "hanoi_chest"
CHAIN_COUNT = 17
CORE_CHAINS = 16
HALF_PERIOD = 5
RING_OFFSET = 2
EXTRA_CYCLES = 512
GATED_CYCLES = 16
FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SCAN_PORTS = ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_en", "test_mode", "scan_in", "scan_out")

NETLIST_SCRIPT = """\
read_db {database}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signals 0
    foreach terminal [$master getMTerms] {{
      if {{[$terminal getSigType] ni {{POWER GROUND}}}} {{
        incr signals
      }}
    }}
    if {{$signals == 0}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""

# The Liberty statetable of the clock gates has no function that Yosys reads, so their model is written here
GATE_MODEL = """\
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"scan_shift_sim: FAIL, {message}", flush=True)
    sys.exit(1)


def run(command, log_path, step):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-15:]), end="")
        fail(f"{step} exited with {status} (log {log_path})")


def read_chains(path):
    chains = {}
    with open(path) as source:
        if source.readline().split() != ["chain", "position", "instance", "inversion"]:
            fail(f"{path} does not start with the chain file header")
        for number, line in enumerate(source, start=2):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path} line {number} has {len(fields)} fields")
            chain, position, inversion = int(fields[0]), int(fields[1]), int(fields[3])
            members = chains.setdefault(chain, [])
            if position != len(members) + 1:
                fail(f"{path} line {number}: chain {chain} position {position} is out of order")
            if inversion != position % 2:
                fail(f"{path} line {number}: inversion {inversion} at position {position}, but every stage inverts")
            members.append(fields[2])
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return [chains[chain] for chain in range(CHAIN_COUNT)]


def read_netlist(path):
    ports = []
    header = []
    instances = []
    module = None
    port = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    pin = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()\\])*)\)")
    pending = None
    with open(path) as source:
        for line in source:
            if pending is not None:
                pending += line
                if line.rstrip().endswith(");"):
                    instances.append((master, name, pin.findall(pending)))
                    pending = None
                continue
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
            if module != TOP:
                continue
            match = cell.match(line)
            if match and match.group(1) not in ("module", "assign", "endmodule", "wire"):
                master, name, pending = match.group(1), match.group(2), line
                if line.rstrip().endswith(");"):
                    instances.append((master, name, pin.findall(pending)))
                    pending = None
                continue
            if line.strip() == "endmodule":
                continue
            if line.strip().startswith("assign"):
                fail(f"{path} has an assign statement, which the cone search does not follow")
            header.append(line)
            match = port.match(line)
            if match:
                width = 1 if match.group(2) is None else int(match.group(2)) - int(match.group(3)) + 1
                ports.append((match.group(1), match.group(4), width))
    if not ports or not instances:
        fail(f"no module {TOP} with ports and cells in {path}")
    names = {name for _, name, _ in ports}
    missing = [name for name in SCAN_PORTS if name not in names]
    if missing:
        fail(f"{TOP} has no port {', '.join(missing)}")
    return ports, header, instances


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def shift_cone(instances, directions):
    drivers = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in directions:
            fail(f"no model for cell {master}")
        for pin_name, expression in pins:
            if directions[master].get(pin_name) == "output":
                for bit in bits(expression):
                    drivers[bit] = index

    # Follow the scan paths back from the flip-flops, the clock gates and scan_out
    # Flip-flop D pins and clock-gate enables are left out and held low, so scan_en alone must select every
    # chain and open every gate. Leaving them out also keeps the bench small enough to compile in a minute or two.
    wanted = []
    for index, (master, name, pins) in enumerate(instances):
        if master.startswith("SDFH"):
            wanted.append(index)
    wanted.extend(drivers[f"scan_out[{bit}]"] for bit in range(CHAIN_COUNT) if f"scan_out[{bit}]" in drivers)
    kept = set()
    while wanted:
        index = wanted.pop()
        if index in kept:
            continue
        kept.add(index)
        master, name, pins = instances[index]
        for pin_name, expression in pins:
            if directions[master].get(pin_name) != "input" or held_low(master, pin_name):
                continue
            for bit in bits(expression):
                if bit in drivers and drivers[bit] not in kept:
                    wanted.append(drivers[bit])
    return kept


def held_low(master, pin_name):
    return (master.startswith("SDFH") and pin_name == "D") or (master.startswith("ICG") and pin_name == "ENA")


def write_cone(header, instances, kept, path):
    # Give every kept cell and net a short name
    # Verilog keeps nets and instances in one name space, and the scan enable buffers are named like their nets.
    # Short names also keep Verilator's C++ small.
    ports = set()
    port = re.compile(r"^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;")
    for line in header:
        match = port.match(line)
        if match:
            ports.add(match.group(1))
    nets = {}
    cells = {}
    body = []
    for index in sorted(kept):
        master, name, pins = instances[index]
        cells[name.lstrip("\\")] = f"cell_{index}"
        connections = []
        for pin_name, expression in pins:
            if held_low(master, pin_name):
                connections.append(f".{pin_name}(1'b0)")
                continue
            renamed = []
            for bit in bits(expression):
                if re.sub(r"\[\d+\]$", "", bit) in ports or bit.startswith("1'b"):
                    renamed.append(bit)
                else:
                    renamed.append(nets.setdefault(bit, f"net_{len(nets)}"))
            if len(renamed) == 1:
                connections.append(f".{pin_name}({renamed[0]})")
            else:
                connections.append(f".{pin_name}({{{', '.join(renamed)}}})")
        body.append(f"  {master} cell_{index} ({', '.join(connections)});\n")
    with open(path, "w") as out:
        out.writelines(line for line in header if not line.lstrip().startswith("wire"))
        out.writelines(f"  wire {net};\n" for net in nets.values())
        out.writelines(body)
        out.write("endmodule\n")
    return cells


def write_models(platform, masters, work):
    libraries = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} SS Liberty file in {platform}, found {len(found)}")
            libraries.append(found[0])
    cells = os.path.join(work, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-p", commands + f"write_verilog -noattr {cells}"],
        os.path.join(work, "cells_run.log"), "yosys read_liberty")
    with open(cells) as source:
        text = source.read()
    modules = re.finditer(r"^module (\w+).*?^endmodule\n", text, re.M | re.S)
    models = {match.group(1): match.group(0) for match in modules}

    # Add the clock gates, and the SRAMs as stubs whose outputs stay low
    for master in sorted(masters - set(models)):
        if re.match(r"^ICGx\w+_ASAP7_75t_\w+$", master):
            models[master] = GATE_MODEL.format(name=master)
        elif master.startswith("fakeram"):
            models[master] = macro_stub(platform, master, work)
        else:
            fail(f"no model for cell {master}")
    return {master: models[master] for master in masters}


def read_directions(models):
    directions = {}
    for master, text in models.items():
        pins = directions.setdefault(master, {})
        for direction, name in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M):
            pins[name] = direction
    return directions


def macro_stub(platform, master, work):
    library = os.path.join(platform, "lib", "NLDM", f"{master}.lib")
    if not os.path.exists(library):
        fail(f"no Liberty file for {master}")
    ports_file = os.path.join(work, f"{master}_ports.v")
    run(["yosys", "-q", "-p", f"read_liberty -lib {library}; write_verilog -blackboxes -noattr {ports_file}"],
        os.path.join(work, f"{master}_ports.log"), f"yosys read_liberty -lib {master}")
    lines = [f"module {master} ("]
    declarations = []
    with open(ports_file) as source:
        text = source.read()
    for direction, first, last, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", text, re.M):
        width = f"[{first}:{last}] " if first else ""
        declarations.append(f"  {direction} {width}{name};")
        if direction == "output":
            declarations.append(f"  assign {name} = '0;")
    names = re.findall(r"^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*(\w+);", text, re.M)
    if not names:
        fail(f"no ports read for {master}")
    lines.append(",\n".join(f"  {name}" for name in names) + ");")
    lines.extend(declarations)
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_bench(ports, chains, cells, cycles, path):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;"]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            start = "1'b1" if name in ("scan_en", "test_mode", "rst_core_n", "rst_ring_n") else "'0"
            lines.append(f"  logic {vector}{name} = {start};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("  logic shifting = 1'b1;")
    lines.append("  logic gated = 1'b0;")
    lines.append("  int errors = 0;")
    lines.append("")
    lines.append(f"  {TOP} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{HALF_PERIOD} clk_core = !clk_core;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{RING_OFFSET};")
    lines.append(f"    forever #{HALF_PERIOD} clk_ring = !clk_ring;")
    lines.append("  end")

    for chain, members in enumerate(chains):
        length = len(members)
        clock = "clk_core" if chain < CORE_CHAINS else "clk_ring"
        inversion = "".join("1" if position % 2 else "0" for position in range(length, 0, -1))
        lines.append("")
        lines.append(f"  // Chain {chain}")
        lines.append(f"  localparam logic [{length - 1}:0] inversion_{chain} = {length}'b{inversion};")
        lines.append(f"  logic [{length - 1}:0] shifted_{chain} = '0;")
        lines.append(f"  int edges_{chain} = 0;")
        lines.append(f"  int compared_{chain} = 0;")
        lines.append(f"  int wrong_{chain} = 0;")
        lines.append(f"  int lowest_{chain} = {length + 1};")
        lines.append(f"  wire [{length - 1}:0] state_{chain} = {{")
        lines.append(",\n".join(f"    dut.{cells[member.replace(chr(92), '')]}.QN" for member in reversed(members)))
        lines.append("  };")
        lines.append(f"  wire [{length - 1}:0] difference_{chain} =")
        lines.append(f"    state_{chain} ^ shifted_{chain} ^ inversion_{chain};")
        lines.append("")
        lines.append(f"  always @(posedge {clock})")
        lines.append("    if (shifting) begin")
        lines.append(f"      shifted_{chain} <= {{shifted_{chain}[{length - 2}:0], scan_in[{chain}]}};")
        lines.append(f"      edges_{chain} <= edges_{chain} + 1;")
        lines.append("    end")
        lines.append("")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    if (shifting && edges_{chain} >= {length}) begin")
        lines.append(f"      compared_{chain} = compared_{chain} + 1;")
        expected = f"shifted_{chain}[{length - 1}] ^ inversion_{chain}[{length - 1}]"
        lines.append(f"      if (scan_out[{chain}] !== ({expected}) || difference_{chain} != '0) begin")
        lines.append(f"        wrong_{chain} = wrong_{chain} + 1;")
        lines.append(f"        for (int position = 0; position < {length}; position++)")
        lines.append(f"          if (difference_{chain}[position]) begin")
        lines.append(f"            if (wrong_{chain} <= 3)")
        lines.append(f"              $display(\"scan_shift_sim: chain {chain} cycle %0d scan_out %b expected %b, "
                     f"first wrong position %0d\", edges_{chain}, scan_out[{chain}], {expected}, position + 1);")
        lines.append(f"            if (position + 1 < lowest_{chain})")
        lines.append(f"              lowest_{chain} = position + 1;")
        lines.append("            break;")
        lines.append("          end")
        lines.append("      end")
        lines.append("    end")
        lines.append(f"    if (gated && scan_out[{chain}] !== 1'b0) begin")
        lines.append(f"      $display(\"scan_shift_sim: chain {chain} scan_out is %b with scan_en low\", "
                     f"scan_out[{chain}]);")
        lines.append("      errors = errors + 1;")
        lines.append("    end")
        lines.append(f"    scan_in[{chain}] <= 1'($urandom);")
        lines.append("  end")

    lines.append("")
    lines.append("  // Shift, then drop scan_en between clock edges and check that every scan_out is held low")
    lines.append("  initial begin")
    lines.append(f"    repeat ({cycles}) @(negedge clk_core);")
    lines.append(f"    repeat (2) @(posedge clk_ring);")
    lines.append("    @(negedge clk_core);")
    lines.append("    #1;")
    lines.append("    shifting = 1'b0;")
    lines.append("    scan_en = 1'b0;")
    lines.append("    gated = 1'b1;")
    lines.append(f"    repeat ({GATED_CYCLES}) @(negedge clk_core);")
    lines.append("    #1;")
    lines.append("    gated = 1'b0;")
    for chain, members in enumerate(chains):
        lines.append(f"    $display(\"scan_shift_sim: chain {chain} length {len(members)}, %0d edges, "
                     f"%0d cycles compared, %0d wrong\", edges_{chain}, compared_{chain}, wrong_{chain});")
        lines.append(f"    if (lowest_{chain} <= {len(members)})")
        lines.append(f"      $display(\"scan_shift_sim: chain {chain} breaks at or before position %0d, the lowest "
                     f"position ever wrong\", lowest_{chain});")
        lines.append(f"    if (compared_{chain} < {EXTRA_CYCLES} || wrong_{chain} != 0)")
        lines.append("      errors = errors + 1;")
    lines.append("    if (errors == 0)")
    lines.append("      $display(\"scan_shift_sim: PASS\");")
    lines.append("    else")
    lines.append("      $display(\"scan_shift_sim: FAIL, %0d errors\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist")
    parser.add_argument("design", help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("chains", help="chain file written by scan_stitch.tcl")
    parser.add_argument("work", help="build folder for the bench and the simulator")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Write the netlist of a database
    netlist = os.path.abspath(arguments.design)
    if netlist.endswith(".odb"):
        database = netlist
        netlist = os.path.join(work, "netlist.v")
        print(f"scan_shift_sim: writing the netlist of {database}", flush=True)
        with open(os.path.join(work, "write_netlist.tcl"), "w") as out:
            out.write(NETLIST_SCRIPT.format(database=database, netlist=netlist))
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(work, "write_netlist.tcl")],
            os.path.join(work, "write_netlist.log"), "write_verilog")

    # Read the chains and the netlist
    chains = read_chains(arguments.chains)
    ports, header, instances = read_netlist(netlist)
    longest = max(len(members) for members in chains)
    cycles = longest + EXTRA_CYCLES
    print(f"scan_shift_sim: {len(instances)} cells, {sum(len(members) for members in chains)} flip-flops in "
          f"{CHAIN_COUNT} chains, lengths {min(len(members) for members in chains)} to {longest}", flush=True)

    # Keep the cells on the scan paths
    models = write_models(platform, {master for master, _, _ in instances}, work)
    kept = shift_cone(instances, read_directions(models))
    cone = os.path.join(work, "shift_cone.v")
    cells = write_cone(header, instances, kept, cone)
    library = os.path.join(work, "shift_cells.v")
    with open(library, "w") as out:
        out.write("\n".join(models[master] for master in sorted({instances[index][0] for index in kept})))
    unknown = [member for members in chains for member in members if member.replace("\\", "") not in cells]
    if unknown:
        fail(f"{len(unknown)} chain file entries are not scan flip-flops of the netlist, first {unknown[0]}")
    print(f"scan_shift_sim: {len(kept)} cells on the scan paths kept", flush=True)

    # Write the bench
    bench = os.path.join(work, "scan_shift_bench.sv")
    write_bench(ports, chains, cells, cycles, bench)
    print(f"scan_shift_sim: models and bench written in {time.time() - started:.0f} s, {cycles} shift cycles",
          flush=True)

    # Compile with Verilator
    # The shift itself takes seconds even unoptimized, while -O1 doubles the C++ compile.
    compiled = time.time()
    objects = os.path.join(work, "objects")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
         "scan_shift_bench", "-j", str(arguments.threads), "--Mdir", objects, "--output-split-cfuncs", "2000",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-fno-dfg", bench, cone, library],
        os.path.join(work, "verilator.log"), "verilator")
    print(f"scan_shift_sim: compiled in {time.time() - compiled:.0f} s", flush=True)

    # Run the shift
    simulated = time.time()
    log_path = os.path.join(work, "simulation.log")
    run([os.path.join(objects, "Vscan_shift_bench")], log_path, "simulation")
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        match = re.search(r"chain (\d+) .*position (\d+)", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            line += f" ({chains[chain][position - 1]})"
        if line.startswith("scan_shift_sim:"):
            print(line)
    print(f"scan_shift_sim: simulated in {time.time() - simulated:.0f} s, {time.time() - started:.0f} s in all")
    if "scan_shift_sim: PASS" not in lines:
        fail(f"the bench did not pass (log {log_path})")


main()
