#!/usr/bin/env python3
"""usage: tools/equiv.py "RTL FILES" NETLIST SYNTHESIS_STAGES FOLDER"""
import os
import re
import shutil
import subprocess
import sys

TOP = "texel_cache"
THREADS = 8


def slow_libraries():
    script = 'source flow/settings.tcl; puts [join [concat $libraries(slow) $macro_libs] "\\n"]'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def strip_scan_outputs(source, target):
    # scan_out stays a wire, so the cells that drive it still have a net
    text = open(source).read()
    text = re.sub(r",\s*scan_out\b", "", text, count=1)
    text = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out;", r"wire \1scan_out;", text, count=1)
    open(target, "w").write(text)


def main():
    rtl_files, netlist, stages, folder = sys.argv[1].split(), sys.argv[2], sys.argv[3], sys.argv[4]
    # eqcheck refuses paths through links and inputs in its own folder
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
    shutil.copytree(stages, os.path.join(inputs, "stages"))
    libraries = slow_libraries()

    lib_words = [word for library in libraries for word in ("--lib", library)]
    subprocess.run(["gatesyn", "ref", "--top", TOP, *lib_words, "--remove-port", "scan_out",
                    "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings"),
                    *rtl_files], check=True)
    strip_scan_outputs(netlist, os.path.join(inputs, "net.v"))

    # an x, undriven net or case pragma in the RTL lets the netlist take any value there
    kinds = {line.split()[0] for line in open(os.path.join(inputs, "ref.findings")) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    quoted = ", ".join(f"'{library}'" for library in libraries)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{TOP}'
verilog_design2_top: '{TOP}'
liberty_files: [{quoted}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {{scan_en: 0}}
reset: {{rst_n: 0, ring_rst_n: 0}}
reset_cycles: 4
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: {THREADS}
budget_wall_s: 1800
"""
    open(os.path.join(folder, "job.yaml"), "w").write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equivalence exit {result.returncode} (0 equivalent, 1 different, 2 no answer)")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
