=====================================
Apalis-DMX interface specification
=====================================

This document gives what is seen at the ports and registers of ``apalis_dmx`` and at the ports of
the hardened partition ``dmx_lane_pair``. The operation behind them, the latency and the minimum
reset lengths are given in the Apalis-DMX specification.

Top ports
=========

.. list-table:: ``apalis_dmx`` ports
   :header-rows: 1
   :widths: 16 6 8 10 60

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (941.176 ps)
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released synchronously to ``hclk`` by the system
   * - ``lane_data``
     - in
     - 1024
     - ``clk``
     - lane i is bits [128i+127:128i]. Bit 127 of a lane word is the first bit on the line.
   * - ``lane_valid``
     - in
     - 8
     - ``clk``
     - bit i high: lane i carries a word in this cycle. There is no back-pressure.
   * - ``odu_data``
     - out
     - 1024
     - ``clk``
     - block j is bits [128j+127:128j] and belongs to logical lane j, the FlexO instance with
       IID j
   * - ``odu_trib``
     - out
     - 40
     - ``clk``
     - tributary ID of block j, bits [5j+4:5j]
   * - ``odu_is_data``
     - out
     - 8
     - ``clk``
     - bit j high: block j carries data of tributary ``odu_trib[5j+4:5j]``. Low: stuff, overhead
       or an unassigned slot.
   * - ``odu_valid``
     - out
     - 1
     - ``clk``
     - the eight blocks are valid in this cycle
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address. Bits [1:0] are ignored.
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ start a transfer. IDLE and BUSY do not.
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 write, 0 read
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - only 3'b010 (word) is legal
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has completed
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - low for wait states
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data, valid in the last cycle of a read that ends OKAY
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode. The core reset then comes straight from ``rst_n``.
   * - ``scan_in``
     - in
     - 24
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - shift
     - scan chain outputs, held low while ``scan_mode`` is 0

While ``rst_n`` is asserted, and until the core leaves reset, the lane inputs are ignored, and
from the second ``clk`` edge after ``rst_n`` falls until the core leaves reset ``odu_valid``,
``odu_trib`` and ``odu_is_data`` are 0. Whenever ``odu_valid`` is low, the other
``odu_`` outputs carry no meaning. The marks of a valid
block follow the block marking rules of the specification.

AHB-Lite transfers
==================

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are high at a rising edge
of ``hclk``. That edge ends the address phase. Every transfer is one 32-bit word, and transfers are
served one at a time in order. The front end decides at the end of the address phase, from the
synchronized core-in-reset flag and ``hsize``, whether the transfer gets an ERROR response or goes
to the core.

A transfer that goes to the core runs as follows.

#. In the first data-phase cycle ``hreadyout`` is low. At its end the front end takes ``hwdata``
   and raises ``req``, unless it is still waiting for ``ack`` of the previous transfer to fall.
#. The core sees ``req`` through its two-flop synchronizer, copies the address and write data in
   the next ``clk`` cycle and performs the access in the cycle after that. A read takes the
   register's value in that cycle.
#. The front end sees ``ack`` through its two-flop synchronizer. At the next edge it drives
   ``hreadyout`` high with ``hresp`` OKAY (and ``hrdata`` for a read) and drops ``req``.

At the nominal clock periods a transfer that finds the handshake idle gets 5 or 6 wait states,
depending on the phase between the clocks. One that follows another at once waits up to 3 more
cycles for the previous ``ack`` to fall. No transfer that ends OKAY has more than 10 wait states.

.. list-table:: Responses
   :header-rows: 1
   :widths: 45 55

   * - case
     - response
   * - IDLE or BUSY, or ``hsel`` low
     - ``hreadyout`` stays high with OKAY, nothing is done
   * - ``hsize`` other than 3'b010
     - ERROR, nothing is done
   * - core-in-reset flag set at the end of the address phase
     - ERROR, nothing is done
   * - core-in-reset flag seen while waiting, before ``ack``
     - ERROR
   * - mapped register
     - OKAY after the handshake
   * - unmapped address
     - OKAY after the handshake. Reads return 0, and writes are ignored.
   * - write to a read-only register or field
     - OKAY after the handshake, the write is ignored

An ERROR response takes two cycles. In the first ``hreadyout`` is low and ``hresp`` high, and in
the second both are high. A transfer whose address phase falls in the second cycle is taken normally.
``hrdata`` carries no meaning outside the last cycle of a read that ends OKAY. It is 0 after
``hresetn`` until a transfer ends OKAY.

Registers
=========

All registers are in the core domain. Reserved bits read 0 and ignore writes. Values are
given in hex.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 10 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x444D5801
   * - 0x004
     - ``CTRL``
     - RW
     - deskew enable and restart
   * - 0x008
     - ``STATUS``
     - RO
     - lock, run and BIST status
   * - 0x00C
     - ``ALARM``
     - RW1C
     - sticky alarms
   * - 0x010
     - ``IID_LO``
     - RO
     - IIDs of lanes 0 to 3
   * - 0x014
     - ``IID_HI``
     - RO
     - IIDs of lanes 4 to 7
   * - 0x020
     - ``BIST_CTRL``
     - WO
     - see `BIST registers`_
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - see `BIST registers`_
   * - 0x028
     - ``BIST_FAIL``
     - RO
     - see `BIST registers`_
   * - 0x100 + 4i
     - ``SLOT_MAP[i]``
     - RW
     - i = 0 to 159 (0x100 to 0x37C), tributary of OTUC8 slot i
   * - 0x400 + 4t
     - ``TRIB_SLOTS[t]``
     - RW
     - t = 0 to 31 (0x400 to 0x47C), number of slots of tributary t
   * - 0x480 + 4t
     - ``TRIB_CM[t]``
     - RO
     - t = 0 to 31 (0x480 to 0x4FC), active Cm of tributary t

Every other address in 0x000 to 0xFFF is unmapped.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 10 8 56

   * - register
     - bits
     - access
     - reset
     - description
   * - ``ID``
     - [31:0]
     - RO
     - 444D5801
     - design ID
   * - ``CTRL``
     - [0]
     - RW
     - 1
     - deskew enable. 0 holds the deskew in IDLE.
   * - ``CTRL``
     - [1]
     - W1
     - 0
     - write 1 to restart the deskew. Reads 0.
   * - ``STATUS``
     - [7:0]
     - RO
     - 0
     - frame lock, bit i for lane i
   * - ``STATUS``
     - [15:8]
     - RO
     - 0
     - multiframe lock, bit 8+i for lane i (the lane writes its deskew buffer)
   * - ``STATUS``
     - [16]
     - RO
     - 0
     - deskew running (RUN)
   * - ``STATUS``
     - [17]
     - RO
     - 0
     - all eight OTUC framers locked and aligned
   * - ``STATUS``
     - [18]
     - RO
     - 0
     - BIST busy, as ``BIST_STATUS[1]``
   * - ``STATUS``
     - [19]
     - RO
     - 0
     - BIST done, as ``BIST_STATUS[0]``
   * - ``ALARM``
     - [0]
     - RW1C
     - 0
     - deskew alarm, skew or spread past the buffer
   * - ``ALARM``
     - [1]
     - RW1C
     - 0
     - IID alarm, duplicate IID, IID of 8 or more, or an IID change in RUN
   * - ``ALARM``
     - [2]
     - RW1C
     - 0
     - a lane left multiframe lock in RUN
   * - ``ALARM``
     - [3]
     - RW1C
     - 0
     - OTUC alignment alarm, all framers locked but not aligned
   * - ``ALARM``
     - [4]
     - RW1C
     - 0
     - Cm check failed, or Cm above P_t
   * - ``IID_LO``
     - [8i+7:8i]
     - RO
     - 0
     - IID of lane i (i = 0 to 3), valid while ``STATUS[8+i]`` is set
   * - ``IID_HI``
     - [8i+7:8i]
     - RO
     - 0
     - IID of lane 4+i (i = 0 to 3), valid while ``STATUS[12+i]`` is set
   * - ``SLOT_MAP[i]``
     - [5]
     - RW
     - 0
     - slot i is assigned
   * - ``SLOT_MAP[i]``
     - [4:0]
     - RW
     - 0
     - tributary of slot i
   * - ``TRIB_SLOTS[t]``
     - [7:0]
     - RW
     - 0
     - number of slots n of tributary t, so that P_t = 952 x n
   * - ``TRIB_CM[t]``
     - [17:0]
     - RO
     - 0
     - active Cm of tributary t
   * - ``TRIB_CM[t]``
     - [31]
     - RO
     - 0
     - the active Cm is valid

An ``ALARM`` bit is set by its event and cleared by writing 1 to it. Writing 0 leaves it as it
is. A bit whose condition lasts is set again while it holds, so a write of 1 does not clear it
then. The events are listed with the deskew read control, OTUC framing and GMP decoding in the
specification. ``STATUS[17]`` and ``TRIB_CM`` read 0 while the deskew is in IDLE, because leaving
RUN clears the OTUC state and all Cm.

BIST registers
==============

.. list-table:: BIST registers
   :header-rows: 1
   :widths: 14 16 10 10 8 42

   * - address
     - register
     - bits
     - access
     - reset
     - description
   * - 0x020
     - ``BIST_CTRL``
     - [0]
     - WO
     - 0
     - write 1 to start the march in all four partitions. Reads 0.
   * - 0x024
     - ``BIST_STATUS``
     - [0]
     - RO
     - 0
     - done, all four controllers have finished. Cleared by the next start.
   * - 0x024
     - ``BIST_STATUS``
     - [1]
     - RO
     - 0
     - busy, a march runs in any partition
   * - 0x028
     - ``BIST_FAIL``
     - [31:0]
     - RO
     - 0
     - bit m set: macro m failed in the last march. Cleared by the next start.

Macro m = 8p + 4l + k is the macro of partition ``u_pair_p``, lane l of the pair (lane 2p+l of the
top) and column k, which holds row bits [64k+63:64k]. Its instance path contains ``u_pair_<p>``
and ``u_sram_l<l>_c<k>``, and the macro inside the collar is ``u_macro``. For example, bit 13 is
``u_pair_1``, lane 1 (top lane 3), column 1.

A march is run by writing 1 to ``BIST_CTRL``, reading ``BIST_STATUS`` until done is set, then
reading ``BIST_FAIL``. A read of ``BIST_STATUS`` after the start's OKAY response shows busy or
done, never the state before the start, and never both. Busy falls in the core cycle in which
done rises. The march ends within 4,000 core cycles of the start, at
about 2,570 cycles. ``BIST_FAIL`` is final once done is set.

Requests that meet
==================

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AHB-Lite write to ``SLOT_MAP[i]`` while traffic reads the entry
     - The entry changes in the core cycle in which the write is performed. Blocks that leave the
       south edge before the write's address phase use the old entry. Blocks that leave 8 or more
       ``clk`` cycles after its OKAY response use the new one. Each block in between uses one or the
       other. The data flags of the tributaries named before and after the write follow the new
       map exactly from the second OPUC multiframe start after the OKAY response.
   * - AHB-Lite write to ``TRIB_SLOTS[t]`` while tributary t carries traffic
     - The same as for a slot-map write, for tributary t.
   * - BIST start while traffic runs
     - The deskew goes to IDLE without an alarm, and ``odu_valid`` falls within two cycles. The
       march runs. When it ends, the deskew starts again by itself,
       with OTUC and GMP state cleared. Lock, registers and slot map are kept.
   * - BIST start while a march runs
     - OKAY and ignored. The running march, its fail bits and its end are not changed.
   * - any register access while the core is in reset
     - ERROR, nothing is done.
   * - ``SLOT_MAP`` write while the core is in reset
     - ERROR, the entry is not written. After the reset every entry is invalid.
   * - write of 1 to ``CTRL[1]`` while the deskew is in IDLE
     - OKAY and no effect. The deskew keeps waiting for its start conditions, and no alarm is set.
   * - write of 1 to ``CTRL[1]``, a write of 0 to ``CTRL[0]`` or a BIST start within two ``clk``
       cycles of a restart event
     - one restart. The order is free, so the event's alarm bit may or may not be set.
   * - ``ALARM`` write of 1 to a bit in the cycle in which that bit's event occurs
     - the set wins and the bit reads 1.
   * - write to ``CTRL`` while a march runs
     - the value is stored, and an enable of 0 keeps the deskew in IDLE after the march.
   * - read of ``TRIB_CM[t]`` at a period start, ``STATUS``, ``IID_*`` or ``BIST_FAIL`` while they change
     - the value in the core cycle in which the read is performed, so old or new. The order is free.

Resets and register accesses
============================

The minimum lengths of both resets are given in the specification, section Resets, and the
resets are tested at exactly those lengths.

.. list-table:: ``rst_n`` asserted during a register access
   :header-rows: 1
   :widths: 40 60

   * - phase of the access when ``rst_n`` falls
     - outcome
   * - address phase, or data phase before ``req`` rises
     - ERROR. The access is not performed.
   * - ``req`` high, the core has not performed the access
     - ERROR. The access is not performed.
   * - the core has performed the access, ``ack`` not yet seen in ``hclk``
     - OKAY if ``ack`` is seen before or in the same cycle as the flag, with valid read data. ERROR
       otherwise.
   * - ``ack`` seen, response under way
     - OKAY, with valid read data
   * - ``req`` low, ``ack`` not yet fallen
     - no access is in flight. The next access gets ERROR once the flag is seen.

The reset reaches the register block at the second ``clk`` edge after ``rst_n`` falls, so an
access that the core performs at the first edge counts as performed.

In every case the access ends, and the core then holds its reset state, so a write performed just
before the reset is undone. A read that ends OKAY returns the value before the reset. No access is
performed after the core leaves reset unless its address phase came after the flag showed the
core ready.

When ``hresetn`` falls during an access, the front end goes idle at the first rising edge with
``hresetn`` low, with ``hreadyout`` high and OKAY, and drops ``req``. The bus master is in reset
too, so the access is abandoned. A write is performed in the core exactly once if ``req`` had
risen, and not at all otherwise. A read has no effect. The core domain, traffic and a running
march are not affected, and no access is performed twice.

.. list-table:: Access in the first cycle after a reset ends
   :header-rows: 1
   :widths: 40 60

   * - reset
     - outcome of an access whose address phase is in the first ``hclk`` cycle after release
   * - ``rst_n`` alone
     - ERROR. Accesses are served normally from 16 ns after ``rst_n`` rises. The first access
       that ends OKAY reaches a core whose units have all left reset, so for example a BIST start
       then always starts the march.
   * - ``hresetn`` alone
     - taken, and ends OKAY after at most 10 wait states. A write is performed exactly once.
   * - both, released together or ``rst_n`` last
     - as for ``rst_n`` alone
   * - both, ``hresetn`` released last
     - taken. It ends ERROR if the flag still shows the core in reset, and is otherwise served
       normally.

Partition ports
===============

``dmx_lane_pair`` has one parameter, ``SEARCH_WIDTH``, whose default is set at the first synthesis
and never overridden. All outputs are driven from flops. ``rd_en``, ``rd_addr`` and ``mem_phase``
go through the BIST multiplexer straight into the collar registers. ``lane_data`` and
``lane_valid`` go to the input register in the north band, and every other input to a partition
input register.

.. list-table:: ``dmx_lane_pair`` ports
   :header-rows: 1
   :widths: 14 6 8 72

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``part_reset``
     - in
     - 1
     - synchronous reset, active high, from the last-but-one stage of the spine's reset pipeline.
       The partition registers it once and uses that flop as its reset.
   * - ``lane_data``
     - in
     - 256
     - lane 0 is [127:0], lane 1 is [255:128]
   * - ``lane_valid``
     - in
     - 2
     - word valid per lane
   * - ``mem_phase``
     - in
     - 1
     - 1 in read-phase cycles, 0 in write-phase cycles, as seen at the collar register inputs in
       this cycle. It is registered in the spine at the same stage as ``rd_addr``.
   * - ``rd_en``
     - in
     - 1
     - read row ``rd_addr`` in this cycle, only with ``mem_phase`` = 1
   * - ``rd_addr``
     - in
     - 8
     - row address
   * - ``rd_data``
     - out
     - 256
     - lane 0 word is [127:0], lane 1 word is [255:128]
   * - ``rd_valid``
     - out
     - 1
     - ``rd_data`` holds a word, word 0 of the row in one cycle and word 1 in the next
   * - ``frame_lock``
     - out
     - 2
     - per lane, in frame
   * - ``mf_lock``
     - out
     - 2
     - per lane, in multiframe lock and writing the deskew buffer
   * - ``wr_pos``
     - out
     - 42
     - per lane 21 bits (lane 0 is [20:0]), multiframe position of the first word not yet written
       to the SRAM. Always even, valid while ``mf_lock``.
   * - ``wr_word``
     - out
     - 26
     - per lane 13 bits, FlexO word-in-frame (0 to 5139) at ``wr_pos``
   * - ``lane_iid``
     - out
     - 16
     - per lane 8 bits, instance ID, valid while ``mf_lock``
   * - ``bist_start``
     - in
     - 1
     - one-cycle start pulse. Ignored while ``bist_busy`` is high.
   * - ``bist_busy``
     - out
     - 1
     - a march runs
   * - ``bist_done``
     - out
     - 1
     - high from the end of a march until the next start or reset
   * - ``bist_fail``
     - out
     - 8
     - bit 4l+k for lane l, column k. Sticky for the march, cleared at start.
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also gates the macros' chip enable
   * - ``scan_mode``
     - in
     - 1
     - scan mode
   * - ``scan_in``
     - in
     - 6
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - scan chain outputs, low in the RTL until the flow stitches the chains

When ``rd_en`` is sampled high at edge 1 of the latency table, ``rd_data`` holds word 0 of the row
from edge 4 and word 1 from edge 5, with ``rd_valid`` high in both cycles.
