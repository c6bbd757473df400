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

Release 1.0 is the layout of commit 5443f18 (not released: the top is not signed off). Its sign-off runs are listed
below, with the verdict line of each as the sign-off command printed it
(signoff 1.6d, run record release_1_0).

The verdict lines are in the run record release_1_0: tmu_slice SIGNOFF PASS, tmu_top SIGNOFF FAIL (clocks, electrical).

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
