Run 040: the first sign-off of release 2.3's layout, stopped by the hand-off models
===================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit bba8162 (the flow of layout C2 in run 039, with its hash files) with
the specification's lock beside it (LOCK PASS before the run) and an empty
build folder, 2026-12-27, 12:34 to 12:47.

What it did
-----------

- The flow rebuilt the layout, and ``make check-layout-release`` passed on
  release 2.3's hash files: final DEF and routed netlist OK, GDS content
  without dates equal.
- ``make views``, ``check-floorplan``, ``check-grid``, ``check-spares``,
  ``clock-report`` (insertion 294.3 ps, skew 46.6 ps, clock slew 50.6 ps
  at ``SS_eol``), ``slvt-share``, ``scan-sim``, the reset runs and
  ``equiv`` passed.
- ``make check-handoff`` failed in its models check at ``SS_eol``: 17 arcs
  of the hand-off model missed the block's own timing by more than the
  10 ps tolerance, 16 of them clock-to-output arcs of the APB read data
  (up to -11.87 ps at ``prdata[1]``: model 310.36 ps, block 322.23 ps)
  and the hold of ``cpl_data[29]`` (+15.19 ps: model 137.33 ps, block
  122.14 ps). ``make signoff`` stops at the first failing step, so the
  sign-off command did not run. Nothing of this run is a sign-off.

Cause
-----

At a placement density of 0.70 the placer drew the buffers that placement
puts at the ports into the clusters of logic, and repair then buffered the
wire between them and the pins. Of the 260 port nets, 58 are over 20 um
(release 2.2: 11) and the longest 46.3 um (27.6); ``prdata[1]`` ends in a
repair buffer 38 um from its pin, where release 2.2 had the port buffer
2.7 um from it. On release 2.2's layout the same check's largest gaps were
-7.45 ps (``prdata[31]``) and +7.22 ps (``db_data[7]``). Run 039 had judged
the layouts without the hand-off views.

The fix (run 041): the port buffers of placement are moved to the core
point nearest their pins before the placement's repair
(``flow/scripts/port_buffers.tcl``), and detailed placement legalizes them
there.
