#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
BENCH = ROOT / "tests/xsim/reset_xsim_tb.sv"


class Fail(Exception):
    pass


def sources(design_file, replace):
    design = json.loads(Path(design_file).read_text())
    files = [ROOT / name for name in design["files"]]
    if replace:
        replacements = {path.name: path for path in Path(replace).glob("*.sv")}
        if not replacements:
            raise Fail(f"no .sv file in {replace}")
        for name, path in replacements.items():
            if name not in {file.name for file in files}:
                raise Fail(f"{path} replaces no file of design.json")
            print(f"replaced by {path}")
        files = [replacements.get(file.name, file) for file in files]
    includes = [ROOT / name for name in design.get("inc", [])]
    missing = [str(path) for path in [*files, BENCH, *MODELS] if not path.is_file()]
    if missing:
        raise Fail("missing " + ", ".join(missing))
    return design["top"], files, includes


def compile_bench(work, top, files, includes):
    image = work / "reset_xsim.vvp"
    # Icarus parses no concurrent assertion, so only the ones it supports are kept
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-o", str(image),
               "-s", "reset_xsim_tb", *[f"-I{path}" for path in includes],
               str(BENCH), *map(str, files), *map(str, MODELS)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "compile.log").write_text(log)
    # The kit's models give a 'sorry' for each ifnone timing path, which this simulation never
    # uses, and Icarus one for each part select read in an always_comb, which only widens its
    # sensitivity. Both are left out of the printout.
    harmless = ("ifnone with an edge-sensitive path", "constant selects in always_* processes")
    lines = [line for line in log.splitlines() if not any(text in line for text in harmless)]
    errors = [line for line in lines if re.search(r"error|syntax|give up|assert|Abort|missing|referenced", line, re.I)]
    if result.returncode != 0 or not image.is_file():
        print("\n".join(lines[:60]))
        raise Fail(f"iverilog could not compile the bench and the {top} RTL: exit {result.returncode}, "
                   f"{len(errors)} error lines, see {work / 'compile.log'}")
    if lines:
        print("\n".join(lines[:20]))
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build/own/reset_xsim"))
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--replace", help="folder whose .sv files replace the RTL files of the same name")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        verdict = run(args)
    except Fail as error:
        print(f"FAIL {error}")
        verdict = False
    print("RESET XSIM PASS" if verdict else "RESET XSIM FAIL")
    return 0 if verdict else 1


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top, files, includes = sources(args.design, args.replace)
    started = time.time()
    image = compile_bench(work, top, files, includes)
    print(f"compiled in {time.time() - started:.0f} s")

    verdict = True
    for seed in range(1, args.seeds + 1):
        started = time.time()
        command = ["vvp", "-n", str(image), f"+seed={seed}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise Fail(f"seed {seed} ran past {args.timeout} s")
        (work / f"seed{seed}.log").write_text(result.stdout + result.stderr)
        for line in result.stdout.splitlines():
            if line.startswith(("seed", "rst_smp_n", "ahb_hresetn", "checking", "FAIL", "BENCH")):
                print(f"  {line}")
        passed = result.returncode == 0 and "BENCH PASS" in result.stdout
        print(f"seed {seed} {'pass' if passed else 'FAIL'} in {time.time() - started:.0f} s")
        if result.returncode != 0:
            print(f"FAIL vvp exited {result.returncode}, see {work / f'seed{seed}.log'}")
        verdict = verdict and passed
    return verdict


if __name__ == "__main__":
    sys.exit(main())
