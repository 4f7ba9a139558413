#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import snapbuf_model

FIELDS = re.compile(r"(\w+)=(\S+)")


def dump_lines(lines):
    dumps = {}
    for line in lines:
        if line.startswith("DUMP "):
            fields = dict(FIELDS.findall(line))
            dumps[(int(fields["n"]), int(fields["p"]))] = fields
    return dumps


def main():
    parser = argparse.ArgumentParser(description="compare the top testbench with the reference model on one scenario")
    parser.add_argument("scenario")
    parser.add_argument("--model-scenario", help="give the model another scenario, to see the comparison fail")
    parser.add_argument("--bench", default="build/bench/snapbuf_tb/Vsnapbuf_tb", help="binary built by tb/run.sh")
    arguments = parser.parse_args()

    result = subprocess.run([arguments.bench, "+test=case", "+case=" + arguments.scenario, "+period_ns=0.909"],
                            capture_output=True, text=True)
    bench_output = result.stdout.splitlines()
    if "BENCH PASS" not in bench_output or "BENCH FAIL" in bench_output:
        print("\n".join(bench_output[-20:]))
        print("CASE FAIL: the bench run did not pass")
        return 1
    with open(arguments.model_scenario or arguments.scenario) as scenario:
        model_output = snapbuf_model.run(scenario.read().splitlines())

    bench = dump_lines(bench_output)
    model = dump_lines(model_output)
    mismatches = 0
    for key in sorted(set(bench) | set(model)):
        if bench.get(key) != model.get(key):
            mismatches += 1
            print("dump %d partition %d" % key)
            print("  bench %s" % (bench.get(key),))
            print("  model %s" % (model.get(key),))
    print("%d dumps from the bench, %d from the model, %d differ" % (len(bench), len(model), mismatches))
    if mismatches or not bench:
        print("CASE FAIL")
        return 1
    print("CASE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
