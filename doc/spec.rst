Balsa-ME specification
======================

Balsa-ME is the long-term-reference motion search engine of the video-conferencing encoder. It runs a coarse integer
search on 4:1 downsampled 8-bit luma, in which each 16x16 block (one 64x64 CTU) is matched against up to four
reference slots, the previous frame and up to three long-term frames. The best candidate by SAD plus a motion-vector
cost is returned. Each of the chip's two encoder cores carries one instance of the hard macro ``balsa_me``, built in
ASAP7 at 1.125 GHz with ten SRAM macros and about 33,000 standard cells (33,208 at synthesis, run R3 of the run
records; the plan's estimate was 45,000). From release 2.0 on the same layout also runs at 1.25 GHz, the fast grade of
section 13.

The macro is implemented as one flat level. Any partition boundary would cut the alignment network, which carries the
widest and most timing-critical wiring of the block. What is seen at the ports and registers is specified in the
Balsa-ME interface specification.


1. Function
-----------

The engine takes the window columns of each reference slot into a ring of ten columns per slot, and blocks with their
descriptors into a queue of four. It searches each block against every slot of the block's slot set over 65 x 33
candidate vectors (dx from -32 to 32, dy from -16 to 16). For each candidate it computes the 16-bit SAD and adds lambda
times the L1 distance from the block's predictor, saturating at 18 bits. It keeps the minimum of each slot and then
picks across slots. Ties go to the lower raster index and then to the lower slot. One result for each block leaves on
a 64-bit valid/ready port, in queue order.

Firmware keeps a frame number and valid, long-term and acknowledged flags for each slot. A lost-frame report
invalidates every valid, unacknowledged slot at or after the lost frame. Searches on those slots are cancelled, and
each affected block is searched again against the slots that are valid, acknowledged and long-term. No result ever
names an invalidated slot. The exact arithmetic is given in the interface specification, section 5, and the rules of
invalidation in its section 9.


2. Clocks, resets and modes
---------------------------

The block has two clock domains, listed below. Every name in the table is used unchanged in the RTL, the constraints
and the sign-off configuration.

=====  =========  =========================================  ============  ===========
Clock  Port       Functional period                          Shift period  Reset
=====  =========  =========================================  ============  ===========
Core   clk        0.889 ns (1.125 GHz), 0.800 ns (1.25 GHz)  10 ns         rst_n
                  in the fast grade of section 13
APB    apb_clk    5.0 ns (200 MHz), asynchronous to ``clk``  10 ns         apb_rst_n
=====  =========  =========================================  ============  ===========

Two modes are signed off, ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from their own pins and
``scan_en`` is 1. Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in both modes. Timing is closed
at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset. Each raw
reset enters only a reset synchronizer in its own domain, and both resets are active low. The core domain's internal
reset is held for at least 32 core cycles after ``rst_n`` rises. That is 28.4 ns, more than five APB cycles, so the
APB domain always sees a core reset. All registers are kept in the core domain, and the APB bridge passes each access
there by a request and acknowledge handshake.

A reset of one domain alone leaves the other domain running. The table gives what each does at the ports.

===========  ==========================================================================================================
Reset        Behaviour at the ports
===========  ==========================================================================================================
Core alone   ``win_ready``, ``cur_ready`` and ``res_valid`` are 0, and the queue, rings, slot table, error counters and
             search are cleared. An APB access that reaches the core domain in reset ends with ``apb_pslverr`` = 1,
             reads 0 and has no effect. The APB domain keeps running.
APB alone    ``apb_pready`` and ``apb_pslverr`` are 0. The core domain keeps searching with its slot table. An access
             in flight gets no response, and it takes effect in the core domain only if the core side had already
             taken it.
===========  ==========================================================================================================

The interface specification, section 11, gives the first access after each reset and the accesses that overlap the
end of a core reset.


3. Ports
--------

Ports are grouped by interface, and each interface sits on one edge. The table gives the edges, the pin counts and
the budgets in ``func`` mode.

====================  =================================  ====  ================  ==================================
Interface             Edge                               Pins  Budget            Ports
====================  =================================  ====  ================  ==================================
Window stream         North, over the centre gap         146   470 ps in, out    ``win_valid``, ``win_ready``,
                                                                                 ``win_data[127:0]``,
                                                                                 ``win_slot[1:0]``, ``win_col[7:0]``,
                                                                                 ``win_row[5:0]``
Current-block stream  North, over the centre gap         131   330 ps in, out    ``cur_valid``, ``cur_ready``,
                                                                                 ``cur_data[127:0]``, ``cur_desc``
Result                South, centre                      66    400 ps in, out    ``res_valid``, ``res_ready``,
                                                                                 ``res_data[63:0]``
APB3                  South, east half                   81    2.0 ns in, out    ``apb_paddr[11:0]``, ``apb_psel``,
                                                                                 ``apb_penable``, ``apb_pwrite``,
                                                                                 ``apb_pwdata[31:0]``,
                                                                                 ``apb_prdata[31:0]``,
                                                                                 ``apb_pready``, ``apb_pslverr``
Clocks and resets     ``clk`` at the south-west corner,  4     Asynchronous      ``clk``, ``rst_n``, ``apb_clk``,
                      the others on the south edge             resets            ``apb_rst_n``
Scan                  South, west half                   25    Shift-mode        ``scan_en``, ``scan_in[11:0]``,
                                                               constraints       ``scan_out[11:0]``
====================  =================================  ====  ================  ==================================

The north edge carries 277 pins and the south edge 176. The budget of a stream applies to its ready as well, because
the ready travels the same distance back. Budgets count from the mean clock arrival at the registers. Each output
leaves from a register near its pin, and the two readies, ``res_valid``, ``apb_pready`` and ``apb_pslverr`` then pass
one gate that closes them as their domain enters reset. Each stream input enters a two-entry skid buffer near its pin,
so that its ready can come from a register. The second entry takes the one beat that still transfers after the
buffer's output stops.

``res_ready`` is the one input that acts in its own cycle. It drives the load enable of the result register and the
release of the queue entry through a few gates next to the pin, because a registered ready would transfer a result
twice. The table gives the time that each budget leaves inside the block, which is the period less the external delay
and the 27 ps setup uncertainty.

========================================  ========  ========  ========
Path                                      Period    External  Inside
========================================  ========  ========  ========
Window stream pin to first register       889 ps    470 ps    392 ps
Current-block pin to first register       889 ps    330 ps    532 ps
``res_ready`` to the result load enable   889 ps    400 ps    462 ps
APB pin to first register                 5,000 ps  2,000 ps  2,973 ps
========================================  ========  ========  ========


4. Memories
-----------

The ten macros are kit macros, each behind a wrapper module (``sram_sp_256x128``, ``sram_1r1w_64x64``). The window
has an even and an odd bank for each slot, and the queue two macros side by side. The macros are listed below.

=============  ============================================  =====  =====================  ============
Use            Macro                                         Count  Organisation           Size (um)
=============  ============================================  =====  =====================  ============
Window banks   ``fakeram_256x128``, single port              8      256 words of 128 bits  16.72 x 84.0
Queue          ``fakeregfile_64x64``, one read, one write    2      64 words of 64 bits    8.36 x 28.0
=============  ============================================  =====  =====================  ============

A slot's window is a ring of ten places, each holding one column of 16 pixels by 48 rows. Five places hold the search
window of the oldest queued block (32 pixels on either side of it), and five hold look-ahead. Column numbers are 8
bits and wrap at 256, which is not a multiple of ten. Each slot therefore keeps a place counter, which advances by the
difference in column number (modulo 10) whenever a new column starts, and each place keeps the tag of its column.
Even places go to the even bank and odd places to the odd bank, at word (place div 2) x 48 + row, so each bank uses
240 of its 256 words. The five columns of a block lie in consecutive places, so the two columns that a pass reads
always lie in different banks.

The queue holds four blocks of 16 rows of 128 bits, at word entry x 16 + row. Macro 0 holds pixels 0 to 7 of each row
and macro 1 pixels 8 to 15.

Both macros have a typical view only. Timing carries the 10% derate for such views, and every figure in this document
that rests on these models is marked as an estimate. The read takes 0.227 ns in the typical view (estimate). The
signal pins of both macros are on the left edge on M4, with the clock pins near the top of that edge, and their
inputs need 50 ps of hold at every corner.

The kit's simulation models are not used. The queue macro's model has single-port pins that differ from its LEF, and
both models OR a write into the old word. The project's own behavioural model of each macro has the LEF's pin names
and a write that replaces the word (the unmasked bits, for the queue macro). A read during a write of the same word
returns the old word, and an access with ``ce_in`` or ``ren_in`` low leaves the read data unchanged. These models are
named as the macros' models in the sign-off configuration.

The clock of each bank pair is gated and runs only while the pair is read or written. The queue's write clock runs
only on load beats and its read clock only on search reads.


5. Units
--------

The RTL has one module per file. The units are listed below.

=====================  =========================================================================================
Unit                   Function
=====================  =========================================================================================
``win_writer``         Registers window beats, checks them against the ring state, and writes them into the bank
                       pair of their slot
``win_bank`` (x4)      The even and odd bank of one slot, with their address, enable and write registers beside
                       the macros
``block_queue``        Loads blocks into the queue macros, keeps the four descriptors and slot sets, and frees an
                       entry when its result has transferred
``search_ctl``         Orders slots, passes, vertical offsets and rows, checks window supply, and starts, cancels
                       and restarts searches
``align_net``          Selects the slot, orders the even and odd words, and spreads 31 pixels across the candidate
                       columns
``sad_column`` (x16)   Sixteen absolute differences, a carry-save reduction and the row accumulator of one
                       candidate column
``cost_select``        Adds lambda times the L1 distance to each SAD with saturation, keeps each slot's minimum,
                       picks across slots and drives the result port
``slot_table``         Frame number and valid, long-term and acknowledged flags of each slot, and the invalidation
                       event
``apb_bridge``         APB3 slave on ``apb_clk``, which passes each access to the core domain by a request and
                       acknowledge handshake
``core_regs``          The registers, in the core domain behind the bridge
``skid_buffer``        Two-entry input buffer of each stream, with its ready from a register, and in the window
                       stream a discard mark on each entry for a slot that is invalid or invalidated
Wrappers               ``sram_sp_256x128``, ``sram_1r1w_64x64``, ``clock_gate``, ``sync_bit``, ``reset_sync``
=====================  =========================================================================================


6. Search pipeline and throughput
---------------------------------

A slot is searched in passes of 16 horizontal candidates, one for each candidate column (parameter ``COLUMNS`` =
16). For each pass and each vertical offset dy from -16 to 16, rows 0 to 15 of the block are compared with window rows
dy + 16 to dy + 31, one row per cycle. Column c of pass p is candidate dx = -32 + 16p + c. Candidates with dx above 32
are masked, so pass 4 keeps only column 0 and reads only one bank. Only 8 and 16 candidate columns keep every pass
inside one even and odd word pair, because a pass needs the column count plus 15 pixels from two 16-pixel words.

The path from the window read address to the updated row accumulator may take at most 8 cycles. The design uses 7,
counted in rising edges after the address generator's register launches the address, as the table shows.

====  =================================================================================================
Edge  Stage
====  =================================================================================================
1     Address generator to the slot's address register beside its bank pair
2     Address register to the SRAM, which latches the address
3     SRAM read (0.227 ns, estimate), slot select along the AND-OR chain and word order, into the
      aligned-row register of 31 pixels
4     Aligned row and block row into the column-group registers, one copy for every four columns
5     Sixteen absolute differences in each column
6     Carry-save reduction
7     Final add into the row accumulator
====  =================================================================================================

The block row is read from the queue with the same row index and meets the window row at edge 4. After row 15 each
accumulator passes its SAD to ``cost_select`` and reloads with the next row's sum, so vertical offsets follow each
other without a bubble. ``cost_select`` takes the 16 SADs one per cycle over the next 16 cycles. The cost widths
(11-bit L1, 19-bit product and sum, then a clamp at 262,143) are given in the interface specification, section 5.1.
Ties are decided on the raster index explicitly, because passes do not visit candidates in raster order.

The 4K30 budget is derived from the frame size. A 3840 x 2160 frame holds 60 x 34 CTUs of 64 x 64, which is 2,040
blocks per frame and 61,200 blocks per second at 30 frames per second. At 1.125 GHz that leaves 1.125 GHz / 61,200 =
18,382 cycles per block. Cycles per slot scale with the number of passes, ceil(65 / columns). The table compares the
two column counts with all four slots searched.

=======  ======  =================  ====================  ===================
Columns  Passes  Cycles per slot    Cycles per block,     4K30 budget per
                                    four slots            block
=======  ======  =================  ====================  ===================
16       5       2,640 + fill,      under 10,800          18,382
                 under 2,700
8        9       4,752 + fill       above 19,008          18,382
=======  ======  =================  ====================  ===================

The design uses 16 columns, which leaves more than 7,500 cycles (41%) of the budget per block with four slots. Eight
columns miss the budget. The workload run of the testbench prints ``FIGURE block_cycles N``, the mean cycles per block
over a sustained run with four valid slots and window loading in parallel.

The search pipeline does not stall, so back-pressure from the result port acts at the start of a block. At most one
result waits at the port and one finished block waits in ``cost_select`` with its minima. The next block's search
starts only when ``cost_select`` can take another block.


7. Ordering rules
-----------------

The rules below are binding, and each one has a directed test. Each is stated as behaviour at the ports. The exact
conditions are given in the interface specification, sections 4, 9, 10 and 12.

1. Bank use. A search of a slot reads its bank pair in every cycle, so a window beat for that slot waits from the
   search's first read to its last. Beats are taken in order, so beats for other slots wait behind it.
2. Window order. Each slot's columns arrive in increasing column number, and each column's rows in order from 0 to
   47. A beat of an older column or a row out of order is dropped and counted in WIN_ERRORS. A column left before it
   is complete is marked lost and counted. A gap in column numbers leaves the skipped columns absent, and a gap of
   ten or more empties the ring. After a core reset, or when a slot becomes valid, the ring is empty and beats are
   dropped until one starts a column at row 0.
3. Window reads. A block's search of a slot starts only when the slot's ring holds the five columns that the block
   needs, completely written. A slot whose ring can no longer supply them is left out for that block, and the result's
   ``searched`` mask shows it. So is a slot whose needed column the first beat in the input buffer skips or marks
   lost, and a slot whose beats stand behind a first beat of another slot that waits for a ring place and would still
   wait if every block before this one had left. Otherwise the search waits for the stream. The window source streams
   every column of every valid slot, whatever the request masks say, because a re-queue can move a block to a slot
   that no block requested.
4. Window writes. Let L be the centre column of the newest accepted descriptor. A new column waits until each place
   it replaces is empty or lost, or holds a column below L - 1 that no block holding a queue entry needs in any slot.
   Before the first descriptor after a core reset, new columns fill only empty places. Column numbers are compared
   modulo 256. The columns that a waiting new column skips, and the column that it marks lost, count for the searches
   from the cycle in which it is the first beat in the input buffer (rule 3).
5. Lost frame. A LOST_FRAME write of F invalidates every valid and unacknowledged slot whose frame number is F or
   later, compared modulo 2^16. A SLOT write that clears a valid flag invalidates that slot. The invalidation is one
   registered event that clears the valid flags, empties the rings, steers the search start decision, cancels the
   affected searches and withdraws the waiting result at one clock edge. A result that transfers at that edge
   transfers before the invalidation. Beats of an invalid slot are discarded, those that wait in the input buffer at
   the invalidation edge included, and firmware sets a slot valid again only after the old frame's beats have ended
   and before the new frame's begin.
6. Cancel and re-queue. Each block carries a slot set, at first its request mask. When an invalidation hits the set,
   the set becomes the slots that are valid, acknowledged and long-term, any search of the block that has begun is
   cancelled and restarts from its first pass, and the result has ``requeued`` set. The set is replaced at each
   re-queue. If the set is empty, or every slot in it is left out, the result has ``no_reference`` set and names no
   slot.
7. Result withdrawal and order. A result that waits at the port and names an invalidated slot is withdrawn at the
   invalidation edge, so ``res_valid`` falls without a transfer. A waiting result that names a slot still valid
   stands, and its block is not searched again. The oldest affected block is searched again before any younger block.
   The searches of younger blocks that have begun or finished, including a finished block waiting in ``cost_select``,
   are discarded and rerun after it, so results always leave in queue order. No result names a slot that is invalid
   at its transfer edge.
8. Queue entries. A block keeps its queue entry until its result transfers, so a re-queued block is searched from its
   own pixels.
9. Core reset alone. The core domain enters reset at the second rising edge of ``clk`` after ``rst_n`` falls. From
   that edge until the reset ends, ``win_ready``, ``cur_ready`` and ``res_valid`` are 0, so no transfer is taken. An APB
   access that reaches the core domain in reset, or waits there when the reset begins, ends with ``apb_pslverr`` and
   has no effect. Queue, ring, slot and counter state are cleared.
10. APB reset alone. The APB domain enters reset at the second rising edge of ``apb_clk`` after ``apb_rst_n`` falls,
    and from that edge ``apb_pready`` and ``apb_pslverr`` are 0. The core domain keeps searching with its current slot
    table. The handshake returns to idle on both sides. An access in flight gets no bus response, and it is completed in the core domain if the core side had
    already taken it and dropped otherwise.
11. Framing. A descriptor inside a block, or a row beat without a descriptor, is counted in CUR_ERRORS and the partial
    block is dropped. The engine never hangs on a malformed stream. A window stream that stalls on a beat that can
    never be written is released by invalidating the slot concerned.


8. Floorplan
------------

The outline is a rectangle 1.5 times as wide as it is tall, sized for 46% starting utilization, counted as standard
cells and macros over the core area, with each flip-flop at the area of its scan version. The table derives the sizes
from the figures of run R3 of the run records. The plan's first estimate was 6,000 um2 of standard cells in about 45,000 cells.

===================================================  ===============================================
Item                                                 Value
===================================================  ===============================================
Standard cells, with scan flip-flops                 5,636.3 um2, 33,208 cells with 8,019 flip-flops
Window banks, 8 x 16.72 x 84.0 um                    11,235.8 um2
Queue macros, 2 x 8.36 x 28.0 um                     468.2 um2
Macros                                               11,704.0 um2
Core area, (5,636.3 + 11,704) / 0.46                 37,696 um2 (37,682.9 um2 on the placement grid)
Core width and height at 1.5:1                       237.76 x 158.49 um, die 241.00 x 160.65 um
Bank pair width, 2 x 16.72 + 15 um channel           48.44 um
Bank row width, 4 x 48.44                            193.76 um
Centre gap, 237.76 - 193.76                          44.0 um
Bank row height                                      84.0 um, 53% of the core height
Height below the bank row, 158.49 - 84.0             74.5 um, for the network, array and south bands
Area outside the macros, 37,683 - 11,704             25,979 um2, of which the cells fill 22%
===================================================  ===============================================

The same rule on the frozen netlist (floorplan stage of run R8) gives a core of 238.14 x 158.76 um and a die of
241.38 x 160.92 um, at 45.87% after rounding to rows and sites. Since RTL freeze the outline is fixed at these sizes in
the floorplan settings, and the die area is a sign-off goal of at most 38,843 um2. The core height must be a whole
number of rows that puts the banks' pins on the M4 tracks, which recurs every 8 rows (2.16 um), and the width a whole
number of sites, so the nearest outlines at 1.5:1 are one such step larger or smaller. The floorplan check reports
the starting utilization on the fixed outline and fails if either neighbouring outline comes nearer 46%. On the frozen
netlist they give 44.65% and 47.15%.

The floor is arranged from north to south in the order of the data flow. The regions are listed below.

============  ===================  ===============================================================================
Region        Place                Contents
============  ===================  ===============================================================================
Bank row      North, 84 um high    Four bank pairs. In each pair the even bank is mirrored (FN, pins east) and
                                   faces the odd bank (N, pins west) across a 15 um channel, which holds the
                                   pair's address, enable and write registers and its hold buffers. Pairs 0 and 1
                                   stand flush from the west edge, pairs 2 and 3 flush from the east edge, and
                                   within each side the pairs abut back to back.
Centre gap    North, between       Window and block input registers below the north pins, and the two queue
              pairs 1 and 2        macros stacked one above the other with their pins facing west into the gap
Network band  Below the bank row,  The slot-select AND-OR chain along the bank row, the word-order swap and the
              full width           aligned-row register at the centre. Each pair gates its 256 bits by its select
                                   and ORs them into the chain toward the centre, so no cross-section carries more
                                   than 256 bits.
Array band    Middle               The 16 candidate columns from west to east in candidate order, with a
                                   column-group register block at the centre of each group of four
South band    South                ``cost_select`` at the centre with the result registers below it,
                                   ``apb_bridge`` and ``core_regs`` in the east half, reset synchronizers and scan
                                   ports in the west half
============  ===================  ===============================================================================

Macros are placed in orientations N and FN only, on the manufacturing grid, and flush with the core edge or at least
14 um from it, so that no strip of standard-cell rows too narrow for well taps is left beside them. The queue stack is
2 x 28.0 = 56.0 um high and 8.36 um wide, so it fits in the 46.5 um centre gap beside the banks with 14 um above it
for the input registers and 14 um below it.

The 277 window and current-block pins stand on the north edge over the centre gap. Even on one vertical layer at the
M5 pitch of 0.048 um, the 46.5 um gap offers about 970 tracks for them. The result pins stand at the centre of the
south edge, the APB pins in its east half, and ``clk`` at the south-west corner. The network band is named once in the
floorplan script as the region whose global-route congestion report must show zero overflow on every layer.


9. Clock tree
-------------

The clock enters at the south-west corner and must reach the centre of the array. A trunk of large buffers runs from
``clk`` to the array centre on M6 and M7 with double width and spacing, and the tree builder works below the trunk. The
SRAM clock pins are taken off the macro tree and hung on the register tree, so they stay within the skew limit of the
flip-flops near them. Insertion delay is at most 350 ps and skew at most 80 ps, both measured over every sink of
``clk``, SRAM clock pins included. The table gives the budget of the insertion delay.

====================================  =======
Part                                  Budget
====================================  =======
Trunk, corner to array centre         100 ps
Distribution below the trunk          150 ps
Clock gates and leaf buffers          80 ps
Reserve                               20 ps
Total, the insertion limit            350 ps
====================================  =======

The longest leg runs from the array centre to the north-east bank pair, about 220 um. The bank clock pins lie near
the top of the macros' pin edge, close to the north edge of the core. Clock buffers may use SLVT cells.

Sign-off holds every register on a port path within 44 ps (5% of the period) of the mean clock arrival, at SS and at
FF. The north stream registers and the south result registers sit at opposite ends of the tree, so they get their own
branches, tapped where the latency equals the expected mean. The design keeps them within 35 ps of it, which leaves
9 ps of margin.

Every register group with an enable is gated by a ``clock_gate`` wrapper around an ASAP7 ICG, with its test enable on
``scan_en``. The columns are gated in groups of four, and the write path, the queue and the APB registers have their
own gates.


10. Power grid
--------------

The grid uses the layers listed below. Signals use M1 to M7 only.

======  ==========  ========================================================================================
Layer   Direction   Use
======  ==========  ========================================================================================
M1, M2  Horizontal  Standard-cell rails
M4                  SRAM supply pins
M5      Vertical    Straps feeding the rails, and over the SRAMs straps that connect their M4 supply pins
M6      Horizontal  Straps feeding the rails
M8      Horizontal  Straps across the block
M9      Vertical    Straps across the block, which are the block's supply pins
======  ==========  ========================================================================================

Static IR drop is at most 3% of the supply on each rail at the workload's power. That limit is the block's own share,
and the drop in the chip's grid above it is the integrator's.

The limit assumes 2.5 mW for each window SRAM and 1.0 mW for each queue SRAM, 22 mW for the ten macros. Sign-off adds
these figures to the power that the macros' Liberty views give for the workload, so the drop is checked against more
power than the specification assumes. The Liberty views charge 1.345 pJ for each clock edge, rising and falling, so an
ungated clock pin draws 2 x 1.345 pJ x 1.125 GHz = 3.0 mW. The table gives the ungated figures. All of them rest on
the typical-only models and are estimates.

==============  =======  ==========  =============  ==================================
Macro           Assumed  Clock pins  Ungated clock  Ungated total, from the design review
==============  =======  ==========  =============  ==================================
Window bank     2.5 mW   1           3.0 mW         3.2 mW
Queue macro     1.0 mW   2           6.1 mW         6.2 mW
All ten macros  22 mW    12          36.3 mW        38.0 mW
==============  =======  ==========  =============  ==================================

Gating the SRAM clocks keeps the difference small. A bank pair is clocked only while it is read or written, and the
queue's clocks only on load beats and search reads. The checked figure comes from the sign-off power run at the
workload's activity, and it exceeds the assumed figure.


11. Test
--------

Every flip-flop is a scan flip-flop, and the SRAMs are not scanned. The block has 12 scan chains, 11 in the core domain
and 1 in the APB domain, each with at most 1,000 flip-flops. With the 8,019 flip-flops of run R3, the core chains
hold about 720 each. A chain of 1,000 loads in 10 us at the 100 MHz shift clock.

Chains are stitched by location after global placement, each within one clock domain, and no chain ends on the first
stage of a synchronizer. The scan ports stand in the RTL with ``scan_in`` unread and ``scan_out`` tied low, and the
flow connects them. ``scan_en`` gets a buffer tree and drives the test enables of the clock gates, so the gated
clocks run during shift.


12. Sign-off names and own checks
---------------------------------

The sign-off configuration uses the names in the table, and the locked limits use the same names.

===================================  =========================================================================
Item                                 Name
===================================  =========================================================================
Level and top module                 ``balsa_me``
Configuration                        ``signoff/balsa_me.toml``, which includes ``signoff/balsa_me.limits.toml``
Configuration of the fast grade      ``signoff/balsa_me_fast.toml``, which includes
                                     ``signoff/balsa_me_fast.limits.toml``
Modes                                ``func``, ``shift``
Clocks, SDC name equal to the port   ``clk``, ``apb_clk``
Port prefixes                        ``win_``, ``cur_``, ``res_``, ``apb_p``, ``scan_``
Throughput figure                    ``block_cycles``, printed by the workload run and held to at most 18,382
                                     cycles as ``bench_block_cycles``
===================================  =========================================================================

The project's own scripts measure what the sign-off command does not:

* starting utilization and outline
* the SLVT share, at most 28% of cells
* clock insertion delay and skew over all sinks, and the port registers' offset from the mean arrival
* the network band's global-route congestion on every layer
* a scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* the floorplan and scan targets of the placed design

Flat timing across a hierarchy does not arise, because the block is one level.


13. Speed grade
---------------

13.1 Targets
~~~~~~~~~~~~

Release 2.0 has two grades of the same layout. The fast grade runs the core clock at 1.25 GHz (800 ps) at SS, and the
standard grade at the 889 ps of section 2. Everything else is as in the other sections: the function of release 1.1,
the outline and the pins of release 1.1, the port delays, the 27 ps setup and 8 ps hold uncertainty, the APB and shift
clocks, the clock insertion and skew limits, the SLVT share of at most 28% of cells and the IR-drop limit of 3% per
rail. The layout is closed at 800 ps, and the standard grade signs off the same database with its own constraints.

Three figures of other sections take other values at 800 ps. The 32 core cycles that the core reset is held after
``rst_n`` rises last 25.6 ns, which is still more than five APB cycles (section 2). Sign-off holds the port
registers within 40 ps of the mean arrival, so the 35 ps that the tree keeps them within leaves 5 ps (section 9). The
IR-drop analysis assumes 2.78 mW for each window SRAM and 1.12 mW for each queue SRAM, 24.48 mW for the ten macros
(section 10).

Both grades read one functional SDC, which takes the core period from the variable ``CORE_PERIOD`` (ps) of the sign-off
mode and of the flow. The bounds that follow the period follow it there: the reset arrival and the two crossings of the
APB bridge are bounded to one core period, and the scan ports keep a fifth of it outside (160 ps at 800 ps).

13.2 Port budgets
~~~~~~~~~~~~~~~~~

The external delays are absolute, so each port path loses the whole 89 ps by which the period shrinks. The table gives
the time left inside the block at each grade and the slack of each group in the routed layout of release 1.1 (run R22)
at SS, timed on its extracted parasitics at 889 ps. The last column is that slack less 89 ps, the slack of the same
layout at 800 ps.

====================================  ========  ============  ============  =============  =============
Path                                  External  Inside at     Inside at     Slack, R22,    Same layout
                                                889 ps        800 ps        889 ps         at 800 ps
====================================  ========  ============  ============  =============  =============
Window pins to the skid buffer        470 ps    392 ps        303 ps        +89.8 ps       +0.8 ps
Skid buffer to ``win_ready``          470 ps    392 ps        303 ps        +239.8 ps      +150.8 ps
Current-block pins to the skid        330 ps    532 ps        443 ps        +214.6 ps      +125.6 ps
Skid buffer to ``cur_ready``          330 ps    532 ps        443 ps        +347.2 ps      +258.2 ps
``res_ready`` to its registers        400 ps    462 ps        373 ps        +49.1 ps       -39.9 ps
Result registers to the pins          400 ps    462 ps        373 ps        +160.4 ps      +71.4 ps
APB pins to registers                 2.0 ns    2,973 ps      2,973 ps      +2,580.8 ps    +2,580.8 ps
Registers to the APB pins             2.0 ns    2,973 ps      2,973 ps      +2,763.9 ps    +2,763.9 ps
====================================  ========  ============  ============  =============  =============

``res_ready`` reaches the result register's clock gate, the queue release and the search controller's entry and
generation registers, which release 1.1 added to it (21 registers). The window inputs keep less than 1 ps at 800 ps in
the old layout, so they get the same treatment as the failing groups.

13.3 Internal paths
~~~~~~~~~~~~~~~~~~~

In the R22 layout 145 endpoints have less than 89 ps of setup slack at SS, and so fail at 800 ps. The table groups
them by class. The worst is -41.7 ps.

================================================  =========  ===============  ===============
Class                                             Endpoints  Worst at 889 ps  Worst at 800 ps
================================================  =========  ===============  ===============
SAD reduction, difference register to row sum     81         +47.3 ps         -41.7 ps
and carry
Window skid second entry, from the ring's column  43         +50.3 ps         -38.7 ps
state and the first entry's tag
Search control and ``res_ready`` registers        15         +49.1 ps         -39.9 ps
Window writer address, result select and others   6          +55.6 ps         -33.4 ps
SRAM read to the aligned-row register             0          +149.6 ps        +60.6 ps
================================================  =========  ===============  ===============

No class is short by more than 41.7 ps, 5.2% of the period. What a change of threshold can gain depends on the
share of each path that is still RVT. In the R22 layout that is 735 of 771 ps on the SAD reduction, but only 71 ps on
the window skid path, which is already mostly SLVT, and none on the ``res_ready`` path, whose 13 cells are all SLVT.
The last two classes therefore rest on synthesis and placement at 800 ps, which build their cones anew, where release
1.1's ECO kept the cells of release 1.0 in place. The SAD reduction sits inside each column's own placement, so wire
does not set it. The 8-cycle bound from the window read address to the row accumulator stays, and
the design keeps using 7.

13.4 Threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was built mainly from RVT cells: its final netlist holds 83% RVT, 13% LVT and 4% SLVT cells, and the SLVT
share was 2.7% placed (run R18). At SS the kit's LVT cells are about 20% faster than RVT (INVx2 23.2 against 28.7 ps,
NAND2xp5 22.0 against 27.1 ps at a mid-table point), and SLVT about 15% faster than LVT again. The fast grade takes
LVT as the base flavour: synthesis and every repair use LVT and SLVT logic cells only, and RVT stays only for the
cells that carry no timing (well taps and fill) and the clock-gate cell that the RTL instantiates. On the SAD
reduction the base change gains about 186 ps, so that class closes with margin. SLVT is left to synthesis and the
repairs on paths that LVT does not close, which are those of the window skid and ``res_ready``. The plan keeps SLVT under 15% of
cells, about half of the 28% limit, and the SLVT check holds it to the limit at synthesis and on the placed netlist.

At TT the kit charges an INVx2 0.10 nW of leakage in RVT, 0.97 nW in LVT and 10.1 nW in SLVT, and the cells of the
release 1.1 netlist average 1.62 nW in LVT and 16.4 nW in SLVT. For 38,000 cells all in LVT that is 0.06 mW, with 15%
in SLVT 0.15 mW, and at the 28% limit 0.22 mW, small beside the 1.32 mW of leakage at TT in run R22.

Faster cells shorten the hold paths too. The worst hold path of release 1.1 at FF is ``scan_in[3]`` to a column
register in ``func`` mode, at +6.4 ps, and LVT port and hold buffers leave it at about +2 ps before repair. The hold
repairs keep 10 ps of margin after the tree and at global route, and the routed ECO keeps 6 ps, the margin that a
parent needs when it times the block flat. Hold buffers are LVT or SLVT like every other repair cell.

13.5 Clock tree
~~~~~~~~~~~~~~~

The insertion and skew limits are absolute, so the tree of section 9 stays as it is: the SLVT trunk from ``clk`` at the
south-west corner to the array centre on M6 and M7, and SLVT buffers below it. In release 1.1 the mean arrival at SS
is 261.6 ps, insertion over every sink 290.7 ps and skew 22.2 ps (runs R17 and R18), inside 350 and 80 ps. LVT
flip-flops have about the same clock-pin load as RVT ones, so the tree's figures should move by a few picoseconds.
Sign-off holds the port registers within 5% of the period of the mean, which is 40 ps at 800 ps against 44 ps at
889 ps. Release 1.1 keeps them within 13.4 ps.

13.6 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

At 1.125 GHz the workload draws 46.10 mW at TT, of which 1.32 mW is leakage and 30.76 mW goes to the macros by their
Liberty views (run R22). The dynamic part scales with the clock, so at 1.25 GHz the estimate is 44.78 x 1.25 / 1.125
= 49.76 mW dynamic and about 1.4 mW leakage, 51.2 mW in all, 11% more. LVT cells take 4% to 7% more internal energy
than RVT, which adds about 1.1 mW. Static drop scales with the current, and sign-off adds the limits' SRAM figures
(2.78 and 1.12 mW, 24.48 mW for the ten macros) to the power, so the drops of run R22 (2.57% on VDD and 1.96% on VSS)
become about (51.2 + 1.1 + 24.48) / (46.10 + 22.0) = 1.13 times as large, 2.90% and 2.21%.

The worst VDD node of run R22 is the supply pin of a queue macro (0.682 V, 18.0 mV below the supply). Each queue macro
is 8.36 um wide, so the core's M5 straps, a pair every 10.8 um, cross its M4 supply pins with one VDD strap at most.
A grid of the queue macros' own, with three M5 straps of each supply, was tried and removed (run R27). The tool that
builds the grid takes the core's M5 and M6 straps out of a macro grid's halo, which left the queue macros joined to
the rest of the grid through fewer vias than before, and the drop at their pins rose to 4.81% on VDD, and to 3.89%
with the new straps stacked up to M8. The fast grade therefore keeps the grid of section 10 unchanged. At its power
the sign-off drop is 2.86% on VDD and 2.00% on VSS (run R28), close to the estimate of 2.90% and 2.21%, and the worst
node is still a queue macro's pin.

13.7 Closure order
~~~~~~~~~~~~~~~~~~

The grade is closed by class, judged at placement and at global route before any detailed routing. The threshold
change of section 13.4 comes first. The window skid and ``res_ready`` classes are then read from
the new layout's reports, since their cells are already fast and their registers already stand near their pins, and
repair margins follow. An RTL change is made only where a report shows a path that implementation cannot close, and
it must keep the 8-cycle bound of section 6 and pass the testbench with the throughput goal.


14. Compact derivative
----------------------

14.1 Targets
~~~~~~~~~~~~

Release 2.1 adds ``balsa_me_compact``, the same design in about 71% of the die area, beside the full-size macro of
release 2.0, which is unchanged. The RTL, the testbench and the function are those of release 2.0. The derivative has
the standard grade only (889 ps at SS), and every other target of sections 2 to 12 holds: the port budgets, the 27 ps
setup and 8 ps hold uncertainty, the APB and shift clocks, clock insertion of at most 350 ps and skew of at most 80 ps,
SLVT in at most 28% of cells, signals on M1 to M7 with M8 and M9 for the supplies, a static drop of at most 3% per rail,
full scan and clock gating, the throughput goal and no overflow on any layer in the network band's global route.

The derivative is laid out from release 2.0's synthesized netlist, so it is the same gate netlist up to scan
stitching and layout repair, and its placed netlist is proved equivalent to it. It is built by the same stage
scripts with settings of its own (``flow/settings/compact``) and a build folder of its own.

14.2 Outline
~~~~~~~~~~~~

The outline is a rectangle 1.5 times as wide as it is tall at a starting utilization of at least 65%. The table
derives it from release 2.0's floorplan stage, on the grid of section 8 (whole sites of 0.054 um, and heights that
keep the banks' pins on the M4 tracks, in steps of 2.16 um) with release 2.0's core margins of 1.62 and 1.08 um.

=================================================  =================================================
Item                                               Value
=================================================  =================================================
Cells and macros at release 2.0's floorplan stage  5,624.1 + 11,704.0 = 17,328.1 um2
Core area at 65%                                   26,659 um2 at most
Core, 3,703 sites by 492 rows                      199.962 x 132.84 um, 26,563.0 um2, 1.505:1
Starting utilization                               65.23% (63.17% and 67.40% one step larger and smaller)
Die                                                203.202 x 135.00 um, 27,432.3 um2 (goal: at most 27,530)
Die area against release 2.0                       70.6% of 38,842.9 um2
=================================================  =================================================

The floorplan check fails if the starting utilization falls below 65%.

14.3 Floorplan
~~~~~~~~~~~~~~

The floor keeps the order of section 8 from north to south: the bank row, the network band under it, and the array
and south bands. The core is 38.2 um narrower and 25.9 um lower, and the banks keep their size, so the room is taken
from the channels, the centre gap and the height below the bank row.

==========================  ==================  ==================  ===============================================
Region                      Release 2.0         Derivative          Use
==========================  ==================  ==================  ===============================================
Bank channel                15.0 um             8.0 um              The pair's address, enable and write registers
                                                                    and hold buffers, about 85 um2 of cells in
                                                                    release 2.0 (82 to 90 um2 a channel in the
                                                                    final layout of run R28)
Bank row width              193.76 um           165.76 um           4 x (2 x 16.72 um + channel)
Centre gap                  44.38 um            34.20 um            Queue stack against pair 2 (8.36 um and a 2 um
                                                                    halo), 23.8 um for the stream registers
Height below the bank row   74.76 um            48.84 um            Network band 24 um, south band 24.84 um
==========================  ==================  ==================  ===============================================

The banks keep orientations N and FN, pins facing across their channel, and the queue macros stand stacked against
the back of pair 2 with their pins facing west into the gap, as in section 8. The banks reserve M1 to M4 only, so
wires cross them on M5 to M7. In release 2.0 a vertical line through the middle of a channel crossed about 60 signal
wires, so 8 um, 166 M5 tracks, keeps the channel's wiring well inside its capacity, and the 4 um of rows left between
the keep-outs holds the channel's cells at about 25%. The gap then keeps 77% of its release 2.0 width for the
registers that the streams enter, and the room west of the queue stack keeps 70% of release 2.0's.

Below the bank row the cells spread over the full width of the core, at about 45% in the network band and 49% in the
south band once placed. The array band of section 8 has no height of its own on the lower die: the columns stand in
the south band and reach up into the network band, which holds about 40% of the column registers. The network band carries the slot select AND-OR chain and the aligned-row register, whose 256
bits fan out to all 16 columns, and the block rows of the queue fan out to the four column groups. In release 2.0 the
router's usage over the die was at most 20.4% on any layer (M4); on the smaller die the same demand gives about
33%. That is not the limit. The limit is the local demand where the aligned-row registers sit, under the centre gap,
which the layout closure of section 14.8 reads.

14.4 Pins
~~~~~~~~~

Both streams enter on the north edge, and the result and APB ports leave on the south edge, on M5 as in release 2.0.
Along each edge the signal pins keep release 2.0's order, so the parent's buses keep theirs. The pin table is written
by ``scripts/pin_plan.tcl`` from release 2.0's table, and ``make VARIANT=compact check-pin-order`` holds each pin's edge
and order to release 2.0's abstract.

=====  =====  =======  =========================================================================================
Edge   Pins   Layer    Placement
=====  =====  =======  =========================================================================================
North  277    M5       Release 2.0's spacing of 0.096 um and more, each step capped at 0.48 um, which closes the
                       8.83 um step between the window and current-block pins. The 31.39 um span stands centred over
                       the 34.20 um centre gap (x = 85.88 to 117.28 um).
South  176    M5       Release 2.0's places scaled by 203.202 / 241.38, at least 0.096 um apart. ``clk`` stands at
                       x = 3.90 um, the result pins at the centre and the APB pins in the east half.
=====  =====  =======  =========================================================================================

At the M5 pitch of 0.048 um the centre gap offers 712 tracks, so the north pins use every second track over 92% of
it. The pins keep release 2.0's 0.024 x 0.084 um shape.

14.5 Power grid
~~~~~~~~~~~~~~~

The grid of section 10 is kept on M6, M8 and M9 with release 2.0's strap widths, pitches and offsets, M6 pairs every
10.8 um and M8 and M9 pairs every 21.6 um. On the narrower die that gives 9 VDD and 10 VSS straps on M9, against 11 of
each. The M5 pairs stand every 3.6 um, three times as dense as in release 2.0.

The standard grade drew 46.75 mW at TT in release 2.0 (run R28), with a drop of 2.58% on VDD and 1.80% on VSS. The
derivative draws about as much over 70.6% of the area, so the current density is 1.42 times as high. The worst node is
a queue macro's supply pin, which the macro's M4 supply stripes feed from the M5 straps that cross them. The macros
stand at x = 110.34 to 118.70 um, where the 10.8 um pitch of release 2.0 puts one M5 strap of each supply across them,
the VSS one 0.6 um from their west end. With that grid the drop at their pins was 2.90% on VDD and 3.26% on VSS (run
R34), over the limit. At a 3.6 um pitch two VDD and three VSS straps cross them, and the drop there falls to 1.56% on
VDD and 1.15% on VSS (run R35). The denser straps take 6.7% of M5, whose usage over the die was 12%, and the layout
still routes without overflow.

14.6 Clock
~~~~~~~~~~

The clock enters at the south-west corner (``clk`` at x = 3.90 um). The trunk of section 9 runs north and then east
to the centre of the core clock's registers, which on the lower die lies in the network band under the centre gap, about
146 um from the pin against 182 um in release 2.0, with 4 SLVT buffers against 5. The farthest sinks are the bank
clock pins at the north-east and north-west corners, about 170 um from the trunk's end along the axes, against about
220 um in release 2.0.
Insertion is therefore expected a little under release 2.0's 270.9 ps at SS (its mean arrival was 261.9 ps), inside the 350 ps limit, and skew about
the same, inside 80 ps. The port registers stay within 44 ps (5% of 889 ps) of the mean arrival.

14.7 Threshold voltages and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 2.0's threshold plan, LVT with SLVT by repair (section 13.4), because it takes release
2.0's netlist. At 889 ps the repairs need less SLVT than at 800 ps. The netlist holds 1.6% SLVT at synthesis. The LVT
leakage costs about 0.06 mW at TT against an RVT build, and an RVT base would need a netlist of its own and its own
equivalence. The hold margins of section 13.4 stay: 10 ps after the tree and at global route, and 6 ps in the routed
ECO. A parent that times the block flat reads hold at FF up to about 6 ps worse than the block alone, so with the
ECO's margin it keeps about 1 ps.

14.8 Closure order
~~~~~~~~~~~~~~~~~~

The derivative is closed by class at placement and global route before any detailed routing, reading the worst
paths, the congestion report and the placement picture before each run. The first concern is routing in the network
band under the centre gap, where the aligned-row and block-row fan-outs meet the trunk's end, and placement density
and the global route's layer adjustments are the settings that act on it. The derivative places at a density of
0.55 and its global route reserves 20% of M2 to M5 for the detailed router, against 0.50 and 25% in release 2.0
(run R33). Setup has 89 ps more than release 2.0's
closure period, so timing repair is expected to be small.


15. Power-grid ECO
------------------

15.1 Targets
~~~~~~~~~~~~

Release 2.2 is release 2.0's full-size macro with more supply metal over the queue macros and at two hot spots, added
as a metal-only ECO on release 2.0's final routed database. Every cell, its place and the fill stay as released, as
they would once a chip's base masks are made, and only metal and via layers change. The static IR drop is at most
2.0% on each rail at both grades, so that the parent keeps at least 1 point of the 3% limit of section 10. Every other
limit of release 2.0 holds at both grades: setup at 800 and 889 ps, hold at SS, TT and FF in both modes, the port
budgets, the clock, the electrical limits, signals on M1 to M7, DRC and LVS, and zero overflow in the network band.
The abstract stays equal to release 2.0's, so the parent changes only its timing and IR views.

The ECO is the script ``eco/queue_straps/straps.tcl`` with its settings beside it. It runs on a copy of release
2.0's final database as make rebuilds it, finds the macros, the stripes of their supply pins and the grid's straps by
query, adds straps and vias, and routes again only the signal nets that the new shapes displace. No cell is added,
removed, resized or moved. If hold at FF needs repair, a wire detour is the only tool.

15.2 Where the drop arises
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst nodes of release 2.0's sign-off drop at the fast grade (run R28). The standard grade has
the same worst nodes at 2.58% on VDD and 1.80% on VSS.

=====  =================================================  ===================  ==========================================
Rail   Node                                               Drop                 Cause
=====  =================================================  ===================  ==========================================
VDD    Queue macro 1's supply pin (138.70, 89.76)         20.0 mV, 2.86%       One VDD M5 strap crosses the stack
VDD    Queue macro 0's supply pin (138.70, 117.89)        18.9 mV, 2.70%       As above
VDD    Cells beside the stack and around (152, 48)        12.6 mV, 1.79%       The drop of the grid above M5
VSS    ``clkbuf_leaf_2_clk_trunk_4`` (159.35, 39.42)      14.0 mV, 2.00%       A leaf buffer on rails 5.2 um from a strap
VSS    ``clkbuf_leaf_0_clk_trunk_4`` (127.12, 37.80)      13.6 mV, 1.94%       As above
VSS    ``u_win_writer`` register (101.33, 75.06)          13.0 mV, 1.85%       Next worst, left as it is
=====  =================================================  ===================  ==========================================

The two queue macros stand stacked at x = 134.52 to 142.88 um, y = 75.84 to 131.97 um, and draw 3.27 and 3.25 mW each
at the fast grade, ten times the density of a window bank. Each has 18 VDD and 19 VSS stripes on M4 across its width
(x = 134.62 to 142.78 um). At the 10.8 um pitch of section 10 one VDD M5 strap crosses them (x = 137.97 um), stacked
to the three VDD M8 straps over the stack. Two VSS straps cross them (x = 136.67 and 138.68 um), and a VSS M9 strap
lies directly above. The nearest VDD M9 straps lie 11 to 12 um away on either side. The cells beside the stack read
11.7 mV, so about 8 mV of the worst VDD drop arises in the stack's own straps and their paths to M8.

Both hot VSS nodes are clock leaf buffers among densely placed registers, in the row 3.2 um above a VSS M6 strap and
midway between the VSS M5 straps either side (10.8 um apart, with a VDD strap between). Their rails rise by about
3 mV over the neighbouring rows.

15.3 Straps
~~~~~~~~~~~

The new straps copy the grid's own: M5, 0.12 um wide, each net's width taken from its existing strap. Over the stack
every point of a macro's supply stripes must lie within 1.2 um of a strap of its net. A new strap keeps 0.3 um from
every other supply shape on M5, stands wholly over its net's stripes, and takes the M5 track that displaces the fewest
signal wires, it and its vias together, within 0.4 um of the place that the reach asks for, a clock net counting ten.
Where no track there is legal, the farthest legal track within the reach is taken. A site where a via to a stripe
would land only partly on it is not legal. Around each hot cell the rows between the VSS M6 straps below and above it
take a VSS strap midway between each two neighbouring M5 supply straps, on the track that displaces the fewest wires
within 1.0 um. The hot cells are named in the settings, by instance, from the table of section 15.2. The table gives
the places that the script's plan step finds on release 2.0's database, with the cost of each site (one for each
displaced net, ten for a clock net).

=====  ===================================  ====================  ======================  ================
Net    Place (x, um)                        Span (y, um)          Reason                  Site cost
=====  ===================================  ====================  ======================  ================
VDD    135.804, 140.364, 142.716            75.84 to 131.97       Queue stack             12, 0, 0
VSS    134.940, 141.084, 142.284            75.84 to 131.97       Queue stack             9, 2, 2
VSS    156.828, 161.340                     36.04 to 47.12        ``clkbuf_leaf_2_...``   18, 32
VSS    123.660, 130.284                     36.04 to 47.12        ``clkbuf_leaf_0_...``   41, 34
=====  ===================================  ====================  ======================  ================

Over the stack VDD then has four M5 straps, 2.2 to 2.4 um apart, and VSS five, 1.2 to 2.4 um apart. No strap is added elsewhere, since no other node of either rail exceeds 1.85%.

15.4 Vias
~~~~~~~~~

Each new strap takes the vias of its net's existing straps in its span, moved to its place, wherever the chain's
lowest and highest layers meet the net's own shapes there. Over the stack that is one M4-M5 via at each crossing of
a stripe of the net, one M5-M6 via at each M6 strap of the net, and the grid's stacked chain to M8 at each M8 strap
of the net, whose M6 and M7 pads are its own. On the hot rows it is the M2-M5 chain at each rail of the net and the
M5-M6 via at the two M6 straps. The plan step gives 557 vias: 108 VDD and 114 VSS M4-M5 vias at the stripes, 38 M5-M6
vias, 15 chains to M8 of three vias each (9 VDD, 6 VSS) and 84 M2-M5 chains of three vias each. A chain on a pin
stripe lies wholly on it (design review, section 5, PG-3). A new shape on a supply shape of the other net stops the script.

15.5 Expected drop
~~~~~~~~~~~~~~~~~~

The compact derivative showed the effect of the strap count. With one M5 strap of each supply across its queue
macros the drop at their pins was 2.90% on VDD and 3.26% on VSS (run R34), and with two VDD and three VSS straps
1.56% and 1.15% (run R35). The full-size macro's M9 and M8 straps stand farther from the stack, so the estimates of
run R39 were made on copies of release 2.0's database with supply shapes added and the signal wires left as they were,
and the sign-off drop check alone, at the fast grade.

=========================================================================  ===========  ===========
Supply shapes added                                                        VDD          VSS
=========================================================================  ===========  ===========
None (release 2.0, run R28)                                                2.86%        2.00%
Three VDD and one VSS strap over the stack, no chains to M8                2.44%        2.00%
As above, with the hot rows' straps                                        2.44%        1.85%
Stack straps and hot rows, the VDD M8 straps widened to 3 um, no chains    2.16%        1.85%
Stack straps with chains to M8, and the hot rows                           1.79%        1.84%
The script's plan: 3 VDD and 3 VSS stack straps, chains, 4 hot-row straps  1.79%        1.83%
=========================================================================  ===========  ===========

The chains to M8 are what lowers the stack's drop. The new straps otherwise reach M8 only through the M6 straps and
the one old strap, and widening M8 did less. With them the worst VDD node is no longer at the stack but among cells at
(152.60, 47.79), and the worst VSS node is the register at (101.33, 75.06). The script's own plan, estimated in the same
way (run R39), gives 1.79% on VDD and 1.83% on VSS at the fast grade and 1.61% and 1.64% at the standard grade, with
the queue macros' pins at 1.70% on VDD and 1.30% on VSS. Rerouting changes only signal wires, so the ECO's drop is
expected at these figures.

15.6 Displaced wires and their reroute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A signal net is displaced when any of its shapes comes within the spacing of a new shape on the same layer: the
layer's spacing at the new shape's width and length (0.072 um beside a strap on M4 to M7), and at least 0.040 um,
which covers the end-to-end rule and the cut-class spacing that the layers do not report. On release 2.0's database
119 signal nets have M5 wires over the stack. None of them is a port net: the stream pins' wires end at their skid
buffers near the north edge, and the streams cross the stack nowhere. The plan step counts 123 displaced nets, none a
port net. By layer, 32 nets are displaced on M2, 29 on M3, 55 on M4, 31 on M5, 4 on M6 and 1 on M7, most of them on
the hot rows, where each rail chain takes a pad on M2, M3 and M4 beside the cells' pins. Two are clock leaf nets
(``clknet_leaf_5__09188_`` and ``clknet_leaf_6__09189_``), in the hot rows, which no site within 1.0 um avoids.

Each displaced net loses its whole wire and is routed again by the incremental global route and the detailed router,
with release 2.0's routing layers and adjustments. The router may also move nearby wires of other nets. The layout
must end with no router or antenna violation and with every displaced net routed, or the script stops. Nets whose
wires the router changed besides the displaced ones are listed in the ECO's report.

15.7 Timing and hold
~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps +38.9 ps of setup at SS at 800 ps and +5.5 ps of hold at FF. Only the rerouted nets change length.
The two clock leaf nets move their registers' arrival by their wires' change only, and each data path changes by its
own wires' detour. A detour of a few microns costs a few picoseconds, well inside the setup margin. Hold at FF has
the least room: a rerouted net that is shorter than before, or a leaf net that is longer, can take a few picoseconds
from a path with 5.5 ps. The routed timing of each mode at each corner is read before sign-off. The router takes no
target for a detour, so a hold miss at FF is met by moving the strap that displaced the net to another site, or by
keeping the net out of the displaced set, and no cell is added.

15.8 Frozen parts and the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's configurations hold the netlist, the clock tree, the base layers (every cell, fill included, in its place),
the pins, the pins' order and the outline to release 2.0's final database, and with them every layer that the ECO
leaves: V0, V8, M9, V9 and Pad. The new supply shapes change M2 to M8 and V2 to V7, and the rerouted wires M2 to M7
and V1 to V6, with M1 in the pads of their pin vias (run R40). The abstract's M1 to M4, M6 to M8 obstructions cover the die and M5's
follows only the pins, and the pins do not move, so the LEF stays equal to release 2.0's.

15.9 Closure order
~~~~~~~~~~~~~~~~~~

The plan step and the drop estimate come first, and the ECO is built once they and the design review agree. After
each build the frozen report, the router's report, the routed timing at every view and the drop's worst nodes on both
rails are read before the next change. If 2.0% is missed on a rail after three different, well-founded attempts,
the item stands as open with its best figure and cause, and the release goes on from the best layout that meets every
locked limit.

15.10 On release 2.4's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.4 runs the same script on the new full-size layout, whose clock tree puts its leaf buffers elsewhere. Its
worst VSS nodes at the fast grade away from the stack are ``clkbuf_leaf_7_clk_trunk_4`` at (130.95, 123.66) um, 2.18%,
and ``clkbuf_leaf_38_clk_trunk_4`` at (129.87, 100.44) um, 1.92%, both west of the stack (run R53). With release 2.2's
settings the stack's straps took the second to 1.81% and left the first at 2.10%, since release 2.2's hot cells now
stand elsewhere. The settings therefore name the first alone: hot-row straps beside the second left the router four
violations on M3, at pins beside their vias, and the next worst nodes, 1.84% and 1.81%, are under the goal. The
stack's straps, the vias and the rules of sections 15.3 to 15.8 are unchanged.

15.11 On release 2.5's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.5's full-size layout, from the mended RTL, has one VSS node over 2.0% at the fast grade away from the stack:
the window writer's register ``u_win_writer.place_column[127]`` at (101.44, 79.92) um, 2.16% (run R56). Release
2.4's hot cell now stands at (162.38, 149.99) um, where its two hot-row straps found no VSS shape below them to land
on. No via joined them to the grid, the ECO routed clean, and the sign-off grid check found VSS in more than one
piece. The script now stops on any new strap that takes no via, and the settings name the new node's register. With
it the worst nodes are 1.71% on VDD and 1.74% on VSS (run R56).


16. Compact derivative at the fast grade
----------------------------------------

16.1 Targets
~~~~~~~~~~~~

Release 2.3 adds ``balsa_me_compact_fast``: the compact derivative of section 14 closed at the fast grade's 800 ps
at SS, so that a parent floorplanned for release 2.1's compact macro takes it in the same place. It keeps every
limit of the fast grade (section 13: the port budgets, the 27 ps setup and 8 ps hold uncertainty, the APB and shift
clocks, SRAM power of 2.78 and 1.12 mW in the drop analysis, signals on M1 to M7, a static drop of at most 3% per
rail, the throughput goal) with the compact derivative's outline goal, a die of at most 27,530 um2. Like release
2.2, it keeps a static drop of at most 2.0% on each rail, so that the parent keeps at least a point of the limit.
The own checks hold it to the targets of section 14: starting utilization of at least 65%, SLVT in at most 28% of
cells, clock insertion of at most 350 ps and skew of at most 80 ps over every sink at SS and FF, and no global-route
overflow on any layer in the network band.

The outline, 203.202 x 135.0 um, and every signal pin's shape, layer and place are release 2.1's, and the abstract
is held to release 2.1's by the LEF comparison (``make VARIANT=compact_fast check-lef``), as release 2.0's is held to
release 1.1's, and the pins' order by the pin-order comparison. Releases 2.0, 2.1 and 2.2 stay as they are.

16.2 Release 2.1's layout at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's routed database, rebuilt byte for byte at the head, was timed in functional mode at SS with the fast
grade's constraints on its extracted parasitics (``make VARIANT=compact reading``, run R44). 171 endpoints fail; the
worst slack is -23.7 ps and the total -1,346 ps. The table groups the endpoints under 20 ps by register, with the
mean difference between the clock's arrival at the launching and at the capturing register, and the mean delay of
hold buffers on each endpoint's worst path.

=======================================  =========  =======  ===============  ==========  =========  ============
Register                                 Under 20   Failing  Worst at 800 ps  Launch      Hold       Place (um)
                                         ps                                   less        buffers
                                                                              capture
=======================================  =========  =======  ===============  ==========  =========  ============
Window skid, second entry (skid_data)    97         74       -23.7 ps         45.8 ps     76.6 ps    x 90 to 100,
                                                                                                     y 100 to 126
Window skid, output entry (out_data)     88         66       -22.0 ps         49.9 ps     52.0 ps    x 88 to 101,
                                                                                                     y 66 to 128
SAD column accumulators                  7          3        -10.6 ps         33.4 ps     0          south band
Cost select: minimum gate, raster,       17         17       -9.6 ps          43 to       0          x 185 to 192,
minimum cost, result valid                                                    116 ps                 y 2 to 9
Search control entry (``res_ready``)     2          2        -7.8 ps          45.3 ps     0          x 145, y 39
Window writer: place state and write     29         9        -6.9 ps          35 to 41    0          x 87 to 100,
address                                                                       ps                     y 52 to 88
Others, within 20 ps but passing         23         0        +1.6 ps          --          0          --
=======================================  =========  =======  ===============  ==========  =========  ============

The launch and capture figures are derated arrivals, the launch late and the capture early. Three findings decide
the plan.

* The two window skid classes hold 140 of the 171 failing endpoints. Their registers stand in the centre gap and the
  bank row beside the north pins. Their data input is a multiplexer of the window pins and the skid's own state. The
  hold repair of release 2.1 put its buffers on the multiplexer's output, the register's own input, where they lie
  on every internal path as well: 81.8 and 55.6 ps on average on the failing endpoints' worst paths, and four
  buffers of 96.1 ps on the worst. The same reading at FF shows what they serve: the window pins' hold to the skid
  inputs is +16.5 ps at FF with them and would fail without them. The pins' own paths to the skid inputs keep +43.9
  ps of setup at 800 ps with the buffers on them, so the buffers can move to the pins' side of the multiplexer and
  leave the internal paths, which would then gain more than their 24 ps shortfall.
* On the worst path the clock reaches the window writer's launching register at 264.9 ps and the skid register at
  244.1 ps nominal, 20.8 ps apart, and after the common-path credit the path loses 26.5 ps to the clock. Every class
  shows a similar pattern, since the derates alone part the two arrivals by about 25 ps. The skid registers are port
  registers, which the tree keeps near the mean arrival (9.1 ps from it in release 2.1). The skew is in the tree of
  section 14.6 and stays, and the repair has to meet it.
* The other classes lie 2 to 11 ps short, in the south band and at the east end, on cells that are mostly LVT.
  Sizing and SLVT close them, as they did for the same classes of release 2.0 at 800 ps (run R28). The cost select's
  minimum gate is the exception: its endpoint is the enable of the RTL's RVT clock-gate cell, which the repairs do
  not swap, so only its enable logic can be sized.

16.3 What stays
~~~~~~~~~~~~~~~

The floorplan of section 14 stays whole: the outline and core (199.962 x 132.84 um, 65.23% starting utilization),
8 um bank channels, the 34.2 um centre gap with the queue stack against pair 2, the network and south bands, the pin
table of release 2.1 (``flow/settings/compact/pins.txt``) and the grid of section 14.5 with M5 pairs every 3.6 um. The
layout starts from release 2.0's synthesized netlist, which was synthesized for 800 ps (section 13) and which release
2.0 closed at 800 ps, so the design is the same gate netlist up to scan stitching and layout repair, and equivalence
proves the placed netlist against it. The settings of ``flow/settings/compact_fast`` are laid over the compact
derivative's, so a value that the new variant does not set is release 2.1's.

16.4 What changes
~~~~~~~~~~~~~~~~~

The layout is built at 800 ps from the floorplan on, so every repair judges setup at the fast grade's period:

* Repair targets. The repairs after the tree, on global routes and in the routed ECO aim at 800 ps with their margins
  of release 2.0 and 2.1 (setup 10 ps after the tree, 5 ps at the global route, 2 ps in the ECO). Global placement is
  timing-driven but repairs only slew and load. The hold repairs after the tree and on global routes place a buffer
  only where 30 ps of setup slack stays, which covers the 24 ps that release 2.1 lost from the tree to the first
  global route (+67.9 to +44.3 ps). On the skid classes that leaves the pins' side of the multiplexer, and the 55.6
  to 81.8 ps of hold buffers on their internal paths is more than their 24 ps shortfall and the margins together.
* Threshold voltages. LVT stays the base and SLVT comes only from the repairs (section 13.4). Release 2.1 holds 1.1%
  SLVT cells (436 of 39,014) and release 2.0 at 800 ps 2.1%. The 171 failing endpoints' cones hold a few thousand
  cells, so even if every cell on them went to SLVT the share would stay under 10%, well inside 28%, and the SLVT check
  holds it to the limit on the placed netlist.
* Placement density. It stays 0.55. At 0.60 and at 0.50 the band overflowed (run R33), and 0.50 cost 44 ps of setup.
* Route adjustments. The global route holds back 20% of the tracks on M2, M3 and M5, 10% on M4 and 10% on M6 and M7
  for the detailed router (``flow/settings/compact_fast/route.tcl``), where release 2.1 holds back 20% on M2 to M5
  (section 14.8) and release 2.0 25%. The plan kept release 2.1's 20% on M4. At that setting the first global route
  at 800 ps overflowed by one M6 track at one gcell edge, (110.58, 49.59) to (111.15, 50.16) um, at the south-west
  corner of queue macro 1, whose edge lies at x = 110.342 um and y = 49.92 um (run R45). Eight of the eleven nets on
  that edge are stages of the bank read select's AND-OR tree, which join banks 0 and 1 (x = 58 to 71 um) to banks 2
  and 3 (x = 127 to 139 um) along the top of the network band. The macro blocks M2 and M4 above y = 49.92 um, so in
  the gcell row that straddles its edge only M6 carries them east. With 10% held back on M4, the horizontal demand
  stays below the macro's edge and both global routes are clean. Section 16.5 gives what that costs and section 16.8
  the trial routes that chose it.
* Hold margins. Hold repair keeps 10 ps after the tree and at the global route and 6 ps in the routed ECO, as in
  section 14.7. Release 2.1 kept +8.6 ps at FF, on ``scan_in[6]`` to a column register's scan input, which the skid
  change does not touch. At 800 ps the ECO's setup repair acts after its hold repair and may take hold back, so the
  sign-off configuration holds the layout to the 6 ps that a parent timing the block flat needs, by a goal of at
  least 6 ps of hold.

16.5 Congestion budget under the centre gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1's global route the die's usage is at most 32.9% on any layer (M4) and no gcell edge of the network
band overflows, at a reservation of 20% on M2 to M5. At 25% every density that run R33 tried overflowed by a track
at one to four edges, and so did 6 um channels. The overflow arose in each case after the repair on global routes,
never in the first route. The band's margin is therefore less than one track at its worst edge, under the centre
gap, where the aligned row's 256 bits fan out to the columns.

The repairs add cells where endpoints fail. In release 2.1 the repair on global routes alone added 1,228 cells and
121.8 um2 (37,784 to 39,012 cells), mostly hold buffers, and at 800 ps the setup repairs add sizing and buffers on the
171 failing endpoints' cones as well. 140 of those endpoints are the skid registers at y = 66 to 128 um, above the
band (y = 25.9 to 49.9 um), but the hold buffers land wherever hold is short, the band included: the aligned-row
register and the SAD groups' window and block registers are among release 2.1's hold endpoints at FF. The budget is
therefore measured, not estimated: each attempt reports the cells and area that each repair adds and the band's
overflow after both global routes, and the global-route stage stops on any overflow. The detailed route starts only
with none.

As built (run R45), the repair on global routes added 809 cells and 77.1 um2 (38,072 to 38,881 cells), and the band's
congestion report of the route that the detailed router followed shows no overflow on M2 to M7, in the band or over
the die (``runs/network_band_congestion_release_2.3.rpt``, kept by run R49). That zero is measured with 10% of M4
held back, against 20% in release 2.1 and 25% in release 2.0, so the global router counts more M4 capacity than in
release 2.1: an M4 resource of 450,626 in release 2.3's report against 403,290 in release 2.1's
(``runs/network_band_congestion_release_2.1.rpt``), and an M4 usage of 29.60% against 32.90%. The global route's
margin therefore does not show that M4 has as much room as in release 2.1. The evidence that M4 has room at the queue
stack's corner is the detailed router's result, 0 violations and 0 antenna violations (run R45), and sign-off
(runs R46 and R47). Sign-off's DRC runs the deck on a sample of windows: in run R47 it ran on 59 of the die's 294,
and none of them lies within 13 um of that corner. Three more draws of the DRC check alone (``--seed`` 1, 2 and 3,
run R49) each ran on 59 windows and found no violation, and the third draw holds a window, (105.8, 47.6) to (116.7,
58.5) um, over the corner's edge.

16.6 Drop at the fast grade's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's drop on the 3.6 um M5 grid is 1.56% on VDD and 1.14% on VSS at 46.66 mW at TT and 1.125 GHz, with
the standard grade's SRAM figures, 22.0 mW for the ten macros (run R36). The fast grade draws about 11% more in the
cells (release 2.0: 51.83 against 46.75 mW, runs R28 and R41), and its SRAM figures are 24.48 mW. Static drop
follows the current, so the estimate is (1.111 x 46.66 + 24.48) / (46.66 + 22.0) = 1.11 times release 2.1's:

=======  ====================  ====================  =========
Rail     Release 2.1, 889 ps   Estimate, 800 ps      Goal
=======  ====================  ====================  =========
VDD      1.56%                 1.73%                 2.0%
VSS      1.14%                 1.27%                 2.0%
=======  ====================  ====================  =========

The worst node stays a queue macro's supply pin. The grid is not changed; if a rail's drop passes 2.0%, the remedy is
that of section 15, straps over the queue stack.

16.7 Clock
~~~~~~~~~~

The tree of section 14.6 stays. In release 2.1 the mean arrival at SS is 248.0 ps and skew 24.1 ps (sign-off), and the
own report over every sink gives 277.4 ps of insertion and 29.9 ps of skew at SS and 178.0 and 21.8 ps at FF (run
R36), inside 350 and 80 ps. The
tree is built from the same placement settings, and repair cells do not load it, so its figures should stay within a
few picoseconds. Sign-off holds the port registers within 5% of the period of the mean, 40 ps at 800 ps; release 2.1
keeps them within 9.1 ps.

16.8 Closure order
~~~~~~~~~~~~~~~~~~

The layout is judged after the tree and at the global route before any detailed route, with ``make reading`` on each
stage's database (``READ_STAGE``) at SS for setup and at FF for hold: the worst paths by class, the hold buffers on
the skid's paths, the band's congestion report and the placement picture. The attempts for each target, each aimed
at a cause of section 16.2, are these.

* Setup at 800 ps. (1) The derivative's settings at 800 ps with the hold repairs' setup margin of section 16.4.
  (2) If the skid classes still miss on the clock, their registers are clocked later by buffers on their leaf nets
  after the tree, at most 35 ps from the mean arrival, as sections 9 and 13.1 keep port registers. About 36 ps nominal
  would be needed for the whole 24 ps and the margin, so this attempt only shares the load, and the setup of paths
  that the skid registers launch and the window pins' hold at FF are read before it is chosen. (3) For the cost
  select's gate and other classes that sizing leaves, the gate is placed nearer its leaf.
* Hold at FF. (1) The margins of section 16.4. (2) The ECO's hold margin raised for the variant. (3) The ECO's hold
  repair run again after its setup repair.
* Band overflow. (1) Density 0.55 and a 20% reservation. (2) Padding of the cells under the centre gap, read at the
  global route only. (3) Density set from the congestion map's hot edges.
* Drop of at most 2.0%. (1) The 3.6 um grid. (2) and (3) Straps over the queue stack as in section 15.

A target that three such attempts miss stays in ``signoff/pending`` with its best figure and its cause, and the
release goes on.

The planned band attempts were aimed at an overflow inside the band after the repair on global routes, as in run R33.
Attempt 1 instead overflowed in the first global route, by one M6 track at queue macro 1's south-west corner on the
band's top edge (section 16.4). Three global routes from the tree's database were then read, each with one line of
the route settings changed (run R45; they ran in a scratch worktree from a script that is not kept):

==========================================  ===========================  ===========================  ===========
Route reservation                           First route                  Route after repair           Setup, GR
==========================================  ===========================  ===========================  ===========
M2 to M5 20%, M6 and M7 10% (attempt 1)     1 edge, M6, (110.6, 49.6)    not reached                  -
M6 and M7 5%                                1 edge, the same capacity    not reached                  -
M2 to M5 15%                                0                            1 edge, (112.3, 38.2)        -
M4 10%, M2, M3 and M5 20%, M6 and M7 10%    0                            0                            +15.6 ps
==========================================  ===========================  ===========================  ===========

A smaller reserve on M6 left the edge's capacity at 11 tracks, so the edge is set by the macro's corner, not by the
reservation, and a smaller reserve on all of M2 to M5 moved the overflow into the band after the repair. The last
row was committed and the layout rebuilt from the floorplan, and its detailed route was clean (run R45). Attempts 2
and 3 of the band, padding under the centre gap and density from the hot edges, were not tried: they act on cell
density in the band, and the edge's capacity is set by the macro, not by the cells near it. Nor were attempts 2 and 3
of setup and hold tried, since attempt 1 met both. Section 16.5 gives what the smaller M4 reserve costs.

