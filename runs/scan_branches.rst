Scan chains by clock branch, and a planned scan_en tree
=======================================================

Release 1.2 gave each memory wrapper, each descriptor word and each FIFO
entry a clock gate, and the top's hold buffers at the tree stage rose from
3,009 in release 1.1 to 7,273 (release layout, commit 4e24741). This record
covers the scan side of that rise, and the distribution of ``scan_en``.

Cause
-----

The stitch stage cut each domain's flip-flops into vertical stripes and
ordered each stripe by location, whatever clock gate stood behind each
flip-flop. A query of the release layout's ``3_stitch`` database against its
``scan_chains.txt`` counted the steps at which a chain passes from one clock
branch to another (a gate's branch, another gate's, or the free tree):

=========  =========  ===========  =========
Level      Flops      Gated flops  Crossings
=========  =========  ===========  =========
slice      9,565      8,224        3,206
top        18,169     15,261       11,337
=========  =========  ===========  =========

Each crossing is a shift path between two branches that share only the top
of the tree. At the top, hold repair of the tree stage found 4,488 endpoints
and inserted 7,223 buffers. Of the hold cells that drive an endpoint
directly, 4,202 drove a scan input (SI) and 781 a data input.

``scan_en`` had no plan. Timing-driven placement and design repair built its
tree as they built any net of 18,000 loads, and the routed release layout
reaches its loads through up to 26 repeaters at the top and 13 inside the
slice. In the development layout of release 1.2, flat timing in shift mode at
SS failed by 701 ps on a path of 26 buffers to an apb_clk register (3.13 ns
against the 2.5 ns bound between tex_clk and apb_clk, run record
``power_recovery``). The release layout passed shift SS setup at +200.1 ps
(run record ``release_1_2``).

Fix
---

``flow/lib/stitch.tcl`` now orders the chains by clock branch. Each gate's
flip-flops form one run in one chain, and a chain holds its runs back to
back between a head and a tail of free-tree flip-flops, so a chain with k
gates crosses between branches k + 1 times. Gates are dealt to the chains
from west to east by their centres, in runs whose boundaries follow the
gated share of the stripes (least squares), and the free flip-flops make up
each chain to the length that equal stripes gave. At the slice the largest
gates (505 to 548 flip-flops) do not fit runs from west to east, so there
the largest gate goes first to the chain with room whose stripe centre is
nearest. A gate's flip-flops follow a nearest-neighbour tour. The chain ends
are chosen as before (the ungated flip-flop nearest each scan port at the
top, the first and last ungated one at the slice). Chain count and lengths
are unchanged: 8 chains of at most 1,196 at the slice, and at the top 12
tex_clk chains of at most 1,466, one fab_clk chain of 501 and one apb_clk
chain of 80.

``flow/lib/scan_enable.tcl`` builds the ``scan_en`` tree in the placement
stage, after timing-driven global placement and the port buffers, and before
design repair. It is sourced from ``flow/lib/place.tcl`` by one added line.
It takes out the buffers and inverter pairs that placement left on the net,
puts a root buffer at the pin (at the slice, the port buffer is the root)
and builds one branch each for:

=================  ===============================  ======================
Branch             Loads                            Bound in shift mode
=================  ===============================  ======================
apb                the apb_clk registers            2.5 ns from tex_clk
north, south       every other load, split at the   5 ns shift period
                   middle of the die
each slice         the slice's scan_en pin          5 ns shift period
=================  ===============================  ======================

Leaves drive at most 24 loads in 15 um bins (BUFx4f), nodes at most 12 in
bins three times larger (BUFx8), and a head (BUFx12f) drives each branch.
Any connection longer than 60 um gets BUFx12f repeaters, so that design
repair has no long wire to buffer. The tree's cells are kept from repair
(``set_dont_touch``) and join the placement group of the region they stand
in. At the time of these runs the stage checksum in ``flow/flow.mk`` did not
list the new file, so the runs below deleted ``4_place.sum`` by hand where
needed; the placement stage's checksum now includes it.

Runs
----

Each run rebuilt both levels from the stitch stage at the flow's pinned 8
threads (the Makefile overrides ``NUM_CORES``). Run 1 had the new chains and
a first tree in which the apb_clk registers were not found (names compared
without their escapes, so 4 of 80 took the apb branch) and in which the
root was the buffer that placement had left on the port. Run 2 mended the
first and was stopped in its routed ECO rounds, its first two rounds taken
back at -82.6 ps. Run 3 mended the root and shortened the repeater spacing
from 80 to 60 um, after run 1's heads had picked up ``max_length`` buffers
from design repair. Run 3 is the committed state. The slice gave the same
figures in runs 1 and 2.

Hold cells (instances named ``hold*`` in each stage's DEF) are listed below;
at the top, the routed stage repairs no hold, so its count is the tree
stage's.

================  =========  =========  =========  =========
Level, stage      Release    Run 1      Run 2      Run 3
                  1.2
================  =========  =========  =========  =========
slice, tree       3,654      2,109      2,109      2,171
slice, routed     4,659      3,124      3,124      3,236
slice, ECO        4,659      3,124      3,124      3,236
top, tree         7,273      3,664      3,388      3,034
top, routed       7,273      3,664      3,388      3,034
top, ECO          9,951      4,670      stopped    3,475
================  =========  =========  =========  =========

Release 1.1 had 3,009 at the top's tree stage. In run 3 the tree stage's
hold repair found 1,060 endpoints at the top (release 1.2: 4,488) and 1,256
at the slice (2,649). Of the hold cells that drive an endpoint directly,
those on scan inputs fell from 4,202 to 191 at the top and from 1,654 to 220
at the slice. Most of what is left drives data inputs (654 at the top, 587
at the slice), which the chain order does not reach.

Timing of each stage (setup WNS, setup TNS, hold WNS, in ps, from
``reports/<stage>.timing.rpt``):

================  ====================  ====================  ====================
Level, stage      Release 1.2           Run 1                 Run 3
================  ====================  ====================  ====================
slice, placed     -37.2, -909.6, +22.8  -48.3, -1359.6, +25.8 -38.9, -1299.5, +25.8
slice, tree       +3.2, 0, +10.0        +0.5, 0, +10.0        +3.5, 0, +9.6
slice, global     -78.5, -1313.5, +1.4  -32.8, -898.3, +4.6   -41.9, -924.0, +3.9
route
slice, final      +18.6, 0, +6.5        +26.3, 0, +9.8        +24.0, 0, +9.7
top, placed       -241.4, -61392, +1.6  -189.9, -61967, +3.6  -135.1, -28336, -7.1
top, tree         +4.2, 0, +10.0        +0.9, 0, +10.0        +11.3, 0, +10.0
top, global       -178.7, -46618,       -251.7, -85086,       -230.0, -49835,
route             -25.1                 -32.4                 -37.9
top, routed       -90.5, -7585, -17.7   -110.3, -8017, -14.3  -130.3, -9481, -13.8
before ECO
top, final        +2.1, 0, +4.9         -14.4, -22.2, +9.2    +11.4, 0, +3.9
================  ====================  ====================  ====================

Run 2 gave -175.9 ps at the top's global route and -81.9 ps before the ECO
rounds. Both levels ended with no router violation in runs 1 and 3. The
cell area at the routed ECO stage fell from 9,113.9 to 8,988.0 um2 at the
slice and from 13,781.2 to 13,304.7 um2 at the top (run 3).

The worst paths of the top's routed layout before the ECO rounds are the
block bus from a compressed bank to a far slice in every run (release 1.2:
bank 3 to slice 0 at -90.5 ps; run 3: bank 0 to slice 3 at -130.3 ps), with
small drivers on long wires and no scan cell on them. The top's TNS at
global route ran from -37.3 ns (run 2) to -85.1 ns (run 1) against
-46.6 ns in release 1.2, and run 1 ended 14.4 ps short where run 3 ended
11.4 ps over, with the same chains. The change does not by itself recover
the block bus: the gain at placement (-135.1 ps against -241.4 ps in run 3)
does not survive global route.

Crossings left
--------------

Run 3 leaves 129 crossings at the top and 36 at the slice. A query of each
level's ``6_cts`` database (placement estimates) gave the clock arrival at
the receiving flip-flop less that at the sending one, at each crossing:

=======  =========  ===================  ===================  ==============
Level    Crossings  Skew, SS             Skew, FF             Hold cells
=======  =========  ===================  ===================  ==============
slice    36         -14.2 to +12.3 ps    -7.8 to +10.0 ps     6 at 6 steps
top      129        -15.5 to +17.0 ps    -16.0 to +16.6 ps    31 at 27 steps
=======  =========  ===================  ===================  ==============

Every gated branch is balanced to the tex_clk register mean at the tree
stage, so the skew at a crossing stays within about 17 ps. That is a delay
cell's work: the crossings are repaired by the tree stage's hold repair with
its delay buffers (``HOLD_BUF_CELL``, BUFx2 and BUFx4 were used), one or two
a step. A lockup latch would be the means for a skew near half the shift
period, which no crossing comes near. The floorplan check also traces a
chain from SI to QN through repeaters only, and would not pass a latch.

scan_en
-------

In run 3 the top's tree has 994 cells from the placement stage, and design
repair took none of them out. The routed layouts reach every ``scan_en``
load through at most 15 repeaters at the top (release 1.2: 26) and 9 in the
slice (13), counting the slice's port buffer and the hold cells that repair
put ahead of a few loads. The apb branch is four cells deep::

    500.0 1075.3 v input external delay
      5.0 1080.3 v scan_en (in)
     32.6 1112.9 v scan_en_root/Y (BUFx12f_ASAP7_75t_R)
     56.1 1169.0 v scan_en_apb_repeat1/Y (BUFx12f_ASAP7_75t_R)
     45.0 1214.0 v scan_en_apb_head/Y (BUFx12f_ASAP7_75t_R)
     73.2 1287.3 v scan_en_apb_l0_1/Y (BUFx4f_ASAP7_75t_R)
      2.7 1290.0 v u_apb_slave.prdata[4]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
   2500.0 2500.0   max_delay
    -76.3 2423.7   library setup time
         1133.7   slack (MET)

The worst ``scan_en`` paths in flat timing, shift mode at SS, are listed
below. They come from a session of the flat timing script with reports of
the paths from ``scan_en`` added (not committed). Run 3's apb figure is also
the worst path of ``make flat-timing``, and the release layout's is its
release run's shift SS figure.

=======================  ==========  ====================  ====================
Endpoints                Bound       Release 1.2 layout    Run 3
=======================  ==========  ====================  ====================
apb_clk registers        2.5 ns      +200.1 ps             +1,133.7 ps
tex_clk, top and slices  5 ns        +1,635.8 ps           +3,242.9 ps
fab_clk registers        5 ns        +3,395.7 ps           +3,669.6 ps
=======================  ==========  ====================  ====================

In both layouts the worst tex_clk path ends inside slice 0 at a clock
gate's test enable. Its arrival fell from 3,650.6 ps to 2,063.0 ps after
the clock edge (with the mean clock arrival of 575.3 ps and the 500 ps input
delay in run 3). In run 3 the path runs through the root, four repeaters and
the head of the slice's branch to the slice's port buffer (1,399.2 ps), and
inside the slice through its own root's repeaters, head and three levels.
The tree stage's repair still put an inverter pair (``rebuffer6413`` and
``rebuffer6414``, INVx1, 214 ps) between a slice leaf and that gate, so the
tree is not quite closed to repair: the leaf nets themselves are not kept.

Checks
------

All on run 3's layouts, in this working copy:

=====================================  =======================================
Check                                  Result
=====================================  =======================================
``make scan-shift``                    slice 8 chains, 9,565 flip-flops; top
                                       46 chains, 56,429 flip-flops, longest
                                       1,466; SCAN PASS at both levels
``scripts/check_floorplan.sh``         slice 1,087 and 1,113 checks, top 1,555
(1_floorplan, 5_eco)                   and 1,600 checks, 0 failed; chains
                                       8 and 14, longest 1,196 and 1,466
``make flat-timing``                   func SS setup +12.1 ps, hold +15.7 ps;
                                       func FF hold +3.9 ps; shift SS setup
                                       +1,133.7 ps; shift FF hold +3.9 ps;
                                       0 failing, 0 unconstrained endpoints
=====================================  =======================================

Release 1.2 read func SS +2.6 ps, func FF hold +4.9 ps and shift FF hold
+4.9 ps on the same checks. Run 1's layouts also passed the scan shift
simulation at both levels, and its shift sessions gave +796.2 ps at SS,
on a path to an apb_clk register through the south branch and two
``max_length`` buffers of design repair.

Not checked
-----------

No sign-off check ran on these layouts. The chain ends changed, and a
chain's first and last flip-flops are port registers at sign-off, so the
port register skew (release 1.2: 34.8 ps against 35.7 ps at the top) is
unchecked. Equivalence was not run; the change adds and removes buffers on
``scan_en`` and reconnects SI pins only. The top's final hold fell from
+4.9 ps to +3.9 ps with the flow's hold margin unchanged, and its
setup at the final stage moved between -14.4 ps and +11.4 ps over two full
runs with the same chains, so one run does not settle the top's setup.
