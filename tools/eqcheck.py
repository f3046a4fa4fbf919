#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

SCAN_CONSTANTS = {"scan_en": 0, "scan_mode": 0}
SCAN_OUTPUT = "scan_out"
REFUSED_FINDINGS = ("stop", "z")


# Exit 6 keeps a failure of this script apart from the verdicts of eqcheck, which use 0 to 5.
def fail(message):
    print(f"eqcheck: FAILED, {message}")
    sys.exit(6)


def libraries(design):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", design["platform"])
    sram = os.path.join(os.environ["PDK_ROOT"], design["platform"], "libs.ref", "sg13g2_sram", "lib")
    files = [os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    files += [os.path.join(sram, f"{macro}_slow_1p08V_125C.lib") for macro in design["macros"]]
    for file in files:
        if not os.path.isfile(file):
            fail(f"library {file} is missing")
    return [os.path.realpath(file) for file in files]


def write_reference(program, design, libs, input_dir, threads):
    command = [program, "ref", "--top", design["top"], "--unit-per-file", "--threads", str(threads)]
    for lib in libs:
        command += ["--lib", lib]
    for folder in design.get("inc", []):
        command += ["-I", folder]
    for define in design.get("defines", []):
        command += ["-D", define]
    command += ["--remove-port", SCAN_OUTPUT]
    command += ["--findings", os.path.join(input_dir, "reference.findings")]
    command += ["-o", os.path.join(input_dir, "reference.v")]
    command += design["files"]
    with open(os.path.join(input_dir, "reference.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the reference was not written (exit {result.returncode}), see {input_dir}/reference.log")
    for name in ("reference.v", "reference.v.boxes", "reference.findings"):
        if not os.path.isfile(os.path.join(input_dir, name)):
            fail(f"the reference run left no {name}")


def read_findings(input_dir):
    kinds = {}
    with open(os.path.join(input_dir, "reference.findings")) as findings:
        for line in findings:
            words = line.split()
            if words and not words[0].startswith(("#", "/*")):
                kinds.setdefault(words[0], []).append(line.strip())
    refused = [line for kind in REFUSED_FINDINGS for line in kinds.get(kind, [])]
    if refused:
        fail("the reference holds what this job does not handle: " + "; ".join(refused[:5]))


# The candidate keeps the scan chain nets as wires, so only the port goes.
def copy_without_scan_output(source, target):
    with open(source) as netlist:
        text = netlist.read()
    header = re.match(r"\s*module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if ports.count(SCAN_OUTPUT) != 1:
        fail(f"{source} has no single port {SCAN_OUTPUT}")
    ports.remove(SCAN_OUTPUT)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?(\s+)" + SCAN_OUTPUT + r"\s*;",
                          r"\1wire\2\3" + SCAN_OUTPUT + ";", text, flags=re.M)
    if count != 1:
        fail(f"{source} declares {SCAN_OUTPUT} {count} times")
    with open(target, "w") as netlist:
        netlist.write(text)


def write_job(path, top, libs, threads, wall):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    constants = ", ".join(f"{name}: {value}" for name, value in SCAN_CONSTANTS.items())
    lines = [
        "input_paths:",
        "  - ['input/reference.v', 'input/reference.v.boxes']",
        "  - ['input/netlist.v', 'input/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk_core', 'clk_reg']",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['input/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


# DAMAGED COPY
def insert_inverter(source, target, register):
    with open(source) as netlist:
        text = netlist.read()
    cell = re.compile(r"^ (sg13g2_s?dfr\S+) (" + re.escape(register) + r"\S*)\s+\((.*?)\);", re.M | re.S)
    found = list(cell.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} registers match {register} in {source}")
    match = found[0]
    pin = re.search(r"\.D\((.*?)\)", match.group(3), re.S)
    if not pin:
        fail(f"register {match.group(2)} has no D connection")
    driver = pin.group(1).strip()
    start = match.start(3) + pin.start(1)
    text = text[:start] + "eqcheck_damaged_d" + text[match.start(3) + pin.end(1):]
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + " wire eqcheck_damaged_d;\n" + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + f" sg13g2_inv_1 eqcheck_damage (.A({driver} ), .Y(eqcheck_damaged_d));\n" + text[end:]
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"eqcheck: inverter inserted before {match.group(2)}/D (driven by {driver})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--damage", metavar="REGISTER")
    parser.add_argument("--synth-program", default="gatesyn")
    parser.add_argument("--eqcheck-program", default="eqcheck")
    options = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder.
    work = os.path.realpath(options.work)
    input_dir = os.path.join(work, "input")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(input_dir)

    with open(options.design) as file:
        design = json.load(file)
    stages = os.path.join(options.synth, "stages")
    for path in (options.netlist, os.path.join(stages, "ladder.txt"), os.path.join(stages, "hints.lec")):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # INPUTS
    libs = libraries(design)
    write_reference(options.synth_program, design, libs, input_dir, options.threads)
    read_findings(input_dir)
    netlist = options.netlist
    if options.damage:
        netlist = os.path.join(work, "damaged.v")
        insert_inverter(options.netlist, netlist, options.damage)
    copy_without_scan_output(netlist, os.path.join(input_dir, "netlist.v"))
    shutil.copytree(os.path.realpath(stages), os.path.join(input_dir, "stages"))

    write_job(os.path.join(work, "job.yaml"), design["top"], libs, options.threads, options.wall)

    # PROOF
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([options.eqcheck_program, "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(os.path.join(work, "run.log")) as log:
        lines = log.read().splitlines()
    print("\n".join(lines[-15:]))
    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
                4: "job, library or reference refused", 5: "the tool could not run"}
    verdict = verdicts.get(result.returncode, "unknown exit")
    print(f"eqcheck: exit {result.returncode} ({verdict}) in {seconds:.0f} s, see {work}/run.log")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
