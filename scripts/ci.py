#!/usr/bin/env python3

import subprocess
import sys
import time
from pathlib import Path

LOG_DIR = Path("build/ci")
CONFIG = "signoff/goldsinny_nnc.toml"
PLACED = "build/flow/3_3_place_detail.odb"


def start(name, command):
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    log = open(LOG_DIR / f"{name}.log", "w")
    print(f"start {name}: {command}", flush=True)
    process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    return name, process, time.time()


def finish(step):
    name, process, started = step
    code = process.wait()
    minutes = (time.time() - started) / 60
    log = (LOG_DIR / f"{name}.log").read_text(errors="replace").splitlines()
    for line in log[-15:]:
        print(f"  {name}| {line}")
    verdict = "pass" if code == 0 else f"FAIL (exit {code})"
    print(f"{name}: {verdict}, {minutes:.1f} min", flush=True)
    return code == 0


def main():
    results = {}

    # The bench and its mutants need only the sources, so they run beside the flow.
    function = start(
        "function",
        f"signoff run {CONFIG} --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function",
    )
    results["cases"] = finish(start("cases", "python3 model/generate_cases.py --check"))

    # Release 1.2: the region mask patch applied to a copy, with its own bench
    mask = start("mask", "make eco-bench")
    results["flow"] = finish(start("flow", "make place-detail THREADS=8"))
    results["function"] = finish(function)
    results["mask"] = finish(mask)

    if results["flow"]:
        results["early"] = finish(start("early", f"signoff run {CONFIG} --early {PLACED} -j 8"))
        results["floorplan"] = finish(start("floorplan", "make check-floorplan"))
    else:
        results["early"] = False
        results["floorplan"] = False
        print("early, floorplan: FAIL (no placed database)")

    passed = sum(results.values())
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
