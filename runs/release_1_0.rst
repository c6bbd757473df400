Release 1.0
===========

1 Sign-off run
--------------

Commit 413e66e was cloned into a new working copy with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there with an empty
HOME (signoff 1.6d): synthesis and the flow of both levels to GDS, the
slice's timing views, equivalence of both routed netlists, the sign-off
command on each level, one at a time, and the project's own checks. The
first start built everything up to the sign-off runs and was stopped during
the slice's run when the session's shell was restarted. The same command was
then started again in the same working copy; every flow stage's checksum was
unchanged, so it kept the layouts, ran equivalence again (both EQUIVALENT),
both sign-off runs and all of the own checks in full, in 78 minutes. The
routed DEFs of both levels are byte for byte those of the flow run on
commit 812986a in another working copy (same MD5).

Verdict lines of both runs, without their notes, each line cut at 330
characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-release/signoff/tmu_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  bench        13 of 13 items passed, 209 s
    PASS  crossings    3 of 3 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  macros       11 of 11 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  parasitics   3 of 3 items passed, 611 s
    PASS  electrical   13 of 13 items passed, 611 s
    PASS  slack        39 of 39 items passed, 614 s
    PASS  corners      11 of 11 items passed, 615 s
    PASS  routing      6 of 6 items passed, 775 s
    PASS  gatesim      20 of 20 items passed, 844 s
    PASS  drc          3 of 3 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  power        3 of 3 items passed, 1092 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  rtl          7 of 7 items passed, 1398 s
    PASS  exceptions   3 of 3 items passed, 1566 s
    PASS  constrained  19 of 19 items passed, 1566 s
    PASS  clocks       10 of 10 items passed, 1566 s
    PASS  sdc          20 of 20 items passed, 1567 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-release/signoff/tmu_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  coverage     5 of 5 items passed, 245 s
    PASS  crossings    5 of 5 items passed, 247 s
    PASS  macros       15 of 15 items passed, 425 s
    PASS  parasitics   3 of 3 items passed, 616 s
    PASS  electrical   13 of 13 items passed, 617 s
    PASS  slack        39 of 39 items passed, 630 s
    PASS  corners      11 of 11 items passed, 632 s
    PASS  gatesim      20 of 20 items passed, 665 s
    PASS  rtl          6 of 6 items passed, 711 s
    PASS  mutants      3 of 3 items passed, 723 s
    PASS  power        5 of 5 items passed, 864 s
    PASS  lvs          7 of 7 items passed, 923 s
    PASS  routing      6 of 6 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  exceptions   3 of 3 items passed, 2410 s
    PASS  constrained  19 of 19 items passed, 2410 s
    OPEN  clocks       21 of 22 items passed, 2411 s
            fail port_skew/func/SS/tex_clk: 0.043457 ns (at most 0.0357), u_ccache.u_cbank0.g_head[0].addr_q[1]$_DFF_P_/CLK at 0.5248, mean 0.4813; 1 of 742 port registers over [open: port register skew 43.5 ps against 35.7 ps at SS in func mode, 1 of 742 port registers over: compressed bank 0's head address register addr_q[1] of sl
    PASS  sdc          22 of 22 items passed, 2411 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks, in the same run, all passed:

=========================  =======================================================
Check                      Result
=========================  =======================================================
scan shift                 slice 8 chains, longest 1,196; top 46 chains through
                           the slices, longest 1,466; 56,429 flip-flops, all pass
four-state reset           XCHECK PASS (0 unknown control outputs), both runs
flat timing                func SS setup +13.2 ps, hold +25.4 ps; func FF hold
                           +9.0 ps; shift SS setup +719.1 ps, shift FF hold
                           +9.0 ps; 0 failing and 0 unconstrained endpoints
targets across levels      IR drop VDD 2.506% (slice 0.858 + top 1.647), VSS
                           2.239% (0.707 + 1.532), at most 3.0%; latency 23 /
                           23 / 23 cycles; 4.000 samples per clock, hit and
                           corner
floorplan                  slice 118.422 x 175.770 um at 65.98%; top 505.656 x
                           272.700 um, aspect 1.854; all checks pass
cell counts                slice 60,801 routed (13.9% SLVT), top 86,166 (11.8%
                           SLVT), total 329,370; synthesized 275,047
256x128                    PASS, 238 files
bump sources               the bump file matches the routed top
=========================  =======================================================

``make signoff`` ended with a failure, since the top's sign-off is open.

2 Release runs
--------------

After the run above, ``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL`` ran on each level in the same working copy, one at a
time (the release bars: nothing may be open). The slice passes them; the
top fails them on its one open check, port register skew, since a release
run takes no pending row. Verdict lines, without their notes, each line cut
at 330 characters::

    signoff 1.6d: tmu_slice (block, asap7); logs in /var/cache/tmu-release/release/tmu_slice
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  macros       11 of 11 items passed, 154 s
    PASS  bench        13 of 13 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  crossings    3 of 3 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  electrical   13 of 13 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 508 s
    PASS  corners      11 of 11 items passed, 511 s
    PASS  slack        39 of 39 items passed, 511 s
    PASS  routing      6 of 6 items passed, 628 s
    PASS  gatesim      20 of 20 items passed, 758 s
    PASS  drc          3 of 3 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  power        3 of 3 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  rtl          7 of 7 items passed, 1228 s
    PASS  exceptions   3 of 3 items passed, 1302 s
    PASS  clocks       10 of 10 items passed, 1302 s
    PASS  constrained  19 of 19 items passed, 1302 s
    PASS  sdc          20 of 20 items passed, 1303 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-release/release/tmu_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  bench        15 of 15 items passed, 128 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  coverage     5 of 5 items passed, 212 s
    PASS  crossings    5 of 5 items passed, 221 s
    PASS  electrical   13 of 13 items passed, 606 s
    PASS  parasitics   3 of 3 items passed, 609 s
    PASS  slack        39 of 39 items passed, 624 s
    PASS  corners      11 of 11 items passed, 626 s
    PASS  macros       15 of 15 items passed, 649 s
    PASS  gatesim      20 of 20 items passed, 674 s
    PASS  rtl          6 of 6 items passed, 750 s
    PASS  mutants      3 of 3 items passed, 758 s
    PASS  power        5 of 5 items passed, 895 s
    PASS  lvs          7 of 7 items passed, 957 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  routing      6 of 6 items passed, 1296 s
    PASS  drc          3 of 3 items passed, 1782 s
    PASS  exceptions   3 of 3 items passed, 2215 s
    PASS  constrained  19 of 19 items passed, 2216 s
    FAIL  clocks       21 of 22 items passed, 2216 s
            fail port_skew/func/SS/tex_clk: 0.043457 ns (at most 0.0357), u_ccache.u_cbank0.g_head[0].addr_q[1]$_DFF_P_/CLK at 0.5248, mean 0.4813; 1 of 742 port registers over [open: port register skew 43.5 ps against 35.7 ps at SS in func mode, 1 of 742 port registers over: compressed bank 0's head address register addr_q[1] of sl
    PASS  sdc          22 of 22 items passed, 2216 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL tmu_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The slice's release run took 21 min 54 s and the top's 37 min 14 s. The
``record`` check of both compared the figures that the first run wrote to
``runs/signoff.csv`` and passed (21 of 21 items each).

3 Hand-off views
----------------

``make handoff`` ran in a clean checkout of commit e555f90 (its flow and
design files are those of commit 413e66e) after that checkout's CI run had
built both levels: it wrote the 20 views of both levels and the manifest to
``build/handoff`` in 3 min 17 s and read each back without an error::

    readback: tmu_slice abstract and timing views agree on 946 signal pins, supply pins VDD VSS
    readback: tmu_slice netlist linked, 111870 instances, parasitics read, 1 pins without arcs are constant outputs or unread inputs
    readback: tmu_slice netlist with supply pins linked, 111870 instances
    readback: build/handoff/tmu_slice.gds has top cell tmu_slice and all 111870 components of 257 masters
    readback: tmu_top abstract and timing views agree on 928 signal pins, supply pins VDD VSS
    readback: tmu_top netlist linked, 244731 instances, parasitics read, 92 pins without arcs are constant outputs or unread inputs
    readback: tmu_top netlist with supply pins linked, 244731 instances
    readback: build/handoff/tmu_top.gds has top cell tmu_top and all 244731 components of 268 masters

The top's routed database there has the same checksum prefix as in the
working copy of the flow run of commit 812986a (bef4b17269d6 in the
manifest), and its SPEF the same SHA-256.

The same checkout's CI run (``bash .ci/run`` with an empty HOME) passed:
29 passed, 0 failed, no listed miss, 1,680 s, while the top's release run
below shared the machine.

4 Earlier attempt
-----------------

The verdict lines of the clean-checkout make signoff SIGNOFF_FLAGS=--record run of commit 5443f18 (signoff 1.6d). The slice signs off; the top fails clocks (port register skew 46.5 ps) and electrical (4 slew pins), and flat timing reads func SS setup -1.6 ps. The signoff run --release runs were not made, and no v1.0 tag was set. Figures: top setup +11.0 ps, hold +9.0 ps, IR 1.65%, clock slew 34.2 ps, power 464.2 mW, 275,047 synthesized and 327,782 routed cells.::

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
