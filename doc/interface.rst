.. ============================================================================
.. interface.rst
.. Ports, formats, registers and ordering rules of tmu_top
.. ============================================================================

=======================================
Baluster-TMU interface specification
=======================================

Baluster-TMU takes four bilinear cube-map samples per request on its north
edge and returns four filtered RGBA8 texels per result, in request order.
Compressed blocks are read over an AXI4 read master on the south edge, and the
face descriptors and cache controls are written over an APB4 slave. This
document gives everything that is visible at the ports of ``tmu_top``. The
internal organization is in the Baluster-TMU specification.

1 Clocks and resets
===================

The block has three clocks and one reset for each of them. The clocks are
listed below.

==========  ==========  ==============================================
Clock       Period      Relation
==========  ==========  ==============================================
tex_clk     0.714 ns    main clock of the request and result ports
fab_clk     1.428 ns    synchronous to tex_clk, rising edges aligned
                        with every second tex_clk rising edge
apb_clk     10.0 ns     asynchronous to both
==========  ==========  ==============================================

At the pins, a fab_clk rising edge may come up to 20 ps before or after the
tex_clk rising edge that it is aligned with.

Each reset is active low and is asserted asynchronously. It is released inside
the block through a two-stage synchronizer of its own clock. The minimum
length of each reset and the effect of a reset of one domain alone are given
in section 7.

2 Ports
=======

2.1 Request and result (north edge, tex_clk)
--------------------------------------------

A request carries four samples, and a result carries their four texels. Both
are valid/ready channels in the AXI sense: a transfer takes place on a rising
edge of tex_clk where valid and ready are both high, valid must not fall and
the payload must not change until the transfer.

================  =====  =====  ====================================================
Port              Dir    Bits   Description
================  =====  =====  ====================================================
req_valid         in     1      request present
req_ready         out    1      request accepted on this edge
req_sample        in     256    sample i in bits [64i+63:64i], i = 0..3
req_tag           in     8      returned unchanged with the result
rsp_valid         out    1      result present
rsp_ready         in     1      result taken on this edge
rsp_texel         out    128    texel of sample i in bits [32i+31:32i]
rsp_tag           out    8      tag of the request
================  =====  =====  ====================================================

2.2 AXI4 read master (south edge, fab_clk)
------------------------------------------

Each compressed-cache miss reads one 16-byte block in a single narrow beat.
Write channels are absent. The read address and read data channels are listed
below.

================  =====  =====  ====================================================
Port              Dir    Bits   Value or description
================  =====  =====  ====================================================
axi_arvalid       out    1
axi_arready       in     1
axi_araddr        out    40     block address x 16
axi_arid          out    4      read ID, never reused while outstanding
axi_arlen         out    8      0 (one beat)
axi_arsize        out    3      3'b100 (16 bytes)
axi_arburst       out    2      2'b01 (INCR)
axi_arlock        out    1      0
axi_arcache       out    4      4'b0011 (normal, non-cacheable, bufferable)
axi_arprot        out    3      3'b000
axi_arqos         out    4      0
axi_rvalid        in     1
axi_rready        out    1
axi_rdata         in     256    block in bits [127:0] when araddr[4] = 0, else [255:128]
axi_rid           in     4
axi_rresp         in     2      OKAY, or SLVERR/DECERR (section 6)
axi_rlast         in     1      must be 1
================  =====  =====  ====================================================

Responses to different IDs may return in any order.

2.3 APB4 slave (south edge, apb_clk)
------------------------------------

The APB4 slave has a 12-bit address and 32-bit data. Its ports are listed
below.

================  =====  =====  ====================================================
Port              Dir    Bits   Description
================  =====  =====  ====================================================
apb_psel          in     1
apb_penable       in     1
apb_pwrite        in     1
apb_paddr         in     12     byte address, bits [1:0] ignored
apb_pwdata        in     32
apb_pstrb         in     4      only 4'b1111 writes; other values give an error
apb_pprot         in     3      ignored
apb_prdata        out    32
apb_pready        out    1      low until the access has reached tex_clk and back
apb_pslverr       out    1      section 6
================  =====  =====  ====================================================

2.4 Clocks, resets and test (south edge)
----------------------------------------

The clock, reset and scan ports are listed below.

================  =====  =====  ====================================================
Port              Dir    Bits   Description
================  =====  =====  ====================================================
tex_clk           in     1
fab_clk           in     1
apb_clk           in     1
tex_rst_n         in     1      asynchronous assertion
fab_rst_n         in     1      asynchronous assertion, the AXI interface reset
apb_rst_n         in     1      asynchronous assertion
scan_en           in     1      0 in functional mode, 1 while shifting
test_mode         in     1      0 in functional mode, 1 in test
scan_in           in     46     chains 8i..8i+7 belong to slice i, 32..43 to the
                                top's tex_clk logic, 44 to fab_clk, 45 to apb_clk
scan_out          out    46     as scan_in
================  =====  =====  ====================================================

3 Sample format
===============

A sample is 64 bits. Its fields are listed below.

========  ============  ===================================================
Bits      Field         Description
========  ============  ===================================================
[2:0]     face          0 +X, 1 -X, 2 +Y, 3 -Y, 4 +Z, 5 -Z
[24:3]    u             unsigned 14.8 fixed point, in texels
[46:25]   v             unsigned 14.8 fixed point, in texels
[49:47]   descriptor    descriptor index 0..7
[63:50]   reserved      ignored
========  ============  ===================================================

The face size is S = 2^L texels, with L from the descriptor. The coordinates
wrap, so u and v are taken modulo S. The footprint is found from u' = u - 0.5
and v' = v - 0.5 texel: x0 = floor(u'), x1 = x0 + 1, and fx is the 8-bit
fraction of u' (likewise y0, y1 and fy). The four texels are numbered
t = 0 (x0, y0), 1 (x1, y0), 2 (x0, y1) and 3 (x1, y1), and their weights are

   w0 = (256 - fx)(256 - fy),  w1 = fx (256 - fy),  w2 = (256 - fx) fy,  w3 = fx fy.

Each channel of the result is (w0 c0 + w1 c1 + w2 c2 + w3 c3 + 32768) >> 16.

A texel with exactly one coordinate outside 0..S-1 is taken from the adjacent
face as the table in section 4 gives. A texel with both coordinates outside
(a cube corner) does not exist. Each of its channels is then
floor((a + b + c + 1) / 3) of the other three texels, and it is filtered with
its own weight.

4 Cube edges
============

The table below gives, for a texel one step off face F across the named edge,
the face and coordinates of the texel that is used. k is the texel's other
coordinate. The table is the OpenGL cube-map face selection applied to the
texel centre.

=====  ========  ========  ========  ========
Face   Off at    Face      x         y
=====  ========  ========  ========  ========
+X     x = -1    +Z        S-1       k
+X     x = S     -Z        0         k
+X     y = -1    +Y        S-1       S-1-k
+X     y = S     -Y        S-1       k
-X     x = -1    -Z        S-1       k
-X     x = S     +Z        0         k
-X     y = -1    +Y        0         k
-X     y = S     -Y        0         S-1-k
+Y     x = -1    -X        k         0
+Y     x = S     +X        S-1-k     0
+Y     y = -1    -Z        S-1-k     0
+Y     y = S     +Z        k         0
-Y     x = -1    -X        S-1-k     S-1
-Y     x = S     +X        k         S-1
-Y     y = -1    +Z        k         S-1
-Y     y = S     -Z        S-1-k     S-1
+Z     x = -1    -X        S-1       k
+Z     x = S     +X        0         k
+Z     y = -1    +Y        k         S-1
+Z     y = S     -Y        k         0
-Z     x = -1    +X        S-1       k
-Z     x = S     -X        0         k
-Z     y = -1    +Y        S-1-k     0
-Z     y = S     -Y        S-1-k     S-1
=====  ========  ========  ========  ========

5 Textures and descriptors
==========================

5.1 Texture layout
------------------

Each face of a cube map is stored as 4x4-texel blocks in row-major block
order. The block of texel (x, y) on face f of descriptor d has the block
address base(d, f) + (y >> 2)(S/4) + (x >> 2), taken modulo 2^36, and its
16 bytes start at the byte address 16 times that. Bytes 0 to 7 hold the EAC
alpha block and bytes 8 to 15 the ETC2 RGB block, each as a 64-bit big-endian
word, which is the ETC2 RGBA8 format with EAC alpha of the Khronos Data Format
Specification. All ETC2 colour modes are decoded (individual, differential, T,
H and planar).

A texel is returned as RGBA8 with R in bits [7:0], G in [15:8], B in [23:16]
and A in [31:24].

Face bases should be aligned to 16 KiB. Any block-aligned base works, but only
aligned bases keep a 64x64 face fully resident in a decoded cache and a
128x128 face in the compressed cache.

5.2 Descriptors
---------------

Eight descriptors each hold a face size and six face base addresses. They are
written over APB and are not changed by any reset, so they must be written
after power-up before the first request that uses them.

6 Registers
===========

Registers are 32 bits wide at the byte offsets below. An access to any other
offset completes with apb_pslverr = 1, reads 0 and writes nothing. A write
whose apb_pstrb is not 4'b1111 completes with apb_pslverr = 1 and writes
nothing. Bits that the table does not list read 0, and writes to them are
ignored.

======================  =======  ======  ==================================================
Offset                  Name     Access  Fields
======================  =======  ======  ==================================================
0x000                   ID       RO      0x544D5501. A write completes without an error
                                         and has no effect.
0x004                   CTRL     WO      bit 0 INV_DECODED: invalidate the four decoded
                                         caches. bit 1 INV_ALL: invalidate the decoded and
                                         the compressed caches. Reads 0.
0x008                   STATUS   RO/W1C  bit 0 INV_BUSY (RO). bit 1 AXI_ERROR, sticky,
                                         cleared by writing 1. Bits [15:8] ERROR_COUNT,
                                         saturating at 255, cleared with AXI_ERROR.
0x100 + 0x40 d + 8 f    BASE_LO  RW      bits [31:4]: byte-address bits [31:4] of the
                                         base of face f of descriptor d. Bits [3:0] read 0.
0x104 + 0x40 d + 8 f    BASE_HI  RW      bits [7:0]: byte-address bits [39:32]
0x130 + 0x40 d          SIZE     RW      bits [3:0]: L, the log2 of the face size (2..14).
                                         Any value reads back as written.
======================  =======  ======  ==================================================

7 Resets
========

The minimum length of each reset, and what a reset of one domain alone does,
are given below. No port accepts or offers a transfer while the reset of its
domain is asserted, from the first cycle of the reset on, because every valid
and ready output is gated by the asynchronous reset after its register.

===========  ===========================  ====================================================
Reset        Minimum length               Effect of this reset alone
===========  ===========================  ====================================================
tex_rst_n    8 tex_clk cycles             Requests in flight are dropped and no result is
                                          returned for them. Both caches are emptied. The
                                          descriptors keep their values. AXI reads still
                                          outstanding complete on the AXI side and their data
                                          is discarded. STATUS is cleared, and an error
                                          response to a discarded read counts in it if it
                                          arrives after the reset ends. An APB access in
                                          progress completes after the reset ends, and a
                                          write in it may be carried out a second time.
fab_rst_n    8 fab_clk cycles             The AXI interface reset, shared with the fabric.
                                          Outstanding reads are dropped on both sides. Misses
                                          that were waiting are read again after the reset
                                          ends, so requests in flight complete normally.
apb_rst_n    8 apb_clk cycles             An APB access in progress is abandoned. A descriptor
                                          or control write is either done whole or not at all.
                                          Nothing else changes.
===========  ===========================  ====================================================

8 Ordering and shared resources
===============================

The outcome wherever two requests meet on one address or resource is given
below.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
Results                                        Always in request order, one per request.
Two samples (of one or of different requests)  The block is read from AXI at most once for each
need the same compressed block                 compressed bank that holds it, from its miss until
                                               it leaves that bank. Each sample gets the same
                                               data.
A fill and a read on one compressed bank       The read sees either the old content or the
                                               filled block; the result is the same, because a
                                               filled block was not valid before.
Invalidate against requests in flight          A request accepted after STATUS.INV_BUSY has been
                                               read as 0 after the CTRL write sees memory as it
                                               was when CTRL was written. A request accepted
                                               while INV_BUSY is 1 may see either.
Descriptor write against requests in flight    A request accepted after the APB write has
                                               completed (apb_pready) uses the new value. A
                                               request accepted while the write is in progress,
                                               or in flight when it starts, may use either.
Memory written while blocks are cached         Not seen until an invalidate. Software must
                                               invalidate after changing texture memory.
=============================================  =================================================

9 Errors
========

The outcome of every error case is listed below.

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
face field 6 or 7                                 taken as face 0 (+X)
SIZE outside 2..14                                taken as 2 (face size 4)
AXI response SLVERR or DECERR                     every texel of that block reads as 0; the block
                                                  is not cached; AXI_ERROR is set and
                                                  ERROR_COUNT counts up
AXI response with an ID that is not outstanding   the beat is accepted and dropped; AXI_ERROR is
                                                  set and ERROR_COUNT counts up. A read is
                                                  outstanding from the cycle after its address
                                                  handshake, so a beat in or before that cycle
                                                  is such a response
APB access to an unmapped offset                  apb_pslverr = 1, no effect
APB write with a partial strobe                   apb_pslverr = 1, no effect
================================================  ==============================================
