.. ============================================================================
.. open_items.rst
.. Open items of the sign-off runs (generated)
.. ============================================================================

The open items below are the rows of ``signoff/pending`` at commit 5ac20aa05798, as
written by ``scripts/boundary_tables.py``, each with its figure and cause.

``signoff/pending`` lists no open item.
