Ikebana-RPE specification
=========================

Ikebana-RPE finds barcode candidates in a pixel stream and reports them as
boxes. It takes four 8-bit pixels a cycle on clk_core (115 MHz), so a
4,096-pixel row takes 1,024 cycles and rows follow each other without
blanking. Each row is cut into bar and space runs, the runs are linked to the
runs of the row above, per-tile statistics are kept in SRAM, and at the end of
every tile row (32 pixel rows) the tiles that look like a code are joined into
regions. A finished region leaves as one 64-bit proposal on an AXI4-Stream
port. Configuration and status use a request/acknowledge register port on
clk_reg (50 MHz, asynchronous to clk_core).

The ports, the register map, the protocols and the resets are given in
:doc:`interface`. This document defines what the engine computes, exactly
enough for the reference model (``model/rpe_model.py``) to match the RTL bit
for bit at the proposal word, and how the units are arranged to sustain the
pixel rate. Floorplan and clocking are derived in :doc:`floorplan` and
:doc:`clocking`.

Two revisions are built from one tree. Revision A is described here, and
revision B (the define ``RPE_REV_B``) in *Orientation (revision B)*. B adds
coarse orientation and keeps every port, memory, field position and result of
revision A: only the reserved tile field, the third and fourth region-table
banks, the orientation field of the proposal word and the ID register differ.

The 135 MHz speed grade of revision B1 (``ikebana_rpe_revb1_135``) computes
exactly what B1 computes, with clk_core at 7.407 ns. Four pixels a cycle are
then 540 Mpixel/s, a 4,096-pixel row still takes 1,024 cycles (7.58 us), and
the proposals of a tile row leave within 512 cycles (3.79 us). Every port,
register and cycle count is B1's, and ID and VERSION read as in B1. Each reset
must still be held low for at least 100 ns, which at 7.407 ns is 14 cycles of
clk_core, not 12. Its timing is derived in :doc:`speed_grade`.

Revision B2 at 135 MHz (``ikebana_rpe_revb1_135_eco1``) is the speed grade
with VERSION 2 (:doc:`eco_b2`). It computes what the grade computes.

Notation
--------

* A frame has rows ``y = 0 .. Hf-1`` and a row has pixels ``x = 0 .. L-1``.
  ``L`` is the configured width ``W`` except for a row cut short by an error.
* Tile row ``R = y >> 5`` and tile column ``t = x >> 5``. A tile is 32 x 32
  pixels. A row holds ``N = W / 32`` tiles, at most 128.
* ``sat8(v)`` is ``min(v, 255)`` and ``sat16(v)`` is ``min(v, 65535)``.
* The configuration fields (``T``, ``M``, ``E0``, ``D``, ``K``, ``Q``, ``W``,
  ``H``) are those of the set that is in effect for the frame, see
  *Configuration* below.

Frames and rows
---------------

A frame starts with an accepted beat that has ``pix_sof`` set while no frame
is open. Beats accepted while no frame is open and without ``pix_sof`` are
dropped. Within a frame the beats of a row are numbered ``c = 0 .. W/4-1`` and
the beat ``c = W/4-1`` must carry ``pix_eol``. The frame ends normally after
the beat with ``pix_eol`` of row ``H-1``.

Three kinds of fault end a frame early. Each is counted (see :doc:`interface`)
and each closes the open row and the open tile row, which are then processed
like the last row and the last tile row of a normal frame.

* A beat with ``pix_sof`` while a frame is open (an early or repeated start of
  frame, for example a short frame). The open frame ends before this beat, at
  the last beat accepted, and the beat starts the next frame. If the old frame
  has no open row (the sof is in the first beat of a row) the old frame ends
  with its last complete row.
* A beat with ``pix_eol`` at ``c < W/4-1`` (a short row). The beat is the last
  of its row, which then has ``L = 4 (c+1)`` pixels, and the frame ends.
* A beat without ``pix_eol`` at ``c = W/4-1`` (a missing end of line). The row
  ends at this beat with ``L = W`` and the frame ends.

A beat can carry both flags. The sof rule is applied first, so a beat with both
flags starts a frame and then ends its first row at ``c = 0``.

The height of a frame need not be a multiple of 32. Its last tile row then has
fewer than 32 rows and is processed when the frame ends.

Thresholding
------------

Each pixel gets a polarity ``s(x)`` from the horizontal gradient
``g(x) = p(x) - p(x-1)``, a 9-bit signed value, with the neighbour taken
across beat boundaries:

* ``s(0) = p(0) >> 7`` (bright if the pixel is 128 or more).
* ``s(x) = 1`` if ``g(x) > T``, ``0`` if ``g(x) < -T``, else ``s(x-1)``.

``T`` is the gradient threshold (0 to 255). The gradient never reaches across
the start of a row.

Runs
----

The polarity sequence is cut into runs of at least ``M`` pixels, where ``M``
is the configured minimum run width (4 to 15). A run ``k`` has a start
``S_k`` and a polarity ``P_k``. The first run starts at ``S_0 = 0`` with
``P_0 = s(0)``. Scanning ``x = 1 .. L-M`` in order, with ``(S, P)`` the run in
progress, a new run starts at ``x`` when both hold:

* ``x - S >= M``, and
* ``s(x) .. s(x+M-1)`` all equal ``1 - P``.

The new run has ``S = x`` and ``P = 1 - P``. Shorter stretches are merged into
the run in progress, and so is a stretch of fewer than ``M`` pixels at the end
of the row. Run ``k`` ends where run ``k+1`` starts, so its width is
``w_k = S_{k+1} - S_k``, and the last run ends at the row's end
(``w = L - S``).

Every run is therefore at least ``M`` pixels wide (a row shorter than ``M`` is
one run), neighbouring runs have opposite polarity, and no beat holds more
than one run start after the first. A row holds at most ``ceil(L / M)`` runs,
1,024 at most, which is the capacity of a run-buffer bank. Codes whose narrow
module is under 4 pixels are not resolved into runs. The polarity ``q(x, y)``
of a pixel is the polarity of the run that contains it.

Association of rows
-------------------

The runs of row ``y`` (the current runs ``C``, ``n`` of them) are compared
with the runs of row ``y-1`` (the previous runs ``P``, ``m`` of them) by one
sweep from left to right. The sweep is defined by this sequential procedure.
The RTL carries out up to ASSOC_LANES of its steps a cycle, with the same
result.

For ``y = 0`` there is no previous row: every current run gets a new label and
no corner events are counted. For ``y >= 1``::

    i = 0, j = 0
    while i < n and j < m:
        c = C[i], p = P[j]
        if c.polarity == p.polarity:
            if c has no parent:
                c.parent = p.label
                if p.children >= 1: c.split = 1
            elif p.label != c.parent:
                c.merge = 1
            p.children += 1
        ec = end(c), ep = end(p)          # last pixel of each run
        if ep <= ec:
            if p.children == 0: c.ends += 1
            j += 1
        if ec <= ep:
            finish c
            i += 1

When both ends are equal, ``p`` is counted against ``c`` before ``c`` is
finished. Runs of ``P`` that are left when ``C`` is exhausted (the current row
was cut short) give no events. Finishing ``c`` gives it its label and its
corner count:

* ``c.label`` is ``c.parent`` if ``c`` has a parent, else a new label from the
  frame's label counter, which starts at 0 with each frame and counts modulo
  1,024.
* ``c.start_corner`` is 1 if ``y >= 1`` and ``c`` has no parent.
* ``corners(c) = c.start_corner + c.ends + c.merge + c.split``.

A parent is a previous run of the same polarity that overlaps ``c``. A start
corner is a run with no run of its polarity above it, an end (``c.ends``)
counts each previous run that has no run of its polarity below it and ends
inside ``c``, a merge flags a run that joins runs of two different labels, and
a split flags a run that is not the first below its parent. Because
neighbouring runs alternate in polarity, a run with no parent lies inside a
single run of the other polarity, and so does an ending run.

Every event found while row ``y`` is associated is charged to tile row
``y >> 5``. A current run and all its corners are charged to the tile of its
start, ``t = S >> 5``. An end found in row ``y`` therefore counts in row
``y``'s tile row, although the ending run lies in row ``y-1``, and a tile row
takes no event after its last row has been associated.

Note that the ends found under a wide run are all charged to the tile where
that run starts. Under a background run that spans most of a row they gather
in its first tile, which can then reach the corner threshold although it
holds no code.

Column runs
-----------

The column tracker follows runs down the columns with the polarities ``q`` of
the row path. It keeps for each column ``x`` the last polarity ``lp(x)`` and a
run length ``rl(x)`` in rows, saturating at 127. Its state is not cleared
between frames.

* In row 0 of a frame: ``lp(x) = q(x, 0)`` and ``rl(x) = 1``.
* In row ``y >= 1``, for each ``x < L``: if ``q(x, y) == lp(x)`` then
  ``rl(x) = min(rl(x) + 1, 127)``, else a column event of length
  ``l = rl(x)`` is found at ``(x, y)`` and ``lp(x) = q(x, y)``,
  ``rl(x) = 1``.

A column event found in row ``y`` is charged to tile ``(y >> 5, x >> 5)``. A
column run that is still open when the frame ends gives no event.

Width bins and module estimates
-------------------------------

Each run width (row path, ``w`` in pixels) and each column event (``l`` in
rows) is binned against a running narrow-module estimate ``E``, which is kept
in sixteenths of a pixel as a 12-bit value. The row path and the column path
each have their own estimate, ``Er`` and ``Ec``, and both start every frame at
``16 E0``, where ``E0`` is the configured initial module (4 to 255).

With ``a = 32 w`` the bin is:

============  ==========================
bin           condition
============  ==========================
1 (1:1)       ``E <= a < 3E``
2 (2:1)       ``3E <= a < 5E``
3 (3:1)       ``5E <= a < 7E``
4 (4:1)       ``7E <= a < 9E``
0 (out)       ``a < E`` or ``a >= 9E``
============  ==========================

The step of a width is ``-1`` if ``a < E``, ``+1`` if its bin is 1 and
``16 w > E``, ``-1`` if its bin is 1 and ``16 w < E``, and 0 otherwise.

* The row path bins its runs in the order in which they are finished (row by
  row, left to right), each against ``Er`` as left by the run before it, and
  then sets ``Er = clamp(Er + 4 step, 64, 4095)``.
* The column path bins the events of one beat (four columns) together against
  ``Ec`` as it stood at the start of the beat, and then sets
  ``Ec = clamp(Ec + 4 (sum of the beat's steps), 64, 4095)``. Beats are taken
  in pixel order.

Both orders follow the pixel positions alone, so the estimates and the bins do
not depend on stalls or on the backlog between the two paths.

Tile records
------------

A tile record holds, for one tile of one tile row, these saturating counts.
Every count starts at zero with the tile row and adds with ``sat8``.

============  =====  ======================================================
field         bits   counts
============  =====  ======================================================
row_bin1      8      row runs in bin 1
row_bin2      8      row runs in bin 2
row_bin34     8      row runs in bin 3 or 4
corners       8      ``corners(c)`` of the row runs
col_bin1      8      column events in bin 1
col_bin2      8      column events in bin 2
col_bin34     8      column events in bin 3 or 4
col_out       8      column events in bin 0
reserved      32     zero in revision A (four angle bins in revision B)
============  =====  ======================================================

Row runs in bin 0 are binned (they move ``Er``) but not counted.

Tile classes and scores
-----------------------

At the end of a tile row every tile of it is classified. With
``gr = row_bin1 + row_bin2 + row_bin34`` and
``gc = col_bin1 + col_bin2 + col_bin34``:

* 2D if ``gr >= D`` and ``gc >= D`` and ``corners >= K``;
* else 1D if (``gr >= D`` or ``gc >= D``) and ``corners < K`` and
  ``col_out < Q``;
* else none.

``D``, ``K`` and ``Q`` are the configured density, corner and noise
thresholds. ``D`` is at least 1, so a tile that no update reached is never
classified. The tile score is ``sat8(gr + gc)``.

When a frame ends at a tile-row boundary (a misplaced sof at the start of a
row that begins a tile row), the frame's last tile row is empty: it holds no
update, its tiles are all of class none, and it only sends the regions that
were open.

Regions
-------

A region is a set of tiles of one class that are connected through shared
edges (left, right, above, below) within one frame. Regions grow one tile row
at a time. A region ends at tile row ``R-1`` when it has no tile in tile row
``R``, and from then on it can take no tile, so it is complete.

* The box of a region is the smallest rectangle ``(x0, y0, x1, y1)`` in tile
  coordinates that holds its tiles.
* Its score is ``sat16`` of the sum of its tile scores, its tile count is
  ``sat8`` of the number of its tiles, and its class is that of its tiles.

When tile row ``R`` of a frame has been classified, one proposal is sent for
each region that ended at ``R-1``, in increasing order of the smallest tile
column that the region holds in tile row ``R-1``. If ``R`` is the last tile
row of the frame, a proposal then follows for each region that holds a tile in
``R``, in increasing order of its smallest tile column in ``R``. Every region
is therefore sent exactly once, and none is open when the next frame starts.
``prop_tlast`` marks the last proposal sent for each tile row. A tile row that
sends no proposal gives no ``prop_tlast``.

A tile row holds at most 128 regions, and at most the regions of two tile
rows are open at once, so the 256 entries of the region table always suffice
and no region is ever lost.

The proposal word is given in :doc:`interface`.

Orientation (revision B)
------------------------

Revision B estimates the direction of the edges of each region from the
association of rows. Everything above holds unchanged in B; this section only
adds the angle bins, the tiles' votes and the orientation field.

Pairs
~~~~~

While row ``y >= 1`` is associated, a current run ``c`` that gets a parent
``p`` in the sweep (the first previous run of its polarity that overlaps it)
forms the pair ``(c, p)``. The pair counts when all of these hold:

* both starts are inside the row, ``S_c >= 1`` and ``S_p >= 1``, because a
  row's first run starts at the row's left end and not at an edge;
* ``c`` is not a split (``c.split = 0``), because the start of a second run
  below one parent is not the continuation of the parent's edge;
* ``c`` falls in a width bin of 1 to 4 (see *Width bins and module
  estimates*), so that a run far wider than the module, such as a horizontal
  bar or the background, gives no pair.

A current run forms at most one pair, and a run without a parent (a start
corner) forms none. Row 0 of a frame and the column runs of the column tracker
form no pairs.

The displacement of a counting pair is ``d = S_c - S_p`` in pixels per row
(the two runs lie in adjacent rows). It is positive when the edge at the
start of the run moves right from row ``y-1`` to row ``y``, that is, when the
edge runs from upper left to lower right in the image.

============  =================  ==============================================
angle bin     displacement       edges
============  =================  ==============================================
0 (upright)   ``d = 0``          within about 27 degrees of vertical
1 (right)     ``1 <= d <= 2``    leaning, lower end to the right
2 (left)      ``-2 <= d <= -1``  leaning, lower end to the left
3 (flat)      ``|d| >= 3``       more than about 68 degrees from vertical
============  =================  ==============================================

The degrees are those of a straight edge whose displacement rounds to the
bin's values in most rows: a slope ``s`` in pixels per row gives ``floor(s)``
or ``floor(s) + 1`` in each row, so the bins split the slopes at 0.5 and 2.5
pixels per row.

Tile angle bins
~~~~~~~~~~~~~~~

Each tile record of revision B holds four angle counts ``angle0`` to
``angle3`` in its reserved field, 8 bits each, which start at zero with the
tile row and add with ``sat8`` like the other counts. A counting pair adds 1
to the count of its bin in the tile of its current run, ``(y >> 5, S_c >>
5)``, the same tile that takes ``c``'s width bin and corners. A pair whose
parent starts in another tile, or in row ``32R - 1`` of the tile row above,
is still charged to the current run's tile and tile row. A tile can see at
most 8 run starts in a row (runs are at least 4 pixels wide), so 32 rows can
reach 256 pairs and the count saturates at 255.

============  =====  ========  ===============================================
field         bits   record    counts
============  =====  ========  ===============================================
angle0        8      71:64     counting pairs in angle bin 0
angle1        8      79:72     counting pairs in angle bin 1
angle2        8      87:80     counting pairs in angle bin 2
angle3        8      95:88     counting pairs in angle bin 3
============  =====  ========  ===============================================

The angle counts do not enter the class or the score of a tile, so B's
classes, boxes, scores and tile counts are those of revision A.

Votes and the orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

When a tile row is classified, each tile of a class casts one vote for its
dominant angle bin: the ``k`` with the largest ``anglek``, the smallest ``k``
of equal largest counts. A tile whose four counts are all zero casts no vote.

A region keeps four vote counts ``V0`` to ``V3``: ``Vk`` is the number of the
region's tiles, in every tile row, that voted for bin ``k``. When two regions
join, their counts add. A region holds at most 128 x 128 tiles, so a count
needs at most 15 bits and never saturates in its 16-bit field, and the counts
do not depend on the order of joining. Votes rather than sums of the angle
counts keep the result exact at any region size, since sums of 8-bit counts
would need 22 bits each and the region table has 64 spare bits.

The orientation of a region is 3 (flat) when all four vote counts are zero,
and otherwise the ``k`` with the largest ``Vk``, the smallest ``k`` of equal
largest counts. A region without votes holds no counting pair, which is what
a code with horizontal bars gives: its bars are wider than any width bin and
only the column path finds it.

For a 2D code the orientation tells edges near the axes (0 or 3) from a
rotated code (1 or 2). A code rotated by 30 degrees has one family of edges
in bin 1 and the other in bin 2, so 1 and 2 only tell which family had more
pairs.

The orientation is sent in bits 31:30 of the proposal word. Regions, their
order, ``prop_tlast`` and every other field are those of revision A, and a
frame ended by an error or a misplaced sof sends its open regions with their
orientation like any other. ID reads 0x52504542 in revision B.

Pair rule of revision B1
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B1 is revision B with one change to the pair rule (the defines
``RPE_REV_B`` and ``RPE_REV_B1``). Everything else in this document holds for B1 as for B.

In B a narrow run can take as its parent a wide run that begins at the edge of
another object further left, such as the background above the top row of a
code when that background starts inside the row. The start of ``c`` is then a
new edge and not the continuation of the parent's start, and ``d`` is the
distance between two different edges. Where the other edge lies at least the
width of ``c`` to the left, ``d >= w_c >= 4`` and the false pair lands in bin 3.

A straight edge cannot give such a displacement. Where a bar or space is ``m``
pixels wide across its edges and the edges stand at an angle ``t`` from
vertical, a run is ``m / cos(t)`` wide and its start moves by ``tan(t)``
pixels per row. Since ``sin(t) < 1 <= m``, the displacement of a continuing
edge is always less than the run's width, and for bars and spaces of 4 pixels
or more the margin is 3 pixels, more than the rounding of both values. B1
therefore adds one condition to those of *Pairs*:

* a pair with ``d <= 63`` counts only when ``d < w_c``.

Every pair with ``d < 0`` meets the condition, and so does every pair of a run
64 pixels wide or more. The bound stops at 63 pixels, which keeps the change to a six-bit comparison that
the spare cells of release 1.1 can build beside the existing displacement
logic. Since ``w_c >= 4``, only pairs of bin 3 are removed.

A test on the parent's own width (a width bin of 1 to 4, or a ratio to
``w_c``) would be more direct. The sweep knows the parent's end when it takes
the parent, but only its start travels with the run into the finish queue, so
such a test would need new registers in each entry of the queue. The queue's
record already holds ``S_c``, ``S_p`` and ``w_c``, and the displacement is
computed from them for the angle bin.

The rule still lets these pairs through:

* a wide parent whose edge lies less than ``w_c`` to the left of ``c``, such
  as background that begins a pixel or two before a narrow space, whose pair
  can land in any bin, or that starts inside ``c`` (``d < 0``),
* a wide parent that starts where ``c`` starts (``d = 0``), whose start edge
  does continue, so the pair is a true one of bin 0,
* a parent that starts 64 or more pixels to the left of ``c``,
* the corner steps of a 2D code where the cell below starts less than its own
  width to the right of the longer run above (``0 < d < w_c``) or to its left
  (``d < 0``).

It also removes pairs whose start moved by the run's width or more for other
reasons. Most of them are the corner steps of a 2D code where a cell starts
its own width or more to the right of a longer run above it, and the start is
a corner as well. A straight edge can lose its pairs in two cases. A bar or
space narrower than 2 pixels across its edges gives ``d >= w_c`` in some rows
from about 72 degrees, where the displacement reaches 3. The last run of a row,
cut short by the row's end, can be narrower than the displacement at any bar
width.

Software tells B1 from B by the VERSION register (0x0A), which reads 1 in B1.
In revisions A and B of release 1.1 the address is not named and reads 0. ID
stays 0x52504542 in B1, so that firmware which checks for revision B works
unchanged.

Configuration
-------------

Software writes the configuration registers and then COMMIT, and the whole
set is carried to clk_core in one handshake (:doc:`interface`, section
*Register map*). A frame takes the set that the core holds when its first beat
is transferred, and every unit and the merge of each of its tile rows use that
set, however long the beat waits in the input stage and however far the
frame's data lag behind the input, so a commit never changes a frame whose
first beat has been transferred. A commit whose capture in the core meets that
transfer gives the frame one set or the other, whole. After rst_core_n alone the
core fetches the held set from the register side before pix_ready rises. The
outcome of the other resets is given in :doc:`interface`, section *Resets*.

Throughput
----------

The association sweep of a row takes ``n + m - e`` steps, with ``n`` and
``m`` the runs of the current and the previous row and ``e`` the places where
a run of each ends at the same pixel (at least one in a full row). With
``M = 4`` and ``W = 4,096`` each row holds at most 1,024 runs, so a row needs
at most 2,047 steps, and ASSOC_LANES lanes take up to that many steps a
cycle. The worst row that each setting sustains in the row time of 1,024
cycles:

============  ==========================================================
ASSOC_LANES   rows sustained at full rate
============  ==========================================================
1             rows whose sweep needs at most one step a beat, within the
              64 entries of the backlog FIFO (about 512 runs a row spread
              evenly over both rows)
2             every row (2,047 steps in 1,024 cycles, and at most two steps
              a beat at every point of the row)
3             every row, with a third of the cycles spare
============  ==========================================================

The design has two lanes. A row of the densest pattern then uses every
cycle, so the change of row costs no cycle: the first runs of each row are
kept in flops as they are written to the run buffer, and the next row's
sweep starts from them while the buffer's read latency passes.

Size
----

The first plan estimated about 30,500 standard cells for revision A and
33,000 for revision B. We correct the estimate to the measured size, since
ASSOC_LANES is already at the smallest value that sustains the row rate.
Run r03 synthesized the engine with each setting: 31,759 cells with one lane,
35,176 with two and 36,364 with three. One lane needs about 2,046 cycles for
the densest pair of rows, twice the row time, so two lanes are the planned
size. The frozen revision A RTL gives 35,163 cells at synthesis (run r06),
and revision B gives 37,679, 7.2% more (run r09). In revision A's placeable
core of 1,702,130 um2 the scan-inserted netlists take 48.1% (A) and 51.3%
(B).

Units and pipeline
------------------

In data-flow order:

1. rpe_pixel_in: input skid register, beat and row counters, frame checks and
   the frame's configuration set.
2. rpe_gradient (one per lane): gradient and threshold of one pixel.
3. rpe_run_coder: hysteresis polarity across the four lanes and the run rule
   above. It emits one token for each finished run.
4. rpe_column_tracker: column state in the two column-state banks (four
   columns a word), column events, and the column path's bins.
5. rpe_run_buffer: two single-port banks used in turn, two run records a word.
   A bank is read (the previous row) or written (the current row) in one row
   time, never both.
6. rpe_assoc: the backlog FIFO from the coder, the sweep in ASSOC_LANES lanes,
   labels and corners. Its loop (comparison, pointer advance and selection of
   the next comparands) closes in one cycle.
7. rpe_scorer: row-path bins, and the gathering of row and column updates
   while each stream stays in one tile, so the tile store sees at most one
   read-modify-write for each tile, row and stream.
8. rpe_tile_store: three two-port banks, one 96-bit record a tile striped
   across them, two halves of 128 tiles. Each stream fills its own bank, so
   the two streams never write one bank.
9. rpe_region_merge: classification, the joining of tiles into regions, the
   region table (four two-port banks, one 128-bit entry a region) and the
   order of proposals.
10. rpe_proposal_out: the 256-entry proposal FIFO in two two-port banks and a
    register slice in front of the port.
11. rpe_regs, rpe_config_cdc and rpe_status_cdc on clk_reg and across the
    clocks.

Revision B in the units
~~~~~~~~~~~~~~~~~~~~~~~

B's logic sits beside the association loop and in the units after it. None of
it feeds the loop's comparison, pointer advance or comparand selection. Only
the capture of the parent start loads the select that picks the parent label,
so the loop's slack in B is compared with A's at placement.

* rpe_assoc keeps, with the parent label of the current run in progress, the
  start of that parent (12 bits), taken from the comparand that becomes the
  parent. Each finished record carries it and the split flag to the finish
  queue. The displacement and its bin are computed from the queue's
  registered output, after the loop, and travel with the run's width and
  corners.
* rpe_scorer counts a pair only when it bins the run into bins 1 to 4, and
  gathers the four angle counts with the other counts of the row stream while
  the stream stays in one tile. Its same-tile bypass merges them like the
  others. Each update carries the tile-store half of its own tile row, so a
  pair found while the halves change goes with its run.
* rpe_tile_store writes the row stream's angle counts into the third bank
  (the reserved field) by the same first-write rule as the other fields.
* rpe_region_merge reads the third bank with the tile, finds the tile's vote
  as it classifies it, keeps the four vote counts in the region table's third
  and fourth banks, adds them when regions join, and derives the orientation
  as a region is sent. A new region's entry is written whole from its first
  tile, so no earlier content of the table is read.
* rpe_regs returns B's ID.

A core reset clears these parts with the rest of clk_core's domain, and the
first-write rule means that no angle count of an earlier frame or of a reset
tile store is ever read.

Run records
~~~~~~~~~~~

A run record is 32 bits: start (12), polarity (1), label (10) and 9 spare bits
(corner flags and revision B). A run ends where the next starts, so no width
is stored, and the row's length ends its last run.

Tile rows and the two halves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row path is later than the column path by the backlog of the association,
so at a tile-row boundary the two streams can be filling different tile rows.
Every update therefore carries the tile-store half of its own tile row. Each
stream takes a free half for each new tile row, in order, and the half taken
toggles with every tile row, not with the row number. A half is merged once
both streams have finished its tile row, and is free again when its merge is
done. A stream whose next tile row finds no free half holds its first update
of that tile row, and the stall reaches ``pix_ready`` through the column
tracker and the backlog FIFO. Nothing is lost or overwritten.

The first update of a tile in its tile row overwrites the record, as a bit for
each tile, stream and half held in flops tells, and the merge reads an
untouched record as zero. No SRAM read therefore reaches control logic before
its word has been written in the tile row, and no clearing pass is needed
after reset.

Latency
~~~~~~~

Once the last run of a tile row has been associated, with no backlog and the
output ready, the proposals of that tile row leave within 512 cycles. We hold
the bound at the ports, which is stricter: from the acceptance of the tile
row's last beat to the beat with ``prop_tlast``, with the output ready and no
backlog, at most 512 cycles. The testbench measures this time for every tile
row of its runs.

Memories
--------

All 13 macros sit behind wrappers that tie the BIST inputs low and A_DLY and
B_DLY high, and register the read data with no logic in front of the
register. Read data are used in the second cycle after the address.

=================  =====  ===============================  =================
group              count  macro                            used by
=================  =====  ===============================  =================
column state       2      RM_IHPSG13_2P_512x32_c2_bm_bist  rpe_column_tracker
run buffer         2      RM_IHPSG13_1P_512x64_c2_bm_bist  rpe_run_buffer
tile accumulator   3      RM_IHPSG13_2P_256x32_c2_bm_bist  rpe_tile_store
region table       4      RM_IHPSG13_2P_256x32_c2_bm_bist  rpe_region_merge
proposal FIFO      2      RM_IHPSG13_2P_256x32_c2_bm_bist  rpe_proposal_out
=================  =====  ===============================  =================

The two-port wrappers assert that the ports never meet on one address in a
cycle in which one of them writes, because the macro does not resolve that
case and its model hides it.

The region table keeps the box and class in its first bank. Its second bank
holds the score and the saturated tile count of a live region, or, for a
region that was absorbed into another in its tile row, a flag and the
leftmost column of the region that took it. Its third and fourth banks are
written as zero in revision A and hold the vote counts of revision B: ``V0``
in bits 15:0 and ``V1`` in bits 31:16 of the third bank, ``V2`` and ``V3`` in
the fourth.

A region is named by its tile row's half of the table and the leftmost tile
column that it holds in that tile row, which is also the order in which it
is sent. One label row of 128 entries and 128 root pointers are held in
flops. When a tile joins two regions, the survivor is the region that holds
the smaller leftmost column, so one pointer step finds the root of every
label of the previous tile row. The rule rests on the planarity of the tile
grid. Two regions of the previous tile row never interleave along it, because
two paths above the row that cross share a tile. ``model/test_root_rule.py``
checks the merge against a union-find for every row of up to 7 tiles (4 with
both classes) below every such arrangement of the row above, and for every
frame of three tile rows up to 4 tiles wide (3 with both classes). Wider rows
rest on the argument and on an assertion in simulation. The third
tile-accumulator bank holds the reserved field, which is written as zero in
revision A and holds ``angle0`` (bits 7:0) to ``angle3`` (bits 31:24) in
revision B.
