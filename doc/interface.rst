=====================
d2dcap: interface
=====================

This document gives what is seen at the ports and registers of ``d2dcap``,
enough to verify the block from. Formats of flits, tags and metadata are in
``plan.rst``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, also resets both word domains
   * - ``trc_a_valid``, ``trc_b_valid``
     - out
     - ``clk``
     - trace beat valid
   * - ``trc_a_ready``, ``trc_b_ready``
     - in
     - ``clk``
     - trace writer ready
   * - ``trc_a_data[255:0]``, ``trc_b_data[255:0]``
     - out
     - ``clk``
     - trace beat
   * - ``trc_a_tag[15:0]``, ``trc_b_tag[15:0]``
     - out
     - ``clk``
     - trace tag
   * - ``xtrig_in[3:0]``
     - in
     - ``clk``
     - cross-trigger from the other capture block
   * - ``xtrig_out[3:0]``
     - out
     - ``clk``
     - cross-trigger to the other capture block
   * - ``hclk``, ``hresetn``
     - in
     -
     - fabric clock and reset
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - shift
     - scan controls and chain inputs (0 in functional use)
   * - ``scan_out[15:0]``
     - out
     - shift
     - chain outputs

Trace ports
-----------

A beat is transferred in each cycle in which ``trc_x_valid`` and
``trc_x_ready`` are both high. ``trc_x_valid`` stays high and data and tag
stay unchanged until the beat is taken. A kept flit appears as its 8 data
beats (tag bit 11 clear, beat index 0 to 7) followed by its metadata beat
(tag bit 11 set). Flits appear in the order they arrived. While the core is in
reset ``trc_x_valid`` is low and ``trc_x_ready`` is ignored.

Cross-trigger
-------------

``xtrig_in`` is sampled on ``clk``; a rising edge of a bit is one trigger event
for the stages whose input mask has that bit. ``xtrig_out`` is driven with the
output mask for 8 cycles when the sequencer fires, and is low otherwise.

AHB-Lite
--------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) to word-aligned
addresses. ``ahb_hburst`` and ``ahb_hprot`` are ignored. Each access crosses
to the core by a four-phase request and acknowledge handshake and is answered
after wait states (typically 4 to 6 ``hclk`` cycles). An ERROR response takes
the two cycles that AHB-Lite requires, with ``ahb_hreadyout`` low in the first.

An access gets ERROR, and has no effect, when:

- ``ahb_hsize`` is not 2 or the address is not word-aligned;
- the address is not in the register map;
- it is a pattern or mask write to a matcher that is enabled, or while a flit
  that started with the matcher enabled is still being compared in either
  direction;
- the core domain is in reset, or was reset while the access was in flight.

Reads of write-only bits return 0. Writes to read-only registers are ignored
with an OKAY response.

Registers
=========

Addresses are byte offsets. All registers are 32 bits and reset to 0 unless
stated. They live in the core domain and are reset by the core reset only.
Bits that no field names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``32'hD2DC_0001``
   * - ``0x004``
     - ``CTRL``
     - RW
     - bit 0 trigger enable (cleared when the sequencer fires without rearm), bit 1 rearm, bit 2 clear all counters (write 1, reads 0); a write with bit 0 set while the sequencer is armed keeps its stage and count
   * - ``0x008``
     - ``STATUS``
     - RO
     - bit 0 A synchronized, bit 1 B synchronized, bit 2 sequencer fired and stopped (set when it fires without rearm, cleared when the enable is written to 1), bits 4:3 sequencer stage (0 after a fire), bit 5 word A in reset, bit 6 word B in reset, bit 7 A override in effect, bit 8 B override in effect
   * - ``0x00C``
     - ``TRIG_OUT``
     - RW
     - bits 3:0 ``xtrig_out`` mask, bits 5:4 last stage in use
   * - ``0x010 + 4t``
     - ``TRIG_STAGE[t]``
     - RW
     - bits 15:0 matcher mask, bits 19:16 ``xtrig_in`` mask
   * - ``0x020 + 4t``
     - ``TRIG_COUNT[t]``
     - RW
     - bits 15:0 event count (a count of 0 acts as 1 and reads back as 0)
   * - ``0x030``
     - ``N_MATCH``
     - RO
     - number of matchers
   * - ``0x100``, ``0x180``
     - ``FILTER_A``, ``FILTER_B``
     - RW
     - bit 0 keep all, bits 31:16 keep mask
   * - ``0x104``, ``0x184``
     - ``DESKEW_CTRL_A``, ``_B``
     - RW
     - bit 0 override enable, bit 1 commit (write 1, reads 0)
   * - ``0x108 + 4w``, ``0x188 + 4w``
     - ``DESKEW_OVR_A[w]``, ``_B[w]``
     - RW
     - ``w`` = 0 to 5: override selects, lane ``l`` at bits ``5l+4:5l`` of the 180-bit value, word ``w`` holding bits ``32w+31:32w``
   * - ``0x120 + 4c``, ``0x1A0 + 4c``
     - counters of A and B
     - RO
     - ``c`` = 0 to 11, in the order below
   * - ``0x150``, ``0x1D0``
     - ``MAP_A``, ``MAP_B``
     - RO
     - bits 11:0 active repair, bits 13:12 active width (a width code of 2'b11 reads 11)
   * - ``0x200 + 4k``
     - ``MATCH_CTRL[k]``
     - RW
     - bit 0 enable, bit 1 direction A, bit 2 direction B, bits 15:8 beat select
   * - ``0x400 + 64k + 4w``
     - ``MATCH_PATTERN[k][w]``
     - RW
     - ``w`` = 0 to 7, pattern bits ``32w+31:32w``
   * - ``0x420 + 64k + 4w``
     - ``MATCH_MASK[k][w]``
     - RW
     - ``w`` = 0 to 7, mask bits ``32w+31:32w`` (1 = compare)

Addresses of matchers at or above ``N_MATCH`` are not in the map.

The counters are 32 bits and saturate. The counter number ``c`` gives:
0 flits assembled, 1 synchronized flits that fail a CRC (one per flit), 2 flits kept, 3 flits dropped for lack of
space, 4 flits cut by a word-domain reset, 5 replay matches, 6 replay mismatches,
7 originals not seen, 8 NAKs seen in this direction, 9 framing errors (one for each word that
breaks the framing, as ``plan.rst`` "Lane words" gives it),
10 sideband messages decoded, 11 unknown sideband messages.

When a counter clear and an event of that counter fall in one cycle, the
counter reads 1 afterwards: the clear applies first and the event is counted.
In the same way, when a ``CTRL`` write and a fire of the sequencer without
rearm reach the register file in one cycle, the write applies first and the
fire then stops the sequencer: ``CTRL`` bit 0 reads 0 and ``STATUS`` bit 2
reads 1, whatever bit 0 of the write was, and a later write of the enable
arms the sequencer again. ``CTRL`` bit 0 set with ``STATUS`` bit 2 clear
always means that the sequencer is armed.

Deskew override
---------------

The override selects may be written at any time. A write of ``DESKEW_CTRL``
with bit 1 set commits: the override enable (bit 0 of the same write) and the
selects then take effect together at the next first word of a flit at the
deskew stage (or the next word if no flit arrives within 16 words), framing
restarts there, and the direction's synchronized state is cleared until the
next retrain exit. A flit still open at that word (a first-word code in the
middle of a flit) is dropped without a framing error. Flits after it carry metadata bit 76 while the override is
in effect. The selects are those written before the commit; selects written
later take effect only with a later commit. The first-word code at which the
override takes effect is read with the selects in force before it. A retrain
exit whose switch flit starts at that word sets the synchronized state
again.

Matcher writes against live traffic
-----------------------------------

A ``MATCH_CTRL`` change (enable, direction enables, beat select) takes
effect in each direction at that direction's next flit start. A pattern or
mask write while the matcher's enable bit is set, or while a flit that
started with the matcher enabled is still being compared in either
direction, gets ERROR and changes nothing, so no flit is ever compared
against a partly written pattern.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - what the domain's ports do
     - what other domains see
   * - ``rst_n`` low
     - core and both word domains reset; ``trc_x_valid`` low, ``xtrig_out`` low (both from the fall of ``rst_n`` and in every cycle while it is low, including the first after power-up), trace banks empty; a sideband message decoded before the reset marks no word after it, and each one decoded after it marks exactly one word, also where a word clock is stopped through the reset (``plan.rst``, "Sideband messages and the switch boundary")
     - the AHB slave answers every access with ERROR until the core is ready again; an access in flight completes with ERROR
   * - ``hresetn`` low
     - AHB slave reset; ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the fall of ``hresetn`` (before any ``hclk`` edge, also at power-up) and while it is low, and, once a rising ``hclk`` edge has passed in the reset, through the release until the next transfer; a transfer presented while ``hresetn`` is low is not taken (no wait state, no request to the core)
     - the core keeps running; a request in flight is withdrawn and the core completes or drops it without a response
   * - ``lock_a`` low
     - word domain A reset; the FIFO write pointer clears; the PHY may stop ``wclk_a``
     - the core holds the A FIFO empty, drops the A flit in progress and counts it, clears A's synchronized state and history valid bits, and loads A's lane map from the PHY's configuration as it stands when lock rises; a sideband message decoded while lock is low marks the first word after relock, or the third where a core reset came during the loss with ``wclk_a`` stopped, and a message marked before the loss is not marked again
   * - ``lock_b`` low
     - the same for B
     -

``trc_x_valid`` is gated with the synchronized core reset, which falls
asynchronously with ``rst_n``, and ``xtrig_out`` with ``rst_n`` itself, so both
are low before the next ``clk`` edge clears their registers, and stay low until
two ``clk`` edges after ``rst_n`` rises. This is so for ``xtrig_out`` from
release 1.2. In release 1.1 it was cleared only at the first ``clk`` edge of
the reset, and was unknown in the first cycle after power-up.

The core side of a lane FIFO sees the word-domain reset through its own
synchronizer, holds the FIFO empty, and ignores the synchronized write pointer
until the word reset has been released and the pointer reads 0. After a core
reset, which resets the word domains too, a word domain that the core's first
sample finds already released has written from entry 0 since, and the core
reads from the first word at once. It also takes
``lock_x``, which the PHY launches on ``clk``, in two registers of its own and
stops reading two cycles after lock falls. A write pointer cleared by the word
reset can start a read three cycles after lock falls at the earliest, so every
word read after a lock loss was written before it, however late the word reset
reaches the core. The FIFO then stays held until the core has seen the word
reset, also when lock rises again before that. Words read in the cycles before
the core stopped belong to a flit that is dropped and counted.

An AHB access in the first cycle after ``hresetn`` rises is accepted
normally, with more wait states than usual (16 to 24 at the rated clocks,
more with a slower core clock). The slave's
synchronized reset is still low in that cycle, so the slave reads ``hresetn``
itself to tell this access from one presented while ``hresetn`` is low; the
release of ``hresetn`` therefore comes after a rising ``hclk`` edge within the
AHB-Lite input budget, as AHB-Lite requires. After a fabric reset
the slave raises no request for 15 ``hclk`` cycles, so that an acknowledge
for a request withdrawn by the reset cannot be taken as the answer to a new
one. This holds for core clock periods up to twice the fabric period.

An access in flight across a core reset ends in one of three ways. ERROR
means that it was never performed, or was performed and then cleared by the
reset. OKAY means that the core answered before the reset (a write is then
cleared by the reset). A core reset too short for the fabric side to notice
can let a request reach the core after the reset, and it is then performed
on the reset state and answered OKAY. An access in the first cycle after the core leaves reset gets ERROR
until the core has signalled ready through the handshake (at most 6 ``hclk``
cycles after the core reset is released); after that, accesses complete
normally.
