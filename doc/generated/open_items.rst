.. ============================================================================
.. open_items.rst
.. Open items of the sign-off runs (generated)
.. ============================================================================

The open items below are the rows of ``signoff/pending`` at commit d21a0fda9fd6, as
written by ``scripts/boundary_tables.py``, each with its figure and cause.

+--------------------+--------------------------------------------------------------------------+
| Key                | Figure and cause                                                         |
+====================+==========================================================================+
| tmu_top:slack      | routed top misses tex_clk by 3.2 ps at SS in func mode on 4 endpoints    |
|                    | (9.7 ps in all), the block bus from bank 1's bus registers to the far    |
|                    | slice's blk_data pins; hold passes                                       |
+--------------------+--------------------------------------------------------------------------+
| tmu_top:electrical | two repeater inputs that the ECO rounds left have 0.327 ns and 0.324 ns  |
|                    | edges at SS against the 0.32 ns limit; every port has its buffer         |
+--------------------+--------------------------------------------------------------------------+
| tmu_top:drc        | 216 M4.S.2 markers where a routed M4 wire covers a memory's signal pin   |
|                    | and the memory's own M4 supply rail in the same row starts 24 nm further |
|                    | in: every fourth signal pin of fakeram_256x64 and fakeram7_256x32 sits   |
|                    | in such a row; the slices' memories show the same inside slice 2         |
+--------------------+--------------------------------------------------------------------------+
| route_tmu_top_wns  | routed top misses tex_clk by 6.5 ps on 7 endpoints in the flow's final   |
|                    | report after five ECO rounds, two of them taken back                     |
+--------------------+--------------------------------------------------------------------------+
| flat_timing        | the shift sessions end on four unconstrained D pins fed from the reset   |
|                    | ports through the bypass (tex_reset_north, tex_reset_south, rready_q,    |
|                    | tex_alive); the functional slow session misses the reset bound through   |
|                    | the slices by up to 126.0 ps and tex_clk by 23.7 ps                      |
+--------------------+--------------------------------------------------------------------------+
| tmu_top:clocks     | port register skew 45.2 ps at SS against 35.7 ps on 11 of 742 port       |
|                    | registers, the compressed banks' head address registers behind their     |
|                    | clock gates, although the routed trees were evened out                   |
+--------------------+--------------------------------------------------------------------------+
