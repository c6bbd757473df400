Memory pins with the memories' own abstracts
============================================

Up to release 1.3 the kit set-up moved every M4 supply rail of
fakeram_256x64 and fakeram7_256x32 from 0.048 um to 0.064 um in the
run-time copy of the kit, and layout, GDS and sign-off all used the moved
rails (run record memory_pin_access). A chip that streams the memories'
layouts, drawn as their abstracts state, would meet the rails where the
abstracts put them. Release 1.4 uses the memories' own abstracts throughout
(``kit/setup.sh`` no longer edits them, and both sign-off configurations
name the kit's views). The former correction stays in
``kit/memory_rails.sh``, which neither the build nor CI runs.

1 The gap is the memory's own
-----------------------------

A signal pin is a 24 nm square at the pin edge, and in every fourth pin row
the supply rail starts 24 nm past it. The deck's M4.S.2 asks for 40 nm
between facing M4 edges. Three shapes on 40/0 were run through the deck's
M4.S.2 line, which flags the first two cases alike:

=====================================================  ==========================
Shapes                                                 M4.S.2
=====================================================  ==========================
Pin and rail alone                                     marker at the pin's edge
Pin, rail and a wire ending on the pin's far edge      marker at the same edges
Pin, rail and a wire ending 8 nm into the pin          marker at the pin's edge
=====================================================  ==========================

The marker stands between two shapes of the memory, so no routing can clear
it: a wire that stops short of the pin's far edge still leaves the pin's
own edge 24 nm from the rail.

2 Check
-------

``scripts/memory_pins.py`` (``make memory-pins``) writes the strip of
0.6 um along every memory's pin edge twice, the memories alone and with
every shape around them written whole, runs the kit's deck on both, and
compares the markers by rule and place. It fails on any M4.S.2, M4.S.3 or
M4.S.4 marker that the routing adds, and with ``--abstract`` on the
memories' own as well. A wire planted 8 nm past a pin of the slice's first
memory fails it (``make memory-pins-case``)::

    added M4.S.2 at (100.438, 130.608)
    added M4.S.3 at (100.470, 130.560)
    memory_pins: tmu_slice 0 markers of the memories' own, 4 added by routing, FAIL

(that case ran on release 1.3's layout, whose rails were moved, hence no
markers of the memories' own).

3 Runs
------

The runs are the integration builds of release 1.4 from a clean build
folder. The slice's layout is the same in all three, since only the top's
settings and the route stage's keepout changed.

=============================================  =========  ===========  ===========  ===========
Figure                                         Slice      Top 381ae2e  Top b3e9f52  Top 6ccea84
=============================================  =========  ===========  ===========  ===========
M4.S.2 at pin edges, memories alone            560        2,952        2,952        2,952
M4.S.3 at pin edges, memories alone            968        5,108        5,108        5,108
M4.S.2 to M4.S.4 added by routing              0          4 (M4.S.4)   not run      0
Router violations after the ECO rounds         0          0            12           0
Routed setup, flow (ps)                        +24.8      +20.8        +21.6        +17.1
Routed hold, flow (ps)                         +10.8      +10.3        +9.6         +10.4
=============================================  =========  ===========  ===========  ===========

The top's figures count the 40 fakeram_256x64 of its slices and itself and
its four fakeram7_256x32: 35 and 19 pins in rail rows, two edges each.

The four M4.S.4 markers of the first top lay at two south-band memories
(pin edges at x = 198.166 um and 292.728 um), where an M4 wire ran on the
track 72 nm below the memory's bottom edge (y = 1.008 to 1.032 um) under
the pin corner. Sized by the deck's 48 nm, that wire joined the lowest rail
and the wire on the pin in that row into one shape, and the memory's own
24 nm gap became a notch. The route stage now puts an M4 obstruction beside
every top memory's pin corners, above and below the memory, 0.5 um to each
side of the pin edge (``flow/lib/memory_keepout.tcl``,
``MEMORY_PIN_KEEPOUT`` in the top's settings). The first keepouts, 0.1 um
deep and at the router's own reading of their width, left 12 spacing
violations, each between a keepout and the wire on the lowest pin above it,
48 nm away::

    violation type: Metal Spacing
        srcs: net:_019063_ obstruction:
        bbox = (198.1900, 1.1040) - (198.3530, 1.1520) on Layer M4

The keepouts are now 72 nm deep and count as minimum-width shapes for
spacing, and the route is clean. The GDS merge leaves the routing blockages
out, as it does placement blockages. The top's GDS of commit b3e9f52 was
not written (the merge stopped on the blockages), so its markers were not
counted.

4 Sign-off and open item
------------------------

Sign-off's drc check draws a black box from its pins and counts markers
among them as the abstract's own, so it passes either way. The memories'
own markers are listed as open in ``signoff/pending`` under the CI step
``memory_pins_abstract``, with their counts, because a memory layout drawn
as its abstract states carries them.
