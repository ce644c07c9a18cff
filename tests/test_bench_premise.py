import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLANT = ROOT / "tests" / "cases" / "indirect_no_window_raise.patch"
PREMISE = "where the next window close can start; the bench's own APB time broke the premise of its check"


def test_indirect_premise_fires_without_window_raise(tmp_path):
    assert shutil.which("verilator"), "the testbench build needs verilator"
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    tree = tmp_path / "src"
    for name in filter(None, files.decode().split("\0")):
        if (ROOT / name).is_file():
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, tree / name)
    subprocess.run(["patch", "-p1", "-s", "-i", str(PLANT)], cwd=tree, check=True)
    (tmp_path / "runs.list").write_text("+test=indirect\n")

    env = dict(os.environ, BENCH_RATIO_THREADS="4")
    run = subprocess.run(["scripts/bench_ratio.sh", str(tmp_path / "out"), str(tmp_path / "runs.list"), "1.0"],
                         cwd=tree, env=env, capture_output=True, text=True, timeout=1200)
    out = run.stdout + run.stderr
    assert run.returncode != 0, out[-2000:]

    # the premise must stop the run before any field of the design is compared
    log = (tmp_path / "out" / "test=indirect@1.0.log").read_text()
    failures = [line for line in log.splitlines() if line.startswith("BENCH FAIL")]
    assert len(failures) == 1, log[-2000:]
    print(failures[0])
    assert failures[0].startswith("BENCH FAIL indirect: bench: the read of vector row 20"), failures[0]
    assert PREMISE in failures[0], failures[0]
