=====================================
d2dcap: block specification and plan
=====================================

The block ``d2dcap`` is the passive capture front end of a UCIe link
analyzer. It watches both directions of one tapped die-to-die link through
the receive PHY tap macro ``d2d_rxphy``, aligns and repairs the lanes,
descrambles them, assembles 256-byte flits, checks their CRCs, matches
replays against NAKs seen in the other direction, filters flits through
programmable matchers, runs a trigger sequencer, and writes the kept flits
with one metadata beat each into trace banks that drain to the trace writer
on the north edge. The analyzer carries two copies of the block, one per
tapped module.

The block is flat in ASAP7 and runs its core at 1.35 GHz. Everything in
this document holds at the sizing parameter ``N_MATCH`` = 12 unless stated.
The ports and registers as seen from outside are in ``interface.rst``, and
the PHY tap macro is described in ``phy.rst``.

Background on clock-forwarded die-to-die capture and on redundant-lane
repair is in the article "Optimizing Chiplet-to-Chiplet Communications"
(sections "TSMC's LIPINCON interface definition" and "TSV repair
architectures"). The bump pitch discussion in "Bump Pitch Effects on
Chiplet and Interposer Design" (section 4.3) informed the bump grid used for
the IR analysis.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``clk``
     - port ``clk``
     - 740.7 ps (1.35 GHz)
     - 22.2 ps / 8 ps
   * - ``wclk_a``, ``wclk_b``
     - PHY pins ``u_phy/wclk_a``, ``u_phy/wclk_b``
     - 1000 ps
     - 30 ps / 8 ps
   * - ``hclk``
     - port ``hclk``
     - 2500 ps (400 MHz)
     - 75 ps / 8 ps
   * - ``clk``, ``hclk`` in shift mode
     - same ports
     - 10000 ps (100 MHz)
     - 300 ps / 8 ps

All functional clocks are mutually asynchronous. Every crossing goes through
the synchronizer wrapper ``d2d_sync`` (two flops) or is qualified by one.
Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` in the SDC, never with clock groups.

There are three modes. In ``func`` the test inputs are 0. In ``shift``
(``test_mode`` = 1, ``scan_en`` = 1) and ``capture`` (``test_mode`` = 1,
``scan_en`` = 0, both clocks at 100 MHz) the clock multiplexers
``d2d_clkmux`` on the two word clocks select ``clk``, so every flop is
clocked from a port. The capture mode is timed by the flow and by our own
timing script, because in capture the Gray pointer flops of the word domains
and the core synchronizers behind them share one clock through two trees.

Resets are active low. Each domain has a two-flop reset synchronizer
``d2d_rst_sync`` that asserts asynchronously and releases on the second
rising edge. Every other flop resets synchronously from the synchronized
reset, since the ASAP7 scan flops have no reset pin. Each word domain has a
second one, which takes ``rst_n`` alone and resets only the word side of
the sideband marker crossing (section "Sideband messages and the switch
boundary").

.. list-table::
   :header-rows: 1

   * - domain
     - reset source
     - synchronized reset
   * - core (``clk``)
     - ``rst_n``
     - ``core_rst_n``
   * - word A (``wclk_a``)
     - ``rst_n`` and ``lock_a``
     - ``word_rst_n`` in ``u_rx_a.u_fifo``
   * - word B (``wclk_b``)
     - ``rst_n`` and ``lock_b``
     - ``word_rst_n`` in ``u_rx_b.u_fifo``
   * - marker crossing A (``wclk_a``)
     - ``rst_n``
     - ``marker_rst_n`` in ``u_rx_a.u_fifo``
   * - marker crossing B (``wclk_b``)
     - ``rst_n``
     - ``marker_rst_n`` in ``u_rx_b.u_fifo``
   * - fabric (``hclk``)
     - ``hresetn``
     - ``fabric_rst_n``

The AHB slave also reads ``hresetn`` unsynchronized, as a mask on its
transfer input, because its synchronized reset is released two ``hclk``
edges after ``hresetn`` while a master may present its first transfer in
the first cycle. AHB-Lite releases ``hresetn`` after a rising ``hclk`` edge
(AMBA 3 AHB-Lite Protocol Specification, chapter "Clock and Reset"), so that
path is timed as an AHB input. It is the one asynchronous input that reaches
logic other than a reset synchronizer, and it is listed as such in the
crossings of ``signoff/d2dcap.toml``.

``lock_a`` and ``lock_b`` change on ``clk`` (``phy.rst``, "Timing"). Each
also enters the core side of its lane FIFO through two plain registers
(``lock_q``, ``lock_seen``), timed as ``clk`` paths. The core stops reading at
the third ``clk`` edge after lock falls, the earliest at which a write pointer
cleared by the word reset could start a read, and keeps the FIFO held until
it has seen the word reset and its release (``interface.rst``, "Resets").

In ``test_mode`` the reset synchronizers pass their reset input straight
through (the scan flops then see ``rst_n`` and ``hresetn`` directly) and
``lock_a`` and ``lock_b`` are ignored.

Data formats
============

Lane words
----------

Each direction delivers one lane word of 288 bits per word clock cycle. Bit
``8*l + k`` of ``lane_x`` is unit interval ``k`` (``k`` = 0 first in time) of
physical lane ``l``.

.. list-table::
   :header-rows: 1

   * - lanes
     - use
   * - 0 to 31
     - data
   * - 32
     - spare for lanes 0 to 15
   * - 33
     - spare for lanes 16 to 31
   * - 34
     - valid lane
   * - 35
     - track lane (not used by the block, stored and deskewed only)

The valid lane frames the flits. After deskew, its 8 bits in a word are read
as follows: ``8'h0F`` marks the first word of a flit, ``8'hFF`` every other
word of a flit, ``8'h00`` an idle word. A flit is 8 words at full width and
16 words in half-width degrade.

The framing-error counter counts each word that breaks the framing once. A
flit that such a word ends is dropped and is not counted again:

- A word with any other code (an illegal code) counts one framing error. A
  flit open at that word is dropped.
- An idle word in an open flit before its last word: one framing error, and
  the flit is dropped.
- A first-word code in an open flit: one framing error, and the flit is
  dropped. The code starts no flit.
- A data code (``8'hFF``) while no flit is open is not counted.

The words of a dropped flit after the word that breaks it, and the words of a
flit whose first-word code was broken, are not counted either (section
"Scrambling" gives how the framing follows them). An illegal code among them
counts one more framing error; their data codes count nothing. For example, an illegal code
in the third word of a full-width flit counts one framing error, and the five
data words after it count nothing; so does an illegal code in the last word,
and so does a data word broken into a first-word code. A flit cut by a
word-domain reset is counted as lost instead (``interface.rst``, counter 4). A
deskew override taking effect restarts the framing at its word: the open flit
is dropped without a count, since the host asked for the restart, and the word
is read afresh under the rules above.

We count the fault, not the words it touches. One corrupted valid-lane byte
then reads as one error wherever it falls, while counting the dropped flit
and its later data words as well would give 1 to 8 counts for the same fault
at full width and up to 16 in degrade. A first-word code in an open flit
starts no flit, because the words after it are the rest of the dropped flit
and must advance the descrambler as such, and it counts one like every other
broken code. A first-word code that cuts a flit opened by a broken idle word
counts one too.

Deskew
------

Per lane, the deskew stage keeps the current word and the two before it as a
24-bit window ``W``, with ``W[j]`` = bit ``j`` of the stream starting at the
oldest word (``W[7:0]`` the oldest word, ``W[23:16]`` the newest). With the
lane's select ``s`` (0 to 16, values above 16 read as 16), the output word is
``out[k] = W[k + s]``. A larger select means less delay, so ``s`` is the
lane's lateness in UI against the earliest lane: a lane with ``s`` = 16 passes
the newest word unchanged, and one with ``s`` = 0 is delayed by 16 UI. The
window advances only on FIFO words. A core reset and a word-domain reset of
the direction set the valid lane's part of the window to idle, so the two
words after a lock loss are deskewed as if idle words came before them and
never mix the valid lane with words from before the loss.

The selects come from the PHY's static configuration ``cfg_x_skew`` (5 bits
per lane, lane ``l`` at bits ``5l+4:5l``), registered beside the PHY pins,
unless the AHB override is in effect (``interface.rst``).

Lane map
--------

The lane map turns the 34 deskewed data and spare lanes into 32 logical
lanes. It has a width code and one repair per half, in the same encoding as
the PHY's ``cfg_x_width`` and ``cfg_x_repair``:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - width ``2'b00`` (or ``2'b11``)
     - full width, 32 lanes; ``2'b11`` is kept as 11 in ``MAP`` and the metadata
   * - width ``2'b01``
     - half-width degrade on lanes 0 to 15
   * - width ``2'b10``
     - half-width degrade on lanes 16 to 31
   * - repair ``[5:0]``
     - lower half: bit 5 = repair in use, bits 3:0 = failed lane (0 to 15)
   * - repair ``[11:6]``
     - upper half: bit 11 = repair in use, bits 9:6 = failed lane within the half

With a repair of failed lane ``f`` in a half, logical lane ``i`` of that half
(numbered 0 to 15 within it) is taken from physical position ``i`` when
``i < f`` and from ``i + 1`` when ``i >= f``. Position 16 of the lower half is
spare lane 32, and of the upper half spare lane 33. Without a repair, logical
lane ``i`` is physical lane ``i``.

At full width, logical lane ``i`` carries byte ``i`` of each 32-byte beat
(beat bits ``8i+7:8i``). In half-width degrade, the 16 logical lanes of the
used half carry a beat in two words: the first word gives beat lanes 0 to 15,
the second beat lanes 16 to 31 (logical lane ``i`` of the used half goes to
beat lane ``i`` and then ``16 + i``).

Sideband messages and the switch boundary
-----------------------------------------

The PHY delivers 64-bit sideband words on ``clk`` with ``sb_x_valid``. Bits
63:56 hold the message code:

.. list-table::
   :header-rows: 1

   * - code
     - message
     - fields
   * - ``8'hA1``
     - lane map update
     - bits 13:12 width, bits 11:0 repair
   * - ``8'hA3``
     - retrain exit
     - none
   * - other
     - ignored, counted as an unknown message
     -

Sideband words bypass the lane FIFO, so counting flit boundaries from the
message's arrival in the core would depend on the FIFO's latency. Instead,
each decoded message (map update or retrain exit) is carried into the word
domain as a toggle through ``d2d_sync`` and marks the next word written into
the lane FIFO (spare column bit 288). The marker therefore travels with the
lane data, and the new map and the descrambler reset take effect at the
first flit whose first word comes after the marked word.

The marked word lies between 1 and 6 word clock cycles after the sideband word
at the PHY pins, depending on the phase of the two clocks (one core register at
the PHY pins, the decode and toggle register, the lane FIFO's register of the
toggle it sends, two synchronizer flops and the write register). At 1.35 GHz
the sum is at most 5.96 word cycles. ``marker_tb`` in the lane unit tests
measured 2.24 to 3.57 word cycles over 16 phases and two clock ratios. The
PHY presents each message within the timing rule of ``phy.rst`` ("Sideband
messages must reach the pins ..."), so the switch flit does not depend on the
clock phase.

The PHY may also deliver a message while lock is low, with its word clock
running or stopped. The word side then holds the marker through the word
reset (``marker_pending``) and writes it with the first word after the reset
ends, so the message takes effect at the first flit whose first word comes
after that word. Such a message is in flight until that word, so the PHY
sends at most one per lock loss.

A core reset must leave the crossing so that the next message changes the
toggle exactly once on the word side. The toggle that the lane FIFO sends
(``toggle_sent``, a register of the decoder's toggle) is 0 from the first
``clk`` edge of the core reset until the first message after it. On the
word side, the two flops of the synchronizer ``u_marker_sync`` and
``marker_pending`` take a reset of their own, ``marker_rst_n``, from a
second reset synchronizer on the word clock (``u_marker_rst_sync``). It
takes ``rst_n`` alone, asserts with it, and releases at the second word
clock edge after ``rst_n`` rises, so the flops are cleared even when the word
clock is stopped through the core reset, at the first two edges after the
clock returns. The last toggle taken (``toggle_seen``) copies the
second stage, which is then 0, so it is 0 by the end of the reset without a
reset of its own. Both sides thus start from 0 after every core reset or
power-up, and each later message marks exactly one word. A message decoded
before the core reset marks no word after it, since the reset clears all that
the message would have changed. Lock does not reach ``u_marker_rst_sync``,
so a lock loss alone leaves the crossing as it was, and a toggle taken before
the loss is not taken again.

Both synchronizer stages are cleared, and not only the second, because of
short core resets. The word side takes its first sample of the sent toggle at
the third word clock edge after ``rst_n`` rises, at least 2 ns after it. The
sent toggle is 0 by the first ``clk`` edge after ``rst_n`` rises at the
latest (740.7 ps), and its crossing is bounded to 1000 ps, so it has settled
by then even for a reset shorter than one core cycle. A first stage that kept
sampling through the reset could take the old toggle at the second edge,
1 ns after the rise at the earliest.

When the word clock is stopped through a core reset during a lock loss, a
message decoded while lock is low marks the third word written after the
word reset instead of the first, because the synchronizer spends the first
two edges of the returning clock clearing and two more bringing the toggle
across. The marked word is the one that the PHY presents at the third edge of
the returning clock (``relock_tb``). That is within the 6 word cycles that the
PHY's rule of 7 leaves for the marker, since its word cycles are cycles of the
word clock and do not pass while the clock is stopped, so the switch flit is
the same.

Release 1.2 cleared none of the word side's toggle flops. It sent the first
message after a core reset as the inverse of the word side's last value, read
back through a second synchronizer, and took markers only once a message had
been decoded since the reset (``message_seen``). The word side could still
take the reset's return to 0 as a message, and a message decoded while that
marked word was on its way to the core then marked a second word. In
``relock_tb`` this happened for retrain exits 0 to 2 core cycles after the
synchronized core reset, and for exits near relock after a core reset in a
lock loss (H1 in ``design_review.rst``), where the LFSRs were reseeded at two
flits while synchronized. Release 1.3 removes the read-back,
``toggle_offset`` and ``message_seen``. Its ``relock_tb`` sweeps the message
in 125 ps steps across the end of a core reset, with lock high and with lock
low and the word clock running or stopped, and across the rise of lock after
a core reset in a lock loss, and checks one marked word and one switch for
each decoded message.

Scrambling
----------

Each of the 32 beat lane positions has its own 23-bit LFSR with the
polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. For each UI, the output
bit is ``s[22]``, the feedback bit is ``s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^
s[1]``, and the next state is ``{s[21:0], feedback}``. The data bit of beat
lane ``i`` at UI ``k`` (bit ``8i+k`` of the beat) is XORed with the output
bit of the ``k``-th step, so each beat advances every LFSR by 8 steps. The
seed of beat lane ``i`` is ``23'h1DBFBC ^ (i << 18)``. The LFSRs advance on
the beats of flits, whole or dropped, and on no other word. They are at their
seeds after a core reset (a lock loss leaves them as they were), and return to their seeds for the first beat of the
first flit after a retrain exit. All 256 bytes of a flit are scrambled.

The transmitter scrambles every beat of a flit, also of one that the
receiver drops, so the framing follows a dropped flit to its end and the
LFSRs advance once for each beat that the transmitter sent:

- A word that breaks an open flit (any code but the data code, section "Lane
  words") becomes a word of the dropped flit, in its place in the flit.
- With no flit open and no dropped flit running on, a data code or an illegal
  code is taken as the first word of a flit whose first-word code was broken,
  and that flit is dropped.
- A dropped flit runs on over data and illegal codes. The next first-word or
  idle code ends it, and a first-word code that ends it starts a flit as
  usual (the switch flit of an armed message included).

The words of a dropped flit are numbered from its first word, as in a whole
flit, and go to the descrambler as they would in one: at full width each word
is one beat, and in degrade words 1, 3, 5 and so on each complete a beat. A
dropped flit whose first word was broken into a data or illegal code thus
gives its first beat from that word at full width, and from its second word
in degrade. The beats of a dropped flit carry no first, last or index, and
their data is not used. When the dropped flit ends, its words must make a
whole number of flits (a multiple of 8 at full width and of 16 in degrade,
the width being the one in force at its first word). If they do not, the
LFSRs may be out of step and the synchronized state clears (section
"Synchronized state"). A dropped flit that runs into a next flit whose first
word was also broken takes that flit's words as well, and still ends after
whole flits.

As an example, take a full-width flit whose third word carries ``8'h5A`` for
``8'hFF``. Its first two beats go out as beats 0 and 1 of a flit, the third
word and the five data words after it go out as six beats of the dropped
flit, and the first word of the next flit ends the dropped flit after 8
words. The LFSRs have advanced 8 beats, as the transmitter's have, and the
next flit is descrambled right.

Every flit that the framing drops for a broken code reaches the flit assembler
and the replay stage (the beat input of ``d2d_replay_match``, behind the
descrambler) as exactly one beat with valid and abort set. It is the first
beat of the dropped flit from its second word on: at full width the beat of
the word that breaks the flit, or of the second word where the first word was
broken; in degrade the beat that completes at or after the word that breaks
the flit, or the beat of the second word where the first word was broken. Its
sync bit is the synchronized state of the direction at the flit's first word
(for a flit whose first word was broken, at that word), so a flit dropped
while the direction is synchronized gives one beat with valid, abort and sync
set, and the replay stage takes it as a lost original (section "Replay
matching"). A flit whose first word was broken gives one more beat before it
at full width, from its first word, which carries no abort, because the word
may be a broken idle word. The flit assembler, the replay stage, the matchers
and the trace buffer end the dropped flit at the abort beat, so no unit takes
its beats into a flit. The trace buffer may write the abort beat into the
dropped flit's space, which the next flit reuses.

No such beat comes in these cases:

- A flit cut by a word-domain reset or by a deskew override taking effect
  gives its abort without a beat, as in release 1.2. Both clear the
  synchronized state, and the reset clears the history as well.
- An idle word broken into a data or illegal code is a dropped flit that ends
  after one word, before any beat with an abort.
- In degrade, a flit broken at an even word (word 2, 4 and so on) gives its
  beat with the next word. If that word is a first-word or idle code, a
  second broken code, the dropped flit ends first and gives none. Its words
  are not a whole number of flits, so sync clears.
- A dropped flit that runs into a next flit whose first word was broken gives
  one beat for both flits.

An idle word broken into a first-word code opens a flit that the next word
breaks, and that flit gives a beat with the abort although the transmitter
sent none. Sync clears when it ends.

This is the behaviour since release 1.3. Release 1.2 did not count the beats
that a dropped flit missed and cleared the synchronized state at every word
that broke the framing, and release 1.1 kept the direction synchronized with
its LFSRs out of step, so every later flit failed its CRCs while it read as
synchronized (``design_review.rst``, G1).

Flits
-----

A flit is 256 bytes in 8 beats; beat ``j`` holds bytes ``32j`` to ``32j+31``,
byte ``32j+m`` in beat bits ``8m+7:8m``.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - sequence number
   * - 1
     - ack/nak sequence number
   * - 2
     - bit 0 ack/nak valid, bit 1 NAK (1) or ack (0), bit 2 replay, bits 7:3 reserved
   * - 3 to 125
     - payload, first half
   * - 126, 127
     - CRC0 over bytes 0 to 125, high byte first
   * - 128 to 253
     - payload, second half
   * - 254, 255
     - CRC1 over bytes 128 to 253, high byte first

Both CRCs use x^16 + x^12 + x^5 + 1 (``16'h1021``), start at ``16'hFFFF``,
take each byte most significant bit first, and have no reflection and no
final XOR.

A flit counts as good when both CRCs match. A good, synchronized flit whose
NAK bit and valid bit are set is a NAK event for the other direction, with
the NAK sequence number from byte 1.

Replay matching
---------------

Each direction stores a 32-bit signature of every good original flit in its
256x32 history RAM at the flit's sequence number. The signature is CRC-32
(``32'h04C11DB7``, start ``32'hFFFFFFFF``, most significant bit first, no
reflection, no final XOR) over all 256 bytes with bytes 1, 2, 126, 127, 254
and 255 replaced by zero. Both CRC fields are zeroed as well as the ack/nak
and replay fields, because a replay carries newer ack/nak fields and so
different CRC bytes.

Each entry has a valid bit in flops. All valid bits are cleared by a reset of
either side of the direction (core reset or word-domain reset). No entry is
written, and no window or recorded state is kept, until 7 cycles after the
core has seen the word reset end, so that a flit whose last word left the
lane FIFO just before the core saw the reset, and whose status reaches the
replay stage up to 9 cycles after that word, leaves nothing in the history.
A NAK event from the other direction in that time is dropped.
A NAK event and a flit of this direction whose last words reach the pins less
than 8 word cycles apart may be taken in either order; other pairs are taken
in the order of the pins.

A NAK event from the other direction with sequence number ``N`` arms the
replay window of this direction with ``lo = N + 1``. While armed, a good flit
whose sequence number ``s`` satisfies ``(s - lo) mod 256 <= (newest - lo) mod
256``, where ``newest`` is the newest original recorded, or lost while the
window was not armed, since the last reset, is a replay. When the NAK names the newest original (``lo = newest +
1``, the usual case after a lost flit), that rule would take in all 256
numbers, so the window then holds ``lo`` alone: the lost flit's replay is
classified and the next new flit is an original. Its entry is read and compared: replay-match when valid
and equal, replay-mismatch when valid and different, original-not-seen when
not valid. The first good flit outside the window disarms it and is handled
as an original. With no original recorded since the last reset the window is
empty.

An original good flit writes its signature, sets its valid bit and sets
``newest = s`` and ``expected = s + 1``: ``expected`` is the entry that the
next original should write.

A lost original is a synchronized flit that fails a CRC, or a flit that the
framing drops while the direction is synchronized, whether the window is
armed or not. It clears the valid bit of entry ``expected``, not of its own
header's sequence number, since that may be corrupt or, for a dropped flit,
never seen, and sets ``expected = expected + 1``. While the window is not
armed it also sets ``newest`` to the number it cleared, so a NAK that follows
opens a window over all the lost originals since the last good one. While
the window is armed ``newest`` stays where it is: the lost flit may have been
a replay, and ``newest``, which bounds the window, must not move past the
originals really seen, or the next new original would fall in the window and
be taken for a replay. Clearing entry ``expected`` is right in either case.
The entries from ``expected`` on hold no signature of an original seen since
the last good original, only those of the previous lap or none, and the next
good original writes its own entry and sets ``expected`` again. After a good
original the lost flits thus clear the numbers that follow it, one each, in
order, so each lost original in a row clears its own entry, armed or not, and
a lost flit that was a replay clears one more entry of the previous lap.
Before the first good original after a reset nothing is cleared. Replays
never write the history. Unsynchronized flits never write the history. Flits that fail a CRC and unsynchronized flits are
never classified (replay status 0).

A flit that the framing drops while the direction is synchronized reaches the
replay stage as exactly one beat with ``valid``, ``abort`` and ``sync`` set
and ``first`` and ``last`` clear, whether it is broken at its first word or
later; the lane map's other beats for the rest of such a flit carry neither
``first`` nor ``last``. An abort without ``valid``, without ``sync`` or on a
first beat is no lost original.

The valid bit of an original is written in the cycle after its status, and
``newest`` and ``expected`` change one cycle after that write. A lost
original changes ``expected`` (and ``newest``) at the end of its own cycle
and clears its valid bit in the next cycle, so lost originals in consecutive
cycles clear consecutive entries. A CRC-failed flit is taken in the cycle of
its status. A dropped flit is taken 5 cycles after its abort beat: the abort
beat follows the last beat of the flit before it, whose status comes at most
2 cycles after the abort beat and moves ``newest`` and ``expected`` 2 cycles
after that, and the status of the flit after it comes at least 11 cycles
after the abort beat. So the two kinds of lost original never meet in one
cycle, a drop never meets a status or the change that follows one, and two
drops may come in consecutive cycles. The history RAM is read at beat 4 of a
flit and the valid bit of its entry at beat 7, at least 8 cycles after the
abort beat of a flit dropped before it, so the read sees that flit's clear.

The rule has these limits:

- A flit lost while the window is armed lies after ``newest``. A NAK that
  comes before the next good original therefore opens a window that holds
  such a flit only as ``lo``, when the NAK names ``newest``: the replay of the
  first one lost reads original-not-seen, and the replays of the others lie
  outside the window and are taken as originals, with replay status 0, and
  write their entries. Once a good original has followed them, a NAK opens a
  window over all of them. In neither case is a replay compared with the
  previous lap's signature.
- A run of ``n`` lost flits with no good original among them clears the
  ``n`` entries after the newest original. For ``n`` above 256 minus the
  window's length that reaches the window's own entries, whose replays then
  read original-not-seen.
- An original lost while the direction is unsynchronized clears nothing.

This is the behaviour since release 1.3. In release 1.2 a lost original was only
a CRC-failed flit while the window was not armed: a CRC-failed original while
the window was armed, and an original dropped by framing, kept the previous
lap's entry, and their replays read replay-mismatch (or replay-match where the
payloads were equal). In release 1.1 a lost original left ``newest`` and
``expected`` as they were. The second of two such flits in a row then cleared
the first one's entry again, and its own entry kept the previous lap's
signature, so its replay read replay-mismatch.

Synchronized state
------------------

Each direction has a synchronized state. A core reset, a word-domain reset of
that direction and a deskew override taking effect clear it. The retrain
exit sets it at its switch flit, together with the LFSR reset. While it is
clear, flits are marked unsynchronized in their metadata and tag, are not
counted as CRC errors, and give no matcher hits, no NAK events and no
trigger events. Metadata bits 70 and 71, and tag bit 12, give the checks'
results for unsynchronized flits too.

Two more events clear it, up to the next retrain exit, because the LFSRs may
then be out of step with the transmitter's:

- A dropped flit that ends after a number of words that is not a whole number
  of flits (section "Scrambling").
- While a retrain exit, or a map update that changes the words per beat (full
  width against degrade), is armed, a data or illegal code with no flit open
  and no dropped flit running on. The word may be the broken first word of
  the switch flit, at which the transmitter reseeded its LFSRs or changed its
  width. An armed retrain exit is cancelled by it, so sync stays clear until
  the next one. An armed map update still applies at the next first-word
  code.

A first-word code that ends a dropped flit which is not whole starts an
unsynchronized flit, unless it is the switch flit of a retrain exit, which
sets the state and reseeds the LFSRs as usual. A map update that keeps the
words per beat (a repair change, or degrade on the other half) clears
nothing when its switch flit is broken, since that flit's words give the same
beats in either map. A message is armed from its marked word to the
first-word code of its switch flit. The marked word lies 1 to 6 word cycles
after the sideband word, so whether such a code in the 7 word cycles after a
message at the PHY pins finds it armed depends on the clock phase. The PHY's
timing rule keeps the switch flit's first word out of that window.

The table gives what the block does after one broken valid-lane code, where
"kept" means that the direction stays synchronized and every later flit is
descrambled right:

.. list-table::
   :header-rows: 1

   * - broken word
     - read as
     - the block
     - after it
   * - a data word (any word but the first)
     - an illegal, idle or first-word code
     - drops the flit at the word, which runs on to its last word
     - kept
   * - the first word
     - an illegal or data code
     - drops a flit from that word
     - kept
   * - the first word
     - an idle code
     - drops a flit from the second word, which ends one word short
     - sync clears at the next flit, LFSRs one beat behind
   * - an idle word
     - an illegal or data code
     - drops a flit of one word
     - sync clears at the next word; LFSRs one beat ahead at full width,
       in step in degrade
   * - an idle word
     - a first-word code
     - opens a flit, which the next word breaks; a flit that starts at the
       next word is dropped with it
     - sync clears; LFSRs ahead
   * - the first word of a retrain exit's switch flit
     - an illegal, data or idle code
     - cancels the exit
     - unsynchronized up to the next retrain exit
   * - a later word of a retrain exit's switch flit
     - an illegal, idle or first-word code
     - applies the exit at the flit's first word, then as for a data word; in
       degrade the beat of the second word reseeds the LFSRs, also when that
       word is the broken one
     - kept
   * - the first word of a map update's switch flit
     - an illegal or data code
     - applies the map at the next flit
     - kept with the same words per beat; sync clears with other words per beat
   * - the first word of a map update's switch flit
     - an idle code
     - applies the map at the next flit
     - sync clears
   * - a later word of a map update's switch flit
     - an illegal, idle or first-word code
     - applies the map at the flit's first word, then as for a data word
     - kept

After one broken code no flit is marked synchronized that is descrambled out
of step. The rule also clears the state, or cancels an exit, where the LFSRs
would have stayed in step: at an idle word broken into an illegal or data code
in degrade, and at any such word while a retrain exit or a map update that
changes the words per beat is armed. Several broken codes can defeat the rule,
for example eight idle words in a row broken into data codes at full width,
which read as one whole dropped flit and leave the LFSRs a flit ahead while
the direction stays synchronized.

This is the behaviour since release 1.3. Release 1.2 cleared the state at every
word that broke the framing, and applied a retrain exit whose switch flit had
a broken first word to the next flit, which was then marked synchronized while
the LFSRs were a flit behind.

After any reset the active lane map is loaded from the PHY's
``cfg_x_width`` and ``cfg_x_repair``. After a word-domain reset the load is
repeated in every cycle in which the core sees that reset, so the map in
force after relock is the PHY's configuration at the rise of lock, which
the PHY may change while lock is low (``phy.rst``, "Pins").

Matchers, filter and trigger
----------------------------

Each matcher ``k`` holds a 256-bit pattern, a 256-bit mask, an 8-bit beat
select and two direction enables. For each beat of a synchronized flit, a
beat hits when ``((beat ^ pattern) & mask) == 0`` and the beat select bit of
the beat's index is set. A flit hits matcher ``k`` when any of its beats hits
and the direction is enabled. A ``MATCH_CTRL`` change (enable, direction enables, beat select) takes effect
in each direction at that direction's next flit start, so no flit sees a
partly enabled matcher. Pattern and mask writes to a matcher are refused with
an AHB ERROR while the matcher is enabled, or while a flit that started with
the matcher enabled is still being compared in either direction.

A flit is kept when the direction's ``keep_all`` bit is set, or when it hits
any matcher in the direction's keep mask.

The trigger sequencer has four stages. Stage ``t`` counts events: a cycle in
which a flit of either direction hits a matcher in the stage's matcher mask,
or a rising edge of ``xtrig_in`` in the stage's input mask, is one event
(several in one cycle count once). When the count reaches the stage's count
(a count of 0 acts as 1), the sequencer moves to the next stage and clears the count.
An event moves the sequencer by one stage and is not counted again by the next.
When the last stage in use completes, the sequencer fires: ``xtrig_out`` is
driven with the output mask for 8 cycles, the flit whose event completed the
stage is marked as the trigger point (the A flit when both directions give
the event in the same cycle), and the sequencer returns to stage 0 if
``rearm`` is set or stops (``enable`` cleared) if not.

The trigger latency, from the cycle in which the last beat of the matching
flit leaves the descrambler (its metadata timestamp) to the cycle in which
``xtrig_out`` changes at the pin, is 5 cycles, and at most 6.

Trace buffer
------------

Each direction has six banks of two ``fakeram_256x128`` macros side by side,
256 bits by 256 words a bank, 1536 beat addresses in all. Beat address ``a``
lies in bank ``a mod 6`` at row ``a / 6``. The write pointer, commit pointer
and drain pointer run modulo 1536.

The beat stream into the banks is delayed by the registers that carry it
across the block, 8 cycles from the descrambler output, which is more than the
keep decision's latency of 5 cycles. When a flit's first beat reaches the
banks, the verdict of the flit before it is therefore known. The flit's beats
are written speculatively from the write pointer. A rejected flit's space is
reused by rolling the write pointer back to its start. A kept flit reserves
the address after its 8 data beats for its metadata beat, so the next flit
starts 9 addresses after it. The metadata beat is written once all its fields
are ready, and the commit pointer moves past a flit only when its metadata is
written; the drain reads only up to the commit pointer.

A flit is accepted at its first beat only if 9 free addresses remain (the
drain pointer counts as the end of free space). Otherwise the whole flit is
dropped. A dropped flit whose verdict is keep is counted, and adds to the
loss count in the next kept flit's metadata; a dropped flit that the filter
rejects is not a loss. A direction whose trace port stalls while it is empty
holds 172 flits before it drops one.

In one cycle the data write, a metadata write and the drain read can meet.
The data write always wins, and the drain read gives way to both writes and
tries again in the next cycle. The metadata beat is written in the cycle after
the flit's last data beat reaches the banks. The data write in that cycle is
the first beat of the next flit at the address after the reserved one, which
lies in another bank, so the metadata write never meets the data write (an
assertion in ``d2d_trace_buf`` checks it). Bits 255:112 of a metadata row
are left as written and cleared by the drain.

The drain sends committed beats in address order, one per cycle while
``trc_x_ready`` is high, through a four-entry output queue and the output
registers of ``d2d_trace_out``.

Trace tag and metadata beat
---------------------------

.. list-table::
   :header-rows: 1

   * - tag bits
     - field
   * - 7:0
     - flit sequence number
   * - 10:8
     - beat index (0 for the metadata beat)
   * - 11
     - metadata beat
   * - 12
     - CRC error (either CRC)
   * - 13
     - replay (replay status not 0)
   * - 14
     - trigger point
   * - 15
     - unsynchronized

Bits 15:12 are set on the metadata beat only and are 0 on data beats, because
a flit's checks finish after its data beats are written. The drain forms the
tag from the stream itself: the sequence number from byte 0 of beat 0, the
flags from the metadata beat.

.. list-table::
   :header-rows: 1

   * - metadata bits
     - field
   * - 47:0
     - timestamp
   * - 55:48
     - sequence number
   * - 57:56
     - active width
   * - 69:58
     - active repair
   * - 70, 71
     - CRC0 error, CRC1 error
   * - 73:72
     - replay status (0 original or not classified, 1 match, 2 mismatch, 3 original not seen)
   * - 74
     - synchronized
   * - 75
     - trigger point
   * - 76
     - deskew override in effect
   * - 79:77
     - zero
   * - 95:80
     - matcher hits (bit ``k`` for matcher ``k``)
   * - 111:96
     - flits dropped for lack of space since the previous kept flit of the direction, saturating
   * - 255:112
     - zero

The timestamp counter is 0 while the core is in reset. In the cycle that
starts at the ``n``-th rising edge of ``clk`` after ``rst_n`` rises, it holds
``n - 2`` (for ``n >= 2``). A flit's timestamp is the counter's value in the
cycle in which its last beat is in the descrambler's output register.

Units and pipeline
==================

The RTL is one module per file under ``rtl/``. Shared types are in
``d2d_pkg``.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_phy``
     - ``d2d_rxphy``
     - own
     - PHY tap macro (black box)
   * - ``u_phy_regs``
     - ``d2d_phy_regs``
     - ``clk``
     - registers sideband and static configuration outputs beside the pins
   * - ``u_rx_a``, ``u_rx_b``
     - ``d2d_rx``
     - word, ``clk``
     - one direction: FIFO to replay matching
   * - ``u_rx_x.u_fifo``
     - ``d2d_lane_fifo``
     - word, ``clk``
     - five ``fakeregfile_64x64`` behind ``d2d_fifo_ram``, Gray pointers, reset handshake, marker
   * - ``u_rx_x.u_deskew``
     - ``d2d_deskew``
     - ``clk``
     - 36 lanes, 0 to 16 UI, override commit at a flit start
   * - ``u_rx_x.u_sb``
     - ``d2d_sb_decode``
     - ``clk``
     - decodes sideband words into a pending map and a retrain exit
   * - ``u_rx_x.u_map``
     - ``d2d_lane_map``
     - ``clk``
     - framing, map switch, half-width assembly, synchronized state
   * - ``u_rx_x.u_descr``
     - ``d2d_descramble``
     - ``clk``
     - 32 LFSRs
   * - ``u_rx_x.u_flit``
     - ``d2d_flit_asm``
     - ``clk``
     - beat count, header fields, two ``d2d_crc16``
   * - ``u_rx_x.u_replay``
     - ``d2d_replay_match``
     - ``clk``
     - signature (``d2d_crc32``), ``fakeram7_256x32`` behind ``d2d_hist_ram``
   * - ``u_match``
     - ``d2d_match_bank``
     - ``clk``
     - ``N_MATCH`` x ``d2d_matcher``
   * - ``u_trig``
     - ``d2d_trig_seq``
     - ``clk``
     - four-stage trigger sequencer
   * - ``u_trace_a``, ``u_trace_b``
     - ``d2d_trace_buf``
     - ``clk``
     - delay line, keep decision, six banks of ``d2d_trace_ram``, drain
   * - ``u_trace_out``
     - ``d2d_trace_out``
     - ``clk``
     - north-edge output and ``ready`` registers
   * - ``u_ahb``
     - ``d2d_ahb_slave``
     - ``hclk``
     - AHB-Lite slave, handshake to the core
   * - ``u_csr``
     - ``d2d_csr``
     - ``clk``
     - registers, counters
   * - several
     - ``d2d_sync``, ``d2d_rst_sync``, ``d2d_clkgate``, ``d2d_clkmux``
     -
     - wrappers

Beat stream
-----------

Inside the core domain the units pass a beat record (``d2d_pkg::beat_t``)
with a valid bit. Words arrive at 1 per 1.35 cycles on average at line rate
and at 1 per cycle at peak, so every stage takes a word or beat in any cycle
and never stalls.

.. code-block:: systemverilog

   typedef struct packed {
     logic         valid;
     logic         first;   // beat 0 of a flit
     logic         last;    // beat 7 of a flit
     logic [2:0]   index;
     logic         sync;    // direction synchronized at the flit start
     logic         ovr;     // deskew override in effect
     logic         abort;   // the flit in progress is dropped (framing, reset)
     logic [255:0] data;
   } beat_t;

``abort`` is a valid-less pulse (``valid`` = 0) that tells every later unit to
forget a flit in progress.

Register stages, in core cycles from the FIFO read (cycle 0):

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - FIFO read address registered, macros read
   * - 1
     - FIFO read data registered (``u_fifo``)
   * - 2
     - deskew window and select registered
   * - 3
     - deskewed word registered
   * - 4
     - lane map output (beat) registered
   * - 5
     - descrambler output registered: the beat "leaves the descrambler"
   * - 6, 7
     - CRC and signature partial sums; matcher input and compare registers
   * - 8
     - matcher flit hit; CRC result
   * - 9
     - trigger sequencer stage update, keep decision
   * - 10
     - ``xtrig_out`` register at the pin
   * - 13
     - first beat of the delayed stream at the bank write port

Sizing
======

``N_MATCH`` is a parameter of ``d2dcap`` (legal 3 to 14, planned 12). It moves
the cell count most, since each matcher holds 512 pattern and mask flops in
the register file and two 256-bit compare trees.

The first synthesis at ``N_MATCH`` = 12 gave 113,403 cells (27,203
registers) with enable multiplexers, and 104,777 cells with the clock gates
that synthesis infers for register groups of four bits or more. A matcher
costs about 2,660 cells, so ``N_MATCH`` = 6 comes nearest the planned 88,000
cells (87,219 in that synthesis). About a quarter of all cells are the
inverters behind the flops: the ASAP7 flops that have a scan twin have only
a QN output, and registers keep their polarity for the equivalence checks.
The runs are recorded in ``runs/01_first_synthesis.rst``.

Floorplan
=========

The outline is 2:1, sized at the RTL freeze (below) from the synthesized area
at 62% starting utilization (standard cells and macros over the core), and
fixed since (``core_size_um`` in ``flow/settings.tcl``): the core is
482.22 x 241.11 um (893 rows), and the die is 486.54 x 245.43 um with a
2.16 um core margin (a multiple of the 0.27 um row and the 0.048 um M4
pitch). The floorplan stops when a netlist fills more than 65% of that core
(``start_utilization_limit``). The core is taller
than the 236 um that two rows of side bank blocks need (PHY 60, keep-out 8,
two RAM rows of 84), so the trace banks stand in two rows of six at each
side, A at the west and B at the east, with their pin edges paired across
shared channels. The PHY sits centred and flush on the south edge with an
8 um placement keep-out on its other three sides; the ten FIFO macros stand
in one row just north of the keep-out over their lane pins, A west of the
centre and B east, and the history RAMs at the outer ends of that row. The
logic fills the centre band between the FIFO row and the north edge, where
the trace pins leave in the interleaved order.

The power grid has M1/M2 follow-pin rails, M5 straps over the cells and the
SRAMs, M7 for via stacks and the PHY's supply stripes, and M8/M9 as the main
mesh. The M5 straps are 0.312 um wide every 2.16 um of each net over the
cells and 0.408 um every 2.16 um over the SRAMs, whose supply pins are M4
bars across the macro; every crossing of an M5 strap with an M8 strap of its
net has a via stack (the M6 straps of the first grids stopped most of those
stacks and were taken out). M8 straps are 2.0 um wide (the kit's largest)
with the two nets alternating every 3 um, phased so that a strap of each net
runs over the channel between the trace RAM rows; M9 straps are 3.0 um every
8 um, so that each 20 um bump lands on two straps of its net. Over the FIFO
register files the stacks fill each crossing with cuts
(``flow/settings.tcl``, chosen in ``runs/28_ir_grid.rst``). The bump map
(``flow/bumps.py``) puts 25 VDD and 25 VSS bumps on the 40 um checkerboard
with a full row just north of the PHY keep-out and none over the PHY.

RTL freeze
==========

The RTL is frozen at commit ``f106a56`` (the deskew window reset), with
``N_MATCH`` = 6. Its netlist (synthesis at SS, ``build/synth/d2dcap.v``) has
88,285 cells by the sign-off's size check, 88,187 logic cells with buffers
and ties aside, and 24,021 registers. Its standard-cell area is 13,716 um2
(Liberty areas of the synthesized cells) and its macro area 58,351 um2 (LEF
outlines: the PHY 21,600, 24 trace RAMs 33,708, 10 FIFO macros 2,341, two
history RAMs 702). The outline that 62% starting utilization gives at 2:1
is the one above: core 482.22 x 241.11 um (116,268 um2), die 486.54 x
245.43 um (119,411.5 um2, as the final DEF's DIEAREA gives it); the earlier
figures 481.68 x 240.84 um and 486.00 x 245.16 um were the outline before
the floorplan rounded it to whole rows and sites. ``tests/flow/check_placed.tcl`` measures 61.98%
starting utilization on the floorplan built from this netlist. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit.
