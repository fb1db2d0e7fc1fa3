#!/usr/bin/env python3
"""Run bench tests with +trace and check every port transaction against the reference model."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.ipf_model import TraceChecker  # noqa: E402

BUILD = os.path.join(ROOT, "build", "model_check")
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
JOBS = "4"


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def build(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set, so the clock-gate cell model cannot be found")
    bench = config["bench"]
    models = sorted(os.path.join("models", name) for name in os.listdir(os.path.join(ROOT, "models")) if name.endswith(".v"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", os.path.join(BUILD, "obj"), "-o", "sim", "-j", JOBS]
    for folder in bench.get("inc", []) + config.get("inc", []):
        command.append("-I" + folder)
    command += [os.path.join(flow_home, CELLS)] + models + config["files"] + bench["files"]
    os.makedirs(BUILD, exist_ok=True)
    log = os.path.join(BUILD, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("bench build failed, see %s" % log)
    return os.path.join(BUILD, "obj", "sim")


def check(lines, name, filter_depth):
    checker = TraceChecker(filter_depth)
    checker.feed(lines)
    verdict = "pass"
    if checker.transactions == 0:
        checker.errors.append("empty trace")
    if checker.period is None:
        checker.errors.append("trace has no clock period")
    if checker.apb_period is None:
        checker.errors.append("trace has no APB clock")
    if checker.errors:
        verdict = "FAIL"
    print("%-22s %7d transactions, %7d checks, %3d disagreements: %s"
          % (name, checker.transactions, checker.checked, len(checker.errors), verdict))
    for text in checker.errors[:20]:
        print("    " + text)
    return checker


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="plusargs of the runs, for example +test=ordering (default: every run of design.json)")
    parser.add_argument("--trace", help="check this saved trace instead of running the bench")
    parser.add_argument("--no-build", action="store_true", help="use the bench built last time")
    parser.add_argument("--filter-depth", type=int, default=96)
    parser.add_argument("--keep", action="store_true", help="keep each trace in build/model_check/")
    args = parser.parse_args()

    if args.trace:
        with open(args.trace) as handle:
            checker = check(handle.readlines(), os.path.basename(args.trace), args.filter_depth)
        sys.exit(1 if checker.errors else 0)

    config = design()
    period = config["clocks"][0]["period_ns"]
    runs = args.runs or config["bench"]["plusargs"]
    runs = [" ".join(run.split()) for run in runs]
    simulator = os.path.join(BUILD, "obj", "sim")
    if not args.no_build or not os.path.exists(simulator):
        simulator = build(config)

    failed = 0
    total = 0
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        command = [simulator] + run.split() + ["+trace", "+period_ns=%s" % period]
        start = time.time()
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        lines = result.stdout.splitlines()
        if args.keep:
            with open(os.path.join(BUILD, name.replace("=", "_") + ".trace"), "w") as handle:
                handle.write(result.stdout)
        checker = check(lines, name, args.filter_depth)
        total += checker.transactions
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        bench_pass = bool(verdicts) and verdicts[-1] == "BENCH PASS"
        if not bench_pass:
            print("    bench verdict: %s (%.1f s)" % (verdicts[-1] if verdicts else "none", time.time() - start))
        if checker.errors or not bench_pass:
            failed += 1
    print("%d runs, %d transactions checked against the model, %d runs failed" % (len(runs), total, failed))

    # each corrupted trace must be rejected, or the checker has gone blind
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if name.endswith(".trace"))
    if not names:
        print("no corrupted traces in tests/cases")
        failed += 1
    for name in names:
        with open(os.path.join(cases, name)) as handle:
            lines = handle.readlines()
        checker = TraceChecker(args.filter_depth)
        checker.feed(lines)
        if checker.errors:
            print("%-30s rejected as it must be (%d disagreements)" % (name, len(checker.errors)))
        else:
            print("%-30s accepted, but it was corrupted on purpose" % name)
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
