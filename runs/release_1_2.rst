Release 1.2
===========

1 Sign-off run
--------------

Commit 4e24741 was cloned into a new working copy with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there (signoff
1.6d): synthesis and the flow of both levels to GDS, the slice's timing
views, equivalence of both routed netlists (both EQUIVALENT), the sign-off
command on each level, one at a time, and the project's own checks. The
whole run took 102 minutes, on a machine shared with a CI run for its
first 38 minutes. The routed levels equal those of the flow run of the same
commit in another working copy (the DEFs' checksums agree): slice +18.6 ps
setup and +6.5 ps hold, top +2.1 ps and +4.9 ps, 0 router violations.

Verdict lines of both runs, without their notes, each line cut at 330
characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-rel12/signoff/tmu_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  structure    6 of 6 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  bench        13 of 13 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  macros       11 of 11 items passed, 347 s
    PASS  crossings    3 of 3 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  parasitics   3 of 3 items passed, 528 s
    PASS  electrical   13 of 13 items passed, 528 s
    PASS  corners      11 of 11 items passed, 531 s
    PASS  slack        39 of 39 items passed, 531 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  gatesim      20 of 20 items passed, 832 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  power        3 of 3 items passed, 1104 s
    PASS  ir           2 of 2 items passed, 1209 s
    PASS  rtl          7 of 7 items passed, 1402 s
    PASS  exceptions   3 of 3 items passed, 1636 s
    PASS  clocks       10 of 10 items passed, 1637 s
    PASS  constrained  19 of 19 items passed, 1637 s
    PASS  sdc          20 of 20 items passed, 1638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-rel12/signoff/tmu_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 73 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  bench        15 of 15 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  crossings    5 of 5 items passed, 276 s
    PASS  coverage     5 of 5 items passed, 285 s
    PASS  macros       15 of 15 items passed, 375 s
    PASS  mutants      3 of 3 items passed, 400 s
    PASS  parasitics   3 of 3 items passed, 666 s
    PASS  electrical   13 of 13 items passed, 667 s
    PASS  slack        39 of 39 items passed, 676 s
    PASS  corners      11 of 11 items passed, 678 s
    PASS  rtl          6 of 6 items passed, 730 s
    PASS  gatesim      20 of 20 items passed, 754 s
    PASS  power        5 of 5 items passed, 963 s
    PASS  lvs          7 of 7 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1357 s
    PASS  routing      6 of 6 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 1979 s
    PASS  constrained  19 of 19 items passed, 2382 s
    PASS  exceptions   3 of 3 items passed, 2382 s
    PASS  clocks       22 of 22 items passed, 2382 s
    PASS  sdc          22 of 22 items passed, 2382 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks, in the same run:

=========================  =======================================================
Check                      Result
=========================  =======================================================
scan shift                 slice 8 chains, longest 1,196; top 46 chains through
                           the slices, longest 1,466; 56,429 flip-flops, all pass
four-state reset           XCHECK PASS (0 unknown control outputs), both runs
flat timing                func SS setup +2.6 ps, hold +18.1 ps; func FF hold
                           +4.9 ps; shift SS setup +200.1 ps, shift FF hold
                           +4.9 ps; 0 failing and 0 unconstrained endpoints
targets across levels      IR drop VDD 1.346% (slice 0.384 + top 0.962), VSS
                           1.396% (0.470 + 0.927), at most 3.0%; latency 23 /
                           23 / 23 cycles; 4.000 samples per clock, hit and
                           corner
floorplan                  slice 118.206 x 175.770 um at 66.00%; top 504.792 x
                           269.730 um, aspect 1.871; all checks pass
cell counts                slice 60,747 routed (13.6% SLVT), top 90,446 (14.1%
                           SLVT), total 333,434
256x128                    PASS, 330 files, the equivalence checker's included
bump sources               the bump file matches the routed top
=========================  =======================================================

``make signoff`` ended with exit status 0.

The sign-off figures against release 1.1 are listed below.

=============================  ==============  ==============
Figure (sign-off)              Release 1.1     Release 1.2
=============================  ==============  ==============
slice setup, SS                +29.5 ps        +31.8 ps
slice hold, FF                 +7.6 ps         +5.0 ps
slice port register skew, SS   21.4 ps         10.0 ps
slice clock slew, TT           36.2 ps         35.6 ps
slice IR drop, worst rail      0.86%           0.47%
slice power                    86.48 mW        51.07 mW
top setup, SS                  +24.5 ps        +3.8
top hold, FF                   +5.9 ps         +5.0
top port register skew, SS     20.5 ps         34.8
top clock slew, TT             36.2 ps         33.3
top IR drop, worst rail        1.65%           0.96%
top power                      464.7 mW        255.83 mW
die, top                       505.7 x 272.7   504.8 x 269.7
                               um              um
=============================  ==============  ==============

Setup at the top fell from +24.5 ps to +3.8 ps. The worst path is now a
miss request from slice 0 into a head address register of compressed bank
3, across most of the die's width. Every layout of this release placed the
top anew, with a gate for each descriptor and each FIFO entry and about
9,000 hold buffers at the tree stage against 3,009, and the routed flow
ended at +1.9 ps and +2.1 ps in the development and release layouts (run record
power_recovery), against +16.4 ps in release 1.1. Hold fell from +7.6 ps to
+5.0 ps at the slice and from +5.9 ps to +5.0 ps at the top, because the
routed ECO stage still repairs hold to a margin of 0 ps; the trial that
repaired it to 5 ps cost the top its setup. The top's port register skew
rose from 20.5 ps to 34.8 ps against the limit of 35.7 ps, at two scan
chain ends of the fill unit (``u_fill.request[2]`` and ``[3]``), which the
routed ECO stage found 33 ps early and could not bring to the mean without
losing 32.9 ps of setup. No limit moved, and every figure above passes.

2 Hand-off views
----------------

``make handoff`` ran in the same working copy once ``make signoff`` had
ended, from the same databases, and wrote 20 views and the manifest into
``build/handoff`` (02:21:21 to 02:23:00). Each view was read back without an error. The manifest names commit 4e24741 with
local changes, which are the run's own ``runs/signoff.csv``::

    readback: tmu_slice abstract and timing views agree on 946 signal pins, supply pins VDD VSS
    readback: tmu_slice netlist linked, 112050 instances, parasitics read, 1 pins without arcs are constant outputs or unread inputs
    readback: tmu_slice netlist with supply pins linked, 112050 instances
    readback: build/handoff/tmu_slice.gds has top cell tmu_slice and all 112050 components of 265 masters
    readback: tmu_top abstract and timing views agree on 928 signal pins, supply pins VDD VSS
    readback: tmu_top netlist linked, 240660 instances, parasitics read, 92 pins without arcs are constant outputs or unread inputs
    readback: tmu_top netlist with supply pins linked, 240660 instances
    readback: build/handoff/tmu_top.gds has top cell tmu_top and all 240660 components of 268 masters

3 Release runs
--------------

After the run above, ``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL`` ran on each level in the same working copy, one at a
time, against the figures that the run wrote to ``runs/signoff.csv``.
Verdict lines, without their notes, each line cut at 330 characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-rel12/release/tmu_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  bench        13 of 13 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  macros       11 of 11 items passed, 234 s
    PASS  crossings    3 of 3 items passed, 237 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  routing      6 of 6 items passed, 538 s
    PASS  electrical   13 of 13 items passed, 551 s
    PASS  parasitics   3 of 3 items passed, 556 s
    PASS  corners      11 of 11 items passed, 560 s
    PASS  slack        39 of 39 items passed, 560 s
    PASS  drc          3 of 3 items passed, 808 s
    PASS  gatesim      20 of 20 items passed, 834 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  power        3 of 3 items passed, 1090 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  rtl          7 of 7 items passed, 1314 s
    PASS  exceptions   3 of 3 items passed, 1683 s
    PASS  constrained  19 of 19 items passed, 1683 s
    PASS  clocks       10 of 10 items passed, 1683 s
    PASS  sdc          20 of 20 items passed, 1684 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-rel12/release/tmu_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 85 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  bench        15 of 15 items passed, 218 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  coverage     5 of 5 items passed, 240 s
    PASS  crossings    5 of 5 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 808 s
    PASS  electrical   13 of 13 items passed, 809 s
    PASS  slack        39 of 39 items passed, 824 s
    PASS  corners      11 of 11 items passed, 843 s
    PASS  macros       15 of 15 items passed, 845 s
    PASS  rtl          6 of 6 items passed, 1070 s
    PASS  mutants      3 of 3 items passed, 1187 s
    PASS  gatesim      20 of 20 items passed, 1199 s
    PASS  lvs          7 of 7 items passed, 1382 s
    PASS  power        5 of 5 items passed, 1484 s
    PASS  routing      6 of 6 items passed, 1863 s
    PASS  ir           2 of 2 items passed, 2101 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  exceptions   3 of 3 items passed, 3218 s
    PASS  clocks       22 of 22 items passed, 3219 s
    PASS  constrained  19 of 19 items passed, 3219 s
    PASS  sdc          22 of 22 items passed, 3219 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Continuous integration
------------------------

``.ci/run`` ran on a clean clone of commit 4e24741 with an empty HOME, at
nice 19 beside the sign-off run: 30 steps passed, 0 failed, no listed miss,
in 2,283 s. Its flow figures equal the sign-off run's (top setup +2.1 ps,
hold +4.9 ps; slice +18.6 ps, +6.5 ps). The time on an idle machine was not
measured. A second CI run, on commit b435117 (documents and records after
4e24741), was stopped before its end so that the release run of the top had
the machine. Later commits change documents and records only.
