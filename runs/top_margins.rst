Top setup and hold margins
=========================

Release 1.2 signed the top off at +3.8 ps setup (routed flow +2.1 ps) and
both levels at +5.0 ps hold, against +24.5 ps setup at the top in release
1.1. The runs below start from release 1.2's layouts (commit 04c3123) and
change only the top's floorplan and the routed ECO stage of both levels.
Figures are the flow's own reports at SS unless marked as sign-off.

Cause
-----

The three worst routed paths of release 1.2 all ran through the head
registers of compressed bank 3 for slice 0 (``u_cbank3.g_head[0].addr_q``):
the request from slice 0's south edge (x = 102 um) to the head, and the
head's address on to the fill unit in the middle of the band (x = 250 um).
The bank's region held the head at its west edge (x = 401 um), 300 um from
the slice, while the head's paths inside the bank kept 43 ps or more.
Bank 0's head for slice 3 was next (17.5 ps). Slack by head on release
1.2's routed top::

    bank 3 head 0 in: 2.7   out: u_fill.read_addr 2.1   u_cbank3.slot_sent 43.5   u_cdata addr_in 54.7
    bank 0 head 3 in: 17.5  out: u_fill.read_addr 37.0  u_cbank0.slot_owner 52.7

Only 10 endpoints of that top had less than 25 ps of setup, and 28 less
than 10 ps of hold, so the routed ECO stage, which stopped its rounds once
setup kept 5 ps and repaired hold to 0 ps, was what set both margins.

Fix
---

* Each head whose slice lies three slices from its bank (bank 3's head 0
  and bank 0's head 3) gets a placement region of its own, 24 um wide,
  beside the bank's region on the side of its slice
  (``HEAD_REGION_SLICES``, ``HEAD_REGION_REACH``). The placer put both heads
  at the far edge of their region (bank 3 head 0 at x = 377 um, bank 0 head
  3 at x = 104 to 127 um).
* The top's routed ECO rounds go on until setup reaches ``SETUP_GOAL``
  (22 ps) and hold ``HOLD_MARGIN`` (10 ps), repair setup 5 ps past the goal
  and hold to the margin, and are judged by the worse distance from the two.
* The slice's rounds also run while hold is short of ``HOLD_MARGIN`` and
  repair hold to it, and setup to ``SETUP_MARGIN`` (15 ps).

The hold margin of 10 ps is sign-off's goal of 5 ps plus 5 ps. The slice's
sign-off read hold 1.5 ps worse than its flow in release 1.2 (+5.0 ps
against +6.5 ps), and hold inside a block can read 4 to 6 ps worse in flat
timing across the levels than in the block alone. Release 1.2's trial at
5 ps cost the top 0.4 ps of setup, with no setup in hand.

Runs
----

``margins_slice_1`` is the slice with the new ECO rounds. Its top run was
stopped at the tree stage, because the floorplan's pattern missed the
escaped brackets of the database's names, and no head region was made.
``margins_top_2`` is the top with both changes, on the slice views of
``margins_slice_1``. The ECO log of ``margins_top_2``::

    eco: constraints read again, setup -106.0 ps, hold -29.4 ps
    eco: round 1, setup margin 27 ps, setup -1.6 ps, hold 10.0 ps, worse of both -128.0 ps to -23.6 ps
    eco: round 2, setup margin 27 ps, setup 22.1 ps, hold 10.1 ps, worse of both -23.6 ps to 0.1 ps
    eco: 18 port registers more than 25 ps off the register mean
    eco: port registers balanced again, setup 5.8 ps, hold 10.0 ps
    eco: port register pass taken back

The slice's rounds::

    eco: round 1, setup slack 18.6 ps to 19.7 ps
    eco: round 2, setup slack 19.7 ps to 22.6 ps

The request from slice 0 into bank 3's head now takes three repeaters and
keeps 101.5 ps, and the head's address to the fill unit 130.2 ps. The
top's worst path is now the AXI master's lane select into the fill data
(``u_axi_master.id_lane[5]`` to ``u_fill.fill_data[71]``, +22.1 ps).

The figures against release 1.2 are listed below.

=============================  ==============  ==============
Figure                         Release 1.2     This change
=============================  ==============  ==============
slice setup, flow              +18.6 ps        +22.6 ps
slice hold, flow (FF)          +6.5 ps         +10.7 ps
slice cells, routed            60,747          62,835
top placed setup (5_eco)       +36.9 ps        +30.6 ps
top global route setup         -178.7 ps       -159.7 ps
top setup, flow                +2.1 ps         +22.1 ps
top hold, flow (FF)            +4.9 ps         +10.1 ps
top cells, routed              90,446          94,813
router violations              0, 0            0, 0
=============================  ==============  ==============

Sign-off timing
---------------

``signoff run signoff/LEVEL.toml --only parasitics,corners,slack,clocks,electrical,goals``
ran on each level's final layout of these runs (``build/so_timing``,
``build/so_slice_timing``; the slice's started while the top's was in its
``clocks`` check), and the flat
timing script (``scripts/flat_timing.sh``, the command of ``make
flat-timing``) ran on both final netlists. Its shift mode sessions were
stopped to keep the machine's memory free, so only the functional mode was
timed flat. Worst slack at sign-off and in flat timing is listed below.

=============================  ==============  ==============
Figure                         Release 1.2     This change
=============================  ==============  ==============
slice setup, func SS           +31.8 ps        +29.5 ps
slice hold, FF                 +5.0 ps         +10.7 ps
top setup, func SS             +3.8 ps         +28.7 ps
top hold, FF                   +5.0 ps         +10.1 ps
top hold, SS                   +17.4 ps        +28.3 ps
flat setup, func SS            +2.6 ps         +22.7 ps
flat hold, func FF             +4.9 ps         +10.1 ps
=============================  ==============  ==============

The top's worst setup at sign-off is the bound from ``tex_rst_n`` to
``rsp_valid`` (+28.7 ps, +62.9 ps in release 1.2), and its worst register
path the fill unit's read address (+40.3 ps). The worst flat path now lies
inside a slice (``g_lane2.u_lane2.s1_alpha_table[2]`` to
``g_product[2].s2_product[4]``, +22.7 ps), as the slice's own flow reads it.

The goals on both figures passed at the top::

    setup_slack_ns pass 0.028722 (at least 0.02)
    hold_slack_ns pass 0.010056 (at least 0.005)

The top's ``clocks`` check failed on port register skew, which release
1.2 passed at 34.8 ps::

    FAIL  clocks       21 of 22 items passed, 1830 s
          fail port_skew/func/SS/tex_clk: 0.041592 ns (at most 0.0357), u_ccache.u_cbank0.row_valid[182]$_SDFFE_PP0P_/CLK at 0.4452, mean 0.4868; 11 of 739 port registers over

The early registers are scan chain ends in the south band: three of bank
0's valid bits at 41.2 to 41.7 ps before the register mean and a lookup tag
register of bank 1 at 38.4 ps, by the flow's own reading of the final
layout. The port register pass after the ECO rounds found 18 registers more
than 25 ps off, and balancing them took setup from +22.1 ps to +5.8 ps, so
the pass was taken back under the new rule. A third run
(``margins_top_3``) repeated the stage from the same routed layout with the
pass limited to registers more than 30 ps off and kept wherever setup and
hold stayed at zero or more. It found 15 and ended at -8.7 ps setup, so it
was taken back too, and its final layout equals that of ``margins_top_2``
(same DEF checksum). That change is not kept.

What is open
------------

The top does not pass sign-off's port register skew limit (41.6 ps against
35.7 ps), and no repair of it was found that keeps the setup goal. The early
chain ends follow from where the chains are stitched and from the trees'
routing, which the ECO rounds change, so they are to be judged again with
the chains stitched anew. The slice passed its ``clocks`` check (port
register skew 10.1 ps, clock slew 33.7 ps) and both goals::

    setup_slack_ns pass 0.029452 (at least 0.025)
    hold_slack_ns pass 0.010698 (at least 0.005)

Only the checks named above were run. The goals check of both levels also
lists the goals whose checks were not run (power, die area, bench) as
errors, and shift mode was not timed flat.

The slice added 2,088 cells and the top 4,367. The worst hold endpoints
that the slice's rounds repaired were scan inputs, and the split of the new
buffers between shift and functional paths was not counted. Power was not
measured. The ECO scripts' comments and a blank line of the top's floorplan
script were changed after these runs and before their commit. ``make
build/tmu_top/final.odb`` on the committed scripts then redid the slice from
its ECO stage and the top from its floorplan, and gave the same final DEFs
(slice ``bf8461dc``, top ``d51db534``), so the figures above hold for the
committed flow. The third run was started through ``flow/stage.mk`` for the
top's last two stages alone.
