Release 1.0 attempt
===================

Verdict lines of the clean-checkout make signoff SIGNOFF_FLAGS=--record run of commit 5443f18 (signoff 1.6d). The slice signs off; the top fails clocks (port register skew 46.5 ps) and electrical (4 slew pins), and flat timing reads func SS setup -1.6 ps. The signoff run --release runs were not made, and no v1.0 tag was set. Figures: top setup +11.0 ps, hold +9.0 ps, IR 1.65%, clock slew 34.2 ps, power 464.2 mW, 275,047 synthesized and 327,782 routed cells.::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-release/signoff/tmu_slice
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  macros       11 of 11 items passed, 131 s
    PASS  crossings    3 of 3 items passed, 144 s
    PASS  bench        12 of 12 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 245 s
    PASS  electrical   13 of 13 items passed, 459 s
    PASS  parasitics   3 of 3 items passed, 481 s
    PASS  corners      11 of 11 items passed, 484 s
    PASS  slack        39 of 39 items passed, 484 s
    PASS  routing      6 of 6 items passed, 685 s
    PASS  gatesim      18 of 18 items passed, 872 s
    PASS  drc          3 of 3 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  power        3 of 3 items passed, 1152 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  exceptions   3 of 3 items passed, 1392 s
    PASS  constrained  19 of 19 items passed, 1393 s
    PASS  clocks       10 of 10 items passed, 1393 s
    PASS  sdc          20 of 20 items passed, 1393 s
    PASS  rtl          7 of 7 items passed, 1400 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-release/signoff/tmu_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        14 of 14 items passed, 108 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  coverage     5 of 5 items passed, 193 s
    PASS  crossings    5 of 5 items passed, 207 s
    PASS  macros       15 of 15 items passed, 432 s
    PASS  mutants      3 of 3 items passed, 521 s
    FAIL  electrical   11 of 13 items passed, 541 s
            fail slew/func/SS: 4 pins over; worst rebuffer6790/A 0.3323 ns (at most 0.32), _107402_/Y 0.3282 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst rebuffer6790/A 0.3323 ns (at most 0.32), _107402_/Y 0.3282 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 543 s
    PASS  slack        39 of 39 items passed, 556 s
    PASS  corners      11 of 11 items passed, 557 s
    PASS  gatesim      18 of 18 items passed, 578 s
    PASS  rtl          6 of 6 items passed, 611 s
    PASS  power        5 of 5 items passed, 797 s
    PASS  lvs          7 of 7 items passed, 845 s
    PASS  routing      6 of 6 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1125 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  exceptions   3 of 3 items passed, 1986 s
    PASS  constrained  19 of 19 items passed, 1986 s
    FAIL  clocks       21 of 22 items passed, 1987 s
            fail port_skew/func/SS/tex_clk: 0.046519 ns (at most 0.0357), u_ccache.u_cbank0.g_head[0].addr_q[1]$_DFF_P_/CLK at 0.5272, mean 0.4807; 4 of 742 port registers over
    PASS  sdc          22 of 22 items passed, 1988 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tmu_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
