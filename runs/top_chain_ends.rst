Scan chain ends and gated branches at the top
=============================================

Release 1.0 left the top open on one sign-off item: port register skew,
43.5 ps against 35.7 ps at SS, on compressed bank 0's head address register
``g_head[0].addr_q[1]`` (run record ``release_1_0``). That register is not
an interface register. It was the first flip-flop of scan chain 33, and a
chain's first and last flip-flops face the scan ports, so sign-off counts
them among the 742 port registers of tex_clk.

Cause
-----

The clock report of the tree stage and of the routed level now lists each
clock gate's branch (``<stage>.gates.rpt``), and ``scripts/clock_balance.py
--gates`` compares the two. On the layout of release 1.0 (a query of its
``6_cts`` and ``final`` databases with the report's procedure, slow corner
only) the branches stood after the top's tex_clk register mean as follows:

===================  =====  ======================  ======================
Gates                Count  Tree stage, estimates   Routed, extracted
===================  =====  ======================  ======================
head address slots   16     -3.5 to +24.8 ps        +27.1 to +80.2 ps
block bus copies     8      +0.1 to +4.9 ps         -11.7 to +8.5 ps
fill and fill read   2      +1.6 to +11.8 ps        +29.6 to +45.7 ps
AXI address, beat    2      +4.7 to +5.7 ps         -4.5 to -3.4 ps
remap stages         8      -2.7 to +4.4 ps         -13.0 to -3.8 ps
===================  =====  ======================  ======================

The head address branches drift 25 to 60 ps late between the tree stage and
the routed level, while the ungated tree's mean falls by 34 ps (509.3 ps to
474.9 ps). Four of the top's 14 chains began or ended on a head address
register (chains 33, 35, 36 and 43), and chains 37 and 38 on fill registers.

Fix
---

The chains now start and end on ungated flip-flops (commit fbc5ae8). A chain
whose first flip-flop is gated starts instead on the ungated flip-flop
nearest its scan input port, and each top chain ends on the ungated
flip-flop nearest its output port. At the slice, which stitches without
ports to aim at, a gated first flip-flop gives way to the chain's first
ungated one, and the chain ends on its last ungated one. Moving a few flops
changes global placement, so every stage from the stitch on gives new
figures.

Runs
----

All runs are at 8 threads from the stitch stage, with the slice rebuilt
first. Run 1 started a chain on its first ungated flip-flop in chain order,
which put chain 43's start in the north band; run 2 takes the ungated flop
nearest to the scan input port and is the commit; run 3 is run 2 with the
fill and AXI gates balanced in the routed ECO stage as the bus gates are
(12 gates).

=================================  ========  ========  ========================
Run                                final     final     Routed ECO rounds
                                   setup     hold
=================================  ========  ========  ========================
release 1.0 (commit 413e66e)       +13.0 ps  +7.8 ps   2 rounds, both kept
1: first ungated flop in order     -16.0 ps  -12.2 ps  1 kept, 3 taken back
2: nearest to the port (kept)      +16.4 ps  +6.2 ps   5 kept, 1 taken back
3: run 2, 12 gates balanced        stopped   stopped   1 kept, 3 taken back
=================================  ========  ========  ========================

Run 3 gave the same figures as run 2 up to the routed ECO stage and was
stopped after its third taken-back round (best -57.8 ps). Run 2's routed
slice gave setup +24.5 ps and hold +7.2 ps (release 1.0: +23.6 ps and
+7.8 ps) and the top 0 router violations.

Run 2's gated branches against the tex_clk register mean (513.5 ps at SS and
301.8 ps at FF on extracted wires) were:

===================  =====  ======================  ======================
Gates                Count  Tree stage, estimates   Routed, extracted
                            (SS)                    (SS, latest register)
===================  =====  ======================  ======================
head address slots   16     -6.6 to +20.9 ps        -8.8 to +20.1 ps (21.3)
block bus copies     8      +0.8 to +9.5 ps         -17.0 to +6.5 ps (9.6)
fill and fill read   2      -1.1 to +4.3 ps         -6.8 to +0.3 ps (0.7)
AXI address, beat    2      +4.4 to +6.0 ps         -1.2 to +1.2 ps (1.7)
remap stages         8      -3.0 to +1.8 ps         -5.4 to +10.2 ps (11.4)
===================  =====  ======================  ======================

The chain change alone does not explain the smaller drift. Run 2's
placement gave a different tree, whose ungated registers stand 39 ps later
on extracted wires than release 1.0's (513.5 ps against 474.9 ps), so the
gated branches now sit close to the mean. Nothing in the flow holds them
there, and a later placement can bring the drift back. The chain ends no
longer depend on it.

Sign-off
--------

``signoff run signoff/tmu_top.toml --only clocks`` on run 2's layout (1,914 s)
passed every port register skew and slew item, and failed only on the
pending row that had nothing left under it, which was then removed::

    pass port_skew/func/SS/tex_clk 0.020518 ns (at most 0.0357), u_ccache.u_cbank1.blk_valid[0]$_SDFF_PP0_/CLK at 0.5012, mean 0.5218; 0 of 742 port registers over
    pass port_skew/func/SS/fab_clk 0.0028 ns (at most 0.0714), u_ccache.u_axi_master.u_request_skid.main_data[12]$_DFFE_PP_/CLK at 0.5146, mean 0.5118; 0 of 500 port registers over
    pass slew/func/TT 36.218 ps (at most 60), g_desc[0].u_desc_table.base_high[0][3][7]$_DFFE_PP_/CLK; 0 of 18181 pins over
    fail pending/* nothing fails under the pending row tmu_top:clocks: remove the row

======================  ===================  ====================
Item (SS, func)         Release 1.0          Run 2
======================  ===================  ====================
tex_clk port skew       43.5 ps, 1 over      20.5 ps, 0 over
furthest from the mean  bank 0 head, late    bank 1 valid, early
fab_clk port skew       1.8 ps               2.8 ps
clock slew (TT)         34.2 ps              36.2 ps
======================  ===================  ====================

The whole sign-off of this layout is in the run record ``release_1_1``.
