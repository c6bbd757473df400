Held abstract and spare cells
=============================

Release 1.3 keeps release 1.2's abstract of both levels and adds spare cells
for metal-only fixes. The runs below started from the synthesized netlists
and the build of commit 04c3123 (release 1.2's design and flow), at the
pinned eight threads. The baseline is that build's own reports. Figures are
the flow's reports (``5_eco`` is the placed repair round with ideal clocks,
``final`` the end of the routed ECO rounds) unless a sign-off figure is
named.

1. Held abstract
----------------

``scripts/abstract_table.py`` wrote each level's outline and pin table from
release 1.2's hand-off LEF (``flow/LEVEL/abstract.tbl``). The slice table
holds 948 pins in 1011 shapes, the top's 930 pins in 1094 shapes, with the
supply straps. The core is the die less the 1.08 um margin.

With the die and core taken from the table and the pin placer left as it
was, the slice's pins did not come back: 680 of the 948 moved, although the
netlist, the regions and the outline were the same (run ``abstract_pins``).
Both floorplans now place every signal pin from the table as a shape of its
own. The floorplan DEFs of both levels are then byte-for-byte those of
release 1.2, and ``make check-abstract`` passes on the abstracts of the last
run below::

    abstract_check: PASS tmu_slice, 948 pins, 1011 shapes against flow/tmu_slice/abstract.tbl, 0 differences
    abstract_check: PASS tmu_top, 930 pins, 1094 shapes against flow/tmu_top/abstract.tbl, 0 differences

``make check-abstract-case`` runs the comparison on the slice abstract with
``blk_data[0]`` moved by 0.192 um (``tests/cases/tmu_slice_pin_moved.lef``)
and expects it to fail::

    abstract_check: pin blk_data[0] moved: (25.056, 0.000, 25.080, 0.084), table (24.864, 0.000, 24.888, 0.084)
    abstract_check: FAIL tmu_slice, 948 pins, 1011 shapes against flow/tmu_slice/abstract.tbl, 1 differences

On the held outline the slice starts at 66.00% utilization: 7,327.0 um2 of
synthesized cells and 5,969.0 um2 of macros in a core of 20,146.7 um2
(116.046 x 173.610 um). The synthesized area at 66% gives the same core
width, so the outline is still the one that the area calls for.

2. Spare groups
---------------

The spare stage (``flow/lib/spares.tcl``) runs right after global
placement. It samples the rows that tap insertion left, less the hold-strip
blockages, lays a 30 um grid over the core and puts a group at the free
place nearest each grid square's centre. Every group holds whole copies of
two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AO22x1 (the kit has no
2:1 multiplexer, and AO22 with one inverter makes one) and a DFFHQNx1, each
copy with a tie-low cell for its gates and one for its flip-flop.

================  ======  ======  ======  ==========  ==========  =========
Level             Groups  Copies  Cells   Area (um2)  Share of    Farthest
                                                      placed      row (um)
                                                      area
================  ======  ======  ======  ==========  ==========  =========
tmu_slice         24      4       1056    98.0        1.18%       21.4
tmu_top           65      2       1430    132.7       1.10%       23.0
================  ======  ======  ======  ==========  ==========  =========

The flip-flop is a plain one. An SDFHx1 spare, off the chains with SE tied,
would fail the floorplan check (every SDFH on a chain, SE on scan_en) and
the scan shift test (every SDFH on a listed chain), as their code reads.
This was not run. The plain flip-flop fails the floorplan check too unless
the spares are named in SCAN_EXCLUDE, as the check shows on the placed slice
of spares_grid with the old pattern::

    FAIL tmu_slice: 96 functional flops left without scan

3. Runs
-------

The first slice run (``spares_round``, three copies a group) routed clean,
but sign-off could not read its netlist: a tie cell and its net had one
name, and equiv, rtl, structure and crossings stopped there::

    ERROR: Cannot add cell `\spare_000_tie_flop_1' because a signal with the same name was already created

Tie nets are named apart since then. Copies are rounded up from 1% of the
placed cell area, which grows by about a twentieth up to routing.

The second run (``spares_grid``) met timing at both levels, but the legalizer
had pushed 192 slice spares and 42 top spares into the soft hold strips in
front of the macro pins, because the grid put sites right beside them. A
site now needs 1 um free to its west and 3 um to its east over four rows,
and the lines of a group end 1 um short of a blockage. In the third run
(``spares_strips``) 10 slice spares and no top spare stand in a strip. In
the routed DEFs of spares_grid and spares_strips no spare stands over a
macro, a slice or their 2 um halos.

The runs are compared below with release 1.2.

===============  =====  ==========  ==========  ==========  ======  ==========  ======
Run              Level  Placed      Routed      Routed      Router  Cell area   Util.
                        setup (ps)  setup (ps)  hold (ps)   faults  (um2)       (%)
===============  =====  ==========  ==========  ==========  ======  ==========  ======
release 1.2      slice  +22.4       +18.6       +6.5        0       9113.9      74.87
spares_round     slice  +18.2       +31.1       +7.4        0       9200.1      75.29
spares_grid      slice  +15.7       +24.2       +9.0        0       9137.5      74.98
spares_strips    slice  +18.4       +31.1       +7.8        0       9182.1      75.20
release 1.2      top    +36.9       +2.1        +4.9        0       13781.2     77.26
spares_grid      top    +17.2       +19.1       +8.6        0       13563.0     77.10
spares_strips    top    +43.8       +8.8        +9.4        0       13517.1     77.07
===============  =====  ==========  ==========  ==========  ======  ==========  ======

Before repair, the placed top read -241.4 ps in release 1.2, -256.7 ps in
spares_grid and -192.9 ps in spares_strips, and the global route -178.7,
-232.6 and -232.2 ps.

The spares cost about 1% of the cell area. The differences in slack lie
within the spread of the repair rounds, and no routed figure is worse than
release 1.2's. The routed cell area grew less than the spares' area at the
slice and fell at the top, because hold repair placed fewer buffers: 4,539
at the slice and 9,215 at the top in spares_strips, against 4,659 and 9,951
in release 1.2. The top's placed figure of spares_grid is the reset bound
from tex_rst_n to rsp_valid (+17.2 ps, tex_clk +39.9 ps).

4. Checks
---------

On the slice of spares_grid, ``signoff run signoff/tmu_slice.toml --only
equiv,rtl,structure,crossings,placement,lvs,routing,constrained,clocks,electrical,slack,power``
passed all 12 checks (SIGNOFF PARTIAL, 25.8 minutes). Sign-off read 51.02 mW
(51.07 mW in release 1.2), +33.0 ps setup and +8.8 ps hold. Structure
accepted the open outputs and the tied inputs without an entry, and
constrained and clocks the flip-flops with a tied clock.

The same checks on the slice of spares_strips (24.2 minutes) passed 11 of
them, with 50.92 mW, +34.5 ps setup and +7.7 ps hold. Routing stopped when
the machine ran out of memory and killed one of its router processes
(``openroad exited with -9``, with the kernel's out-of-memory report at the
same time), so that run counts as failed there. Routing alone, run again
on the same layout once the machine was free (``--only routing``), passed
(6 of 6 items).

On the layouts of spares_strips both levels passed the scan shift test (8
and 46 chains), the floorplan check (1113 and 1600 checks on ``5_eco``), the
cell counts (335,491 cells, SLVT 13.8% and 11.7%) and the equivalence
checker (both EQUIVALENT), and ``make check-abstract``. The layouts of
spares_grid passed the same project checks (334,031 cells).

5. Not checked
--------------

The top's sign-off checks were not run, and gatesim, drc and ir were not
run on any spare layout. The integration notes do not include the spare
table (``doc/generated/spares.rst``) yet. The stage checksums did not
cover ``flow/lib/spares.tcl`` or ``abstract.tbl``, so these runs removed the
placement checksum by hand. Both are now summed (floorplan and placement
stages), and the integration notes include the table (section 9).
