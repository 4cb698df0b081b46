Deinterlacer block plan
=======================

The block is the motion-compensated deinterlacer of the 1080i transcoder companion chip. For each MB it takes the decoder's side information, fetches windows of the two opposite-parity reference fields and of the current field over AXI4, refines each coded vector over nine half-pel candidates, and writes a progressive frame MB to the encoder. It is closed flat on sky130hd at 80 MHz with eight OpenRAM macros, from the approved subset of sky130_fd_sc_hd. The ports, registers and formats are in the interface note.

Throughput is one MB per 128 cycles sustained, for scattered vectors too. A 1080i field has 120 x 68 MBs of 16x8 samples, so 60 fields a second need 489,600 MBs a second, 163 cycles per MB at 80 MHz. The margin is 1.28.

Algorithm
---------

All arithmetic is on unsigned 8-bit components. Vectors are in half-pixel (horizontal) and half-line (vertical) units of the field. ``>>`` is an arithmetic shift, so ``-1 >> 1`` is ``-1``.

Edge rule
  A component at field line ``y``, word ``w`` is read from line ``clamp(y, 0, NL-1)`` and word ``clamp(w, 0, NW-1)``, where NW = 8 x width and NL = 8 x height. Luma of pixel ``p`` is byte 0 of word ``p >> 1`` if ``p`` is even and byte 2 if odd, with the word clamped as above.

Half-pel prediction
  For a vector (hx, hy), the luma prediction at block pixel (i, j), i = 0..15, j = 0..7, of MB (mx, my) uses X = 32 mx + 2 i + hx and Y = 16 my + 2 j + hy, px = X >> 1, fx = X & 1, py = Y >> 1, fy = Y & 1, and the four luma values a = R(px, py), b = R(px+1, py), c = R(px, py+1), d = R(px+1, py+1) of the reference:

  ========  ========  ===========================
  fx        fy        prediction
  ========  ========  ===========================
  0         0         a
  1         0         (a + b + 1) >> 1
  0         1         (a + c + 1) >> 1
  1         1         (a + b + c + d + 2) >> 2
  ========  ========  ===========================

  Chroma of word u (0..7) uses Xc = 2 (8 mx + u) + (hx >> 1), the word pair pw = Xc >> 1 and pw + 1, fraction Xc & 1, and the same lines and vertical fraction as luma, with Cb and Cr each interpolated like luma.

Refinement search
  For each reference r (0 backward, 1 forward) with coded vector (vx, vy), candidate k = 0..8 has the vector (vx + dx, vy + dy) with (dx, dy) in the order (0,0), (-1,-1), (0,-1), (1,-1), (-1,0), (1,0), (-1,1), (0,1), (1,1). SAD_k is the sum over the 128 luma pixels of the MB of the absolute difference between the current field's luma and the prediction. The best candidate of a reference has the least SAD, and the lowest k on a tie. The chosen reference is the backward one unless the forward one's best SAD is strictly smaller. Its best candidate's vector is the final vector (hx, hy).

Missing lines
  Missing line m = 0..7 of the MB lies between current field lines a and b: a = 8 my + m and b = a + 1 in a top field, a = 8 my + m - 1 and b = 8 my + m in a bottom field, each clamped to the picture. The search matched the current lines, and the missing line lies one frame line below them in a top field and one above in a bottom field. One frame line is one half-line unit of the field, so the motion-compensated sample (MC) of missing line m is the prediction of block row j = m with the vector (hx, hy + s), where s = 1 in a top field and s = -1 in a bottom field.

Intra estimate
  For each byte z of word w = 8 mx + u of a missing line, A(d) is byte z of word clamp(w + d) of line a and B(d) the same of line b. With diff(d) = \|A(d) - B(-d)\| for d in {-1, 0, 1}, the direction is d = 0 if diff(0) is not above diff(-1) and not above diff(1), else d = -1 if diff(-1) is not above diff(1), else d = 1. The estimate is (A(d) + B(-d) + 1) >> 1.

Blend
  With D = \|MC - intra\| and E the MB's residual energy, the weight is k = min(16, (frame ? 0 : E >> 6) + (D >> 3)), and the output component is (MC (16 - k) + intra k + 8) >> 4. A low residual and agreement between the two estimates keep the motion-compensated sample. A large difference moves the output to the intra estimate.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - macros
   * - side_intake
     - accepts side beats into a ring of 240 vector-cache entries (rows A at 0 to 119, B at 128 to 247), discarding unmarked beats after a core reset
     - VC0, VC1 port 0
   * - vector_cache
     - two 256x32 wrappers used as one 256x64 memory
     - VC0, VC1
   * - mb_sequencer
     - field start and end, descriptor capture, MB tokens in raster order with a context each, tag invalidation
     - VC0, VC1 port 1
   * - ref_fetch
     - tile lookups for each MB, bursts, burst tracker of 72, window marks with their pending and ready bits, beat writes into the banks and the completed-burst count
     -
   * - tile_tags
     - 128 entries in two halves of 64 by the beat column's low bit, a one-cycle compare and victim choice in each half, requested bits for each line, lock masks
     -
   * - window_cache
     - four 512x32 banks, the read arbiter for three clients, tile map, bank addressing, edge handling and realignment
     - WC0 to WC3
   * - refine_search
     - nine half-pel candidates for each reference, SAD_LANES absolute differences a cycle
     -
   * - interpolator
     - one word (four 8-bit components) a cycle: MC sample, intra estimate, blend
     -
   * - line_store
     - the current field line above the MB row and the boundary word for the next MB
     - LS0, LS1
   * - out_stream
     - frame MB assembly and the 64-bit stream
     -
   * - csr
     - registers on reg_clk, descriptor handshake, status
     -

MBs move through the pipeline as tokens. Each token holds a context (0 to 3), so up to four MBs are in flight between the fetch and the output. A context is taken by the sequencer and given back when the interpolator has finished the MB.

Tile cache
~~~~~~~~~~

The window cache holds 128 tile slots. A tile is one beat (4 words) wide and 4 field lines tall, so it holds 16 words, 4 in each bank. Word w of line y lies in bank (w + 2y) mod 4 at address 4 slot + (y mod 4), so a beat on an odd line is rotated by two words as it is written. A window row is read as 10 words, and with this skew any four consecutive words of a window, packed across row ends, come from four different banks.

Each tag holds the kind (backward, forward or current), the beat column (8 bits) and the tile row (8 bits), a requested bit for each of the four lines and a lock mask with a bit per context. An entry is valid while any requested bit is set. The tags are split into two halves of 64 by the low bit of the beat column, so a half stores 7 column bits and compares 17 bits, as the 64-entry store of the first RTL did. Slot s of half h is 64 h + s.

A lookup goes to its column's half, names the lines that its window needs in the tile and sets its context's lock bit. A miss takes, in the same cycle, the first entry of that half at or after the half's replacement pointer whose lock mask is zero, and the pointer moves past it. A miss requests all the named lines, a hit requests those that the entry lacks, and the requested bits are set in the lookup cycle. The search releases the reference that it did not choose, and the interpolator releases the rest of the context when it has finished. All tags are invalidated and both pointers return to entry 0 at each field start, when no MB is in flight and no burst is outstanding. A lookup and releases in the same cycle both apply, and the victim choice sees the locks as they were before that cycle's releases.

The victim choice needs no fill state, because a slot with a beat in flight is always locked. A context reads a window only after every burst that it waits for has landed (below), and it releases a kind only after reading it, so the lock of the context that requested a line is still set when the line lands.

For each MB the fetch looks up the tiles of three windows, each clamped to the picture, in the order current, backward, forward, each tile row from left to right:

- reference r: words W0 to W0 + 9 and lines L0 to L0 + 9 (L0 + 10 in a top field), with W0 = 8 mx + (vx >> 2) - 1 and L0 = 8 my + (vy >> 1) - 1. Every candidate's samples lie in the first ten lines, and the MC lines of a top field can need the eleventh. The window covers 3 beat columns, or 4 when W0 mod 4 = 3, and 3 or 4 tile rows, so at most 16 tiles.
- current: words 8 mx - 1 to 8 mx + 8 and lines 8 my to 8 my + 8 (top field) or 8 my + 7 (bottom field). These are 4 beat columns, of which the MB to the left already brought 2, so at most 12 tiles.

After the lookups of a tile row, the fetch issues one burst for each run of neighbouring tiles that must fetch the same line, at most 4 beats long. A run is cut where a beat starts a 4 KB page, so no burst crosses 4 KB. The burst tracker keeps the slot of every beat of a burst and the line. The address unit forms one stride product for the first line of each window and adds the stride for each further line, so a burst's address is one sum.

Readers wait for whole windows instead of tiles. When the bursts of a window's lookups have entered the tracker, the fetch records the count of bursts entered so far as the window's mark. Memory answers in order, so every line that the window needs has landed once the count of completed bursts reaches the mark, including lines that an older MB requested and that were still in flight at the lookup.

A burst is completed at the rising edge at which its bank registers the write of its last beat. The ready compare reads the count registered at that edge, and a grant drives the read pins one or two cycles after the ready bit is set, so the first read of a landed word is registered at least two edges after its write. Counting at the R handshake would be three or four edges early and would let a read meet the write of the same address on the other port in one cycle, which the OpenRAM macros leave undefined.

Each context and kind has a mark, a mark-pending bit and a ready bit, and both counts are 7 bits wide:

- The sequencer clears a context's ready bits when it gives the context to a new MB.
- Writing a mark sets its pending bit.
- While the pending bit is set, the ready bit is set in the cycle in which the completed count equals the mark, and the pending bit is cleared with it. A window with nothing outstanding is ready in the cycle after its mark.
- A mark that is not pending is never compared.

The pending bit is needed because a mark stays in its register after its window has been read. A context's previous mark is four MBs old, and in the bench's pressure case up to 147 bursts enter between two marks of one context and kind (fetch count model), so the completed count passes the old mark before the new one is written and would set the ready bit early. A pending mark lies at most 72 bursts and the write pipeline ahead of the completed count, so 7 bits hold it without a false match.

A window whose lookups all hit can get a mark that is lower than the count at which its lines land, since bursts of an older MB for those lines can still wait in the miss queue ahead of the tracker. This is safe only because every line that a window hits was requested by an older MB's window of the same kind, and the readers take windows in MB order. The search reads the three windows of an MB, each after its ready bit, before any window of the next MB, and the interpolator starts an MB only after the search has finished it, so the older window's ready bit has covered those bursts. A reader that took windows out of MB order would need the mark of the burst that requested each line instead.

One MB needs at most 44 tiles and at most 22 in each half, fewer than 64, so the fetch always progresses once older MBs release theirs.

Window reads
~~~~~~~~~~~~

Clients ask the window cache for a window by context, kind, first word, first line, width (8 or 10 words) and number of rows. A request is taken once the window's ready bit is set, so a stream never stops for a fill in mid-window. The cache returns the window as beats of four words in row order, packed across row ends, with the last beat partly filled. Coordinates outside the picture are clamped before the banks are read. Where clamping puts two words of one beat in the same bank at different addresses, the beat takes a second read cycle.

The tile map keeps, for each context and kind, the first beat column and tile row of the window and its 4 x 4 slots (4 x 3 for the current window). A beat's four words lie in one or two tiles, and each bank address is 4 slot + (y mod 4) with the slot taken from the map.

======================  ===============  ==========  =========  =======
request                 client           width       rows       beats
======================  ===============  ==========  =========  =======
current block           search           8           8          16
backward window         search           10          10         25
forward window          search           10          10         25
current lines           interpolator     10          9 or 8     23 or 20
MC lines                interpolator     10          9          23
======================  ===============  ==========  =========  =======

The current lines start at word 8 mx - 1, line 8 my. The MC lines start at the chosen reference's W0 and at line 8 my + ((hy + s) >> 1). In a bottom field the line above the MB comes from the line store, except in MB row 0, where it is clamped to line 0.

Line store
~~~~~~~~~~

The line store holds the current field's line 8 my - 1 for the MB row. LS0 holds its even words and LS1 its odd words. Each MB m reads words 8m to 8m + 9 of the old line as five pairs, takes word 8m - 1 from the register that MB m - 1 loaded, and keeps word 8m + 7 of the old line in that register for MB m + 1. It then writes its own line 8 my + 7 over words 8m to 8m + 7 as four pairs. The read comes before the write, so the old line is never read after it is overwritten.

The two ends of a row are clamped like any other word by the edge rule:

- MB 0 of a row takes word 0 of its own first pair for word -1. The register still holds word 8m + 7 of the previous row's last MB and must not be used.
- The last MB of a row (m = width - 1) reads only four pairs, because the pair 8m + 8 and 8m + 9 lies past the line and holds stale words. It takes word 8m + 7 for word 8m + 8.
- In a field one MB wide both rules apply to the same MB.

The last MB therefore makes eight port-0 accesses instead of nine. The line store is written only in a bottom field and read there only below MB row 0, since a top field takes the line below the MB from the current window.

The pairs travel one a cycle at the macros' width, 64 bits each way. The interpolator writes each arriving pair into its current-row slot and sends its last line from that slot a pair a cycle, so neither side holds a 320-bit or 256-bit copy of the line.

Buses and buffers
~~~~~~~~~~~~~~~~~

Data crosses the block at the width of the macro that it comes from or goes to, and it is widened only beside its user. Every buffer is sized by a round trip given here.

- Window reads leave the read band on one 128-bit return bus with a 2-bit client tag and a last flag, since the read port delivers at most one beat a cycle. The realignment stays beside the capture registers in the read band, and each client's buffer is placed at the client. A beat is granted in cycle 0, the bank pins are driven from flops in cycle 1, the data is captured beside the macro in cycle 2 and written into the client's buffer at the end of cycle 3, so the client can pop it in cycle 4. The pop is registered at the client and its credit is registered again beside the arbiter, which can grant on it in cycle 6. An entry is therefore taken for six cycles, and the search's buffer has six entries so that the search alone can take a beat every cycle. It needs 66 beats within its 72 cycles, and with four entries it would get only two beats in three cycles. We register the credit at both ends because the clients are placed far from the read band. Returning it in the pop cycle would save one entry but would put the crossing wire, the client's pop logic and the grant on one path.
- The interpolator's two buffers are its row assemblers, which grow from three beats to four and take their credits from the arbiter in the same way. Each needs at most 23 beats in 64 cycles, and four entries over the six-cycle loop give it two beats in three cycles.
- Bank writes leave the tracker's head at the beat width, 128 bits with the slot and line, for the write-port flops beside WC0 to WC3, which rotate odd lines there. The completed-burst count is kept beside those flops and steps in the cycle that drives the macro pins with a burst's last beat, so the count and the write are registered at the same edge, as section Tile cache requires.
- The line store moves a pair a cycle as above. A read pair reaches the interpolator three cycles after its address, and the interpolator starts a read only when its row slot is free, so no buffer is needed.
- The AXI read data is registered at the pins and once more beside the bank write flops.

The field descriptor is constant during a field, but its bits reach every unit. Each unit keeps its own copy of the fields that it uses (parity, width, height, bases, stride) in registers placed beside its logic and loaded at the field start, when no MB is in flight. Decisions that depend on them for one MB, such as the interpolator's use of the line above, are registered with the MB. A descriptor bit then drives only nearby loads, and the capture register in the sequencer drives one flop for each user.

Memories
--------

======================================  ==========================  =====================================================
macro                                   use                         ports used
======================================  ==========================  =====================================================
sky130_sram_1kbyte_1rw1r_32x256_8       VC0, VC1: vector cache      port 0 write (side_intake), port 1 read (sequencer)
sky130_sram_2kbyte_1rw1r_32x512_8       WC0 to WC3: window banks    port 0 write (ref_fetch), port 1 read (window cache)
sky130_sram_2kbyte_1rw1r_32x512_8       LS0, LS1: line store        port 0 only, read before write
======================================  ==========================  =====================================================

Every macro is behind a wrapper. The macro registers its inputs at a rising edge and drives read data after the next falling edge. The wrapper captures it at the following rising edge in a register beside the macro's pins, so a read has half a cycle, 6.25 ns including wire, and the data reaches the logic one cycle after the request.

The units that drive or read each macro's pins, for the floorplan:

=============  ==============  ======  =================================================================  ====
unit           macros          port    pins                                                               bits
=============  ==============  ======  =================================================================  ====
ref_fetch      WC0 to WC3      0       csb, web, wmask (4, tied high), addr (9), din (32) of each bank     188
window_cache   WC0 to WC3      1       csb, addr (9), dout (32) of each bank                               168
line_store     LS0, LS1        0       csb, web, wmask (4, tied high), addr (9), din (32), dout (32)       158
side_intake    VC0, VC1        0       csb, web, wmask (4, tied high), addr (8), din (32) of each macro     92
mb_sequencer   VC0, VC1        1       csb, addr (8), dout (32) of each macro                               82
=============  ==============  ======  =================================================================  ====

The bank write flops of ref_fetch and the read flops and capture registers of window_cache sit at the banks. Past them the buses are 128 bits of AXI read data into the write flops, 128 bits of the shared return bus with its valid, client tag and last bits out of the read band, and the three clients' request and credit wires. The line store's sequencer sits at LS0 and LS1, and 64 bits go each way between it and the interpolator.

Budgets per MB
--------------

Cycles per MB are the time from the last beat of MB row 0 to the last beat of the field, divided by the number of MBs after row 0, with every port at full rate and a fixed read latency. Every figure of cycles per MB in these notes and in the bench is taken so.

We budget for two cases: a steady MB in the middle of a row with constant vectors, and an MB whose windows reuse nothing (scattered vectors) at the worst alignment, W0 mod 4 = 3 and L0 mod 4 = 2 or 3. A reference window touches 3 beats of each of its lines, or 4 when W0 mod 4 = 3, so it fetches at most 4 x 11 = 44 beats in a top field and 4 x 10 = 40 in a bottom field. With constant vectors a window moves by 2 beat columns from one MB to the next, so it fetches 2 beats of each line. The current window fetches its 2 right-hand beat columns in both cases. The fetch count model (model/fetch_model.py) gives the same figures and the per-case averages.

================================  ==================================  ==================================
item                              constant vectors                    scattered, worst alignment
================================  ==================================  ==================================
AXI beats                         22 + 22 + 18 = 62 (56 bottom)       44 + 44 + 18 = 106 (96 bottom)
bursts                            11 + 11 + 9 = 31 (28 bottom)        31 (28 bottom)
tag lookups, one a cycle          30 to 44                            44
new tile slots                    16 to 22                            38
tile slots of three MBs           at most 44 of 64 in each half       120 of 128, 60 in each half
tile slots with four contexts     42 of 64 in the workload case       63 of 64 in the fuller half
bursts in flight at 100 cycles    about 25 of 72                      about 25 of 72
read latency covered              about 294 cycles                    about 294 cycles
AR channel                        31 of 128 cycles                    31 of 128 cycles
address unit                      3 stride products and 31 sums       3 stride products and 31 sums
window read port                  112 of 128 cycles (109 bottom)      112 of 128 cycles (109 bottom)
window read port, clamped         at most 126 (123 bottom)            at most 126 (123 bottom)
search                            72 cycles at 32 lanes, 96 at 24     72 cycles at 32 lanes, 96 at 24
interpolator                      64 cycles                           64 cycles
output                            64 beats of 64 bits                 64 beats of 64 bits
================================  ==================================  ==================================

Bursts in flight follow from 31 bursts in 128 cycles, each held for the latency plus its beats (3.4 on average), so the 72-entry tracker covers 72 x 128 / 31 - 3.4 = 294 cycles of read latency, against the 135 that the interface promises. A row gains one more burst where a 4 KB page boundary falls inside it, at most one per row, and it splits where a middle beat has already been fetched. The fetch count model finds at most 34 bursts per MB in the bench's scattered case and 42 in its pressure case, where the tracker still covers 72 x 128 / 42 - 3 = 216 cycles.

A stride that is a multiple of 4096 bytes sets the tracker's depth. Every line of a field then starts at the same page offset, so a window that spans its field's page start is cut on every row. An MB whose three windows all span it needs 62 bursts in a top field and 56 in a bottom field (fetch count model, --worst). Vectors that keep every window on the page start, with no window reused, ask for that on every MB, and the tracker must then cover the read latency at 62 bursts an MB: 72 entries cover 72 x 128 / 62 - 1.7 = 147 cycles. The bench's page_start runs hold such a field to 128 cycles per MB at 100, 120 and 135 cycles of latency.

The first MB of each row fetches its whole windows, 93 beats with constant vectors and 115 at worst, which adds under 0.3 cycle per MB over a 120-MB row.

The fetch no longer sets the rate. At the worst alignment the read data bus is busy 106 of 128 cycles, where whole tiles took 216 beats. The other per-MB work is the same as in the workload run (window reads, search, interpolator), so we expect the bench's scattered figure close to its workload figure (121.27) and at most 128.

Clamping adds read-port cycles. Where a beat holds two clamped words of one bank (Window reads), it takes a second cycle, so a reference window clamped at the bottom takes 30 cycles instead of 25 and its MC lines 27 instead of 23. Over every vector the worst MB then keeps the read port busy 126 of 128 cycles in a top field and 123 in a bottom field, for instance MB (60, 67) with vy = +255 or MB (0, 0) with W0 = -7 and L0 = 0 (fetch count model, --read-port). Such MBs are few. A top field with vy = +255 on its last 16 MB rows averages 115.29 cycles against 112.06 with zero vectors. The bench's edges run with vy = +255 on the last 16 MB rows covers this, and the read port's count of busy cycles must stay at 126 or less for every MB.

With the tile cache the bench's bottom_rows run, whose every MB is clamped at the picture's foot, still takes 129.70 cycles per MB (130.67 in the top field), so the tile cache does not fix it. The worst of the case at 24 lanes is 130.96 in a top field and 128.97 in a bottom field (fields of 120 x 3 MBs with vectors (vx, +255) on both references, at 20 and 135 cycles of latency). A counter on the read port in that run reads 124.2 busy cycles per MB in the top field, 13.8 of them second passes for clamped beats, within the 126 above. About 6.6 cycles more are idle: 2.8 waiting for a client's credit, 2.9 while a stream starts between two requests, and 0.9 with no request. The read port is therefore the limit in this case, and fewer second passes or streams that overlap their requests would be needed to bring it under 128.

The slot count leaves one limit that only the bench can settle. Four contexts are in flight. While MB n is fetched, MB n - 3 holds its current window and its chosen reference, and MBs n - 2 and n - 1 hold all three windows. In the scattered case this needs up to 71 slots in one half, so MB n's fetch waits in a full half until the search of MB n - 2 releases its unchosen reference. After that release the fuller half holds at most 63 of its 64 slots. The fetch count model gives these figures with four contexts and the references that the reference model chooses (--contexts), and the fetch waits in 37 of the case's 40 MBs. The slot margin is therefore one entry. A window that grew by one tile in the fuller half would make the fetch wait for MB n - 3 to leave.

The wait ties the rate to the read latency. MB n's forward window arrives the latency plus its 44 beats after MB n - 2's release, and the search of MB n reads it last. We estimate the release at about 150 cycles before MB n's search starts, which covers 100 cycles of latency (100 + 44 = 144) but not the 135 that the interface allows (135 + 44 = 179). Beyond that the loop through the release sets the rate. It spans two MBs, and the design review estimates it at (L + 103) / 2 to (L + 115) / 2 cycles per MB for a latency of L, which is 119 to 125 cycles at 135. That is within 128 but above the workload figure, so the bench's scattered run at +latency=135 with 24 lanes must show it. If that figure misses, this wait is the first place to look.

The vector cache holds 240 entries, two MB rows of 120.

Unit sizes
----------

The planned size is the synthesis of the RTL with the bus and descriptor changes (run R12, commit bd9596c, cells after mapping and before flattening, buffering and scan), plus the estimated growth of the beat-wide tile cache. Run R16 is the synthesis with the tile cache written, and run R01 the first synthesis, for comparison. The size is set by the function, so these figures replace the earlier per-unit targets.

.. list-table::
   :header-rows: 1

   * - unit
     - R01
     - R12
     - planned
     - R16 (tile cache)
   * - refine_search
     - 15,545
     - 17,192
     - 17,192
     - 17,293
   * - interpolator
     - 14,861
     - 15,917
     - 15,917
     - 15,846
   * - window_cache
     - 15,841
     - 13,952
     - about 15,300
     - 13,553
   * - tile_tags
     - 8,123
     - 8,477
     - about 13,500
     - 13,682
   * - ref_fetch
     - 4,977
     - 5,474
     - about 8,000
     - 10,668
   * - line_store
     - 1,430
     - 478
     - 478
     - 478
   * - other units
     - 2,174
     - 2,183
     - 2,183
     - 2,183
   * - total
     - 62,951
     - 63,673
     - about 72,600
     - 73,703

The tile cache came out 1.5% over the plan in total. Its burst tracker (2,914 cells) and address unit (2,211) take ref_fetch 2,700 cells over, while the window cache came out 1,700 under. Flat, the netlist has 69,950 cells of 701,400 um2 (run R16).

The fetch path (window_cache, tile_tags and ref_fetch) grows from 28,941 to about 36,800 cells, mostly in the tag store, because beat-wide tiles need twice the tags for the same banks. The wide buses shrink. Between the read band and the clients, 387 data wires become 131, and between the line store and the interpolator, 576 become 128. Neither the plan's 7,500 cells for the window cache with its tags nor its 6,000 for the interpolator is reachable with these units.

The outline is frozen at the size that the 48% rule gave for run R02 (Integration notes), so the new sizes raise the floorplan utilization instead of the core. The sizes above add 9,619 cells to R01's 62,951, and scaled by cell count that takes the utilization from 48.0% to about 55.3%. The utilization check of the floorplan must therefore compare against the frozen outline's utilization, computed from the synthesized and scan-replaced cells of the latest synthesis over the core less the macros, and no longer against 48% within one point.

Clocks, resets and test
-----------------------

clk and reg_clk are unrelated. Every crossing is bounded by set_max_delay with the hold check removed. Control crosses through two-flop synchronizers: the field request into the core, the acknowledge, BUSY and the three error bits back to the register clock. The descriptor crosses as held data, captured by the core while the synchronized request is high. Writes to the descriptor are ignored while the request is pending, so it is stable for the whole handshake. Each domain has its own reset synchronizer with asynchronous assertion and release on the second edge.

The clock gates are sky130_fd_sc_hd__sdlclkp behind the clock_gate wrapper, with scan_en on the test enable. In test mode the clock_mux wrapper puts the register-port flops on clk and both synchronized resets are held inactive, so every flop shifts on one clock and no lockup latch is needed. The eight chains are balanced to within one flop and stitched by placement, with scan_in and scan_out on the south edge. No chain ends on the first stage of a synchronizer.

The clk tree starts at a clkbuf_8 beside the clk pin, so the port drives only that buffer. Each SRAM clock pin has a branch of its own on the register tree: a chain of clkbuf_8 at most 250 um apart along an L path clear of the macros, ending in a clkbuf_4 on the first free row site beyond the halo on the pin's side, which is held there so that legalization moves other cells instead. The branch is tapped from the tree net whose arrival plus the chain's delay comes nearest the mean latency of the registers at the port's pins less a lead of 0.3 ns, measured once built and built again for the remaining error when it lands more than 0.1 ns off. No leaf then drives a long wire to a macro, which in run R22 set the clock slew (667 ps at the typical corner) and clocked WC3 and the line store late enough to miss hold. Port registers more than 0.3 ns off the mean are moved to a branch of the same kind for each leaf, so that routing keeps 0.2 ns of the 0.5 ns that the port budgets allow. Each clock gate is cloned for every group of at most 128 of its registers within 300 um, and the tree is built behind each clone. We build the tree at the slow corner with placement parasitics, clock wires estimated on met2 and met3 and the layer model of the routed context (run R23), and hold it to the figures below.

The targets follow from the setup and hold budgets, as derived below. The figures are the tree's own estimates at the slow corner, and those of the global route where given.

======================================  ========================  ========================================
figure                                  target                    run R25
======================================  ========================  ========================================
clk register latency, mean              at most 6.5 ns            5.96 ns at the tree, 6.26 ns on the
                                                                  global route
skew between registers on one path      0.3 ns at ss, 0.15 ns     1.08 ns at the worst setup path on the
                                        at ff                     global route (a miss)
port registers, farthest from the mean  0.3 ns at the tree        0.28 ns (283 registers)
SRAM clock pins                         0.15 ns late to 1 ns      0.57 ns early to 0.20 ns late on the
                                        early of the target       global route
reg_clk register latency, spread        0.1 ns                    1.426 to 1.475 ns
hold buffers                            under 8% of cell area     3,388 after the tree, 1,494 more at the
                                                                  global route
======================================  ========================  ========================================

Sign-off derates cells and nets by 5%, late on the launch clock and early on the capture clock, and takes back the part of the two clock paths that they share. A path whose clock paths part after a shared latency S, at a mean latency L, therefore loses about 0.1 (L - S). Registers of one unit part in the tree's last two or three stages of about 0.4 ns, which costs at most 0.12 ns. Registers that share only the root lose 0.1 L, 0.65 ns at 6.5 ns, and every path between units is register to register with wire alone (Buses and buffers), so its budget carries that. The mean latency is bounded there, and not by the port budgets, which count from the mean arrival.

Skew between two registers on one path comes off the path in full. Logic inside a unit was repaired to a margin of 0.05 ns with the tree in place, so setup can carry only what the tree's own estimate already held. At the fast corner a register-to-register path with no logic, such as a scan chain's step to the next SCD pin, has a clock-to-output delay of about 0.2 ns less 0.05 ns of hold uncertainty, so up to 0.15 ns of skew needs no buffer, and each further 0.05 ns costs about one plain buffer on every such path. The 0.3 ns at the slow corner is the same skew scaled by the ratio of the corners' latencies (about 6.3 against 2.4 ns). Run R24's hold misses at the global route had a median skew of 0.35 ns at ff and 1.17 ns at ss, mostly between gated and ungated leaves, and R25's worst setup path launches 1.08 ns after its capture, so the tree misses the skew target; balancing the gated branches against the ungated tree is the next change to the tree.

The SRAM clocks lead their registers because only a late SRAM clock costs anything. The macro's inputs need no hold time (-0.056 ns in its typical view) and keep about 9 ns of setup, and its read data leaves at the falling edge for the next rising edge, so an early clock only lengthens the read's half cycle. A late one misses hold at the inputs by its lateness. Global routing adds 0.3 to 0.5 ns to most SRAM clocks against the placement estimate that the branches are built on (run R24), and up to 1.5 ns where a branch is routed round a congested corner (run R25: VC0, VC1 and WC3). The global-route stage therefore measures every SRAM clock pin on its own route, and where a pin lands more than 0.15 ns late or 1 ns early it moves the branch's first buffer to a tree net within 250 um whose arrival makes up the error, for up to three rounds. Moving the tap keeps the chain and its delay, where a chain built again from another tap routed 0.3 to 1.4 ns off its prediction in run R25.

The latency estimate follows from the layer model. With the earlier model, over substrate, the tree estimated 4.2 ns (run R23) for a routed 5.7 ns (run R22), and the new model's estimate of 5.9 ns lies near the routed figure. The installed global router keeps clock nets on met3 to met5 only where they drive no register clock pin, so the leaf nets, which reach the registers, lie 87% on met1 and met2 like signal nets (run R25), and their wire is estimated with the signal layers' values.

The port budgets count from the registers' mean clock arrival, so the latency itself costs no port time. Routed latency must stay within about 1 ns of the estimate, since R07's doubled (9.4 ns) when the port drove the trunk and the estimate assumed met4 and met5.

Timing plan
-----------

==========================================  ===============================================================
path                                        budget
==========================================  ===============================================================
SRAM read data to capture register          half a cycle, 6.25 ns from the falling-edge launch, with the register beside the macro
macro inputs                                from flops, with at most the chip-select inverter in front of a macro pin
tag compare and victim choice               one cycle over one half of 64 entries, about 7 ns at the slow corner
clock-gate enables                          one cycle less the gate's own early clock, since a gate's clock pin is 0.3 to 0.6 ns ahead of its registers
tag entry loads                             about 11.2 ns to the gate's enable for the compare (7 ns), the victim decode and the fanout to the 64 gates of a half
AXI inputs and outputs                      12.5 - 6.8 - 0.375 = 5.3 ns inside the block
side information                            12.5 - 5.0 - 0.375 = 7.1 ns
output stream                               12.5 - 5.6 - 0.375 = 6.5 ns
register port                               40 - 16 - 0.375 = 23.6 ns
==========================================  ===============================================================

Every port is registered at the pin edge, so each budget holds one flop and its wire. Sign-off reads func.sdc (test_mode 0, scan_en 0) and shift.sdc (test_mode 1, scan_en free, clk 50 ns, no crossing exceptions). The flow's SDC leaves both free, so repair covers shift and capture paths too. The SRAM address and mask pins' 0.04 ns slew limit is met by no cell, so they are listed as macro pins held to the SDC's limit. The SRAM views are typical only, so their timing is an estimate with a 10% derate.

Floorplan
---------

Utilization here is standard-cell area over the core area less the macro area. The outline is a 1.25:1 rectangle whose core holds the macros plus the synthesized and scan-replaced cells at 48%. The first synthesis at 24 lanes with scan flops gives 675,627 um2 of cells (run R02), and the eight macros take 2,088,656 um2, so the core is 2,088,656 + 675,627 / 0.48 = 3,496,212 um2, which is 2,090.7 x 1,672.8 um once snapped to sites and rows. The die adds 20.2 um at the west side, 20.0 um at the east side, 32.6 um at the foot and 20.0 um at the head for the supply ring, so it is 2,130.9 x 1,725.4 um. Macros take 60% of the core.

Macro pins
~~~~~~~~~~

In R0 each OpenRAM macro has port 0 on its south edge (din, wmask, one or two address bits, and clk0 on the 256x32 macro) and on the lower part of its west edge (the other address bits, csb0, web0, and clk0 on the 512x32 macro). Port 1 has its read data and clk1 on the north edge. Its address is spread over three edges: on the 512x32 macro bits 0 and 1 on the north edge, bits 2 to 6 low on the east edge and bits 7 and 8 on the south edge near the east corner, with csb1 at the top of the east edge; on the 256x32 macro bit 0 on the north edge, bits 1 to 3 low on the east edge and bits 4 to 7 on the south edge. Pins on the north and south edges are met4, pins on the side edges met3. A macro that uses both ports therefore needs logic above and below it and room along both sides, and only met5 crosses it, so no vertical wire passes a macro.

Arrangement
~~~~~~~~~~~

The third floorplan puts the six 512x32 macros in two columns of three against the west and east core edges and leaves the spine between them open from the head of the core down to the vector cache. Each column is, from the foot up, a line-store macro, a window bank, and a window bank, with three bays between them that open onto the spine:

- The top band over WC0 and WC1 holds their write registers. The fetch stands at the spine's head under the AXI pins, between the two top bands.
- WC0 and WC2 (WC1 and WC3 in the east) both read onto the read bay between them, so the window cache's bank side, with its capture registers, is one region in each column, level with the search in the spine.
- WC2 and WC3 are written from the lower bay, and LS0 and LS1 face it with their only port. The interpolator stands in the east way beside the vector cache and in the east lower bay, with the output stream at the east end of that bay, and its pairs reach LS0 through the vector band.
- VC0 and VC1 stand together at the foot of the spine, 100 um off the west column. VC0 is upright over a 40 um foot channel that carries its write port, and VC1 is flipped above it, so both read ports face the vector band between them, where the sequencer stands. The side pins come in at the west lower bay, where the side intake stands. The 100 um west way is kept for wires, and the 326 um east way holds the interpolator (runs R19 to R21).
- Every window bank turns the side pins of its write port towards the spine. The side pins of the read port face the edge channel.
- The AXI, side and stream pins stand in bus order at an even pitch over their spans, 20 um in from each end (the AXI pins at 5.04 um, the side and stream pins at about 2 um), so that the input and hold buffers behind them spread along the edge. Packed at two tracks' pitch, the read data took 120 um of the spine's head, the strip below held 84% cell area after the clock tree, and the first global route overflowed there (runs R41 and R43).

The first two floorplans stood the macros in three tiers that crossed the core, with bands of 115 to 170 um between them, so the large units were smeared along 2 mm bands, and every connection from the top band down passed the 164 um passage beside VC1 (runs R10 to R13). In the outline step (section Outline step) the spine is 917 um wide over its whole height above the vector cache, and the ways beside the vector cache are 100 um (west) and 326 um (east) wide. The tables give that outline.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - ports face
   * - WC0, WC1
     - R180 (S), MX (FS)
     - (47.84, 1,364.46), (1,660.14, 1,364.46)
     - port 0 up to the top band, port 1 down to the read bay
   * - WC2, WC3
     - MY (FN), R0 (N)
     - (47.84, 639.96), (1,660.14, 639.96)
     - port 1 up to the read bay, port 0 down to the lower bay
   * - LS0, LS1
     - R180 (S), MX (FS)
     - (47.84, 39.54), (1,660.14, 39.54)
     - port 0 up to the lower bay
   * - VC0
     - R0 (N)
     - (842.72, 79.40)
     - port 0 down to the foot channel, port 1 up to the vector band
   * - VC1
     - MX (FS)
     - (842.72, 652.10)
     - port 1 down to the vector band, port 0 up to the spine

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - logic seeded there
   * - spine head
     - 917.2 x 374.3
     - fetch and tile tags
   * - top bands
     - 704.3 x 106.1 each
     - fetch, write registers of WC0 and WC1
   * - spine centre
     - 917.2 x 160.4
     - search
   * - spine middle
     - 917.2 x 302.9
     - none (search and window cache spread into it)
   * - read bays
     - 689.1 x 296.0 each
     - window cache
   * - lower bays
     - 689.1 x 171.9 each
     - line store, output stream and interpolator (east), side intake (west), write registers of WC2 and WC3
   * - west way
     - 99.8 x 1,023.0
     - none (soft blockage, kept for wires)
   * - east way
     - 325.6 x 1,023.0
     - interpolator
   * - vector band and foot channel
     - 479.8 x 163.2, 479.8 x 40.8
     - sequencer, register port, resets

Halos and gaps
~~~~~~~~~~~~~~

Halos are set by what each edge needs instead of 10 um on every side with 20 um gaps, which took about 157,000 um2 (11%) of the area beside the macros:

- A halo of 6 um on every edge leaves room for a via stack off each met4 pin and puts the first row of port registers right beyond it. It is a hard blockage and cuts the rows.
- The 15 um channel between a column and the core edge carries the side pins of the read port (about ten nets a bank) to its bays. It is a hard blockage, since its rows would be too short for a tap.
- The line-store macros stand one gcell (6.9 um) above the core's foot, since their tied port 1 has clk1 and two address pins on that edge.
- The foot channel under VC0 keeps its rows for VC0's write registers and is a soft blockage for all other cells.
- The first 40 um of the east lower bay, between the west corners of LS1 and WC3, is a soft blockage kept for the wires that turn there between the spine and the bay; filled with the interpolator's cells, it overflowed the first global route (run R41).

Cut lines
~~~~~~~~~

The budget counts the nets of run R13's clock-tree database across every line between regions of this floorplan, with every cell at its unit's group and every macro pin where this floorplan puts it (scripts/cut_demand.py, output committed as doc/cut_demand.txt). Unlike the earlier budget from the RTL, it counts the nets that repair, the fanout trees, the hold buffers, the scan chains, the clock gates and the clock tree add. Tracks are kept at the share that global routing leaves after the flow's layer adjustments and the supply straps.

With R13's netlist mapped this way, the lines across the spine read 165% above the search and 141% above VC1, and the ways beside VC1 420%. The mapping puts each unit's cells at one point and keeps R13's scan order and fanout trees, so it overstates the spine. Run R14 placed the floorplan and counted its nets at their own pins (runs/r14/cut_demand_placed.txt): the lines across the spine then stand at 49% to 59%, and the ways beside VC1 at 137%, the line across the vector cache at 91% and the line between the east column and the spine at 83%. Those three set the outline step below.

Area
~~~~

The free area beside the macros, their halos and the edge channels is 1,219,000 um2 at the frozen outline (global placement of run R14). The scan netlist without the tile cache of AC1 places 680,900 um2 of cells (56% of it), and AC1 adds about 9,000 cells of about 10.7 um2. Repair and the clock tree added about 10% in runs R10 to R13, so the cells will fill at least 70% of the free area, above the 68% that routed clean on met1 to met4 in earlier sky130 work and above the 60% placement density that the flow sets, which the placer then raises to fit. The regions of the table above need all of the free area at that density, so no unit can be given a region that is both compact and sized to its cells.

Outline step
~~~~~~~~~~~~

The frozen outline did not route in three floorplans (runs R07, R10 to R13 and R14). We grow it by one step computed from the nets that cross the third floorplan's cut lines in run R14, at their placed pins (scripts/cut_demand.py --placed, then scripts/outline_step.py). Every line must carry its nets on at most 70% of its kept tracks:

- The ways beside VC1 carry 782 nets on 573 tracks. Met2 and met4 keep 2.35 tracks a um, so the spine must be 231.8 um wider. The macro columns keep their size, so all added width goes to the spine.
- The line between the east column and the spine carries 1,348 nets on 1,632 tracks. Met1 and met3 keep 2.94 tracks a um, so the bays must be 99.9 um taller.
- The line across the vector cache carries 525 nets on 578 tracks, so the vector band must be 58.5 um taller (VECTOR_BAND 129 um).

At 1.25:1 the width sets the step. The core is 2,325.76 x 1,860.48 um and the die, held at the same ratio, 2,391.40 x 1,913.12 um, 4,575,035 um2 against the target of 3,677,000. The global route's own overflow gives a smaller step (about 79 um of width at twice the overflow), but it is summed over the whole layer, while the overflow lies in the ways beside VC1, so the crossings decide.

Placement
~~~~~~~~~

Every cell is seeded in its unit's part of the floorplan before global placement, and global placement starts from the seeds without its initial placement. Only the flops keep their unit's name in the flat netlist, so the other cells take the unit of most of their neighbours. From the netlist alone, global placement put cells of one unit on both sides of a tier, and global routing took their nets straight over the macro. The capture registers, and the write registers that drive a macro's data pins and nothing else, are held beside their pins during global placement. The fanout trees group their loads by the gap between macro tiers before they split them, so that no tree buffer's net crosses a macro.

Every macro's top edge lies 0.8 um above a multiple of the 6.9 um gcell grid, and the die margin at the foot is chosen so that the flush line-store macros meet it too. Halos and channels are as in section Halos and gaps, and any gap under 14 um gets a hard blockage. The die keeps the core's ratio of 1.25:1, since the chip top places the block by its die. The margins above and below are set by the gcell rule, and the core stands centred in the width that the ratio then gives (2,391.40 x 1,913.12 um).

The target density of global placement is derived from the outline step's own free area:

- The netlist with the tile cache places 844,560 um2 of cells on 2,038,040 um2 of free area, which is 41% (run R17 and, without the ways' soft blockages, run R15b).
- Repair, the clock tree and hold buffers added 23.5% in run R17 (844,560 to 1,043,099 um2 at global route).
- The cells must leave met1 and met2 to the wires where they stand. Placed at 68% after the tree, comparable sky130 blocks routed clean on met1 to met4, and at 74% they did not. We aim at 62% after growth, so the target is 0.62 / 1.235, about 0.50.
- At 0.50 the cells take 83% of the free area, so the placer spreads them into the bays and the ways rather than packing the spine. At 0.60 (the frozen outline's figure) the spine stood at 67 to 70% after repair in run R17, and the vector band at 77%.

The interpolator is seeded in the east way and the east lower bay. It writes and reads both line-store macros and feeds the output stream, and takes only its return data from the fetch and its vectors from the sequencer. Seeded above VC1 in run R17, it was pulled half down to the line store and its own nets crossed VC1 on met5. Seeded in both ways beside a centred vector cache (run R19), its nets crossed the vector cache between them, so the vector cache now stands off the west column and leaves one wide way east of it (runs R20 and R21).

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, each strap 1.6 um wide. Met5 straps cross each macro and connect to its met4 rings. A ring on met4 and met5 carries the supply pins, and the chip feeds it on all four sides. The static drop must stay within 3% of each rail (54 mV) with 6 mW for each SRAM.

We size the straps from that budget:

- Power. The clock-tree database of run R13 reads 147 mW of logic at the typical corner with an input activity of 0.2 and placement parasitics, and the macros add 8 x 6 mW, so we take 200 mW, 111 mA on each rail.
- Met5. A strap fed at both ends of a core of width W and height H, carrying its share of a current I spread evenly, drops I p R W / (8 H w), with pitch p, width w and the met5 sheet resistance R of 0.0285 ohm. At p = 54.4 um this is 16.8 mV. The logic draws about twice the mean current density, since the macros draw only 48 mW, which gives about 34 mV where met5 alone carries it.
- Met4. The same formula with 0.047 ohm over the height gives 17.7 mV at a pitch of 54.28 um. Met4 straps run full height only in the spine, where they share the current with met5.
- Rails. A met1 rail between met4 straps 54.28 um apart drops 0.02 mV.

The estimate is therefore about 35 mV (1.9%) at worst, within the 54 mV budget, which is the block's own share at the typical corner where sign-off judges it, at twice the kit flow's pitch of 27.14 and 27.2 um. That pitch took a sixth of the met4 tracks and the met2 and met3 tracks under each via stack, which are the layers that overflowed in runs R10 to R13. The sign-off check of static drop, with the workload's activity and feed points on the ring every 200 um, judges the grid.

Verification
------------

The specification and the Python reference model (model/deint_model.py) come first. The model writes the bench's cases (tests/cases). The self-checking testbench is written from the specification and reads those cases. Its memory model has latency and stalls and fails any burst that crosses 4 KB, is not 16-byte aligned or is longer than four beats. The fetch count model (model/fetch_model.py) replays the cases' vectors through the planned tag store and gives each MB's beats, bursts and slots, also with four contexts and the search's releases, and counts the read-port cycles of clamped windows. The model tests hold its worst-case figures. The bench run alone lets one MB into the block at a time, so every miss sees only its own MB's locks, and compares each MB's bursts with the fetch count model's replay of the replacement pointers. Two Murphi models check the tile protocol (make model). The project's own scripts cover the scan shift simulation, a four-state reset simulation, the approved-list proof, utilization by the plan's definition, the hold-buffer share and the clock skew at port registers.
