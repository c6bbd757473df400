Gated branches after routing
============================

Release 1.2 balances every clock gate's branch against the level's tex_clk
register mean at the tree stage, on placement estimates. After routing, on
extracted wires, 28 of the top's 124 branches stood more than 15 ps after
the mean, all of them in the south band (the compressed banks and the fill
unit), and 2 of the slice's 36 branches stood outside 15 ps. The top's port
register skew was 34.8 ps at sign-off against the specification's 35.7 ps.

Every run below was made from commit 04c3123 with 4 threads, both levels
from the floorplan, and its scripts are described here rather than kept,
but for run 4, which is this branch's first commit. Release 1.2's own
figures come from its build, which ran with 8 threads.

======  ===============================================================
Run     Change against release 1.2
======  ===============================================================
1       trunks on M5 and M6 at the slice, M6 and M7 at the top, with a
        rule of double width and spacing (stopped after the slice)
2       trunks on M6 and M7 at the top, estimated there at the tree
        stage, and gate outputs as clock nets at both levels
3       run 2's gate outputs, trunks on M4 and up as before, and the
        extraction rules in the tree stage's estimate (stopped in the
        top's ECO stage)
4       gate outputs as clock nets, tree balance to 5 ps in two passes,
        routed trim past 10 ps (commit beb7a50)
5       run 4, a chain whose last buffer overshoots losing that buffer,
        and the extraction rules in the tree stage's estimate
======  ===============================================================

Cause
-----

The routed top of release 1.2 (``7_route``, before the ECO stage) was
timed twice with the flow's own procedures, once on placement estimates as
the tree stage times it and once on its extraction. The register mean moves
little, but the two bands move apart (extracted less estimated latency, slow
corner):

=====================================  =========  =================
Clock pins                             Count      Drift
=====================================  =========  =================
tex_clk registers, mean                17,594     -10.8 ps
registers of the south band (y < 70)   3,311      +12.2 ps
registers north of it                  14,283     -16.1 ps
slices' clock pins                     4          +4.0 to +10.3 ps
=====================================  =========  =================

Split at each gate's clock pin, the 36 south band branches drift 6 to 28 ps
(20 ps on the mean) above the gate and -4 to +9 ps below it. The gap lies in
the trunk, spread over its ten or so buffer stages in the south band, each
a little slower than its estimate, while each stage in the north is a
little faster. On the way to bank 2's head slot 1, the net from
``clkbuf_2_1_0`` runs 105.9 um against a 85.0 um Manhattan tree, 37 um of it
on M4 round the SRAMs, and the edge at the next buffer is 63.2 ps extracted
against 43.2 ps estimated. In the north, the trunks run on M6 and M7 with
12% less capacitance than the estimate gives them.

The routed clock nets of release 1.2 compare as follows (lengths from the
DEF, capacitance and resistance from the extraction):

================  =====  =========  =======  ==========  ==========  ========
Nets              Count  Routed     Routed   M6 and M7   fF/um       ohm/um
                         length     / tree
================  =====  =========  =======  ==========  ==========  ========
south trunks      207    3,993 um   1.03     44%         0.153       27.7
north trunks      596    17,184 um  0.95     55%         0.139       25.5
south leaves      332    4,068 um   0.80     1%          0.194       71.0
north leaves      1,373  27,729 um  0.92     1%          0.156       53.3
================  =====  =========  =======  ==========  ==========  ========

Every trunk that the tree builder made carries its rule (double spacing),
and only 21 nets made by hand (delay chains and SRAM gate buffers) go
without it. Leaves, the nets at register clock pins, route on the signal
layers, because the router gives the clock layers only to nets that reach
no register or macro clock pin.

Three causes were ruled out by runs:

* Layers. Run 2 routed the top's trunks on M6 and M7 only and estimated
  them there; 81% of the south trunks' wire moved to M6 and M7, and the two
  bands still drifted +11.3 and -15.1 ps.
* A double width and spacing rule on the trunks (run 1, slice only). The
  estimate halves a wide wire's resistance, the extraction does not (25.8
  ohm/um against 23.6 on the tree's own rule): the estimate put the mean
  19.6 ps early. It was dropped.
* Wire values for clock nets. The router prices trunks by the layers they
  will be routed on and ignores ``set_wire_rc -clock``, and the leaf stage
  drifts by under 2 ps in either band.

What remains is the estimate's per-layer values, one for every region.
Estimated with the extraction rules (the router's own command, not part of
the flow), run 2's routed top drifts +9.2 ps in the south and +1.0 ps in
the north, a split of 8 ps where the plain values give 26 ps. Run 3 built
and balanced its trees on the rules, and its routed top still split by
14 ps (+17.6 and +3.3 ps). The south's remaining drift is the detours and
the denser surroundings of its trunks, which no placement estimate sees.

The slice's late branch had a different cause. An SRAM gate's output net
comes from synthesis as a signal net, and the route stage's repair put a
buffer on bank 0's (``wire10648``), 22 ps below the gate, so the branch came
out 18.7 ps late.

Fix
---

The flow changes kept are these:

* Each clock gate's output net is a clock net from the tree stage on, so
  that repair leaves it alone and the router treats it as a trunk.
* The tree stage balances each gated branch to within 5 ps (10 before), and
  balances once more after legalization. One gate's edits move the gates on
  its tree nets: in run 2 a branch left 6.9 ps late ended 16.2 ps late.
* The routed ECO stage cuts a gate's chain while its branch is more than
  10 ps late (it cut only past 20 ps).

Results
-------

The gated branches at the slow corner, in ps after the level's tex_clk
register mean (tree stage on placement estimates, routed on the final
extraction), with the count outside 15 ps, and setup and hold from the
flow's reports:

=========  ==================  ==================  ===============  ===============
Slice      Tree stage          Routed              Setup, tree /    Hold, tree /
                                                   final            final
=========  ==================  ==================  ===============  ===============
1.2        -9.8 to 12.7, 0     -21.7 to 18.7, 2    +3.2 / +18.6     +10.0 / +6.5
run 1      not kept            -19.8 to 7.0, 1     +4.2 / +24.0     +10.0 / +7.0
run 2      -6.7 to 12.3, 0     -10.3 to 8.8, 0     +11.8 / +31.5    +10.0 / +9.2
run 3      -9.6 to 15.9, 1     -5.1 to 13.9, 0     +0.2 / +25.4     +9.5 / +6.8
run 4      -3.0 to 12.4, 0     -10.4 to 10.5, 0    +2.5 / +15.9     +10.0 / +7.3
run 5      -7.1 to 11.6, 0     -6.6 to 7.2, 0      +7.8 / +25.3     +10.0 / +4.5
=========  ==================  ==================  ===============  ===============

At the top the port register skew is the largest distance of the 742 port
registers from the mean on the final extraction, by a query with the flow's
own procedures (it read 33.0 ps on release 1.2, where sign-off read
34.8 ps):

=========  ==================  ==================  ========  ===============  ===============
Top        Tree stage          Routed              Port      Setup, tree /    Hold, tree /
                                                   skew      final            final
=========  ==================  ==================  ========  ===============  ===============
1.2        -7.5 to 19.1, 1     -12.3 to 34.1, 28   33.0      +4.2 / +2.1      +10.0 / +4.9
run 2      -13.5 to 16.2, 1    -20.2 to 42.5, 33   48.0      +2.0 / +8.4      +9.5 / +7.6
run 3      -27.9 to 13.9, 3    -9.9 to 29.1, 11    not run   +14.3 / stopped  +10.0 / stopped
run 4      -6.2 to 17.9, 2     -22.1 to 32.5, 17   21.7      +3.8 / -3.4      +10.0 / +7.8
run 5      -27.3 to 17.2, 11   -15.9 to 45.8, 14   28.6      -0.0 / +12.2     +9.8 / +8.2
=========  ==================  ==================  ========  ===============  ===============

A second build of the kept branch (commit 2cd931d, which changes only a
comment) wrote the same tree stage, balance and final reports at both
levels as run 4.

Run 4's routed ECO stage on the top (its ``8_eco`` log)::

    eco: trees evened out, setup -117.0 ps, hold -34.2 ps
    eco: 15 port registers more than 25 ps off the register mean
    eco: balance pass 1, worst chain 56.9 ps off
    eco: 1 port registers more than 25 ps off the register mean
    eco: balance pass 2, worst chain 27.2 ps off
    eco: round 2, setup margin 10 ps, setup -3.4 ps, hold 7.9 ps, worse of both -38.6 ps to -3.4 ps
    eco: 0 port registers more than 25 ps off the register mean

Run 3's routed figures are those after the ECO stage's balance passes
(``8_eco_balance``), where its port register pass found no register more
than 25 ps off; the run was stopped when its first repair round lost 69 ps.
Run 4's final setup misses by 3.4 ps on three south band endpoints (fill
data from the AXI master, bank 3's data into slice 0 and its tag memory),
where release 1.2's rounds ended at +2.1 ps. Run 5 closed setup at
+12.2 ps and left the fewest routed misses, but its last port register
pass lost setup and was taken back, which left one port register
(``u_cbank2.lookup_tag[14]``) 28.6 ps late.

What is open
------------

The slice meets the aim in run 4, which is kept: every gated branch stands
within 15 ps of the mean at the tree stage and routed. The top does not.
Run 4 cuts the routed misses from 28 to 17 of 124 and brings the port
register skew to 21.7 ps, within the 25 ps aimed at, but 17 south band
branches still stand up to 32.5 ps late, two branches stand 17.9 ps late
at the tree stage, and the final setup misses by 3.4 ps.

The south band's trunks remain slower against the north's than any
placement estimate with one value for each layer can tell. The extraction
rules in the tree stage's estimate halved that split in run 3, but the
command is the router's own, so it belongs in the layout hooks, which this
branch does not change. Note that ``timing.tcl`` sources the platform's
``setRC.tcl``, which sets the plain values again: in runs 3 and 5 the trees
were built and balanced on the rules, and the repair and the tree stage's
report ran on the plain values, which is why their tree stage columns
above show branches up to 27.9 ps off. A hook has to keep the rules in
force past that point before its tree stage report can be read. Chains
that overshoot losing their last buffer (run 5) were not judged apart from
the rules and are not kept. Run 5 also shows that the rules alone do not
reach the aim: 14 branches stay outside 15 ps routed, up to 45.8 ps late.

Not checked: sign-off's own port register skew (the clocks check, which
took 26 to 38 minutes a run on this top before) and every other sign-off
check, the fast corner's gate table, equivalence and the testbench on the
new netlists. The function and the registers are untouched; only clock
buffers and the clock type of the gates' output nets change.

Release 1.3 took only the first of the three flow changes above, the gates'
outputs as clock nets. The commits named in this record stay on the branch
``try-gate-balance-trim``. Built together with the other changes of release
1.3, the tighter balance with the deeper trim left 11 of the top's branches
early by up to 31.3 ps and the slice's setup at +20.3 ps (run record
integration_1_3).
