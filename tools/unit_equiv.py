#!/usr/bin/env python3
"""usage: tools/unit_equiv.py TOP "GOLDEN RTL FILES" "CANDIDATE RTL FILES" FOLDER"""
import os
import shutil
import subprocess
import sys

THREADS = 2


def slow_libraries():
    script = 'source flow/settings.tcl; puts [join [concat $libraries(slow) $macro_libs] "\\n"]'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def main():
    top, golden, candidate, folder = sys.argv[1], sys.argv[2].split(), sys.argv[3].split(), sys.argv[4]
    # eqcheck refuses paths through links and inputs in its own folder
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    libraries = slow_libraries()
    lib_words = [word for library in libraries for word in ("--lib", library)]

    # the candidate is synthesized, the golden stays a word-level reference
    subprocess.run(["gatesyn", "--top", top, *lib_words, "--same-polarity", "--registers", "keep",
                    "--threads", str(THREADS), "--stages", os.path.join(inputs, "stages"),
                    "-o", os.path.join(inputs, "net.v"), *candidate],
                   check=True, stdout=open(os.path.join(folder, "synth.log"), "w"), stderr=subprocess.STDOUT)
    subprocess.run(["gatesyn", "ref", "--top", top, *lib_words, "-o", os.path.join(inputs, "ref.v"),
                    "--findings", os.path.join(inputs, "ref.findings"), *golden], check=True)

    kinds = {line.split()[0] for line in open(os.path.join(inputs, "ref.findings")) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    quoted = ", ".join(f"'{library}'" for library in libraries)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
reset: {{reset: 1}}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: {THREADS}
budget_wall_s: 1200
"""
    open(os.path.join(folder, "job.yaml"), "w").write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equivalence exit {result.returncode} (0 equivalent, 1 different, 2 no answer)")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
