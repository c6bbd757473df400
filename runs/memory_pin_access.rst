Memory pin access and M4 spacing
================================

The slice holds eight fakeram_256x64, and the top eight more and four
fakeram7_256x32. Both memories have their signal pins on the left edge on M4,
24 nm long (0 to 0.024 um from the edge) at a 0.288 um pitch, and M4 supply
rails 96 nm tall at a 0.384 um pitch that cross the macro from 0.048 um. The
kit gives them no layout, so the GDS draws each memory from its LEF abstract,
with pins and rails on the pin datatype (40/251).

1. Cause
--------

Every fourth signal pin lies in a rail's row (35 of the 139 signal pins of
fakeram_256x64, 19 of the 75 of fakeram7_256x32), and that rail starts 24 nm
past the pin's end. The deck's M4.S.2 asks for 40 nm between M4 shapes along
a track. The technology LEF asks the router for 24 nm from a line end to a
wide shape, and 40 nm only between two line ends, so the router takes the
memory as drawn and reports nothing. fakeram7_64x28 is clear, because its
pins are 36 nm long and its rails start at 0.096 um.

The abstract does not hide the rails from the router: they are supply pins,
and the M4 obstruction covers the whole macro. Nor does the router's access
run past the pin. The wire ends on the pin's far edge, as at these two pins
(um):

=============================================  ===================  ===================  ===========
Pin                                            Wire on M4           Pin                  Rail from
=============================================  ===================  ===================  ===========
slice, u_dq2.u_ram_hi/rd_out[0]                88.917 to 93.194     93.170 to 93.194     93.218
top, u_ccache.u_cbank2.u_cdata.u_ram_hi/we_in  274.464 to 274.614   274.590 to 274.614   274.638
=============================================  ===================  ===================  ===========

The 24 nm gap is therefore the memory's own, and every wire that lands on
such a pin closes it into a marker. The sign-off check counts the rails as
metal: the top's marker at (274.61, 42.20) faces a rail that the GDS holds on
40/251 alone. The deck by itself reads only 40/0. In the slice's GDS it still
finds the gap at the four mirrored memories, where the memory grid's last M5
strap sits on the rails' pin-side ends, and the M4 pads of its vias end where
the rails do (17.752 um, 24 nm from the pins' end at 17.776 um).

2. Fix
------

``kit/setup.sh`` starts every supply rail of the two memories at 0.064 um
in the run-time copy of the kit (``build/kit``), 40 nm past the pins' end,
and fails if a rail starts anywhere else. The rails lose 16 nm at their pin
end, and nothing else in the abstract changes. The router, the floorplan's
memory grid and the GDS all read the copy, so the grid's last vias on the
mirrored memories now end at the new rail end (M4 pads 0.360 um wide instead
of 0.376 um).

``flow/flow.mk`` adds the kit copy's checksum to every stage's stamp, so that
a changed copy rebuilds both levels from the floorplan. Both sign-off
configurations name the corrected LEFs under their memories, because the
layout is made with them.

3. Results
----------

The base is the full build of commit 12568e6 at 8 threads. The fixed slice
and top were rebuilt from the floorplan with the same netlists at 4 threads.
The deck was run on the whole GDS of each level from its V2 section to the
end (every rule that reads M4, V4 or M5), and its M4 rules once more, flat,
with 40/251 counted as metal. The table below compares the runs.

=====================================================  ===========  ===========
Figure                                                 Base         Fixed
=====================================================  ===========  ===========
Slice, M4.S.2, deck                                    130          0
Slice, M4.S.2, deck's M4 rules with 40/251 as metal    560          0
Slice, M4.S.3, deck                                    283          55
Slice, M4.S.4, deck                                    49           47
Slice, the section's other rules, deck                 10,366       10,366
Slice, router violations                               0            0
Slice, tex_clk setup slack, slow (ps)                  +3.5         +3.5
Slice, hold slack (ps)                                 +5.5         +5.5
Slice, wire length (um)                                649,912      649,912
Top, M4.S.2, deck                                      130          0
Top, M4.S.2, deck's M4 rules with 40/251 as metal      2,952        0
Top, M4.S.3, deck                                      403          154
Top, M4.S.4, deck                                      127          118
Top, M4.S.5, deck                                      16,562       16,850
Top, M5.S.5, deck                                      5,384        5,484
Top, the section's other rules, deck                   510          510
Top, router violations                                 0            0
Top, tex_clk setup slack, slow (ps)                    -6.5         -3.0
Top, hold slack (ps)                                   +8.8         +6.8
Top, wire length (um)                                  1,036,175    1,034,030
=====================================================  ===========  ===========

Every M4.S.2 marker of the base slice lay at a fakeram_256x64 pin edge (two
edges a pin), as did 228 of the M4.S.3 markers and 2 of the M4.S.4 markers. The
markers left elsewhere are the same in both layouts. The fixed slice's
routing, cells and timing are those of the base: its DEF differs only in the
memory grid's 205 vias at the rails' ends on the mirrored memories, each
moved 8 nm away from the pins, and in their via definition.

At the top, the deck runs in the slice's cells once, so its 130 markers are
the slice's. All 2,952 markers with 40/251 counted lay at pin edges: 2,800 at
the forty fakeram_256x64 of the top and its slices (35 pins each, two edges a
pin) and 152 at the four fakeram7_256x32 (19 each). The top's own routing
changed, since the router met the top's memories with their new rails. The
base top rebuilt at 4 threads gave a DEF identical to the base's, so the
change is the fix's and not the thread count's. It adds no rule: M4.S.5 and
M5.S.5, which rose by 288 and 100 markers away from the memories, are among
the rules that stock blocks break and that the sign-off check does not
judge. Setup improved by 3.5 ps, and hold lost 2.0 ps but still passes.

The slice's sign-off run on the fixed layout, ``signoff run
signoff/tmu_slice.toml --only drc``, passed::

    PASS  drc          3 of 3 items passed, 431 s
            note: the deck ran on 46 of the die's 228 windows; --seed draws others
            note: 30728 markers lie in 13 rules that stock blocks break too, and are not judged

Eleven of its windows reach a memory's pins but none its rails, so this pass,
like the base's, says nothing about the markers.

4. Not checked
--------------

The whole deck was started on the base slice and stopped after 26 minutes in
its ACTIVE rules, so its sections up to V1 and M3 were run on neither layout.
A layer-by-layer XOR of the two slice GDS files differs only on M4 (40/0 and
40/251) and V4 (45/0), which those sections do not read. The top's sign-off
run and the macros check with the named LEFs were not run. A real memory's
layout would have to be held to the deck at its own pins, since the
correction holds only for these abstracts.
