#!/usr/bin/env python3
"""Top-level testbench runs on cassino_are built with LANES = 8."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TOP = "cassino_are_tb"

# LATENCY after the workload run at 8 lanes, as measured on the RTL: 12 cycles from the receive
# register to the SRAM write, one more than at 16 lanes (11), which leaves no spare stage
EXPECTED_LATENCY = 12
LATENCY_LIMIT = 12

RUNS = ["+test=workload", "+test=fp_corners", "+test=sizes", "+test=back_to_back"]


def bench_source(build):
    """The testbench with a LANES parameter passed to the design, which the sign-off bench never sets."""
    with open(os.path.join(ROOT, "tb", TOP + ".sv")) as handle:
        text = handle.read()
    text, headers = re.subn(r"^module %s;" % TOP, "module %s #(parameter int LANES = 16);" % TOP, text,
                            flags=re.M)
    text, instances = re.subn(r"^(\s*)cassino_are dut \(", r"\1cassino_are #(.LANES(LANES)) dut (", text,
                              flags=re.M)
    if headers != 1 or instances != 1:
        raise SystemExit("lanes8: the testbench's module line or dut instance has changed")
    path = os.path.join(build, TOP + ".sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build_bench(build, lanes, jobs):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    models = sorted(os.path.join(ROOT, "sim", name) for name in os.listdir(os.path.join(ROOT, "sim"))
                    if name.endswith(".sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "--top-module", TOP,
               "-G" + "LANES=%d" % lanes, "-Mdir", os.path.join(build, "verilator"),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    command += rtl + models + [bench_source(build)]
    with open(os.path.join(build, "verilator.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("lanes8: the simulator build failed, see %s/verilator.log" % build)
    return os.path.join(build, "verilator", "V" + TOP)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "lanes8"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--expect-latency", type=int, default=EXPECTED_LATENCY)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="run the binary already built")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    binary = os.path.join(arguments.build, "verilator", "V" + TOP)
    if not arguments.reuse or not os.path.exists(binary):
        binary = build_bench(arguments.build, arguments.lanes, arguments.jobs)

    passed = 0
    failed = 0

    def judge(ok, what):
        nonlocal passed, failed
        print("%s %s" % ("PASS" if ok else "FAIL", what))
        if ok:
            passed += 1
        else:
            failed += 1

    for run in RUNS:
        name = run.lstrip("+").replace("=", "_")
        log_path = os.path.join(arguments.build, name + ".log")
        # The beat rate halves at 8 lanes, so each run gets three times its watchdog
        with open(log_path, "w") as log:
            subprocess.run([binary, run, "+watchdog_scale=3", "+period_ns=0.667"], cwd=ROOT, stdout=log,
                           stderr=subprocess.STDOUT, timeout=600)
        with open(log_path) as log:
            lines = log.read().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH")]
        judge(bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any("FAIL" in v for v in verdicts),
              "%s: results and counters (%s)" % (run, verdicts[-1] if verdicts else "no verdict"))

        if run == "+test=workload":
            figures = [int(line.split()[-1]) for line in lines
                       if line.startswith("FIGURE rx_write_latency_cycles")]
            latency = figures[-1] if figures else None
            judge(latency is not None and latency <= LATENCY_LIMIT,
                  "LATENCY %s is at most %d" % (latency, LATENCY_LIMIT))
            judge(latency == arguments.expect_latency,
                  "LATENCY %s is %d, the value for %d lanes" % (latency, arguments.expect_latency,
                                                                arguments.lanes))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
