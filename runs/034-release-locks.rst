Run 034: the locks of older releases
====================================

The sign-off command's ``lock`` check, and ``signoff lock`` alone, compare
the project's copies of the locked paths with the lock that stands beside
the checkout. Release 2.1 is the first release whose lock holds the fixed
testbench (review finding G8), so a clean checkout of an older release
fails today's lock on that file. This run tried it once for release 2.0
and for release 1.3, on 2026-12-27 at about 04:15, with
``signoff lock`` in clean checkouts of each commit.

Against today's lock (its six files and the pending list with its one row
``*``)::

   e3810b2 (release 2.0)
   fail files: 1 of 6 locked files are missing or changed: tb/aim_tb.sv
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

   e11fce6 (release 1.3)
   fail files: 1 of 6 locked files are missing or changed: tb/aim_tb.sv
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

   17cda93 (release 2.1)
   pass files: 0 of 6 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Against a lock made from e3810b2's own copies of the six locked paths, with
the pending row ``*``, put where the sign-off command looks for its lock::

   e3810b2 (release 2.0)
   pass files: 0 of 6 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

   e11fce6 (release 1.3, whose six files equal release 2.0's)
   pass files: 0 of 6 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

   17cda93 (release 2.1)
   fail files: 1 of 6 locked files are missing or changed: tb/aim_tb.sv
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

The first such lock was written by hand with ``git show``; ``make
release-lock RELEASE=2.0 LOCK_OUT=...`` (``scripts/release_lock.py``,
commit db721b5) then wrote the same seven files byte for byte, and
``make release-lock RELEASE=2.1`` wrote a lock equal to today's byte for
byte. The script takes each path from the release's commit and checks it
against ``runs/release-locks.csv``, the table of every release's locked
files with their SHA-256; ``tests/test_release_lock.py`` has nine cases,
among them a hash taken from another commit, a path missing from the
commit and a pending row that differs, each of which fails.

Only the testbench moves between the locks: the limits file and the four
SRAM models have the same SHA-256 in releases 1.0 to 2.1. Releases 1.0,
1.1 and 1.2 were signed off in clones with no lock beside them (runs 011,
013 and 017: lock not applicable), so no testbench was locked for them.
The pending list that stood in the lock at release 1.3's and release 2.0's
sign-offs is not on record in the repository; both passed their lock
check, and the table gives the row ``*`` that the lock holds today.
