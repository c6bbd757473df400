Sign-off runs of tmu_slice
==========================

Release 1.1 run
---------------

The release 1.1 run's sign-off of the slice, on the layouts of commit
fbc5ae8 (scan chains that start and end on ungated flip-flops), passes::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: setup +29.5 ps (func SS), hold +7.6 ps, clock slew
36.2 ps, port register skew 21.4 ps, IR drop 0.86% (VDD), power 86.48 mW,
62,119 placed cells, die 118.422 x 175.770 um (run record ``release_1_1``).

0. Release 1.0 run
------------------

The release run's sign-off of the slice, on the layouts of commit 413e66e
(every figure as in the run of commit 5443f18), passes::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: setup +30.6 ps (func SS), hold +8.9 ps, clock slew
32.7 ps, port register skew 15.4 ps, IR drop 0.86% (VDD), power 86.28 mW,
60,801 placed cells, die 118.422 x 175.770 um (run record ``release_1_0``).

1. The 2:1 slice
----------------

Verdict lines of ``signoff run signoff/tmu_slice.toml --record`` on the
reshaped slice (layout of commit a15c0f0, built from commit 44a8654's flow,
whose slice inputs are unchanged since), copied from its console output
(signoff 1.6d, 16 min 51 s). The run before it, on the layout of commit
789574d, passed every check but ``record``, whose figures still held the old
outline's (setup 14.3 ps, wire length 648,950 um); this run wrote them anew::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  bench        11 of 11 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  macros       11 of 11 items passed, 135 s
    PASS  crossings    4 of 4 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  lvs          7 of 7 items passed, 239 s
    PASS  parasitics   3 of 3 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        42 of 42 items passed, 285 s
    PASS  corners      11 of 11 items passed, 285 s
    PASS  routing      6 of 6 items passed, 398 s
    PASS  drc          3 of 3 items passed, 537 s
    PASS  gatesim      16 of 16 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 595 s
    PASS  power        3 of 3 items passed, 713 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 995 s
    PASS  exceptions   3 of 3 items passed, 1001 s
    PASS  constrained  19 of 19 items passed, 1001 s
    PASS  clocks       10 of 10 items passed, 1001 s
    PASS  sdc          20 of 20 items passed, 1002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_samples_per_cycle=4 bench_latency_interior_cycles=23 bench_latency_edge_cycles=23 
                bench_latency_corner_cycles=23 bench_corner_samples_per_cycle=4 synth_cells=51055 die_area_um2=20815 
                core_area_um2=13678 cell_area_um2=9056 wire_length_um=5.5325e+05 power_mw=86.279 period_ns=0.714 
                setup_slack_ns=0.030574 hold_slack_ns=0.008872 timed_endpoints=40177 exceptions=8 excepted_endpoints=652 
                max_delays_ns=3.214
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR check fed each rail over the slice's M6 pins and solved 0.86% (6.0 mV),
against the slice's 1.0% share. Port register skew was 15.4 ps and clock slew
32.7 ps at TT.

2. Earlier runs
---------------

Verdict lines of ``signoff run signoff/tmu_slice.toml --record``, copied from its
console output (signoff 1.6d). The run was made again on the final layout of
the top's closure (run record top_bank_regions), whose slice netlist and
layout are those of commit 5d56dbe byte for byte, because the slice's design
description now lists the reset bypass module among the testbench's files.
Its figures equal those of the first run::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-exp/signoff/tmu_slice
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  bench        11 of 11 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  crossings    4 of 4 items passed, 146 s
    PASS  macros       11 of 11 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  parasitics   3 of 3 items passed, 277 s
    PASS  electrical   13 of 13 items passed, 278 s
    PASS  slack        42 of 42 items passed, 281 s
    PASS  corners      11 of 11 items passed, 281 s
    PASS  routing      6 of 6 items passed, 347 s
    PASS  drc          3 of 3 items passed, 496 s
    PASS  gatesim      16 of 16 items passed, 508 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  power        3 of 3 items passed, 682 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  exceptions   3 of 3 items passed, 912 s
    PASS  constrained  19 of 19 items passed, 912 s
    PASS  clocks       10 of 10 items passed, 912 s
    PASS  sdc          20 of 20 items passed, 913 s
    PASS  rtl          7 of 7 items passed, 914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    
    real	15m22.756s
    user	124m57.884s
    sys	3m31.756s

The run's figures line reads::

    figures: bench_hit_samples_per_cycle=4 bench_latency_interior_cycles=23 benc
    h_latency_edge_cycles=23 bench_latency_corner_cycles=23 bench_corner_samples
    _per_cycle=4 synth_cells=51055 die_area_um2=20824 core_area_um2=14013 cell_a
    rea_um2=9221.8 wire_length_um=6.4895e+05 power_mw=86.61 period_ns=0.714 setu
    p_slack_ns=0.0143 hold_slack_ns=0.004122 timed_endpoints=40177 exceptions=8 
    excepted_endpoints=652 max_delays_ns=3.214

The drc check ran the deck on a sample of the slice's windows. The top's
run, which drew other windows, found M4.S.2 markers inside slice 2 at the
pins of its memories, of the kind listed for the top in signoff/pending, so
the slice has them too although its own check passed.
