Release 1.4
===========

1 Sign-off run
--------------

Commit c3c3023 was cloned into a new working copy with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there (signoff
1.6d). It built synthesis, both levels to GDS and the slice's timing views,
proved both routed netlists equal to the RTL (both EQUIVALENT), and signed
off the slice: SIGNOFF PASS, 28 checks. A CI run of the same commit beside
it failed the top's routing check::

    FAIL  routing      5 of 6 items passed, 786 s
            fail rules/Metal_Spacing/M4: 49 in .../routing/violations.txt: _009387_ and obstruction: at 420.740 43.188 um, ...

Sign-off reads the memory pin keepouts (run record memory_pin_abstracts)
as metal of their own size, while the router counts them at minimum width.
The run was stopped in the top's sign-off. Commit d34495f takes the
keepouts out of the final database, since they only guide the router; the
working copy was moved to it and ``make gds slice-views`` reran the final
stage of both levels and the top's GDS. The slice's final DEF, GDS and
timing views came out byte for byte as before, so its sign-off run stands
for commit d34495f, and the top's layout is unchanged but for the keepouts.
``signoff run signoff/tmu_top.toml --record`` then ran on the top, and the
project's own checks of ``make signoff`` ran after it in the same working
copy. The routed levels equal those of the last integration run (slice
+24.8 ps setup and +10.8 ps hold, top +17.1 ps and +10.4 ps in the flow, 0
router violations).

Verdict lines of both runs, without their notes, each line cut at 200
characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-rel14/signoff/tmu_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  bench        14 of 14 items passed, 150 s
    PASS  crossings    3 of 3 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  macros       11 of 11 items passed, 441 s
    PASS  parasitics   3 of 3 items passed, 552 s
    PASS  electrical   13 of 13 items passed, 552 s
    PASS  slack        39 of 39 items passed, 557 s
    PASS  corners      11 of 11 items passed, 557 s
    PASS  routing      6 of 6 items passed, 606 s
    PASS  coverage     3 of 3 items passed, 641 s
    PASS  drc          3 of 3 items passed, 937 s
    PASS  gatesim      22 of 22 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  power        3 of 3 items passed, 1264 s
    PASS  ir           2 of 2 items passed, 1328 s
    PASS  rtl          7 of 7 items passed, 1344 s
    PASS  exceptions   3 of 3 items passed, 1582 s
    PASS  clocks       10 of 10 items passed, 1582 s
    PASS  constrained  19 of 19 items passed, 1582 s
    PASS  sdc          20 of 20 items passed, 1583 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_samples_per_cycle=4 bench_latency_interior_cycles=23 bench_latency_edge_cycles=23 bench_latency_corner_cycles=23 bench_corner_samples_per_cycle=4 bench_backlog_requests=20 synth_cel
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-rel14/signoff/tmu_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  crossings    5 of 5 items passed, 204 s
    PASS  coverage     5 of 5 items passed, 210 s
    PASS  macros       15 of 15 items passed, 230 s
    PASS  mutants      3 of 3 items passed, 389 s
    PASS  parasitics   3 of 3 items passed, 452 s
    PASS  electrical   13 of 13 items passed, 453 s
    PASS  slack        39 of 39 items passed, 459 s
    PASS  corners      11 of 11 items passed, 460 s
    PASS  rtl          6 of 6 items passed, 604 s
    PASS  gatesim      22 of 22 items passed, 617 s
    PASS  lvs          7 of 7 items passed, 738 s
    PASS  power        5 of 5 items passed, 831 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1131 s
    FAIL  drc          3 of 4 items passed, 1752 s
            fail rule/M4.S.2: 160 of 'Min. horizontal spacing between M4 : 40nm' at (292.73, 42.20) in tmu_top, (292.70, 42.20) in tmu_top, (292.73, 40.72) in tmu_top and 157 more; stock blocks have none
    PASS  exceptions   3 of 3 items passed, 2178 s
    PASS  constrained  19 of 19 items passed, 2179 s
    FAIL  clocks       21 of 22 items passed, 2179 s
            fail port_skew/func/SS/tex_clk: 0.036662 ns (at most 0.0357), u_ccache.u_cbank1.lookup_tag[0]$_DFF_P_/CLK at 0.473, mean 0.5096; 1 of 742 port registers over
    PASS  sdc          22 of 22 items passed, 2180 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tmu_top (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, faults, record

2 Figures against release 1.3
-----------------------------

The sign-off figures at SS in func mode (setup) and at FF (hold), and the
project's own checks, are listed below against the release 1.3 run.

==================================  ==================  ==================
Figure                              Release 1.3         Release 1.4
==================================  ==================  ==================
Slice setup / hold                  +29.1 / +8.7 ps     +28.0 / +8.8 ps
Top setup / hold                    +34.5 / +11.0 ps    +29.3 / +10.2 ps
Top hold at SS                      +31.4 ps            +28.5 ps
Slice / top port register skew      15.0 / 23.7 ps      17.7 / 36.7 ps
Slice / top clock slew (TT)         33.6 / 36.7 ps      34.0 / 35.8 ps
Slice / top IR drop, worse rail     0.50 / 0.96%        0.50 / 0.99%
IR drop across levels (VDD, VSS)    1.46%, 1.41%        1.49%, 1.46%
Slice / top ``power_mw``            50.87 / 253.67 mW   52.85 / 261.58 mW
Slice / top drc markers judged      0 / 0               0 / 160
Flat timing, func SS setup          +20.4 ps            +23.6 ps
Flat timing, FF hold                +11.6 ps            +10.4 ps
Flat timing, shift SS setup         +1,061.3 ps         +1,173.3 ps
Routed cells                        330,340             347,951
SLVT share, slice / top             13.4% / 16.6%       13.5% / 15.3%
Scan chains, longest                1,466               1,466
==================================  ==================  ==================

Every goal of both configurations passed: setup at least +25 ps (slice) and
+20 ps (top), hold at least +5 ps, power, die area and the testbench's
latency and throughput. The top's drc and clocks checks failed (section 1). The sign-off setup and hold rest on the SRAMs'
typical-only views with a 10% derate and are estimates for paths that touch
a macro. Power rose by more than 2% at the slice: see section 3.

The flow's own hold cells (instances named ``hold*`` in each stage's DEF):

=========  =========  ===========  ===========  ===========
Level      Release    Tree stage   Routed       ECO
=========  =========  ===========  ===========  ===========
slice      1.3        2,272        2,929        3,643
slice      1.4        2,696        3,610        4,348
top        1.3        3,665        3,665        6,225
top        1.4        3,305        3,305        4,908
=========  =========  ===========  ===========  ===========

The gated branches against each level's register mean at SS and FF, from
``scripts/clock_balance.py --gates`` on the tree stage's and the final
stage's reports:

=========  =========  ===================  ===================  ====================
Level      Release    Tree stage           Routed               Over 15 ps, routed
=========  =========  ===================  ===================  ====================
slice      1.3        -7.3 to +13.1 ps     -15.1 to +9.2 ps     1 of 36
slice      1.4        -7.9 to +43.3 ps     -17.8 to +31.9 ps    3 of 36
top        1.3        -10.6 to +22.7 ps    -24.2 to +12.8 ps    10 of 124
top        1.4        -14.8 to +62.1 ps    -14.9 to +87.4 ps    26 of 124
=========  =========  ===================  ===================  ====================

The branches moved from early to late. At the top the late ones are all in
the south band: the compressed banks' request heads (+15.3 to +48.9 ps),
bus registers (+19.8 to +27.0 ps), tag gates and bank 2's data macro gate,
which stands +62.1 ps late at the tree stage already and +87.4 ps after
routing. In the slice the tag macro gates of banks 2 and 3 stand +31.9 and
+31.2 ps late and quad bank 1's -17.8 ps early. None clocks a port
register. The cause was not traced in this release.

3 Power by class
----------------

``scripts/power_breakdown.py`` on each level's sign-off power folder, in mW
of the level's own instances (release 1.3 from its release run):

================  ==========  ==========  ==========  ==========
Class             Slice 1.3   Slice 1.4   Top 1.3     Top 1.4
================  ==========  ==========  ==========  ==========
macro clock pins  10.32       10.32       0.89        0.89
macro data pins   0.37        0.39        0.02        0.02
registers         3.51        4.83        7.93        7.92
clock tree        1.67        2.20        4.81        5.13
clock gates       0.10        0.09        0.23        0.22
logic             3.25        3.35        4.49        4.21
leakage           1.66        1.67        1.81        1.79
own instances     20.87       22.85       20.18       20.18
================  ==========  ==========  ==========  ==========

The slice's own power rose by 1.98 mW (``power_mw`` 50.87 to 52.85 mW,
+3.9%, against the goal of 64.5 mW). The decoded slots' 768 face flip-flops
load through a multiplexer on every clock, as the address bits beside them
do, and draw 1.29 mW (instance table of the power folder; the 512 flip-flops
of address bits 35:34 draw 0.87 mW); the clock tree grew by 0.53 mW with
them. The top's own instances draw what they drew in release 1.3, and its
``power_mw`` (253.67 to 261.58 mW, +3.1%) rises with the four slices.

4 Project checks
----------------

The project's own checks of ``make signoff`` ran in the same working copy
after the top's sign-off run (the four-state reset check, the scan shift
and the memory pin check also ran beside it):

* scan shift: slice 8 chains, 10,345 flip-flops, longest 1,294; top 46
  chains, 59,570 flip-flops, longest 1,466 (SCAN PASS at both levels);
* four-state reset: XCHECK PASS at both levels;
* flat timing at SS and FF in both modes: 0 failing and 0 unconstrained
  endpoints; func SS setup +23.6 ps, FF hold +10.4 ps, shift SS setup
  +1,173.3 ps; fab_clk at SS +58.3 ps setup and +38.0 ps hold;
* targets across levels: IR drop VDD 1.491% and VSS 1.459% (at most 3%),
  latency 23/23/23 cycles, 4.000 samples per clock on both workloads;
* floorplan: top 1,555 and 1,600 checks passed; slice 1,113 checks passed
  after placement, and at the floorplan 1,086 passed and one failed::

      FAIL tmu_slice: utilization 68.39%, target 66.0 +- 1.0

* cell counts: 347,951 routed (slice 65,808, top 84,719), SLVT 13.5% and
  15.3%;
* 256x128: PASS over 330 files; bump feed points: match;
* abstract: PASS at both levels, 948 and 930 pins, 0 differences against
  release 1.2's;
* memory pins: the routing adds no marker at either level, and the
  memories' own markers are slice 560 M4.S.2 and 968 M4.S.3, top 2,952 and
  5,108::

      memory_pins: tmu_slice 1528 markers of the memories' own, 0 added by routing, PASS
      memory_pins: tmu_top 8060 markers of the memories' own, 0 added by routing, PASS

5 Release runs and hand-off
---------------------------

After the sign-off runs, ``signoff run signoff/LEVEL.toml --release`` ran on
each level in the same working copy, one at a time::

    SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tmu_top (not signed off): 28 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the record that the sign-off runs wrote (record 21 of
21 items passed at each level). At the top the drc and clocks checks failed as in the
sign-off run; under ``--release`` a pending item counts as failed, so the
top fails its release bars. ``make handoff`` wrote the 20 views from the
same databases and read each back without an error (slice 109,686 and top
230,795 instances linked, abstract and timing views agreeing on 946 and 928
signal pins, each GDS holding every component), and ``make check-abstract``
found 0 differences against release 1.2's abstract (slice 948 pins and
1,011 shapes, top 930 pins and 1,094 shapes). Targets across levels ran
after the top's sign-off run: IR drop VDD 1.491% and VSS 1.459%, latency
23/23/23 cycles, 4.000 samples per clock on both workloads.

The hand-off manifest gives the commit as ``36d3ae4d2812+changes``: the
record run had rewritten ``runs/signoff.csv``, which was committed
afterwards with the bank map, the boundary and open item tables, the spare
tables and the layout pictures that were regenerated in the same working
copy. Commit 36d3ae4 differs from d34495f only in ``signoff/pending``.

6 CI
----

A CI run (``bash .ci/run`` with an empty HOME) of a clean clone of commit
a538739, whose code is that of the release, passed 33 of 33 steps with 0
failed and 2 listed misses (floorplan_tmu_slice, memory_pins_abstract) in
1,780 s; its first seven minutes overlapped the slice's release run. The
top's routing check took 433 s at the end of the longest path, so CI now
leaves it to ``make signoff`` (commit af3aa51). A CI run of a clean clone of
af3aa51, beside the top's release run, passed 33 of 33 steps with the same
two listed misses in 1,822 s. An earlier CI run of commit c3c3023 found the
top's routing check failing on the memory pin keepouts (section 1) and a
race between the two memory pin steps, each of which ran a nested make
(mended in commit f39f836).
