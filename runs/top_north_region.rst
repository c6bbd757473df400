Top north band region and band reset copies
===========================================

The placed top missed tex_clk by 239.1 ps after the repair round, with 959
failing endpoints. A count of the registers in each band showed the cause of
most of them: lane 2 stood almost entirely in the south band, below slice 2,
with part of lane 1. Of its registers, 1,694 of 1,800 in ``g_desc[2]``, 839
of 873 in ``g_lane[2]`` and all 517 of ``u_remap2`` lay south of the slice
row, so every path between its request, remap, lane and result logic and the
north pins crossed the slices twice::

    Startpoint: rsp_ready (input port clocked by tex_clk)
    Endpoint: u_rsp_join.g_copy[2].g_lane.u_rsp_skid.main_data[6]$_DFFE_PP_
                              -226.7   slack (VIOLATED)

The first placement starts every cell near the centre of the die, inside
the slice row, and pushes it out to one side. The chains are then stitched
in stripes by location, and a lane that went south is held there in the
second placement by its chain neighbours. Inside the banks, the compare of
the tag macro's output took the winning head through a mux and two wires of
about 36 fF, and the valid array's 256 enables hung on the slot state.

Changes
-------

* The compressed bank registers the tag of the winning head with the lookup
  row, so the compare starts at the tag macro's outputs, and sets a fill's
  valid bit in its forward cycle from a registered row.
* The floorplan fences the north band's logic into a region over the band.
  The group is the band's registers, the logic that feeds them and the logic
  that they drive up to the next register, slice or port. Logic that also
  feeds a south register or macro stays out. The scan swap keeps each flop
  in its group.
* The tex_clk synchronizer feeds a third stage for each band
  (``tex_reset_north``, ``tex_reset_south``), which release on the same
  edge.
* The fill unit registers the banks' miss requests before its pick.
* The top's tex_clk chain ports stand under the slice below their stripe,
  three for each slice, and the repair round repairs hold after setup.

A first version of the group followed the driven logic from all of the
band's cells, not from its registers alone, and nothing kept logic of the
south band out. It took gates of the banks' slot state and valid array into
the region (the gate ahead of ``head_valid[3]`` of bank 3 stood at
y = 246 um), and the banks' paths crossed the slice row (-764.1 ps).

Results
-------

Every run places the netlist of its commit through the repair round
(``5_eco``). The baseline was placed again and gave the committed figures
exactly.

=========================  ============  ============  ============  ============  ============
Figure                     Before        Region, all   Region and    Reset, fill,  Hold repair
                                         cells seeded  bank regs     chain ports
=========================  ============  ============  ============  ============  ============
Setup WNS, 4_place (ps)    -969.2        -1704.6       -427.7        -429.1        -429.1
Setup WNS, 5_eco (ps)      -239.1        -764.1        -178.3        -34.3         -32.0
tex_clk WNS, 5_eco (ps)    -239.1        -764.1        -178.3        -7.8          -6.6
Setup TNS, 5_eco (ps)      -89023.7      -476798.9     -7943.9       -108.5        -100.1
Failing endpoints          959           1322          160           11            10
Hold WNS, 5_eco (ps)       10.5          12.4          14.4          -7.0          1.9
fab_clk WNS, 5_eco (ps)    320.5         -265.9        312.2         140.4         140.6
Cell area, 5_eco (um2)     12827.4       not kept      not kept      13759.6       13760.3
Utilization, 5_eco (%)     80.13         not kept      not kept      80.78         80.78
=========================  ============  ============  ============  ============  ============

The setup WNS of the last two runs is the raw reset's path from
``tex_rst_n`` at the south edge to the gates of ``rsp_valid`` and
``req_ready`` at the north edge (-32.0 ps and -31.0 ps), which crosses the
die under its set_max_delay bound. The worst tex_clk path is the merge
compare of bank 2 into its slot state::

    Startpoint: u_ccache.u_cbank2.g_head[0].addr_q[34]$_DFF_P_
    Endpoint: u_ccache.u_cbank2.slot_filling[1]$_DFF_P_
                               -6.6   slack (VIOLATED)

The reset copies took the paths from the synchronizer into the north band
(-178.3 ps into the result FIFOs' pointers) off the list. Registering the
miss requests took off the path from bank 3's slot state to the fill unit's
read address (-85.7 ps). With the chain ports at the middle of the south
edge, the end of a west chain in the north band missed its half-period
output budget by 42.8 ps. Under their stripes, the chain ports sit next to
the first flop of four chains, whose hold from scan_in (timed from zero)
failed by up to 7.0 ps until the round repaired hold with four buffers.

The floorplan of the last run::

    bands: north 8248.9 um2 in 35.91 um, south 2258.4 um2 in 56.16 um (strip 9.99 um)
    outline: core 460.728 x 278.370 um, die 462.888 x 280.530 um
    north region: 56920 cells (8544.6 um2) above y = 243.54 um

Open points
-----------

The raw reset's paths to ``rsp_valid`` and ``req_ready`` and ten endpoints
in all still fail by up to 32.0 ps. Only one placement of each variant was
run, the area of the two middle runs was not kept, and the figures are
estimates with ideal clocks, nothing routed. The region is a fence. On the
run with all cells seeded, the buffers that repair had added behind two
grouped gates were in the north group as well, so buffers appear to take
their driver's group, but this was not checked on every net.
