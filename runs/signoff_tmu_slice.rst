Sign-off run of tmu_slice
=========================

Verdict lines of ``signoff run signoff/tmu_slice.toml --record``, copied from its
console output (layout of the flow at commit 5d56dbe, signoff 1.6d)::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-build/signoff/tmu_slice
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  bench        11 of 11 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  macros       11 of 11 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    4 of 4 items passed, 128 s
    PASS  electrical   13 of 13 items passed, 239 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  corners      11 of 11 items passed, 244 s
    PASS  slack        42 of 42 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  routing      6 of 6 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 502 s
    PASS  gatesim      16 of 16 items passed, 503 s
    PASS  drc          3 of 3 items passed, 523 s
    PASS  power        3 of 3 items passed, 676 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 1030 s
    PASS  constrained  19 of 19 items passed, 1065 s
    PASS  clocks       10 of 10 items passed, 1065 s
    PASS  exceptions   3 of 3 items passed, 1065 s
    PASS  sdc          20 of 20 items passed, 1066 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    
    real	17m55.921s
    user	132m38.163s
    sys	3m46.390s
