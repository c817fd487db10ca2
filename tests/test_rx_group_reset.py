"""RX group through a core reset alone, with delayed crossing wires"""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# The stand-in synchronizer replaces rtl/rvc_sync.sv, and the bench comes ahead of the RTL so that its time unit
# holds for the RTL too.
SOURCES = ["rtl/rvc_pkg.sv", "tests/rx_group_reset_tb.sv", "tests/rx_group_reset_sync.sv", "rtl/rvc_rx_group.sv"]


def progress(message):
    print(f"rx-group-reset: {message}", flush=True)


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not on PATH")
    return path


def test_rx_group_core_reset(tmp_path):
    iverilog = need_tool("iverilog")
    vvp = need_tool("vvp")
    for path in SOURCES:
        if not os.path.isfile(os.path.join(ROOT, path)):
            pytest.fail(f"{path} is missing")

    # build
    binary = str(tmp_path / "rx_group_reset.vvp")
    progress(f"compiling {len(SOURCES)} files with iverilog -g2012 in {tmp_path}")
    build = subprocess.run([iverilog, "-g2012", "-o", binary, "-s", "rx_group_reset_tb", *SOURCES], cwd=ROOT,
                           capture_output=True, text=True)
    if build.returncode != 0:
        pytest.fail(f"iverilog exited with {build.returncode}:\n{build.stdout}{build.stderr}")

    # Run the sweep: write pointers 2 to 5, 20 RX phases, 16 pairs of wire delays and two starts of sending.
    progress("simulating 2,560 cases")
    verdict = None
    with subprocess.Popen([vvp, "-n", binary], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True) as sim:
        for line in sim.stdout:
            line = line.rstrip()
            if line.startswith("rx_group_reset_tb:"):
                progress(line.split(":", 1)[1].strip())
            elif line.startswith("RX GROUP RESET"):
                progress(line)
                verdict = line
        status = sim.wait(timeout=300)
    if status != 0:
        pytest.fail(f"vvp exited with {status}")
    if verdict is None:
        pytest.fail("the bench ended without a verdict")
    assert verdict.startswith("RX GROUP RESET PASS"), verdict
