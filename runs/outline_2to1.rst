The 2:1 outline
===============

The outline fixed at RTL freeze was 475.8 x 290.0 um (1.64:1), outside the
specification's "about 2:1", which the floorplan check now reads as 1.8:1 to
2.2:1. The slice was as tall as one memory column with a tag macro at each
end (187.65 um). The runs below reshaped both levels within the die area
goals (21,000 um2 and 138,000 um2). All ran from the synthesized netlists of
commit 12568e6 at 8 threads, and the figures are the flow's own reports:
placed setup slack with ideal clocks after the repair round (``5_eco``), the
tree, and the end of the routed ECO rounds (``final``).

1. Slice
--------

The four tag macros left the columns for two back-to-back pairs at the middle
of the north edge, and the core became as tall as four data macros (173.61
um). At 66% the slice is 118.422 x 175.770 um (20,815 um2), and the top's
bands, sized from their own cell area, make the die 505.656 x 272.700 um
(1.85:1, 137,892 um2) once the memory row keeps a halo on its north side only.
With two halos it was 138,904 um2, over the goal.

The routed slice met timing with 17.7 ps to spare. Its south pins were placed
freely by the pin placer, which mixed the four banks' buses along the whole
edge (bank 3's pins from 15.9 to 99.1 um). Each bank's request channel and
block bus now take a quarter of the edge in bank order, so a bus reaches the
far slices at the near end of their edge. In the top of the first run, bank
3 to slice 0 and bank 0 to slice 3 were among the worst paths.

2. Top
------

The first routed top on the new outline had 176 router faults, all V6 cut
spacing on VDD just above the slices' north edge::

    violation type: Cut Spacing
        srcs: net:VDD
        bbox = (3.9820, 239.4730) - (4.0140, 239.4810) on Layer V6

The band grid's M6 strap pair stood 0.1 um above the slices' edge (238.95
um). The slices' M7 straps reach out past the edge to the M8 strap above it,
and the band's M7 straps start at the edge, so three M6 to M7 via arrays were
cut on the one M6 strap, 8 nm apart. The band grid's M6 offset now puts the
edge midway between two strap pairs (2.36 um to each), and the router found
none.

The second top placed 85.5 ps short on the reset bound from tex_rst_n on the
south edge to the output gating of req_ready and rsp_valid on the north edge.
The last design repair of the placed round had split the net's loads for
slew and strung ten small buffers along it::

     1    4.1   22.2   42.3   82.9 v load_slew17248/Y (BUFx3_ASAP7_75t_R)
     7   12.8   22.4   27.7  110.5 v max_length12323/Y (BUFx6f_ASAP7_75t_SL)
       (eight more buffers of 30 to 47 ps each)
                                -85.5   slack (VIOLATED)

A last setup pass after that repair took the placed top to +18.7 ps.

3. Memory rails
---------------

The corrected supply rails of the memories (run record memory_pin_access)
change the kit copy, so synthesis and every layout stage of both levels ran
again on the new outline (build of commit 187acf4).

4. Results
----------

The runs are listed below.

==========================  ============  ==========  ==========  ==========  ===========
Run                         Level         Placed      Routed      Routed      Router
                                          setup (ps)  setup (ps)  hold (ps)   faults
==========================  ============  ==========  ==========  ==========  ===========
Tags in the centre          slice         +24.5       +17.7       +8.0        0
Tags in the centre          top           -29.1       -4.0        +3.7        176
Bus pins in bank order,     slice         +24.1       +29.6       +9.2        0
M6 offset                   top           -85.5       +3.5        +5.8        0
Last setup pass             top           +18.7       +6.3        +6.6        0
Memory rails                slice         +24.1       +29.6       +9.2        0
Memory rails                top           +21.6       +8.8        +5.6        0
Upper grid for the bumps     top           +23.5       -6.3        +6.3        0
==========================  ============  ==========  ==========  ==========  ===========

The ECO rounds of the last top took the extracted slack from -103.5 ps (after
the trees were evened out) to +8.8 ps in two rounds. On the top with the bus
pins in bank order, the worst routed paths were still block buses, now
bank 3 and bank 2 to slice 0 (+3.5 and +4.7 ps), and bank 0 to slice 3 came
up to +14.2 ps.

The floorplan check fails the layout of commit 12568e6 on the aspect rule::

    FAIL tmu_top: die aspect 1.641:1, target 1.8 to 2.2

5. Upper grid
-------------

The top's sign-off run on the memory-rail layout failed IR drop once the
check was fed from the bumps (3.0% on VDD, 3.2% on VSS, run record
signoff_tmu_top, with the grid variants tried). The grid now has M8 and M9 at
2.0 um on a 6 um pitch and the slices' M7 straps at 2.4 um. The first try at
M8 with 0.5 um gaps stopped at detailed routing with 106 M8 spacing faults
between the rails' straps, since the technology wants 1.0 um beside straps
this wide. With the final grid the placed top kept +23.5 ps, and the ECO
rounds ended at -6.3 ps on three endpoints, after three rounds that lost and
were taken back; sign-off reads -7.3 ps on one endpoint, the block bus from
bank 3 to slice 0.
