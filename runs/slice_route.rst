Slice clock tree, routing and ECO
=================================

The slice was taken from the placed database through the clock tree,
global and detailed routing, the ECO rounds on extracted wires and the final
stage, at the slow and fast corners together from the tree on. Each run
below changed one thing that the previous run's paths, clock report or
router report pointed at. Figures are the flow's own reports (slow corner
setup, worst of both corners for hold, picoseconds); the last row is also
the sign-off run's.

Runs
----

The table lists the worst setup slack after each stage, the hold slack and
the router's violations at the end.

===================  ==========  ============  ==========  =========  ======  ====
Run                  Tree        Global route  Extracted   After ECO  Hold    DRC
===================  ==========  ============  ==========  =========  ======  ====
RVT tree             -15.4       -55.6         not read    not read   n/a     6
LVT tree             +3.1        -29.6         -7.7        -8.9       +4.9    6
Margin, macro gap    +5.4        -78.4         -55.5       -55.3      +8.2    0
Restructuring        +13.9       -19.8         -11.3       +1.1       +8.2    0
Leaf and grid        +2.2        -44.6         +3.5        +3.5       +5.5    0
===================  ==========  ============  ==========  =========  ======  ====

RVT tree
  The tree of RVT buffers had a mean insertion delay of 391 ps at the slow
  corner, and the 5% derates on that path cost about 40 ps on the filter's
  corner-average paths (``g_gather_texel`` to ``u_filter.first_corner``,
  19 levels of logic). The first extraction was written out but not read
  back into the timer, so its figures were of a design without wires and
  are not used; the stages now write the SPEF and read it back.

LVT tree
  LVT clock buffers cut the mean insertion to 261 ps. The router left six
  M4 spacing faults, one at the first read pin (``rd_out[0]``) of every
  data macro that abutted the macro below it::

      violation type: Metal Spacing
          srcs: net:_009568_ inst:u_dq0.u_ram_hi
          bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

Margin, macro gap
  Stacked data macros now stand 0.48 um apart, which removed the six
  faults, and repair aims 15 ps past zero after the tree and on the global
  routes. The worst path then carried a hold buffer that the fast corner's
  repair had put on it, and 60 ps of skew from a late launch branch; the
  repair, held to sizing and buffering, could not recover it.

Restructuring
  Repair after the tree, on the global routes and in the ECO rounds may now
  swap pins and rebuild logic cones. The equivalence check proves the final
  netlist against the RTL. Two ECO rounds took the routed slice from -11.3
  to +1.1 ps.

Leaf and grid
  The first full sign-off run failed clock slew (100 ps at the typical
  corner against 60 ps, 44 pins), port skew (37 ps against 35.7 ps) and
  static drop (2.27% against 1.0%, at the tag macros). Each SRAM clock pin
  now takes a leaf buffer of its own, a copy of the nearest register leaf's
  buffer, where it had hung on that leaf; leaf clusters span at most 20 um,
  and the layout SDC limits clock slew to 60 ps at the slow corner. The
  memories' M5 straps are 0.408 um wide at a 1.8 um pitch, which gives each
  via to the M6 supply pins five cuts. The slice then met clock slew and
  port skew at sign-off.

Not checked here
----------------

The figures above are the flow's. The sign-off runs of the slice are quoted
in the run record of the first full pass.
