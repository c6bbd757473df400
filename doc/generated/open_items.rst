.. ============================================================================
.. open_items.rst
.. Open items of the sign-off runs (generated)
.. ============================================================================

The open items below are the rows of ``signoff/pending`` at commit 2f5144f8413d, as
written by ``scripts/boundary_tables.py``, each with its figure and cause.

+-------------------+--------------------------------------------------------------------------+
| Key               | Figure and cause                                                         |
+===================+==========================================================================+
| flat_timing       | the shift sessions end on four unconstrained D pins fed from the reset   |
|                   | ports through the bypass (tex_reset_north, tex_reset_south, rready_q,    |
|                   | tex_alive); functional sessions pass (SS setup +8.5 ps, FF hold +8.1     |
|                   | ps), with the slices' registers 20.5 ps before the top's on the mean at  |
|                   | SS                                                                       |
+-------------------+--------------------------------------------------------------------------+
| route_tmu_top_wns | routed top misses tex_clk by 6.3 ps on 3 endpoints in the flow's final   |
|                   | report; the ECO rounds ended on three that lost and were taken back (the |
|                   | sign-off run reads the routed layout on its own extraction)              |
+-------------------+--------------------------------------------------------------------------+
| tmu_top:slack     | routed top misses tex_clk by 7.3 ps at SS in func mode on 1 endpoint,    |
|                   | the block bus from bank 3's bus register to slice 0's blk_data pins;     |
|                   | hold passes                                                              |
+-------------------+--------------------------------------------------------------------------+
