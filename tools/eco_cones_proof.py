#!/usr/bin/env python3
"""usage: eco_cones_proof.py FOLDER LIBERTY

Proves the outputs of FOLDER/in/base.v and FOLDER/in/patched.v equal with eqcheck, and writes
FOLDER/result.txt for scripts/eco_cones.py.
"""

import json
import os
import subprocess
import sys


def fail(message):
    print(f"eco_cones_proof: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_cones_proof.py FOLDER LIBERTY")

    # eqcheck refuses a path through a symbolic link, so the folder and library are resolved
    folder = os.path.realpath(sys.argv[1])
    liberty = os.path.realpath(sys.argv[2])
    threads = os.environ.get("PROOF_THREADS", "4")
    wall = int(os.environ.get("PROOF_WALL", "600"))
    with open(os.path.join(folder, "in", "outputs.txt")) as file:
        outputs = file.read().split()
    if not outputs:
        fail("no outputs to prove")

    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_cones_job.yaml")
    with open(template) as file:
        job = file.read()
    for key, value in (("LIBERTY", liberty), ("THREADS", threads), ("WALL", str(wall)),
                       ("OUTPUTS", str(len(outputs)))):
        job = job.replace(f"@{key}@", value)
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        file.write(job)
    os.makedirs(os.path.join(folder, "out"), exist_ok=True)
    report_path = os.path.join(folder, "out", "report.json")
    if os.path.exists(report_path):
        os.remove(report_path)

    # the outer limit only catches a checker that hangs past its own budget
    with open(os.path.join(folder, "out", "eqcheck.out"), "w") as file:
        try:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=file,
                                    stderr=subprocess.STDOUT, timeout=wall + 300).returncode
        except subprocess.TimeoutExpired:
            fail(f"eqcheck ran past {wall + 300} s")
    if not os.path.exists(report_path):
        fail(f"eqcheck ended with status {status} and no report, see {folder}/out/eqcheck.out")
    with open(report_path) as file:
        report = json.load(file)
    verdict = report.get("verdict")
    compared = report.get("counted", {}).get("outputs_compared")
    resources = report.get("resources", {})
    print(f"eqcheck: exit {status}, verdict {verdict}, {compared} of {len(outputs)} outputs compared, "
          f"{resources.get('wall_s', 0):.1f} s wall, {resources.get('cpu_s', 0):.1f} s cpu, "
          f"{resources.get('peak_rss_mb')} MB, {resources.get('hardware_threads')} threads")
    if report.get("why"):
        print(f"eqcheck: {report['why']}")
    if compared != len(outputs):
        fail(f"eqcheck compared {compared} outputs of {len(outputs)}")

    # Exit 1 lists the outputs that differ. The others are not taken as proved, because the
    # verdict covers the module as a whole, and they go to another round.
    words = {}
    if status == 0 and verdict == "EQUIVALENT":
        words = {output: "equal" for output in outputs}
    elif status == 1 and verdict == "NOT-EQUIVALENT":
        comparison = report.get("comparison", {})
        differences = comparison.get("differences", [])
        if comparison.get("differences_truncated") or not differences:
            fail("eqcheck found a difference but did not list every one")
        words = {output: "unchecked" for output in outputs}
        for difference in differences:
            if difference.get("golden") not in words or difference.get("candidate") != difference.get("golden"):
                fail(f"eqcheck reports a difference that is not an output: {json.dumps(difference)[:200]}")
            words[difference["golden"]] = "different"
    elif status == 2:
        words = {output: "undecided" for output in outputs}
    else:
        fail(f"eqcheck ended with status {status} and verdict {verdict}, see {folder}/out/eqcheck.log")
    with open(os.path.join(folder, "result.txt"), "w") as file:
        file.writelines(f"{output} {words[output]}\n" for output in outputs)


if __name__ == "__main__":
    main()
