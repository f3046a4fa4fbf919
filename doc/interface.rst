Ikebana-RPE interface
=====================

The engine has a pixel input and a proposal output on clk_core, a register
port on clk_reg, two resets and the scan ports. Every output comes straight
from a register. What the engine computes is defined in :doc:`spec`.

Ports
-----

=================  ====  =====  =========  ==============================================
port               dir   width  clock      use
=================  ====  =====  =========  ==============================================
clk_core           in    1      .          core clock, 8.695 ns
clk_reg            in    1      .          register clock, 20 ns, asynchronous to clk_core
rst_core_n         in    1      async      core reset, active low
rst_reg_n          in    1      async      register reset, active low
pix_valid          in    1      clk_core   beat valid
pix_ready          out   1      clk_core   beat accepted when valid and ready
pix_data           in    32     clk_core   four pixels, lane k in bits 8k+7 .. 8k
pix_sof            in    1      clk_core   first beat of a frame
pix_eol            in    1      clk_core   last beat of a row
prop_tvalid        out   1      clk_core   proposal valid
prop_tready        in    1      clk_core   proposal accepted when valid and ready
prop_tdata         out   64     clk_core   proposal word
prop_tlast         out   1      clk_core   last proposal of a tile row
reg_req            in    1      clk_reg    register request
reg_we             in    1      clk_reg    write when 1, read when 0
reg_addr           in    8      clk_reg    word address
reg_wdata          in    32     clk_reg    write data
reg_ack            out   1      clk_reg    transfer done, one cycle
reg_rdata          out   32     clk_reg    read data, valid with reg_ack
reg_irq            out   1      clk_reg    interrupt, level
scan_en            in    1      .          scan shift enable
scan_mode          in    1      .          scan test mode
scan_in            in    8      .          chain inputs (7 chains on clk_core, chain 7 on clk_reg)
scan_out           out   8      .          chain outputs
=================  ====  =====  =========  ==============================================

In functional operation scan_en and scan_mode must be 0.

Pixel stream
------------

A beat is transferred in a cycle in which pix_valid and pix_ready are both
high. Lane 0 holds the leftmost pixel of the beat. The source may hold
pix_valid low for any number of cycles, and must keep a beat stable while
pix_valid is high and pix_ready is low. pix_valid may also fall before the
beat is taken, and the beat is then not transferred. pix_ready is low while clk_core's
domain is in reset and until the core has its configuration (see *Resets*).

A frame of ``H`` rows of ``W`` pixels is ``H * W / 4`` beats, the first with
pix_sof and the last of every row with pix_eol. Beats outside a frame without
pix_sof are dropped. The errors and their outcome:

=============================  ==========  =====================================================
case                           counted as  outcome
=============================  ==========  =====================================================
pix_sof while a frame is open  sof error   the open frame ends at the previous beat and this
                                           beat starts a new frame
pix_eol before the row's end   eol error   the row ends at this beat and the frame ends
no pix_eol at the row's end    eol error   the row ends at this beat and the frame ends
=============================  ==========  =====================================================

After an eol error the beats up to the next pix_sof are dropped. A short frame
(its next pix_sof comes early) is a sof error. A height that is not a
multiple of 32 is legal. Every frame end, normal or not, closes the open row
and tile row, merges them, and sends every open region, so proposals never mix
two frames.

Proposal stream
---------------

The port follows AXI4-Stream. Once prop_tvalid is high it stays high, with
prop_tdata and prop_tlast stable, until the beat is taken. rst_core_n is the
stream's ARESETn, and the sink must be reset with it. The proposals of a tile
row are sent in the order given in :doc:`spec`, and prop_tlast marks the last
of them. The proposal FIFO holds 256 words. While it is full the merge waits,
and a long stop of prop_tready can stop pix_ready in turn.

The proposal word:

=========  ===========  =============================================================
bits       field        meaning
=========  ===========  =============================================================
6:0        x0           leftmost tile column of the box
13:7       y0           top tile row of the box (tile rows count from 0 in each frame)
20:14      x1           rightmost tile column
27:21      y1           bottom tile row
29:28      class        1 for 1D, 2 for 2D
31:30      orientation  revision B: dominant angle bin (0 upright, 1 right, 2 left,
                        3 flat, see :doc:`spec`); revision A: 0
47:32      score        sum of the region's tile scores, saturating at 65,535
55:48      tiles        number of tiles in the region, saturating at 255
59:56      frame        frame number modulo 16, counted from 0 after rst_core_n
63:60      reserved     0
=========  ===========  =============================================================

The frame number counts every frame that starts, including frames ended by an
error.

Register port
-------------

A transfer starts when reg_req is high in a cycle in which reg_ack is low. The
engine answers with reg_ack high for exactly one cycle, in the next cycle.
reg_we, reg_addr and reg_wdata must be stable from the start until the cycle
with reg_ack. reg_rdata holds the data in the cycle with reg_ack of a read
and is 0 in every other cycle, the reg_ack cycle of a write included. A write
takes effect with reg_ack. reg_req may
stay high to start the next transfer, which then starts in the cycle after
reg_ack, so a transfer takes two cycles. reg_ack is low while clk_reg's
domain is in reset. The domain leaves reset on the second rising edge of
clk_reg after rst_reg_n rises. A request raised in the first cycle after the
release, or one that is already high while rst_reg_n is low and stays high
through the release, is answered with reg_ack at the third edge. The master
keeps reg_req, reg_we, reg_addr and reg_wdata until that reg_ack.

Addresses that the map does not name read as 0 and ignore writes, and so do
the bits of a register outside its fields. Fields marked RW read back as
written, with the exceptions noted.

Register map
~~~~~~~~~~~~

=======  ==========  ======  ===========  =================================================
address  name        access  reset value  fields
=======  ==========  ======  ===========  =================================================
0x00     ID          RO      0x52504541   0x52504542 in revisions B, B1 and B2
0x01     COMMIT      RW      0            bit 0: write 1 to commit, reads 1 until the core
                                          holds the set
0x02     WIDTH       RW      127          6:0 row width in tiles minus one (``W = 32 (v+1)``)
0x03     HEIGHT      RW      4095         11:0 frame height in rows minus one
0x04     GRADIENT    RW      32           7:0 gradient threshold ``T``
0x05     MIN_RUN     RW      4            3:0 minimum run width ``M``, a write below 4
                                          stores 4
0x06     MODULE      RW      8            7:0 initial module ``E0`` in pixels, a write
                                          below 4 stores 4
0x07     DENSITY     RW      24           9:0 density threshold ``D``, a write of 0
                                          stores 1
0x08     CORNER      RW      16           7:0 corner threshold ``K``
0x09     NOISE       RW      32           7:0 noise threshold ``Q``
0x0A     VERSION     RO      1 in B1      3:0 metal fix, 31:4 zero. 1 in B1 and the
                                          135 MHz grade, 2 in B2. Not named in A and B,
                                          so it reads 0 there. No value lifts the second
                                          commit after a register reset (see *Resets*)
0x10     STATUS      RO      .            bit 0: core in reset, bit 1: commit pending
0x11     EVENTS      W1C     0            bit 0: frame ended, bit 1: sof error,
                                          bit 2: eol error
0x12     IRQ_ENABLE  RW      0            2:0 enables for the EVENTS bits
0x13     FRAMES      RO      0            15:0 frames ended since rst_core_n
0x14     ERRORS      RO      0            15:0 sof errors, 31:16 eol errors
0x15     PROPOSALS   RO      0            15:0 proposals taken on the stream (prop_tvalid
                                          and prop_tready both high) since rst_core_n
=======  ==========  ======  ===========  =================================================

reg_irq is high while any EVENTS bit is set whose IRQ_ENABLE bit is set. A
frame is counted in FRAMES and EVENTS bit 0 when the engine takes in its last
beat, or the pix_sof that ends it, and before its proposals leave. Accepted
beats can wait in the input stage while earlier frames are processed, so the
count can come later than that beat's acceptance. The counters
in FRAMES, ERRORS and PROPOSALS wrap and are copies taken from the core. A
copy is refreshed every few clk_reg cycles, so a read can lag the core by up
to 16 clk_reg cycles. While rst_core_n is low the copies keep the last counts
that reached them, and they show the cleared counts within 16 clk_reg cycles
of its release.

STATUS bit 0 is the two-flop copy of the core's reset on clk_reg. It sets two
clk_reg edges after rst_core_n falls and clears two clk_reg edges after the
core's own reset releases, before pix_ready rises. It does not cover the
fetch of the configuration that follows the release.

Requests that meet
~~~~~~~~~~~~~~~~~~

The port takes one transfer at a time, so requests meet only with the engine's
own updates. The outcome in each case:

* An event in the same cycle as a write of 1 to its EVENTS bit: the event wins
  and the bit stays set.
* A write of 1 to COMMIT while a commit is pending: it is ignored. Software
  waits for COMMIT to read 0 before the next commit.
* A configuration write while a commit is pending: the register changes, and
  the pending commit carries the values taken when it was written.
* A commit while the core fetches after its own reset: the core receives one
  set or the other, and then the committed one. The order in which the two
  complete is free.
* A counter copy refreshed in the cycle of a read: the read returns the old or
  the new copy, never a mix.

Resets
------

Both resets are asynchronous and active low, and each is synchronized inside
to its own clock for its release. A reset of one domain clears that domain and
both ends of every handshake and toggle between the domains. Each reset is
therefore also brought into the other domain through a two-flop synchronizer,
which asserts and releases there in step with that domain's clock, blocks the
crossing and clears its end. Events that cross take two stages more than that
copy, so the block is always in place first.

=============  ==============================================================
reset          outcome
=============  ==============================================================
rst_core_n     pix_ready and prop_tvalid low, the pipeline, tile store state,
               region table state, proposal FIFO and counters cleared. The
               register side keeps its registers and its held set. After the
               release the core fetches the committed set, then raises
               pix_ready. A frame in progress is lost, and the source must
               start again with pix_sof.
rst_reg_n      reg_ack and reg_irq low, the registers at their reset values,
               and COMMIT reads 0 after the release. A commit whose transfer
               has not begun is dropped. One whose transfer has begun may
               still reach the core, which then runs its previous set or the
               committed one, whole. After the release the register side
               loads the reset values into its held set before it answers a
               fetch.
both           the whole engine starts from its reset values.
=============  ==============================================================

Each reset must be held low for at least 100 ns (5 cycles of clk_reg and 12
of clk_core, or 14 of clk_core in the 135 MHz speed grade) with both clocks
running. That covers the two-flop
synchronizers of both clocks, the handshake between them and the release of
the other domain's copy. A shorter pulse leaves the outcome undefined. The
first transfer after a release may start in the first cycle after it. On the
pixel port it is taken once pix_ready is high, and on the register port the
request is held and answered as described above.

A transfer has begun once the sender has raised its request to the core.
While the core runs, the request rises two clk_reg edges after the edge that
raises reg_ack of the write to COMMIT. A register reset during the fetch
that follows a core reset leaves the core with the held set as it stood or
with the reset values, whole.

After a register reset alone the registers hold their reset values, while
the core runs the set it had or the one whose transfer had begun, and a later
core reset alone makes the core fetch the reset values. Software must therefore write and commit its set
again after a register reset alone. A reset of both domains together starts
the whole engine from its reset values.

In scan_mode the reset ports drive the resets directly, with no synchronizer.

Integration
-----------

* The proposal sink is reset by rst_core_n.
* The block's supply pins are the TopMetal1 straps. TopMetal2 is not used and
  belongs to the SoC.
* The notch in the northeast corner holds no cell, wire or grid shape of the
  block.
