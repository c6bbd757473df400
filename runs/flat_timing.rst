Flat timing across the hierarchy
================================

Release 1.1 run
---------------

``make flat-timing`` in the release 1.1 run (layouts of commit fbc5ae8, run
record ``release_1_1``) passed every session, in 494 s:

==========  ==========  ==========  ==========  ==========  =============
Session     Setup WNS   Setup       Hold WNS    Hold        Unconstrained
            (ps)        failing     (ps)        failing     endpoints
==========  ==========  ==========  ==========  ==========  =============
func slow   +17.1       0           +13.5       0           0
func fast   +163.5      0           +6.2        0           0
shift slow  +461.4      0           +13.5       0           0
shift fast  +1210.0     0           +6.2        0           0
==========  ==========  ==========  ==========  ==========  =============

The top's own sign-off read +24.5 ps setup at SS on the same layout with the
slices' timing views, 7.4 ps more than the flat view, and +5.9 ps hold at FF
against the flat view's +6.2 ps.

0. Release 1.0 run
------------------

``make flat-timing`` in the release run (layouts of commit 413e66e, run
record ``release_1_0``) passed every session, in 524 s:

==========  ==========  ==========  ==========  ==========  =============
Session     Setup WNS   Setup       Hold WNS    Hold        Unconstrained
            (ps)        failing     (ps)        failing     endpoints
==========  ==========  ==========  ==========  ==========  =============
func slow   +13.2       0           +25.4       0           0
func fast   +202.0      0           +9.0        0           0
shift slow  +719.1      0           +25.4       0           0
shift fast  +1297.3     0           +9.0        0           0
==========  ==========  ==========  ==========  ==========  =============

The top's own sign-off read +19.3 ps setup at SS on the same layout with the
slices' timing views, 6.1 ps more than the flat view. The sections below
are the earlier runs.

1. Run
------

The routed top was timed with the four slices as their routed netlists and
parasitics (``read_spef -path`` for each instance), at the slow and fast
corners in both modes, one session each::

    scripts/flat_timing.sh --out build/flat --kit build/kit --jobs 2 \
        --threads 2 build/tmu_top build/tmu_slice

It ran on the routed layouts of the final commit of this record (the top of
``runs/signoff_tmu_top.rst``) in 905 s, each session at most 5.5 GB. The
script was first changed and tried on the layout of commit 02b73df, and the
kit folder is now an option of the script (``--kit``); a missing kit stops
the run before any session.

2. Constraints of the flat view
-------------------------------

2.1 Reset pins of the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's functional SDC bounds the slices' reset input with ``-to
[get_pins u_slice*/tex_rst_n]``. At the top that pin belongs to the slice's
timing model, but in the flat view it is a hierarchical pin, and the timer
refused it as an endpoint, so both functional sessions stopped while reading
the SDC. Each session now reads a copy of the SDC written to its own folder,
in which every bound ``-to`` hierarchical pins runs ``-through`` them. Two
lines change::

    FLAT_NOTE func slow: SDC bound runs through hierarchical pins: set_max_delay 714 -ignore_clock_latency -through [get_pins u_slice*/tex_rst_n]
    FLAT_NOTE func slow: SDC bound runs through hierarchical pins: set_false_path -hold -through [get_pins u_slice*/tex_rst_n]

The bound then ends at the slice's reset synchronizer and covers the wire
inside the slice as well. The session checks that the worst path through each
pin ends on the bound, and lists the worst path to each endpoint behind it in
``bounds.rpt``. On the layout of commit 02b73df the path from the band reset register
was then timed against 714 ps::

    Startpoint: tex_reset_south$_DFF_PN0_
    Endpoint: u_slice3/u_reset_sync.stage2$_DFF_PN0_
     714.0  714.0   max_delay
      16.5  730.5   library recovery time
           -168.9   slack (VIOLATED)

2.2 Scan enable in the shift sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift sessions leave ``scan_en`` free, because the timer stops the clock
at a clock gate whose test enable is held at 1. The shift SDC holds
``scan_en`` by case analysis and gives it no input delay, so 56,061 scan
enable pins were unconstrained. The SDC copy of a shift session now gives
``scan_en`` the budget of the other tex_clk inputs of shift mode (1000 ps
late, 0 ps early, from the mean tex_clk arrival of the 5 ns shift clock).

3. Results
----------

The slack figures of the run are listed below. Shift figures include the
functional paths at the 5 ns shift clocks.

==========  ==========  ==========  ==========  ==========  =============
Session     Setup WNS   Setup       Hold WNS    Hold        Unconstrained
            (ps)        failing     (ps)        failing     endpoints
==========  ==========  ==========  ==========  ==========  =============
func slow   -126.0      59          +22.1       0           0
func fast   +167.8      0           +5.4        0           0
shift slow  -359.5      23          -32.1       1           4
shift fast  +527.3      0           -13.2       1           4
==========  ==========  ==========  ==========  ==========  =============

In func slow, tex_clk's own paths miss by at most 23.7 ps, and fab_clk and
apb_clk pass. The rest are the reset bound through the slices' pins, which
gave the slacks below (slow corner, from ``tex_reset_south``):

========  ========
Slice     Slack
========  ========
u_slice0  -126.0
u_slice1  -1.4
u_slice2  -39.5
u_slice3  -110.2
========  ========

The tex_clk latency is the same in both modes and is listed below.

==============================  ===========  ===========
Figure                          Slow         Fast
==============================  ===========  ===========
Top mean                        482.0 ps     289.8 ps
Top range                       465.3-545.4  n/r
Slices' mean                    534.0 ps     320.6 ps
Slices' range                   509.6-554.7  n/r
Slices' mean less top mean      52.0 ps      30.8 ps
==============================  ===========  ===========

n/r: not read from this run's figures.

4. Open items
-------------

The script exits 1, because both shift sessions end on four unconstrained
endpoints, the D pins of ``tex_reset_north``, ``tex_reset_south``,
``u_ccache.u_axi_master.rready_q`` and ``u_ccache.u_fill.tex_alive``. In
shift mode they are fed from the reset ports through the reset bypass, and
the shift SDC gives the reset ports no input delay.

The reset reaches the slices' synchronizers up to 126.0 ps after the 714 ps
bound at the slow corner. With ``-through``, the bound covers the top's wire
and the buffer chain inside the slice from its reset input to the second
stage, about 470 ps, while the slice's timing view at the top nets that
chain against the slice's own clock latency. The functional tex_clk paths
of the flat view miss by up to 23.7 ps, against 3.2 ps in the top's sign-off
run with the slices' timing views, and the slices' registers are clocked
52 ps (slow) after the top's on the mean.

Scan enable keeps the budget of the other tex_clk inputs of shift mode here;
with it, shift slow misses setup on 23 endpoints by up to 359.5 ps, on scan
enable pins of apb_clk registers under the SDC's 2500 ps bound between
tex_clk and apb_clk, and one scan enable pin misses hold. Whether scan enable
should keep the data inputs' budget is not settled.

The script's failure on a bad input was shown once: with a slice folder
holding ``final.v`` but no ``final.spef``, it stopped before any session
with ``flat_timing: missing file .../tmu_slice/final.spef`` and exit
status 1.
