First sign-off of the metal-only ECO
====================================

``make signoff`` ran on a fresh clone of commit e5ed91c with an empty build
folder, eight threads for the flow and four jobs for the sign-off command.
It rebuilt release 1.1 from commit 39bb5f6 into ``build/start``, whose
final DEF matched the recorded hash (``final.def: OK``), synthesized the
new RTL, found and proved the patch, routed it, and ran the project's own
checks and the whole sign-off command, in 63 minutes. Verdict::

   SIGNOFF PASS aim: 30 passed; not applicable: lock, antenna, rebuilt,
   levels

The frozen check and the faults check applied for the first time. Frozen
read 0 cells added, removed, resized or moved and 30 nets rerouted, and the
fault that reverts the RTL change was caught by the ``indirect`` run
(``DROPPED reads 0x00000005, expected 0x00000004``).

CI on a clean clone of the same commit failed at the spare check. CI lays
out the new RTL afresh through placement, and the floorplan script sized
the die from the new netlist, whose cells take 8.7 um2 more than release
1.1's. The die grew from 229.176 x 208.44 um to 229.23 x 208.71 um
(47,843 um2, over the specification's 47,800), and twelve spare groups
along the top rows and the east edge stood off the committed list. The
floorplan is now frozen at release 1.0's outline (commit 275aa07): a fresh
layout keeps the die, core, rows, macro columns and regions of
``flow/floorplan_frozen.tcl``, and the script fails when a netlist fills
the core over 53% (the new one fills 52.05%). CI then passed, 14 steps,
with the spare groups where the list puts them (23.65 um to a whole group
in that layout). The release's layout is not laid out afresh, so this run's
figures stand, and run 017 repeats it on the release commit.
