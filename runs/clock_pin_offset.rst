Offset between the tex_clk and fab_clk pins
===========================================

Both clocks are created at their ports from time zero, with each clock's own
uncertainty and nothing between them, so no run of release 1.3 timed an
offset between the two pins. The paths between the two clocks are register
to register inside the top: the fab_clk toggle that ``tmu_fab_phase``
samples on every tex_clk edge, the fill unit's read request that the AXI
master's request skid buffer takes on fab_clk, and the AXI master's beat
register into the fill unit's data register on tex_clk. Read through the
RTL, a fab_clk edge that comes earlier than the toggle path's hold slack
makes the tex side read the fab side as in reset once every fab_clk cycle,
clear the banks' sent flags and send every waiting miss again.

1 Paths on release 1.3's layout
-------------------------------

The routed top of release 1.3 (build of commit a0c1f17, flow final timing,
slow corner for setup and fast for hold) gave the slacks below with
release 1.3's constraints, query script ``report_checks -from [get_clocks A]
-to [get_clocks B]`` on the final database and its parasitics.

==================  ==========  ==========  ============================================
Direction           Setup (ps)  Hold (ps)   Worst endpoint
==================  ==========  ==========  ============================================
tex_clk to fab_clk  +143.0      +53.6       request skid buffer data (hold)
fab_clk to tex_clk  +41.8       +35.2       fill unit gate enable (setup), fill_data (hold)
==================  ==========  ==========  ============================================

A fab_clk that is early shortens hold from fab_clk to tex_clk and setup from
tex_clk to fab_clk, and a late one the other two. The fill unit's data
register bounds the offset from both sides: an offset of O takes O from its
setup (+41.8 ps) when fab_clk is late and from its hold (+35.2 ps) when it
is early, and a delay cell that mends one costs the other about twice as
much at the slow corner as it gives at the fast one. 50 ps was tried on
paper first and rejected for that reason. 20 ps leaves about 20 ps of each
without repair, equal to the top's setup goal.

2 Constraint
------------

The functional constraints of the top set inter-clock uncertainty between
tex_clk and fab_clk in both directions, for setup and hold, at each clock's
own uncertainty plus 20 ps (``set_clock_uncertainty -from -to``), because
an inter-clock value replaces the clocks' own for those paths. The report of
a routed path shows it::

    30.0  348.3   inter-clock uncertainty

3 Result
--------

The first integration run of release 1.4 (commit 381ae2e, which also holds
the two RTL mends and the memories' own abstracts) gave, on the same query:

==================  ==========  ==========  ============================================
Direction           Setup (ps)  Hold (ps)   Worst endpoint
==================  ==========  ==========  ============================================
tex_clk to fab_clk  +123.5      +43.7       request skid buffer
fab_clk to tex_clk  +32.3       +39.2       fill unit fill_data
==================  ==========  ==========  ============================================

The sign-off figures of the release run are in run record release_1_4. Not
checked: the toggle path alone with a fab_clk pin moved by 20 ps in a
simulation of the routed netlist.
