import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBS = [f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"
             for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ") for vt in ("LVT", "SLVT", "RVT")]
TESTBENCH = os.path.join(REPO, "tb", "brc_scan_shift_tb.sv")
COMPARE_BITS = 512
SIM_TIME_LIMIT = 1200

# Ports that the testbench drives by name. Every other input is tied low.
DRIVEN_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode")
REQUIRED_PORTS = ("clk", "scan_en", "test_mode", "scan_in", "scan_out")
TESTER_FAULTS = ("late_scan_en", "early_scan_en", "late_test_mode", "early_test_mode", "late_rst_n",
                 "late_scan_in", "early_scan_in", "early_strobe", "late_apb_scan_in", "early_apb_strobe",
                 "steady_controls", "fast_shift_clock")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=("brc_way", "brc_top"))
parser.add_argument("--netlist", help="netlist of the level")
parser.add_argument("--odb", help="database of the level, written out as a netlist first")
parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
parser.add_argument("--partition-netlist", help="brc_way netlist, for brc_top")
parser.add_argument("--partition-chains", help="brc_way scan_chains.txt, for brc_top")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--seed", type=int, default=0)
parser.add_argument("--tester-fault", action="append", default=[], choices=TESTER_FAULTS,
                    help="move one tester change or strobe out of its window")
args = parser.parse_args()

started = time.time()
tag = f"scan_shift {args.level}"


def fail(message):
    print(f"FAIL {tag}: {message}")
    sys.exit(1)


def run(command, log_name, time_limit=None):
    log_path = os.path.join(args.out, log_name)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=time_limit)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {time_limit} s, see {log_path}")
    return result.returncode, log_path


# TOOLS
tools = ["verilator", "yosys"] + (["openroad"] if args.odb else [])
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# INPUTS
if bool(args.netlist) == bool(args.odb):
    fail("give exactly one of --netlist and --odb")
inputs = {"netlist": args.netlist or args.odb, "chain list": args.chains}
if args.level == "brc_top":
    inputs["partition netlist"] = args.partition_netlist
    inputs["partition chain list"] = args.partition_chains
for what, path in inputs.items():
    if not path:
        fail(f"no {what} given")
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
if not os.path.isfile(TESTBENCH):
    fail(f"missing {TESTBENCH}")
os.makedirs(args.out, exist_ok=True)


# CHAIN LISTS
def read_chains(path):
    """Chain lengths from the order lines, checked against any length header, and any declared clocks."""
    orders = {}
    declared = {}
    clocks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header = re.match(r"# chain (\d+) clock (\S+) \S+ \S+ length (\d+)$", line)
            if header:
                declared[int(header.group(1))] = int(header.group(3))
                clocks[int(header.group(1))] = header.group(2)
                continue
            if line.startswith("#"):
                continue
            entry = re.match(r"(\d+) (\d+) (\S+)$", line)
            if not entry:
                fail(f"{path}:{number}: unparsed line '{line}'")
            orders.setdefault(int(entry.group(1)), []).append(int(entry.group(2)))
    if not orders:
        fail(f"no chain in {path}")
    lengths = {}
    for index, positions in orders.items():
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {index} positions are not 0 to {len(positions) - 1}")
        lengths[index] = len(positions)
    for index, length in declared.items():
        if lengths.get(index) != length:
            fail(f"{path}: chain {index} is declared with {length} stages and lists {lengths.get(index, 0)}")
    return lengths, clocks


# NETLISTS
netlist = args.netlist
if args.odb:
    netlist = os.path.join(args.out, f"{args.level}.v")
    script = os.path.join(args.out, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"""read_db {{{os.path.abspath(args.odb)}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] in {{SIGNAL CLOCK}}}} {{
        incr signals
      }}
    }}
    if {{$signals == 0}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""")
    status, log_path = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script],
                           "write_netlist.log", 600)
    if status != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {args.odb}, see {log_path}")

netlists = [netlist] + ([args.partition_netlist] if args.level == "brc_top" else [])
modules = {}
instances = {}
for path in netlists:
    module = None
    with open(path) as stream:
        for line in stream:
            start = re.match(r"\s*module\s+([\w$]+)", line)
            if start:
                module = start.group(1)
                modules[module] = {"ports": {}}
                continue
            if module is None:
                continue
            if re.match(r"\s*endmodule", line):
                module = None
                continue
            port = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if port:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 0
                modules[module]["ports"][port.group(4)] = (port.group(1), width)
                continue
            cell = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if cell and cell.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances.setdefault(cell.group(1), []).append(module)

if args.level not in modules:
    fail(f"no module {args.level} in {netlist}")
ports = modules[args.level]["ports"]
for name in REQUIRED_PORTS:
    if name not in ports:
        fail(f"{args.level} has no port {name}")
if args.level == "brc_top" and "brc_way" not in modules:
    fail(f"no module brc_way in {args.partition_netlist}")

# CHAIN LENGTHS
# A top chain that continues through the partitions passes chain k of every
# brc_way instance. The lockup latch ahead of each partition is open while
# the clock is low, so it adds no stage.
chains, chain_clocks = read_chains(args.chains)
if args.level == "brc_top":
    partition_chains, _ = read_chains(args.partition_chains)
    way_count = sum(1 for parent in instances.get("brc_way", []) if parent == "brc_top")
    if way_count == 0:
        fail("brc_top instantiates no brc_way")
    for index, length in partition_chains.items():
        chains[index] = chains.get(index, 0) + way_count * length
chain_count = ports["scan_in"][1]
if sorted(chains) != list(range(chain_count)) or ports["scan_out"][1] != chain_count:
    fail(f"chains {sorted(chains)} do not match scan_in[{chain_count - 1}:0] "
         f"and scan_out[{ports['scan_out'][1] - 1}:0]")
lengths = [chains[index] for index in range(chain_count)]
shift_cycles = max(lengths) + COMPARE_BITS

# CHAIN CLOCKS
# A header in the chain list names the clock. The top's list has none. There
# the chains that continue through the partitions run on clk, and the one
# more chain holds the pclk registers.
for index in range(chain_count):
    if index not in chain_clocks:
        through_partitions = args.level == "brc_way" or index in partition_chains
        chain_clocks[index] = "clk" if through_partitions else "pclk"
    if chain_clocks[index] not in ("clk", "pclk") or chain_clocks[index] not in ports:
        fail(f"chain {index} is on clock {chain_clocks[index]}, which is neither clk nor pclk of {args.level}")
on_pclk = [int(chain_clocks[index] == "pclk") for index in range(chain_count)]
for fault in args.tester_fault:
    if "apb" in fault and not any(on_pclk):
        fail(f"tester fault {fault} needs a chain on pclk")

# CELL MODELS
# Cell behaviour comes from the kit's Liberty. Yosys leaves out the clock
# gates, whose function is a state table, so they get a model of their own,
# as does the SRAM, which is in no chain.
libraries = sorted(path for pattern in CELL_LIBS
                   for path in glob.glob(os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM", pattern)))
if len(libraries) != len(CELL_LIBS):
    fail(f"found {len(libraries)} of the {len(CELL_LIBS)} typical Liberty files in {FLOW_HOME}/platforms/asap7")
cells = os.path.join(args.out, "cells.v")
status, log_path = run(["yosys", "-q", "-p",
                        f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
                       "cells.log", 300)
if status != 0 or not os.path.isfile(cells):
    fail(f"yosys could not write cell models, see {log_path}")
with open(cells) as stream:
    defined = set(modules) | set(re.findall(r"^module\s+([\w$]+)", stream.read(), re.M))

gates = sorted(name for name in instances if re.fullmatch(r"ICGx\w+_ASAP7_75t_(L|SL|R)", name))
own_models = os.path.join(args.out, "own_models.sv")
with open(own_models, "w") as stream:
    stream.write("// Generated by scripts/scan_shift.py. Clock gate and SRAM models for the scan shift simulation.\n")
    for name in gates:
        stream.write(f"""
module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
""")
    stream.write("""
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] memory [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
""")
defined.update(gates)
defined.add("fakeram_256x128")

missing = sorted(set(instances) - defined)
if missing:
    fail(f"no model for {len(missing)} cell types: {' '.join(missing[:10])}")

# TESTBENCH INCLUDES
generated = "// Generated by scripts/scan_shift.py from {}.\n".format(os.path.abspath(netlist))
with open(os.path.join(args.out, "brc_scan_shift_chains.svh"), "w") as stream:
    stream.write(generated)
    stream.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
    stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
    stream.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n")
    stream.write(f"localparam bit CHAIN_ON_PCLK [CHAIN_COUNT] = '{{{', '.join(map(str, on_pclk))}}};\n")
    stream.write(f"localparam bit HAS_PCLK = 1'b{int('pclk' in ports)};\n")

connections = []
for name, (direction, _) in ports.items():
    if name in ("scan_in", "scan_out") or name in DRIVEN_PORTS:
        connections.append(f".{name}({name})")
    elif direction == "input":
        connections.append(f".{name}('0)")
    else:
        connections.append(f".{name}()")
with open(os.path.join(args.out, "brc_scan_shift_dut.svh"), "w") as stream:
    stream.write(generated)
    stream.write(f"{args.level} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

# BUILD
build = os.path.join(args.out, "obj")
shutil.rmtree(build, ignore_errors=True)
command = ["verilator", "--binary", "-j", str(args.threads), "--top-module", "brc_scan_shift_tb",
           "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
           "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
           "--output-split", "20000", "-CFLAGS", "-O1", "-Mdir", build, "-o", "brc_scan_shift",
           f"+incdir+{args.out}", cells, own_models] + netlists + [TESTBENCH]
status, log_path = run(command, "verilator.log", 1800)
simulator = os.path.join(build, "brc_scan_shift")
if status != 0 or not os.path.isfile(simulator):
    fail(f"Verilator build failed (exit {status}), see {log_path}")
built = time.time()

# SIMULATION
status, log_path = run([simulator, f"+seed={args.seed}"] + [f"+{fault}" for fault in args.tester_fault],
                       "simulation.log", SIM_TIME_LIMIT)
with open(log_path) as stream:
    log = stream.read()
results = {}
for match in re.finditer(r"^scan_shift: chain (\d+) (PASS|FAIL) (.*)$", log, re.M):
    results[int(match.group(1))] = (match.group(2), match.group(3))
timing = {}
for match in re.finditer(r"^scan_shift: timing (\w+) (PASS|FAIL) (.*)$", log, re.M):
    timing[match.group(1)] = (match.group(2), match.group(3))
violations = re.findall(r"^scan_shift: timing (\w+) violation: (.*)$", log, re.M)
groups = ["scan_en", "test_mode", "rst_n", "core_scan_in", "core_scan_out"]
if any(on_pclk):
    groups += ["apb_scan_in", "apb_scan_out"]
groups += ["shift_period"]
verdict = re.search(r"^SCAN_SHIFT (PASS|FAIL) .*$", log, re.M)
if status != 0 or verdict is None:
    fail(f"simulation ended without a verdict (exit {status}), see {log_path}")

# REPORT
failed = 0
for index in range(chain_count):
    outcome, detail = results.get(index, ("FAIL", "no result from the simulation"))
    failed += outcome == "FAIL"
    print(f"{outcome} {tag} chain {index}: {detail}")
timing_failed = 0
for group in groups:
    outcome, detail = timing.get(group, ("FAIL", "no result from the simulation"))
    timing_failed += outcome == "FAIL"
    print(f"{outcome} {tag} timing {group}: {detail}")
    for name, message in violations:
        if name == group:
            print(f"  {message}")
if (verdict.group(1) == "PASS") != (failed == 0 and timing_failed == 0):
    fail(f"verdict '{verdict.group(0)}' disagrees with the chain and timing results")
finished = time.time()
run_time = f"build {built - started:.0f} s, simulation {finished - built:.1f} s"
if failed or timing_failed:
    fail(f"{failed} of {chain_count} chains and {timing_failed} of {len(groups)} timing groups failed ({run_time})")
print(f"PASS {tag}: {chain_count} chains, {sum(lengths)} stages, {shift_cycles} shift cycles, "
      f"timing held ({run_time})")
