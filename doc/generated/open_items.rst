.. ============================================================================
.. open_items.rst
.. Open items of the sign-off runs (generated)
.. ============================================================================

The open items below are the rows of ``signoff/pending`` at commit 85fe6973870e, as
written by ``scripts/boundary_tables.py``, each with its figure and cause.

+----------------+--------------------------------------------------------------------------+
| Key            | Figure and cause                                                         |
+================+==========================================================================+
| tmu_top:clocks | port register skew 43.5 ps against 35.7 ps at SS in func mode, 1 of 742  |
|                | port registers over: compressed bank 0's head address register addr_q[1] |
|                | of slot 0 behind its clock gate (524.8 ps against a mean of 481.3 ps);   |
|                | the routed ECO stage balances the slices' clock pins and the block bus   |
|                | gates; balancing the head address gates too was tried in three ways,     |
|                | each of which lost setup or left more registers over                     |
|                | (runs/top_gate_balance.rst)                                              |
+----------------+--------------------------------------------------------------------------+
