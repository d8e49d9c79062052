#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Scan chain shift simulation of a netlist
# ==============================================================================
"""Shift a pattern through every scan chain of a netlist and compare it.

The standard cells are simulated with zero-delay models that are written at
run time from the function statements of the kit's Liberty files, for the L,
SL and R flavours alike. Flip-flops in these models update with nonblocking
assignments, so a clock that passes a clock gate cannot race the data that
the ungated flip-flops launch at the same edge.
"""

import argparse
import glob
import gzip
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

KIT_LIBERTY = "platforms/asap7/lib/NLDM"
LIBERTY_GLOBS = ("asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*",)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class ModelError(Exception):
    pass


def fail(message):
    sys.stdout.flush()
    sys.exit(message)


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------
def liberty_files(flow_home):
    folder = os.path.join(flow_home, KIT_LIBERTY)
    files = sorted({path for pattern in LIBERTY_GLOBS for path in glob.glob(os.path.join(folder, pattern))})
    if not files:
        raise ModelError(f"no Liberty files under {folder}")
    return files


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP_START = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
CELL_ATTRIBUTES = ("direction", "function", "state_function", "clocked_on", "next_state",
                   "clear", "preset", "clear_preset_var1", "enable", "data_in",
                   "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin")


def read_liberty(path, wanted, cells):
    """Add the wanted cells of one Liberty file to cells."""
    stack = []
    cell = None
    target = None
    with open_text(path) as handle:
        for line in handle:
            opens, closes = line.count("{"), line.count("}")
            match = GROUP_START.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cell = None
                    if name in wanted:
                        cell = {"pins": {}, "ff": None, "latch": None, "statetable": False, "icg": None}
                        cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        target = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        cell[kind] = {"vars": [part.strip() for part in name.split(",")]}
                        target = cell[kind]
                    elif kind == "statetable":
                        cell["statetable"] = True
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                    elif len(stack) == 3 and target is not None and key in CELL_ATTRIBUTES:
                        target[key] = value
            stack.extend(["?"] * opens)
            for _ in range(closes):
                if not stack:
                    raise ModelError(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 3:
                    target = None
                if len(stack) < 2:
                    cell = None


# ------------------------------------------------------------------------------
# Netlist cells
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")


def netlist_masters(paths):
    """Masters instantiated in the netlists, with whether every instance is unconnected."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                empty = match.group(3).strip().startswith(");")
                masters[match.group(1)] = masters.get(match.group(1), True) and empty
    return masters


# ------------------------------------------------------------------------------
# Verilog writing
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def verilog_expression(text, names):
    """Translate a Liberty Boolean expression, checking every name it uses."""
    text = text.strip()
    out = []
    position = 0
    previous = None
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read function '{text}'")
        token = match.group(1)
        position = match.end()
        if token == "'":
            raise ModelError(f"postfix negation in '{text}' is not handled")
        if re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ModelError(f"function '{text}' names unknown pin or state {token}")
            if previous is not None and (re.match(r"[A-Za-z_0-9)]", previous)):
                out.append("&")
            out.append(token)
        elif token in "01":
            out.append("1'b" + token)
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def model_text(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
    if not outputs:
        raise ModelError(f"{name} has no output pin")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    state_names = set(inputs)

    if cell["icg"]:
        # Integrated clock gate: enable latch open while the clock is low
        if cell["icg"] != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate type {cell['icg']} is not handled")
        clock = [p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"]
        enable = [p for p, a in pins.items() if a.get("clock_gate_enable_pin") == "true"]
        test = [p for p, a in pins.items() if a.get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or len(enable) != 1 or len(test) > 1:
            raise ModelError(f"{name}: clock gate pins not found")
        lines.append("  reg IQ;")
        gate = enable[0] + (f" | {test[0]}" if test else "")
        lines.append(f"  always @* if (!{clock[0]}) IQ = {gate};")
        state_names |= {"IQ"}
    elif cell["statetable"]:
        raise ModelError(f"{name}: state table without clock gate type is not handled")

    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["vars"]
        state_names |= {state, inverse}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clocked = verilog_expression(ff["clocked_on"], state_names)
        if clocked in inputs:
            events = [f"posedge {clocked}"]
        else:
            lines.append(f"  wire clock_w = {clocked};")
            events = ["posedge clock_w"]
        body = []
        if "clear" in ff:
            lines.append(f"  wire clear_w = {verilog_expression(ff['clear'], state_names)};")
            events.append("posedge clear_w")
        if "preset" in ff:
            lines.append(f"  wire preset_w = {verilog_expression(ff['preset'], state_names)};")
            events.append("posedge preset_w")
        if "clear" in ff and "preset" in ff:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1"))
            if both is None:
                raise ModelError(f"{name}: clear_preset_var1 {ff.get('clear_preset_var1')} is not handled")
            body.append(f"if (clear_w && preset_w) {state} <= {both};")
            body.append("else ")
        if "clear" in ff:
            body.append(f"if (clear_w) {state} <= 1'b0;")
            body.append("else ")
        if "preset" in ff:
            body.append(f"if (preset_w) {state} <= 1'b1;")
            body.append("else ")
        body.append(f"{state} <= {verilog_expression(ff['next_state'], state_names)};")
        lines.append(f"  always @({' or '.join(events)}) {''.join(body)}")
    if cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["vars"]
        state_names |= {state, inverse}
        if "clear" in latch or "preset" in latch:
            raise ModelError(f"{name}: latch with clear or preset is not handled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        enable = verilog_expression(latch["enable"], state_names)
        data = verilog_expression(latch["data_in"], state_names)
        lines.append(f"  always @* if ({enable}) {state} = {data};")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ModelError(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, state_names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(netlists, output, flow_home, skip=()):
    masters = netlist_masters(netlists)
    wanted = {name for name in masters if name not in skip}
    cells = {}
    for path in liberty_files(flow_home):
        read_liberty(path, wanted, cells)
    text = ["// Generated by scripts/scan_shift.py from the Liberty functions of the kit\n",
            "`timescale 1ns/1ps\n"]
    for name in sorted(wanted):
        if name in cells:
            text.append(model_text(name, cells[name]))
        elif masters[name]:
            # Physical-only cell (tap, filler): no pins to model
            text.append(f"module {name} ();\nendmodule\n")
        else:
            raise ModelError(f"cell {name} is connected in the netlist but has no Liberty model")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("".join(text))
    return cells


# ------------------------------------------------------------------------------
# Models against the kit's R-flavour Verilog
# ------------------------------------------------------------------------------
KIT_VERILOG = "platforms/asap7/verilog/stdcell"
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
MODEL_STEPS = 1024


def kit_verilog(flow_home):
    files = sorted(glob.glob(os.path.join(flow_home, KIT_VERILOG, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise ModelError(f"no R-flavour cell Verilog under {os.path.join(flow_home, KIT_VERILOG)}")
    modules = set()
    for path in files:
        with open(path) as handle:
            modules.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    return files, modules


def write_model_check(cells, out, flow_home):
    """Write a testbench that drives every modelled cell beside its kit twin."""
    kit_files, kit_modules = kit_verilog(flow_home)
    compared = []
    for name in sorted(cells):
        twin = FLAVOUR.sub("_ASAP7_75t_R", name)
        if twin in kit_modules:
            compared.append((name, twin))
    models = ["`timescale 1ns/1ps\n"]
    bench = ["`timescale 1ns/1ps\n", "module model_tb;\n", "  int errors = 0;\n",
             "  bit [31:0] step;\n", "  bit phase;\n"]
    stimulus = []
    checks = []
    for index, (name, twin) in enumerate(compared):
        cell = cells[name]
        models.append(model_text("model_" + name, cell))
        pins = cell["pins"]
        inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
        outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
        timed = cell["ff"] or cell["latch"] or cell["icg"]
        clocks = set()
        asynchronous = []
        if cell["ff"]:
            clocks = set(re.findall(r"\w+", cell["ff"]["clocked_on"]))
            asynchronous = [pin for key in ("clear", "preset") if key in cell["ff"]
                            for pin in re.findall(r"\w+", cell["ff"][key])]
        elif cell["latch"]:
            clocks = set(re.findall(r"\w+", cell["latch"]["enable"]))
        elif cell["icg"]:
            clocks = {pin for pin, attrs in pins.items() if attrs.get("clock_gate_clock_pin") == "true"}
        for pin in inputs:
            bench.append(f"  logic in{index}_{pin} = 1'b0;\n")
        for pin in outputs:
            bench.append(f"  wire kit{index}_{pin}, own{index}_{pin};\n")
        ports_kit = ", ".join([f".{pin}(in{index}_{pin})" for pin in inputs] + [f".{pin}(kit{index}_{pin})" for pin in outputs])
        ports_own = ", ".join([f".{pin}(in{index}_{pin})" for pin in inputs] + [f".{pin}(own{index}_{pin})" for pin in outputs])
        bench.append(f"  {twin} kit{index} ({ports_kit});\n")
        bench.append(f"  model_{name} own{index} ({ports_own});\n")
        for bit, pin in enumerate(inputs):
            if not timed:
                # Every input combination first, then random words
                stimulus.append(f"    if (!phase) in{index}_{pin} = step < {1 << len(inputs)} ? step[{bit}] : $urandom_range(1);\n")
            elif pin in clocks:
                stimulus.append(f"    if (phase) in{index}_{pin} = $urandom_range(1);\n")
            elif pin in asynchronous:
                # Asynchronous pins stay inactive (high) most of the time, never low together
                others = [other for other in asynchronous if other != pin]
                guard = "".join(f" && in{index}_{other}" for other in others)
                stimulus.append(f"    if (!phase) in{index}_{pin} = !($urandom_range(15) == 0{guard});\n")
            else:
                stimulus.append(f"    if (!phase) in{index}_{pin} = $urandom_range(1);\n")
        # Timed cells are compared once their state is known
        settled = "step > 16 && " if timed else ""
        for pin in outputs:
            checks.append(f"    if ({settled}kit{index}_{pin} !== own{index}_{pin}) begin\n"
                          f"      errors++;\n"
                          f"      if (errors <= 10) $display(\"MODEL {name}.{pin} step %0d: kit %b, model %b\", step, kit{index}_{pin}, own{index}_{pin});\n"
                          f"    end\n")
    bench.append("  initial begin\n")
    bench.append(f"    for (step = 0; step < {MODEL_STEPS}; step++) begin\n")
    bench.append("      for (int half = 0; half < 2; half++) begin\n")
    bench.append("        phase = half;\n")
    bench.append("        drive();\n")
    bench.append("        #1;\n")
    bench.append("        compare();\n")
    bench.append("      end\n")
    bench.append("    end\n")
    bench.append(f"    if (errors == 0) $display(\"MODEL PASS {len(compared)} cells\");\n")
    bench.append("    else begin\n")
    bench.append("      $display(\"MODEL FAIL %0d mismatches\", errors);\n")
    bench.append("      $error(\"cell models differ from the kit\");\n")
    bench.append("    end\n")
    bench.append("    $finish;\n")
    bench.append("  end\n")
    bench.append("  task automatic drive();\n" + "".join(stimulus) + "  endtask\n")
    bench.append("  task automatic compare();\n" + "".join(checks) + "  endtask\n")
    bench.append("endmodule\n")
    model_path = os.path.join(out, "model_cells.v")
    bench_path = os.path.join(out, "model_tb.sv")
    with open(model_path, "w") as handle:
        handle.write("".join(models))
    with open(bench_path, "w") as handle:
        handle.write("".join(bench))
    return kit_files + [model_path, bench_path], len(compared)


def check_models(cells, out, flow_home, simulator, timeout):
    """Compare the models with the kit's Verilog; raise on any difference."""
    folder = os.path.join(out, "models")
    os.makedirs(folder, exist_ok=True)
    sources, count = write_model_check(cells, folder, flow_home)
    status, log_path, _ = run_simulation(simulator, folder, sources, "model_tb", timeout)
    if status is None:
        raise ModelError(f"model comparison timed out (log {log_path})")
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    if status != 0 or f"MODEL PASS {count} cells" not in text:
        detail = [line for line in text.splitlines() if line.startswith("MODEL")][:5]
        raise ModelError(f"cell models differ from the kit's Verilog (log {log_path}): " + "; ".join(detail))
    return count


# ------------------------------------------------------------------------------
# Chain file and netlist ports
# ------------------------------------------------------------------------------
def netlist_instances(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                names.add(match.group(2).lstrip("\\"))
    return names


def scan_port_width(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*input\s*\[(\d+):0\]\s*scan_in\s*;", line)
            if match:
                return int(match.group(1)) + 1
    raise ModelError(f"{path} has no input scan_in[N:0]")


def spare_flops(path, prefix):
    """Spare flip-flops of the netlist, each with whether a pin is on a net outside the spare nets."""
    with open(path) as handle:
        text = handle.read()
    statement = re.compile(r"^\s*((?:SDF|DFF)\w*)\s+\\?(" + re.escape(prefix) + r"\S*)\s*\((.*?)\);", re.M | re.S)
    flops = {}
    for match in statement.finditer(text):
        nets = [re.sub(r"\s+", "", net).lstrip("\\") for net in re.findall(r"\.\w+\(([^()]*)\)", match.group(3))]
        flops[match.group(2)] = any(net and not net.startswith(prefix) for net in nets)
    return flops


def check_spare_flops(flops, chains, prefix):
    """Used spare flip-flops must be on a chain, unused ones on none."""
    on_chain = {name for chain in chains for name in chain}
    used = sorted(name for name, in_use in flops.items() if in_use)
    off = [name for name in used if name not in on_chain]
    on = sorted(name for name, in_use in flops.items() if not in_use and name in on_chain)
    print(f"scan_shift: spare flip-flops ({prefix}*): {len(used)} used, {len(used) - len(off)} of them on chains; "
          f"{len(flops) - len(used)} unused, {len(on)} of them on chains")
    problems = [f"used spare flip-flop {name} is on no chain" for name in off]
    problems += [f"unused spare flip-flop {name} is on a chain" for name in on]
    return problems


def read_chains(path, chain_count):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ModelError(f"{path}:{number}: expected 'CHAIN POSITION INSTANCE', read '{line.strip()}'")
            chains.setdefault(int(fields[0]), {})
            position = int(fields[1])
            if position in chains[int(fields[0])]:
                raise ModelError(f"{path}:{number}: position {position} of chain {fields[0]} given twice")
            chains[int(fields[0])][position] = fields[2]
    missing = [chain for chain in range(chain_count) if chain not in chains]
    extra = [chain for chain in chains if chain >= chain_count]
    if missing or extra:
        raise ModelError(f"{path}: chains missing {missing}, beyond scan_in {extra}")
    ordered = []
    for chain in range(chain_count):
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            raise ModelError(f"{path}: positions of chain {chain} are not 0 to {len(positions) - 1}")
        ordered.append([positions[position] for position in range(len(positions))])
    return ordered


# ------------------------------------------------------------------------------
# Testbench inputs
# ------------------------------------------------------------------------------
def write_bench_inputs(out, chains, margin, seed):
    chain_count = len(chains)
    segment = max(len(chain) for chain in chains) + margin
    generators = [random.Random(seed * 1000 + chain) for chain in range(chain_count)]
    words = [0] * segment + [(1 << chain_count) - 1] * segment
    for _ in range(2 * segment):
        word = 0
        for chain in range(chain_count):
            word |= generators[chain].getrandbits(1) << chain
        words.append(word)
    digits = (chain_count + 3) // 4
    with open(os.path.join(out, "scan_stream.hex"), "w") as handle:
        handle.writelines(f"{word:0{digits}x}\n" for word in words)

    flops = [(chain, position, name) for chain, members in enumerate(chains)
             for position, name in enumerate(members)]
    with open(os.path.join(out, "scan_flop_chain.hex"), "w") as handle:
        handle.writelines(f"{chain:x}\n" for chain, _, _ in flops)
    with open(os.path.join(out, "scan_flop_position.hex"), "w") as handle:
        handle.writelines(f"{position:x}\n" for _, position, _ in flops)

    lengths = ", ".join(str(len(chain)) for chain in chains)
    with open(os.path.join(out, "scan_setup.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the chain file\n")
        handle.write(f"localparam int CHAINS  = {chain_count};\n")
        handle.write(f"localparam int SEGMENT = {segment};\n")
        handle.write(f"localparam int FLOPS   = {len(flops)};\n")
        handle.write(f"localparam int chain_length [CHAINS] = '{{{lengths}}};\n\n")
        handle.write(f"task automatic sample_flops(output logic [FLOPS-1:0] qn);\n")
        for index, (_, _, name) in enumerate(flops):
            handle.write(f"  qn[{index}] = dut.\\{name} .QN;\n")
        handle.write("endtask\n")
    return segment, len(flops)


# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------
def run_simulation(simulator, out, sources, top, timeout):
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(out)}\n")
        handle.writelines(os.path.abspath(path) + "\n" for path in sources)
    command = shlex.split(simulator) + ["-f", "files.f", "--top", top, "--seed", "1"]
    log_path = os.path.join(out, f"{top}.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise ModelError(f"cannot start the simulator '{simulator}': {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the compiler and simulation processes it started as well
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, log_path, time.time() - start
    return status, log_path, time.time() - start


def verdict(log_path, status, chain_count):
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    chain_lines = [line for line in lines if line.startswith("SCAN CHAIN ")]
    detail = [line for line in lines if line.startswith("SCAN chain ")]
    passed = [line for line in lines if line.startswith("SCAN PASS")]
    problems = []
    if status != 0:
        problems.append(f"simulator exit status {status}")
    if len(chain_lines) != chain_count:
        problems.append(f"{len(chain_lines)} chain results for {chain_count} chains")
    problems += [line for line in chain_lines if not line.endswith(" PASS")]
    if not passed:
        problems.append("no SCAN PASS line")
    return chain_lines, detail, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs (-f, --top)")
    parser.add_argument("--bench", default="tests/scan/scan_tb.sv")
    parser.add_argument("--sram-models", nargs="+", default=["tb/models/fakeram7_128x64.sv",
                                                            "tb/models/fakeram_256x64.sv"])
    parser.add_argument("--out", default="build/v/scan")
    parser.add_argument("--margin", type=int, default=8, help="shift edges beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("scan_shift: FLOW_HOME is not set")
    for path in [args.netlist, args.chains, args.bench] + args.sram_models:
        if not os.path.isfile(path):
            fail(f"scan_shift: FAIL, input {path} not found")

    os.makedirs(args.out, exist_ok=True)
    try:
        chain_count = scan_port_width(args.netlist)
        chains = read_chains(args.chains, chain_count)
        instances = netlist_instances(args.netlist)
        absent = [name for chain in chains for name in chain if name not in instances]
        if absent:
            raise ModelError(f"{len(absent)} chain flops not in the netlist, first {absent[0]}")
        spare_problems = check_spare_flops(spare_flops(args.netlist, args.spare_prefix), chains, args.spare_prefix)
        if spare_problems:
            for problem in spare_problems[:20]:
                print(f"scan_shift: {problem}")
            raise ModelError(f"{len(spare_problems)} spare flip-flops against the chain file, no shift run")
        sram_modules = [os.path.splitext(os.path.basename(path))[0] for path in args.sram_models]
        models = os.path.join(args.out, "cells.v")
        cells = write_models([args.netlist], models, flow_home, set(sram_modules))
        compared = check_models(cells, args.out, flow_home, args.simulator, args.timeout)
        print(f"scan_shift: {len(cells)} cell models from Liberty, {compared} match the kit's Verilog")
        segment, flop_count = write_bench_inputs(args.out, chains, args.margin, args.seed)
        status, log_path, seconds = run_simulation(args.simulator, args.out,
                                                   [models] + args.sram_models + [args.netlist, args.bench],
                                                   "scan_tb", args.timeout)
    except ModelError as error:
        fail(f"scan_shift: FAIL, {error}")

    print(f"scan_shift: {args.netlist}, {chain_count} chains, {flop_count} flops, "
          f"{4 * segment} shift edges, {seconds:.0f} s")
    if status is None:
        fail(f"scan_shift: FAIL, time-out after {args.timeout} s (log {log_path})")
    chain_lines, detail, problems = verdict(log_path, status, chain_count)
    for line in chain_lines + detail[:20]:
        print("  " + line)
    if problems:
        for problem in problems[:20]:
            print(f"scan_shift: {problem}")
        fail(f"scan_shift: FAIL (log {log_path})")
    print("scan_shift: PASS, every chain returned its pattern with the length of the chain file")


if __name__ == "__main__":
    main()
