Sign-off runs of tmu_top
========================

Release 1.1 run
---------------

The release 1.1 run's sign-off of the top, on the layouts of commit fbc5ae8
(scan chains that start and end on ungated flip-flops), passes every check.
Excerpts (the full verdict lines are in the run record ``release_1_1``)::

    PASS  slack        39 of 39 items passed, 736 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  drc          3 of 3 items passed, 2136 s
    PASS  clocks       22 of 22 items passed, 2658 s
    SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run: setup +24.5 ps (func SS), hold +5.9 ps (func FF), clock
slew 36.2 ps, port register skew 20.5 ps, IR drop 1.65% (VDD), power
464.7 mW, 90,105 placed cells, die 505.656 x 272.700 um. The runs that led
to this layout are in the run record ``top_chain_ends``.

0. Release 1.0 run
------------------

The release run's sign-off of the top, on the layouts of commit 413e66e
(flow of commit 812986a: constraints read again after the trees' balance,
design repair in the ECO rounds where a data pin is over its limit), passes
every check but port register skew. Excerpts (the full verdict lines are in
the run record ``release_1_0``)::

    PASS  electrical   13 of 13 items passed, 617 s
    PASS  slack        39 of 39 items passed, 630 s
    PASS  ir           2 of 2 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1853 s
    OPEN  clocks       21 of 22 items passed, 2411 s
            fail port_skew/func/SS/tex_clk: 0.043457 ns (at most 0.0357), u_ccache.u_cbank0.g_head[0].addr_q[1]$_DFF_P_/CLK at 0.5248, mean 0.4813; 1 of 742 port registers over
    SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run: setup +19.3 ps (func SS), hold +9.1 ps (func FF), clock
slew 34.2 ps, port register skew 43.5 ps, IR drop 1.65% (VDD), power
464.4 mW, 86,166 placed cells, die 505.656 x 272.700 um. The runs that led
to this layout are in the run record ``top_gate_balance``.

1. The 2:1 top
--------------

Verdict lines of ``signoff run signoff/tmu_top.toml --record`` on the layout
of commit a15c0f0 (grid with M8 and M9 at 2.0 um on a 6 um pitch and the
slices' M7 straps at 2.4 um, IR fed from the bumps), copied from its console
output (signoff 1.6d, 33 min 48 s), with the slice's run of the same build
beside it. The row for the setup miss was added to ``signoff/pending`` while
the run went on, so the run's verdict reads FAIL where the committed pending
list makes it OPEN::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  bench        13 of 13 items passed, 86 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  coverage     5 of 5 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  crossings    6 of 6 items passed, 179 s
    PASS  parasitics   3 of 3 items passed, 306 s
    PASS  electrical   13 of 13 items passed, 307 s
    FAIL  slack        41 of 42 items passed, 332 s
            fail setup/func/SS: -0.007323 ns (at least 0), u_ccache.u_cbank3.blk_data[103]$_DFF_P_/QN to u_slice0/blk_data[487]; 1 of 39115 endpoints miss, by 0.007323 ns in all
    PASS  gatesim      16 of 16 items passed, 412 s
    PASS  corners      11 of 11 items passed, 422 s
    PASS  macros       15 of 15 items passed, 422 s
    PASS  mutants      3 of 3 items passed, 448 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  power        5 of 5 items passed, 596 s
    PASS  lvs          7 of 7 items passed, 637 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  routing      6 of 6 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1659 s
    PASS  exceptions   3 of 3 items passed, 2011 s
    PASS  constrained  19 of 19 items passed, 2012 s
    PASS  clocks       22 of 22 items passed, 2012 s
    PASS  sdc          22 of 22 items passed, 2012 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tmu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The run before it, on the layout of commit 789574d (M8 at 1.6 um on 10 um, M9
at 1.6 um on 25 um, the slices' M7 at 3.6 um), passed setup (+25.3 ps), hold,
slew, port register skew and the DRC deck, and failed the IR check fed from
the bumps::

    FAIL  ir           0 of 2 items passed, 844 s
            fail drop/VDD: 3.0031 % (at most 2), 21 mV at u_slice1 (188.667, 148.857)
            fail drop/VSS: 3.1776 % (at most 2), 22.2 mV at u_slice0 (60.315, 151.173)

The grid was then rebuilt on that routed layout, and the sign-off command's
own IR scripts were run on it, one variant at a time (per cent, VDD and
VSS):

=================================================  ===========  ===========
Upper grid                                         VDD          VSS
=================================================  ===========  ===========
M8 1.6/10, M9 1.6/25, slices' M7 at 3.6 (layout)   3.00         3.18
M9 2.0 um at 12.5 um                               2.88         3.04
M8 2.0 um at 8 um                                  2.46         2.59
M8 2.0 um at 5 um                                  1.81         2.08
M8 at 5, M9 at 12.5, slices' M7 at 2.4             1.76         1.54
M8 2.0 um at 6 um, M9 2.0 um at 6 um, M7 at 2.4    1.87         1.65
=================================================  ===========  ===========

M8 with 0.5 um gaps gave 106 router faults on M8 (the technology wants 1.0 um
between straps this wide), so the last row was built. Its setup miss at
sign-off is one endpoint of the block bus from bank 3 to slice 0.

2. Earlier runs
---------------

Verdict lines of ``signoff run signoff/tmu_top.toml --record``, copied from its
console output (layout of commit 46127cb, signoff 1.6d), with long lines
folded. Each open check has its row in signoff/pending, whose reason the
command prints in brackets::

    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-final/signoff/tmu_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  bench        13 of 13 items passed, 87 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  coverage     5 of 5 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 185 s
    PASS  macros       15 of 15 items passed, 209 s
    PASS  parasitics   3 of 3 items passed, 351 s
    OPEN  electrical   11 of 13 items passed, 352 s
            fail slew/func/SS: 2 pins over; worst rebuffer4690/A 0.327 ns (at most 0.32), rebuffer4333/A
                0.3235 ns (at most 0.32) [open: two repeater inputs that the ECO rounds left have 0.327 ns and
                0.324 ns edges at SS against the 0.32 ns limit; every port has its buffer]
            fail slew/shift/SS: 2 pins over; worst rebuffer4690/A 0.327 ns (at most 0.32), rebuffer4333/A
                0.3235 ns (at most 0.32) [open: two repeater inputs that the ECO rounds left have 0.327 ns and
                0.324 ns edges at SS against the 0.32 ns limit; every port has its buffer]
    PASS  gatesim      16 of 16 items passed, 473 s
    OPEN  slack        41 of 42 items passed, 490 s
            fail setup/func/SS: -0.003249 ns (at least 0), u_ccache.u_cbank1.blk_data[58]$_DFF_P_/QN to
                u_slice3/blk_data[186]; 4 of 39115 endpoints miss, by 0.009697 ns in all [open: routed top
                misses tex_clk by 3.2 ps at SS in func mode on 4 endpoints (9.7 ps in all), the block bus from
                bank 1's bus registers to the far slice's blk_data pins; hold passes]
    PASS  corners      11 of 11 items passed, 492 s
    PASS  rtl          6 of 6 items passed, 542 s
    PASS  mutants      3 of 3 items passed, 565 s
    PASS  power        5 of 5 items passed, 663 s
    PASS  lvs          7 of 7 items passed, 695 s
    PASS  routing      6 of 6 items passed, 847 s
    PASS  ir           2 of 2 items passed, 865 s
    OPEN  drc          3 of 4 items passed, 1320 s
            fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (274.61, 42.20) in
                tmu_top, (274.64, 42.20) in tmu_top, (274.61, 40.72) in tmu_top and 213 more; stock blocks
                have none [open: 216 M4.S.2 markers where a routed M4 wire covers a memory's signal pin and
                the memory's own M4 supply rail in the same row starts 24 nm further in: every fourth signal
                pin of fakeram_256x64 and fakeram7_256x32 sits in such a row; the slices' memories show the
                same inside slice 2]
    OPEN  clocks       21 of 22 items passed, 1674 s
            fail port_skew/func/SS/tex_clk: 0.045199 ns (at most 0.0357),
                u_ccache.u_cbank1.g_head[0].addr_q[18]$_DFF_P_/CLK at 0.5341, mean 0.4889; 11 of 742 port
                registers over [open: port register skew 45.2 ps at SS against 35.7 ps on 11 of 742 port
                registers, the compressed banks' head address registers behind their clock gates, although the
                routed trees were evened out]
    PASS  constrained  19 of 19 items passed, 1674 s
    PASS  exceptions   3 of 3 items passed, 1674 s
    PASS  sdc          22 of 22 items passed, 1674 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tmu_top (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable:
                frozen, antenna, rebuilt, faults, record
    
    real	28m8.107s
    user	273m16.409s
    sys	6m14.558s

The run's figures line reads::

    figures: bench_hit_samples_per_cycle=4 bench_latency_interior_cycles=23
    bench_latency_edge_cycles=23 bench_latency_corner_cycles=23
    bench_corner_samples_per_cycle=4 synth_cells=69845 die_area_um2=1.3799e+05
    core_area_um2=1.3634e+05 cell_area_um2=13121 wire_length_um=1.035e+06
    power_mw=464.71 period_ns=0.714 setup_slack_ns=-0.003249
    hold_slack_ns=0.008077 timed_endpoints=78758 exceptions=20
    excepted_endpoints=3488 max_delays_ns=14.642

The power check counted each tmu_slice with the 86.61 mW of its own run, and
the IR check solved 1.49% on VDD and 1.74% on VSS. Runs of the same
command on two earlier layouts are summed up in the run record
top_bank_regions. On one of them the build folder held no run of the slice,
so the slices counted with no power and the IR figures of that run (1.19%
and 1.22%) are not used.
