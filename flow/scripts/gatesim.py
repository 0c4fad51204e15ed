"""Gate-level simulation of ASAP7 netlists in Icarus, shared by the scan shift and reset checks."""

import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MACRO_MODELS = [os.path.join(REPOSITORY, "tb", name) for name in ("fakeram_256x128.sv", "fakeram_256x64.sv")]

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Flop outputs change this long after the clock edge. The models have no delay, and a
# clock that reaches one flop a few zero-time gates later than its neighbour would
# otherwise see the neighbour's new value (a gated branch, or a clock tree buffer).
CLOCK_TO_OUTPUT_NS = 0.02


class Tee:
    """Copies what a check prints into its result file."""

    def __init__(self, path):
        self.file = open(path, "w")
        self.stream = sys.stdout

    def write(self, text):
        self.stream.write(text)
        self.file.write(text)

    def flush(self):
        self.stream.flush()
        self.file.flush()


def log_to(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    sys.stdout = Tee(os.path.join(out_dir, "result.log"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def base_name(cell):
    return SUFFIX.sub("", cell)


def read_cell_models():
    """Ports and directions of every cell model in the platform, keyed by module name."""
    files = sorted(
        os.path.join(CELL_MODELS, name)
        for name in os.listdir(CELL_MODELS)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v")
    )
    if not files:
        fail(f"no ASAP7 cell models in {CELL_MODELS}")
    cells = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            cells[name] = [(port.strip(), directions[port.strip()]) for port in ports.split(",") if port.strip()]
    return files, cells


def macro_ports():
    """Ports of the SRAM models in tb/, as (name, direction, width)."""
    macros = {}
    for path in MACRO_MODELS:
        if not os.path.exists(path):
            fail(f"missing SRAM model {path}")
        text = open(path).read()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        macros[name] = [
            (port, kind, int(msb) - int(lsb) + 1 if msb else 1)
            for kind, msb, lsb, port in re.findall(
                r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text, re.M)
        ]
    return macros


def cells_used(text):
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS


def prepare(netlists, run_dir):
    """Writes the netlists with sequential cells renamed to delayed wrappers, and a file
    of wrappers for the other threshold flavours, whose models the platform lacks.
    Returns the files to compile in order."""
    model_files, cells = read_cell_models()
    macros = macro_ports()
    texts = [open(path).read() for path in netlists]

    # A hardened block is declared as an empty module in the netlist above it. Keep only
    # the longest definition of each module, which is the block's own netlist.
    block = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.M | re.S)
    longest = {}
    for text in texts:
        for match in block.finditer(text):
            name = match.group(1)
            longest[name] = max(longest.get(name, 0), len(match.group(0)))
    for index, text in enumerate(texts):
        texts[index] = block.sub(
            lambda match: match.group(0) if len(match.group(0)) == longest[match.group(1)] else "", text)

    defined = set()
    for text in texts:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))

    used = set()
    for text in texts:
        used |= cells_used(text)
    used -= defined | set(macros)

    wrappers = []
    renamed = {}
    for cell in sorted(used):
        twin = SUFFIX.sub("_ASAP7_75t_R", cell)
        if PHYSICAL.match(cell):
            if cell not in cells:
                wrappers.append(f"module {cell};\nendmodule\n")
            continue
        if twin not in cells:
            fail(f"no simulation model for cell {cell}")
        ports = cells[twin]
        if SEQUENTIAL.match(cell):
            wrapper = f"{cell}_delayed"
            renamed[cell] = wrapper
            wrappers.append(wrapper_text(wrapper, twin, ports, delayed=True))
        elif cell != twin:
            wrappers.append(wrapper_text(cell, twin, ports, delayed=False))

    os.makedirs(run_dir, exist_ok=True)
    wrapper_path = os.path.join(run_dir, "cell_wrappers.v")
    with open(wrapper_path, "w") as handle:
        handle.write("// Generated by flow/scripts/gatesim.py from the ASAP7 RVT cell models\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(wrappers))

    outputs = []
    pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, renamed)) + r")(\s)", re.M) if renamed else None
    # Both levels' final netlists are called 6_final.v, so each copy gets its place in the list
    for index, (path, text) in enumerate(zip(netlists, texts)):
        if pattern:
            text = pattern.sub(lambda match: match.group(1) + renamed[match.group(2)] + match.group(3), text)
        output = os.path.join(run_dir, f"netlist{index}_{os.path.basename(path)}")
        with open(output, "w") as handle:
            handle.write("`timescale 1ns/1ps\n")
            handle.write(text)
        outputs.append(output)
    return model_files + [wrapper_path] + MACRO_MODELS + outputs


def wrapper_text(name, model, ports, delayed):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, kind in ports:
        lines.append(f"  {kind} {port};")
    connections = []
    for port, kind in ports:
        if delayed and kind == "output":
            lines.append(f"  wire {port}_early;")
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_early;")
            connections.append(f".{port}({port}_early)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {model} model ({', '.join(connections)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def run_icarus(files, top, run_dir, plusargs, timeout, include_dirs=()):
    """Compiles and runs one Icarus simulation. Returns its output lines."""
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} not found")
    image = os.path.join(run_dir, f"{top}.vvp")
    start = time.time()
    compile_log = os.path.join(run_dir, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-I{path}" for path in include_dirs] + files
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    errors = [line for line in open(compile_log) if "error" in line.lower()]
    if result.returncode != 0 or errors:
        fail(f"iverilog could not compile {top}, see {compile_log}")
    compile_seconds = time.time() - start

    start = time.time()
    simulation_log = os.path.join(run_dir, "simulation.log")
    try:
        with open(simulation_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation of {top} ran past {timeout} s, see {simulation_log}")
    if result.returncode != 0:
        fail(f"simulation of {top} stopped with code {result.returncode}, see {simulation_log}")
    print(f"compile {compile_seconds:.0f} s, simulation {time.time() - start:.0f} s")
    return open(simulation_log).read().splitlines()
