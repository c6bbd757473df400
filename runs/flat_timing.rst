Flat timing across the hierarchy
================================

``scripts/flat_timing.sh --out build/flat --jobs 2 --threads 3 build/tmu_top
build/tmu_slice`` timed the routed top with the four slices as their routed
netlists and parasitics (``read_spef -path`` for each instance), 680,939
instances in all, at the slow and fast corners in both modes, one session
each. It ran on the layout of commit 02b73df in 10 minutes.

Both functional sessions stopped while reading the top's functional SDC: it
bounds the slices' reset pins (``u_slice*/tex_rst_n``), which are the pins
of a timing model at the top but hierarchical pins in the flat view, and
the timer refuses them as endpoints::

    FLAT_ERROR func slow: read_sdc .../tmu_top_func.sdc: Warning 1551: ...
    line 149, 'u_slice0/tex_rst_n' is not a valid endpoint.

The shift sessions leave ``scan_en`` free, because the timer stops the clock
at a clock gate whose test enable is held at 1, so they time the shift and
the functional paths together at the 5 ns shift clocks. They ran to the end
but failed on 56,064 unconstrained endpoints, the scan enable pins, which
the shift SDC holds by case analysis and gives no input delay. Their
figures, which hold for any period, are listed below.

==============================  ===========  ===========
Figure (shift sessions)         Slow         Fast
==============================  ===========  ===========
Worst hold slack, all paths     +22.1 ps     +5.4 ps
Failing hold endpoints          0            0
tex_clk latency, top mean       464.9 ps     281.7 ps
tex_clk latency, top range      448.8-549.1  268.7-337.4
tex_clk latency, slices' mean   489.8 ps     about 296 ps
tex_clk latency, slices' range  462.9-520.2  277.8-311.4
==============================  ===========  ===========

The slices' registers are clocked 25 ps (slow) and 15 ps (fast) after the
top's on the mean, within the port skew allowance of either level. The
functional setup figures of the flat view are still missing, and the script
stays failing until the SDC names a pin that both views have.
