==========================
Apalis-DMX specification
==========================

Apalis-DMX is the receive deskew and ODU demultiplexer of one 800G FlexO port. It takes the
eight 128-bit lane streams that the FEC decoders deliver, finds the FlexO frame in each, removes
the skew between the eight FlexO instances, puts the instances in instance order and splits the
OTUC8 payload into up to 32 lower-order ODUs. Every 16-byte block leaves the south edge with a
5-bit tributary ID and a flag that marks it as data or stuff. The framer chip carries two copies,
one per line port.

The design is built on the ASAP7 kit at 1.0625 GHz (941.176 ps). It consists of four copies of one
hardened partition, ``dmx_lane_pair`` (instances ``u_pair_0`` to ``u_pair_3`` from west to east),
and a top level, ``apalis_dmx``, that holds the spine (``dmx_spine``, instance ``u_spine``), the
channel repeaters, memory BIST and scan. Partition ``u_pair_p`` carries lanes 2p and 2p+1. The
ports and registers are given in the Apalis-DMX interface specification.

Data flow
=========

Each lane runs through the same chain inside its partition: input register, frame search,
frame lock, multiframe lock, aligning shifter and deskew write into four 256x64 single-port SRAM
macros. The spine reads all eight lanes' buffers with one address in the same cycle, reorders the
lanes by instance ID, finds the OTUC frame in each logical lane, assigns every payload block to
its tributary slot and decodes GMP.

::

   each lane, in dmx_lane_pair
     lane_data -> input register -> frame search -> frame lock -> multiframe lock and IID
       -> aligner -> deskew write -> 4 collars and macros -> read-data register
       -> 2:1 word select -> partition output register

   dmx_spine
     partition output registers -> spine input register -> lane-reorder crossbar
       -> south output register
     deskew read control -> read address to all four partitions
                         -> side pipeline (slot, tributary, GMP) -> south output register

The lanes are valid-only. A word with ``lane_valid`` low is absent, so nothing in the lane
advances on it, and there is no back-pressure.

Frame and payload format
========================

FlexO frame
-----------

The FlexO frame after FEC decoding is 128 rows of 5140 bits (ITU-T G.709.1, Flexible OTN
short-reach interfaces, clause 8.1). That is exactly 5140 words of 128 bits, so the bit offset of
the frame in a lane stream repeats every frame. Words are numbered w = 0 to 5139 from the word
that starts with the alignment marker area. Bit 127 of a word is the first bit on the line.

.. list-table:: FlexO frame as words
   :header-rows: 1
   :widths: 20 20 60

   * - words
     - bits
     - content
   * - 0 to 7.5
     - 960
     - alignment marker area, frame alignment pattern at word 0 bits [127:80]
   * - 7.5 to 10
     - 320
     - PAD, ignored
   * - 10 to 14
     - 640
     - overhead, MFAS at word 10 bits [127:120], IID at word 10 bits [119:112]
   * - 15 to 5139
     - 5125 x 128
     - payload, carrying the OTUC

Frame alignment pattern
-----------------------

The alignment marker area interleaves 10-bit parts of the four logical-lane markers am0 to am3
(ITU-T G.709.1, clause 9.1.1, Table 9-1). The first 24 bits of every marker are the common marker
bytes CM0, CM1 and CM2, which are 59, 52 and 64 (hex, most significant bit first). Bits 0 to 19 of
every marker are therefore fixed, and the first 80 bits of the area are four copies of marker bits
0 to 9 (0101100101) followed by four copies of bits 10 to 19 (0100100110). The design matches the
first 48 of these bits::

   0101100101 0101100101 0101100101 0101100101 01001001  =  48'h5956_5595_6549

The bit string is the definition, and the hex value follows from it. The rest of the marker area
and the PAD carry nothing the design uses. The testbench fills the rest of the marker area with
pseudo-random bits, because the marker table beyond the common bytes is not needed here, and the
PAD with zeros.

Bit offset
----------

The lane words arrive at any bit offset from 0 to 127. The design looks at a 256-bit window made of
the previous valid word (upper half) and the current valid word (lower half). At offset o the
aligned word is ``window[255-o -: 128]``, and the frame alignment pattern is found at offset o when
``window[255-o -: 48]`` equals 48'h5956_5595_6549. For example, at offset 0 the aligned word is the
previous word itself.

Overhead
--------

The design interprets two overhead fields, both in word 10:

* MFAS, bits [127:120], which counts the frames of the 256-frame multiframe (ITU-T G.709.1,
  clause 9.2.1),
* IID, bits [119:112], the FlexO instance ID (ITU-T G.709.1, clause 9.2.3).

The recommendation places these fields at its own byte positions in the overhead. The design uses
the positions above instead and reads the IID in every frame. All other overhead is ignored.

Multiframe and lane position
----------------------------

A multiframe is 256 frames, or 256 x 5140 = 1,315,840 words. While in multiframe lock a lane knows
its position in the multiframe::

   P = (MFAS x 5140 + w) mod 1,315,840

1,315,840 = 512 x 2,570 is a multiple of 512. The low nine bits of P therefore run on without a
jump across the MFAS wrap from 255 to 0, and the same row address holds the same multiframe
position in all eight lanes. One read address can serve every lane.

OTUC in the FlexO payload
-------------------------

An OTUC8 is carried as eight OTUC slices, one per FlexO instance (ITU-T G.709.1, clause 10,
mapping of OTUCn into n FlexO instances). The payload blocks of a FlexO frame, words 15 to 5139 in
order, carry a continuous stream of OTUC frames. An OTUC frame is 4 rows of 3824 bytes (ITU-T
G.709, Interfaces for the optical transport network, clause 11.3), which is 239 blocks of 16 bytes
a row and 956 blocks a frame. Block 0 of each row holds the OTUC, ODUC and OPUC overhead, and
blocks 1 to 238 are OPUC payload. Since 5125 mod 956 = 345, the OTUC frame starts 345 blocks later
in each FlexO frame, so the spine has its own OTUC framer for each logical lane.

The OTUC frame alignment signal is the OTU FAS, bytes F6 F6 F6 28 28 28 (ITU-T G.709, clause
15.6), at bits [127:80] of the row-0 overhead block. The design lays out the rest of the overhead
block as follows, with bytes numbered 0 to 15 from bit 127 (byte b is bits [127-8b -: 8]).

.. list-table:: OTUC overhead block as used by the design
   :header-rows: 1
   :widths: 15 20 65

   * - row
     - byte
     - content
   * - 0
     - 0 to 5
     - FAS
   * - 0
     - 6
     - OTUC MFAS, not used
   * - 0
     - 7
     - OMFI, OPUC multiframe indicator, 0 to 19
   * - 0, 1, 2
     - 15
     - JC1, JC2, JC3
   * - 0, 1, 2
     - 14
     - JC4, JC5, JC6

This is a project layout. ITU-T G.709 places OMFI and the justification control bytes in its own
positions (clause 20) and protects Cm with a CRC. All other overhead bytes are ignored.

OPUC tributary slots
--------------------

Each OPUC is divided into 20 tributary slots of 16-byte blocks, which interleave over an OPUC
multiframe of 20 OTUC frames numbered by OMFI (ITU-T G.709, clause 20). The payload block index
within the OTUC frame is ``pb = row x 238 + (col - 1)``, from 0 to 951. In the frame with OMFI f the
OPUC tributary slot of block pb is::

   s = (f x 952 + pb) mod 20 = (12f + pb) mod 20

and the OTUC8 slot of logical lane j is 20j + s, from 0 to 159. Every slot gets 952 blocks in each
OPUC multiframe (20 x 952 / 20). For example, in the frame with OMFI 1, payload block 0 of logical
lane 2 is in slot 40 + 12 = 52.

.. _gmp-rules:

GMP
---

GMP (ITU-T G.709, Annex D, generic mapping procedure principles) is decoded per tributary t with a
period of one OPUC multiframe, which starts at the row-0 overhead block of the OTUC frame with OMFI
0. A tributary with ``TRIB_SLOTS[t]`` = n slots has ``P_t = 952 x n`` server blocks a period. The
server blocks of t are the payload blocks of its valid slots, counted from 1 at the period start in
output order, cycle by cycle and within a cycle in logical lane order 0 to 7. Server block j is
data when ``(j x Cm) mod P_t < Cm``. The decoder keeps a running remainder, which is cleared at each
period start::

   acc := (acc + Cm) mod P_t        block is data when the new acc < Cm

Up to eight blocks of one tributary can fall in one cycle, so the decoder adds up to 8 x Cm in a
cycle. For example, with n = 1 (P = 952) and Cm = 476 every second block is data, starting with
block 2.

In the OTUC frame with OMFI f, the justification control bytes of logical lane j carry the Cm of
the tributary mapped at slot 20j + f, if that slot is valid::

   Cm = {JC1, JC2, JC3}[23:6]            (18 bits)
   check passes when {JC4, JC5, JC6} == ~{JC1, JC2, JC3}

The JC bytes of an invalid slot are ignored and set no alarm.
A Cm is accepted when its check passes and Cm <= P_t. It becomes
the next Cm of t, and at the next period start the next Cm becomes the active Cm. If a tributary has
several slots, every slot's Cm is taken and the last one read in the period wins (OMFI order, then
logical lane order). A period in which no Cm was accepted leaves the active Cm unchanged. A
tributary with no valid active Cm has all its blocks marked stuff.

Simplifications
---------------

The design makes these simplifications of the recommendations, and the testbench generates its
stimulus to match them:

* Only MFAS and IID of the FlexO overhead are interpreted, at the positions given above.
* The OTUC overhead block uses the project layout above for FAS, OMFI and JC1 to JC6. Nothing else
  in it is read.
* Cm is 18 bits and is checked by its complement in JC4 to JC6, not by the recommendation's CRC.
* The OTUC slices must be frame aligned after deskew, as ITU-T G.709 requires of the OTUCn slices.
  The spine does not deskew the OTUC frames among themselves.
* After OTUC lock, OMFI is counted by the framer, and received OMFI values are not checked.

Partition units
===============

Frame search (``dmx_frame_search``)
-----------------------------------

The search compares the window with the pattern at ``SEARCH_WIDTH`` offsets in each valid word.
With ``SEARCH_WIDTH`` = 128 every offset is searched in every word. Below 128 the offsets are
searched in groups of ``SEARCH_WIDTH``, one group for each frame period of 5140 valid words, so the
first match can take up to 128 / ``SEARCH_WIDTH`` - 1 frame periods (4.84 us each at full rate)
longer. When several offsets match in one
word, the lowest offset wins.

Frame lock (``dmx_frame_lock``)
-------------------------------

The lane starts hunting. A match at offset o makes that word a candidate word 0. When the pattern
is found again at the same offset exactly 5140 valid words later, the lane goes in-frame, and the
frame that starts there is its first in-frame frame. Other matches before that word are ignored. If
it is not found there, the lane hunts again. In-frame, the pattern is checked only at word 0 of each
frame at the locked offset. After 5 consecutive misses the lane goes out of frame and hunts again. A
match at any other place while in-frame is ignored. The word counter and all checks count valid
words only.

Multiframe lock and IID (``dmx_mf_lock``)
-----------------------------------------

MFAS is read from word 10 of every in-frame frame. The lane goes into multiframe lock when two
consecutive frames carry consecutive MFAS values (mod 256). The lane's own MFAS counter is loaded
then and counts one per frame. A received MFAS that differs from the counter is a miss but does
not change the counter. After 5 consecutive misses, or at once when frame lock is lost, the lane
leaves multiframe lock. The frame of the fifth miss counts as the first of the two frames of the
relock. The IID is taken when multiframe lock is gained and refreshed from every
frame after that.

Aligner (``dmx_aligner``)
-------------------------

A two-stage 256-to-128 barrel shifter selects the aligned word from the window at the locked
offset.

Deskew write (``dmx_deskew_write``)
-----------------------------------

The words at an even position P and at P+1 form a pair, written as one 256-bit row at row address
``P[8:1]`` across the lane's four macros. The even word goes into row bits [127:0] and the odd word
into [255:128], and macro k holds row bits [64k+63:64k]. Writing starts at the first even position
after multiframe lock. A pair is written in the next write-phase cycle after its odd word arrives.
Pairs complete at most every second cycle, so one pending pair register is enough.

The lane reports ``wr_pos``, the position that follows the last pair written, so it is always even.
It also reports ``wr_word``, the word-in-frame at that position, and ``mf_lock`` only once it has
written a pair. The first plan had each lane report its MFAS and word in frame. The lane now
reports a linear position because the read control only subtracts and compares positions, which
then costs one 21-bit modular subtraction per lane and no multiplier in the spine.

While a march runs, the collars pass the BIST controller's operations to the macros and the lane's
writes do not reach them. The lane still advances ``wr_pos`` as if its pairs were written, so that
the restart rule after a march needs no special case (see `Deskew read control <deskew-read_>`_).

SRAM collar (``dmx_sram_collar``)
---------------------------------

Each macro has a collar, which is also the SRAM wrapper. The BIST multiplexer sits ahead of the
collar's address, write data, write enable and chip enable registers, and these registers drive
the macro. The only logic between a collar register and the macro is the chip enable gate
``ce_in = ce_reg & ~scan_en``, because in shift the chip enable register loads from the chain. The
read latency (address register, macro, read-data register) is the same in every mode.

The macro is ``fakeram_256x64``. The collar of lane l, column k is ``u_sram_l<l>_c<k>`` and the
macro inside it is ``u_macro``. Macro m = 8p + 4l + k (partition p, lane l of the pair, column k) is
the numbering used by the BIST fail register.

The macro's model in the kit ORs a write into the old word, which would corrupt every row from its
second use. The testbench and the march and shift simulations use the project's model, in which a
write replaces the word, the read output shows the old word during a write, and the output is
unknown in a cycle without chip enable.

Read-data register and output (``dmx_read_data``)
-------------------------------------------------

The 256-bit row is registered in the pin channel beside the macros. The macro output is unknown
in any cycle without chip enable, so this register is clock-gated (``dmx_clock_gate``) and loads
only in the cycle after a read. It then holds the row while both words are sent. A 2:1 select in
the channel sends word 0 (row bits [127:0]) and then word 1 into the partition output register
``rd_data``, and ``rd_valid`` marks both cycles. Only 128 wires per lane leave the channel.

Spine units
===========

Global phase and read address
-----------------------------

A flop in the spine toggles every cycle from reset and divides the cycles into write and read
phases. Macros are single-port, so lanes write only in write-phase cycles and the spine reads only
in read-phase cycles. The read address register is duplicated per side, with the west copy driving
``u_pair_0`` and ``u_pair_1`` and the east copy ``u_pair_2`` and ``u_pair_3``.

Each partition registers ``mem_phase`` at its pin and uses the inverted register as the phase of
the current cycle, which is exact because the phase alternates in every cycle. The address and
enable selects of all eight collars then start from a flop inside the partition rather than from a
port that arrives half a period late. The one cycle after reset in which the register still holds
the reset value has no pending pair and no read, so nothing depends on it.

.. _deskew-read:

Deskew read control (``dmx_deskew_read``)
-----------------------------------------

Positions are taken modulo M = 1,315,840 and compared as signed modular differences in the range
-M/2 to M/2 - 1, so a comparison is correct across the MFAS wrap. The read control has two states.

IDLE waits until the deskew is enabled (``CTRL`` bit 0), no march runs, all eight lanes are in
multiframe lock, the IIDs are distinct and below 8, and the spread ``max(wr_pos) - min(wr_pos)`` is
at most 480 words. It then sets the read position R to ``max(wr_pos)`` and its word-in-frame to
that lane's ``wr_word`` and goes to RUN.

RUN issues a read in a read-phase cycle when every lane has ``wr_pos - R >= 2``. It reads row
``R[8:1]`` and advances R by 2. Its rows leave the south edge as logical lanes with
``odu_valid`` high. At the full input rate a row is read in every read-phase cycle, so
``odu_valid`` stays high.

The control restarts, that is goes back to IDLE, on any of these events.

.. list-table:: Restart events
   :header-rows: 1
   :widths: 55 20

   * - event in RUN
     - ALARM bit set
   * - ``max(wr_pos) - R > 480`` (skew past the buffer)
     - 0
   * - a lane's IID changes
     - 1
   * - a lane leaves multiframe lock
     - 2
   * - write of 1 to ``CTRL`` bit 1 (restart)
     - none
   * - write of 0 to ``CTRL`` bit 0 (enable)
     - none
   * - a march starts
     - none

When a read and the skew event fall in the same decision, the restart wins, so a start at a spread
of 480 words restarts with ALARM bit 0 before its first read.

In IDLE, with the deskew enabled, no march running and all eight lanes in multiframe lock, the
control sets ALARM bit 1 when the IIDs
are not distinct or one is 8 or more, and ALARM bit 0 when the spread is more than 480 words. A
skew that is too large for the buffer therefore raises the alarm whether it appears before or
after the start. A ``CTRL`` write that restarts or disables the deskew, or a BIST start, takes the
control out of RUN within three ``clk`` cycles after the core performs it. When the control leaves
RUN, ``odu_valid`` falls within two cycles and the rows
still in the read pipeline are dropped, so the last row can end after its word 0. Every block that
does leave is correct. No row is issued from the restart until the next start.

Because a start takes R as the largest ``wr_pos`` at that moment, every row read after a start has
been written after it by every lane. After a lane relocks, or after a march, no row from before
the event can be read, and the OTUC and GMP state, cleared in IDLE, cannot label new rows with old
framing.
The first plan left the start point open.

Sizing of the deskew buffer
---------------------------

Each lane holds 256 rows of 2 words, which is 512 words or 481.9 ns at 941.176 ps a word. The
requirement is 400 ns, or 425 words. A lane overwrites row R when it writes position R + 512, so
the leading lane must stay less than 512 words ahead of R. The alarm threshold of 480 words leaves
a guard of 32 words for the delays in which the spine does not yet see the leading lane's
progress:

.. list-table:: Guard between the alarm threshold and the buffer
   :header-rows: 1
   :widths: 70 30

   * - delay
     - words, at most
   * - ``wr_pos`` partition output register and spine input register
     - 2
   * - maximum, subtraction and compare in the spine
     - 3
   * - read address to the macro (collar register, macro)
     - 2
   * - waiting for the read phase
     - 1
   * - pending pair of the leading lane
     - 2
   * - total
     - 10

The guard of 32 covers this with 22 words to spare. In RUN, R trails the slowest lane by at most
about 6 words (its reporting delay and the read phase), so at the required skew of 425 words the
leading lane is about 431 words ahead of R, 49 words below the threshold. Input gaps only slow the
lanes down. Reads, at one row every second cycle, keep up with the highest input rate of one word
a cycle.

Lane reorder (``dmx_lane_xbar``)
--------------------------------

Output logical lane j is the input lane whose IID is j. The select is registered at the start and
is static in RUN. The crossbar is 1,024 8:1 multiplexers between the spine input register and the
south output register.

OTUC framing (``dmx_otuc_frame``)
---------------------------------

Each logical lane has an OTUC framer that sees only the FlexO payload blocks of its lane, in order.
It hunts for the OTUC FAS at bits [127:80] of any payload block, goes into lock when the FAS is seen
again exactly 956 blocks later (other matches before that block are ignored), and loses lock after 5
consecutive frames with the FAS missing at its expected block. At lock it takes OMFI from the frame
whose FAS confirmed the lock and then counts it modulo 20 per frame. The OTUC state is cleared when
the read control leaves RUN and stays clear in IDLE.

The eight framers are aligned when all are locked at the same block count and OMFI. Marking of the
blocks starts with the OTUC frame that follows the frame in which the last of the eight framers
locked, provided all eight are aligned. The overhead blocks of that first frame are marked too, so
its JC bytes are read and a period start there is taken. It stops at the start of the OTUC frame
that follows the frame whose missing FAS made a framer lose lock. A framer decides at block 0 of a
frame, and the side pipeline runs a few blocks ahead of the data, so the changes take effect one
frame later. When all eight are locked but not aligned, the spine sets ALARM bit 3 and marks every
block as not data.

Tributary-slot demultiplexing (``dmx_ts_demux``)
------------------------------------------------

The slot map has 160 entries of a valid bit and a 5-bit tributary ID, held in flops and written
over AHB-Lite. A reset clears only a written flag per entry, and an entry that has not been written
since the reset reads as zero everywhere. Once the OTUC framers are locked, the slot, tributary ID
and data flag of each block depend only on the read position, the slot map and the current Cm
values. They are therefore computed in a side pipeline that starts from the read position and meets
the data at the south output register.

Each block leaves with these marks:

.. list-table:: Block marking
   :header-rows: 1
   :widths: 50 15 15

   * - block
     - ``odu_trib``
     - ``odu_is_data``
   * - FlexO overhead word (w = 0 to 14)
     - 0
     - 0
   * - payload before marking starts, or OTUC framers not aligned
     - 0
     - 0
   * - OTUC overhead block (column 0)
     - 0
     - 0
   * - OPUC payload block of an invalid slot
     - 0
     - 0
   * - OPUC payload block of a valid slot, tributary t
     - t
     - GMP of t
   * - the same, t without a valid active Cm
     - t
     - 0

GMP decoding (``dmx_gmp_decode``)
---------------------------------

The decoder holds, for each of the 32 tributaries, its running remainder, next Cm and active Cm,
and applies the rules under `GMP <gmp-rules_>`_. A Cm that fails its check, or one above P_t,
sets ALARM bit 4 and is dropped. The justification control bytes are read only while
blocks are being marked. While blocks are not marked, no block counts, no JC bytes are read and no
period start is taken, so the data flags follow these rules again from the second period start
after marking resumes. Like the OTUC state, the GMP state and all Cm values are cleared when the
read control leaves RUN and stay clear in IDLE. Each remainder, next Cm and active Cm has a valid
bit, and a clear or a period start resets only the valid bits. An invalid value reads as zero.

The framers report the JC bytes of all eight lanes together, after the row-2 overhead block of a
frame. The decoder takes the reports one a cycle in lane order, and each passes five registered
steps: its slot number 20j + f is formed, the slot map entry is read, the tributary's slot count
is read, P_t is formed, and Cm is compared with P_t. The last of eight reports therefore becomes
the next Cm, or sets ALARM bit 4, 13 cycles after the framers report it. The reports of the frame
with OMFI 19 arrive about 470 cycles ahead of the next period start, so every Cm
accepted in a period becomes active at the next period start.

AHB-Lite register block (``dmx_ahb_regs``)
------------------------------------------

All registers live in the core domain. The front end in the ``hclk`` domain takes an access and
passes it to the core by a four-phase handshake. It raises ``req``, which enters the core through a
two-flop synchronizer (``dmx_sync``). In the cycle after the synchronizer the core copies the
address, the write flag and the write data into core registers. It performs the access from the
copies in the next cycle and raises ``ack``, with the read data in a holding register that has no
reset. The copy is taken so that the read multiplexer and the write decode start from core flops
and get a whole core cycle, and only the copy registers are reached from the ``hclk`` registers.
The front end sees ``ack`` through a
two-flop synchronizer, completes the transfer and drops ``req``. The core then drops ``ack``. The
front end raises a new ``req`` only after it has seen ``ack`` low. ``hreadyout`` is low while the
front end waits. The response timing is given in the interface specification.

A core-in-reset flag goes low at once when ``rst_n`` falls, through the asynchronous clear of the
reset synchronizer. It rises only when the last stage of the partitions' reset pipeline releases.
It enters the ``hclk`` domain through a two-flop synchronizer, for both edges. While the
synchronized flag shows the core in reset, every access gets an ERROR response and no ``req`` is
raised. A waiting access whose ``ack`` has not been seen when the flag is seen ends with ERROR. An
``ack`` seen first, or in the same cycle, wins, and the access ends OKAY with valid read data.

.. _bist-unit:

BIST controller and interface (``dmx_bist``, ``dmx_bist_if``)
-------------------------------------------------------------

Each partition has one controller that runs March C- on its eight macros in parallel, one
operation per cycle:

::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The data background is all zeros and all ones on 64 bits. The read data is compared at the
read-data register after the read latency, and a mismatch sets the macro's fail bit, which holds
until the next start. The BIST select is a flop in the
controller, and every collar keeps its own copy, loaded with the controller's next select, so
that the copy equals the controller's select in every cycle while each flop drives only its own
collar's 74 multiplexers. The first placement showed the single select flop 83 ps short at
global route. A start while the controller is busy is ignored.

The spine's BIST interface turns a write of 1 to ``BIST_CTRL`` into one ``bist_start`` pulse to
all four partitions. It reports busy when any controller is busy, done when all four are done,
and the 32 fail bits. When a march starts, the deskew goes to IDLE without an alarm and the lanes'
writes stop reaching the macros. Reads still in flight are dropped at the south edge as at any
restart, and no read is issued once the collars can switch to the BIST path. When the march ends, the deskew starts again by itself. Frame and multiframe lock,
registers and the slot map are not affected.

The march takes 10 operations per word, so 10 x 256 = 2,560 cycles, plus about 10 cycles for the
start, the read pipeline and the last compare. That is about 2,570 cycles against the required
4,000, a margin of about 1,430 cycles.

Latency
=======

.. list-table:: Read latency, in core clock edges
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - register
     - place
   * - 0
     - read address issued
     - spine
   * - 1
     - collar address register
     - partition pin channel
   * - 2
     - macro clocks the address in
     - macro
   * - 3
     - read-data register, 256 bits
     - partition pin channel
   * - 4
     - partition output register, word 0 (word 1 at 5)
     - partition spine-facing edge
   * - 5
     - spine input register, word 0 (word 1 at 6)
     - spine edge
   * - 6
     - south output register, word 0 (word 1 at 7)
     - spine south edge

Word 1 of a row leaves 7 cycles after its read address, against the limit of 8. The spare cycle is
kept for a retiming register on the return path from the outer partitions. If it is used, it goes
into all four return paths, so that the eight lanes still meet in one cycle, and the side pipeline
is lengthened by one stage to match.

Resets
======

Each clock domain has its own reset. Both are active low.

``rst_n`` resets the core domain. It is asserted asynchronously and released through the reset
synchronizer ``dmx_reset_sync`` in the spine, whose two stages are the only flops of the core with
an asynchronous clear and stay out of the scan chains. A reset pipeline then carries the reset to
the spine logic and to the four partitions with equal depth, so every unit of the core leaves reset
in the same cycle. The partition's ``part_reset`` is the last-but-one stage of this pipeline, and
the partition registers it once. Every other flop of the core has a synchronous reset, because the
kit's scan flops have no asynchronous reset. In scan mode the synchronizer is bypassed and the port
drives the reset.

``hresetn`` resets the ``hclk`` domain. AHB-Lite requires HRESETn to be released synchronously to
HCLK, so the front end uses ``hresetn`` directly as its synchronous reset and accepts a transfer in
the first cycle after release. The first plan released it through a synchronizer. The front end
then started two cycles after the bus master, and a write in the first cycle after release was lost
with an OKAY response.

A reset of one domain alone
---------------------------

``rst_n`` alone returns all core state and every register to its reset value. The slot map is all
invalid, ``TRIB_SLOTS`` and all Cm are zero, the deskew is in IDLE with ``CTRL`` bit 0 set, all
lanes hunt, BIST is idle with no fail bit, ``odu_valid`` is low and the lane inputs are ignored.
The ``hclk`` domain stays out of reset. Through the synchronized core-in-reset flag it ends every
access with ERROR, including one that is waiting for the core, unless its ``ack`` is seen first.
Any effect of such an access on the core is undone by the reset. The outcome in each phase of an
access is listed in the interface specification.

``hresetn`` alone returns the front end to idle and drops ``req``. The core domain keeps running,
and traffic, registers and a running march are not affected. An access in flight is performed in
the core exactly once or not at all, depending on whether ``req`` had been raised. The held
address, write flag and write data take no reset, so a core that has seen ``req`` copies them
unchanged. After release the
front end's ``ack`` synchronizer reads 1 until it has seen ``ack`` low, so no new ``req`` is raised
while the core still holds ``ack`` from the abandoned access. No access is performed twice.

No port takes a transfer while the logic behind it is in reset. The lane inputs are ignored
while the core is in reset, the register block answers ERROR, and the front end ignores the bus
while ``hresetn`` is low. When both resets are asserted together, each domain takes its own reset
as above. Accesses are
taken once ``hresetn`` is high and served by the core once the flag shows it ready.

Minimum reset lengths
---------------------

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 25 60

   * - reset
     - minimum low time
     - clocks that must run
   * - ``rst_n``
     - 8.0 ns
     - ``clk`` and ``hclk``
   * - ``hresetn``
     - 2 ``hclk`` cycles (low at two rising edges)
     - ``hclk``

``rst_n`` must clear the core and the handshake. The core needs little, because the synchronizer
asserts at once and holds the reset for two more edges after release, and every stage of the
reset pipeline then passes it on. The handshake sets the figure. The front end sees the flag within
3 ``hclk`` edges of ``rst_n`` falling (two synchronizer stages and the edge that may just miss it)
and drops ``req`` at that edge. One more ``hclk`` cycle lets the low ``req`` settle at the core's
synchronizer input before the core can leave reset, so that the core never sees a stale ``req`` and
performs it again. That is 4 ``hclk`` cycles, 8.0 ns, which is also 8.5 ``clk`` cycles and covers
the 8 ``clk`` edges that the core pipeline gets during the reset.

``hresetn`` must clear only the front end's flops, which take their reset at the first rising edge
with ``hresetn`` low. The second edge holds the idle response (``hreadyout`` high, OKAY) for a whole
cycle before release, as the bus master sees it.

After ``rst_n`` rises, the flag needs one ``clk`` edge that may just miss the release, two
synchronizer edges, at most five reset pipeline stages and one edge for the flag itself, which is
9 x 0.941 = 8.5 ns, and then three ``hclk`` edges (6 ns), 14.5 ns in all. The reset pipeline must
therefore be no deeper than five stages after the synchronizer. Register accesses are served
normally from 16 ns after ``rst_n`` rises. The flag cannot show the core ready earlier than four
``clk`` and two ``hclk`` edges after the release (5.8 ns), so an access whose address phase is in
the first ``hclk`` cycle after ``rst_n`` rises always gets ERROR.

Sizes
=====

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 20 15 10 55

   * - level
     - cells
     - macros
     - main contents
   * - ``dmx_lane_pair``
     - 24,000
     - 8
     - two lanes of search, lock, shifter and deskew write, 8 collars, BIST controller
   * - spine
     - 19,000
     - 0
     - read control, crossbar (1,024 8:1 multiplexers), 8 OTUC framers, slot map (960 flops),
       GMP state for 32 tributaries, AHB-Lite block, BIST interface
   * - ``apalis_dmx``
     - 115,000
     - 32
     - four partitions, the spine and the channel repeaters

These are estimates. In a lane, the 128-offset search is the largest part (128 comparators of 48
bits and a priority encoder), followed by about 1,400 flops and the shifter. The partition's
``SEARCH_WIDTH`` parameter is set once, at the first synthesis, to the value within 32 to 128 that
comes nearest 24,000 placed cells per partition. It is set as the parameter's default and never
overridden. If the partition stays off 24,000 cells at either end of the range, the planned size
is corrected here, and nothing is padded or cut. Below 128 the frame search takes longer to lock,
as given under frame search.

.. list-table:: Measured cell counts
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - ``SEARCH_WIDTH``
     - cells
     - run
   * - ``dmx_lane_pair``
     - 128
     - 23,646 synthesized, 25,651 placed with 2,779 taps
     - pair-place-2
   * - ``dmx_lane_pair``, scratch
     - 128 / 64 / 32
     - 23,696 / 23,307 / 22,542 synthesized
     - pair-width
   * - spine (top with the partitions as black boxes)
     - 
     - see the runs table
     - top-synth

The frame search is a smaller share of the partition than planned, so the synthesized count moves
little with ``SEARCH_WIDTH``, and 128 comes nearest 24,000 placed cells. It is the default.
The placed partition has 22,872 cells besides its taps, close to the plan, so the planned size
stands. The spine is far above its planned 19,000 cells, mainly in the GMP decoder, whose eight
lanes each select the state of any of the 32 tributaries (see the runs table and the open items
in the README).

Floorplan
=========

The top is 772 um by 147 um, about 5:1 and one partition high. Its north edge abuts the FEC
decoder row and its south edge the ODU switch. The partitions sit in a row with the spine in the
middle of the long axis. The west pair is placed R0 and the east pair MY, mirrored about the spine,
so every partition's spine-facing edge faces the spine.

::

   north: lane inputs, two lanes over each partition
   +---------+--+---------+--+-------+--+---------+--+---------+
   | u_pair_0|  | u_pair_1|  |u_spine|  | u_pair_2|  | u_pair_3|
   |   R0    |  |   R0    |  |       |  |   MY    |  |   MY    |
   +---------+--+---------+--+-------+--+---------+--+---------+
   west: AHB-Lite, clocks, resets, scan      south: odu_ outputs at the spine

Partition
---------

The macro ``fakeram_256x64`` is 16.72 um by 42.0 um (702 um2), has all its pins on one side on
M4 and blocks M1 to M4, so only M5 passes over it. A route therefore cannot cross a macro column
except over the macro on M5 or through a gap between macros. The eight macros are placed as four
columns of two, hanging from the south edge. Each lane's four macros face each other in pairs
across a pin channel of 16 um, with the left column MY and the right column R0. The channel is
open to the logic band above and holds the collar and read-data registers. A horizontal street of
12 um between the two macro rows carries the two lanes' 256 read wires, the addresses and the
clock trunk to and from the spine-facing strip. The north band holds the two lanes' search, lock
and shifter logic under their input pins. A strip along the spine-facing edge holds the output
registers, the BIST controller and every pin except the lane inputs.

.. list-table:: Partition sizes
   :header-rows: 1
   :widths: 45 55

   * - dimension
     - derivation
   * - width 138 um
     - 4 macro columns (4 x 16.72 = 66.9 um), 2 pin channels of 16 um, a lane gap of 2 um, a
       spine-facing strip of 36 um and 0.54 um of edge margin
   * - height 133 um
     - 2 macro rows (2 x 42.0 = 84 um), a 12 um street and a 36 um north band
   * - core 18,118 um2
     - 136.944 x 132.300 um
   * - utilization 53%
     - 8 macros (5,618 um2) and about 4,150 um2 of standard cells at the final stage (54% by the
       floorplan's estimate), 50% when placed

The street is 12 um because it has about 280 usable M2 tracks and 250 M4 tracks, which carry the
256 read wires, about 20 address and control wires and the clock trunk at under 60% use. A 6 um
street would have only about half as many tracks.

Top
---

.. list-table:: Top sizes
   :header-rows: 1
   :widths: 45 55

   * - dimension
     - derivation
   * - width 772 um
     - 4 partitions of 138 um (552 um), 4 channels of 12 um, 6 um edge margins on the west and east
       edges and a spine of 160 um
   * - height 147 um
     - one partition (133 um) and 7 um at the north and south edges for pins and port buffers.
       The rows stop one row short of both edges, so the core is 771.984 x 146.880 um and the
       outermost VSS rails lie inside the die, where the grid can reach them. The floorplan
       derives both from the partition's abstract.
   * - spine width 160 um
     - set by the routed spine. Its synthesized cells take 9,628 um2, 41% of the 160 um by
       147 um between its channels. Scan twins, the clock tree, port buffers and repair add about
       a quarter, so the routed spine is near the placer's 55% target. With 130 um it reached
       about 66%, and every marker left by the detailed route was in the GMP decoder's lane
       multiplexers, where each lane selects its tributary's slot map and Cm from all 32
       (top-route-14). The plan's 82 um for
       19,000 cells would have been filled past 80%. The 1,073 ``odu_`` pins leave on M7 over
       the middle of the spine and the inner half of each channel beside it (172 um, 1,343 slots
       two M7 tracks apart, the pins centred), where the top has no M5 strap for a pin to clash
       with. Pins further out drew their drivers into the spine's south corners.

The plain channels between neighbours are 12 um, the most the requirement allows. They hold only
top-level repeaters, clock buffers and lockup latches. The outer partitions' 256 read bits and
their control cross the inner partition on M6 and M7, which the partitions do not use, with
repeaters in the channels. The AHB-Lite, scan, reset and clock nets from the west edge cross the
west pair the same way.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 70

   * - ports
     - side
   * - ``lane_*``
     - top north edge, each partition's lanes directly above its north edge
   * - ``odu_*``
     - top south edge, on M7 over the spine and the inner halves of its channels, two M7 tracks
       apart, from west to east: ``odu_data[128k+b]`` for bit b = 0 to 63, each bit of the
       eight blocks k = 0 to 7 side by side, then ``odu_trib[0]`` to ``odu_trib[39]``,
       ``odu_is_data[0]`` to ``odu_is_data[7]`` and ``odu_valid``, then bits 64 to 127 in the
       same way
   * - ``h*``, ``clk``, ``hclk``, ``rst_n``, ``scan_*``
     - top west edge
   * - partition ``lane_*``
     - partition north edge
   * - every other partition port
     - partition spine-facing edge (east in the R0 view), clock pin at its middle

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 30 70

   * - level
     - layers
   * - partition
     - M1 to M5 for signals, power rails and straps up to M5
   * - top
     - M1 to M7 for signals, M8 and M9 for power

Clocking
========

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 20 15 50

   * - mode
     - ``clk``
     - ``hclk``
     - held by case analysis
   * - ``func``
     - 941.176 ps
     - 2.0 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``mbist``
     - 941.176 ps
     - 2.0 ns
     - as ``func``, with each partition's BIST select on
   * - ``shift``
     - 4.0 ns
     - 4.0 ns
     - ``scan_mode`` = 1, ``scan_en`` free

Uncertainty is 28 ps for setup and 8 ps for hold in every mode. Setup is met at SS (0.63 V, 100 C)
and hold at SS and FF. ``clk`` and ``hclk`` are asynchronous in ``func`` and ``mbist``. Every
crossing between them goes through ``dmx_sync`` or the handshake. The handshake's address and data
are held from before ``req`` rises until ``ack`` is seen, and ``req`` takes at least two edges to
pass its synchronizer, so these paths are bounded by a maximum delay of one period of the
capturing clock rather than cut. In ``shift`` both clocks come from the tester in phase.

Clock tree
----------

The ``clk`` pin is on the west edge. A top-level trunk on M6 and M7 with a wide rule runs to the
middle of the spine, with buffers only in the channels. From there a balanced tree feeds the
spine's own tree and each partition's clock pin. The top balances each partition's clock pin
against the latency in that partition's timing view. The wide rule is three times the minimum
width (96 nm) and twice the spacing: twice the width, an even multiple of the minimum, is not
allowed for a wire's end on M6 and M7 (M6.W.3, M7.W.3). The ``clk`` pin is 96 nm tall, as tall
as the trunk's wire that ends on it, with no other pin within 0.25 um of it on the west edge,
since a 96 nm M6 wire needs 72 nm of spacing. Inside a partition the trunk runs along the
macro street.

The macros' clock pins hang on an earlier branch than the collar registers, so that the macros'
50 ps hold time needs few buffers. The offset is sized at FF, where a buffer takes about 17.9 ps
against 33.5 ps at SS, to at least 45 ps. That is about 85 ps at SS. The address and write paths,
which are one short wire long, give up that time, and the 218 ps read path gains it.

``hclk`` has a small tree of its own from the west edge to the front end in the spine.

Power
=====

Partitions use M1 and M2 rails and straps up to M5, and their M5 straps are the block's supply
pins. The top adds M8 and M9 straps and joins the partitions through M6 and M7 via stacks:
thirteen VSS and VDD pairs of 1.2 um M8 straps over each partition, from its south edge to its
north edge. The deck's via and pad rules leave each stack at most two columns by six rows of
cuts, so the drop through the stacks is held down by their number rather than their size. The
static IR-drop limit of 2% per rail is shared between the levels, since their drops add. The top
gets 1.7% (bumps to partition pins and the spine's cells) and a partition 0.3%. The top's
check counts each partition with its own run's power, macros included.

Each macro is taken at 4 mW, the requirement's figure, added to its own Liberty power (about
1.6 mW at this clock), which errs high. Eight macros in a partition then come to about 1.8 W/mm2
before any logic, so the top needs a bump grid of 40 um or less per rail, M8 and M9 straps of
about 1.6 um and source points as wide as a bump pad. Every power and drop figure rests on the
abstract SRAM model and is an estimate.

Test
====

Memory BIST is described under `BIST controller and interface <bist-unit_>`_. The march runs at core speed in
the ``mbist`` mode.

Scan flops replace every flop except the reset synchronizer's two stages. There are 24 chains at
the top boundary. Each partition has six chains (``scan_in[5:0]``, ``scan_out[5:0]``). The spine's
flops are split into 24 segments of equal length. The six partition chains are balanced to within
one flop, and since the four partitions are copies, every partition chain has the same length.
Segment c is placed ahead of chain c mod 6
of partition c / 6 (rounded down), which balances the 24 top chains within 10%. Each segment is
a band of the spine's rows and starts at the spine's west edge, next to the ``scan_in`` pins, so
that a scan input crosses only the west pair before its first flop. A segment for a west partition
runs east and back and ends at the west edge, one for an east partition ends at the east edge. A lockup latch (``DLLx1``) is
placed wherever a chain changes clock or crosses a partition edge. The macros stay disabled
throughout shift through the chip enable gate in each collar, and the clock gates' test enable is
``scan_en``, so the gated read-data registers shift. Scan outputs are gated by ``scan_mode``. The
RTL holds the scan outputs low until the flow stitches the chains.

Port budgets
============

The partition's budgets are reworked from flat timing with the extracted parasitics of both
levels (run flat-9r: the routed top before its timing ECO, with the partition of pair-pdn-7), and
one set covers all four placements. The top's budgets are those of the plan.

Every port delay is counted from the mean clock arrival at the registers on port paths, so the
clock insertion delay from the top's ``clk`` pin cancels out of the budgets. What the budgets must
cover instead is the spread of those arrivals. The top tree keeps the lane input registers of all
four partitions and the south output registers within 30 ps of their mean at SS and at FF, which
the top achieves by balancing each partition's clock pin against its timing view.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 20 20 60

   * - ports
     - delay outside
     - inside, at SS with 28 ps uncertainty and 30 ps arrival spread
   * - ``lane_*`` in
     - 376 ps
     - 507 ps to the partition input register in the north band. Hold at FF needs about 40 ps on
       each input (8 ps uncertainty, 30 ps spread and the flop's hold).
   * - ``odu_*`` out
     - 424 ps
     - 459 ps from the south output register, placed at the spine's south edge, to the pin
   * - ``h*``
     - 1.0 ns each way
     - 0.97 ns on ``hclk``, which covers the 300 um crossing of the west pair
   * - ``scan_*``
     - 2.0 ns each way
     - 1.97 ns on the 4.0 ns shift clock

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 24 18 18 40

   * - ports
     - outside delay, func and mbist
     - outside delay, shift
     - derivation
   * - ``lane_*`` inputs
     - 540 ps max, 0 min
     - 2200 ps max, 0 min
     - the worst outside delay of flat-9r, 505.0 ps at u_pair_0 at SS (2129.0 ps in shift), with
       about 35 ps of margin; the least was 12.5 ps (u_pair_3, FF). Beyond the top's 376 ps it
       covers the port buffer, the wire to the north edge and the partitions' clock arrivals
       against the top's input reference.
   * - spine inputs (``rd_*``, ``bist_start``, ``part_reset``, ``scan_*``)
     - 490 ps max, 0 min
     - 2600 ps max, 0 min
     - 448.8 ps at u_pair_0 at SS, the outer partition 300 um from the spine (2517.9 ps in shift,
       where ``scan_in`` comes from a lockup latch half a shift cycle late); the least was 100.4 ps.
   * - ``mem_phase``
     - 600 ps max, 0 min
     - 600 ps max, 0 min
     - 564.3 ps at u_pair_0 at SS: the spine sends the one phase to all four partitions.
   * - spine outputs (``rd_data``, locks, positions, IIDs, BIST status, ``scan_out``)
     - 450 ps max, -60 ps min
     - 3000 ps max, -60 ps min
     - 409.1 ps at u_pair_0 at SS (2756.9 ps in shift, on ``scan_out``). The top clocks the
       spine's registers later than the partitions', so a partition output's data may change
       before the spine's capture edge: -127.6 ps before the top's hold repair on its extracted
       wires, which then leaves about the partition's own clock-to-output at SS less its 15 ps
       margin. The minimum of -60 ps asks the partition to hold its outputs for 52 ps after its
       mean clock arrival (8 ps of hold uncertainty on top).
   * - ``rd_valid``
     - 750 ps max, 0 min
     - 750 ps max, 0 min
     - 746.7 ps at u_pair_0 at SS: it fans out to the spine's read-data registers (685.0 ps after
       the top's ECO, flat-9). The margin is small since the partition's own part is short of
       room: its register is clocked 37.6 ps after the mean and takes 110 ps to the pin, 14.6 ps
       too long under 780 ps in pair-pdn-8. The least was 233.9 ps.

The partition's clock pin latency is taken from its own timing view at each corner.

On the routed top of main's flow with the partition built on these budgets (flat-10: top-eco-9
and top-vt-3 with pair-pdn-9), three of them break, and each is a listed miss: the ``lane_*``
inputs reach 551.6 ps outside at u_pair_0 at SS (540 ps), the spine inputs 2,873.1 ps in shift at
u_pair_3 (2,600 ps), and the spine outputs' minimum is -195.2 ps at u_pair_1 at SS (-60 ps),
where those outputs miss hold by 12.2 ps in flat timing.

RTL freeze
==========

The RTL is frozen at commit c61f222. From there an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and coverage (100% of lines and branches at both
levels) runs in CI.

Two spine changes followed, each for the placed timing of the top. Commit b6aed7e pipelines the
justification report sequencer (an accepted Cm lands two cycles later), replaces the clearing of
the Cm tables and accumulators by valid bits, and lets the AHB core side copy its request before
the access (one more wait state). Commit 67ab328 moves the GMP decoder's tributary compares a
stage earlier, shortens the deskew key, reads the register tables as AND-OR trees and clears the
slot map by written flags, with no change of any output cycle. The partition RTL is unchanged.

The partition's outline follows from its utilization. Its standard cells take 3,096 um2 after
synthesis and its eight macros 5,618 um2. The flops become their scan twins before global
placement (374 um2 more), and taps, the clock tree, hold, repair and long-wire buffers added
679 um2 more in pair-pdn-7, so the floorplan sizes the core for 54% at the final stage: 136.944 x
132.300 um around the macro block (50.3% when placed), and a die of 138.024 x 133.380 um with a
0.54 um margin. The top follows at 771.984 x 147.420 um with a core of 771.984 x 146.880 um (see
Floorplan).

Verification
============

A self-checking top-level testbench, written from this specification and the interface
specification, compares the south outputs block by block with a reference model. It uses the
project's SRAM model, which can stick one bit of one macro.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - ``workload``
     - sustained full rate with skew and shuffled IIDs, output data, marks and lane alignment,
       with a slot map that puts every tributary on five lanes. Each mapped lane and tributary
       must be marked at least 16 times with 0 < Cm < P. Prints ``FIGURE lane_bits_per_cycle``, which must be at least 128. The read latency is
       measured apart from the testbench by ``scripts/targets/read_latency.py``.
   * - ``skew_limit``
     - 400 ns of skew, then skew past the buffer, with the alarm and restart. In IDLE, a
       duplicate IID with 600 words of spread must read ``ALARM`` 0x03, and the duplicate alone
       0x02.
   * - ``mfas_wrap``
     - skew that straddles the MFAS wrap from 255 to 0, with a slot map that gives one tributary
       136 slots and several tributaries one slot each
   * - ``gaps``
     - input gaps that leave write slots idle
   * - ``relock``
     - loss and regain of frame and multiframe lock on a leading lane in mid-traffic, then
       every lane missing its frame pattern for five frames and relocking, with one false pattern
       on each hunting lane, and the status of all eight lanes checked in every frame. Its slot
       map is the workload's turned by one lane, so the two runs decode every tributary on every
       lane, with the same count of marks
   * - ``otuc_gmp``
     - OTUC overhead, slot-map and Cm changes, checked block by block, then loss of the OTUC
       frame on every lane, an out-of-range OMFI and one lane relocked at another OMFI, which must
       raise the alignment alarm and stop all marking
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic and in each phase of a register access (also falling
       during the address phase, when the access must end with ERROR), at its minimum length, and
       an access in the first cycle after it. Releases 1 to 9 ``clk`` edges before an ``hclk``
       edge, in and out of scan mode, must show the core ready 4 to 8 edges after the release, and
       exactly two edges later out of scan mode.
   * - ``ahb_reset``
     - ``hresetn`` alone during accesses, at its minimum length, and an access in the first cycle
       after it. A write cut with ``hresetn`` low from the first, second or third rising edge of
       its data phase, started on each of the eight ``hclk`` edges of the 16 ns beat of the two
       clocks, must read back the old value for the first edge and the new value for the others,
       30 ns and 200 ns after the release.
   * - ``both_resets``
     - both resets together from a random state, at their minimum lengths, and an access in the
       first cycle after them
   * - ``mbist``
     - the march on all 32 macros, and a stuck bit that fails exactly one macro. The stuck-bit
       run repeats the march with its status polls shifted by 1 to 17 cycles, and busy and done
       must never be seen together.
   * - ``restarts``
     - the deskew held in IDLE while the lanes straddle the MFAS wrap, starts and restarts from
       ``CTRL``, a start with one lane 440 words behind across the wrap, a duplicate IID that
       must restart the deskew with the IID alarm, and 20 core resets that lock both lanes of
       every pair at all 128 bit offsets, one of them in scan mode, each followed by marked
       blocks through a FlexO overhead

Each run is chosen with ``+test=<run>``.

The testbench has known limits. The cut writes of ``ahb_reset`` meet ``clk`` at eight fixed
phases, one for each ``hclk`` edge of the 16 ns beat of the nominal clocks, and ``+seed`` does not
move them. The scoreboard holds ``odu_valid``, ``odu_trib`` and ``odu_is_data`` at 0 from the ninth
cycle with ``rst_n`` low, not from the second edge, and not between the release and the core
leaving reset. The edge at which the core leaves reset is checked against the bounds above and
against scan mode, not as an exact count.

The GMP decoder is also compared with its version at the RTL freeze by
``tests/gmp_compare/run.sh``. Both decoders get the same random blocks, slot maps, slot counts,
reports, period starts and clears, for 50,000 cycles on each of five seeds, and ``lane_data``,
``lane_trib_out`` and ``cm_status`` must agree in every cycle, with the Cm alarm of the current
decoder two cycles behind. Reports are kept 20 cycles away from period starts, clears and
configuration changes, because the current decoder writes the next Cm two cycles later. With
``--break`` the script compares a copy that has one wrong line, and the run must fail.
