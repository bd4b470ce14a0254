Balsa-ME interface specification
================================

Balsa-ME searches each 16x16 block of 4:1 downsampled 8-bit luma against up to four reference slots and returns the
integer vector of lowest cost, which is the SAD plus lambda times the distance from a predictor. Reference windows
arrive on the window stream, blocks and their descriptors on the current-block stream, and one result for each block
leaves on the result port. Firmware keeps the slot table through APB3 registers. This document gives what is seen at
the ports and registers. Clocks, memories, floorplan and implementation are given in the Balsa-ME specification.


1. Ports
--------

The ports of ``balsa_me`` are listed below in the order of the module header.

=============  ====  =====  =======  ==========================================================================
Port           Dir   Width  Clock    Description
=============  ====  =====  =======  ==========================================================================
clk            in    1               Core clock, 1.125 GHz (0.889 ns)
rst_n          in    1      async    Core reset, active low
apb_clk        in    1               APB clock, 200 MHz, asynchronous to ``clk``
apb_rst_n      in    1      async    APB reset, active low
win_valid      in    1      clk      Window beat valid
win_ready      out   1      clk      Window beat ready, driven from a register and the reset
win_data       in    128    clk      Sixteen pixels of one row of one window column
win_slot       in    2      clk      Reference slot, 0 to 3
win_col        in    8      clk      Window column number, wraps from 255 to 0
win_row        in    6      clk      Row of the column, 0 to 47
cur_valid      in    1      clk      Current-block beat valid
cur_ready      out   1      clk      Current-block beat ready, driven from a register and the reset
cur_data       in    128    clk      Descriptor, or sixteen pixels of one block row
cur_desc       in    1      clk      1 on a descriptor beat, 0 on a row beat
res_valid      out   1      clk      Result valid, driven from a register and the reset
res_ready      in    1      clk      Result ready, acts in its own cycle
res_data       out   64     clk      Result word, driven from a register
apb_paddr      in    12     apb_clk  Byte address
apb_psel       in    1      apb_clk  Select
apb_penable    in    1      apb_clk  Enable, 1 in the access phase
apb_pwrite     in    1      apb_clk  1 for a write, 0 for a read
apb_pwdata     in    32     apb_clk  Write data
apb_prdata     out   32     apb_clk  Read data
apb_pready     out   1      apb_clk  Ends the access
apb_pslverr    out   1      apb_clk  Error response, valid when ``apb_pready`` is 1
scan_en        in    1               Scan shift enable, 0 in functional operation
scan_in        in    12              Scan chain inputs
scan_out       out   12              Scan chain outputs
=============  ====  =====  =======  ==========================================================================

A pixel is an unsigned 8-bit value. In ``win_data`` and ``cur_data``, pixel k (k = 0 is the leftmost) is bits
[8k+7:8k].

In the RTL, ``scan_en`` drives only the test enables of the clock gates, ``scan_in`` is unread and ``scan_out`` is
driven low. The twelve chains are stitched in the netlist, eleven in the core domain and one in the APB domain.


2. Transfers
------------

A beat or a result transfers at a rising edge of ``clk`` at which its valid and its ready are both 1. The engine
samples a beat only at its transfer edge, so a source may change or withdraw a beat that has not transferred.
``win_ready`` and ``cur_ready`` come from registers and never depend on the valid of the same cycle.

``res_ready`` acts in its own cycle. The result transfers at the edge at which ``res_valid`` and ``res_ready`` are
both 1, and the next result can be loaded at that same edge, so ``res_valid`` can stay 1 across consecutive results.
While ``res_valid`` is 1, ``res_data`` holds until the result transfers. ``res_valid`` falls without a transfer only
when the result is withdrawn by an invalidation (section 9.4) or the core domain enters reset (section 11.1).

The APB port is an APB3 slave. An access has a setup phase with ``apb_psel`` and an access phase with ``apb_psel``
and ``apb_penable``, and it ends at the ``apb_clk`` edge at which ``apb_pready`` is 1. ``apb_prdata`` and
``apb_pslverr`` are valid at that edge. Every access is carried out in the core domain and answered from there, so
every access has wait states, except one that ends with an error while the APB side sees the core domain in reset
(section 11.1).


3. Current-block stream
-----------------------

3.1 Block format
~~~~~~~~~~~~~~~~

A block is sent as 17 beats, a descriptor beat with ``cur_desc`` = 1 followed by rows 0 to 15 of the block with
``cur_desc`` = 0. Each row beat holds the 16 pixels of one block row, pixel k at ``cur_data[8k+7:8k]``. The fields of
the descriptor beat are listed below.

=========  ========  =====================================================================================
Bits       Field     Description
=========  ========  =====================================================================================
[7:0]      tag       Returned unchanged in the result
[15:8]     centre    Column number C of the block's centre window column
[19:16]    request   Slot request mask, bit s for slot s
[29:20]    pred_x    Predictor x, two's complement, -512 to 511 downsampled pixels
[39:30]    pred_y    Predictor y, two's complement, -512 to 511 downsampled pixels
[47:40]    lambda    Weight of the vector distance, unsigned, 0 to 255
[127:48]             Ignored
=========  ========  =====================================================================================

Each descriptor's centre is newer than the previous descriptor's, or equal to it while the previous block still holds
its entry.

3.2 Queue
~~~~~~~~~

The engine holds up to four blocks in a queue. A descriptor is accepted only when an entry is free. While none is
free, the descriptor waits, and ``cur_ready`` falls once the two-beat input buffer is full. Row beats are taken at up
to one per cycle. A block holds its entry from the acceptance of its descriptor until its result transfers, so a block
that is searched again uses its own pixels. A block is searched once all 16 of its rows are in. Results leave in the
order of the descriptors.

The request mask gives the block's first slot set. A slot in the set that is not valid when the search reaches it is
left out of that block's search.


4. Window stream
----------------

4.1 Window columns
~~~~~~~~~~~~~~~~~~

The reference frame of each slot is sent as window columns. A column is 16 pixels wide and 48 rows high, and one beat
carries one row of one column, pixel k at ``win_data[8k+7:8k]``. Column numbers are 8 bits and wrap from 255 to 0. A
block with centre column C needs columns C - 2 to C + 2 (modulo 256) of every slot that it is searched against. Row w
of a column is at vertical position w - 16 relative to the top row of the block, so rows 16 to 31 are level with the
block.

Column a is newer than column b when (a - b) mod 256 lies in 1 to 127, and older when it lies in 128 to 255. The
columns in use at any time lie within a span of about twenty.

4.2 Requirements on the window source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window source must meet the following rules.

* For every valid slot it streams every window column, whatever the request masks of the queued blocks say. An
  invalidation can move a queued block to any slot that is valid, acknowledged and long-term (section 9.3), and such a
  block waits for that slot's columns like any other.
* For each slot it sends the columns in increasing column number, normally each one above the last, and the rows of
  each column in order from 0 to 47.
* Beats of different slots may interleave in any way. Beats are taken in the order they arrive, however, so a beat that
  waits (section 4.3) holds back every beat behind it. The source must not send a column of one slot that has to wait
  for a ring place while a queued block still needs an unsent column of another slot, unless only blocks before that
  block need the place, or that block leaves the other slot out (section 4.4). Sending each column number for every
  valid slot before a later column number of any slot meets this rule when a slot made valid starts its new frame at or
  below the column number that the other slots send next.
* After firmware sets a slot valid, the source sends the new frame from a column that starts at row 0 (section 9.1).

4.3 Ring and waiting beats
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot keeps the last ten columns it has taken in a ring, which holds the five columns that the queued blocks need
and up to five ahead of them. A beat that continues the slot's newest column with the next row, or that starts a newer
column at row 0, is written into the ring. A beat that starts the next column takes the place of the oldest column in
the ring, and it waits until that place is free. Two column starts of one slot are taken at least three cycles apart. A place is free when it is empty or holds a lost column, or when its
column h meets both of these conditions:

* h is below L - 1, that is (L - 1 - h) mod 256 lies in 1 to 127, where L is the centre column of the newest accepted
  descriptor.
* No block that holds a queue entry needs h (h is not within C - 2 to C + 2 of any such block).

Before the first descriptor after a core reset, only empty places are free.

A beat for slot s also waits while a search of slot s runs, from its first window read to its last, because the
search reads the slot's bank pair in every cycle. Beats are taken strictly in order, so beats for other slots wait
behind a waiting beat. While a beat waits, ``win_ready`` falls once the two-beat input buffer is full. A beat is never
dropped for waiting.

Beats for a slot that is not valid are taken and discarded, and they are not counted as errors. So is a beat that
transferred while its slot was not valid, or whose slot was invalidated while the beat waited in the input buffer, even
if the slot is valid again when the beat leaves the buffer.

4.4 Supply of a search
~~~~~~~~~~~~~~~~~~~~~~

A search of a slot for a block with centre C is judged when the search reaches that slot, and again in each cycle
while it waits. The three outcomes are listed below. The first beat is the oldest beat in the input buffer, which the
beats behind it cannot pass, so what it decides counts before it is written.

=========  ========================================================  ======================================
Outcome    Condition                                                 Result
=========  ========================================================  ======================================
Ready      Columns C - 2 to C + 2 are all held and completely        The slot is searched
           written
Never      A needed column is not held complete, and it is not       The slot is left out for this block,
           newer than the slot's newest column (it is older and      and its bit in ``searched`` is 0
           gone or lost), or it is older than the column that a
           first beat of the slot starts (the beat skips it or
           makes it lost, section 10.1). Or the first beat is a
           beat of another slot that waits for a ring place
           (section 4.3) and would still wait if every block
           before this one had left, which holds back this
           slot's beats.
Wait       Otherwise (a needed column is newer than the newest and   The search waits for the stream
           than any column that a first beat of the slot starts,
           or is the newest and still filling, or the ring is
           empty)
=========  ========================================================  ======================================


5. Search arithmetic
--------------------

5.1 Candidates and cost
~~~~~~~~~~~~~~~~~~~~~~~

For a block with centre C, window row w (0 to 47) is an 80-pixel row W[w] formed by columns C - 2 to C + 2, in which
pixel x = 16j + k is pixel k of column C - 2 + j. Block pixel B[r][i] (row r, pixel i, both 0 to 15) lies level with
W[r + 16][i + 32]. A candidate (dx, dy) has dx from -32 to 32 and dy from -16 to 16, positive to the right and
downward, which gives 2,145 candidates for each slot. Its SAD, distance, cost and raster index are defined below.

::

   SAD(dx, dy)    = sum over r = 0..15, i = 0..15 of | B[r][i] - W[r + dy + 16][dx + i + 32] |
   L1(dx, dy)     = | dx - pred_x | + | dy - pred_y |
   cost(dx, dy)   = min(SAD(dx, dy) + lambda x L1(dx, dy), 262,143)
   raster(dx, dy) = (dy + 16) x 65 + (dx + 32)

The results are exact at the widths below, so no intermediate value wraps.

=====================  =====  ========  =========================================
Quantity               Bits   Maximum   Note
=====================  =====  ========  =========================================
SAD                    16     65,280    256 x 255
L1                     11     1,072     (32 + 512) + (16 + 512)
lambda x L1            19     273,360   255 x 1,072
SAD + lambda x L1      19     338,640   Clamped to 262,143 afterwards
cost                   18     262,143   Saturated
=====================  =====  ========  =========================================

5.2 Selection and ties
~~~~~~~~~~~~~~~~~~~~~~

Within a slot the best candidate has the lowest cost and, among equal costs, the lowest raster index. Across slots
the best candidate has the lowest cost, then the lowest raster index, then the lowest slot number. Only the slots set
in the result's ``searched`` mask take part. When every cost is saturated, the result is dx = -32, dy = -16 in the
lowest searched slot.

5.3 Search order
~~~~~~~~~~~~~~~~

The search order sets the cycle counts and the points at which a search can be cancelled, and has no effect on the
result. A block's slots are searched in ascending order within its slot set. Each slot is searched in passes p = 0 to
4, each pass for dy from -16 to 16, and each dy for block rows 0 to 15, one row per cycle. Pass p covers
dx = -32 + 16p + c for c = 0 to 15, and pass 4 keeps only dx = 32. Passes 0 to 3 read window columns C - 2 + p (16
pixels) and C - 1 + p (the first 15 pixels), and pass 4 reads column C + 2 alone. A slot takes 5 x 33 x 16 = 2,640
cycles plus the pipeline fill.


6. Result
---------

The fields of ``res_data`` are listed below.

========  =============  ==============================================================================
Bits      Field          Description
========  =============  ==============================================================================
[7:0]     tag            Tag of the block's descriptor
[9:8]     slot           Slot of the best candidate
[16:10]   dx             Horizontal vector, two's complement, -32 to 32
[22:17]   dy             Vertical vector, two's complement, -16 to 16
[40:23]   cost           Cost of the best candidate, saturated at 262,143
[56:41]   sad            SAD of the best candidate
[60:57]   searched       Slots whose search of this block ran to completion and took part in the selection
[61]      requeued       The block was re-queued by an invalidation at least once
[62]      no_reference   No slot was searched
[63]                     0
========  =============  ==============================================================================

With ``no_reference`` = 1, the fields slot, dx, dy, cost, sad and searched are 0. This happens when the block's slot
set is empty or every slot in it was left out. Tag and requeued keep their meaning.

One result leaves for every block whose 16 rows were taken, in the order of the descriptors. A block dropped by a
framing error (section 10.2), or cleared by a core reset, gives no result. No result names a slot that is invalid at
the result's transfer edge.


7. Registers
------------

7.1 Address map
~~~~~~~~~~~~~~~

The registers are 32 bits wide, at the byte addresses below, and all of them are kept in the core domain. The reset
values apply after a core reset. An APB reset leaves the registers unchanged.

=======  ==========  ================  ===========  ================================================
Address  Name        Access            Reset        Description
=======  ==========  ================  ===========  ================================================
0x000    ID          RO                0x4D45_0100  Block identification
0x010    SLOT0       RW                0x0000_0000  Slot 0 state
0x014    SLOT1       RW                0x0000_0000  Slot 1 state
0x018    SLOT2       RW                0x0000_0000  Slot 2 state
0x01C    SLOT3       RW                0x0000_0000  Slot 3 state
0x020    LOST_FRAME  RW                0x0000_0000  Lost-frame report
0x024    STATUS      RO                0x0000_0000  Slot and search status
0x028    WIN_ERRORS  RO, write clears  0x0000_0000  Window stream error counts
0x02C    CUR_ERRORS  RO, write clears  0x0000_0000  Current-block framing error count
=======  ==========  ================  ===========  ================================================

An access to any other address, or with ``apb_paddr[1:0]`` not 0, ends with ``apb_pslverr`` = 1, reads 0 and has no
effect. Writes to ID and STATUS are ignored and end without error. Any write to WIN_ERRORS or CUR_ERRORS clears the
whole register, whatever the data. Bits not listed in section 7.2 read 0 and ignore writes. A write is seen by every
later access.

7.2 Fields
~~~~~~~~~~

The fields of the registers are listed below.

============  =======  ============  ==============================================================================
Register      Bits     Field         Description
============  =======  ============  ==============================================================================
SLOT0..3      [15:0]   frame         Frame number of the reference held in the slot
SLOT0..3      [16]     valid         The slot can be searched
SLOT0..3      [17]     long_term     The slot holds a long-term reference
SLOT0..3      [18]     acknowledged  The frame is acknowledged, so a lost-frame report never invalidates it
LOST_FRAME    [15:0]   frame         Frame number F of the last report
STATUS        [3:0]    valid         Valid flags of slots 0 to 3
STATUS        [6:4]    entries       Queue entries held, 0 to 4
STATUS        [8]      searching     A block's search has started and not ended, waits for window columns included
WIN_ERRORS    [15:0]   dropped       Window beats dropped, saturating at 65,535
WIN_ERRORS    [31:16]  lost          Window columns marked lost, saturating at 65,535
CUR_ERRORS    [15:0]   framing       Framing errors of the current-block stream, saturating at 65,535
============  =======  ============  ==============================================================================

A SLOT write takes all four fields at once. A write that changes valid from 1 to 0 raises the invalidation of that
slot (section 9.2). A write that changes valid from 0 to 1 makes the slot valid with an empty ring, and beats are
taken from the next column that starts at row 0. A write that leaves valid at 1 updates frame, long_term and
acknowledged and keeps the ring.

Every write to LOST_FRAME raises the lost-frame invalidation for frame F (section 9.2). A read returns the last F
written.


8. Throughput
-------------

A block is searched in 2,640 cycles for each slot plus the pipeline fill, under 2,700 cycles, and in under 10,800
cycles with four slots. The 4K30 rate needs a block every 18,382 cycles (1.125 GHz divided by 61,200 blocks per
second). The testbench's workload run prints ``FIGURE block_cycles N``, the mean number of cycles per block over a
sustained run with four valid slots and window loading in parallel, and N must be at most 18,382.

Each stream takes one beat per cycle while no beat waits. In steady state each valid slot needs one new column of 48
beats for each block, 192 beats for four slots. Beats for a slot wait during that slot's search, which lasts about
2,700 cycles.

A block's search starts only when the selection stage can take another block. At most one result waits at the port
and one finished block waits behind it, so while ``res_ready`` stays 0 no new search starts after two finished blocks,
and ``cur_ready`` falls once four entries are held and the input buffer is full.


9. Slot table and invalidation
------------------------------

9.1 Slot state
~~~~~~~~~~~~~~

Each slot has a frame number, a valid flag, a long-term flag and an acknowledged flag, all 0 after a core reset.
Firmware sets them through SLOT0 to SLOT3.

Firmware sets a slot valid only after the beats of the frame it held before have ended, and before the beats of the new
frame begin. Beats of an invalid slot are discarded, those that wait in the input buffer included (section 4.3), and a
newly valid slot starts with an empty ring, so no pixel of the old frame is ever searched under the new frame number. A
queued block whose first needed column is older than the first column sent after the slot became valid is searched
without that slot.

9.2 Invalidation events
~~~~~~~~~~~~~~~~~~~~~~~

An invalidation is one registered event with a slot mask I. It is raised in two ways:

* A LOST_FRAME write of F sets I to the slots that are valid, not acknowledged, and hold frame F or later, that is
  (frame - F) mod 65,536 < 32,768.
* A SLOT write that clears valid on a valid slot sets I to that slot.

The event takes effect at one core clock edge, the invalidation edge, after the write has reached the core domain. At
that edge, together, the valid flags of I clear, the rings of I are emptied, the search start decision uses the
cleared flags, the affected blocks are re-queued, their searches stop, and the waiting result is withdrawn if it names
a slot in I. An event whose mask I is empty changes nothing.

9.3 Slot sets and re-queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block that holds a queue entry has a slot set S, which is its request mask when the descriptor is accepted, and a
requeued flag. At an invalidation with mask I, a block is affected when S and I share a slot. The one exception is a
block whose result waits at the port and names a slot outside I. That result stands, and the block is not searched
again. A waiting result with ``no_reference`` = 1 names no slot, so it names none in I, and it stands in the same way.

An affected block gets a new slot set S, the slots that are valid after the event, acknowledged and long-term, and its
requeued flag is set. S is replaced at each re-queue, so a later invalidation of a slot in the new set re-queues the
block again. The new set may hold slots that the block never requested.

9.4 Withdrawal and result order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let X be the oldest affected block. If X's result waits at the port, it is withdrawn, which means that ``res_valid``
is 0 after the invalidation edge and no transfer takes place. Every search of X, or of a block younger than X, that
has begun or finished is discarded. This includes a finished block waiting in the selection stage. Searching resumes
with X from its first pass, then the younger blocks follow in queue order, each with its own slot set. Blocks older
than X are not touched. A result that transfers at the invalidation edge counts as transferred before the
invalidation.

Results therefore always leave in queue order, one for each block, and no result names a slot that is invalid at its
transfer edge.

9.5 Behaviour at the invalidation edge by release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases differ only in a result that transfers at the invalidation edge and names a slot in I. In every release the transfer
stands and counts as before the invalidation, and no result names a slot that is invalid at its transfer edge. The
table gives what happens to the search of the next block at that edge.

=======  =======  ========================================================================================
Release  Commit   Search of the next block when the waiting result transfers at the invalidation edge
=======  =======  ========================================================================================
1.0      97f9b6d  Discarded, whether or not that block is affected. An unaffected block is searched again from
                  its own pixels in queue order and gives the same result, later by up to 7,997 cycles.
1.1      22e4c59  Goes on, unless the block is affected (section 9.4). Only a withdrawal, or the search of an
                  affected block, discards a search in progress.
2.0      202dc3f  As in release 1.1, at both grades.
=======  =======  ========================================================================================

9.6 Release of the window stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Invalidating a slot whose beat waits releases the window stream, because the beats of an invalid slot are taken and
discarded from the invalidation edge on.


10. Stream errors and gaps
--------------------------

10.1 Window stream
~~~~~~~~~~~~~~~~~~

A beat of a valid slot is in order when one of the following holds:

* The ring has no newest column (after a core reset or after the slot became valid) and the row is 0. The beat starts
  the first column.
* The column is the newest and the row is the next one expected. The beat continues the column.
* The column is newer than the newest and the row is 0. The beat starts a new column.

Every other beat is dropped and counted in WIN_ERRORS.dropped. This covers a beat of an older column, a row out of
order, a row above 47, and a new column that does not start at row 0.

A beat that starts a new column while the newest column is incomplete marks the newest column lost, and it is counted
in WIN_ERRORS.lost. A lost column is never searched, and a block that needs it leaves the slot out (section 4.4).

A new column that is d column numbers above the newest, with d greater than 1, leaves the d - 1 skipped column
numbers absent. It replaces d places of the ring, and the columns held in the passed-over places are gone. A gap of
ten or more empties the whole ring first. In both cases the beat waits until every place that it replaces is free, as
section 4.3 defines. A block that needs a skipped column, or the column that the beat marks lost, leaves the slot out
from the cycle in which the beat is the first beat in the input buffer, before it is written (section 4.4).

10.2 Current-block stream
~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor that arrives while a block is loading (fewer than 16 rows in) drops the partial block, whose entry is
freed and which gives no result. The event is counted in CUR_ERRORS. The new descriptor starts a new block. A row beat
that arrives while no block is loading is dropped and counted. Neither stream can hang the engine by its contents.


11. Resets
----------

Each reset pin enters a two-stage synchronizer of its own clock, and every flip-flop has a synchronous reset or none.
A domain therefore enters reset at the second rising edge of its own clock after the pin falls. Its ports show the
reset values below from that edge on, so no transfer is taken at a later edge while the reset lasts, and its registers
take their reset values at the next edge. Until the second edge the domain runs on.

11.1 Core reset alone
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` enters a reset synchronizer, and the core domain's internal reset is held for at least 32 core cycles after
``rst_n`` rises. While the core domain is in reset, ``win_ready``, ``cur_ready`` and ``res_valid`` are 0, and the
queue, the rings, the slot table, the error counters and the search are cleared. A result that was waiting is lost.

An APB access that reaches the core domain while it is in reset, or that waits there when the reset begins, ends with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0 and has no effect. The APB domain keeps running. It learns of the start and
end of the core reset through a synchronizer, and the 32-cycle hold makes sure that it sees every core reset. An
access that overlaps the end of the core reset either completes normally or ends with ``apb_pslverr`` = 1 and no
effect. Which of the two occurs is free. This covers every access whose setup phase ends before the fourth rising
edge of ``apb_clk`` after ``win_ready`` and ``cur_ready`` rise. A later access completes normally. Firmware that waits
for the core domain reads ID until the read ends without error.

``win_ready`` and ``cur_ready`` rise at the 35th rising edge of ``clk`` after ``rst_n`` rises (the 36th when ``rst_n``
rises close to an edge), and a beat can transfer on either stream at the next edge.

11.2 APB reset alone
~~~~~~~~~~~~~~~~~~~~

While the APB domain is in reset, the APB side returns to idle and ``apb_pready`` and ``apb_pslverr`` are 0. The core
domain keeps searching with its slot table, and its registers keep their values. An access in flight when the APB reset
begins gets no response. It takes effect in the core domain if the core side had already taken it, and is dropped
otherwise. An access may begin in the first ``apb_clk`` cycle after ``apb_rst_n`` rises, and it completes normally.


12. Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one address or resource in the same cycle, or states
that their order is free.

===================================  ==================================================================================
Requests                             Outcome
===================================  ==================================================================================
Window beat and search read          Never on one bank pair in the same cycle. Beats for slot s wait while a search of
                                     slot s runs. The order of a beat for slot s and the start of a search of slot s
                                     is free, and it never changes a result, because a search starts only on complete
                                     columns and a beat never replaces a column that a queued block needs.
Window beat and invalidation         The ring of the slot is emptied at the invalidation edge, and the pixels of a
                                     beat for that slot never reach a search, nor do those of a beat that waits in the
                                     input buffer at that edge.
Window beat and supply of a search   A first beat in the input buffer that starts a column of the searched slot
                                     counts from the cycle in which it becomes the first beat. A first beat of another
                                     slot counts once it has waited three cycles for a ring place that would stay taken
                                     if every block before the searched one had left, so a shorter wait, or one that
                                     ends when earlier results transfer, never leaves a slot out.
Two register writes                  Never meet. Accesses reach the core domain one at a time in bus order, so a SLOT
                                     write and a LOST_FRAME write each have their own invalidation edge.
Invalidation and search start        The start decision at the invalidation edge uses the cleared flags, so no search
                                     of a slot in I starts at that edge.
SLOT write of valid and search       Free. A search that reaches the slot at the edge of a write that sets valid may
                                     find the slot invalid and leave it out, or find it valid with an empty ring and
                                     wait for the stream.
Descriptor and invalidation          A descriptor accepted at the invalidation edge counts as accepted after it. Its
                                     slot set is its request mask, and a slot of I in it is left out when the search
                                     reaches it. A descriptor passes through the two-beat input buffer before it is
                                     accepted, so for one that transfers in the last two cycles before the edge the
                                     order is free.
Queue load and re-queue              Independent. A re-queue keeps the block's entry and loads nothing, and loading
                                     goes on at the same edge.
Queue load and search read           Never on the same word. A block is loaded only into a free entry and searched
                                     only once all its rows are in.
Entry release and descriptor         The entry is freed at the transfer edge of the block's result. Whether a waiting
                                     descriptor takes it at that edge or later is free.
Result transfer and invalidation     A transfer at the invalidation edge stands and counts as before the invalidation.
                                     Without a transfer, a waiting result that names a slot in I is withdrawn at that
                                     edge (section 9.4), and one that names a slot outside I stands.
Second invalidation of a block       The block's current slot set is tested, so a block re-queued once is re-queued
                                     again and its search restarts.
Error count and clearing write       Free. A count made at the edge of a clearing write may be kept or lost.
APB access and core reset            An access that reaches the core domain in reset ends with an error and has no
                                     effect. Near the end of the reset the outcome is free, but never partial (section
                                     11.1).
APB access and APB reset             No response. The access is completed in the core domain only if the core side had
                                     already taken it (section 11.2).
===================================  ==================================================================================
