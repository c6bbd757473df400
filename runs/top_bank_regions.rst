Top bank regions, port buffers and memory clocks
================================================

The routed top of commit 02b73df missed tex_clk by 31.8 ps at sign-off, and
the placed top missed it by 68.3 ps, worst from bank 3's tag macro through
the compare into its slot state. Its sign-off run also failed on the IR drop
(3.94%), port buffers, the reset crossings, the allow-list, port register
skew and M4 spacing at the macros' pins. The runs below took the top from
its floorplan through the final stage. Figures are the flow's own reports:
placed setup slack with ideal clocks after the repair round (``5_eco``,
tex_clk and the reset ports' bound separately where they differ), then the
tree, global route, extraction after routing and the end of the ECO rounds.

Placement
---------

With the banks' logic free, it gathered at the middle of the south band,
where the fill unit and the AXI pins pull, and the outer banks' tag outputs
ran about 200 um to their compare::

    Startpoint: u_ccache.u_cbank3.u_ctag.u_ram
    Endpoint: u_ccache.u_cbank3.slot_sent[0]$_DFF_P_
         1    3.5   24.0   45.6  312.1 ^ max_length15552/Y (BUFx3_ASAP7_75t_R)
       (five max-length buffers on the tag output)
                               -68.3   slack (VIOLATED)

Each bank's logic is now a placement region around its own macro group, 20
um to each side and up to the top of the macro row. The placer keeps every
other cell out of a region: a region over the whole band pushed the fill
unit and the AXI master into the slice channels (-758.8 ps), and regions
reaching up through the band's strip of rows held each outer bank's block
bus registers at its macros, about 360 um from the far slice, or, with the
registers left out of the group, at the die's edge beside the region. A
region of their own in the middle of the strip kept the fill unit out of the
middle, and global routing failed across the middle channel (GRT-0116, 1,318
nets). With the regions below the strip, the registers settle in the strip
between their macros and the slices.

Port buffers were first inserted after global placement. The north pins'
buffers were then kept out of the north region, and legalization moved them
behind three max-length buffers (-156.2 ps on the sample inputs). They are
now inserted in the floorplan, each at its pin and in the region that the
pin lies in, and the chain ports are buffered once the chains are stitched.
The repair round plans the buffers of every net again first, which took the
block buses from chains of BUFx2 to larger repeaters (-94.3 to -46.8 ps).

The chain ports of each slice stand beside its memory group (inputs west,
outputs east), since the port buffer at a pin under a macro had to leave it,
and each top chain ends at the flop nearest its output port. The tex_clk
chain ports keep a quarter of the period outside the top in functional mode
(they carried half): the slices' chains pass through them, and a slice
already takes half the period for its own chain ports.

CI now holds each placed level to 5% of the period (``slack_figure.sh``
with a least slack of -35.7 ps) and each routed one to zero. The check was
seen to fail once on a placed report of -14.2 ps with a least slack of
-10 ps.

Clock tree
----------

The copy of the nearest leaf buffer gave the 12 top macros latencies from
398 to 580 ps against a register mean of 527 ps, and the head address paths
into the earliest macros lost up to 170 ps at sign-off. Each macro's buffer
is now moved up the tree while the macro is more than 20 ps late, then
delayed by a buffer chain to the register mean while it is more than 20 ps
early.

On extracted wires the south band's branches came out late: the compressed
banks' head address registers, behind their clock gates, up to 67 ps after
the register mean, against a port register skew limit of 35.7 ps, where the
placement estimate at the tree had shown about 20. The routed ECO stage now
first evens the trees out with the layout tool's own repair, in
``tools/hooks/layout.tcl``, which took the spread of the top's tex_clk
registers from 83 to 59 ps on one placement and left the head registers
40 ps after the mean. Taking the clock of each bank's late gates from one tree level further
up helped in one run, but in the next it left the banks' lookup registers
96 ps after their gated registers, hold repair strung buffers on the bank's
paths (-570.4 ps), and it was dropped.

Routing and ECO rounds
----------------------

Design repair inside the ECO rounds buffered 4,327 nets at once, most for
edges into or over the slices that no limit asks for, and detailed routing
of the next round still had over 900 violations after 13 minutes. It stays
out of the rounds. The layout tool's own routed repair, which takes back a
losing round, kept two rounds that lost 131 ps to mend 411 slew and load
pins (-158.2 to -289.6 ps). The rounds are the flow's own again, and each
round runs inside a trial of the layout tool (``tools/hooks/layout.tcl``)
that is taken back when the worse of setup and hold slack gets worse.

Power grid
----------

The top's sign-off drop of 3.94% lay at slice 3, which, like each slice,
draws 86.6 mW through the top's M7 straps onto its M6 pins. M8 straps at a
10 um pitch (25 um before) brought it to 2.81% on VDD in the sign-off run of
the layout with them (a sign-off run of only some checks had shown 1.19%,
without the slices' own power, and is not counted). The grid was then
rebuilt on that routed database by script, and the drop solved again by the
sign-off command's own script for each variant:

===================================================  ========
Grid variant                                         VDD drop
===================================================  ========
M7 0.544 um at 10.8 um, M8 at 10 um (as routed)      2.81%
M7 1.0 um wide                                       2.54%
M7 at 5.4 um                                         2.00%
M7 0.8 um wide at 5.4 um                             1.91%
M7 at 3.6 um                                         1.67%
Slices' own M7, 0.544 um at 5.4 um                   1.85%
Slices' own M7, 0.8 um at 5.4 um                     1.57%
Slices' own M7, 0.544 um at 3.6 um                   1.49%
===================================================  ========

With slice straps of 0.8 um at 5.4 um, the sign-off run passed IR at 1.57%
on VDD and 1.98% on VSS, but the GDS broke the deck's 0.64 um limit on M7
width (M7.W.2, 137 markers). The slices now carry M7 straps of their own,
0.544 um wide at 3.6 um (1.49% VDD and 1.74% VSS by the same script), on top
of the core grid's, which keeps the rest of M7 free for signals. M7 at a
5.4 um pitch over the whole core was routed once, in a run whose ECO rounds
still held design repair: detailed routing of the first round still had 332
to 456 violations after 10 minutes, and that run was stopped.

Runs
----

The table lists the runs that decided something, in order.

=================================  ============  ======  ======  =========  ==========
Run                                Placed        Tree    Global  Extracted  After ECO
=================================  ============  ======  ======  =========  ==========
Before (02b73df)                   -68.3         -2.1    -180.7  -158.8     -39.0
Region over the whole band         -758.8        n/a     n/a     n/a        n/a
Regions of 20 um, buffers late     -156.2        n/a     n/a     n/a        n/a
Buffers in the floorplan           -94.3         n/a     n/a     n/a        n/a
Buffers planned again              -46.8/-124.7  n/a     n/a     n/a        n/a
Own port buffers                   -23.8/-47.9   -22.6   -225.3  -115.6     -165.9
Reset bypass cells, routed repair  -82.9/-107.2  n/k     n/k     -158.2     -289.6
No bank regions                    -49.1/-124.2  -40.7   -235.3  -128.0     stopped
Bus registers at the macros        -112.6        -16.9   -261.7  -129.6     -17.2
Bus registers in the middle        -26.1/-40.1   -49.8   failed  n/a        n/a
Regions below the strip            -0.1          -30.1   -127.2  -97.1      +5.3
Trees evened, gates lifted         -14.7         +1.4    -137.0  -84.2      +5.2
Slices' own M7, gates lifted       -14.2         +9.8    -128.8  -85.4      -220.8
Slices' M7 at 0.8 um, trees        -14.2         +9.8    -128.8  -85.4      +2.0
Final, slices' M7 at 0.544 um      -1.8          +0.7    -123.7  -53.2      -6.5
=================================  ============  ======  ======  =========  ==========

Where two figures are given, the first is tex_clk and the second the reset
ports' bound to the valid and ready outputs. n/k marks a figure whose
report a later run overwrote before it was read. The runs up to "Own port
buffers" placed the netlist before the reset bypass change, and its one ECO
round still held design repair. The last four runs differ from "Regions
below the strip" in the chain ports' budget, the port nets' names and the
power grid, each of which changed the placement.

The sign-off runs of the last two layouts are summed up below.

==========================  ======================  ======================
Check                       Slices' M7 at 0.8 um    Final
==========================  ======================  ======================
Setup, SS, func             passes                  -3.2 ps, 4 ends
Electrical                  passes                  2 pins at 0.327 ns
IR drop, VDD and VSS        1.57% and 1.98%         1.49% and 1.74%
DRC deck                    216 M4.S.2, 137 M7.W.2  216 M4.S.2
Clocks (port skew)          passes                  45.2 ps, 11 of 742
Other 24 checks             pass                    pass
==========================  ======================  ======================

The final run's ECO rounds went -53.2 (trees evened), -24.0, -17.1, a
round taken back (-22.1), -6.5 with a 25 ps setup margin, and a second round
taken back (-22.0), which ended them.
