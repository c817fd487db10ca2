"""Bench misses on the frozen and the patched RTL, and full_rate_bank on the patched RTL"""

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


def run_bench(binary, test):
    progress(f"running +test={test}")
    result = subprocess.run([binary, "+verilator+seed+1", f"+test={test}", "+period_ns=1"], cwd=ROOT,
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


def eco_design():
    # The ECO's design file must name the release's RTL files, moved to the patched copy.
    path = os.path.join(ROOT, "eco", "design.json")
    with open(need_file(path)) as handle:
        eco = json.load(handle)
    with open(need_file(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    moved = [os.path.join("build", "eco", file) for file in design["files"]]
    if eco["files"] != moved:
        pytest.fail("the RTL files of eco/design.json are not those of design.json under build/eco/rtl")
    if "+test=full_rate_bank" not in eco["bench"]["plusargs"]:
        pytest.fail("eco/design.json does not run +test=full_rate_bank")
    return path


@pytest.fixture(scope="module")
def frozen_bench(tmp_path_factory):
    return build_bench(str(tmp_path_factory.mktemp("frozen")), os.path.join(ROOT, "design.json"))


@pytest.fixture(scope="module")
def eco_bench(tmp_path_factory):
    for tool in ["make", "patch"]:
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not on PATH, so make eco-rtl cannot patch the RTL")
    design_file = eco_design()

    # apply eco/ to a copy of rtl/
    progress("patching a copy of rtl/ in build/eco/rtl (make eco-rtl)")
    result = subprocess.run(["make", "--no-print-directory", "eco-rtl"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"make eco-rtl exited with {result.returncode}: {(result.stdout + result.stderr)[-2000:]}")
    return build_bench(str(tmp_path_factory.mktemp("eco")), design_file)


def check_full_rate_bank(binary):
    lines = run_bench(binary, "full_rate_bank")
    verdict = verdict_of(lines)
    if verdict != "BENCH PASS" and "below one every five cycles" not in verdict:
        pytest.fail(f"the bench failed on another rule: {verdict}")
    figures = ", ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE full_rate_bank"))
    assert verdict == "BENCH PASS", f"{verdict} ({figures})"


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


def check_full_rate_take(binary):
    lines = run_bench(binary, "full_rate_take")
    verdict = verdict_of(lines)
    if verdict != "BENCH PASS" and "installs and taken lines in 600 cycles below one every five cycles (120)" not in verdict:
        pytest.fail(f"the bench failed on another rule: {verdict}")
    installs = figures_of(lines, "full_rate_take_installs")
    takes = figures_of(lines, "full_rate_take_takes")
    if len(installs) != 8 or len(takes) != 8:
        pytest.fail(f"the run printed {len(installs)} full_rate_take_installs and {len(takes)} full_rate_take_takes "
                    "figures, not 8 each")
    assert verdict == "BENCH PASS", f"{verdict} ({installs}, {takes})"


def check_link_drop_count(binary):
    lines = run_bench(binary, "link_drop_count")
    verdict = verdict_of(lines)
    if verdict != "BENCH PASS" and "counted in neither INSTALLS nor DROPPED_EVICTIONS" not in verdict:
        pytest.fail(f"the bench failed on another rule: {verdict}")
    figures = figures_of(lines, "link_drop_count")
    if "link_drop_count_unaccounted" not in figures:
        pytest.fail("the run printed no figure link_drop_count_unaccounted")
    assert verdict == "BENCH PASS", f"{verdict} ({figures})"


# A listed miss must end in BENCH FAIL on its own rule. Only an AssertionError counts as that miss, so that a
# failed build, a missing tool or file, or a bench failure of another rule fails the test plainly.
FULL_RATE_BANK = (
    "full_rate_bank misses one install every five cycles: at full eviction rate, with probes in every cycle on "
    "one mirror bank, one probe of an update's row at its install start leaves 86 installs in 600 cycles "
    "against 120, because the single-port eviction buffer serves the next line's beat writes ahead of the "
    "reads that stage each later install")

ONE_SLOT = (
    "busy_bank_one_slot misses one probe cycle per mirror update: with probes in every cycle on one mirror "
    "bank and off the rows of the updates, 15 updates take 30 probe cycles against at most 15, one for the "
    "row read and one for the write, because the mirror macros have no write mask")


BURST = (
    "burst_install misses one install every five cycles: from an empty eviction buffer, with no probes, "
    "evictions at one line every 2, 3 and 4 cycles give {} installs in the 300 cycles from the first one due, "
    "against 60, because the beat writes of arriving lines take the single-port eviction buffer ahead of the "
    "reads that stage the installs")

TAKE = (
    "full_rate_take misses one install every five cycles: in the stream of full_rate_bank, a probe that takes back "
    "a line waiting in the eviction buffer, 0 to 7 cycles after every seventh install start, leaves {} installs "
    "and {} taken lines in 600 cycles over the eight offsets, against 120 installs and taken lines, because the "
    "take's answer reads of the single-port eviction buffer wait behind beat writes, and the entry that the take "
    "frees lets in one more line, whose beat writes fall on the staging reads")

LINK_DROP = (
    "link_drop_count misses the eviction counts: with evictions at full rate, 10 link drops 1 to 5 cycles after "
    "a commit leave 10 accepted lines counted in neither INSTALLS nor DROPPED_EVICTIONS (2011 accepted, 241 and "
    "1760), because an install that is committed and not wholly sent is abandoned at the drop without a count")


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=FULL_RATE_BANK)
def test_full_rate_bank(frozen_bench):
    check_full_rate_bank(frozen_bench)


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=ONE_SLOT)
def test_busy_bank_one_slot(frozen_bench):
    check_busy_bank_one_slot(frozen_bench)


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=BURST.format("48, 48 and 50"))
def test_burst_install(frozen_bench):
    check_burst_install(frozen_bench)


# On release 1.0 the take also sets off the 7-cycle installs of full_rate_bank's miss.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason=f"{TAKE.format('83 to 94', '12 to 14')}; on release 1.0 the installs then stay 7 cycles "
                          "apart until the next take at offsets 0, 6 and 7")
def test_full_rate_take(frozen_bench):
    check_full_rate_take(frozen_bench)


@pytest.mark.xfail(strict=True, raises=AssertionError, reason=LINK_DROP)
def test_link_drop_count(frozen_bench):
    check_link_drop_count(frozen_bench)


# The ECO of eco/ must bring every trial of full_rate_bank to 120 installs in 600 cycles, the trial with a row
# probe at every third install start too.
def test_full_rate_bank_eco(eco_bench):
    lines = run_bench(eco_bench, "full_rate_bank")
    verdict = verdict_of(lines)
    figures = figures_of(lines, "full_rate_bank")
    if len(figures) != 7:
        pytest.fail(f"the run printed {len(figures)} full_rate_bank figures, not 7")
    low = {name: value for name, value in figures.items() if value < 120}
    assert verdict == "BENCH PASS", f"{verdict} ({figures})"
    assert not low, f"installs in 600 cycles below 120: {low}"


# The ECO leaves the mirror as it is, so the one-slot miss stays.
@pytest.mark.xfail(strict=True, raises=AssertionError, reason=f"{ONE_SLOT}; the ECO does not change the mirror")
def test_busy_bank_one_slot_eco(eco_bench):
    check_busy_bank_one_slot(eco_bench)


# The ECO leaves beat writes ahead of the staging reads, so bursts still delay the installs.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason=f"{BURST.format('48, 54 and 57')}; the ECO keeps beat writes ahead of staging reads")
def test_burst_install_eco(eco_bench):
    check_burst_install(eco_bench)


# The ECO keeps beat writes ahead of the answer and staging reads, so a take still delays the installs.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason=f"{TAKE.format('96 to 105', '14 or 15')}; the ECO keeps beat writes ahead of the buffer reads")
def test_full_rate_take_eco(eco_bench):
    check_full_rate_take(eco_bench)


# The ECO does not change the link-down path, so the count miss stays.
@pytest.mark.xfail(strict=True, raises=AssertionError, reason=f"{LINK_DROP}; the ECO does not change the link-down path")
def test_link_drop_count_eco(eco_bench):
    check_link_drop_count(eco_bench)
