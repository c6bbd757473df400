Clock balance and resets across the hierarchy
=============================================

1. Cause
--------

The top balanced each slice's clock pin at the clock tree stage, on
placement estimates, to the top's register mean less the slice's insertion
from its routed clock report. The estimate put the top's registers at a mean
of 515.1 ps (SS), while the routed and extracted trees gave 482.0 ps, and it
put the slices' pins at 248.9 ps against 259.2 ps routed. The one BUFx4 of
each delay chain also overshot its target by 14.6 ps. The slices' registers
therefore ended 52.0 ps after the top's on the mean. The slice's insertion
figure was right: the driving cell of its SDC adds 0 ps at the pin and about
3 ps at the root buffer. In the flat view the port budgets count from the
mean of all registers, slices included, so the top's input paths lost about
36 ps there and missed by 23.7 ps, where the top with the slices' views met
them.

The slice's two reset synchronizer stages and the bypass gate stood 140 um
from the reset pin behind eleven buffers (about 470 ps at SS), so the band
reset's release reached them up to 126.0 ps after its one-period bound.

2. Fix
------

* The routed ECO stage of the top measures each slice's error and fab_clk's
  on extracted wires, cuts the delay chain or moves the pin up the tree by
  the estimate, and routes again, at most twice. The clock reports give each
  level's insertion from its clock pin and the blocks' pin arrivals.
* The slice's synchronizer stages and bypass gate stand at the reset pin's
  buffer (5_eco stage), and the top times the band copy into the slices as an
  ordinary tex_clk path with the first stage's recovery check.
* The layout SDC no longer cuts the reset ports to every register. With
  test_mode at 0 the ports reach only the valid and ready outputs, the
  synchronizers' clear pins and the bypass cells' inputs (timer report on the
  routed top of the base layout), so nothing else was cut.
* The shift SDCs give scan_en its tester budget (100 to 500 ps after
  tex_clk), which the flat timing script used to add itself, and layout gives
  scan_en the 100 ps hold budget.

3. Runs
-------

Both levels were built at 4 threads (a local edit of the Makefile's
NUM_CORES) from synthesis of the top to its final stage on the current
floorplans, and timed with ``scripts/flat_timing.sh --jobs 2 --threads 2``.
The top with the slices' views was timed in the timer alone with the
functional SDC. The figures are listed below (ps).

===========================  ============  ============
Figure                       Before        After
===========================  ============  ============
flat func SS setup           -126.0        +8.5
flat func SS tex_clk setup   -23.7         +8.5
flat func SS hold            +22.1         +21.9
flat func FF setup           +167.8        +161.8
flat func FF hold            +5.4          +8.1
top with views, SS setup     -6.4          +13.2
top with views, FF hold      n/r           +8.1
flow final, top setup        -6.5          +9.6
band reset into slices, SS   -126.0        +126.1
slices' mean less top's, SS  +52.0         -20.5
slices' mean less top's, FF  +30.8         -11.2
flat shift SS setup          -359.5        -354.3
flat shift SS hold           -32.1         -88.7
unconstrained, shift         4             0
===========================  ============  ============

n/r: not run.

``scripts/clock_balance.py`` on the after run gives each slice's mean as the
top plans it within 9.3 ps of the flat figure, but u_slice0 34.6 ps and the
others 10.5 to 23.6 ps before the top's mean at SS: the routed pass can only
cut and move up, and moving u_slice0 up one level overshot. On the base
layout's reports it stopped with ``has no tex_clk_slow_insertion_mean_ps``
and exit status 1.

4. Open
-------

The shift sessions of the after run were made with the resets given the data
inputs' budget, which put them 354.3 ps (setup) and 88.7 ps (hold, removal at
the synchronizers) short. That change was taken back, so the resets are
bounded as before, and the four reset-fed D pins are unconstrained again in
the shift sessions; no flat run was made after it. Scan enable's own paths
were not seen among the failing shift paths, but the reports list only the
worst 20. The placed top (5_eco) with the exception dropped read -84.6 ps on
the reset port's path into req_ready and rsp_valid after the top was
synthesized again, against -1.8 ps before; it met at the tree stage. Adding or
resizing chain buffers in the routed ECO rounds left them without pin access
(DRT-0073), so the routed pass does neither.
