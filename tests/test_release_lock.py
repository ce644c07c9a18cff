"""scripts/release_lock.py on a small repository made here: a release's lock is written
from its own commit, and every way the table and the commit can disagree fails."""
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "release_lock.py"
ROW = "*  any item may stand open"


def sha(data):
    return hashlib.sha256(data).hexdigest()


def git(repo, *args):
    return subprocess.run(["git", "-C", str(repo), *args], check=True, capture_output=True, text=True).stdout.strip()


def make_repo(tmp_path):
    repo = tmp_path / "repo"
    (repo / "tb" / "macros").mkdir(parents=True)
    (repo / "signoff").mkdir()
    git(repo, "init", "-q")
    git(repo, "config", "user.email", "bench@example.invalid")
    git(repo, "config", "user.name", "bench")
    files = {"signoff/aim.limits.toml": b"[limits]\nperiod = 1\n", "tb/aim_tb.sv": b"module old_tb; endmodule\n",
             "tb/macros/ram.sv": b"module ram; endmodule\n"}
    for path, content in files.items():
        (repo / path).write_bytes(content)
    git(repo, "add", "-A")
    git(repo, "commit", "-q", "-m", "old")
    old = git(repo, "rev-parse", "HEAD")
    (repo / "tb" / "aim_tb.sv").write_bytes(b"module new_tb; endmodule\n")
    git(repo, "commit", "-q", "-am", "new")
    new = git(repo, "rev-parse", "HEAD")
    return repo, old, new, files


def table(tmp_path, rows):
    path = tmp_path / "locks.csv"
    path.write_text("release,commit,kind,path,sha256\n" + "".join(",".join(row) + "\n" for row in rows))
    return path


def rows_for(release, commit, files):
    rows = [(release, commit, "file", path, sha(content)) for path, content in files.items()]
    return rows + [(release, commit, "pending", f'"{ROW}"', sha((ROW + "\n").encode()))]


def run(repo, table_path, release, out):
    result = subprocess.run([sys.executable, str(SCRIPT), release, "--out", str(out), "--table", str(table_path),
                             "--repo", str(repo)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_writes_the_old_release_lock(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    status, out = run(repo, table(tmp_path, rows_for("1.0", old, files)), "1.0", tmp_path / "lock")
    assert status == 0, out
    assert "LOCK WRITTEN: release 1.0" in out
    for path, content in files.items():
        assert (tmp_path / "lock" / path).read_bytes() == content
    assert (tmp_path / "lock" / "tb" / "pending").read_text() == ROW + "\n"


def test_hash_of_another_commit_fails(tmp_path):
    # the table names the new commit with the old testbench's hash
    repo, old, new, files = make_repo(tmp_path)
    status, out = run(repo, table(tmp_path, rows_for("1.0", new, files)), "1.0", tmp_path / "lock")
    assert status == 1
    assert "LOCK FAIL: tb/aim_tb.sv: SHA-256" in out
    assert not (tmp_path / "lock").exists()


def test_path_missing_from_commit_fails(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    rows = rows_for("1.0", old, files) + [("1.0", old, "file", "tb/absent.sv", sha(b""))]
    status, out = run(repo, table(tmp_path, rows), "1.0", tmp_path / "lock")
    assert status == 1
    assert "LOCK FAIL: tb/absent.sv: not in commit" in out


def test_pending_row_hash_differs(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    rows = rows_for("1.0", old, files)
    rows[-1] = ("1.0", old, "pending", f'"{ROW}"', sha(b"another row\n"))
    status, out = run(repo, table(tmp_path, rows), "1.0", tmp_path / "lock")
    assert status == 1
    assert "LOCK FAIL: pending row" in out


def test_unknown_release_fails(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    status, out = run(repo, table(tmp_path, rows_for("1.0", old, files)), "9.9", tmp_path / "lock")
    assert status == 1
    assert "LOCK FAIL: release 9.9 is not in" in out


def test_folder_not_empty_fails(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    (tmp_path / "lock").mkdir()
    (tmp_path / "lock" / "stale").write_text("x")
    status, out = run(repo, table(tmp_path, rows_for("1.0", old, files)), "1.0", tmp_path / "lock")
    assert status == 1
    assert "is not empty" in out


def test_release_without_lock_writes_nothing(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    rows = [("0.9", old, "none", '"run 001 ran with no lock"', "")]
    status, out = run(repo, table(tmp_path, rows), "0.9", tmp_path / "lock")
    assert status == 0, out
    assert out.startswith("LOCK NONE: release 0.9")
    assert not (tmp_path / "lock").exists()


def test_table_that_cannot_be_read(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    bad = tmp_path / "bad.csv"
    bad.write_text("release,commit\n1.0,abc\n")
    status, out = run(repo, bad, "1.0", tmp_path / "lock")
    assert status == 2
    assert "LOCK TABLE ERROR" in out
    status, out = run(repo, tmp_path / "absent.csv", "1.0", tmp_path / "lock")
    assert status == 2


def test_two_commits_for_one_release(tmp_path):
    repo, old, new, files = make_repo(tmp_path)
    rows = rows_for("1.0", old, files) + [("1.0", new, "file", "tb/aim_tb.sv", sha(b"x"))]
    status, out = run(repo, table(tmp_path, rows), "1.0", tmp_path / "lock")
    assert status == 2
    assert "more than one commit" in out
