import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WRITTEN = (2026, 12, 26, 22, 34, 20) * 2
REWRITTEN = (2027, 1, 5, 9, 15, 2) * 2


def integers(*numbers):
    return struct.pack(f">{len(numbers)}h", *numbers)


def longs(*numbers):
    return struct.pack(f">{len(numbers)}i", *numbers)


def text(name):
    raw = name.encode()
    return raw + b"\0" * (len(raw) % 2)


def library():
    return [
        (0x00, 2, integers(600)),
        (0x01, 2, integers(*WRITTEN)),
        (0x02, 6, text("LIB")),
        (0x03, 5, bytes.fromhex("3e10624dd2f1a9fc39112e0be826d695")),
        (0x05, 2, integers(*WRITTEN)),
        (0x06, 6, text("cell")),
        (0x08, 0, b""),
        (0x0D, 2, integers(10)),
        (0x0E, 2, integers(0)),
        (0x10, 3, longs(0, 0, 0, 1200, 800, 1200, 800, 0, 0, 0)),
        (0x11, 0, b""),
        (0x07, 0, b""),
        (0x05, 2, integers(*WRITTEN)),
        (0x06, 6, text("top")),
        (0x0A, 0, b""),
        (0x12, 6, text("cell")),
        (0x10, 3, longs(4000, 2000)),
        (0x11, 0, b""),
        (0x07, 0, b""),
        (0x04, 0, b""),
    ]


def stream(records):
    return b"".join(struct.pack(">HBB", len(payload) + 4, kind, dtype) + payload
                    for kind, dtype, payload in records)


def compare(tmp_path, first, second):
    paths = []
    for name, content in (("a.gds", first), ("b.gds", second)):
        path = tmp_path / name
        path.write_bytes(content if isinstance(content, bytes) else stream(content))
        paths.append(str(path))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gds_compare.py"), *paths],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1], result.stdout + result.stderr


def with_record(index, record):
    records = library()
    records[index] = record
    return records


def redated(records):
    return [(kind, dtype, integers(*REWRITTEN) if kind in (0x01, 0x05) else payload)
            for kind, dtype, payload in records]


def test_identical_files_pass(tmp_path):
    code, verdict, log = compare(tmp_path, library(), library())
    assert code == 0, log
    assert verdict == "GDS SAME: 20 records, 2 structures, 0 date fields differ"


def test_dates_only_pass(tmp_path):
    code, verdict, log = compare(tmp_path, library(), redated(library()))
    assert code == 0, log
    assert verdict == "GDS SAME: 20 records, 2 structures, 3 date fields differ"
    assert "modified 2026-12-26 22:34:20, accessed 2026-12-26 22:34:20" in log
    assert "modified 2027-01-05 09:15:02, accessed 2027-01-05 09:15:02" in log


def test_one_structure_date_pass(tmp_path):
    records = with_record(12, (0x05, 2, integers(*REWRITTEN)))
    code, verdict, log = compare(tmp_path, library(), records)
    assert code == 0, log
    assert verdict == "GDS SAME: 20 records, 2 structures, 1 date fields differ"


def test_coordinate_fails(tmp_path):
    records = with_record(9, (0x10, 3, longs(0, 0, 0, 1200, 800, 1201, 800, 0, 0, 0)))
    code, verdict, log = compare(tmp_path, library(), records)
    assert code == 1, log
    assert verdict == ("GDS DIFFER: first difference at record 10 (type XY, structure cell): "
                       "value 6 is 1200 in A, 1201 in B")


def test_coordinate_fails_with_new_dates(tmp_path):
    records = redated(with_record(16, (0x10, 3, longs(4000, 2048))))
    code, verdict, log = compare(tmp_path, library(), records)
    assert code == 1, log
    assert verdict == ("GDS DIFFER: first difference at record 17 (type XY, structure top): "
                       "value 2 is 2000 in A, 2048 in B")


def test_layer_fails(tmp_path):
    code, verdict, log = compare(tmp_path, library(), with_record(7, (0x0D, 2, integers(11))))
    assert code == 1, log
    assert verdict == ("GDS DIFFER: first difference at record 8 (type LAYER, structure cell): "
                       "value 1 is 10 in A, 11 in B")


def test_structure_name_fails(tmp_path):
    code, verdict, log = compare(tmp_path, library(), with_record(13, (0x06, 6, text("top2"))))
    assert code == 1, log
    assert verdict == ("GDS DIFFER: first difference at record 14 (type STRNAME, structure top): "
                       "value 1 is 'top' in A, 'top2' in B")


def test_extra_element_fails(tmp_path):
    records = library()
    records[11:11] = library()[6:11]
    code, verdict, log = compare(tmp_path, library(), records)
    assert code == 1, log
    assert verdict == ("GDS DIFFER: first difference at record 12 (type ENDSTR, structure cell): "
                       "ENDSTR in A, BOUNDARY in B")


def test_missing_endlib_fails(tmp_path):
    code, verdict, log = compare(tmp_path, library(), library()[:-1])
    assert code == 2, log
    assert verdict.startswith("GDS ERROR: ") and verdict.endswith("b.gds: file ends at byte 234 before ENDLIB (19 records read)")


def test_cut_record_fails(tmp_path):
    code, verdict, log = compare(tmp_path, stream(library())[:-20], library())
    assert code == 2, log
    assert verdict.endswith("a.gds: record 17 at byte 214: record of 12 bytes runs past the end of the file")


def test_odd_length_fails(tmp_path):
    raw = bytearray(stream(library()))
    raw[34:38] = struct.pack(">HBB", 7, 0x02, 6)
    code, verdict, log = compare(tmp_path, library(), bytes(raw))
    assert code == 2, log
    assert verdict == "GDS ERROR: " + str(tmp_path / "b.gds") + ": record 3 at byte 34: bad record length 7"


def test_short_length_fails(tmp_path):
    raw = bytearray(stream(library()))
    raw[34:36] = struct.pack(">H", 2)
    code, verdict, log = compare(tmp_path, bytes(raw), library())
    assert code == 2, log
    assert verdict.endswith("a.gds: record 3 at byte 34: bad record length 2")


def test_bad_date_record_fails(tmp_path):
    records = with_record(12, (0x05, 2, integers(*WRITTEN, 0)))
    code, verdict, log = compare(tmp_path, records, records)
    assert code == 2, log
    assert verdict.endswith("a.gds: record 13 at byte 166: BGNSTR is not twelve 2-byte integers")


def test_bad_payload_fails(tmp_path):
    records = with_record(9, (0x10, 3, integers(0, 0, 0)))
    code, verdict, log = compare(tmp_path, library(), records)
    assert code == 2, log
    assert verdict.endswith("b.gds: record 10 at byte 114: XY has data type 3 with 6 payload bytes")


def test_missing_file_fails(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(library()))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gds_compare.py"),
                             str(tmp_path / "a.gds"), str(tmp_path / "none.gds")], capture_output=True, text=True)
    assert result.returncode == 2, result.stdout
    assert result.stdout.startswith("GDS ERROR: ") and "none.gds: No such file or directory" in result.stdout


def test_stream_without_header_fails(tmp_path):
    code, verdict, log = compare(tmp_path, library()[1:], library())
    assert code == 2, log
    assert verdict.endswith("a.gds: record 1 at byte 0: stream starts with BGNLIB, expected HEADER then BGNLIB")


def test_unknown_record_type_fails(tmp_path):
    code, verdict, log = compare(tmp_path, library(), with_record(6, (0x3C, 0, b"")))
    assert code == 2, log
    assert verdict.endswith("b.gds: record 7 at byte 98: unknown record type 0x3c")


def digest_of(tmp_path, records, expect):
    path = tmp_path / "digest.gds"
    path.write_bytes(stream(records))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gds_compare.py"), str(path), "--expect", expect],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def test_digest_ignores_dates_only(tmp_path):
    code, verdict = digest_of(tmp_path, library(), "0" * 64)
    assert code == 1 and verdict.startswith("GDS DIFFER: content without dates hashes to "), verdict
    found = verdict.split()[7].rstrip(",")
    assert len(found) == 64

    code, verdict = digest_of(tmp_path, redated(library()), found)
    assert code == 0, verdict
    assert verdict == f"GDS SAME: content without dates hashes to {found}"

    moved = with_record(9, (0x10, 3, longs(0, 0, 0, 1200, 800, 1201, 800, 0, 0, 0)))
    code, verdict = digest_of(tmp_path, moved, found)
    assert code == 1 and verdict.endswith(f", expected {found}"), verdict


def test_digest_line_is_what_expect_compares(tmp_path):
    path = tmp_path / "final.gds"
    path.write_bytes(stream(library()))
    script = str(ROOT / "scripts" / "gds_compare.py")
    line = subprocess.run([sys.executable, script, str(path), "--digest"], capture_output=True, text=True)
    assert line.returncode == 0, line.stderr
    found, name = line.stdout.split()
    assert name == "final.gds" and len(found) == 64
    code, verdict = digest_of(tmp_path, redated(library()), found)
    assert code == 0, verdict
    moved = with_record(9, (0x10, 3, longs(0, 0, 0, 1200, 800, 1201, 800, 0, 0, 0)))
    code, verdict = digest_of(tmp_path, moved, found)
    assert code == 1, verdict
    both = subprocess.run([sys.executable, script, str(path), "--digest", "--expect", found],
                          capture_output=True, text=True)
    assert both.returncode == 2 and "--digest takes A.gds alone" in both.stderr
