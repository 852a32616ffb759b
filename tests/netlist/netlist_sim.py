# Gate-level simulation helpers

import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SRAM_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_128x64.v"]
CLOCK_GATE_MODEL = "sim/ICGx1_ASAP7_75t_R.v"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
CELL = re.compile(r"^( +)([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL) ")

# The kit's register and latch models update their outputs at once, so a register behind a deeper
# branch of a zero-delay clock tree would sample the new value. Their outputs are therefore delayed.
CLOCK_TO_OUTPUT_NS = 0.01


class CheckFailed(Exception):
    pass


class Check:
    """Progress lines, the verdict and the summary file of one check"""

    def __init__(self, name):
        self.name = name
        self.started = time.time()
        self.folder = None
        self.inputs = []
        self.results = []

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        raise CheckFailed(message)

    def result(self, message):
        """A line for the summary, also printed as progress"""
        self.results.append(message)
        self.say(message)

    def input(self, label, path):
        """An input file that the summary names with its sha256"""
        path = self.file(path)
        with open(path, "rb") as data:
            digest = hashlib.sha256(data.read()).hexdigest()
        self.inputs.append((label, path, digest))
        self.say(f"{label}: {path} (sha256 {digest[:16]})")
        return path

    def run(self, body):
        verdict = None
        try:
            body()
        except CheckFailed as error:
            verdict = f"FAIL {error}"
        except Exception as error:
            verdict = f"FAIL {type(error).__name__}: {error}"
        elapsed = time.time() - self.started
        if verdict is None:
            verdict = f"PASS in {elapsed:.0f} s"
        self.write_summary(verdict, elapsed)
        self.say(verdict)
        sys.exit(0 if verdict.startswith("PASS") else 1)

    def write_summary(self, verdict, elapsed):
        if not self.folder:
            return
        os.makedirs(self.folder, exist_ok=True)
        lines = [f"check: {self.name}", f"verdict: {verdict}", f"run time: {elapsed:.0f} s",
                 f"finished: {time.strftime('%Y-%m-%d %H:%M:%S')}", f"command: {' '.join(sys.argv)}"]
        for label, path, digest in self.inputs:
            lines += [f"input {label}: {path}", f"  sha256 {digest}"]
        lines += [f"result: {line}" for line in self.results]
        with open(os.path.join(self.folder, "summary.txt"), "w") as summary:
            summary.write("\n".join(lines) + "\n")
        self.say(f"summary in {os.path.join(self.folder, 'summary.txt')}")

    def tool(self, name):
        path = shutil.which(name)
        if not path:
            self.fail(f"{name} is not installed")
        return path

    def file(self, path):
        if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
            self.fail(f"missing file {path}")
        return os.path.abspath(path)

    def command(self, arguments, log, timeout, cwd=None, echo=None):
        """Run a tool into a log, ending it at the time-out; returns the log's text"""
        self.say(f"running {os.path.basename(arguments[0])}, log {log}")
        began = time.time()
        with open(log, "w") as output:
            process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       cwd=cwd, text=True, start_new_session=True)
            try:
                for line in process.stdout:
                    output.write(line)
                    if echo and echo.search(line):
                        print(f"{self.name}:   {line.rstrip()}", flush=True)
                    if time.time() - began > timeout:
                        raise subprocess.TimeoutExpired(arguments, timeout)
                process.wait(timeout=max(1, timeout - (time.time() - began)))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, 9)
                process.wait()
                self.fail(f"{os.path.basename(arguments[0])} timed out after {timeout} s, see {log}")
        if process.returncode != 0:
            self.fail(f"{os.path.basename(arguments[0])} ended with exit code {process.returncode}, see {log}")
        self.say(f"{os.path.basename(arguments[0])} took {time.time() - began:.0f} s")
        with open(log) as text:
            return text.read()


def kit_models(check):
    """The kit's RVT cell models, read where they are installed"""
    flow_home = os.environ.get("FLOW_HOME", "")
    files = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    if not flow_home or len(files) < 5:
        check.fail(f"no ASAP7 RVT cell models under FLOW_HOME ({flow_home or 'unset'})")
    return files


def module_ports(files):
    """Port declarations of every module in the kit's models"""
    ports = {}
    for path in files:
        with open(path) as text:
            source = text.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", source, re.M | re.S):
            name, order, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions.get(port.strip(), "input")) for port in order.split(",")]
    return ports


def map_netlist(check, source, target, used):
    """Copy a netlist with every kit cell renamed to its RVT model, to the glue of its register or
    latch, or to the project's clock gate model"""
    def rename(match):
        indent, base = match.group(1), match.group(2)
        used.add(base)
        if base.startswith("ICG"):
            return f"{indent}project_clock_gate "
        if SEQUENTIAL.match(base):
            return f"{indent}{base}_model "
        return f"{indent}{base}_ASAP7_75t_R "

    cells = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            line, count = CELL.subn(rename, line, count=1)
            cells += count
            writer.write(line)
    if cells == 0:
        check.fail(f"{source} holds no ASAP7 cell")
    return cells


def delayed_model(base, pins):
    """The kit's model with its outputs delayed"""
    outputs = [pin for pin, direction in pins if direction == "output"]
    lines = [f"  wire {pin}_now;" for pin in outputs]
    connections = ", ".join(f".{pin}({pin}_now)" if pin in outputs else f".{pin}({pin})" for pin, _ in pins)
    lines.append(f"  {base}_ASAP7_75t_R kit_cell ({connections});")
    lines += [f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_now;" for pin in outputs]
    return lines


def behaviour_model(check, base, pins):
    """The function of the kit's model, written as a register or latch"""
    names = {pin for pin, _ in pins}
    output = "QN" if "QN" in names else "Q"
    data = "!D" if output == "QN" else "D"
    lines = [f"  reg {output};"]
    if re.match(r"^DFFASRHQNx", base):
        lines += ["  always @(posedge CLK or negedge RESETN or negedge SETN)",
                  "    if (!RESETN) QN <= 1'b1;", "    else if (!SETN) QN <= 1'b0;", "    else QN <= !D;"]
    elif re.match(r"^SDF[HL]x", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        lines += [f"  always @({edge} CLK)", "    QN <= !(SE ? SI : D);"]
    elif re.match(r"^DFF[HL]Q", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        lines += [f"  always @({edge} CLK)", f"    {output} <= {data};"]
    elif re.match(r"^D[HL]Lx", base):
        level = "CLK" if base[1] == "H" else "!CLK"
        lines += ["  always @(*)", f"    if ({level}) Q <= D;"]
    else:
        check.fail(f"no register model for {base}")
    return lines


def write_glue(check, kit, used, path, registers):
    """Models of the registers and latches, and the project's clock gate model under a name of its own"""
    ports = module_ports([model for model in kit if "_SEQ_" in model])
    lines = ["// Generated by tests/netlist/netlist_sim.py", "`timescale 1ns/1ps", ""]

    # Rename the clock gate model, because Icarus rejects a second module of the kit's name even
    # where the kit's file is only a library
    with open(check.file(os.path.join(ROOT, CLOCK_GATE_MODEL))) as text:
        model, count = re.subn(r"\bmodule\s+ICGx1_ASAP7_75t_R\b", "module project_clock_gate", text.read())
    if count != 1:
        check.fail(f"{CLOCK_GATE_MODEL} does not define ICGx1_ASAP7_75t_R")
    lines += [model, ""]

    for base in sorted(used):
        if base.startswith("ICG") or not SEQUENTIAL.match(base):
            continue
        if f"{base}_ASAP7_75t_R" not in ports:
            check.fail(f"no kit model for {base}")
        pins = ports[f"{base}_ASAP7_75t_R"]
        lines.append(f"module {base}_model ({', '.join(pin for pin, _ in pins)});")
        lines += [f"  {direction} {pin};" for pin, direction in pins]
        lines += delayed_model(base, pins) if registers == "kit" else behaviour_model(check, base, pins)
        lines += ["endmodule", ""]
    with open(path, "w") as glue:
        glue.write("\n".join(lines))


def prepare(check, netlists, folder, registers):
    """Mapped netlists, glue and models of a gate-level run: (design files, library files). With
    registers "kit" the kit's register and latch models are used, their outputs delayed, and with
    "behaviour" their function is written out as plain registers and latches."""
    kit = kit_models(check)
    os.makedirs(folder, exist_ok=True)
    used = set()
    design = []
    for index, netlist in enumerate(netlists):
        target = os.path.join(folder, f"mapped_{index}_{os.path.basename(netlist)}")
        cells = map_netlist(check, check.file(netlist), target, used)
        check.say(f"{netlist}: {cells} cells")
        design.append(target)
    glue = os.path.join(folder, "cells.v")
    write_glue(check, kit, used, glue, registers)
    models = [check.file(os.path.join(ROOT, model)) for model in SRAM_MODELS]
    return [glue] + models + design, kit


def verilator_build(check, top, files, kit, folder, parameters, timeout, extra=()):
    """A Verilator binary of a bench and its netlists; returns its path"""
    build = os.path.join(folder, "obj")
    # Compile the C++ without optimization: a chip gives some 170 MB of it, which -Os takes about
    # 15 minutes on three jobs to compile, while the runs take under a minute either way
    arguments = [check.tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-SPECIFYIGN", "-CFLAGS", "-O0", "--top-module", top, "-j", str(threads()),
                 "--Mdir", build, "-o", top]
    arguments += list(extra) + [f"-G{name}={value}" for name, value in parameters.items()] + files
    for model in kit:
        arguments += ["-v", model]
    version = subprocess.run([arguments[0], "--version"], capture_output=True, text=True).stdout.strip()
    check.result(f"simulator {version or 'verilator, version unknown'}")
    check.command(arguments, os.path.join(folder, "build.log"), timeout)
    return check.file(os.path.join(build, top))


def rtl_files(check, design):
    """Sources that a design description lists"""
    path = check.file(os.path.join(ROOT, "designs", design + ".json"))
    with open(path) as text:
        files = json.load(text)["files"]
    return [check.file(os.path.join(ROOT, name)) for name in files]


def threads():
    return max(1, min(3, int(os.environ.get("THREADS", "3"))))
