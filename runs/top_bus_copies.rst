Bus register copies
===================

At sign-off the top missed tex_clk by 7.3 ps on one endpoint, the block bus
from bank 3's bus register to slice 0's blk_data pins (layout of commit
a15c0f0, run record signoff_tmu_top). Each bank had one 128-bit bus register
driving the same pins of all four slices, so every bus net ran the width of
the die, and the routed ECO rounds traded the last picoseconds between the
far ends without closing them. The report line of that run::

    fail setup/func/SS: -0.007323 ns (at least 0), u_ccache.u_cbank3.blk_data[103]$_DFF_P_/QN
        to u_slice0/blk_data[487]; 1 of 39115 endpoints miss, by 0.007323 ns in all

The flow's own final report showed the same net: five BUFx2 to BUFx4
repeaters with edges of 97 to 124 ps between the register and the pin, 395
ps of the 714 ps period.

Change
------

Each bank now loads two copies of its bus register, each behind its own
clock gate: one drives slices 0 and 1, the other slices 2 and 3 (commit
352d913). Both load the same value in the same cycle, so no port's
behaviour or latency changes, and the testbench's latency run still reads
23 cycles at the interior, edge and corner (sign-off bench check of both
runs below). Synthesis keeps both copies: 256 bus flip-flops per bank and
eight clock gates in the netlist. The equivalence check of the routed top
against the RTL proves equivalent.

All runs below are the flow's own reports at 8 threads from the same
synthesized netlist; the slice is unchanged.

Runs
----

============================  ==========  ==========  ==========  ==========  ============  ==========
Run                           placed      global      routed,     final       hold, final   die (um2)
                              (5_eco)     route       before ECO
============================  ==========  ==========  ==========  ==========  ============  ==========
one register (a15c0f0)        +23.5 ps    -94.4 ps    -45.8 ps    -6.3 ps     +6.3 ps       137,892
copies, strip at 25%          +21.4 ps    -267.4 ps   -98.7 ps    +6.9 ps     +5.3 ps       138,575
copies, strip at 27%          +38.4 ps    -203.6 ps   -95.2 ps    +7.4 ps     +5.9 ps       137,892
============================  ==========  ==========  ==========  ==========  ============  ==========

The first run with copies kept the strip of rows above the memory row at
25%. The copies' 175 um2 of flip-flops took the strip from 18.09 to 19.44
um and the die to 505.656 x 274.050 um, 138,575 um2, over the
specification's goal of 138,000 um2 (the bump feed check also failed on it,
since the feed points follow the die). Its timing showed what the copies
gain: the final report's worst paths moved to the fill unit's request
register (+6.9 ps), and a sign-off run limited to parasitics, slack and
electrical passed setup, with the command asking for the pending row to be
removed::

    fail pending/*: nothing fails under the pending row tmu_top:slack: remove the row

The strip was then sized at 27%, which gives it back its 18.09 um and the
die its outline of 505.656 x 272.700 um. That run was kept until the port
register skew check below. A
sign-off run on it limited to parasitics, slack and electrical read setup
+18.7 ps and hold +7.8 ps (signoff 1.6d, same report line about the pending
row), and flat timing (``make flat-timing``) passed all four sessions with
no unconstrained endpoint:

=======  ======  ===========  ==========  =================================
Mode     Corner  Setup WNS    Hold WNS    Slices' tex_clk mean to the top's
=======  ======  ===========  ==========  =================================
func     SS      +8.4 ps      +25.4 ps    +1.5 ps
func     FF      +198.0 ps    +5.9 ps     -1.2 ps
shift    SS      +710.2 ps    +25.4 ps    +1.5 ps
shift    FF      +1307.2 ps   +5.9 ps     -1.2 ps
=======  ======  ===========  ==========  =================================

The three rows of signoff/pending (the sign-off setup miss, the flow's final
miss and flat timing's shift sessions) were removed on these runs.

Bus paths in the run with the strip at 27%
-------------------------------------------

Worst setup slack from each copy to the slices' pins on the final database
with the flow's extraction at SS, and where each copy's 128 flip-flops were
placed (x in um; slices 0 to 3 start at x = 1.1, 129.5, 257.8 and 386.2):

======  ======================  ===============  ===========  ============
Bank    Copy                    x range          x median     worst slack
======  ======================  ===============  ===========  ============
0       slices 0 and 1          129.7 to 152.9   142.2        +115.7 ps
0       slices 2 and 3          131.4 to 160.5   149.1        +51.0 ps
1       slices 0 and 1          159.0 to 201.5   176.2        +85.0 ps
1       slices 2 and 3          164.0 to 211.7   194.7        +50.4 ps
2       slices 0 and 1          260.3 to 326.2   296.0        +34.7 ps
2       slices 2 and 3          286.6 to 333.9   319.3        +45.0 ps
3       slices 0 and 1          308.6 to 390.1   355.1        +46.4 ps
3       slices 2 and 3          351.2 to 399.8   370.6        +94.0 ps
======  ======================  ===============  ===========  ============

The placer leaves each copy near its bank rather than midway to its pair of
slices: a copy's input and output nets are two-pin and three-pin nets whose
length changes little along the way, and the placed timing is taken with
ideal clocks. At global route the far copies therefore led the worst paths
(bank 3's copy for slices 0 and 1 to slice 0, -203.6 ps), and the routed ECO
rounds buffered them. After the rounds the worst bus path keeps 34.7 ps, and
the top's worst paths are the compressed banks' own request and slot logic:

==========  ============================================================
Slack       Path (final report, SS)
==========  ============================================================
+7.4 ps     u_ccache.u_cbank2.g_head[2].addr_q[33] to slot_filling[2]
+8.3 ps     u_ccache.u_cbank2.head_valid[3] to the bank's tag macro
+8.5 ps     u_ccache.u_fill.request[15] to u_cbank0.slot_sent[2]
==========  ============================================================

Open: a placement that puts each far copy midway (a region per copy, or the
copies' positions fixed from the pins) would take the bus off the global
route's worst list; it was not tried, since the routed figure closes.

Cells: the top's own logic is 86,897 cells after routing (12.6% SLVT),
against 84,772 (8.3%) with one register; the slice's counts are unchanged
(``scripts/cell_counts.sh`` on the routed netlists).

Port register skew
------------------

The clean-checkout ``make signoff`` of commit 2ba83e6 built this layout
again, with the same flow figures (setup +7.4 ps, hold +5.9 ps), and the
slice signed off. The top passed every check but one: with a clock gate for each copy, the copies of banks 2
and 3 sat behind deeper gated branches and were clocked late against the
other registers at the top's ports::

    FAIL  clocks       21 of 22 items passed, 1817 s
            fail port_skew/func/SS/tex_clk: 0.054948 ns (at most 0.0357),
                u_ccache.u_cbank3.blk_data[74]$_DFF_P_/CLK at 0.5363, mean 0.4814;
                10 of 742 port registers over

The flow's own measurement on the same database (SS, extracted wires) gave
each copy's mean clock arrival against the top's register mean of 475.8 ps:

======  =====================  ===========  =============
Bank    Copy                   Gate clock   Registers
======  =====================  ===========  =============
0       slices 0 and 1         407.5 ps     493.3 ps
0       slices 2 and 3         407.3 ps     493.3 ps
1       slices 0 and 1         380.2 ps     488.6 ps
1       slices 2 and 3         419.3 ps     494.8 ps
2       slices 0 and 1         482.0 ps     539.9 ps
2       slices 2 and 3         421.5 ps     538.0 ps
3       slices 0 and 1         420.6 ps     536.3 ps
3       slices 2 and 3         457.6 ps     520.7 ps
======  =====================  ===========  =============

The routed ECO stage already balances the slices' clock pins on extracted
wires. It now judges each bus gate the same way and moves the gate's clock
pin up the tree while its registers are late. Moving every gate more than
10 ps late overshot: the final report met setup (+16.3 ps, hold +4.1 ps,
after six ECO rounds, the first three losing setup to the earlier capture
of the copies' inputs), but two copies ended 40 ps before the mean (bank 3's
copy for slices 2 and 3 at 437.2 ps against 477.4 ps). A move is worth
about 25 to 40 ps, so the gates now move only while more than 20 ps late.

With the 20 ps dead band, the gates of banks 2 and 3 and bank 3's second
copy moved in the first pass and bank 3's first copy in the second, and
every copy ended within 11 ps of the register mean of 475.4 ps (465.5 to
487.5 ps). The setup rounds that followed went -19.0, -29.5 (taken back),
-2.0 and -14.8 ps (taken back), and a third try with a 40 ps margin gave
-14.4 ps and was taken back too, so the flow's final report misses tex_clk
by 2.0 ps on three endpoints, none of them on the bus:

==========  ============================================================
Slack       Path (final report, SS)
==========  ============================================================
-2.0 ps     u_ccache.u_cbank2.head_valid[2] to the bank's tag macro
-0.5 ps     u_ccache.u_cbank2.g_head[2].addr_q[21] to slot_filling[2]
-0.4 ps     u_ccache.u_cbank1.head_valid[1] to the bank's data macro
==========  ============================================================

Hold is +8.9 ps and the router reports no fault. The flow's miss is listed
in signoff/pending as route_tmu_top_wns; the sign-off run of the release
reads the same layout on its own extraction (run record release_1_0).

Open: the routed ECO rounds trade the banks' request paths against each
other once the bus gates move, and three tries in a row lost. Balancing the
bus gates at the tree stage, where the placement repair can still follow,
was not tried.
