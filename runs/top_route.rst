Top clock tree, routing and ECO
===============================

The top was taken from its placed database through the clock tree, routing,
the ECO rounds and the final stage, with the routed slice's abstract and
its timing view of each corner. Each run below changed what the previous
one's clock report, congestion report or paths pointed at. Figures are the
flow's own reports (slow corner setup, worst of both corners for hold,
picoseconds).

Runs
----

The table lists the worst setup slack after each stage and the router's
violations at the end.

========================  ==========  ======  ============  ==========  =========  ======  ========
Run                       Placed      Tree    Global route  Extracted   After ECO  Hold    DRC
========================  ==========  ======  ============  ==========  =========  ======  ========
Region at the tree        +34.7       failed  n/a           n/a         n/a        n/a     n/a
Middle memory row         -24.1       -48.1   -563.5        overflow    n/a        n/a     n/a
Groups under slices       -78.5       -37.9   -200.2        -125.2      -60.1      +6.9    4
Groups in pairs           -165.0      -26.6   -526.5        -328.1      failed     n/a     n/a
Pair gap, slice reset     -68.3       -2.1    -180.7        -158.8      failed     n/a     n/a
Full reroute after ECO    -68.3       -2.1    -180.7        -158.8      -39.0      +7.6     0
========================  ==========  ======  ============  ==========  =========  ======  ========

Region at the tree
  With the channels widened to 9.936 um and given a row strip, the placed
  top met tex_clk. The tree then spread from 201 to 694 ps with 413 ps
  edges at registers, and hold repair stopped at its buffer limit
  (RSZ-0060, 7,892 buffers). The leaves of the north band stood at the
  mouths of the channels and drove up to 110 um of wire::

      net clknet_leaf_16_tex_clk pins 48 x 4.563-115.02 y 243.405-279.045

  The tree builder keeps its buffers out of placement regions, and the
  north band is one. With the region removed before the tree, the top's
  registers spread over 34 ps.

Middle memory row
  fab_clk's tree came out 240 ps ahead of tex_clk's, and each slice's clock
  pin 70 ps early, because the tree builder counts a slice's latest
  register as its insertion delay. A chain of 13 buffers on fab_clk's root
  and the slices' pins delayed to the slice's mean insertion (from its own
  clock report) bring all three within 4 ps of the tex_clk mean (530.8 ps).
  Global routing then overflowed in the south band, where the 12 macros at
  the middle, the banks' logic, the block buses and the request channels
  met, and repair on the global routes added 6,561 hold buffers there::

      [WARNING GRT-1285] 8574 nets must cross the edge of the area from
      (149.3, 0.0) to (303.2, 66.7) um, but at these settings the router
      counts 4677 tracks across it

Groups under slices
  Each bank's three macros stand under the slice of its index, and the
  band's strip of rows is sized at 25% utilization. Repair on the global
  routes, whose wires and clock nets detoured far from their estimate,
  is left to the ECO rounds. The top routed; three ECO rounds took it to
  -60.1 ps. Four M4 spacing faults lay between each bank's two data
  halves, which the site grid had left 20 nm apart.

Groups in pairs
  Banks 0 and 1 under slice 1 and banks 2 and 3 under slice 2 shorten the
  block buses to the outer slices, but crowd the band again: the placed
  and routed top were slower, and the first ECO round's extraction found
  1,321 shorts and opens (RCX-0577).

Pair gap, slice reset
  The data halves stand 0.216 um apart. The path from the south band's
  reset stage into each slice's reset synchronizer, timed as a setup check
  and missing by 60 ps, now has the one-period bound and no hold check of
  the reset ports. The first ECO round changed cells on 7,504 nets, and the
  incremental router left 4,093 violations after 13 rounds.

Full reroute after ECO
  Each ECO round now removes every signal and clock wire and routes the
  design again, which takes about a minute at the top. The first round
  took the top from -158.8 to -33.3 ps, and the second gave back 5.7 ps,
  which ended the rounds with the second round's result.

Open
----

The routed top misses tex_clk by 39.0 ps on 53 endpoints by the flow and by
31.8 ps on 45 endpoints at sign-off. The worst paths are the block buses
from the outer banks' bus registers to the far slices (about 350 um) and,
inside each bank, from the head address registers to the macros' address
pins. The ECO rounds keep the last round rather than the best one.
