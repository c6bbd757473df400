.. ============================================================================
.. release_notes.rst
.. Release notes of Baluster-TMU
.. ============================================================================

=============================
Baluster-TMU release notes
=============================

1 Release 1.0
=============

Baluster-TMU is the cube-map seam fetcher of a mobile GPU's texture unit. It
takes four bilinear cube-map samples per clock, moves footprint texels across
cube edges, decodes ETC2 RGBA8 blocks with EAC alpha, filters, and returns
four RGBA8 texels per clock in request order. It is one hardened block,
``tmu_top``, holding four hardened slices (``tmu_slice``) and 60 single-port
SRAM macros, on ASAP7 at 1.40 GHz (tex_clk, 714 ps).

Release 1.0 is the layouts of commit 413e66e, from a clean-checkout ``make
signoff`` run (signoff 1.6d, run record release_1_0); later commits change
documents, records and one make rule, not the design or the layouts. Its
verdicts:

* tmu_slice: SIGNOFF PASS (28 checks). Signed off.
* tmu_top: SIGNOFF OPEN (28 checks pass; clocks open: port register skew
  43.5 ps against 35.7 ps on 1 of 742 port registers). Not signed off.
* The project's own checks (scan shift, four-state reset, flat timing at SS
  and FF in both modes, targets across levels, floorplan, cell counts,
  256x128, bump feed points) all pass.
* ``signoff run --release``: tmu_slice SIGNOFF PASS (29 checks);
  tmu_top SIGNOFF FAIL on port register skew alone (29 checks pass).

Only SIGNOFF PASS is signed off: the top of this release carries the one
listed miss above. The commit that records the runs is tagged ``v1.0``.

1.1 Views handed over
---------------------

``make handoff`` writes the views of both levels into ``build/handoff`` and
reads each back: the GDS of the slice and of the top with the slices merged,
LEF abstracts, Liberty timing views at the slow, typical and fast corners
(one session a corner, from the SDC without its driving cell), the routed
netlists with and without supply pins, one SPEF per level and the SDC of each
mode. The manifest in the folder gives every file's checksum, source database
and commit. The Baluster-TMU integration notes describe the views, the pins,
the budgets, resets, power, scan and memories, and the Baluster-TMU bank map
gives the macro of every logical bank.

1.2 Known limitations
---------------------

The limitations below hold for this release.

* The top's port register skew is 43.5 ps against the specification's
  35.7 ps at SS, at one head address register of compressed bank 0
  (``signoff/pending``). The register captures a slice's miss request; the
  path meets setup and hold at every corner in the release run.

* The kit gives the SRAM macros a typical Liberty view only. Every timing
  figure through a macro uses it with a 10% derate at each corner and is an
  estimate, and so is the macros' share of the power and IR drop figures.
* The kit gives the SRAM macros no layout. The GDS holds their LEF
  abstracts, and the chip must stream the macros' own layouts over them.
* The IR drop figure assumes bumps 50 um apart for each rail, each feeding
  the nearest M9 strap of its rail at five points. The chip's bump map must
  give at least this feed.
* The kit has no LVS deck. The sign-off LVS check traces the GDS's metal and
  vias to the cells' pins and extracts no device.
* The equivalence check proves each routed netlist against the RTL as
  synthesis reads it, with the kit's clock gate and reset bypass cells in
  place of the behavioural ones.
* The scan chains are flushed in simulation on the routed netlists. No
  test patterns are delivered.
* Mutants that survive the testbench are listed with the reason none of
  its checks can see them. In the slice's draw, two change only test-mode or
  sub-cycle clock behaviour that a functional bench cannot see (the reset
  synchronizer's bypass held off, the clock gate passing its latched
  enable), one delays the filter's input by a cycle while its second stage
  is stalled, for which the specification gives no throughput to check, and
  one leaves a lane's tracking state set across a reset shorter than the
  specification allows. In the top's draw, one lets the tag FIFO push when
  full, which its credits never allow, and one flips a bit of the tag credit
  counter, which at most adds a cycle of latency (24 cycles, the
  specification's limit).
