#!/usr/bin/env python3
# Pad ring solver cases

import argparse
import glob
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def read_expect(path):
    expect = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split(None, 1)
            if len(words) == 2:
                expect[words[0]] = words[1].strip()
    for key in ("def", "lef", "currents", "result"):
        if key not in expect:
            raise SystemExit(f"io ring cases: {path} lacks '{key}'")
    return expect


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Run the pad ring solver on its small cases")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "io_ring_cases"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--bond-lef", default=os.path.join(platform, "lef", "bondpad_70x70.lef"))
    parser.add_argument("--gds", default=os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"))
    args = parser.parse_args()

    cases = sorted(glob.glob(os.path.join(args.cases, "io_ring_*.expect")))
    if not cases:
        print(f"io ring cases: no io_ring_*.expect under {args.cases}")
        print("0 passed, 1 failed")
        sys.exit(1)
    passed = failed = 0
    for path in cases:
        name = os.path.basename(path)[:-len(".expect")]
        expect = read_expect(path)
        out = os.path.join(args.work, name)
        os.makedirs(out, exist_ok=True)
        command = [sys.executable, os.path.join(HERE, "io_ring.py"),
                   "--def", os.path.join(args.cases, expect["def"]),
                   "--io-lef", os.path.join(args.cases, expect["lef"]),
                   "--currents", os.path.join(args.cases, expect["currents"]),
                   "--bond-lef", args.bond_lef, "--tech-lef", args.tech_lef, "--gds", args.gds, "--out", out]
        if "scale" in expect:
            command += ["--scale", expect["scale"]]
        print(f"io ring cases: {name}: running io_ring.py on {expect['def']}", flush=True)
        started = time.time()
        run = subprocess.run(command, capture_output=True, text=True)
        text = run.stdout + run.stderr
        with open(os.path.join(out, "run.log"), "w") as handle:
            handle.write(text)
        problems = []

        # check the exit and the verdict line
        if expect["result"] == "pass":
            if run.returncode != 0 or "IO RING PASS" not in text:
                problems.append(f"expected a pass, got exit {run.returncode}: {text.strip().splitlines()[-2:] if text.strip() else 'no output'}")
        else:
            if run.returncode == 0 or "IO RING FAIL" not in text:
                problems.append(f"expected a failure, got exit {run.returncode}")
            elif "Traceback" in text:
                problems.append("failed by a crash, not by a check")
            elif expect.get("message") and expect["message"] not in text:
                problems.append(f"failed without the message '{expect['message']}'")

        # compare the drops with the hand computation
        tolerance = float(expect.get("tolerance_pct", "1")) / 100
        for rail in ("iovdd", "iovss"):
            key = f"{rail}_mv"
            if key not in expect:
                continue
            ring_json = os.path.join(out, "ring.json")
            if not os.path.isfile(ring_json):
                problems.append("no ring.json written")
                break
            with open(ring_json) as handle:
                got = json.load(handle)["rails"][rail]["worst_mv"]
            want = float(expect[key])
            allowed = max(abs(want) * tolerance, 1e-6)
            verdict = "ok" if abs(got - want) <= allowed else "MISMATCH"
            print(f"io ring cases: {name}: {rail} worst drop {got:.5f} mV, hand computation {want:g} mV +/- {allowed:.2g} mV: {verdict}")
            if verdict != "ok":
                problems.append(f"{rail} drop {got:.5f} mV is not {want:g} mV within {tolerance * 100:g}%")
        if expect["result"] == "fail" and not problems:
            reason = [line for line in text.splitlines() if line.startswith("io ring:")]
            print(f"io ring cases: {name}: failed as expected: {reason[-1] if reason else ''}")

        elapsed = time.time() - started
        if problems:
            failed += 1
            for problem in problems:
                print(f"io ring cases: {name}: {problem}")
            print(f"io ring cases: {name}: FAIL ({elapsed:.1f} s, log {out}/run.log)")
        else:
            passed += 1
            print(f"io ring cases: {name}: PASS ({elapsed:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
