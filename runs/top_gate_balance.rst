Clock gate balance on the routed top
====================================

The clean-checkout sign-off run of commit 5443f18 failed the top's port
register skew check (46.5 ps against 35.7 ps, 4 of 742 port registers over,
led by compressed bank 0's head address registers) and four data pins over
the 0.32 ns slew limit, and flat timing read -1.6 ps at SS (run record
``release_1_0``). The flow's final report read -2.0 ps on three endpoints.

Run 3 is commit 812986a. The scripts of runs 1 and 2 were changed in place
into run 3's, and those of runs 4, 5 and 6 were trial branches that are not
part of the repository. Every run below changes only the routed ECO
stage, at 8 threads. Where a setting of the level changed, the flow was run
again from the floorplan, and the stages before the ECO stage gave the same
figures each time as for commit 5443f18 (placement overflow 0.0971, 0 router
violations, -95.2 ps setup and -23.2 ps hold once the trees were evened
out).

Cause
-----

On extracted wires before the ECO stage, each clock gate's registers stand
after the top's tex_clk register mean by the figures below (mean of the
gate's registers less the mean of all of the top's tex_clk registers, slow
corner; a query of the routed database with the stage's own procedures):

=====================================  ==============  =========
Gates                                  Registers each  Late
=====================================  ==============  =========
block bus copies (8)                   128             22 to 54 ps
head address slots (16)                36              24 to 70 ps
fill read and fill gates               40, 131         41, 24 ps
AXI address and beat gates (fab_clk)   40, 262         27, 28 ps
remap stage gates (8)                  216, 297        under 10 ps
=====================================  ==============  =========

The path to the latest slot (bank 2, slot 3) shows why: its gate hangs two
buffers below a leaf buffer of the tree (``clkbuf_leaf_17_tex_clk``, then
``clkbuf_12_12__f_tex_clk`` and ``clkbuf_leaf_321_tex_clk``, 94 ps), and a
buffer under the gate adds 36 ps more. Under a head gate, the tree builder
had either driven the 36 registers straight from the gate or put four or five
buffers under it; both kinds came out equally late, so the delay lies above
the gate.

Runs
----

===========================================  =========  =========  ==============  ================  =================
Run                                          final      final      data pins over  port register     sign-off run
                                             setup      hold       320 ps (flow)   skew (sign-off)
===========================================  =========  =========  ==============  ================  =================
5443f18: bus gates moved up the tree         -2.0 ps    +8.9 ps    not counted     46.5 ps, 4        release_1_0
1: all 36 gates moved up                     -3.3 ps    -3.2 ps    3               not run           --
2: all 36 gates, moves held to 60 ps edges   -7.5 ps    +4.4 ps    0               not run           --
3: bus gates moved up (kept)                 +13.0 ps   +7.8 ps    0               43.5 ps, 1        partial, below
4: bus and head gates hung again             +6.4 ps    +7.2 ps    0               59.7 ps, 9        partial, below
5: bus gates moved up, head gates hung       -1.0 ps    +6.0 ps    0               not finished      partial, below
6: run 3 and late registers moved up         +7.2 ps    +4.1 ps    0               50.9 ps, 2        partial, below
===========================================  =========  =========  ==============  ================  =================

1. All 36 gates moved up the tree while their registers were more than
   20 ps late. The moved gates' clock pins hung on trunk nets far from their
   drivers, with edges of up to 119.3 ps at SS (the flow's SDC holds clock
   pins to 60 ps), and the AXI gates' move took fab_clk's mean 22.5 ps before
   the tex_clk mean, which the ECO stage's chains could not add back. The
   final stage, which read the SDC on its own, found hold 3.2 ps short at FF
   on two fab_clk input ports (axi_rvalid, axi_arready), while the ECO
   stage's rounds had read +4.2 ps: the port budgets count from a reference
   register picked when the SDC is read, and the ECO stage had read it
   before the moves. Three data pins stood over 320 ps (worst
   ``u_ccache.u_cbank2.g_head[0].addr_q[4]`` D at 385.2 ps).
2. The same with each move held to the SDC's 60 ps at the slow corner, three
   balance passes, the SDC read again after the passes and in the final
   stage, design repair in a round where a data pin is over its limit, and
   early chains allowed to grow. Eight gates were held by the slew limit
   (all of bank 3's head slots among them); setup read -73.1 ps after the
   passes, the rounds reached -7.5 ps on the block bus from bank 3 to
   slice 0 and lost three times after that. No data pin over its limit.
3. Run 2's changes with only the eight bus gates balanced, as in commit
   5443f18: the rounds reached +13.0 ps setup and +7.8 ps hold in two
   rounds, and the final stage reads the same. Sign-off run limited to
   slack, clocks and electrical on this layout::

       PASS  slack        39 of 39 items passed, 286 s
       OPEN  clocks       21 of 22 items passed, 1594 s
               fail port_skew/func/SS/tex_clk: 0.043457 ns (at most 0.0357), u_ccache.u_cbank0.g_head[0].addr_q[1]$_DFF_P_/CLK at 0.5248, mean 0.4813; 1 of 742 port registers over
       figures: period_ns=0.714 setup_slack_ns=0.019283 hold_slack_ns=0.009111

   Electrical passed (13 of 14 items, the 14th asking for its pending row
   to be removed). Flat timing (``make flat-timing``) passed every session:
   func SS +13.2 ps setup, +25.4 ps hold; func FF +9.0 ps hold; shift SS
   +719.1 ps setup, +25.4 ps hold; no unconstrained endpoint. This run is
   the one kept (commit 812986a).
4. Bus and head gates hung again rather than moved: each late gate's clock
   pin goes to the nearest net of the ungated tree, within 30 um of the
   gate, whose driver's edge brings the registers to the mean, if its edge
   stays within 60 ps. Five head gates and bank 3's two bus gates found no
   such net. The rounds reached +6.4 ps and +7.2 ps, but the bus copies of
   bank 3 stayed late and the skew grew::

       OPEN  clocks       20 of 22 items passed, 1719 s
               fail port_skew/func/SS/tex_clk: 0.059688 ns (at most 0.0357), u_ccache.u_cbank3.blk_data[57]$_DFF_P_/CLK at 0.5422, mean 0.4825; 9 of 742 port registers over
               fail port_skew/func/TT/tex_clk: 0.03813 ns (at most 0.0357), u_ccache.u_cbank3.blk_data[57]$_DFF_P_/CLK at 0.3991, mean 0.361; 4 of 742 port registers over
5. Bus gates moved up as in run 3, head gates hung again as in run 4 but
   within 60 um and taking any net that gains at least 5 ps. Bank 0's slot 0
   and all four of bank 3's head gates found no such net. The rounds
   reached -1.0 ps and lost four times after that. A sign-off run limited to
   slack and clocks passed slack (39 of 39 items); its clocks check was cut
   off when the session's shell restarted and was not run again.
6. Run 3, then every register behind a bus or head gate that stood more
   than 25 ps after the tex_clk mean on extracted wires moved onto the input
   net of its leaf buffer, inside the gate's branch, where its clock pin's
   edge stayed within 60 ps at the slow corner (placement estimate). The
   stage's own measure found 681 such registers, up to 51.9 ps late (bank
   0's ``g_head[0].addr_q[1]`` at 50.6 ps, where sign-off read 43.5 ps on
   run 3); 338 moved, 252 were driven by their gate directly and 91 stayed
   for their edge. The rounds reached +7.2 ps and +4.1 ps after three
   losses.
   Sign-off run limited to clocks on this layout::

       OPEN  clocks       21 of 22 items passed, 2264 s
               fail port_skew/func/SS/tex_clk: 0.050903 ns (at most 0.0357), u_ccache.u_cbank3.g_head[3].addr_q[4]$_DFF_P_/CLK at 0.5313, mean 0.4804; 2 of 742 port registers over

   The register that failed in run 3 moved, and bank 3's slot 3, whose
   registers stayed on their leaves for their edge, came out later than
   before.

Run 3 is kept: it is the only run with setup, hold, slew, capacitance and
flat timing all met, and its port register skew (43.5 ps, 1 of 742) is the
lowest measured. The skew stays listed in ``signoff/pending``.
