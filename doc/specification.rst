gisors-hist specification
=========================

gisors-hist is a pair of histogram products built from one SystemVerilog
source for the LFE5U-85F-8BG756. COUNT keeps a 36-bit count for each of 32K
bins. SUM keeps a 36-bit count and a 64-bit sum for each of 8K bins. Both bin
two LVDS key streams at full rate, each of eight pairs at 600 Mb/s, into
double-buffered block-RAM tables. The host swaps the tables and reads the
retired one over gigabit Ethernet. The top-level parameter ``VARIANT`` selects
the product (0 COUNT, 1 SUM).

The design is split into a shell and a core. The shell holds both link
receivers and their FIFOs, the MAC and register bus, clocking, reset, link
monitors, flash and reboot. It is one netlist and one placement for both
variants and for the golden image. The core holds everything that differs
between COUNT and SUM: key extract, sort, collapse, distribution, the bin banks,
the batch controller and readout. It owns the middle of the die.

This document gives the formats, the register map and the derivations. The
order and outcome of requests that meet on one address or resource are in
*gisors-hist interface*, and pins and banks are in *Pin and bank plan*.

.. contents::
   :local:
   :depth: 1


Data path
---------

Each link has its own path as far as the pair distributor, which merges both
links into eight banks. A key travels through these steps.

.. list-table::
   :header-rows: 1
   :widths: 5 14 22 59

   * - Step
     - Clock
     - Unit
     - Operation
   * - 1
     - linka, linkb
     - link receiver (shell)
     - gearing, per-lane delay and bit slip, lane deskew, frame sync, CRC-32,
       speculative write and commit into the link FIFO
   * - 2
     - sort
     - link FIFO read (shell)
     - one beat (two words) a cycle, whole committed frames only, against
       credits from the core
   * - 3
     - sort
     - key extract and bin map
     - bin = (key >> shift) & mask, two keys (COUNT) or one record (SUM) a
       cycle, epoch switch, link events charged to the epoch
   * - 4
     - sort
     - window assembler
     - collects W elements, closes a window early only at an epoch switch
   * - 5
     - sort
     - bitonic sort
     - one window a cycle, one compare-exchange level per stage
   * - 6
     - sort
     - run collapse
     - merges runs of equal bins into pairs, at most W pairs a window
   * - 7
     - sort
     - pair distributor
     - scatters pairs into per-link, per-bank lane queues, then takes the two
       links in turn for each bank
   * - 8
     - sort to bin
     - bank FIFO
     - one dual-clock FIFO per bank
   * - 9
     - bin
     - bin bank
     - read-modify-write with forwarding on table[epoch], one pair a cycle
   * - 10
     - bin to tx
     - readout and result framer
     - reads the retired table, clears it if asked, frames UDP payloads

The sort key of an element is ``{~valid, bank[2:0], addr}``, where the bank is
``bin[2:0]`` and ``addr`` is the rest of the bin. Sorting on it puts invalid
elements last and makes each bank's pairs contiguous, with equal bins adjacent.

Variant sizes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Parameter
     - COUNT
     - SUM
   * - bins (``BIN_BITS``)
     - 32,768 (15)
     - 8,192 (13)
   * - banks
     - 8 (bank = bin[2:0])
     - 8
   * - in-bank address (``ADDR_BITS``)
     - 12
     - 10
   * - window size W
     - 16
     - 8
   * - element
     - {valid, bin[14:0]}
     - {valid, bin[12:0], value[31:0]}
   * - pair
     - 18 bits {marker, epoch, cnt1[3:0], addr[11:0]}
     - 52 bits {marker, epoch, cnt1[2:0], addr[9:0], psum[35:0], 0}
   * - table word
     - count[35:0]
     - {pad[7:0], sum[63:0], count[35:0]}, 108 bits
   * - table per bank and epoch
     - 4K x 36 in 8 EBR
     - 1K x 108 in 6 EBR

``cnt1`` is the run length minus one. A marker is ``{1, epoch, link,
tag[14:0]}`` in the top 18 bits of a pair, and the rest of the pair is zero.
Its epoch is the one it closes, and its tag names the batch it closes (see
`Batches`_).

Link receiver
~~~~~~~~~~~~~

Each link has eight data pairs, a forwarded clock and a pause output, all LVDS
at 2.5 V. The forwarded clock is 300 MHz DDR and is assumed to be centred in
the data eye. It drives an ECLKSYNCB, whose 300 MHz edge clock feeds every
lane's IDDRX2F, and a CLKDIVF divides it by two into the 150 MHz link clock
(SCLK). Each data lane passes through a DELAYF before its IDDRX2F. The IDDRX2F
delivers four bits per lane per SCLK cycle, so one 32-bit word arrives every
link cycle. Lane ``l`` supplies ``word[4*l+3:4*l]`` with bit 3 sent first.

After alignment a per-lane word delay of 0 to 3 words removes the skew between
lanes. The frame tracker then checks header sync, feeds the CRC-32 and writes
the frame into the link FIFO speculatively. Training, alignment and loss are
described under `Link protocol`_.

Link FIFO
~~~~~~~~~

The link FIFO has 512 entries of 72 bits and holds 1,024 words, which is four
frames. It is two DP16KD blocks in 36-bit pseudo dual-port mode, instantiated
directly with the output register on both ports, so read data arrives two sort
cycles after the read. Both ports need the register, because in this mode the
low half of the word leaves on port A and is timed by that port's mode. An
entry is ``{spare[7:0], second[31:0], first[31:0]}``, with the
earlier word in ``first``. A frame takes 128 entries. Entry 0 holds the header
in ``first`` and the event word in ``second``, and entries 1 to 127 hold the 254
payload words in pairs. The CRC word is not stored, and its slot carries the
event word instead.

The event word is ``{dropped[7:0], crc_errors[7:0], retrains[7:0],
overflow[7:0]}``. Each field counts events since the previous commit and
saturates at 255.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Counts
   * - ``dropped``
     - every frame lost before its commit: CRC failed, cut by a loss or
       reset, overflowed, or arriving while the FIFO was not ready, and the
       partial frame at a retrain. A word with a bad sync code where a header
       is expected is a loss, not a dropped frame.
   * - ``crc_errors``
     - frames whose CRC failed
   * - ``retrains``
     - retrains after the first alignment, so the bring-up after power-up or
       a link reset is not counted
   * - ``overflow``
     - frames dropped because their write would reach the read pointer,
       including an overflowed frame whose CRC also failed

A frame in progress when its link loses clock or alignment is rolled back
without a CRC check and counted once in ``dropped``, never in ``crc_errors``.
The retrain is counted in ``retrains`` of the first frame committed after it.
A frame whose CRC word arrived before the disturbance is checked and committed
as usual, and no frame is framed after a declared loss until the link is
aligned again. The ctrl side declares a loss only after its clock monitor has
seen a few microseconds of a bad clock, which is too late to catch a short
dropout, so the link domain also checks its own word clock against a gray
count of the ctrl clock. A jump of more than one step (SCLK paused) or six
words without a step (SCLK too fast) cuts the frame in progress. While the
link is up, such a fault is also reported to ctrl as a link fault, which
retrains the link, because a short burst of chatter can move the monitor's
window count by less than its margin (a 50 ns burst at 2 GHz inside a 200 ns
stop nets about 40 extra edges against a margin of 48). A fault before the
first commit after alignment only cuts the frame. The lost state lasts at
least two monitor windows (2.56 us), and a CRC error is counted only if no
clock fault follows within 32 words.

A frame is written from the commit point onwards and becomes visible to the
reader only when its CRC passes. A bad or cut frame is rolled back by returning
the write pointer to the commit point. A frame whose speculative write would
reach the synchronized read pointer is dropped as well and counted in both
``overflow`` and ``dropped``, so a sender that ignores pause can never overwrite
a committed frame. The commit crosses to the sort side as a gray-coded frame
count that steps by one per commit, and the read pointer crosses back as a gray
entry pointer.

The read side starts a frame only once it is committed and then sends it
whole to the core, one beat a cycle. It checks the stored header's sync code
and skips a frame whose header is wrong, so only that frame is lost. After a
link reset the sort side finishes a frame it has already started, counting
entries alone, and flushes at the frame boundary. The write side is held in
reset until that flush is done, also when the link reset ends first, so the
port never sends part of a frame and the write side never restarts while the
read side is still inside an old frame.

Key extract and bin map
~~~~~~~~~~~~~~~~~~~~~~~

Key extract takes beats from the link port. A head beat starts a frame and
brings its header and event word. Payload beats bring two keys (COUNT) or one
key and its value (SUM). Each key becomes a bin:

.. code-block:: text

   bin = (key >> shift) & mask        shift 0..31, mask BIN_BITS wide

Beats enter the extract through a two-entry buffer whose ready comes from a
flop, so the 32-bit shifter starts at a register and not at the link input's
buffer read. A beat counts as taken, for frames, commands and the record, when
it leaves this buffer. The extract's output has a skid entry behind its output
register, and every decision (take, SWAP, REMARK) waits only for that entry to
be free. The window assembler's ready then reaches only the output and skid
enables, because the assembler is placed beside the sorter, far from the
extract.

The extract keeps the per-link part of the batch record for the epoch in force.
It adds each frame's event counts to that epoch and checks that sequence
numbers follow on. It also watches ``link_x_lost``, and a level seen at any
time during the epoch or at its switch marks the epoch incomplete for that
link. A link that stops mid-batch and stays down sends no frame and no event
word, so this level is the only way its loss reaches the record. Link events
are charged by stream position, which is described under `What a bin holds`_.

Ctrl sends the extracts three commands: SWAP, RELOAD and REMARK (see
`Batches`_). Each carries the epoch and batch tag fixed when ctrl issued it,
and SWAP and RELOAD also carry the bin map and the range filter. One
handshake carries a command to both links, and each link acknowledges its own
copy with the tag.

On a SWAP the extract switches epoch at the next frame boundary of its stream,
or at once if it is between frames. It closes its open window, takes the map
the command carries and sends the marker of the old epoch down the path. A
RELOAD sets the epoch, tag, map and filter without a marker, and a REMARK
sends the marker of a sealing batch again. A SWAP or REMARK sends its marker in
the cycle it acts and loads the map, filter and tags one cycle later, so that
the assembler's ready does not reach those registers. No beat is taken and no
other command acts in that cycle. A REMARK acknowledges in that cycle too. A
SWAP hands its record over and acknowledges one cycle later still, so that the
removals of the frame's last beat are in the record (see `Range filter`_).
Beats are taken again in that cycle, but no other command acts. A RELOAD loads
in the cycle it acts, and no beat is taken in that cycle either. No beat is taken while a
RELOAD or REMARK waits to act, or while a SWAP waits between frames.

A command that arrives while another waits replaces it, with one exception. A
RELOAD that finds a SWAP of the same epoch and tag still waiting for its frame
boundary leaves that SWAP in place, and the SWAP acts at the boundary as it
would have without the RELOAD. The SWAP's acknowledgement then answers the
RELOAD. This is what happens when ctrl is reset within about a frame time of
an accepted SWAP, because the recovery's RELOAD carries the epoch, tag, map and
filter of the batch that the SWAP starts. Loading them mid-frame instead would
split a frame between two batches and hand no record over.

Range filter
~~~~~~~~~~~~

Key extract can remove keys before they are binned. The filter is a predicate
on the raw 32-bit key, ahead of the bin map, and the query host uses it to push
a range of dictionary codes down to the device. SUM applies it to the record's
key word, and a record that fails is dropped whole, so its value is not summed.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Mode
     - Value
     - A key passes when
   * - off
     - 0
     - always (the reset value)
   * - inside
     - 1
     - ``low <= key <= high``
   * - outside
     - 2
     - ``key < low`` or ``key > high``

Both bounds are unsigned and inclusive. With low above high, inside passes no
key and outside passes every key. For example low = high = 7 passes only key 7
inside and every other key outside, and low 0 with high 0xFFFFFFFF passes every
key inside and none outside. With the filter off the device gives exactly the
results of release 1.0 in every table and in every record field that release
1.0 has.

The host writes the next filter at core words 0x040 to 0x042 beside the next
bin map. It is copied into the new active batch's filter when a SWAP is
accepted, and the SWAP command carries it to both extracts with the map, so
both links filter a batch with one filter. A filter write after a SWAP is
accepted therefore affects only the batch after the next SWAP. RELOAD carries
the active filter, so after a sort reset the rest of a batch is filtered as
its start was. The batch record reports the filter that the batch used and,
for each link, the number of keys (COUNT) or records (SUM) that it removed.

Each key is compared in the cycle in which key extract takes its beat, by two
unsigned 32-bit compares against the one filter in force. That filter changes
only in a cycle in which no beat is taken (the cycle after a SWAP acts, or the
cycle a RELOAD acts), so every key is judged by the filter of the batch it is
counted in. Comparing a beat while it waits in the input buffer would judge the
first keys after a switch by the old filter, and comparing after the take would
count their removals after the switch has handed the record over.

The pass bits are registered with the element. A removed key leaves key
extract as an invalid element (bit ``ELEMENT-1`` set), which the sorter carries
and the collapse ignores, so a beat with zero, one or two passing keys moves
down the path like any other and the window rate does not change. An
all-invalid window gives no pair and returns its credit like any other window.
The pass bits of a taken beat are summed in the next cycle and added to the
removed count in the cycle after, so that neither the compares nor the adder
meet a long route in the same cycle. A SWAP acts at the earliest in the cycle
after its frame's last take and hands the record over two cycles after it
acts, so the last beat's removals are always in it. The filter registers and the removed count load from registered enables,
as the map does, and the take decision never waits on a compare.

Keys of dropped frames never reach key extract, so the filter neither judges
nor counts them. A frame whose keys all fail still counts as accepted, moves
the sequence numbers and event counts, and closes at its boundary like any
other frame.

Window assembly and bitonic sort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window assembler packs W elements into a window. A window is closed early
only at an epoch switch, and its unused slots are invalid. The marker then
follows as a window of its own. A window is admitted
into the sorter only when the post-collapse window buffer has a free slot, so
the sorter and the collapse never stall. The stall point is the assembler,
behind it the link FIFO, and behind that the pause pair.

The assembler starts with four credits, one for each slot of the window
buffer. It spends one in the cycle its held window fires, and the link path
returns one in the cycle after a window leaves the head (``credit_return``, a
register beside the head). The assembler registers that return once more
before it counts it, because the head and the assembler are placed up to 16
rows apart and the return used to reach the credit count, the held window's
free flag and the load enables of all its groups in one cycle. A credit
therefore comes back one cycle later than before, and the count can only be
low, never high, so the window buffer still never overflows.

A window fired in cycle a loops back to its credit as follows, where D is the
number of cycles the head takes to drain (one a pair in the busiest bank, at
least one):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - COUNT
     - SUM
   * - sort network leaves (``sorted_valid``)
     - a + 10
     - a + 7
   * - collapse leaves (log2 W + 1 stages)
     - a + 15
     - a + 11
   * - window buffer written, read ahead, head loaded
     - a + 18
     - a + 14
   * - head idle, then ``credit_return``
     - a + 19 + D
     - a + 15 + D
   * - return register, then counted
     - a + 21 + D
     - a + 17 + D

With one pair a bank (D = 1) the loop is 22 cycles for COUNT and 18 for SUM,
so four credits cover a window every 5.5 or 4.5 cycles. The fastest input
gives a window every 8 cycles, so the credits do not set the rate. A window
whose pairs all go to one bank holds the head for W + 1 cycles, W to drain and
one in which the head is idle and loads the next window, so such windows leave
every 17 cycles (COUNT) or 9 (SUM), and the head then sets the rate. Over it
a loop of 37 or 25 cycles needs 2.2 or 2.8 credits, fewer than four. The bank
takes one pair a bin cycle, so a stride is still limited by the bin side and
not by the head.

Two flags of the credit decision are kept in registers instead of being
decoded from the count: ``credit_ok`` (the count is not zero) and
``held_free`` (no window is held, or the held window fires in this cycle).
Both are loaded with the value that the decode of the next state would give,
so they equal the old decode in every cycle, and the close and consume
decisions start at a flip-flop. Both reset to 1, as the decode of the reset
state (four credits, no held window) gives.

Two flags of the input skid's head entry are kept the same way:
``head_marker`` (the head entry is a marker) and ``head_same`` (it is not a
marker and its epoch equals the open window's). The assembler already forms
both for the next cycle, from the entry that will be at the head after this
cycle's consume and write and from the open window's next epoch, to make the
last group's load decision a cycle early. Registering them gives in every
cycle the value that the decode of the head entry and the open epoch would
give, whenever the skid holds an entry, and the flush, close, append and
marker decisions then start at flip-flops instead of the skid's read
multiplexer. With the skid empty the flags can be stale, and every decision
that reads them is qualified by the skid holding an entry. The flags do not
change when or what the assembler consumes, so the credit and ready arithmetic
above is unchanged.

The sorter is a bitonic network with one compare-exchange level per pipeline
stage. COUNT has 10 levels of 8 compare-exchanges on 16-bit keys, and a
window leaves 10 cycles after it enters. SUM has 6 levels of 4
compare-exchanges on 14-bit keys. Its network carries only the key and a 3-bit
tag naming the slot the element came from, while the 32-bit values wait in a
delay line beside it. One extra stage after the last level gathers each slot's
value by its tag, so a SUM window leaves after 7 cycles. Swapping whole 46-bit
elements made each compare result drive 92 multiplexers, which missed timing.
Equal keys may leave in any order.

Run collapse
~~~~~~~~~~~~

The collapse marks every element whose bin equals its left neighbour's and
reduces each run to one pair. COUNT pairs carry the run length minus one. SUM
pairs also carry the sum of the run's values in 36 bits, which holds eight
values of up to 2^32 - 1 (at most 2^35 - 8). A window gives at most W pairs,
and a marker window gives one marker.

Pair distributor and bank FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor moves pairs from the head window of each link's window buffer
into lane queues, one queue per link and bank (16 in all), one pair per queue
per cycle. Each bank's
arbiter takes the two links' queues in turn and writes one pair a cycle into
that bank's FIFO. Round-robin keeps a link that strides into one bank from
starving the other link's pairs for the same bank.

A marker window puts one marker into each of its link's eight lane queues,
behind the last pair of the old epoch. The marker therefore reaches every bank
FIFO in stream order, and no old-epoch pair can follow it. Key extract sends a
marker's tag a cycle after the marker, and the link path keeps the tags in a
nine-entry queue in window order until that marker window leaves the head. A
second SWAP or REMARK sent while the first marker is still in the path
therefore keeps its own tag, which the batch controller never needs, because it
waits for the seal before it sends the next. Nine is the most that a stalled
path can hold. A window holds an assembler credit from admission until it
leaves the head, so at most four markers are past the assembler, and five more
can wait before it (key extract's output register and skid entry, the
assembler's two skid entries and its held window).

Each bank FIFO is an ``async_fifo`` from the sort to the bin domain. COUNT uses
1K x 18 (one EBR, one pair an entry) and SUM uses 512 x 72 (two EBR, one 52-bit
pair an entry).

Each link path selects every bank's lowest pending pair from its head window
and registers it, so only one payload a bank and link reaches the distributor,
which writes a taken pair into its lane queue a cycle after the take. Each
pair passes two registers between the arbiter's decision and its write, so the
pair multiplexer, the write enable and the full flag each cross the core from
one register to the next and the arbiter's decision stays beside the
distributor. In COUNT the arbiter registers the pair it sends and the bank
FIFO registers it once more before the write. SUM leaves the FIFO's write
register out and has a second stage in the distributor instead, described
below. A write register in SUM's FIFO made its 52-bit pairs 416 more sort
flip-flops among the bin-clock bank logic, where a tile takes flip-flops of one
clock and reset only, and with them SUM's committed seed missed both sort and
bin on detours around congestion (*Release run of 1.2*).

Each queue keeps two counts, one of its space from the take on and one of
the pairs that can be sent. The space count frees a slot a cycle after its pop,
so the space flag has no input from the arbiter's decision. A slot then returns
four cycles after its take, which four entries still cover at one pair a
cycle. In SUM, whether a queue holds a pair is a register of its own
(``lane_ready``), set from the queue's next fill, so the arbiter decides from
flip-flops beside it.

SUM's second stage keeps every LUT of the send and lane pop loop away from the
bank's RAM. In the cycle after a decision each bank holds copies of what the
arbiter read in the decision's cycle (both ``lane_ready`` flags, the full copy,
the last grant and both queues' read indices). From these copies alone it
forms the decision again (``write_valid``, the send, and ``write_grant``, the
queue it took from) and selects that queue's pair from its lane store at the
copied read index. Both go into the write registers (``fifo_wr_en`` and
``fifo_wr_data``), which feed the FIFO directly. Outside the loop's own
registers nothing loads the arbiter's LUTs but the copies, and the multiplexer
of 52-bit pairs and the enable can be placed with the write registers at the
RAM with nothing of the loop among them. The stage costs eight flip-flops a
bank for the copies, beside the 416 of ``fifo_wr_data`` that SUM already had.

Two earlier forms failed on this. When SUM's enable was the registered send,
its flip-flop was packed with the send LUT and the FIFO's write logic pulled
both to the RAM. With an enable flag found from the queues' next fill, the fill
logic and the grant's load at the multiplexer pulled bank 7's lane flags to the
RAM on one seed, and its pop loop crossed the core (*Release run of 1.2*).
COUNT's enable feeds the FIFO's write register, which nothing pulls to the RAM,
and COUNT keeps the registered send.

The copied read index still points at the sent pair when the multiplexer reads
it. A slot popped in cycle t is freed in the space count at the end of t + 1,
taken again in t + 2 at the earliest and written at the end of t + 3, while the
multiplexer reads it in t + 1. The queue that was not granted is not read, and
a stale slot after a sort reset is read only when its copied ready flag is set,
which takes a write after the reset.

Whether a bank's current head pair is its last is also kept in a
register, found as the head loads and at each take, so a take reaches the
head's idle flag through the AND of the eight banks alone.

The bank FIFO's full flag is a register in the FIFO wrapper, and the
distributor keeps its own registered copy of it, which the arbiter reads. A
pair sent in cycle t moves as follows, the same in both variants from t + 2 on.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - COUNT
     - SUM
   * - t
     - arbiter's decision (``send``)
     - arbiter's decision (``send``)
   * - t + 1
     - arbiter's register (``fifo_wr_en``, ``fifo_wr_data``)
     - copies, ``write_valid`` and ``write_grant``, pair read from the lane
       store
   * - t + 2
     - FIFO's write register (``write_en``), written at the end of the cycle
     - write registers (``fifo_wr_en``, ``fifo_wr_data``), written at the end
       of the cycle
   * - t + 3
     - counted in the FIFO level (``wr_used``)
     - counted in the FIFO level (``wr_used``)
   * - t + 4
     - in the wrapper's full flag (``wr_full``)
     - in the wrapper's full flag (``wr_full``)
   * - t + 5
     - in the distributor's copy (``full_copy``)
     - in the distributor's copy (``full_copy``)

The copy that the arbiter reads in cycle s therefore shows the level of cycle
s - 2, which counts the sends up to cycle s - 5, and up to five sends (s - 4 to
s) are not yet in it. The wrapper raises full at a level of DEPTH - 4, 1,020
pairs for COUNT and 508 for SUM. When the copy in s shows not full, the level
in s - 2 was at most DEPTH - 5, and five more writes fill the FIFO at most
exactly. For example a SUM bank FIFO that holds 507 pairs in cycle s - 2 and
is not popped from then on takes the five sends s - 4 to s and holds 512, and
the send of s + 1 already sees full. Full can only be early, never late, and
the FIFO never refuses a write. Both flags are set during their own domain's
reset, so the arbiter sends nothing until the first real flag has arrived. The
early flag costs nothing at the rates of `Bank load`_, because a full bank FIFO
is only reached by a stride, and then the bin side's pop rate sets the rate. In
release 1.2 SUM wrote a cycle earlier, and its flag left one entry spare.

COUNT's write register is reset with the write side's own reset copy, and
SUM's copies and write registers with the sort reset, the copied flags to the
values that send nothing (no queue ready, full). A bin reset flushes the bank
FIFOs. The async FIFO refuses writes while either side is in reset, and up to
four pairs a bank are then lost in flight with everything else the reset
flushes (see `Reset plan`_): the two in the registers of t + 1 and t + 2 in the
table above, and up to two that the arbiter sends before its copy of the full
flag shows the reset. A refused write is not tried again, so no pair is
written twice.

Bin bank
~~~~~~~~

A bin bank updates one of its two tables (``table[epoch]``) by read-modify-write
at one pair a bin cycle. Every stage moves on every bin cycle, and the pop
stage takes a bubble when the FIFO is empty, so an idle bank still drains its
last pair and seals.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Work in the cycle
   * - pop (P)
     - the head of a two-entry buffer behind the FIFO output register, two
       cycles after the FIFO read, where a marker is decoded. The entries are
       written in turn whenever one is free and a take only moves the read
       index, so the entries' enables never wait for the take
   * - read address (R)
     - the EBR samples the address in ``table[epoch]``
   * - EBR output (O)
     - holds the EBR word, and the forward select is compared here
   * - modify (M)
     - forward mux, add and saturate
   * - write (W)
     - writes the new value at the end of the cycle
   * - written 1 and 2 (H1, H2)
     - the pairs written one and two cycles ago, kept only for forwarding

A read in R misses the writes of the three pairs ahead of it: the one in W in
the same cycle and the two in O and M that write later. When the pair reaches
M those three sit in W, H1 and H2, each held as ``{valid, epoch, addr,
value}``. While the pair is in O its ``{epoch, addr}`` is compared with M, W and
H1, each qualified by its valid bit. The registered result picks W, H1 or H2 a
cycle later, nearest first, or the EBR word when none matched. The loop
therefore holds only the forward mux, the adder and the saturation, and it
sets the 93.75 MHz bin clock. The SUM bank adds the 64-bit sum as a
carry-select adder (low 36 bits, with the top 28 bits incremented beside them)
to keep that loop short. The EBR word of a read that met a write of the
same address is never used, so the design does not depend on the EBR's
read-during-write mode. A bubble or a marker never matches, because markers
leave the pipeline at P. Every valid bit is reset with the domain, so a bank
never forwards a value left over from an earlier batch on the same epoch bit.

Each table is split into narrow lanes across the word. A COUNT table is two
blocks deep by four lanes wide of 2K x 9, and a SUM table six lanes wide of
1K x 18 with no depth at all, so every RAM takes only its own lane of the
write data and a COUNT read is a 2:1 OR of 72 wires. The first organization
(eight 512 x 36 blocks in depth) put 288 read wires into an 8:1 OR per table,
and the full COUNT design did not finish routing with it. The RAMs map to
DP16KD blocks with ``REGMODE NOREG`` because the Yosys ECP5 library offers no
output register option. The output register is a fabric register behind the
depth mux. A block that is not being read clears its output through its reset
pin, which turns the depth mux into an OR. Readout data (``ret_rd_valid``,
``ret_rd_data``) follows ``ret_rd_en`` by three bin cycles. The module has a
third parameter, ``ADDR_BITS``, which only the forwarding proof changes.

The retired table's two EBR ports serve readout (read port) and clear (write
port), while the active table's ports serve the read-modify-write.

Seal and saturation
^^^^^^^^^^^^^^^^^^^

A marker carries the epoch it closes and the batch tag. The first marker of
epoch E makes the other epoch active and starts sealing E, and the second is
recorded against its link. The bank seals E at the end of a cycle that starts
with both links' markers seen and no pair of E in P, R, O, M or W, so the seal
comes at least one cycle after the last write of E. While a bank is sealing,
both tables are on the read-modify-write path, and readout and clear wait for
the seal.

The bank reports the seal to ctrl with the batch tag, the epoch and the sealed
table's saturation flags, which the record keeps. A marker whose tag equals
that link's last marker tag is a duplicate (a REMARK after a sort reset) and is
ignored. A marker that has to wait, because the previous seal report is still
crossing to ctrl or because it names another batch while the bank is sealing,
is held in the pop stage. Up to two more words are read behind it before the
FIFO read stops, which the buffer holds. The FIFO is read when its output
register or the buffer's second entry is free, which comes straight from
flops, so the marker decode never reaches the FIFO's read enable (it did in
the first routed COUNT runs, at 58.9 and 66.5 MHz on the bin clock). Three words of
storage are what one pair a cycle needs when the read is decided a cycle
ahead.

Each table has a sticky flag for count saturation and, in SUM, one for sum
saturation. A flag is set when an addition would exceed the field's maximum,
so a bin that reaches the maximum exactly leaves it clear. The flags clear
when the clear writes the retired table's last address.

After ``rst_bin`` the bank clears both tables internally (4,096 bin cycles for
COUNT, 1,024 for SUM) with ``init_busy`` set, and pops nothing. It then waits
for ctrl's LOAD ``{epoch, recover}``. A bank loaded with ``recover`` set drops
every pair of the other epoch until both links' markers have passed.

Readout, clear and result framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Readout walks a range of the retired table, bank by bank interleaved so that
bins leave in ascending order, and pushes table words into the readout FIFO
(bin to tx, 512 x 72 in two EBR). Each read begins with one START descriptor
``{batch, first bin, count, clear flag}``, and the result framer splits the
bins that follow into packets itself. A COUNT bin is one FIFO word, and a SUM
bin travels as two 50-bit words. With READ-AND-CLEAR the clear port writes
zero to each address one cycle after it has been read. CLEAR alone writes zero
to every address of every bank in parallel and takes 4,096 bin cycles for
COUNT (43.7 us) and 1,024 for SUM (10.9 us).

The readout reaches the eight banks through two register stages, one next to
the readout and one at each bank, and every return (read data, its valid and
``init_busy``) is registered at its bank and again after the readout merges the
eight banks. A bin read issued in cycle t is therefore written into the readout
FIFO in cycle t + 7. The room check counts words from issue to push, so it does
not depend on this latency. A CLEAR or LOAD is reported done only after its last
write has passed both stages.

The result framer in the tx domain packs bins MSB first into payloads of 320
COUNT bins or 112 SUM bins behind a 16-byte header, and sends each payload to
the shell against result credits. The formats are in `Result packets`_.

A read is over only when its last packet has left the device. The readout
FIFO, the framer and the shell's 4 KB result ring can hold several packets
after the last bin has been read, so the readout does not report a READ or
READ-AND-CLEAR done when it has pushed the last bin. It tags each read (4
bits, carried in the START descriptor) and waits. The framer counts the
payloads it has handed to the shell against the shell's ``result_sent`` pulses,
and once the read's last payload is framed and none is left unsent it returns
the tag to the readout (``u_read_sent``, tx to bin). Only then is the read done,
so batch status, the acceptance of the next READ, READ-AND-CLEAR or CLEAR and
the result destination all hold until every packet of the read has gone to the
host that sent it. A tx reset during the wait ends the read abandoned, as a tx
reset during the walk does. A read cut by a ctrl reset still waits for its tag
without reporting done, so the recovery's LOAD and CLEAR, which the readout
takes only after it, cannot end while packets of the cut read are queued. A bin
reset flushes the readout FIFO but not the shell's ring, so the readout holds
the LOAD of the recovery until the framer reports itself idle with nothing
unsent (framer busy, tx to bin).

A bin, tx or ctrl reset during a read ends it. Readout pushes an ABANDON
descriptor, and the framer ends the read as stated under `Result packets`_.

Gigabit MAC and UDP register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MAC runs RGMII at 1 Gb/s full duplex, with IDDRX1F on the receive side and
ODDRX1F on the transmit side. The receive filter answers ARP for our address,
checks the IPv4 header and its checksum and the UDP header, and turns a
well-formed request to the register port into one entry of the request FIFO (rx
to ctrl). A request whose IPv4 header has options (IHL above 5) is dropped.
UDP checksums of incoming datagrams are not checked. The receiver takes a frame
after one or more preamble bytes before the SFD. The register bus in the
ctrl domain executes one request at a time, keeps the replay cache and queues
a 12-byte response for the transmitter. The result buffer collects each
payload from the core and sends it as one datagram once its last byte is in, so
the IP and UDP lengths are known before the header goes out. The result
destination is fetched from ctrl each time a payload is complete, and it cannot
change while payloads of a read wait, because the core holds the read open
until the last of them has been sent. A payload
that reaches 1,472 bytes without ``result_last`` is closed there.

Control, link monitors, flash and reboot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ctrl domain holds the shell registers, the per-domain reset pulses, both
clock monitors, the gearing resynchronization and forced pause of each link,
the MDIO master, the flash controller and the reboot output. Ctrl also times
the link resets, which ``link_rx`` releases on SCLK. The core's ctrl logic holds
the batch controller, the bin map registers, the readout range and the batch
record.


Shell and core boundary
-----------------------

Every signal that crosses the boundary is registered on both sides. The core
adds two free pipeline registers on each link input, after its boundary
register, and two on the result output, which the placer can stretch over the
long routes from the edge strips. The link ones belong to the core's link
input module, together with its boundary register. Their valid and credit
bits are reset with the domain, because a credit or beat left in an unreset
stage after a reset would give the shell one credit too many and overflow the
core's input buffer.

Each port is in one clock domain on both sides, so the boundary contains no
crossing.

Link port (sort domain, one per link)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Meaning
   * - ``link_x_valid``
     - shell to core
     - beat valid
   * - ``link_x_data[71:0]``
     - shell to core
     - ``{kind[1:0], 6'b0, second[31:0], first[31:0]}``. Kind 01 is a frame
       head (header, event word) and kind 10 a payload pair.
   * - ``link_x_credit``
     - core to shell
     - one pulse per beat the core has freed from its input buffer
   * - ``link_x_lost``
     - shell to core
     - level, set at link loss and cleared when the first frame after
       retraining is committed

The shell may have at most 16 beats outstanding (``LINK_CREDITS``), and the
core's input buffer holds at least 16 beats. A credit taken when the shell
issues a FIFO read is back in its counter 15 sort cycles later:

* four cycles in the shell's read pipeline (read, block-RAM output register,
  data register, beat register) and one in its boundary register,
* the core's boundary register, two free stages and the buffer write,
* on the way back two free stages and the boundary register in the core,
* the shell's boundary register and its credit input register.

16 credits cover the 15 cycles, so the port can carry one beat a cycle. Any
stage added to this loop must come with a credit and a buffer entry. After
``rst_sort`` the shell's credit counter restarts at 16.

Result port (tx domain)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Meaning
   * - ``result_valid``
     - core to shell
     - byte valid
   * - ``result_data[7:0]``
     - core to shell
     - UDP payload byte
   * - ``result_last``
     - core to shell
     - last byte of this payload
   * - ``result_credit``
     - shell to core
     - one pulse per byte the shell has freed
   * - ``result_sent``
     - shell to core
     - one pulse per payload whose frame has left the device (its FCS sent),
       or that was dropped for want of a destination

The core may have at most 32 bytes outstanding (``RESULT_CREDITS``). A payload
is at most 1,472 bytes. The shell sends it to the latched result destination
from UDP port 18250.

Core register port (ctrl domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shell passes every host access in the core window (word addresses 0x1000
to 0x1FFF) through one generic registered port, one request at a time. The bin
map registers and the range filter's registers are behind this port in the
core, so the filter was added without touching the frozen shell.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Meaning
   * - ``creg_valid``
     - shell to core
     - request pulse
   * - ``creg_write``
     - shell to core
     - 1 write, 0 read
   * - ``creg_addr[11:0]``
     - shell to core
     - word address in the core window
   * - ``creg_wdata[31:0]``
     - shell to core
     - write data
   * - ``creg_tag[7:0]``
     - shell to core
     - request tag, one higher for every request sent to the core
   * - ``creg_done``
     - core to shell
     - completion pulse, within 64 ctrl cycles
   * - ``creg_done_tag[7:0]``
     - core to shell
     - ``creg_tag`` of the request this completion answers
   * - ``creg_rdata[31:0]``
     - core to shell
     - read data
   * - ``creg_status[1:0]``
     - core to shell
     - 0 ok, 1 refused, 2 bad address, 3 not ready
   * - ``creg_replay``
     - core to shell
     - 1 if the response may be saved for a retry
   * - ``creg_dest``
     - core to shell
     - 1 to latch this request's source MAC, IP and port as the result
       destination

If ``creg_done`` does not come within 64 ctrl cycles the shell answers status 3.
The shell waits 68 cycles from sending the request, and the extra four cover
the boundary registers in both directions. The shell takes a completion only
when ``creg_done_tag`` equals the tag of its outstanding request and ignores
any other, so an answer that comes after the time-out is never taken for the
next request. The core latches ``creg_tag`` with the request and returns it
unchanged. The tag restarts at 0 with the shell's ctrl reset, and the first
request after it carries 1.
While the core's ctrl logic is in reset the shell answers status 3 without
sending the request.

Beside the register port the shell passes two ctrl-domain levels to the core,
``link_a_pause`` and ``link_b_pause``, which are high while that link's pause
is asserted. The core counts them into the record's pause time.

Image identity (ctrl domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shell netlist has no variant parameter, so one netlist serves COUNT, SUM
and the golden image. The core tells the shell which image it is on two ports
that it drives with constants. The shell passes them through one ctrl flop
on its side of the boundary, like every other port.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Meaning
   * - ``variant_id[7:0]``
     - core to shell
     - 0 COUNT, 1 SUM, 0xF golden. Read at shell word 0x002.
   * - ``boot_id[7:0]``
     - core to shell
     - 0 in a variant image and 1 in the golden image. Read at shell word
       0x003, and a reboot write must name it.

``FRAME_WORDS`` stays a shell parameter so that simulations can use short
frames. The shell netlist is always built with the default of 256.

What every core relies on in the shell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shell is frozen once it closes with COUNT, so SUM, the golden image and
the range filter must need nothing from it beyond what is listed here.

* The register map of `Register map`_, with the variant and boot ID taken
  from the core's identity ports. The golden image drives variant 0xF and boot
  ID 1, and reaches the flash, reboot and MDIO registers through the shell
  alone.
* The link status words (bit 0 up, bit 1 lost, bit 2 pause, bits 15:8 retrain
  count), the clock monitor counts, the domain reset pulses and the retrain
  requests.
* The whole core window, word addresses 0x1000 to 0x1FFF, passed through the
  register port unchanged. The shell looks at no core address, so the range
  filter's registers at core words 0x040 to 0x047, the core release word and
  any other core register need no change in the shell.
* Results as UDP payloads of at most 1,472 bytes, sent as they come to the
  destination latched by ``creg_dest``. The shell does not read the result
  header, so the header layout of `Result packets`_, including the variant
  byte and any later flags, belongs to the core.
* Beats of 72 bits as in the link port table, whatever the variant does with
  the two 32-bit words.


Sizes and margins
-----------------

Rates
~~~~~

A link word arrives at 150 MHz, and 254 of every 256 words are payload.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - COUNT
     - SUM
   * - payload per link
     - 150 x 254 / 256 = 148.83 M keys/s
     - 74.41 M records/s
   * - both links
     - 297.66 M keys/s
     - 148.83 M records/s
   * - elements per sort cycle per link
     - 148.83 / 125 = 1.19
     - 0.595
   * - link FIFO read capacity
     - 2 words a cycle, 250 M words/s
     - same
   * - window period at line rate
     - 16 / 1.19 = 13.4 cycles
     - 8 / 0.595 = 13.4 cycles
   * - fastest window fill (two keys or one record a cycle)
     - 8 cycles
     - 8 cycles
   * - bank capacity
     - 93.75 M pairs/s, 750 M/s for eight
     - same

Bank load
~~~~~~~~~

The load figures give pairs per second into the busiest bank against its
93.75 M/s. They were recomputed for this document with a short script and agree
with the earlier estimates. The Zipf row is new after collapse.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pattern (both links)
     - COUNT
     - SUM
   * - uniform keys
     - 297.66 / 8 = 37.2 M/s (40 %)
     - 18.6 M/s (20 %)
   * - one hot key, one pair per window per link
     - 2 x 148.83 / 16 = 18.6 M/s (20 %)
     - 2 x 74.41 / 8 = 18.6 M/s (20 %)
   * - Zipf s = 1.0, identity key order, worst bank before collapse
     - 19.0 % of keys, 56.6 M/s (60 %)
     - 20.0 % of keys, 29.7 M/s (32 %)
   * - same after collapse (expected distinct bins of bank 0 per window)
     - 2.35 pairs, 43.7 M/s (47 %)
     - 1.34 pairs, 25.0 M/s (27 %)
   * - stride into one bank, distinct bins
     - 297.66 M/s offered, sender paused to 93.75 M/s
     - 148.83 M/s offered, paused to 93.75 M/s
   * - link A strides into one bank, link B uniform
     - B needs 18.6 M/s of that bank, A gets the remaining 75.2 M/s
     - B needs 9.3 M/s, A gets 84.4 M/s

For the Zipf rows key k (0 to N-1) has probability proportional to 1/(k+1), so
bank 0 holds keys 0, 8, 16 and so on, including the most frequent one. A stride
into one bank is the only listed pattern that pauses the sender, and it must
never drop or miscount a key. With round-robin a uniform link B needs at most
half of the shared bank, so B is never paused by A's stride.

A hot bin reaches 2^36 after 2^36 / 297.66 M = 231 s at full rate.

Window size
~~~~~~~~~~~

A single hot key gives one pair per window per link, so its bank load is
2 x rate / W. We chose W so that both variants have the same window period
(13.4 cycles) and the same hot-key load (20 % of a bank), and so that the
sorter stays inside its LUT budget.

For COUNT, W = 16 needs 80 compare-exchanges on 16-bit keys, about 3,800 LUTs per
link. W = 32 would need 240 and about three times the logic, while W = 8 would
double the hot-key load to 40 % and leave less room for Zipf heads after
collapse. For SUM the element is 46 bits, so a compare-exchange costs about
twice as many LUTs as COUNT's. W = 8 needs 24 of them (about 2,500 LUTs per
link). W = 16 would need 80, about 8,500 LUTs per link, which does not fit.

FIFO depths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Queue
     - Depth
     - Reason
   * - link FIFO
     - 1,024 words (512 x 72)
     - pause threshold 512 plus the 343-word skid fits with 169 words spare.
       Four frames, so a frame being written never blocks one being read.
   * - core input buffer
     - 16 beats
     - equals ``LINK_CREDITS``, which covers the credit round trip
   * - window buffer (per link)
     - 4 windows
     - a window is admitted only against a free slot. Windows are at least 8
       cycles apart and sort plus collapse take at most 16 cycles, so at most
       two are in flight and one is draining.
   * - lane queue (per link and bank)
     - 4 pairs
     - whole windows wait in the window buffer, so a lane queue only keeps its
       bank FIFO fed while the arbiter alternates between the links. A
       uniform window has 2 to 5 pairs in its busiest bank and drains well
       inside the 13.4-cycle window period.
   * - bank FIFO
     - COUNT 1,024 pairs, SUM 512 pairs
     - one EBR (COUNT) or two (SUM) set the depth. A burst of two full windows
       into one bank is 32 pairs, so the FIFO absorbs bursts for hundreds of
       windows before back-pressure reaches the distributor.
   * - readout FIFO
     - 512 x 72
     - two EBR. The bin side fills it far faster than 1 Gb/s drains it, so any
       depth above the read latency keeps the framer busy.
   * - result buffer (shell)
     - 4 KB ring
     - holds two full payloads, so one can be sent while the next arrives
   * - result credits
     - 32 bytes
     - covers the credit round trip at one byte a tx cycle
   * - request FIFO (rx to ctrl)
     - 8 whole requests, committed per frame
     - a request that finds it full is dropped and the host retries. The host
       keeps at most four requests in flight, because the replay store holds
       four saved responses (`Replay rule`_)

Pause and skid
~~~~~~~~~~~~~~

Pause is asserted when the link FIFO's free space, counting the frame being
written, falls below 512 words. It is released when free space reaches 768
words, which gives one frame of hysteresis. After pause is asserted these words
can still arrive.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Contribution
     - Words
     - Status
   * - our pause output path, from the free-space compare to the pin
     - 8
     - limit for the RTL
   * - sender reaction to pause
     - 64
     - ASSUMED
   * - rest of the frame the sender has just started
     - 255
     -
   * - receive path from the pins to the FIFO write
     - 16
     - limit for the RTL
   * - total
     - 343
     -

Free space is below 512 when pause fires, so the fill can rise to at most
512 + 343 = 855 of 1,024 words and 169 words remain. At full rate on uniform,
Zipf or hot-key streams the fill peaks near 263 words (one uncommitted frame
and a few words of crossing lag), so pause never asserts on them. A sender that
reacts later than assumed loses whole frames, which are counted as overflow,
and never a committed frame.

Block RAM map
~~~~~~~~~~~~~

The device has 208 EBR, and the requirements allow 146 per variant. Each link
FIFO must use two EBR. The COUNT tables must map to exactly eight EBR per bank
and table, because a 4K x 4 mapping takes nine and would break the 146 limit.
The synthesis report is checked for both.

.. list-table::
   :header-rows: 1
   :widths: 30 38 16 16

   * - Memory
     - Organization
     - COUNT
     - SUM
   * - link FIFO, one per link
     - 512 x 72, two 512 x 36 side by side
     - 4
     - 4
   * - bank FIFO, one per bank
     - COUNT 1K x 18, SUM 512 x 72
     - 8
     - 16
   * - bin tables, two per bank
     - COUNT 4K x 36 as 2 deep x 4 wide of 2K x 9, SUM 1K x 108 as 6 wide of 1K x 18
     - 128
     - 96
   * - readout FIFO
     - 512 x 72
     - 2
     - 2
   * - MAC buffers
     - result ring 4 KB. The request and response queues are in distributed
       RAM.
     - 2
     - 2
   * - total
     -
     - 144
     - 120

LUT estimate
~~~~~~~~~~~~

The estimate counts LUT4s from the structure of each unit, before synthesis,
and the synthesis report replaces it. The budget column is the requirements'
figure for COUNT.

.. list-table::
   :header-rows: 1
   :widths: 32 8 12 14 34

   * - Unit
     - Count
     - Budget
     - Estimate
     - Main items
   * - LVDS link receiver
     - 2
     - 3,000
     - 2,600
     - CRC-32 over 32 bits (350), eye scan and slip control, deskew, rollback
   * - key extract and bin map
     - 2
     - 1,600
     - 1,600
     - two 32-bit barrel shifters and four 32-bit filter compares per link,
       record counters
   * - bitonic sort
     - 2
     - 16,000
     - 7,700 (SUM 5,100)
     - 80 compare-exchanges of 48 LUTs per link
   * - run collapse
     - 2
     - 2,400
     - 2,000
     - neighbour compares, segmented count (SUM 36-bit sums)
   * - pair distributor and crossing FIFOs
     - 1
     - 4,000
     - 2,500
     - 16 lane queues in LUT RAM, scatter muxes, 8 FIFO controllers
   * - bin bank
     - 8
     - 12,000
     - 3,600 (SUM 4,800)
     - adder and saturation, three-way forward mux, 8:1 read mux
   * - readout, clear and framing
     - 1
     - 1,500
     - 800
     - bit packing, header, address counters
   * - MAC and UDP register bus
     - 1
     - 3,000
     - 2,500
     - RGMII, FCS, ARP, IPv4 and UDP, replay cache
   * - control, monitors, flash, reboot
     - 1
     - 2,500
     - 1,500
     - batch machine, registers, SPI controller, clock monitors, MDIO
   * - total
     -
     - 46,000
     - 24,800
     -

Our estimate is about half the budget. The budget figures stay the targets,
and the margin goes on routing-driven duplication and on the range filter,
which adds 812 LUT4 to COUNT and 599 to SUM in synthesis (*Release run of
1.1*).

Readout time and shortest batch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

COUNT's table is 32,768 x 36 bits = 147,456 bytes. In payloads of 320 bins
(1,440 bytes) that is 103 packets, the last with 128 bins (576 bytes). With a
16-byte result header and 66 bytes of Ethernet, IP and UDP overhead per packet
(preamble, headers, FCS and gap) the wire carries 155,902 bytes, which takes
1.247 ms at 1 Gb/s. SUM's table is 102,400 bytes in 74 packets and takes
0.868 ms. Reading the table on the bin side takes only 350 us (COUNT), so the
Ethernet link sets the pace.

With READ-AND-CLEAR the clear ends with the last packet, so one host round trip
after the last packet the next SWAP can be accepted. The shortest COUNT batch is
therefore a little over 1.25 ms.


What a bin holds
----------------

This section states the rules that the reference model follows. A bin of batch
N holds the sum over every key of batch N that passes the filter of batch N and
whose bin matches under the map of batch N.

* COUNT bins count keys. A count saturates at 2^36 - 1 and stays there.
* SUM bins count records and sum their values. Values are unsigned 32-bit. The
  64-bit sum saturates at 2^64 - 1, and the count saturates as in COUNT.
* A saturated field reads as all ones. Each bank keeps a sticky flag per table
  for count saturation and one for sum saturation, and the flags go into the
  batch record. A flag is set when the true total exceeds the field's maximum,
  so a count of exactly 2^36 - 1 reads all ones with its flag clear. The flags
  are cleared with the table.
* The keys of batch N are those of every frame committed on either link whose
  sequence number lies in that link's ``[first_seq, last_seq]`` in the batch
  record. A dropped frame (CRC error, cut, overflow) contributes nothing, and
  neither does a committed frame that the read side skips for a bad stored
  header.
* The epoch switches only at a frame boundary of each link's stream, so a frame
  is never split between two batches.
* Both links bin a batch with the same map. The map registers are copied at
  SWAP accept into the new batch's map in ctrl, which the one SWAP command
  carries to both extracts and which the record reports. A map write while a
  batch is sealing affects only the next batch.
* Link events are charged by stream position. Drops, CRC errors, retrains and
  overflows travel in the event word of the next committed frame, and are
  charged to the batch in force when the extract reads that frame.
* A link's incomplete flag is set in the batch of a frame whose event word has
  any nonzero field, or which follows a sequence-number gap. The first frame
  after power-up or a sort reset has no predecessor and shows no gap.
* ``link_x_lost`` seen at any time during an epoch, or at its switch, sets that
  link's incomplete flag for that epoch. A link that loses its clock mid-batch
  and stays down therefore marks every batch it spans incomplete, because the
  shell holds the level until a frame is committed again.
* A batch that saw a sort or bin reset has no exact bin content, because pairs
  in flight are lost. Each of its bins lies between the table of the frames
  surely counted and the table of every frame that may have been counted.
  After a bin reset the surely counted frames are those committed after the
  reset, and the candidates are every frame in the record's range. After a
  sort reset the surely counted frames are those in the record's range, and
  the candidates add every frame committed since the previous batch's last
  frame. A sealing batch caught by a sort reset has no surely counted frames.
  Every later batch is exact.

For example, suppose link A commits frames 40 and 41 in batch 7, drops frame 42
on a CRC error, and SWAP reaches the extract while it is between frames 41 and
43. Batch 7 then records A's range as [first, 41] and is complete for link A.
Frame 43 opens batch 8 with ``first_seq`` 43, and its event word brings the CRC
error and the drop, so batch 8 records one CRC error, one dropped frame and a
gap, and is marked incomplete for link A.


Batch record
------------

The record of the retired batch is read at core words 0x010 to 0x03F (host
addresses 0x1010 to 0x103F). Unused bits and words read 0. The per-link
counters are kept by each key extract for the epoch in force and handed to the
batch controller with the acknowledgement of the switch. The pause time is
counted in ctrl from the ``link_a_pause`` and ``link_b_pause`` levels that the
shell passes to the core. Every counter saturates at all ones and sets its bit
in word 0x015. An event-word field that arrives as 255 has saturated itself, so
the true count is unknown and the record counter saturates as well.

.. list-table::
   :header-rows: 1
   :widths: 12 9 22 57

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0x010
     - 15:0
     - ``batch``
     - batch number
   * - 0x011
     - 4:0
     - ``shift``
     - bin map shift used by the batch
   * - 0x012
     - 14:0
     - ``mask``
     - bin map mask used by the batch (12:0 for SUM)
   * - 0x013
     - 0
     - ``incomplete_a``
     - link A lost data in this batch
   * - 0x013
     - 1
     - ``incomplete_b``
     - link B lost data in this batch
   * - 0x013
     - 2
     - ``link_lost_a``
     - link A was lost during the batch or at its switch
   * - 0x013
     - 3
     - ``link_lost_b``
     - link B, the same
   * - 0x013
     - 4
     - ``sort_reset``
     - a sort reset fell in the batch
   * - 0x013
     - 5
     - ``bin_reset``
     - a bin reset fell in the batch
   * - 0x013
     - 6
     - ``ctrl_reset``
     - the batch was renumbered by a ctrl reset
   * - 0x013
     - 7
     - ``table_lost``
     - the table was cleared before it was read (bin or ctrl reset, or tx
       reset during READ-AND-CLEAR)
   * - 0x014
     - 7:0
     - ``count_saturated``
     - bit b set if bank b's count field saturated in this table
   * - 0x014
     - 15:8
     - ``sum_saturated``
     - bit 8+b set if bank b's sum field saturated (SUM only)
   * - 0x015
     - 6:0
     - ``saturated_a``
     - link A counters saturated, bits 0 to 6 in the order
       ``frames_accepted``, ``frames_dropped``, ``crc_errors``, ``retrains``,
       ``overflow``, ``pause_us``, ``removed``
   * - 0x015
     - 14:8
     - ``saturated_b``
     - the same for link B
   * - 0x018
     - 15:0
     - ``first_seq_a``
     - sequence number of link A's first frame in the batch
   * - 0x019
     - 15:0
     - ``last_seq_a``
     - sequence number of link A's last frame in the batch
   * - 0x01A
     - 31:0
     - ``frames_accepted_a``
     - frames committed and binned
   * - 0x01B
     - 15:0
     - ``frames_dropped_a``
     - frames dropped for any reason (CRC error, overflow, cut by a loss)
   * - 0x01C
     - 15:0
     - ``crc_errors_a``
     - frames with a bad CRC
   * - 0x01D
     - 15:0
     - ``retrains_a``
     - retrains of the link
   * - 0x01E
     - 15:0
     - ``overflow_a``
     - frames dropped because the link FIFO was full
   * - 0x01F
     - 31:0
     - ``pause_us_a``
     - time with pause asserted, in microseconds, sampled once a
       microsecond
   * - 0x020-0x027
     -
     - ``..._b``
     - link B, laid out as 0x018 to 0x01F
   * - 0x028
     - 31:0
     - ``filter_low``
     - low bound of the range filter used by the batch
   * - 0x029
     - 31:0
     - ``filter_high``
     - high bound of the range filter used by the batch
   * - 0x02A
     - 1:0
     - ``filter_mode``
     - mode of the range filter used by the batch (0 off, 1 inside, 2
       outside)
   * - 0x02C
     - 31:0
     - ``removed_a``
     - bits 31:0 of the count of link A's keys (SUM records) that the filter
       removed
   * - 0x02D
     - 3:0
     - ``removed_a``
     - bits 35:32 of the same count
   * - 0x02E, 0x02F
     -
     - ``removed_b``
     - link B, laid out as 0x02C and 0x02D

A 36-bit removed count lasts 461 s at the full 148.8 M keys/s of one link,
longer than the 230 s in which a hot bin saturates. ``first_seq`` and
``last_seq`` read 0 when ``frames_accepted`` is 0. After
power-up or a ctrl reset there is no retired batch, and the record reads all
zeros. A 32-bit
pause counter in microseconds lasts 71 minutes, well past the 231 s in which a
hot bin saturates.


Batches
-------

The batch controller in the core's ctrl domain owns the batch numbers. It moves
only on acknowledgements from the sort and bin domains, and every command names
the batch it acts on, so a late or duplicated command is refused by what it
says. After reset the active batch is 1, the retired batch is 0 and the retired
table is clean. After a system reset batch 1 uses shift 0, a mask of all ones
and the filter off. It carries no reset flag and a pause time from 0, and its
link flags follow the link rules. After a core ctrl reset the renumbered batch 1
keeps its map, filter, flags and pause time (`Reset plan`_).

Batch status (core word 0x001) holds the retired state code in bits 31:28 and
the active batch number in bits 15:0. The other bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Retired state
     - Meaning
   * - 0
     - clean
     - the retired table is all zero and can take the next batch
   * - 1
     - sealing
     - SWAP was accepted. The extracts switch and the banks drain the old
       epoch.
   * - 2
     - sealed
     - all eight banks have sealed, and the record is complete
   * - 3
     - reading
     - a READ is streaming. It returns to sealed when its last packet has
       been sent.
   * - 4
     - reading and clearing
     - a READ-AND-CLEAR is streaming. It ends clean when its last packet has
       been sent.
   * - 5
     - clearing
     - a CLEAR or the clear after a bin or ctrl reset is running, or the banks
       are still sealing a batch that a bin reset has lost. It ends clean.

The commands are written to core address 0x000 as ``{opcode[3:0] (bits 31:28),
batch[15:0] (bits 15:0)}``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Command
     - Accepted when
     - Effect
   * - SWAP N (1)
     - N is the active batch and the retired table is clean
     - retired becomes N (sealing), active becomes N + 1, and the next map
       and filter registers are copied into the map and filter of N + 1
   * - READ N (2)
     - N is retired and sealed, ``read_count`` is at least 1 and
       ``read_first + read_count`` is within the table
     - streams bins ``[read_first, read_first + read_count)`` of N and returns
       to sealed. It can be repeated.
   * - READ-AND-CLEAR N (3)
     - N is retired and sealed
     - streams the whole table, zeroing each bin after reading it, and ends
       clean
   * - CLEAR N (4)
     - N is retired and sealed
     - zeroes the table and ends clean

A command that is not accepted gets status 1 and changes nothing, and so does
an unknown opcode. Status 3 (not ready) is answered instead while a reset
recovery runs, and to READ, READ-AND-CLEAR and CLEAR while a read or clear
still holds the bin command channel. A status 3 answer is never saved for
replay, so the host retries. Status 3 is decided before the opcode and the
batch number are judged, so during a recovery every command word gets it, and
while a read or clear runs a READ, READ-AND-CLEAR or CLEAR of any number gets
it. A SWAP during a read or clear is refused, because the retired table is not
clean. The recovery after a bin or ctrl reset includes the internal clear. It
ends when batch status leaves clearing, except that for a batch that a bin
reset lost while sealing it ends when the banks are loaded. That batch reads
clearing until the banks have sealed, and commands are then judged as for a
sealing batch. The state moves to sealing the moment SWAP is accepted, so a
second SWAP can never pass on a stale status. At most two epochs are in
flight, so one epoch bit is enough. Batch numbers are 16 bits
and wrap from 65,535 to 0. ``read_first`` and ``read_count`` reset to 0 and the
bin count, so a READ with the reset values reads the whole table.

Commands to the sort and bin domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ctrl drives both key extracts with one command and takes one
acknowledgement handshake per link. It waits for both acknowledgements before
it issues the next command. The command crosses to each link in a handshake
of its own, and ctrl starts both in the same ctrl cycle once both are ready.
Key extract compares a RELOAD with the command still pending there (the RELOAD
that leaves a waiting SWAP in place), and one destination register for both
links was placed beside one of them, so the other link's compare crossed the
core twice in one cycle. The two links may take a command one sort cycle
apart, which no rule depends on, because each link switches at its own frame
boundary and acknowledges alone.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Command
     - Carries
     - Use
   * - SWAP
     - new epoch, tag of the new batch, its map and filter
     - switch at the next frame boundary and send the old epoch's marker
   * - RELOAD
     - active epoch, active tag, active map and filter
     - after a sort reset, load the extract before it takes link data
   * - REMARK
     - retired epoch, retired tag
     - after a sort or bin reset while sealing, send the marker again

Markers and seal reports carry a 15-bit tag that ctrl steps on every accepted
SWAP. The tag is not the host's batch number. It survives a core ctrl reset,
and so do the epoch, the active map and filter, the active batch's flags and
its pause counters, because the extracts and banks go on using them. Towards
the bin side ctrl sends READ, READ-AND-CLEAR and CLEAR to the readout, and
LOAD ``{epoch, recover}`` to the banks after a bin reset.

The map registers (0x002, 0x003) and the filter registers (0x040 to 0x042) are
copied at SWAP accept into the active map and filter, which the SWAP command
carries to both extracts and which the record reports. A map or filter write
while a batch is sealing therefore only affects the batch after the next SWAP,
and both links always bin a batch with the same map and filter.

Rules of the batch protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules were settled with the batch message model (see `Batch message
model`_). Each counterexample that the model found in an earlier draft is
named against the rule that removed it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Case that led to it
   * - Every extract command carries the epoch and tag (and, for SWAP and
       RELOAD, the map) fixed when ctrl issues it, never the values in force
       when it is carried out.
     - C1. A RELOAD took the batch number when it ran, after a SWAP had been
       accepted, and one table held two batches.
   * - Every batch command answers status 3 while a recovery runs: after a
       sort reset until both links have acknowledged their RELOAD, and after a
       bin reset until the banks are loaded. A recovery ends only when no
       RELOAD is pending.
     - C2. A SWAP accepted during a RELOAD let the RELOAD load the new epoch,
       and the old epoch's marker was never sent. C3. Two sort resets close
       together, and the first RELOAD's acknowledgement ended the second
       recovery.
   * - Ctrl issues one extract command at a time and the next only after both
       acknowledgements. Nothing is issued between a sort reset and ctrl's
       recovery step, which drops a command issued in that gap.
     - C7. A SWAP issued between a sort reset and the recovery waited for ever
       on an extract that had not been loaded.
   * - After a sort reset while a batch is sealing, ctrl sends RELOAD (active
       epoch and tag) and then REMARK (retired epoch and tag) on both links.
       The batch seals only when both REMARKs are acknowledged and every bank
       has reported.
     - C6. One link's REMARK completed the seal while the other's was still
       queued, and the late REMARK sealed the next batch early.
   * - A marker carries the tag of the batch it closes, and a bank ignores one
       whose tag equals that link's last marker. Seal reports carry the tag.
       Ctrl drops a report that does not name the sealing batch, and a report
       naming the active batch is an error.
     - C5. After a bin reset while sealing, stale seal bits sealed the batch,
       and the resent markers then gave a seal report outside sealing.
   * - A bank does not pop a marker while its previous seal report is still
       crossing to ctrl.
     - C8. A bank sealed two batches before ctrl had taken the first report.
   * - After a bin reset the banks clear both tables and stay not ready until
       ctrl's LOAD ``{active epoch, recover}``, with ``recover`` set when a
       batch is sealing or when the clear of a ctrl-reset recovery has not
       finished, because old-epoch pairs may then still be on their way. A
       recovering bank drops pairs of the other epoch
       until both links' markers have passed. In the second case ctrl also
       sends REMARK again, so that the banks stop dropping, and issues the
       recovery's clear again, because the bin reset lost it. If a batch is sealing, ctrl
       clears its bank seal bits and sends REMARK, unless the SWAP itself is
       still to be sent. The lost batch reads as clearing until the banks have
       sealed and then ends clean. If no batch is sealing, the retired table
       becomes clean and an unread retired batch is reported lost
       (``table_lost``).
     - C5, as above.
   * - READ, READ-AND-CLEAR and CLEAR are accepted only while the bin command
       channel is free.
     - C4. A READ accepted while the bank LOAD after a bin reset was still
       queued deadlocked the bin side.

After a ctrl reset the controller runs the same recovery in turn: RELOAD,
REMARK, a LOAD (which has no effect if the banks are already loaded) and then a
CLEAR of the retired table. The readout holds that CLEAR until no bank can still
write the retired table, because a SWAP accepted just before the reset may
still be sealing it. The active batch is renumbered 1 and keeps its
contents. Note that a ctrl reset restarts the batch numbers, so the controller
cannot tell a command sent before the reset from a new one. A command
delivered after the reset is judged against the new numbers:

* during the recovery every batch command answers status 3,
* after it, SWAP 1 is accepted and swaps the renumbered batch, and SWAP of any
  other number answers status 1,
* READ, READ-AND-CLEAR and CLEAR answer status 1 until the first SWAP after
  the reset, because there is no retired batch. From then on they are judged
  by the new retired number like any other command.

A host that resets ctrl must therefore read batch status before it sends
further batch commands, and must not leave a SWAP 1 in flight across the
reset.


Clock plan
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Domain
     - Frequency
     - Source
     - Contents
   * - osc
     - 25 MHz
     - oscillator pin (bank 0 PLL input)
     - PLL reference, power-on count, lock qualification, PHY reset
   * - linka, linkb
     - 150 MHz
     - CLKDIVF /2 of the link's 300 MHz ECLK (ECLKSYNCB from the forwarded
       clock)
     - receiver, link FIFO write side
   * - sort
     - 125 MHz
     - PLL 1 CLKOP
     - link FIFO read side, key extract to distributor, bank FIFO write side
   * - bin
     - 93.75 MHz
     - PLL 1 CLKOS
     - bank FIFO read side, banks, readout
   * - ctrl
     - 50 MHz
     - PLL 1 CLKOS2
     - registers, batch controller, monitors, flash, reboot, MDIO
   * - tx, tx90
     - 125 MHz at 0 and 90 degrees
     - PLL 2 CLKOP and CLKOS
     - MAC transmit and result framer. tx90 only forwards TXC.
   * - rx
     - 125 MHz
     - PHY RXC pin
     - RGMII receive, MAC receive, request FIFO write side

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - PLL setting
     - PLL 1
     - PLL 2
   * - reference, input divider
     - 25 MHz, CLKI_DIV 1
     - 25 MHz, CLKI_DIV 1
   * - feedback
     - CLKOP, CLKFB_DIV 5 (125 MHz)
     - CLKOP, CLKFB_DIV 5 (125 MHz)
   * - VCO
     - 750 MHz (CLKOP_DIV 6)
     - 625 MHz (CLKOP_DIV 5)
   * - outputs
     - CLKOP /6 = 125, CLKOS /8 = 93.75, CLKOS2 /15 = 50 MHz
     - CLKOP /5 = 125, CLKOS /5 = 125 MHz at 90 degrees
   * - phase
     - none
     - 90 degrees is 2 ns, or 1.25 VCO periods (CLKOS_CPHASE 5, FPHASE 2)

Both VCOs are inside the ECP5 range of 400 to 800 MHz. The two senders are
independent and are assumed to be within 100 ppm each, so they drift apart and
are asynchronous to every other clock. The sort and bin clocks share a VCO, but
every crossing between them is built as asynchronous. A port in a link domain
is on SCLK, never on the edge clock with an enable.

PLL 1 is placed on the upper-left PLL, whose dedicated input is the oscillator
ball B3. Each link's ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F cells sit in
``link_phy``, and nextpnr derives the 300 MHz and 150 MHz constraints from the
forwarded clock's frequency.


Reset plan
----------

Every domain has an active-high reset ``rst_<domain>`` that is asserted
asynchronously and released on its own clock through ``reset_sync``. The
power-on count, the reset button and both PLL locks form one system reset in
the osc domain, which resets every domain. The shell's domain reset register
pulses the resets of the domains whose bits are set, together, each as its row
below gives, and the batch record carries the flags of each. A pulse is held
for 16 ctrl cycles so that the slowest domain sees several of its own edges.
Bit 6 of that register resets the core's ctrl logic only. The shell's own ctrl
logic is reset by the system reset alone, and the shell passes that reset to
the core as ``rst_system``. It resets the active batch's epoch, marker tag,
map, filter, flags and pause time, which a core ctrl reset alone keeps. The
batch controller records a sort or bin reset by the rising edge of its level,
watched outside the core ctrl reset, so a sort or bin reset written together
with bit 6 is recorded too. After a system reset both levels start as in
reset and raise no edge.

Every crossing takes both sides' resets. While either side is in reset, both
pointers are flushed and the other side's port shows empty or full, so no port
accepts a transfer while the logic behind it is in reset. A link retrain is not
a reset. It rolls back the uncommitted frame and keeps the committed ones.

Every bin bank with its port stages, both sides of every bank FIFO and the ctrl
side of every seal report crossing run from a local copy of the domain reset.
A copy is set asynchronously with the domain reset and released one cycle of
its clock later. We keep the asynchronous set, because a copy that only
registered the reset would need a clock edge to assert, and it would let a bank
pop or send a seal report in the first cycle of a reset that the readout and
ctrl already see. Assertion therefore does not change, and release
lags as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Logic
     - Released after
     - Lag
   * - bank, bank port, bank FIFO read side, seal report bin side
     - ``rst_bin``
     - 1 bin cycle
   * - bank FIFO write side and its registered full flag
     - ``rst_sort``
     - 1 sort cycle
   * - seal report ctrl side
     - ``rst_ctrl``
     - 1 ctrl cycle

During the lag the bank holds ``init_busy`` high and pops nothing, its FIFO
shows empty to the bank and full to the distributor, and the seal crossing
shows not ready to the bank, so nothing moves into logic that is still in
reset. The far side of each of these crossings sees the copy through a
separate ``reset_sync``, which keeps the eight synchronizers apart instead of
letting synthesis merge them into one shared net.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Domain
     - Lost
     - Recovery and record
   * - linka (linkb alike)
     - the frame being received, the event counts not yet committed, and
       every committed frame not yet read, which shows as a sequence gap
     - the aligner, framer, event counts and FIFO write side restart with
       pause on, and ctrl runs a full retrain. The reset sets the status
       register's ``lost`` bit and ``link_a_lost``. The active batch gets
       ``link_lost_a`` and ``incomplete_a``.
   * - sort
     - both link FIFOs' pointers, so their contents, the frame being written
       (dropped and counted), the open windows, the sorter, collapse and lane
       queues, the bank FIFOs' contents, and the extracts' record counts (removed
       counts included) of
       the active epoch
     - the shell's credits restart at 16 and the links do not retrain. Ctrl
       sends RELOAD before the extracts accept link data and, if a batch is
       sealing, REMARK. Banks ignore the duplicate markers. The active batch,
       and a sealing batch, get ``sort_reset`` and both incomplete flags.
       Record counters restart with the first frame after the reset.
   * - bin
     - both tables of every bank, the bank FIFOs' contents, a running read or
       clear
     - the banks clear both tables internally and pop nothing meanwhile, so
       the FIFOs fill and show full to the sort side. Ctrl then sends LOAD and
       recovers as stated in `Rules of the batch protocol`_. The active batch
       gets ``bin_reset`` and both incomplete flags, and a retired batch that
       was not clean gets ``table_lost``. Batches then proceed.
   * - rx
     - the frame being received, the ARP and request FIFOs' contents, the
       replay cache
     - the host's retry is executed as a new request. No batch is affected.
   * - tx
     - the frame on the wire (cut), queued ARP replies and register answers,
       the result buffer and its credits, the readout FIFO's contents
     - ctrl holds its current answer until tx is out of reset. A running READ
       ends with its packet padded and returns to sealed, so it can be read
       again. A running READ-AND-CLEAR finishes the clear without sending,
       ends clean and gets ``table_lost``.
   * - ctrl (core)
     - the batch state, the next map, filter and readout range registers,
       and the
       retired batch
     - the recovery in `Rules of the batch protocol`_ runs, and core accesses
       get status 3 until it has ended. The active batch keeps its contents,
       map, filter, flags and pause time, is renumbered 1 and gets
       ``ctrl_reset``. The next filter registers read as off again. A SWAP
       accepted just before the reset still acts at its frame boundary
       (`Key extract and bin map`_). The retired table is cleared (state
       clearing, then clean), a retired batch that was not clean gets
       ``table_lost``, and the record reads 0.
   * - ctrl (shell)
     - the request and response FIFOs' contents, the replay cache, the result
       destination, the shell registers, SPI and MDIO transfers in progress,
       a pending reboot
     - ``phy_reset_n`` is held low for 2^19 ctrl cycles (10.5 ms). The flash
       controller polls the flash's status after the reset and stays busy
       while an erase runs, and a reboot is refused meanwhile. Each link's
       monitor and sequencer restart while the link keeps running, and the
       link returns to running after a 10 us watch without retraining. Its
       ``lost`` bit is cleared and pause is forced until the link is seen up.

A register access that reaches a domain in reset is answered with status 3
(not ready). The first access after a reset ends sees the reset values.


Clock crossings
---------------

Every crossing is listed here with its synchronizer and the bound that the
routed design must meet. ``flow/check_cdc.py`` finds each crossing in the routed
COUNT netlist by its first synchronizer flop, takes the routed delays that
nextpnr reports for the design, and fails on any bound missed, on any listed
crossing it cannot find, and on any flop fed from another clock that no row
accounts for.

The bounds follow from the kind of synchronizer.

* For a gray word the skew is the spread of the routed delays from the source
  flops to the first synchronizer flops. It must stay below the shorter of the
  destination period and the time between two steps of the word, so the
  destination never sees two steps out of order. A pointer steps at most once
  per source cycle, so its bound is the faster clock's period.
* For a level (``sync_bit``) the routed delay into the first flop only adds
  latency. It is held below one destination period so the latency figures stay
  true.
* For a handshake the held data is taken two destination cycles after the
  toggle reaches the first flop. The largest routed delay of the data minus the
  routed delay of the toggle must stay below one destination period, and the
  returning acknowledge toggle below one source period.
* In every synchronizer the first flop is fed straight from a flop in the
  source domain, with no logic between them, and drives only the second flop.
  The routed delay from the first flop to the second must leave 4 ns of the
  destination period to resolve metastability, after 0.5 ns for the
  clock-to-output and setup times. The limit is 2.17 ns at a 150 MHz SCLK,
  3.5 ns at 125 MHz, 6.17 ns on the bin clock and 15.5 ns on ctrl.

.. list-table::
   :header-rows: 1
   :widths: 26 14 28 32

   * - Crossing
     - From, to
     - Synchronizer
     - Routed-delay bound
   * - link FIFO commit count
     - linkx to sort
     - gray frame count, one ``sync_bit`` per bit
     - skew below 6.67 ns
   * - link FIFO read pointer
     - sort to linkx
     - gray entry pointer, one ``sync_bit`` per bit
     - skew below 6.67 ns
   * - link FIFO data
     - linkx to sort
     - EBR, read only after the commit count is seen
     - none beyond the EBR's own timing
   * - word-clock count
     - ctrl to linkx
     - gray tick count, one ``sync_bit`` per bit
     - skew below 6.67 ns
   * - ``link_x_lost``
     - ctrl to sort
     - ``sync_bit``
     - below 8 ns
   * - ``link_x_lost`` seen by the core's ctrl logic
     - sort to ctrl
     - ``sync_bit``
     - below 20 ns
   * - bank FIFO pointers (8)
     - sort to bin and back
     - ``async_fifo`` gray pointers
     - skew below 8 ns each way
   * - readout FIFO pointers
     - bin to tx and back
     - ``async_fifo`` gray pointers
     - skew below 8 ns each way
   * - request FIFO pointers
     - rx to ctrl and back
     - ``async_fifo`` gray pointers
     - skew below 8 ns each way
   * - response FIFO pointers
     - ctrl to tx and back
     - ``async_fifo`` gray pointers
     - skew below 8 ns each way
   * - ARP reply FIFO pointers
     - rx to tx and back
     - ``async_fifo`` gray pointers
     - skew below 8 ns each way
   * - register answer
     - ctrl to tx
     - ``cdc_handshake``
     - data minus toggle below 8 ns, acknowledge below 20 ns
   * - answer fetch
     - tx to ctrl
     - ``cdc_handshake``
     - data minus toggle below 20 ns, acknowledge below 8 ns
   * - SWAP, reload and remark commands (2, one a link)
     - ctrl to sort
     - ``cdc_handshake``
     - data minus toggle below 8 ns, acknowledge below 20 ns
   * - sort acknowledgements with the extract records (2)
     - sort to ctrl
     - ``cdc_handshake``, held until acknowledged
     - data minus toggle below 20 ns, acknowledge below 8 ns
   * - seal, clear, read and epoch load
     - ctrl to bin
     - ``cdc_handshake``
     - data minus toggle below 10.67 ns, acknowledge below 20 ns
   * - bin completion
     - bin to ctrl
     - ``cdc_handshake``
     - data minus toggle below 20 ns, acknowledge below 10.67 ns
   * - read sent (``u_read_sent``)
     - tx to bin
     - ``cdc_handshake``
     - data minus toggle below 10.67 ns, acknowledge below 8 ns
   * - framer busy, which holds the LOAD after a bin reset
     - tx to bin
     - ``sync_bit`` (level)
     - below 10.67 ns
   * - seal reports (8)
     - bin to ctrl
     - ``cdc_handshake``
     - data minus toggle below 20 ns, acknowledge below 10.67 ns
   * - link acknowledge, aligned, up, fault and pause
     - linkx to ctrl
     - ``sync_bit`` (level)
     - below 20 ns
   * - retrain request (which starts the DELAYF scan), cut and forced pause
     - ctrl to linkx
     - ``sync_bit`` (level)
     - below 6.67 ns
   * - clock monitor
     - forwarded clock to ctrl
     - gray count stepping once every eight edges, one ``sync_bit`` per bit
     - skew below 20 ns
   * - reset button, PLL locks, MDIO input, PHY interrupt
     - pin or PLL to osc or ctrl
     - ``sync_bit``
     - first to second flop only
   * - ECLKSYNCB STOP, CLKDIVF RST
     - ctrl to primitive
     - registered level, asynchronous input
     - none, the sequence waits several cycles between steps
   * - pause output
     - linkx and ctrl to pin
     - one SCLK flop, set asynchronously by the ctrl force
     - none, the sender is asynchronous
   * - per-domain reset requests, and both sides' resets in every crossing
     - any domain to any other
     - ``reset_sync``
     - first to second flop only. The release leaves the last flop on the
       destination clock, so the clock check times it.

Synthesis merges the reset synchronizers that share a clock and an input, so
the netlist holds fewer of them than the RTL instantiates.
The check therefore counts only the six domain resets and requires that the
rest are present.

The reads of FIFO storage (the link FIFOs' EBR and the small FIFOs' LUT RAM)
cross clocks too. They are safe because a word is read only after its pointer
has crossed, and the check accepts them inside the listed FIFOs alone.

Timing of crossings in nextpnr
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11 relates two clocks only when one is derived from the other
through combinational cells. The PLL has no such arc, so sort, bin and ctrl are
unrelated to each other in its analysis although they share a VCO, exactly like
the link, rx and tx clocks. Between unrelated clocks nextpnr checks neither
setup nor hold. It lists each pair once as ``Max delay <from> -> <to>`` and
prints the worst path of the pair as a cross-domain critical path, but no pair
can fail. Hold is checked only within one clock. The timing summary that
nextpnr prints for the placed COUNT design shows the pattern, with no
``Clock to clock delay`` line and no frequency line for a pair:

.. code-block:: text

   Info: Max frequency for clock                  '$glbnet$clk_sort': 72.66 MHz (FAIL at 125.00 MHz)
   Info: Max delay posedge $glbnet$clk_bin                   -> posedge $glbnet$clk_sort               : 3.60 ns
   Info: Max delay posedge $glbnet$clk_sort                  -> posedge $glbnet$clk_bin                : 3.35 ns
   Info: Max delay posedge $glbnet$clk_ctrl                  -> posedge $glbnet$u_shell.u_link_a.sclk  : 1.98 ns

nextpnr has no false paths either (``set_false_path`` in a constraint file has
no effect), so the cross-domain lines need no exception and are not a result.
The clock check therefore says nothing about crossings. Every bound above is
checked by ``flow/check_cdc.py`` from the routed delays alone, and a crossing
that is not in the table fails that check rather than going unseen.


Link protocol
-------------

Frames and training
~~~~~~~~~~~~~~~~~~~

A frame is ``FRAME_WORDS`` words, 256 by default. The parameter is a power of
two of at least 16, and the testbench uses short frames (32 words, for
example).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Contents
   * - 0
     - header ``{12'hA5C, type[3:0], seq[15:0]}``. Type 1 is COUNT keys and
       type 2 SUM records. The type is carried, not checked.
   * - 1 to FRAME_WORDS-2
     - payload. COUNT has one key a word. SUM has key and value pairs, key
       first.
   * - FRAME_WORDS-1
     - CRC-32 over header and payload

The CRC uses polynomial 0x04C11DB7 with initial value 0xFFFFFFFF. Each 32-bit
word is fed MSB first, with no reflection and no final XOR. Frames can follow
each other directly (a header right after the CRC) or be separated by training.

Training is a 4-word period (0xFFFFFFFF, 0, 0, 0), so each lane shows 1111
followed by twelve zeros. The sender always sends whole periods. It sends
training whenever it has no frame and while pause is asserted, so asserting
pause is also how the receiver asks for training.

Pause
~~~~~

Pause is a level on the pause pair, 1 meaning stop. The sender finishes the
frame in progress and then sends training. It is assumed to react within 64
words. Pause is asserted and released by the free-space thresholds in
`Pause and skid`_, and is forced on by ctrl during a retrain and from a ctrl
reset until the link is seen up. The pad is driven by one SCLK flop, which the
ctrl force sets asynchronously, so pause goes on even when SCLK has stopped.
The set is released while the synchronized copy of the force still holds the
flop's input high, so the release never meets an edge with the input low.

Loss detection
~~~~~~~~~~~~~~

A link is lost on any of these events:

* the clock monitor sees the forwarded clock stop, run at the wrong frequency
  or chatter, which it catches within 2 us
* a word that is neither a header nor the first word of a training period
  where one of them is expected (after a CRC word or a training period), or a
  training period that is not exactly 0xFFFFFFFF, 0, 0, 0
* four CRC errors in a row
* eight CRC errors among the last 64 frames

Both counts restart at every alignment.

The clock monitor works ahead of the edge-clock gating. A gray counter on the
forwarded clock runs free, with no reset, so it restarts by itself whenever the
clock returns. It steps once every eight edges, which is slower than the ctrl
clock, so each sample through ``sync_bit`` is a valid count. Ctrl counts the
edges seen in each window of 64 ctrl cycles (1.28 us). At 300 MHz a window
holds 384 edges, and a count outside 336 to 432 is a loss, which catches a
stopped clock and a chattering one alike. A clock that stops is caught at the
end of the next window at the latest, at most 1.44 us after it stopped plus a
few cycles of synchronizer delay. The last count is readable at shell
registers 0x006 and 0x007, in multiples of eight edges.

The link status register shows ``lost`` (bit 1) and a retrain count (bits
15:8). The count steps on every entry into the lost state and saturates at
255. ``lost`` is clear after a system reset until the first loss, is set by a
link reset, and clears only when the link is seen up with a good clock.

Retrain sequence
~~~~~~~~~~~~~~~~

On loss the link goes through these steps. The other link and the core run on.

1. Drop the partial frame, set ``link_x_lost`` and force pause from ctrl.
2. Resynchronize the gearing from ctrl: assert ECLKSYNCB STOP, assert CLKDIVF
   RST, release RST while the edge clock is stopped, then release STOP. This
   puts every IDDRX2F of the link in the same phase against SCLK.
3. Wait for the clock monitor to report a good clock and for training words.
   A lane counts as training once it has shown a clean training pattern for
   a whole window at any tap, because with some lane skews no single tap is
   clean on all eight lanes at once. All delays move together 8 taps at a
   time, the narrowest eye that step 4 accepts, so every eye the scan would
   accept holds a detection tap at any skew. A pass dwells four windows at
   each of taps 0, 8 and so on up to 120 and then returns to tap 0. If a
   lane is still missing after four passes, the alignment fails and ctrl
   retrains the link.
4. Scan each lane's DELAYF over its range, find the widest run of taps that
   give a clean training pattern, and set the lane to its centre. A lane
   whose widest run is shorter than 8 taps (200 ps) fails the alignment.
   DIRECTION is tied to 0, so every MOVE adds a tap from the loaded tap 0.
5. Slip bits with the IDDRX2F ALIGNWD input until each lane's nibble is all
   ones or all zeros.
6. Delay each lane by 0 to 3 words so that every lane shows 1111 in the same
   word.
7. Release pause. The sender resumes frames after a whole training period.
8. Lock onto the first header after a training period and check its CRC. The
   first committed frame clears ``link_x_lost``.

Pause must be released before frame sync, because the sender sends nothing but
training while pause is asserted.

The alignment is timed in SCLK cycles of 6.67 ns. A detection window takes 41
cycles, so a detection tap takes 164 cycles and the step to the next one 16
more. A pass over the 16 detection taps therefore takes 2,869 cycles
(19.1 us), and lane detect gives up after 76.5 us. The scan dwells 25 cycles
at each of the 128 taps and takes 22.2 us, and centring, slips and the check
of the deskewed words add at most 3.5 us. The slowest alignment that succeeds
thus takes about 102 us, well inside the 400 us (20,000 ctrl cycles) that ctrl
waits in its alignment step before it retrains the link.


Timing budgets
--------------

Link receive (each link)
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane runs at 600 Mb/s, so a unit interval is 1,667 ps. The forwarded clock
is centred in the eye (ASSUMED), and the per-lane DELAYF removes static skew
between each lane and the clock. The DELAYF has 128 taps of about 25 ps
(nominal, ASSUMED until checked against the data sheet), a range of about
3.2 ns, which is nearly two unit intervals. Skew beyond that is taken out by
the word deskew.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Item
     - ps
     - Status
   * - unit interval
     - 1,667
     -
   * - IDDRX2F setup and hold at the pins (0.320 ns each, GDDRX2 centred)
     - 640
     - technical note figure at 400 MHz, data sheet to confirm
   * - sender data jitter, peak to peak
     - 200
     - ASSUMED
   * - forwarded clock jitter, peak to peak
     - 100
     - ASSUMED
   * - DELAYF quantization after centring (half a tap)
     - 13
     - ASSUMED tap size
   * - residual dynamic skew, sender and board, after training
     - 200
     - ASSUMED
   * - drift of the optimum tap between retrains (temperature, voltage)
     - 150
     - ASSUMED
   * - margin left
     - 364
     -

Static skew is trained out, so only the dynamic terms are charged against the
eye. The sender's lane-to-lane skew (ASSUMED below 500 ps) and the board skew
(ASSUMED below 200 ps) only have to fit inside the DELAYF range and the 3-word
deskew, which they do with room to spare.

RGMII at 1 Gb/s
~~~~~~~~~~~~~~~

RGMII carries 4 bits on each edge of 125 MHz, so each half period is 4 ns.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Receive item
     - ns
     - Status
   * - half period
     - 4.0
     -
   * - PHY output skew, data to RXC, with its internal RX delay of 2.0 ns
     - +/-0.5
     - ASSUMED
   * - board skew, data to RXC
     - +/-0.1
     - ASSUMED
   * - IDDRX1F setup plus hold at the pins
     - 0.64
     - ASSUMED equal to the GDDRX2 figure, data sheet to confirm
   * - margin left (4.0 - 2 x 0.6 - 0.64)
     - 2.16
     -

On transmit we send data with ODDRX1F from tx and TXC from tx90, so TXC leaves
the device 2 ns after the data edges and the PHY's own TX delay is off
(ASSUMED). The PHY is assumed to need 1.0 ns setup and 0.8 ns hold. The ODDRX1F
output skew between data and TXC (ASSUMED +/-0.3 ns) and the board skew
(ASSUMED +/-0.1 ns) leave 2.0 - 0.4 - 1.0 = 0.6 ns of setup margin and
2.0 - 0.4 - 0.8 = 0.8 ns of hold margin.


Host interface
--------------

The host talks to the device over UDP. Register requests go to port 18249,
responses come from port 18249 and results come from port 18250. The device
MAC is 02:00:00:47:48:00 and its IP is fixed at 192.168.1.50. It answers ARP
for its own IP.

Register requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are 12 bytes, big-endian.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Byte
     - Bits
     - Request field
   * - 0-1
     - 16
     - magic 0x4748
   * - 2-3
     - 16
     - tag, chosen by the host
   * - 4
     - 8
     - op (1 read, 2 write)
   * - 5
     - 8
     - 0
   * - 6-7
     - 16
     - word address
   * - 8-11
     - 32
     - write data

The response has the same layout with op | 0x80 in byte 4, the status in byte 5
(0 ok, 1 refused, 2 bad address, 3 not ready) and the read data, or 0, in bytes
8 to 11.

Replay rule
~~~~~~~~~~~

The register bus keeps four saved responses, keyed by source IP, source port
and tag. A request that matches a valid entry gets the saved response and is
not executed again. Reads are executed every time and never saved, and neither
are core writes answered with ``creg_replay`` = 0 (READ and READ-AND-CLEAR) or
any answer with status 3, because those must run again when retried. A
request with an unknown op is answered with status 1 and not saved. A new
saved response replaces the oldest entry. An rx reset or a system reset clears
the valid bits, so tag 0 after reset does not match an empty entry. A core ctrl
reset keeps them, so a host keeps its tags fresh across it.

Register map
~~~~~~~~~~~~

Word addresses 0x0000 to 0x0FFF are the shell's and 0x1000 to 0x1FFF the
core's (``creg_addr`` = address[11:0]). An unlisted address answers status 2. A
write to a read-only shell register answers 1, and a read of a write-only
shell register returns 0 with status 0. In the core window a write to a
read-only address and a read of the command register answer 2.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Shell
     - Access
     - Contents
   * - 0x000
     - ro
     - ID 0x47485354 ('GHST')
   * - 0x001
     - ro
     - version
   * - 0x002
     - ro
     - variant (0 COUNT, 1 SUM, 0xF golden), from the core's ``variant_id``
   * - 0x003
     - ro
     - boot ID (0 variant image, 1 golden), from the core's ``boot_id``
   * - 0x004, 0x005
     - ro
     - link A, link B status: bit 0 up, set by the first frame committed
       after alignment and cleared by a loss, bit 1 lost, bit 2 pause, bit 3
       forwarded clock seen at its frequency by the clock monitor, bits 15:8
       retrain count (see `Loss detection`_)
   * - 0x006, 0x007
     - ro
     - link A, link B clock monitor count, edges per window in multiples of 8
   * - 0x008
     - wo
     - domain reset pulse: bit 0 linka, 1 linkb, 2 sort, 3 bin, 4 rx, 5 tx,
       6 ctrl (core)
   * - 0x009
     - wo
     - retrain request: bit 0 link A, bit 1 link B
   * - 0x010
     - wo
     - flash command ``{opcode[7:0], addr[23:0]}``
   * - 0x011
     - rw
     - flash length in bytes, the bytes that a read, read ID, read status or
       page program moves through the page buffer, at most 256 (a larger value
       answers 1). A length of 0 sends the opcode and the address alone, a
       page program included.
   * - 0x012
     - ro
     - flash status: bit 0 busy, bit 1 last command refused
   * - 0x020-0x05F
     - rw
     - flash page buffer, 64 words, bytes big-endian
   * - 0x060
     - wo
     - reboot: bits 7:0 must equal the current boot ID and bits 15:8 must be
       0x5A
   * - 0x070
     - wo
     - MDIO command: op (29:28, 01 write, 10 read), PHY address (27:23),
       register (22:18), write data (15:0). Another op answers 1.
   * - 0x071
     - ro
     - MDIO busy (31), PHY interrupt, active high (16), read data (15:0)

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Core
     - Access
     - Contents
   * - 0x000
     - wo
     - command ``{opcode[3:0] (31:28), batch[15:0] (15:0)}``, see `Batches`_
   * - 0x001
     - ro
     - batch status: retired state code (31:28), active batch (15:0), other
       bits 0
   * - 0x002
     - rw
     - next bin map shift, 5 bits
   * - 0x003
     - rw
     - next bin map mask, ``BIN_BITS`` bits (reset value all ones)
   * - 0x004
     - rw
     - ``read_first``, first bin of a READ
   * - 0x005
     - rw
     - ``read_count``, number of bins of a READ
   * - 0x006
     - ro
     - core release, 0x0103 in release 1.3, 0x0102 in release 1.2 and 0x0101 in release 1.1 (major
       in bits 15:8, minor in 7:0). Release 1.0 answers status 2 here, so a host tells the two
       releases apart by this word, because the shell's version word is
       frozen at 1.0.
   * - 0x010-0x03F
     - ro
     - batch record of the retired batch, see `Batch record`_
   * - 0x040
     - rw
     - next filter low bound (reset value 0)
   * - 0x041
     - rw
     - next filter high bound (reset value 0xFFFFFFFF)
   * - 0x042
     - rw
     - next filter mode, bits 1:0 (0 off, the reset value, 1 inside, 2
       outside). A write of any other value answers 1 and leaves the
       register unchanged.
   * - 0x043-0x047
     - ro
     - reserved. They read 0, and a write answers 2.

Result packets
~~~~~~~~~~~~~~

Each payload starts with a 16-byte big-endian header.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Byte
     - Bits
     - Field
   * - 0-1
     - 16
     - magic 0x4752
   * - 2
     - 8
     - variant (0 COUNT, 1 SUM)
   * - 3
     - 8
     - flags: bit 0 READ-AND-CLEAR, bit 1 last packet of the read. Bits 7:2
       read 0.
   * - 4-7
     - 32
     - batch number, upper 16 bits zero
   * - 8-9
     - 16
     - first bin of this packet
   * - 10-11
     - 16
     - bins in this packet
   * - 12-13
     - 16
     - packet index, from 0
   * - 14-15
     - 16
     - packet total of the read

The bins follow MSB first with no padding between them. A COUNT bin is 36 bits,
and a full packet has 320 bins (1,440 bytes). A SUM bin is 100 bits (count[35:0]
then sum[63:0]), and a full packet has 112 bins (1,400 bytes). The whole COUNT
table is 103 packets (the last has 128 bins) and the whole SUM table 74 (the
last has 16). A READ starts at ``read_first``, packets carry consecutive bins,
and the last packet is padded with zero bits to a byte.

The result port has no way to withdraw a payload. If a bin, tx or ctrl reset
cuts a read while a packet is being framed, the framer completes that packet
with zero bins and sends no further packets of the read. In SUM the cut can
fall between the two halves of a bin, whose sum bits 49:0 then read 0. The
host sees a series that stops before its last-packet flag. Bit 2 was planned
as an abandoned flag, but the header has already left when the reset is seen,
so it is never set.


Flash and reboot
----------------

The configuration flash is a 128 Mbit SPI part on the configuration bank,
driven through USRMCLK. It holds two images: the variant image (COUNT or SUM)
at address 0 and the golden image at 0x800000. The golden image is a fallback
that can rewrite the variant image in the field, so a failed update never
leaves a board that cannot be reached.

``make flash VARIANT=count`` (or ``sum``) builds the flash image with
``ecpmulti --flashsize 128`` from the two bitstreams. The installed
``ecpmulti`` stops when ``--golden`` is given without an ``--address`` list, so
the two images are placed by one plain run (the golden image as second input at
``--address 0x800000``), and the jump table is taken from a second run with
``--golden``. ``ecpmulti`` writes every image uncompressed behind 256 bytes of
0xFF. The golden image takes about 1.9 MB, and a variant image about 2.2 MB,
because its block RAM contents are written too (COUNT ends at 0x228308 and SUM
at 0x21A9B8 in the release 1.0 images). It sets the multiboot flag in each
image's control word and sets each image's boot address, so the variant image
points at 0x800000 and the golden image back at 0. The jump table is 58 bytes at
0xFFFF00, inside the last 64 KB sector. It holds the preamble and one jump
command (opcode 0x7E) that reads the golden image at 0x800000 with SPI opcode
0x03.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Range
     - Contents
     - Program and erase
   * - 0x000000-0x7FFFFF
     - variant image (primary)
     - allowed
   * - 0x800000-0xFEFFFF
     - golden image
     - refused
   * - 0xFF0000-0xFFFFFF
     - jump table sector
     - refused
   * - 0x1000000 and above
     - outside the part
     - every command refused

The controller accepts only these opcodes: 0x03 read, 0x05 read status,
0x9F read ID, 0x06 write enable, 0x04 write disable, 0x02 page program, 0x20
4 KB sector erase and 0xD8 64 KB block erase. Any other opcode is refused. An
erase at 0x800000 or above is refused, and so is a page program whose address
plus length exceeds 0x800000 or a read whose address plus length exceeds
0x1000000. A refused command sets status bit 1 and sends nothing to the
flash. After every program or erase, and after a ctrl reset, the controller
polls the flash's status register until the write has finished, so busy covers
the whole operation even when a reset falls in the middle of it.

A PROGRAMN pulse from the reboot register loads the image named by the running
image's boot address. The configuration engine falls back to the golden image
through the jump table whenever a load from address 0 fails, for example on a
CRC error in a half-written variant image.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Event
     - Running image
     - Image loaded
   * - power-up
     - none
     - variant image at 0x000000, or the golden image if the variant image
       fails
   * - PROGRAMN pulse
     - variant (boot ID 0)
     - golden image at 0x800000
   * - PROGRAMN pulse
     - golden (boot ID 1)
     - variant image at 0x000000, or the golden image again if the variant
       image fails

A reboot write must name the current boot ID and carry key 0x5A (0x5A00 from
the variant image, 0x5A01 from the golden image), and it is refused while the
flash is busy. Once a reboot is accepted no flash command is taken. The
PROGRAMN pulse is 1,024 ctrl cycles long and starts 65,536 ctrl cycles (1.3 ms)
after the write, so the answer leaves the device first. The configuration
engine cannot be simulated, so these load rules are not verified in
simulation. What can be checked is the built image, and
``tools/check_flash_image.py`` runs on every flash image that ``make flash``
writes. It fails unless all of these hold:

* each image starts 256 bytes into its range (0x000100 and 0x800100) behind
  256 bytes of 0xFF, and no image header appears anywhere else,
* each image is an uncompressed bitstream for the LFE5U-85F whose frame CRCs
  are correct, with the multiboot flag set,
* the variant image ends below 0x800000 and the golden image lies inside
  0x800000-0xFEFFFF, with only 0xFF after each image up to the end of its
  range,
* the variant image's boot address is 0x800000 and the golden image's is 0,
* the jump table at 0xFFFF00 jumps to 0x800000, and the rest of the last
  sector is 0xFF.

``make flash-check-test`` builds a flash image from a small probe bitstream,
checks that it passes, and checks that each bad image listed in
``tests/cases/flash/cases.csv`` fails for its stated reason.

Golden image
~~~~~~~~~~~~

The golden image is the shared shell with a small core in place of the variant
core (``VARIANT`` 15, built with ``GISORS_GOLDEN`` defined so that it takes the
core's instance name). The shell registers read variant 0xF and boot ID 1. The
golden core bins nothing. It keeps one read and write scratch word at core
0x000 (host 0x1000), which a host can use to see the core port answer, and
answers every other core address at once with status 2. It drops every link beat and returns its credit, because a
shell left without credits would stop inside a frame, and a later link reset
would wait for a flush that never comes. The result port stays idle.

Flash read, program and erase and the reboot are shell functions and work as
in the variant image. A field update from the golden image erases and programs
the 64 KB blocks of 0x000000-0x7FFFFF that the new variant image covers, reads
them back, and writes 0x5A01 to the reboot register. The
golden range and the jump table sector refuse program and erase in both images,
so neither image can damage the golden image.


Protocol models and proofs
--------------------------

Two Murphi models settled the bank pipeline and the batch messages before the
RTL was written. They are in the ``murphi`` directory, run with Rumur through
``make -C murphi``, and the notes kept with them (*Murphi models*) give their
sizes, checks and traces in full. The results are in the run records *Bank
pipeline model run* and *Batch message model run*.

Bank pipeline model
~~~~~~~~~~~~~~~~~~~

The pipeline model steps one bank cycle by cycle: the bank FIFO, the pipeline
stages with H1 and H2, both tables with their saturation flags, and the
readout and clear engine. Two links deliver pairs and markers in any order the
distributor could produce, and the host swaps, reads and clears whenever the
batch state allows it. It settled the rules given under `Bin bank`_ and `Seal
and saturation`_: two history registers beyond the five stages, the compare
one stage early with the nearest pair first, no use of the EBR word after a
same-cycle write, a seal only after the drain, readout and clear waiting for
the seal, the zero written one cycle after its read, and a saturation flag set
only when a count is lost.

As committed the model found no counterexample. Four faults were seeded in
copies of it, and each was caught.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seeded fault
     - Caught by
   * - forward compare on the address only
     - invariant "drained table equals the reference"
   * - no forward from H2
     - assertion that the EBR word was used after a same-cycle write
   * - seal without waiting for the drain
     - assertion that the read-modify-write path wrote the retired table
   * - pipeline moving only on a pop
     - deadlock

The model leaves out counts above one per pair, which the forwarding proof
covers, the SUM word, sort and bin resets, duplicate markers and the internal
clear, partial READ ranges, the latency between bank and ctrl, and FIFO
back-pressure. Its check that a forwarding entry of batch N is never used in
batch N+2 has not been seen to fail, because no seeded fault produced that
case.

Batch message model
~~~~~~~~~~~~~~~~~~~

The message model covers the host, the ctrl batch machine, both extracts and
two banks, with the messages between them: host requests through a network
that duplicates them, extract commands and their acknowledgements, pairs and
markers, seal reports, and the bin-side commands. A sort reset or a bin reset
can strike at any point, at most twice in a run. The model runs once with
resets and one request in flight, and once with two requests in flight,
reordered, and no resets. The counterexamples C1 to C8 that it found in
earlier drafts led to the rules in `Rules of the batch protocol`_.

The model leaves out counts and table contents, a ctrl reset (whose limitation
is stated under `Batches`_), link events and the record counters. Reordering
and resets are not checked together, because that state space did not finish
in five minutes.

Forwarding proof
~~~~~~~~~~~~~~~~

``formal/bank_forward.sby`` checks that every word a bank writes equals a
plain read-modify-write of the same pairs. It runs on tables of two address
bits with one watched word, which for COUNT still leaves two blocks in depth.
The tasks ``count_prove`` and ``sum_prove`` prove this for every depth by
k-induction on ``smtbmc`` with z3 at depth 16, and ``formal/run.sh`` runs them
outside CI. The induction holds because the harness also asserts that the
stored word equals the last word written to it, that the reference equals the
newest watched pair in flight (or the stored word), and that nothing is in
flight during the internal clear. Yices is not used, because the installed
version can pass a false property on the 64-bit sum. A read and a write of one
address in the same cycle give the RAM a free word, so the proof cannot depend
on the EBR's read-during-write behaviour. The proof holds ``seal_ready`` high
and leaves out markers, recovery and the readout port.

Head state and lane queue proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/link_head.sby`` proves that the link path's head flags agree with the
pending masks they stand for. ``head_first`` is the lowest set bit of
``head_pending``, ``head_last`` is set exactly when no other pair of that bank
remains, and ``next_last`` is set when ``next_pending`` holds at most one pair.
The clear flags are also checked against the earlier form, which found the
last pair from the masks. The collapse outputs are cut to free inputs, so any
window can reach the window buffer in any cycle, and the take and the reset are
free too. The invariant needs nothing that the cut removes, so it holds on the
whole link path.

``formal/lane_queue.sby`` drives the pair distributor with free head and
FIFO-full inputs. It proves that no lane queue is written while it holds four
pairs, that ``lane_fill`` never exceeds four and that ``lane_count`` never
falls below it, although the count frees a slot a cycle after its pop. In SUM
the ``lane_ready`` flags are asserted equal to the fills that they stand for
in every cycle. Every copy of the second stage must equal what the arbiter
read in the cycle before (both ``lane_ready`` flags, ``full_copy``,
``last_grant`` and both read indices), ``write_valid`` must equal that cycle's
send, and ``write_grant`` the queue it popped.

One freely chosen pair in a freely chosen lane is followed from its push. If
it is popped in cycle t, it must be in ``fifo_wr_data`` with ``fifo_wr_en``
set in t + 1 in COUNT and in t + 2 in SUM, after exactly the pairs queued
ahead of it, so no pair is lost or reordered. In SUM it must also be the pair
that the stage selects in t + 1. ``fifo_wr_en`` must equal the send of one
cycle before in COUNT and of two cycles before in SUM, unless a sort reset
came in between and lost that send. The pair format, the full-flag margin and
progress while a FIFO stays full are not covered.

Both close by k-induction on ``smtbmc`` with z3 for COUNT and SUM
(``head_*_prove`` and ``lane_*_prove`` in ``formal/run.sh``). Each assertion
fails on a planted fault in a copy of the RTL.

``formal/assembler_head.sby`` proves the window assembler's registered skid
head flags. In every cycle in which the skid holds an entry, ``head_marker``
equals the marker bit of the entry at ``skid_read``, and ``head_same`` is set
exactly when that entry is not a marker and its epoch equals ``open_epoch``.
No flush, close, append or marker placement is taken while the skid is empty,
and in every cycle the four decisions equal those decoded from the head entry
directly, as they were before the flags were registered. The held window's
free flag is cut to a free input, so the decisions can stall in any cycle and
the credit count, the held window and the elements drop out. The proof
therefore does not cover ``credit_ok`` and ``held_free``, the held window's
load and clear registers or what a window holds. It closes by k-induction on
``smtbmc`` with z3 for COUNT and SUM (``skid_*_prove``), and each assertion
fails on a planted fault in a copy of the RTL.


Frozen shell
------------

The shell is synthesized once, placed and routed once with COUNT, and then
frozen. COUNT, SUM and the golden image all use that one shell netlist
unchanged and, once the placement is locked, the same shell placement. Three
pieces of the flow hold it there: a separate shell synthesis, a hash check on
the shell netlist, and a placement lock.

Split synthesis
~~~~~~~~~~~~~~~

``make synth`` runs Yosys three times. The shell is synthesized alone with
``synth_ecp5 -nowidelut -top shell`` into ``build/shell/shell.json``. No
variant parameter reaches it, and ``FRAME_WORDS`` keeps its default of 256.
The top and the variant core are then synthesized with ``shell`` as a black
box. The synthesis of the top fails if the shell instance is given another
frame size, and drops the variant parameter from it. A third run reads both
netlists, flattens the shell instance into the top and writes
``gisors.json`` without any optimization. Every shell cell therefore keeps its
name, as ``u_shell.<name>``, in every variant.

No I/O pads are inserted in any of the runs. Every pin of the design belongs to
the shell, and nextpnr creates the pad cells from the top-level ports and names
them after the port (``phy_mdio$tr_io``), so their names do not depend on the
variant either. Pads inserted in a separate shell run would not sit on top-level
ports, and the MDIO tristate would have to move into the shell.

The shell netlist is written without source locations and contains the shell
module alone, so it depends only on the shell sources and the Yosys version.
Two builds give byte-identical files. Nothing is optimized across the seam, and
at commit 80f17e9 COUNT takes 27,962 LUT4, 3,108 CCU2C and 27,989 flip-flops
split against 27,542, 3,111 and 27,964 flat, which is 1.5 % more LUTs.

Every shell flip-flop with a constant D (32 of them) is given its own LUT4 after
synthesis by ``flow/shell_netlist.py tie``. We do this because nextpnr drives
each constant from one LUT for the whole design and packs that LUT with one
flip-flop it feeds, and which flip-flop depends on the whole design. Without
the LUTs the pair was a shell flip-flop in SUM but not in COUNT, and the
placer crashed on the half-locked pair.

After the join, ``flow/shell_netlist.py joined`` checks that every cell of the
shell netlist is present under ``u_shell.`` with the same type, parameters and
port widths, that no other cell carries that prefix, and that the top connects
every shell port at its full width. It lists the shell cells in
``shell_cells.txt`` with a hash of the parameters and a hash of the nets on the
pins (by their shell names), so the lists of two variants can be compared with
``cmp``.

Some core registers are copied once per bank, so that each bank is driven from
a flip-flop beside it. They are both reset copies of every bank FIFO, the reset
and the single-bit controls of every bank port, and the ctrl reset copy of every
seal report crossing. Most groups have equal inputs in every bank, and all
carry ``(* keep *)`` to stop synthesis from merging them. After the join,
``flow/check_kept_copies.py`` looks up every copy in ``gisors.json`` and fails
the build when two banks share a flip-flop, when a copy's flip-flop drives no
load or when a copy cannot be found. A copy is found by the name of the net its
flip-flop drives. Synthesis drops that name for the clear enable and load valid
of the bank port, so those two are found as the flip-flop whose data input is
the named port input and whose reset is the bank's reset copy.

Runs side by side
~~~~~~~~~~~~~~~~~

``make release`` runs ``make full`` for COUNT and SUM at the same time, and a
user may start two ``make full`` runs by hand. No two of their jobs write one
file, because every output has one owner:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Output
     - Owner
   * - ``build/<variant>/`` (netlist, floorplan, device grid, seeds, flash image)
     - that variant's runs alone
   * - ``build/<variant>/pins/``, ``build/golden/pins/``
     - the run that asked for the pin check (``PINS_DIR``)
   * - ``build/shell/``
     - the run that holds ``build/shell/shell.lock``. A run that waited finds
       ``shell.json`` newer than its stamp and writes nothing.
   * - ``build/golden/``
     - the run that holds ``build/golden/golden.lock``, taken by ``make
       golden`` and so by ``make flash``
   * - every content stamp (``*.inputs``)
     - the run that holds the stamp's own lock file. A stamp is replaced only
       when its content changes.

Python is run without writing bytecode, so no two runs write ``flow/__pycache__``.
Release 1.1 regenerated the pin plan into one ``build/pins/`` from both runs,
and one run's ``diff`` read the file while the other was rewriting it.
``tests/flow/test_release_outputs.py`` lists every build path that the dry runs
of ``make full`` for the two variants name, and fails if any outside
``build/shell/`` is named by both. It fails on a shared pin folder
(``PINS_DIR=build/pins``).

Frozen netlist check
~~~~~~~~~~~~~~~~~~~~

``flow/shell_frozen.txt`` is generated by ``make shell-freeze`` and holds the
SHA-256 of the frozen shell netlist and its cell count per type. Every build
compares the shell netlist with it before the join and stops on a difference,
printing the counts that changed. A new Yosys version changes the netlist as
well. ``make shell-freeze`` is run only at the freeze, because after it any
change of the shell would invalidate the placement that COUNT, SUM and the
golden image share.

Placement lock
~~~~~~~~~~~~~~

``flow/shell_lock.txt`` lists every shell cell of the packed design with its
type and BEL. It was written by ``make shell-lock SEED=4`` from seed 4 of a
free-shell COUNT run of the shell 932ca36a (*New shell freeze*, Second
freeze), in which every clock met and every check passed, and it holds 17,264
cells. ``LOCK=1`` is the default. nextpnr runs ``flow/shell_lock.py``
before placement, which binds each listed cell to its BEL at strength LOCKED,
and the placer treats every bound cell as fixed. After routing,
``flow/shell_lock.py check`` fails the seed when a shell cell has moved, is
missing, has changed type or is not in the list. The lock also stops before
placement when a LUT and the flip-flop on its output are locked only in part,
because nextpnr may have packed them as one pair. Pads and edge clock cells
carry a BEL attribute from the constraints, which the lock checks against the
list and then removes, because the heap placer stops on a cell that is bound
twice.

The list uses the names of the packed cells, which are the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cells
     - Name after packing
   * - logic, flip-flops and LUT RAM
     - ``u_shell.<name>``, with a suffix such as ``$CCU2_COMB0`` or
       ``$RAMW_SLICE`` where one cell becomes several
   * - block RAM, PLLs, edge clocks, ``USRMCLK``
     - ``u_shell.<name>``
   * - pads and I/O registers
     - ``<port>$tr_io`` and ``<port>$tr_io$IOL``
   * - global buffers
     - ``$gbuf$<net>``
   * - carry cells added by the packer
     - ``$added[<cell>:<pin>><suffix>:<pin>]<suffix>``

The packer adds carry cells to many shell chains (395 in the shell at commit
80f17e9) and numbers them over the whole design as
``$nextpnr_CCU2C_<n>``, so the number differs between COUNT and SUM. We name
each one after the named cell at the other end of a two-pin net instead, and
the same name is computed from the routed JSON and inside nextpnr.

Three rules let one placement fit every image. The core drives constants
into some shell flip-flops (the variant and boot IDs, and in the golden image
its idle result port), and ``flow/shell_netlist.py seam`` gives each of them a
core-side LUT named ``seam_tie.<flip-flop>``. Those that COUNT has are in the
lock, and one that only another image has is placed in the LUT half of its
flip-flop's slice. Where the lock gives that half to another cell, the LUT goes
into the nearest slice that nothing else uses and its flip-flop takes M. The
golden image needs this for its idle result port and constant answer bits.
The packer pairs a LUT with one of the flip-flops it drives
and feeds the others through M, and its pick depends on the whole design, so
the lock moves each locked flip-flop's data input to DI when its driver sits
beside it and to M otherwise. A global buffer that an image does not need
(clk_bin in the golden image, which only a few shell flip-flops use) is
skipped.

``FLOORPLAN=1`` (the default) adds the floorplan script. The floorplan and the lock run as
one pre-place script, which ``flow/shell_lock.py chain`` writes so that it runs
the floorplan first and the lock last. The lock releases any earlier binding
of a locked cell before it binds, so a floorplan never moves a shell cell. A
core cell that the floorplan has bound on a locked BEL stops the run.

Checks of a routed seed
~~~~~~~~~~~~~~~~~~~~~~~

A seed passes only when nextpnr finishes normally and every check below passes
on its routed design. Each check fails when its input is missing or cannot be
read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails on
   * - ``flow/check_timing.py``
     - a clock below its target in ``report.json``, a clock missing from the
       report, and in ``pnr.log`` any hold violation, error line, unconstrained
       path or allow-fail option
   * - ``flow/check_cdc.py``
     - a crossing of `Clock crossings`_ over its bound, missing, or not in the
       table. The golden image is checked with ``--image golden``, which keeps
       the shell's rows and leaves out the variant core's
   * - ``flow/check_inputs.py``
     - an input pin of a primitive (I/O, clock, block RAM, LUT RAM, PLL,
       ``USRMCLK``, and the LUT, carry and flip-flop pins that a slice uses)
       that is undefined, unconnected, or has no route in the routed design
   * - ``flow/shell_lock.py check``
     - a shell cell off its locked BEL, and a core cell in a shell region

``make full`` runs the committed seed and three others side by side and writes
each seed's exit status, checks included, to ``build/<variant>/seed<n>/status``.
Its summary counts a seed only when that status is 0, its clocks meet and its
log and crossing results pass, and it fails unless the committed seed and at
least one other are counted. The shell synthesis ties every undefined constant
to 0 and runs ``flow/check_inputs.py`` on the shell netlist before the freeze
check.

nextpnr-ecp5 0.11.1 gives global networks 0 to 7 to the clocks that feed block
RAM, PLL or edge clock pins and leaves any further such clock without a route
and without a message, while its timing report still gives figures for it. The
joined netlist therefore keeps the oscillator and both forwarded clocks off the
global network (``noglobal``), which leaves eight global clocks: sort, bin,
ctrl, tx, tx90, rx and both link SCLKs. ``flow/check_inputs.py`` is the check
that finds an unrouted clock pin.


Floorplan
---------

Every placement starts from a pre-place script that ``flow/floorplan.py``
writes from the synthesized netlist::

   python3 flow/floorplan.py $(OUT)/gisors.json --layout middle --bank-fill 0.2 --out $(OUT)/floorplan_place.py --report $(OUT)/floorplan.txt

SUM uses ``--bank-fill 0`` instead (see Regions). nextpnr runs the script with
``--pre-place``, ahead of the shell lock when both are used. The script
binds every DP16KD to a chosen site, creates a few rectangular regions and
constrains each grouped logic cell to its group's region. Without it the
static placer spent 30 to 40 minutes legalizing block RAM when it chose the
sites itself, and without a floorplan HeAP's placements did not route. The generator reads the
device grid from nextpnr's Python API, so the only coordinates typed in by
hand are those of the shell regions.

Coordinates are nextpnr's tile grid, with X counting columns from the left and
Y counting rows from the top. Logic tiles cover X 2 to 124 and Y 2 to 93, the
multipliers take rows 10, 34 and 58, and rows 22, 46, 70 and 82 each hold 52
EBR sites in groups of four. The link pins are at Y 47 to 65 (link A at X 0,
link B at X 126) and the RGMII pins at X 47 to 65 on the top edge.

Groups
~~~~~~

A cell belongs to a group by its hierarchical name. The rules are tried in the
order of the table and the first match wins, which is why the link control
rows come before the link rows. The region columns give what the Makefile's
floorplan command makes of each group in each variant.

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - Group
     - Cells
     - Region (COUNT)
     - Region (SUM)
   * - link control A, B
     - ``u_shell.u_link_a.u_logic.u_ctrl``, ``u_shell.u_link_b.u_logic.u_ctrl``
     - none
     - none
   * - link A, link B
     - the rest of ``u_shell.u_link_a`` and ``u_shell.u_link_b``
     - link A, link B
     - link A, link B
   * - host
     - ``u_shell.u_host_if``
     - host
     - host
   * - front A, front B
     - ``u_input``, ``u_extract`` and ``u_assembler`` of
       ``u_core.u_sort.u_path_a`` and ``u_core.u_sort.u_path_b``
     - link path A front, link path B front
     - core
   * - back A, back B (only with ``--back-halves``)
     - ``u_core.u_sort.u_path_a`` and ``u_core.u_sort.u_path_b`` without the
       front and the sort network ``u_sort``
     - not formed
     - not formed
   * - sort A, sort B
     - the rest of ``u_core.u_sort.u_path_a`` and ``u_core.u_sort.u_path_b``
     - core
     - core
   * - distributor
     - ``u_core.u_sort.u_distributor``
     - core
     - core
   * - returns
     - ``u_core.g_bank[n].u_port.ret_rd_data_LUT4...``
     - core
     - core
   * - core reset
     - the top-level flip-flops ``rst_bin_TRELLIS_FF_Q`` and
       ``rst_sort_TRELLIS_FF_Q``
     - core
     - core
   * - bank n
     - ``u_core.g_bank[n]`` and the bank FIFO ``u_core.u_sort.g_bank[n]``
     - bank n
     - core
   * - core
     - the rest of ``u_core`` (readout, readout FIFO, framer, batch control,
       registers, command crossings)
     - core
     - core

A group keeps a region of its own only when an option asks for one. The front
boxes come with ``--link-fronts`` and the bank regions with a bank fill above
0, and the Makefile gives both to COUNT only. ``--sort-halves`` would give
sort A and sort B a half of the die each, ``--back-halves`` would hold only
the back ends in those halves, ``--distributor-box`` would hold the
distributor at the centre of the bank rows and ``--centre-resets`` would give
the core reset a box there too, but neither variant uses them. Every group without a region is merged into the core, except that the
fronts without ``--link-fronts`` are merged into their sort path first. The
link control groups are shell cells and have no region, so they stay
unconstrained. With them stay the shell cells that neither match a rule nor
win a vote, most of them the LED and PHY reset logic. The floorplan report of
either variant counts 619 LUT4s (a CCU2C as two) and 195 flip-flops left
unconstrained.

Yosys names many cells after the net they drive, so a name can carry the path
of an unrelated instance. Cells without a group, and cells that only match the
core rule, therefore take a vote among their neighbours on nets of up to 16
pins. A cell joins a group when more than half of its grouped neighbours
belong to it, and the vote is repeated up to six times so that a group can
spread along a chain of such cells. The core reset group never wins a vote,
and a block RAM always keeps the group of its name. Cells still without a
group in the packed design, most of them created by the packer, vote again in
the pre-place script, where the largest group wins. A carry chain, a wide
multiplexer, a distributed RAM and a LUT with the flip-flop on its DI input
are each placed as one cluster, so all their cells are given the group that
most of the cluster's grouped cells have. Without this step HeAP stopped with
no legal location for a cell whose cluster spanned two regions.

Three groups exist because the naming rule misleads. The host's register read
multiplexer contains LUTs named after link status nets, and when the link
control cells were held in the link strips the ctrl path crossed the die three
times (47 MHz). The readout's OR of the eight bank returns carries the name of
one bank (bank 0 in the COUNT netlist of release 1.1), and without its own
rule it would be held in that bank's region. No SUM cell matches the returns
rule. The two core reset flops were once top-level cells that the vote put in
the host region, so their nets started at the top of the die. They are shell
cells now (``u_shell.rst_bin_TRELLIS_FF_Q`` and
``u_shell.rst_sort_TRELLIS_FF_Q``), and the core reset rule matches no cell of
either variant.

A flip-flop whose output net loses its name in synthesis is named from a
neighbour instead, and the vote cannot correct a name that matches a bank
rule. When COUNT had SUM's lane and write flags, they came out named after
bank 0's FIFO full flag, the floorplan held them in bank 0's region at the top
of the core, and the lane pop loop crossed the core twice on every seed
(*Release run of 1.2*).

Block RAM sites
~~~~~~~~~~~~~~~

Every DP16KD is bound to a site before placement. The link FIFOs take the two
sites at each end of row 46, the row nearest the link pins (X 4 and 6 for link
A, 118 and 120 for link B). The four sites of row 22 nearest the centre column
(X 63) go to the host's ring buffer (58, 60) and the readout FIFO (62, 64).
The shell lock binds the shell's four RAMs again after the floorplan, to the
same sites.

Each bank takes a run of consecutive free sites on one row. Its RAMs take
them in the natural order of their names, which puts the bin tables first and
the bank FIFO last. A COUNT bank holds 17 EBR (16 table RAMs and a FIFO) and a
SUM bank 14 (12 and 2).

A core RAM never takes a kept-out site, and that decides how many banks a row
can hold. With ``KEEP_OUT=regions`` rows 46 and 70 cross both link strips (Y
34 to 79), which take 8 of their 52 sites on the left (X 4 to 19) and 7 on the
right (X 107 to 120). The 37 sites left between the strips hold two banks of
either variant but not three (51 sites in COUNT, 42 in SUM). The banks are
therefore placed one on row 22, two on each of rows 46 and 70 and three on row
82, whose 52 sites are all free (``--bank-rows 22:1,46:2,70:2,82:3``). With
``KEEP_OUT=tiles`` only the link FIFOs' own sites are kept out on row 46, and
the 48 sites beside them are too few for three COUNT banks, so the default
there is two banks on row 46 and three on each of rows 70 and 82
(``46:2,70:3,82:3``). ``--bank-rows`` and ``--link-row`` change the rows.

A row's banks take, in bank order, one block of free sites, the block whose
middle is nearest the centre column. On row 22, for example, the host and
readout sites split the free sites into X 4 to 55 and X 69 to 120, 24 sites
each. The best 17-site block of the left run (X 19 to 55) centres on X 37 and
that of the right run (X 69 to 105) on X 87, so COUNT's bank 0 goes to the
right, most of it below the host region (X 29 to 96).

.. list-table:: Block RAM sites with ``KEEP_OUT=regions``
   :header-rows: 1
   :widths: 22 10 34 34

   * - RAM
     - Row
     - COUNT sites (X)
     - SUM sites (X)
   * - link A FIFO
     - 46
     - 4, 6
     - 4, 6
   * - link B FIFO
     - 46
     - 118, 120
     - 118, 120
   * - host ring buffer
     - 22
     - 58, 60
     - 58, 60
   * - readout FIFO
     - 22
     - 62, 64
     - 62, 64
   * - bank 0
     - 22
     - 69 to 105
     - 69 to 98
   * - bank 1
     - 46
     - 24 to 60
     - 31 to 60
   * - bank 2
     - 46
     - 62 to 100
     - 62 to 93
   * - bank 3
     - 70
     - 24 to 60
     - 31 to 60
   * - bank 4
     - 70
     - 62 to 100
     - 62 to 93
   * - bank 5
     - 82
     - 6 to 42
     - 15 to 44
   * - bank 6
     - 82
     - 44 to 82
     - 46 to 78
   * - bank 7
     - 82
     - 84 to 120
     - 80 to 109

With ``KEEP_OUT=tiles`` banks 0 and 1 take the row 46 sites that the table
gives for banks 1 and 2, banks 2 to 4 take the row 70 sites that it gives for
banks 5 to 7 on row 82, and banks 5 to 7 stay where they are. The floorplan
report lists every group's sites (``EBR bank0: row 22, x 69 71 73 ...``), and
the generator stops if a group has more RAMs than sites or a RAM is left
without a site.

Regions
~~~~~~~

The shell regions are fixed rather than sized from the netlist, because COUNT,
SUM and the golden image must leave the same room to one shell placement. They
are loose (35 % full for the link strips and 38 % for the host), so the placer
can still shorten the paths between shell and core. The three boxes are
defined once, as ``SHELL_REGIONS`` in ``flow/shell_lock.py``, and the
floorplan, the lock check and the placement picture all read them from there.

No core cell may take a tile that holds a locked shell cell. There are 1,858
such tiles: 905 in the host region, 484 in link A, 349 in link B and 120
outside the regions (link control, clock and reset). A core cell in one of them
would share a locked slice and its local routing with the shell. By default
the core is kept out of the whole shell regions (``KEEP_OUT=regions``), which
costs it 1,512 more tiles beside the link ports. Before the two links' key
extract command registers were kept apart, three floorplans under that rule
each left a seed of COUNT or SUM short of the sort clock (*Place and route
with the core kept out of the shell*), and ``KEEP_OUT=tiles`` keeps the core
out of the shell's own tiles only. Release 1.1 closes under the whole-region
rule (*Release run of 1.1*). The
golden image keeps its core in one box of the core area
(``flow/golden_place.py``), and its lock check uses the whole-region rule
too.

Every region of a core group is its box without the kept-out tiles. nextpnr's
Python API creates only rectangular regions, so the floorplan script starts
each one as an empty rectangle and adds the remaining BELs one at a time with
``ctx.addBelToRegion``. The core region is the whole die without the kept-out
tiles. Every core cell is bound to an EBR site or constrained to a core-side
region, including the top-level cells named after top-level nets (the register
port and the pause logic), the packer's constant drivers and SUM's banks. A
cell only joins the group of its neighbours on its own side of the seam, and
the script stops if a cluster holds cells of both sides or a core cell is left
without a region.

In COUNT each link path's input, key extract and window assembler are kept in
a box 20 columns wide beside their link strip, centred on the link FIFO row and
sized for 35 % fill (``--link-fronts``). Without these boxes the placer often
put a path's sorter and assembler on the far side of the die from its link
port, and the key extract's skid and SWAP decision or the assembler's
held-window load then ran over 40 to 80 columns. SUM stays in the strict
legalizer with the boxes, as it does with bank regions, so it has none.

Each bank region spans the columns of its RAM run and straddles its row, sized
for 20 % fill of the larger of the LUT and flip-flop counts (a DPR16X4 counts
as four LUTs, a CCU2C as two), and grows downwards for the tiles it loses to
the shell. A bank region holds 13 flip-flop control sets (bin and sort clock,
each with several resets and synchronous clears), which cannot share a slice.
At 35 % the strict legalizer failed on two of four COUNT seeds. At 25 % it
stayed in it until stopped (20 and 54 minutes) on one seed in each of two
release 1.3 netlists, and both legalized at once at 20 % (*Release runs of
1.3*). Without bank regions a
bank's pop logic could split across the core and miss the bin clock (*COUNT
place and route*, runs 7 to 9).

.. list-table:: Regions of COUNT with ``KEEP_OUT=regions``
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - X
     - Y
     - Fill
   * - link A
     - 2 to 19
     - 34 to 79
     - 35 %
   * - link B
     - 107 to 124
     - 34 to 79
     - 35 %
   * - host
     - 29 to 96
     - 2 to 21
     - 38 %
   * - link path A front
     - 20 to 39
     - 30 to 64
     - 35 %
   * - link path B front
     - 87 to 106
     - 30 to 64
     - 35 %
   * - bank 0
     - 69 to 106
     - 23 to 35
     - 20 %
   * - bank 1, bank 2
     - 24 to 61, 62 to 101
     - 40 to 53 (bank 2 to 52)
     - 19 %
   * - bank 3, bank 4
     - 24 to 61, 62 to 101
     - 64 to 77 (bank 4 to 76)
     - 19 %
   * - banks 5 to 7
     - 6 to 43, 44 to 83, 84 to 121
     - 76 to 90 (bank 6 to 88)
     - 19 %
   * - core
     - 2 to 124, without the shell regions
     - 2 to 93
     - 34 %

The fill of the core region counts only the cells that no other region takes.
Everything placed in the core, the bank and front regions included, fills 48 %
of its 7,651 tiles for COUNT, and SUM, whose core cells all take the core
region, fills 54 %. With ``KEEP_OUT=tiles`` the core has 8,638 tiles (41 % and
47 %) and the banks take the rows given in `Block RAM sites`_. The generator stops if two groups are given one EBR site, if a
core RAM site is kept out, if a bank run would be split, if a row has no run
of free sites for its banks, or if any region other than the core would be
more than 80 % full.

After routing, ``flow/shell_lock.py check`` reads the tile of every placed core
cell from its BEL and fails the seed if any lies in a kept-out tile, printing
the count per region and the first five cells of each. A core cell without a
tile location, or a routed design without core cells, also fails the check.
With ``KEEP_OUT=tiles`` it also prints how many core cells share the shell
regions, for example::

   shell_lock: none of 52508 core cells of build/count/seed1/routed.json is placed in a tile that holds a shell cell (1858 tiles)
   shell_lock: 4083 core cells share the shell regions (link_a 832, link_b 2961, host 290)

On seed 1 of the floorplan before (commit e4d6749), which kept no core cell out
of the shell, the check found 4,840 COUNT and 4,646 SUM core cells in the shell
regions, and 227 and 211 in tiles that hold a shell cell.

SUM is placed with ``--bank-fill 0``, which leaves its banks free in the core
region beside their RAM runs. With bank regions the strict legalizer stopped
with "Unable to find legal placement for all cells", because the core region
covers the bank boxes. The static placer's solver ignores regions, so core
cells legalize into the boxes first and close their tiles to the bank's single
flip-flops, since a tile takes flip-flops of one clock and reset only. SUM's
banks have 6,191 such flip-flops against COUNT's 2,594, so only SUM ran out of
tiles. ``--reserve-banks`` takes the bank boxes out of the core region and
legalizes SUM in minutes, but every SUM run with reserved boxes routed far
more slowly than without bank regions, and none had finished when release 1.2
was made, so SUM keeps ``--bank-fill 0`` (*SUM place and route with bank regions*).

SUM also leaves its link paths and its distributor free. With the core
release word of release 1.3 the committed seed's distributor was drawn towards
link B's side and pulled link A's collapse and window buffer across the die
into link B's sort network, where the router stopped converging with about
17,500 arcs left. Holding the paths in halves, whole or only their back ends,
routed every seed but missed sort and tx on all of them, because synthesis
merges the two links' acknowledgement crossings' reset logic into one LUT,
whose net then spans the die, and the result framer was pushed along the host
strip. A distributor box at the centre of the bank rows (X 43 to 84, Y 45 to
84, 35 % fill) met every clock on the committed seed but missed tx on two
others, on the same framer paths (*Release runs of 1.3*, Attempts with the
release word 0x0103).

Placer
~~~~~~

A small test design (four counters, two 512 x 36 RAMs) was placed with each
placer of nextpnr-ecp5 0.11.1 and a pre-place script that constrained three
groups to regions with ``ctx.createRectangularRegion`` and
``ctx.constrainCellToRegion``, bound one DP16KD and one LUT with
``ctx.bindBel`` (strength user), and set the ``BEL`` attribute on another
DP16KD and LUT. The Python cell object has no writable region, so
``constrainCellToRegion`` is the only route to a region.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Placer
     - Regions
     - DP16KD bound
     - DP16KD ``BEL``
     - LUT bound
     - LUT ``BEL``
   * - heap
     - kept (370 of 370 cells)
     - kept
     - kept
     - crash
     - crash
   * - static
     - kept (370 of 370)
     - kept
     - kept
     - kept
     - kept
   * - sa
     - kept (370 of 370)
     - kept
     - kept
     - moved
     - moved

HeAP aborts with ``std::out_of_range`` (``dict::at()``) after placing the
constrained cells when a LUT is bound or carries ``BEL``. The annealer places
such a LUT first and then moves it while legalizing relative constraints. The
floorplan therefore binds only block RAMs and leaves logic to regions.

With every region at 68 % fill, HeAP stopped after 19 iterations with "Unable
to find legal placement for all cells", and the static placer stayed at about
23 % LUT overlap for 20 minutes. Most cells are in clusters, and the strict
legalizer never rips up a clustered cell, so a crowded region leaves it no
room. With the loose regions and every DP16KD bound, the static placer starts
at 0 % RAM overlap and legalizes COUNT within a few minutes, followed by 3 to
4.5 minutes of annealing. A whole run takes 9 to 11 minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 16 16 16

   * - Clock
     - Target (MHz)
     - Earlier floorplan, HeAP (MHz)
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Seed 3 (MHz)
   * - sort
     - 125
     - 112.79
     - 111.30
     - 119.76
     - 119.59
   * - bin
     - 93.75
     - 71.90
     - 92.71
     - 90.06
     - 96.22
   * - ctrl
     - 50
     - 58.22
     - 89.62
     - 89.33
     - 89.49
   * - tx
     - 125
     - 133.01
     - 135.39
     - 144.05
     - 136.78
   * - rx
     - 125
     - 188.43
     - 191.46
     - 174.52
     - 181.85
   * - link A SCLK
     - 150
     - 149.16
     - 163.67
     - 169.95
     - 168.41
   * - link B SCLK
     - 150
     - 159.49
     - 162.58
     - 165.18
     - 176.34

The seed columns hold the core reset flops in the host region. The
generator's default keeps them in the core region and was run once (seed 3),
giving sort 128.82, bin 89.66, ctrl 91.23, tx 126.49, rx 178.16 and link
SCLKs 159.03 and 175.62 MHz, so only bin missed. The earlier floorplan's run
was made on an older netlist. With seed 3 of the table only sort misses, and
hold is met in every run. The seeds of one layout differ as
much as the layouts tried, which the run record *COUNT place and route with
the middle floorplan* lists. Holding the link control in the strips gave the
best sort and bin of one seed (123.33 and 94.80 MHz) but cost ctrl (47 MHz).

The remaining misses are set by the RTL, and the floorplan only shortens
them. The bin path runs from ``rst_bin`` through one shared LUT
(``u_core.u_bin_cmd.dst_side_rst``) and six levels of a bank's pop logic into
a clock enable, with 8.7 to 10.6 ns of routing in 10.6 to 12.2 ns, so each bank
needs its own registered copy of that reset. Holding the reset flops at the
centre of the bank rows (``--centre-resets``) only moved the start of the path
to another input of the shared LUT. ``rst_sort`` reaches the bank
FIFOs in the same way. The sort path runs from the distributor's lane push
logic through eight LUT levels into a sort path's ``head_idle``, and a
register in that backpressure path would remove it. Sort regions did not help
(112 to 118 MHz with them, 111 to 123 MHz without).

.. figure:: ../runs/pnr-count-floorplan2.png

   COUNT placed with the middle layout (seed 3): link A red, link B orange,
   host blue, sort domain purple, banks green, the rest of the core cyan.


Implementation results
----------------------

The units below have been placed and routed out of context on the
LFE5U-85F-8BG756 (speed 8). The figures are estimates for each unit and not
sign-off results, and each is taken from the run record named with it. The
whole device is placed and routed in *COUNT place and route*, *SUM place and
route* and *Golden image place and route*.

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - Unit and clock
     - Target
     - Result
     - Run record
   * - link receiver, SCLK
     - 150 MHz, aim 200 MHz
     - 167.1 and 184.8 MHz (seeds 1, 2). The aim was missed.
     - *Out-of-context run of the link receiver*
   * - link receiver, sort side
     - 125 MHz, aim 200 MHz
     - 201.8 and 214.1 MHz
     - *Out-of-context run of the link receiver*
   * - ``bin_bank``, COUNT and SUM
     - 93.75 MHz, run at 125 MHz
     - 145.5 and 137.1 MHz (seed 1), 16 and 12 EBR per bank
     - *Out-of-context timing of bin_bank*
   * - ``host_if``, rx, tx and ctrl
     - 125, 125 and 50 MHz
     - at least 132.5, 136.7 and 97.6 MHz over seeds 1 to 4
     - *Out-of-context timing of host_if*
   * - sorter, COUNT and SUM
     - 166 MHz
     - at least 251.4 and 193.1 MHz over seeds 1 to 3
     - *Out-of-context runs of the sort network*
   * - sort-domain data path, COUNT
     - 125 MHz
     - best 113.2 MHz. The target is missed.
     - *Out-of-context runs of the sort network*
