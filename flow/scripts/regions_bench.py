#!/usr/bin/env python3
"""Quadrant and top testbenches at another REGIONS, on copies of the RTL, outside sign-off."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVELS = {"quad": "designs/aff_quad.json", "top": "designs/aff_top.json"}

# The top does not pass REGIONS down to its quadrants, because a hardened block is instantiated
# without an override. Both defaults are therefore changed, as a build at another count would.
DEFAULTS = {"rtl/quad/aff_quad.sv": "parameter int REGIONS = 16",
            "rtl/top/aff_top.sv": "parameter int REGIONS = 16"}
TOP_BENCH_DEFAULT = "localparam int REGIONS = 16;"

ICG_MODEL = """module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

SRAM_MODELS = ["tb/fakeram_256x128.sv", "tb/fakeram_256x64.sv"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: '{old}' found {count} times, expected once")
    return text.replace(old, new)


def write_copies(regions, out):
    copies = {}
    for path, old in DEFAULTS.items():
        text = open(os.path.join(REPOSITORY, path)).read()
        copy = os.path.join(out, "rtl", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(replace_once(text, old, f"parameter int REGIONS = {regions}", path))
        copies[path] = copy
    text = open(os.path.join(REPOSITORY, "tb/aff_top_tb.sv")).read()
    copy = os.path.join(out, "tb", "aff_top_tb.sv")
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(replace_once(text, TOP_BENCH_DEFAULT, f"localparam int REGIONS = {regions};", "tb/aff_top_tb.sv"))
    copies["tb/aff_top_tb.sv"] = copy
    with open(os.path.join(out, "icg.sv"), "w") as handle:
        handle.write(ICG_MODEL)
    return copies


def write_cases(regions, folder, source):
    if source:
        shutil.copytree(os.path.join(REPOSITORY, source), folder)
        print(f"cases copied from {source}")
        return
    command = [sys.executable, "model/aff_model.py", "--regions", str(regions), "--folder", folder]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"model: {result.stderr.strip()}")
    print(f"cases written by {' '.join(command[1:4])}")


def source_list(design, copies, out):
    files = [os.path.join(REPOSITORY, path) for path in SRAM_MODELS] + [os.path.join(out, "icg.sv")]
    for pattern in design["files"]:
        matches = sorted(glob.glob(os.path.join(REPOSITORY, pattern)))
        if not matches:
            fail(f"no RTL matches {pattern}")
        for path in matches:
            files.append(copies.get(os.path.relpath(path, REPOSITORY), path))
    for path in design["bench"]["files"]:
        files.append(copies.get(path, os.path.join(REPOSITORY, path)))
    return files


def build(level, design, files, out, jobs):
    object_dir = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", design["bench"]["top"], "--Mdir", object_dir, "-o", "bench"] + files
    started = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{level}: Verilator build failed, see {out}/build.log")
    print(f"{level}: built in {time.time() - started:.0f} s")
    return os.path.join(object_dir, "bench")


def judge(lines, returncode):
    """PASS when the bench's own last line is BENCH PASS, as its convention says."""
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line for line in own if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    if failures:
        return "FAIL", failures[0]
    if returncode != 0:
        return "FAIL", f"exit code {returncode}"
    if not own or own[-1].strip() != "BENCH PASS":
        return "FAIL", f"last line: {own[-1].strip() if own else 'nothing printed'}"
    return "PASS", ""


def run_level(level, regions, out, cases, jobs):
    design = json.load(open(os.path.join(REPOSITORY, LEVELS[level])))
    level_out = os.path.join(out, level)
    if os.path.exists(level_out):
        shutil.rmtree(level_out)
    os.makedirs(level_out)
    copies = write_copies(regions, level_out)

    # The quadrant bench reads tests/cases from its working folder
    run_dir = REPOSITORY
    if design["bench"]["data"]:
        run_dir = level_out
        write_cases(regions, os.path.join(level_out, "tests", "cases"), cases)

    binary = build(level, design, source_list(design, copies, level_out), level_out, jobs)
    period = design["clocks"][0]["period_ns"]
    timeout = 10 * design["bench"]["seconds"]
    results = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(argument.lstrip("+") for argument in plusargs.split())
        command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period:g}"]
        started = time.time()
        try:
            result = subprocess.run(command, cwd=run_dir, capture_output=True, text=True, timeout=timeout)
            output, returncode = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as expired:
            output, returncode = (expired.stdout or b"").decode(errors="replace"), f"time-out after {timeout} s"
        with open(os.path.join(level_out, f"run.{name}.log"), "w") as log:
            log.write(" ".join(command) + "\n" + output)
        lines = output.splitlines()
        verdict, reason = judge(lines, returncode) if isinstance(returncode, int) else ("FAIL", returncode)
        figures = " ".join(f"{line.split()[1]}={line.split()[2]}" for line in lines
                           if re.match(r"^FIGURE \S+ \S+", line))
        results.append((level, name, verdict, f"{time.time() - started:.1f}", figures, reason))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--regions", type=int, default=48, choices=[16, 32, 48])
    parser.add_argument("--levels", default="quad,top")
    parser.add_argument("--cases", help="copy the quadrant cases from this folder instead of writing them")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    results = []
    for level in arguments.levels.split(","):
        if level not in LEVELS:
            fail(f"unknown level {level}")
        results += run_level(level, arguments.regions, out, arguments.cases, arguments.jobs)

    lines = [f"REGIONS = {arguments.regions}"]
    for level, name, verdict, seconds, figures, reason in results:
        lines.append(f"{verdict:4s} {level:4s} {name:44s} {seconds:>6s} s  {figures}  {reason}".rstrip())
    failed = sum(1 for result in results if result[2] != "PASS")
    lines.append(f"{len(results) - failed} of {len(results)} runs passed")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
