"""Bench runs that miss the specification"""

import glob
import json
import os
import re
import shutil
import subprocess
import tomllib

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

# warnings that the sign-off bench build also turns off
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def progress(message):
    print(f"bench-misses: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        pytest.fail(f"{os.path.relpath(path, ROOT)} is missing")
    return path


def bench_sources():
    # Take the RTL and bench lists from the project's own files, as the sign-off bench check does.
    with open(need_file(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    with open(need_file(os.path.join(ROOT, "signoff", "rvc.block.toml")), "rb") as handle:
        signoff = tomllib.load(handle)
    extra = signoff["extra_bench"][0]
    models = [path for macro in signoff["macro"] for path in macro["model"]]
    rtl = design["files"]
    return extra["top"], extra["timescale"], models, rtl, extra["files"]


def kit_cells(work):
    # Map the kit's cell models, which carry the RVT names, to the LVT and SLVT names that the RTL uses.
    groups = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
    sources = []
    for group in groups:
        found = sorted(glob.glob(os.path.join(KIT, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            pytest.fail(f"no {group} cell model of the kit in {KIT}")
        sources.extend(found)
    text = "".join(open(path).read() for path in sources)
    mapped = []
    for flavor in ["L", "SL"]:
        path = os.path.join(work, f"kit_cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        mapped.append(path)
    return mapped


def build_bench(work):
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not on PATH")
    top, timescale, models, rtl, bench = bench_sources()
    files = [need_file(os.path.join(ROOT, path)) for path in models + rtl + bench]
    cells = kit_cells(work)
    command = [verilator, "--binary", "--timing", "-j", "2", "--timescale", timescale, *WARNINGS,
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--top-module", top, "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl"), *cells, *files]
    progress(f"building {top} from {len(rtl)} RTL files in {work}, 2 jobs")
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        pytest.fail(f"verilator exited with {status}, see {log}")
    return os.path.join(work, "obj", "bench")


def run_bench(binary, test):
    progress(f"running +test={test}")
    result = subprocess.run([binary, "+verilator+seed+1", f"+test={test}", "+period_ns=1"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "[")):
            progress(line)
    return lines


# The bench run must end in BENCH PASS. Only an AssertionError counts as the listed miss, so that a
# failed build, a missing tool or file, or a bench failure of another rule fails the test plainly.
@pytest.mark.xfail(
    strict=True, raises=AssertionError,
    reason="full_rate_bank misses one install every five cycles: at full eviction rate, with probes in every cycle on "
           "one mirror bank, one probe of an update's row at its install start leaves 86 installs in 600 cycles "
           "against 120, because the single-port eviction buffer serves the next line's beat writes ahead of the "
           "reads that stage each later install")
def test_full_rate_bank(tmp_path):
    binary = build_bench(str(tmp_path))
    lines = run_bench(binary, "full_rate_bank")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        pytest.fail("the bench ended without BENCH PASS or BENCH FAIL")
    if verdicts[0] != "BENCH PASS" and "below one every five cycles" not in verdicts[0]:
        pytest.fail(f"the bench failed on another rule: {verdicts[0]}")
    figures = ", ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE full_rate_bank"))
    assert verdicts[0] == "BENCH PASS", f"{verdicts[0]} ({figures})"
