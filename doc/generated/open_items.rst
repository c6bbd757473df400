.. ============================================================================
.. open_items.rst
.. Open items of the sign-off runs (generated)
.. ============================================================================

The open items below are the rows of ``signoff/pending`` at commit 36d3ae4d2812, as
written by ``scripts/boundary_tables.py``, each with its figure and cause.

+------------------------------------------+--------------------------------------------------------------------------+
| Key                                      | Figure and cause                                                         |
+==========================================+==========================================================================+
| floorplan_tmu_slice                      | slice starting utilization 68.39% on the held outline of release 1.2,    |
|                                          | against 66% +- 1: the decoded slots' face flops add 483.2 um2 of cells;  |
|                                          | the outline is held because the integrator places the block from its     |
|                                          | abstract (specification, section 10.3)                                   |
+------------------------------------------+--------------------------------------------------------------------------+
| memory_pins_abstract                     | the memories' own abstracts put 35 signal pins of fakeram_256x64 and 19  |
|                                          | of fakeram7_256x32 24 nm from an M4 supply rail: slice 560 M4.S.2 and    |
|                                          | 968 M4.S.3 markers, top 2,952 and 5,108 (the slices' memories included), |
|                                          | each between two shapes of a memory; the routing adds none (memory_pins) |
+------------------------------------------+--------------------------------------------------------------------------+
| tmu_top:drc:rule/M4.S.2                  | the memories' own abstracts put signal pins 24 nm from an M4 supply rail |
|                                          | (35 a fakeram_256x64, 19 a fakeram7_256x32); the deck flags the gap at   |
|                                          | the pin edges, 160 markers in the 276 windows drawn (2,952 over the      |
|                                          | whole die with the slices' memories, memory_pins); the routing adds      |
|                                          | none, and no layout can clear a gap between two shapes of a memory       |
+------------------------------------------+--------------------------------------------------------------------------+
| tmu_top:clocks:port_skew/func/SS/tex_clk | 36.7 ps against 35.7 ps at one of 742 port registers                     |
|                                          | (u_ccache.u_cbank1.lookup_tag[0], a scan chain end, 36.7 ps before the   |
|                                          | register mean); the south band's branches now come out late after        |
|                                          | routing, and the routed ECO stage's port register pass was taken back    |
|                                          | because it cost 34 ps of setup                                           |
+------------------------------------------+--------------------------------------------------------------------------+
