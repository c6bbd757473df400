.. ============================================================================
.. release_notes.rst
.. Release notes of Baluster-TMU
.. ============================================================================

=============================
Baluster-TMU release notes
=============================

1 Release 1.1
=============

Baluster-TMU is the cube-map seam fetcher of a mobile GPU's texture unit. It
takes four bilinear cube-map samples per clock, moves footprint texels across
cube edges, decodes ETC2 RGBA8 blocks with EAC alpha, filters, and returns
four RGBA8 texels per clock in request order. It is one hardened block,
``tmu_top``, holding four hardened slices (``tmu_slice``) and 60 single-port
SRAM macros, on ASAP7 at 1.40 GHz (tex_clk, 714 ps).

Release 1.1 is the layouts of commit fbc5ae8, from a clean-checkout ``make
signoff`` run (signoff 1.6d, run record release_1_1). Its verdicts:

* tmu_slice: SIGNOFF PASS (28 checks). Signed off.
* tmu_top: SIGNOFF PASS (29 checks). Signed off.
* The project's own checks (scan shift, four-state reset, flat timing at SS
  and FF in both modes, targets across levels, floorplan, cell counts,
  256x128, bump feed points) all pass.
* ``signoff run --release`` in the same working copy: tmu_slice SIGNOFF
  PASS (29 checks, the record compared), tmu_top SIGNOFF PASS
  (30 checks, the record compared).
* ``make handoff`` wrote the 20 views of section 2.1 from the same
  databases and read each back without an error.

Both levels are signed off. The runs are recorded at commit 170f343, the
release commit of 1.1, and later commits change documents only.

1.1 Changes from release 1.0
----------------------------

The RTL is unchanged. Every scan chain now starts and ends on an ungated
flip-flop, because a chain's ends face the scan ports and count among the
port registers, and the first flip-flop of one top chain, a head address
register behind its clock gate, stood 43.5 ps after the register mean in
release 1.0 (run record top_chain_ends). Moving the chains' ends changed the
placement of both levels and gave a new clock tree at the top.

The figures against release 1.0 are in the run record release_1_1. Port
register skew at the top fell from 43.5 ps to 20.5 ps. Setup at sign-off
rose at the top from +19.3 ps to +24.5 ps and fell at the slice from
+30.6 ps to +29.5 ps. Hold fell from +9.1 ps to +5.9 ps at the top and from
+8.9 ps to +7.6 ps at the slice, since the routed ECO stage repairs hold to a
margin of 0 ps and its rounds ended at +6.2 ps on the flow's extraction.

The testbench now holds each timed result and each known hit to its cycle,
requires a backlog of 20 requests with the results held off, and fails any
reset shorter than its minimum. The tag credits are proved never to push the
tag FIFO when full (``tests/tag_credit.sh``, also run in CI). Two of release
1.0's six surviving mutants are now killed.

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
* The head address slots' clock gates are not balanced by the flow. On this
  layout their registers stand at most 21.3 ps after the top's register
  mean on the flow's extraction, and they face no port. Nothing in the flow
  holds them there, and a later placement can make them later.
* Four mutants survive, and no input reaches them: the tag FIFO pushed when
  full (proved never full when pushed), a lane's tracking state left without
  its reset (cleared by any reset the slice receives), the reset
  synchronizer's bypass held off (acts only with test_mode high, which no
  RTL run raises), and the clock gate passing its latched enable (differs
  only with a bus valid in two cycles in a row, which one block outstanding
  for each bus rules out).

2 Release 1.0
=============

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
listed miss above. The runs are recorded at commit fbe5bc6, the release commit
of 1.0.

2.1 Views handed over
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

2.2 Known limitations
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
  its checks can see them. Of the six in the release run's draws, the
  testbench now kills two, as the mutant checks of both levels at commit
  d95e321 show. The slice's filter input delayed while its second stage is
  stalled holds one footprint fewer behind rsp_ready, and the stalls run
  now requires a backlog of 20 requests. The flipped bit of the top's tag
  credit counter makes results a cycle late, and the bench now holds every
  timed result and every known hit to its cycle (specification, section
  5.1). Four stay, and no input reaches them. The tag FIFO is never full
  when pushed, which ``tests/tag_credit.sh`` proves by induction, so letting
  it push when full changes nothing. The lane's tracking state left without
  its reset is cleared by any slice reset of four cycles, and every
  tex_rst_n pulse holds the slice's reset for at least five cycles through
  the top's synchronizer, the south copy and the slice's own. The bench now
  fails any reset shorter than its minimum. The reset synchronizer's bypass
  held off acts only with test_mode high. The RTL runs hold it low, and the
  scan shift run, which raises it, simulates the routed netlists, which
  carry no RTL mutant. The clock gate passing its latched enable clocks the
  block bus register half a cycle early on the same data. That would differ
  only with a bus valid in two cycles in a row, which one block outstanding
  for each bus rules out.
