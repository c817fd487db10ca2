"""Bench runs that sign-off's bench check does not judge: the extra runs, and the listed misses"""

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


def bench_sources(design_file):
    # Take the RTL and bench lists from a design file, and the macro models from the sign-off configuration.
    with open(need_file(design_file)) as handle:
        design = json.load(handle)
    with open(need_file(os.path.join(ROOT, "signoff", "rvc.block.toml")), "rb") as handle:
        signoff = tomllib.load(handle)
    bench = design["bench"]
    models = [path for macro in signoff["macro"] for path in macro["model"]]
    return bench["top"], bench["timescale"], models, design["files"], bench["files"]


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


def build_bench(work, design_file):
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not on PATH")
    top, timescale, models, rtl, bench = bench_sources(design_file)
    files = [need_file(os.path.join(ROOT, path)) for path in models + rtl + bench]
    includes = sorted({os.path.join(ROOT, os.path.dirname(path)) for path in rtl + bench})
    cells = kit_cells(work)

    # Compile the model without optimization. Each run then takes a few seconds, and the build about 30 s
    # on two jobs, against more than two minutes at -O1.
    command = [verilator, "--binary", "--timing", "-j", "2", "--timescale", timescale, *WARNINGS,
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "--top-module", top, "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               *["-I" + path for path in includes], *cells, *files]
    progress(f"building {top} from {len(rtl)} RTL files of {os.path.relpath(design_file, ROOT)} in {work}, 2 jobs")
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        pytest.fail(f"verilator exited with {status}, see {log}")
    return os.path.join(work, "obj", "bench")


def run_bench(binary, test, plusargs=()):
    progress(f"running +test={test} {' '.join(plusargs)}")
    result = subprocess.run([binary, "+verilator+seed+1", f"+test={test}", *plusargs, "+period_ns=1"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "[")):
            progress(line)
    return lines


def verdict_of(lines):
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        pytest.fail("the bench ended without BENCH PASS or BENCH FAIL")
    return verdicts[0]


def figures_of(lines, name):
    return {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith(f"FIGURE {name}")}


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    return build_bench(str(tmp_path_factory.mktemp("rtl")), os.path.join(ROOT, "design.json"))


def check_busy_bank_one_slot(binary):
    lines = run_bench(binary, "busy_bank_one_slot")
    verdict = verdict_of(lines)
    if verdict != "BENCH PASS" and "above one probe cycle per mirror update" not in verdict:
        pytest.fail(f"the bench failed on another rule: {verdict}")
    figures = figures_of(lines, "busy_bank_one_slot")
    for name in ["busy_bank_one_slot_updates", "busy_bank_one_slot_refused_probes"]:
        if name not in figures:
            pytest.fail(f"the run printed no figure {name}")
    assert verdict == "BENCH PASS", \
        f"{verdict} ({figures['busy_bank_one_slot_refused_probes']} refused for {figures['busy_bank_one_slot_updates']})"


def check_burst_install(binary):
    lines = run_bench(binary, "burst_install")
    verdict = verdict_of(lines)
    if verdict != "BENCH PASS" and "below one every five cycles (60)" not in verdict:
        pytest.fail(f"the bench failed on another rule: {verdict}")
    figures = figures_of(lines, "burst_install_installs")
    if len(figures) != 4:
        pytest.fail(f"the run printed {len(figures)} burst_install_installs figures, not 4")
    assert verdict == "BENCH PASS", f"{verdict} ({figures})"


# A listed miss must end in BENCH FAIL on its own rule. Only an AssertionError counts as that miss, so that a
# failed build, a missing tool or file, or a bench failure of another rule fails the test plainly.
ONE_SLOT = (
    "busy_bank_one_slot misses one probe cycle per mirror update: with probes in every cycle on one mirror "
    "bank and off the rows of the updates, 15 updates take 30 probe cycles against at most 15, because the "
    "mirror macros have no write mask, so every update needs a read and a write of its bank, each a cycle "
    "that no probe of that bank can use")

BURST = (
    "burst_install misses one install every five cycles at the fastest paces: from an empty eviction buffer, "
    "with no probes, evictions at one line every 2 and 3 cycles give {} installs in the 300 cycles from the "
    "first one due, against 60, because the single-port eviction buffer must write every beat that the "
    "documented evict_ready rule accepts and read every staged beat, more port cycles than the window has")


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=ONE_SLOT)
def test_busy_bank_one_slot(bench):
    check_busy_bank_one_slot(bench)


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=BURST.format("48 and 55"))
def test_burst_install(bench):
    check_burst_install(bench)


def extra_runs():
    with open(os.path.join(ROOT, "signoff", "rvc.block.toml"), "rb") as handle:
        signoff = tomllib.load(handle)
    runs = [entry.split() for bench in signoff.get("extra_bench", []) for entry in bench["plusargs"]]
    if not runs:
        raise RuntimeError("signoff/rvc.block.toml lists no extra bench run")
    return runs


# Sign-off's bench check runs only design.json's twelve runs, and its coverage and mutant checks take the extra
# runs without judging their verdicts, so each extra run must pass here.
@pytest.mark.parametrize("plusargs", extra_runs(), ids=lambda plusargs: ",".join(arg.lstrip("+") for arg in plusargs))
def test_extra_run(bench, plusargs):
    tests = [arg for arg in plusargs if arg.startswith("+test=")]
    if len(tests) != 1:
        pytest.fail(f"extra run {plusargs} names {len(tests)} tests")
    others = [arg for arg in plusargs if arg not in tests]
    lines = run_bench(bench, tests[0].split("=", 1)[1], others)
    verdict = verdict_of(lines)
    assert verdict == "BENCH PASS", verdict
