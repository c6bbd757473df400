.. ============================================================================
.. integration_1_3.rst
.. Release 1.3's changes brought together at both levels
.. ============================================================================

========================================
Release 1.3 changes brought together
========================================

Four changes were made apart from one another on release 1.2's layouts: the
held abstract with spare cells (run record abstract_spares), the scan chains
stitched by clock branch with a planned scan_en tree (scan_branches), the
far head regions with the routed ECO's hold margin and setup goal
(top_margins), and a tighter balance of the gated branches
(routed_gate_balance). They were then built together from the floorplan at
both levels, with 8 threads. The figures below are the flow's own, at SS on
its extraction; the gate columns count the gated branches whose mean stands
more than 15 ps off the level's register mean after routing
(``scripts/clock_balance.py --gates``).

==================  ========  ============  ==========  ============  ============  ============
Run                 Commit    Slice setup   Slice hold  Top setup     Top hold      Gates off,
                              (ps)          (ps)        (ps)          (ps)          slice / top
==================  ========  ============  ==========  ============  ============  ============
release 1.2         4e24741   +18.6         +6.5        +2.1          +4.9          2 / 28
integrate_1         19cc0ad   +31.4         +9.6        +27.4         +11.9         3 / 4
integrate_2         b6dc30c   +20.3         +10.2       +30.7         +11.8         0 / 11
integrate_3         e7e4a5a   +24.3         +9.4        +20.1         +11.6         1 / 10
==================  ========  ============  ==========  ============  ============  ============

integrate_1 holds the first three changes. Its slice had one memory
branch (``u_dq0``) 39.3 ps late after routing, 27.3 ps later than at the
tree stage. The route stage's repair had put a buffer on the gate's output,
which synthesis leaves as a signal net. integrate_2 added the tighter
balance as a whole: the slice's branches all came within 15 ps, but its
setup fell to +20.3 ps, and at the top 11 branches, all in the south band,
now came out early (down to -31.3 ps), because the routed trim cut each
late chain to the mean on the first extraction and the later rounds moved
the trunk above the gates. integrate_3 keeps only the cause of the slice's
late branch: the gates' outputs are marked as clock nets at the tree stage.
The slice's worst branch is then -15.1 ps, and the top's slack fell to
+20.1 ps with 10 branches early. The slice's views changed with it, and the
top, placed again from them, drew a different layout, so the top's change
from integrate_1 is the spread between layouts rather than an effect of
the fix.

The south band's branches moved late in release 1.2 and early in
integrate_2 and integrate_3, so the drift has no fixed sign. Its cause is
in the trunk above the gates (run record routed_gate_balance). The top's
gated branches are therefore not all held within 15 ps, and release 1.3
lists them as a known limitation.

Two trials on the top's ECO rounds were stopped and not kept:

* Design repair after each round's hold repair, on the round's own
  estimate, found no pin over its limit, and rounds 1 to 4 repeated
  integrate_3's exactly. The pins over their limits appear only once the
  round is rerouted: in integrate_3 one round reached +32.6 ps setup and
  +11.3 ps hold and was taken back for two such pins.
* A round of design repair on extracted wires after any round that left a
  pin over its limit took setup to -160.8 ps and -116.8 ps in rounds 3 and 4,
  both taken back, and round 5 ended at +15.5 ps. Design repair on extracted
  wires buffers far more nets than the estimate does.

The release was built from integrate_3's flow (commit 5ac20aa holds the same
flow and later documents).

Sign-off's timing checks were run on integrate_3's top before the release
run (``signoff run signoff/tmu_top.toml --only parasitics,slack,corners``,
then ``--only clocks``): setup +34.5 ps and hold +11.0 ps, and the port
register skew at func SS 23.7 ps (``u_ccache.u_fill.tex_alive`` 23.7 ps
before the mean of 601.9 ps), 0 of 742 port registers over, against 41.6 ps
on the top of run record top_margins. The flow's own figure, +20.1 ps, reads
setup 14.4 ps lower than sign-off here.

Not run on integrate_1 and integrate_2: sign-off and the flat timing.
