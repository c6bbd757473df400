Release 1.1
===========

1 Sign-off run
--------------

Commit fbc5ae8 was cloned into a new working copy with an empty build
folder, and ``make signoff`` ran there (signoff 1.6d): synthesis and the
flow of both levels to GDS, the slice's timing views, equivalence of both
routed netlists (both EQUIVALENT), the sign-off command on each level, one at
a time, and the project's own checks. The first start passed
``SIGNOFF_FLAGS="--record --release"``, which the sign-off command refuses
(SIGNOFF ERROR: the record is written in a run of its own), after the whole
build. The working copy was then brought to commit 9d91abe, which adds the
testbench's new checks, the tag credit proof and an empty
``signoff/pending`` and changes no flow or design file, and ``make signoff
SIGNOFF_FLAGS=--record`` ran in it. The first start's flags had entered the
stage checksums, so both levels were built again from the floorplan, and the
whole run took 91 minutes. The routed top's flow figures equal those of the
flow run of commit fbc5ae8 in another working copy (setup +16.4 ps, hold
+6.2 ps, 0 router violations).

Verdict lines of both runs, without their notes, each line cut at 330
characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-rel11/signoff/tmu_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  macros       11 of 11 items passed, 126 s
    PASS  bench        13 of 13 items passed, 128 s
    PASS  crossings    3 of 3 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  lvs          7 of 7 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 349 s
    PASS  electrical   13 of 13 items passed, 353 s
    PASS  corners      11 of 11 items passed, 356 s
    PASS  slack        39 of 39 items passed, 356 s
    PASS  routing      6 of 6 items passed, 441 s
    PASS  gatesim      20 of 20 items passed, 593 s
    PASS  drc          3 of 3 items passed, 597 s
    PASS  mutants      2 of 2 items passed, 631 s
    PASS  power        3 of 3 items passed, 791 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  rtl          7 of 7 items passed, 1030 s
    PASS  exceptions   3 of 3 items passed, 1259 s
    PASS  constrained  19 of 19 items passed, 1260 s
    PASS  clocks       10 of 10 items passed, 1260 s
    PASS  sdc          20 of 20 items passed, 1261 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-rel11/signoff/tmu_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 81 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  bench        15 of 15 items passed, 168 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  crossings    5 of 5 items passed, 291 s
    PASS  coverage     5 of 5 items passed, 293 s
    PASS  mutants      3 of 3 items passed, 458 s
    PASS  macros       15 of 15 items passed, 476 s
    PASS  parasitics   3 of 3 items passed, 718 s
    PASS  electrical   13 of 13 items passed, 718 s
    PASS  slack        39 of 39 items passed, 736 s
    PASS  corners      11 of 11 items passed, 742 s
    PASS  gatesim      20 of 20 items passed, 758 s
    PASS  rtl          6 of 6 items passed, 872 s
    PASS  power        5 of 5 items passed, 1102 s
    PASS  lvs          7 of 7 items passed, 1125 s
    PASS  routing      6 of 6 items passed, 1534 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  drc          3 of 3 items passed, 2136 s
    PASS  exceptions   3 of 3 items passed, 2658 s
    PASS  constrained  19 of 19 items passed, 2658 s
    PASS  clocks       22 of 22 items passed, 2658 s
    PASS  sdc          22 of 22 items passed, 2659 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks, in the same run, all passed:

=========================  =======================================================
Check                      Result
=========================  =======================================================
scan shift                 slice 8 chains, longest 1,196; top 46 chains through
                           the slices, longest 1,466; 56,429 flip-flops, all pass
four-state reset           XCHECK PASS (0 unknown control outputs), both runs
flat timing                func SS setup +17.1 ps, hold +13.5 ps; func FF hold
                           +6.2 ps; shift SS setup +461.4 ps, shift FF hold
                           +6.2 ps; 0 failing and 0 unconstrained endpoints
targets across levels      IR drop VDD 2.509% (slice 0.858 + top 1.651), VSS
                           2.196% (0.661 + 1.535), at most 3.0%; latency 23 /
                           23 / 23 cycles; 4.000 samples per clock, hit and
                           corner
floorplan                  slice 118.422 x 175.770 um at 65.98%; top 505.656 x
                           272.700 um, aspect 1.854; all checks pass
cell counts                slice 62,119 routed (14.6% SLVT), top 90,105 (12.4%
                           SLVT), total 338,581
256x128                    PASS, 238 files
bump sources               the bump file matches the routed top
=========================  =======================================================

``make signoff`` ended with exit status 0.

The sign-off figures against release 1.0 are listed below.

=============================  ==============  ==============
Figure (sign-off)              Release 1.0     Release 1.1
=============================  ==============  ==============
slice setup, SS                +30.6 ps        +29.5 ps
slice hold, FF                 +8.9 ps         +7.6 ps
slice port register skew, SS   15.4 ps         21.4 ps
slice clock slew, TT           32.7 ps         36.2 ps
slice power                    86.28 mW        86.48 mW
top setup, SS                  +19.3 ps        +24.5 ps
top hold, FF                   +9.1 ps         +5.9 ps
top port register skew, SS     43.5 ps (open)  20.5 ps
top clock slew, TT             34.2 ps         36.2 ps
top IR drop, worst rail        1.65%           1.65%
top power                      464.4 mW        464.7 mW
placed cells, slice and top    60,801, 86,166  62,119, 90,105
=============================  ==============  ==============

The top's hold margin fell by 3.2 ps and the slice's by 1.3 ps. Both come
from the new placement and tree. No limit moved: the routed ECO stage repairs
hold to a margin of 0 ps on the flow's extraction, and the top's rounds ended
at +6.2 ps there (+7.8 ps in release 1.0). The hold margin of release 1.0 is
therefore not kept. The top's setup margin grew by 5.2 ps.

2 Hand-off views
----------------

``make handoff`` ran in the same working copy once ``make signoff`` had
ended, and wrote 20 views and the manifest into ``build/handoff`` in 1 min
36 s. Each view was read back without an error. The manifest names commit
9d91abe with local changes, which are the run's own ``runs/signoff.csv``::

    readback: tmu_slice abstract and timing views agree on 946 signal pins, supply pins VDD VSS
    readback: tmu_slice netlist linked, 108522 instances, parasitics read, 1 pins without arcs are constant outputs or unread inputs
    readback: build/handoff/tmu_slice.gds has top cell tmu_slice and all 108522 components of 273 masters
    readback: tmu_top abstract and timing views agree on 928 signal pins, supply pins VDD VSS
    readback: tmu_top netlist linked, 249217 instances, parasitics read, 92 pins without arcs are constant outputs or unread inputs
    readback: build/handoff/tmu_top.gds has top cell tmu_top and all 249217 components of 264 masters

3 Release runs
--------------

After the run above, ``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL`` ran on each level in the same working copy, one at a
time (the release bars: nothing may be open), against the figures that the
run wrote to ``runs/signoff.csv``. Both levels pass them. The top's run shared the
machine with a CI run. Verdict lines, without their notes, each line cut at
330 characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-rel11/release/tmu_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  macros       11 of 11 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  bench        13 of 13 items passed, 165 s
    PASS  crossings    3 of 3 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 289 s
    PASS  electrical   13 of 13 items passed, 548 s
    PASS  parasitics   3 of 3 items passed, 550 s
    PASS  slack        39 of 39 items passed, 554 s
    PASS  corners      11 of 11 items passed, 555 s
    PASS  coverage     3 of 3 items passed, 555 s
    PASS  routing      6 of 6 items passed, 572 s
    PASS  drc          3 of 3 items passed, 747 s
    PASS  gatesim      20 of 20 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  power        3 of 3 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1188 s
    PASS  rtl          7 of 7 items passed, 1283 s
    PASS  exceptions   3 of 3 items passed, 1484 s
    PASS  clocks       10 of 10 items passed, 1484 s
    PASS  constrained  19 of 19 items passed, 1484 s
    PASS  sdc          20 of 20 items passed, 1485 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-rel11/release/tmu_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 68 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  crossings    5 of 5 items passed, 240 s
    PASS  coverage     5 of 5 items passed, 250 s
    PASS  mutants      3 of 3 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 738 s
    PASS  electrical   13 of 13 items passed, 738 s
    PASS  slack        39 of 39 items passed, 755 s
    PASS  corners      11 of 11 items passed, 760 s
    PASS  gatesim      20 of 20 items passed, 844 s
    PASS  macros       15 of 15 items passed, 873 s
    PASS  rtl          6 of 6 items passed, 913 s
    PASS  power        5 of 5 items passed, 1174 s
    PASS  lvs          7 of 7 items passed, 1203 s
    PASS  ir           2 of 2 items passed, 1645 s
    PASS  routing      6 of 6 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  constrained  19 of 19 items passed, 2955 s
    PASS  exceptions   3 of 3 items passed, 2956 s
    PASS  clocks       22 of 22 items passed, 2956 s
    PASS  sdc          22 of 22 items passed, 2956 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Continuous integration
------------------------

``bash .ci/run`` ran with an empty HOME in two clean checkouts, each at the
lowest scheduling priority beside a release step. At commit 9d91abe, beside
the sign-off run of section 1, it gave 30 passed, 0 failed and no listed miss
in 1,694 s. At commit dd63e52, whose ``runs/signoff.csv`` is the run's
record, beside the top's release run, it gave 30 passed, 0 failed and no
listed miss in 2,491 s, over the 30 minutes that CI allows. Neither time was
taken on an idle machine.
