import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLANT = ROOT / "tests" / "cases" / "vstate_pick_gate_off.patch"


def test_planted_hang_ends_at_the_cycle_limit(tmp_path):
    assert shutil.which("verilator"), "verilator is needed to build the vector state bench"
    assert shutil.which("patch"), "patch is needed to plant the hang"
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    shutil.copytree(ROOT / "tb" / "macros", tmp_path / "tb" / "macros")
    shutil.copytree(ROOT / "tests" / "unit", tmp_path / "tests" / "unit")
    applied = subprocess.run(["patch", "-p1", "-i", str(PLANT)], cwd=tmp_path, capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr

    # the watchdog, not the pytest limit, must end the run
    result = subprocess.run([str(tmp_path / "tests" / "unit" / "run_vstate.sh")], cwd=tmp_path,
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "aim_vstate unit test FAILED" in output, output

    bench = (ROOT / "tests" / "unit" / "aim_vstate_tb.sv").read_text()
    found = re.search(r"localparam int CYCLE_LIMIT = ([\d_]+);", bench)
    assert found, "the bench's cycle limit is not found"
    limit = int(found.group(1).replace("_", ""))

    for lanes in (1, 2):
        log = (tmp_path / "build" / "unit_vstate" / f"lanes{lanes}" / "sim.log").read_text()
        assert f"LANES={lanes} run ended with exit status" in output, output
        errors = [line for line in log.splitlines() if line.startswith("ERROR")]
        assert errors, log
        # the plant is a hang, so the limit is the first and only error
        assert re.fullmatch(rf"ERROR cycle \d+: cycle limit of {limit} reached, the run hangs", errors[0]), errors
        assert len(errors) == 1, errors
        assert f"PASS aim_vstate_tb LANES={lanes}" not in log
