#!/usr/bin/env python3
"""Run every test of the bench, as design.json lists them, at another engine count.

The bench instantiates the design with its own parameter values, so the run
compiles a copy of the top whose NUM_ENGINES default is changed.

Usage: bench_engines.py SIMULATION_SCRIPT ENGINES OUT_DIR [JOBS]

Each test writes OUT_DIR/NAME.log and passes only with exit status 0 and a
last verdict line of BENCH PASS. A failing test that signoff/pending lists
(row bench_engines.NAME) is reported as LISTED and does not fail the run; a
listed test that passes fails it, so that no row outlives its miss. A summary
with one line per test and a closing PASS or FAIL goes to
OUT_DIR/summary.txt and standard output.
"""
import concurrent.futures
import json
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
script, engines, out = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
jobs = int(sys.argv[4]) if len(sys.argv) > 4 else 4

design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
models = sorted(os.path.join(root, "tb", "models", name)
                for name in os.listdir(os.path.join(root, "tb", "models"))
                if name.endswith(".sv"))
top_file = os.path.join(root, "rtl", design["top"] + ".sv")
top_text = open(top_file).read()
pattern = r"(parameter\s+int\s+NUM_ENGINES\s*=\s*)\d+"
if len(re.findall(pattern, top_text)) != 1:
    sys.exit("FAIL: no single NUM_ENGINES default in " + top_file)
os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
copy = os.path.join(out, "rtl", os.path.basename(top_file))
open(copy, "w").write(re.sub(pattern, r"\g<1>" + engines, top_text))
sources = [copy if os.path.join(root, name) == top_file else os.path.join(root, name)
           for name in design["files"]] + models
sources += [os.path.join(root, name) for name in bench["files"]]
include = os.path.join(root, bench["inc"][0])
os.makedirs(out, exist_ok=True)


def run(plusargs):
    words = plusargs.split()
    name = re.sub(r"^\+test=", "", words[0])
    log = os.path.join(out, name + ".log")
    command = [script, bench["top"], "1", include, "--"]
    command += sources + words
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=out, timeout=1800).returncode
    verdicts = [line.strip() for line in open(log, errors="replace")
                if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS"
    reason = verdicts[-1] if verdicts else "no verdict"
    return name, passed, "exit %d, %s" % (status, reason)


listed = set()
for line in open(os.path.join(root, "signoff", "pending")):
    match = re.match(r"bench_engines\.(\S+)\s", line)
    if match:
        listed.add(match.group(1))

with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
    try:
        results = list(pool.map(run, bench["plusargs"]))
    except subprocess.TimeoutExpired as error:
        results = [("timeout", False, str(error))]

lines = []
failures = 0
for name, ok, why in results:
    if ok and name in listed:
        word = "FAIL"
        why += ", but signoff/pending still lists it"
    elif ok:
        word = "PASS"
    elif name in listed:
        word = "LISTED"
    else:
        word = "FAIL"
    failures += word == "FAIL"
    lines.append("%s %s: %s" % (word, name, why))
unknown = listed - set(name for name, _, _ in results)
for name in sorted(unknown):
    lines.append("FAIL %s: listed in signoff/pending but not a test of the bench" % name)
    failures += 1
verdict = failures == 0 and len(results) == len(bench["plusargs"])
lines.append("%s: %d of %d tests pass with %s engines, %d listed" % (
    "PASS" if verdict else "FAIL", sum(ok for _, ok, _ in results),
    len(bench["plusargs"]), engines, sum(line.startswith("LISTED") for line in lines)))
open(os.path.join(out, "summary.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict else 1)
