Sign-off run of tmu_top
=======================

Verdict lines of ``signoff run signoff/tmu_top.toml --record``, copied from its
console output (layout of the flow at commit 02b73df, signoff 1.6d), with
the power notes::

    signoff 1.6d: tmu_top (block, asap7); logs in /var/cache/tmu-build/signoff/tmu_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 57 s
    FAIL  structure    5 of 7 items passed, 65 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axi_araddr[0], axi_araddr[1], axi_araddr[2], axi_araddr[3]
            fail unread_input: 59 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], axi_rlast, req_sample[114], req_sample[115] and 54 more
    PASS  grid         7 of 7 items passed, 88 s
    PASS  bench        13 of 13 items passed, 90 s
    PASS  coverage     5 of 5 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 168 s
    FAIL  crossings    5 of 6 items passed, 199 s
            fail reset/tex_rst_n: fab_rst_n reaches u_ccache.u_axi_master.u_beat_gate.u_icg.ENA, which is no flip-flop, fab_rst_n to u_ccache.u_axi_master.beat_valid: stage 1 of 2 (u_ccache.u_axi_master.beat_valid) must feed one flip-flop of its own clock and nothing else, and feeds u_ccache.u_axi_maste
    PASS  macros       15 of 15 items passed, 199 s
    FAIL  electrical   10 of 13 items passed, 333 s
            fail slew/func/SS: 3 pins over; worst rebuffer6013/A 0.4007 ns (at most 0.32), rebuffer6011/A 0.3944 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst rebuffer6013/A 0.4007 ns (at most 0.32), rebuffer6011/A 0.3944 ns (at most 0.32)
            fail port_buffers: 196 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 191 more
    PASS  parasitics   3 of 3 items passed, 334 s
    OPEN  slack        41 of 42 items passed, 339 s
            fail setup/func/SS: -0.031776 ns (at least 0), u_ccache.u_cbank1.blk_data[8]$_DFF_P_/QN to u_slice3/blk_data[136]; 45 of 39112 endpoints miss, by 0.7206 ns in all [open: no clock tree or routed layout yet, and the placed top misses tex_clk by 239.1 ps with ideal clocks (place_tmu_top_wns)]
    PASS  corners      11 of 11 items passed, 341 s
    PASS  mutants      3 of 3 items passed, 378 s
    PASS  gatesim      16 of 16 items passed, 466 s
    PASS  rtl          6 of 6 items passed, 520 s
    PASS  power        5 of 5 items passed, 673 s
    PASS  lvs          7 of 7 items passed, 701 s
    PASS  routing      6 of 6 items passed, 755 s
    FAIL  ir           0 of 2 items passed, 877 s
            fail drop/VDD: 3.9421 % (at most 2), 27.6 mV at u_slice3 (419.325, 160.197)
            fail drop/VSS: 3.992 % (at most 2), 27.9 mV at u_slice3 (419.325, 159.813)
    FAIL  drc          3 of 4 items passed, 1385 s
            fail rule/M4.S.2: 266 of 'Min. horizontal spacing between M4 : 40nm' at (274.64, 42.20) in tmu_top, (274.64, 40.72) in tmu_top, (274.61, 42.20) in tmu_top and 263 more; stock blocks have none
    PASS  exceptions   3 of 3 items passed, 1730 s
    PASS  constrained  19 of 19 items passed, 1732 s
    FAIL  clocks       19 of 22 items passed, 1732 s
            fail port_skew/func/SS/tex_clk: 0.07468 ns (at most 0.0357), u_ccache.u_cbank2.g_head[3].addr_q[18]$_DFF_P_/CLK at 0.5488, mean 0.4741; 3 of 742 port registers over
            fail port_skew/func/TT/tex_clk: 0.057245 ns (at most 0.0357), u_ccache.u_cbank2.g_head[3].addr_q[18]$_DFF_P_/CLK at 0.4143, mean 0.3571; 2 of 742 port registers over
            fail port_skew/func/FF/tex_clk: 0.048421 ns (at most 0.0357), u_ccache.u_cbank2.g_head[3].addr_q[18]$_DFF_P_/CLK at 0.3385, mean 0.2901; 1 of 742 port registers over
    PASS  sdc          22 of 22 items passed, 1733 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tmu_top (not signed off): 22 passed; failed: structure, crossings, ir, drc, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

    note: each tmu_slice counts with the 86.61 mW of its own run
