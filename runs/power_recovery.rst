Power recovery at the hit workload
==================================

Release 1.1 drew 86.48 mW at the slice and 464.69 mW at the top, at TT on
the hit workload, counting each slice at its own figure (release 1.1 record
run, run record ``release_1_1``). The goals of release 1.2 are a quarter
less at both levels: 64.5 mW and 348 mW, set on ``power_mw`` in the
project's own sign-off configurations. Function, latency (23 cycles at
interior, edge and corner) and throughput (4.000 samples per clock) stay as
they are.

Cause
-----

``scripts/power_breakdown.py`` splits the power check's instance table by
class and by unit (run record ``power_breakdown``). In release 1.1 each
level's twelve macros drew 3.77 mW each at their clock pins, 45.21 mW per
level, because the kit's views charge 1.345 pJ at every clock edge whatever
the chip enable, and every macro clock ran free. In the workload the quad
banks' chip enables are high in about 25% of cycles, the tag banks' in 16%
to 19% and the compressed cache's in 2%. At the top, the four descriptor
copies (7,232 ungated flip-flops, 12.26 mW) load only on APB writes, and the
lane FIFOs (3,492 ungated flip-flops, 5.96 mW) load each entry in at most a
quarter of the cycles. The check adds the specification's fixed 30.0 mW for
each level's macros (3 mW for each 256x64 and 1.5 mW for each smaller
macro), which is not a target.

Fix
---

The measures below were taken, each for the reason given. All three RTL
measures landed in one commit (d326987) and were measured together, so
each measure's share is read from its class and units.

==============================  ==========================================  =============================
Measure                         Change                                      Units it moves
==============================  ==========================================  =============================
Macro clocks gated              each memory wrapper clocks its macros       macro clock pins, ``u_dq*``,
                                through a gate enabled by the chip enable   ``u_dtag*``, ``u_cbank*``
                                (test enable scan_en)
Descriptor registers gated      one gate for each descriptor of each        ``g_desc``
                                copy, enabled by its write
FIFO entries gated              one gate for each entry of the lane,        ``g_lane``, ``u_rsp_join``
                                result and tag FIFOs, enabled by its push
Gated branches balanced         the tree stage balances every gate's        clock tree
                                branch, the gate of each memory wrapper
                                placed at its macros' clock pins with a
                                BUFx12 at each pin
==============================  ==========================================  =============================

The clock tree's own share was not reduced further. With the gates in, the
tree fell from 10.98 mW to 4.82 mW at the top and from 1.98 mW to 1.83 mW at
the slice (development run below), since the buffers behind a gate toggle
only when it opens. Fewer or smaller tree buffers were not tried in this
release: the gated branches' balance rests on the tree's buffers, and each
tree change moved the top's hold buffers at the tree stage by thousands.
The slice's footprint skid buffer (435 ungated flip-flops, 0.76 mW) was
left ungated, because it loads in most cycles of the hit workload.

The withdrawn shape's name
--------------------------

The bank wrapper ``tmu_sram_256x128`` is now ``tmu_sram_pair_256x64``,
which the memory wrappers' gates changed anyway. With no module naming the
shape, ``scripts/check_no_256x128.sh`` reads every folder of the build, the
equivalence checker's included. In the development run it passed on 330
files. It was run once on the platform copy and a folder holding a copy of
the top's synthesized netlist with a module ``tmu_sram_256x128_copy_holder``
added::

    $ sh scripts/check_no_256x128.sh build/kit /tmp/n256
    check_no_256x128: /tmp/n256/stages/top.v
    check_no_256x128: FAIL, 256x128 found
    exit 1

Equivalence of both routed netlists to the RTL (EQUIVALENT at both levels
in the release run) covers the rename.

Runs
----

Every run below built both levels from synthesis at 8 threads. Figures of
the flow are its final stage on its own extraction at SS.

The development run is ``make signoff`` in the working copy at commit
6608399 (RTL of d326987, flow of 36ee408). The flow ended the slice at
+24.8 ps setup and +6.4 ps hold and the top at +1.9 ps and +5.6 ps, with no
router violation. The power check read 50.97 mW at the slice (20.97 mW of
instances and 30.0 mW for the macros) and 253.74 mW at the top, both under
their goals. The run failed on these items, each fixed by a later commit:

==============================  ===============================================  ==========
Item                            Cause                                            Fix
==============================  ===============================================  ==========
slice electrical, port buffer   the port ``blk_valid[2]`` kept only a buffer     ca4ab69
at ``blk_valid[2]``             that timing-driven placement had put there,
                                and a repair at the tree stage removed it,
                                leaving a clock gate's enable on the port
top rtl (stopped)               the gated FIFO entries and descriptor words,     e399dee
                                written as arrays on several gated clocks,
                                became 21 memory cells that the register
                                pairing cannot read
top ir (stopped)                the die follows the synthesized area and         4e24741
                                shrank to 504.8 x 269.7 um, so the committed
                                feed points missed the M9 straps
top clocks, port register       a scan chain's first flip-flop
skew 41.6 ps                    (``u_fill.request[3]``) stood 41.6 ps early      86e75ef,
                                against the 35.7 ps limit, 2 of 737 over         9e29f95
flat timing, shift SS           scan_en reached an APB register through 26       open
-701 ps                         buffers (3.13 ns against the 2.5 ns bound
                                between tex_clk and apb_clk)
==============================  ===============================================  ==========

The same run's top needed 7,329 hold buffers at the tree stage against
3,009 in release 1.1, most on shift paths between gated and free branches,
and the next placement stopped at the limit of 10% of the cells (raised to
20% in commit fc69d67).

A trial that repaired hold to 5 ps in the routed ECO rounds of both levels,
to keep more hold margin, changed nothing at the slice (its hold stood at
+6.4 ps before the rounds) and ended the top at -0.4 ps setup and +7.4 ps
hold, against +1.9 ps and +5.6 ps without it. It was not kept.

The release layout (commit 4e24741) ends the slice at +18.6 ps setup and
+6.5 ps hold and the top at +2.1 ps and +4.9 ps, with no router violation.
At the top the port register pass of the routed ECO stage moved twelve
registers up the tree in its first pass. The pass after the ECO rounds found
two chain ends (``u_fill.request[2]`` and ``[3]``) 33 ps early, and the
buffer chains that brought them to the mean cost 32.9 ps of setup, so it was
taken back. Gated branches against each level's register mean at SS
(``scripts/clock_balance.py --gates``, 6_cts and final gates reports):

=====  =====  ==================  ==================  =============================
Level  Gates  Tree stage          Routed              Branches more than 15 ps off
=====  =====  ==================  ==================  =============================
slice  36     -9.8 to +12.7 ps    -21.7 to +18.7 ps   0 at the tree, 2 routed
top    124    -7.5 to +19.1 ps    -12.3 to +34.1 ps   1 at the tree, 28 routed
=====  =====  ==================  ==================  =============================

The top's late routed branches are all in the south band: the compressed
banks' head, bus and memory gates and the fill gates come out 16.5 to
34.1 ps late on extracted wires, where the tree stage put them between
-4.0 and +9.3 ps. They have no buffer chain
for the ECO stage to shorten, and moving gates up the tree on the routed
level lost setup in release 1.0's trials (run record top_gate_balance), so
they stay as they are.

The power by class at each step, in mW of the instance table, is listed
below (the check's ``power_mw`` adds 30.0 mW at each level, and at the top
each slice at its own figure).

================  ============  ============  ============  ============  ============  ============
Class             Slice 1.1     Slice dev.    Slice 1.2     Top 1.1       Top dev.      Top 1.2
================  ============  ============  ============  ============  ============  ============
macro clock pins  45.21         10.32         10.32         45.21         0.89          0.89
macro data pins   0.57          0.39          0.39          0.05          0.02          0.02
registers         3.54          3.50          3.52          25.78         7.94          7.98
clock tree        1.98          1.83          1.85          10.98         4.82          6.46
clock gates       0.08          0.08          0.08          0.07          0.21          0.19
logic             3.43          3.18          3.25          4.93          4.20          4.18
leakage           1.67          1.66          1.67          1.75          1.79          1.80
total             56.48         20.97         21.07         88.78         19.88         21.53
power_mw          86.48         50.97         51.07         464.69        253.74        255.83
================  ============  ============  ============  ============  ============  ============

The top's ``power_mw`` fell by 208.86 mW, from 464.69 mW to 255.83 mW
(45%), and the slice's by 35.41 mW (41%). Under the kit's macro model the
macro clock pins give 183.88 mW of the top's recovery (88%): 34.89 mW in
each of the four slices and 44.32 mW in the top's own macros. A real
macro's idle clock power depends on its own views. The descriptor copies
gave 11.88 mW and the lane FIFOs 4.98 mW.

The top's clock tree class rose from 4.82 mW in the development run to
6.46 mW in the release layout, which has 2,376 tree buffers against 2,167.
The difference between the two placements was not analysed.
