Release 1.3
===========

1 Sign-off run
--------------

Commit 5ac20aa was cloned into a new working copy with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran there (signoff 1.6d). The
first attempt built synthesis, both levels to GDS, the slice's timing views
and equivalence (both EQUIVALENT) in 14 minutes, but the sign-off command
was stopped by the kernel's out-of-memory killer on both levels, because a
CI run and a sign-off clock check of the integration layout ran beside it::

    /bin/bash: line 5: 25294 Killed                  signoff run signoff/tmu_slice.toml --record
    /bin/bash: line 5: 28811 Killed                  signoff run signoff/tmu_top.toml --record

The CI run was stopped, and ``make signoff SIGNOFF_FLAGS=--record`` ran
again in the same working copy with nothing else on the machine but a new
CI run, whose processes were made the out-of-memory killer's first choice.
It rebuilt no stage, since every stage's checksum was unchanged, ran
equivalence again (both EQUIVALENT), the sign-off command on each level,
one at a time, and the project's own checks, and ended with exit 0 after
60 minutes. The routed levels equal those of the integration run of the
same flow (run record integration_1_3): slice +24.3 ps setup and +9.4 ps
hold, top +20.1 ps and +11.6 ps in the flow, 0 router violations.

Verdict lines of both runs, without their notes, each line cut at 200
characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-rel13/signoff/tmu_slice
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  crossings    3 of 3 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  bench        13 of 13 items passed, 423 s
    PASS  parasitics   3 of 3 items passed, 507 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  slack        39 of 39 items passed, 509 s
    PASS  corners      11 of 11 items passed, 509 s
    PASS  routing      6 of 6 items passed, 623 s
    PASS  macros       11 of 11 items passed, 631 s
    PASS  coverage     3 of 3 items passed, 716 s
    PASS  drc          3 of 3 items passed, 736 s
    PASS  gatesim      20 of 20 items passed, 752 s
    PASS  mutants      2 of 2 items passed, 791 s
    PASS  power        3 of 3 items passed, 1013 s
    PASS  ir           2 of 2 items passed, 1067 s
    PASS  rtl          7 of 7 items passed, 1138 s
    PASS  constrained  19 of 19 items passed, 1339 s
    PASS  clocks       10 of 10 items passed, 1340 s
    PASS  exceptions   3 of 3 items passed, 1340 s
    PASS  sdc          20 of 20 items passed, 1340 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-rel13/signoff/tmu_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  crossings    5 of 5 items passed, 153 s
    PASS  coverage     5 of 5 items passed, 168 s
    PASS  macros       15 of 15 items passed, 206 s
    PASS  mutants      3 of 3 items passed, 397 s
    PASS  parasitics   3 of 3 items passed, 434 s
    PASS  electrical   13 of 13 items passed, 445 s
    PASS  slack        39 of 39 items passed, 449 s
    PASS  corners      11 of 11 items passed, 449 s
    PASS  rtl          6 of 6 items passed, 481 s
    PASS  gatesim      20 of 20 items passed, 532 s
    PASS  power        5 of 5 items passed, 624 s
    PASS  lvs          7 of 7 items passed, 666 s
    PASS  routing      6 of 6 items passed, 911 s
    PASS  ir           2 of 2 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1320 s
    PASS  exceptions   3 of 3 items passed, 1760 s
    PASS  constrained  19 of 19 items passed, 1761 s
    PASS  clocks       22 of 22 items passed, 1761 s
    PASS  sdc          22 of 22 items passed, 1761 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Figures against release 1.2
-----------------------------

The sign-off figures at SS in func mode (setup) and at FF (hold), and the
project's own checks, are listed below against the release 1.2 run.

==================================  ==================  ==================
Figure                              Release 1.2         Release 1.3
==================================  ==================  ==================
Slice setup / hold                  +31.8 / +5.0 ps     +29.1 / +8.7 ps
Top setup / hold                    +3.8 / +5.0 ps      +34.5 / +11.0 ps
Top hold at SS                      +17.4 ps            +31.4 ps
Slice / top port register skew      10.0 / 34.8 ps      15.0 / 23.7 ps
Slice / top clock slew (TT)         35.6 / 33.3 ps      33.6 / 36.7 ps
Slice / top IR drop, worse rail     0.47 / 0.96%        0.50 / 0.96%
IR drop across levels (VDD, VSS)    1.35%, 1.40%        1.46%, 1.41%
Slice / top ``power_mw``            51.07 / 255.83 mW   50.87 / 253.67 mW
Flat timing, func SS setup          +2.6 ps             +20.4 ps
Flat timing, FF hold                +4.9 ps             +11.6 ps
Flat timing, shift SS setup         +200.1 ps           +1,061.3 ps
Routed cells                        333,434             330,340
SLVT share, slice / top             13.6% / 14.1%       13.4% / 16.6%
Scan chains, longest                1,466               1,466
==================================  ==================  ==================

Every goal of both configurations passed: setup at least +25 ps (slice) and
+20 ps (top), hold at least +5 ps, power, die area and the testbench's
latency and throughput. The sign-off setup and hold rest on the SRAMs'
typical-only views with a 10% derate and are estimates for paths that touch
a macro.

The flow's own hold cells (instances named ``hold*`` in each stage's DEF)
are listed below. The tree stage repairs hold to 10 ps now (0 ps in release
1.2), and the routed ECO stage repairs to 10 ps as well.

=========  =========  ===========  ===========  ===========
Level      Release    Tree stage   Routed       ECO
=========  =========  ===========  ===========  ===========
slice      1.2        3,654        4,659        4,659
slice      1.3        2,272        2,929        3,643
top        1.2        7,273        7,273        9,951
top        1.3        3,665        3,665        6,225
=========  =========  ===========  ===========  ===========

The gated branches against each level's register mean at SS, from
``scripts/clock_balance.py --gates`` on the tree stage's and the final
stage's reports:

=========  =========  ===================  ===================  ====================
Level      Release    Tree stage           Routed               Over 15 ps, routed
=========  =========  ===================  ===================  ====================
slice      1.2        -9.8 to +12.7 ps     -21.7 to +18.7 ps    2 of 36
slice      1.3        -7.3 to +13.1 ps     -15.1 to +9.2 ps     1 of 36
top        1.2        -7.5 to +19.1 ps     -12.3 to +34.1 ps    28 of 124
top        1.3        -10.6 to +22.7 ps    -24.2 to +12.8 ps    10 of 124
=========  =========  ===================  ===================  ====================

The target of every branch within 15 ps is not met. The top's ten are all
compressed bank branches in the south band, now early; four top branches
stand 17.6 to 22.7 ps late already at the tree stage (run records
routed_gate_balance and integration_1_3).

3 Power by class
----------------

``scripts/power_breakdown.py`` on each level's sign-off power folder, in mW
of the level's own instances (release 1.2 from its release run):

================  ==========  ==========  ==========  ==========
Class             Slice 1.2   Slice 1.3   Top 1.2     Top 1.3
================  ==========  ==========  ==========  ==========
macro clock pins  10.32       10.32       0.89        0.89
macro data pins   0.39        0.37        0.02        0.02
registers         3.52        3.51        7.98        7.93
clock tree        1.85        1.67        6.46        4.81
clock gates       0.08        0.10        0.19        0.23
logic             3.25        3.25        4.18        4.49
leakage           1.67        1.66        1.80        1.81
own instances     21.07       20.87       21.53       20.18
================  ==========  ==========  ==========  ==========

The top's clock tree fell by 1.65 mW with the hold cells and tree buffers
that the branch-aware chains no longer need, and its logic rose by 0.31 mW
(the cause was not traced). Both levels' ``power_mw`` fell (slice -0.20 mW,
top -2.16 mW), so the spare cells and the hold margin cost no power against
release 1.2.

4 Project checks
----------------

The project's own checks of ``make signoff`` all passed: the scan shift
simulation (slice 8 chains, 9,565 flip-flops; top 46 chains, 56,429
flip-flops, longest 1,466), the four-state reset check (XCHECK PASS at both
levels), flat timing at SS and FF in both modes (0 failing and 0
unconstrained endpoints), targets across levels, the floorplan check
(slice 1,113 checks, top 1,600, starting utilization 66.00%, aspect 1.871),
cell counts, the 256x128 check (330 files), the bump feed points, and the
abstract comparison (slice 948 pins, top 930 pins, 0 differences against
release 1.2's abstract).

5 Release runs and hand-off
---------------------------

After the sign-off run, ``signoff run signoff/LEVEL.toml --release`` ran on
each level in the same working copy, one at a time::

    SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the record that the sign-off run wrote (tmu_top: record 21 of
21 items passed). ``make handoff`` then wrote the 20 views from the same
databases and read each back without an error (slice 110,749 and top 232,112
instances linked, abstract and timing views agreeing on 946 and 928 signal
pins, each GDS holding every component), and ``make check-abstract`` found
0 differences against release 1.2's abstract (slice 948 pins and 1,011
shapes, top 930 pins and 1,094 shapes).

The hand-off manifest gives the commit as ``5ac20aa05798+changes``. Before
the release runs, the bank map, the top's boundary tables, the spare tables
and the layout pictures were regenerated in the same working copy, and the
record run had rewritten ``runs/signoff.csv``; those files, committed
afterwards, were the only changes, and none is read by the flow or the
sign-off command.

6 CI
----

A CI run (``bash .ci/run`` with an empty HOME, at nice 19) of a clean clone
of commit da87606, which differs from the release commit in records only,
passed 32 of 32 steps with 0 failed and 0 listed misses in 1,684 s, beside
the second sign-off run. The first CI run of the same commit was stopped
part-way, as above.
