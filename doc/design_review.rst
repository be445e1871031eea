=============
Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan, working concrete cases through them and recomputing the budgets. A
second review added cases R1 to R5, and a functional review of release 1.0's
RTL against the specification added F1 to F7 (fixed in release 1.1 where
their cases showed a fault), one of release 1.1's RTL added G1 to G4
(fixed in release 1.2 as far as its metal-only change allows, and completed in release 1.3), and one
of release 1.2's patches added H1 and H2 (fixed in release 1.3), and one of release 1.3's RTL
against the specification and AMBA 3 AHB-Lite added J1 and J2 (fixed in release 1.4). Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Tests named
``+test=...`` are runs of the top-level bench (``tb/d2dcap_tb.sv``); the
others are unit tests under ``tests/unit/`` or flow runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - Lane and sideband words come only from the PHY inside the block, so a bench that may not reach inside the design could drive no traffic.
     - high
     - The PHY's behavioural model is the traffic source. It reads lane words, sideband words, lock and static configuration from a bench package and makes the word clocks at a period the package sets.
     - every bench run drives traffic through ``tb/d2d_rxphy.sv`` only
   * - D2
     - At line rate a rejected flit's rollback strands the next flit's first beats, and a kept flit's metadata beat collides with the next flit's first beat.
     - high
     - The bank write stream is delayed 8 cycles, more than the 5-cycle keep decision; the metadata address is reserved and written when ready; the drain reads committed flits only.
     - ``+test=peak`` (every second flit kept, beat by beat); ``tests/unit/trace/tb_trace_buf.sv`` (64 back-to-back flits with alternating verdicts)
   * - D3
     - Data write, metadata write and drain read can meet in one single-port bank.
     - high
     - Banks interleaved by beat address (bank = address mod 6); data write wins, metadata waits one cycle, the drain retries.
     - ``+test=peak`` (``peak_cycles_per_flit`` = 8.0, no loss)
   * - D4
     - A replay carries newer ack/nak fields, so its CRCs differ from the original's and ordinary replays read as mismatches.
     - high
     - The history stores a block-computed CRC-32 signature with the ack/nak and replay fields zeroed.
     - ``+test=replay``; ``tests/unit/flit/tb_replay.sv``
   * - D5
     - The kit's model of ``fakeregfile_64x64`` has one clock and other pin names than its LEF and Liberty.
     - medium
     - The project's own two-clock, overwrite-on-write model (``tb/models/fakeregfile_64x64.v``) is named as the macro's model.
     - ``+test=wrap`` on RTL and netlists (sign-off gatesim); ``tests/unit/lane/fifo_ram_tb.sv``
   * - D6
     - After a reset in mid-traffic the LFSRs fall behind and the lane map returns to default, so every flit fails CRC and matchers fire on noise.
     - high
     - A synchronized state per direction, cleared by any reset of either side and set by retrain exit; unsynchronized flits are marked and kept out of CRC counts, matchers and the trigger.
     - ``+test=reset_core``, ``+test=reset_lock``
   * - D7
     - A word-domain reset at write pointer 45 makes the core synchronizer capture a multi-bit Gray jump and read stale words; a stopped word clock never resets the write side.
     - high
     - Reset handshake: the core side holds the FIFO empty until the word reset is released and the synchronized pointer reads 0; the write pointer clears on every word clock edge while the reset is asserted.
     - ``+test=reset_lock`` (clock running and stopped); ``+test=peak`` (after its figures, a core reset with lock high and the word clocks at the core period, with the ``peak_reset`` case's retrain exits and first flits in the first 128 words after it, every flit traced and compared); ``tests/unit/lane/lane_fifo_tb.sv`` (lock loss at 14 pointer positions, clock running and stopped; core resets at the core period at eight phases, read from the first word written after each)
   * - D8
     - Multi-word AHB writes change live matchers and deskew selects in mid-flit.
     - high
     - Matcher enables change at a flit boundary, pattern writes are refused with ERROR while a matcher is enabled or active, and deskew overrides commit by one write at a flit boundary.
     - ``+test=ahbcsr``, ``+test=deskew``
   * - D9
     - A corrupted original overwrites a good history entry, and after a reset the history RAM holds random contents.
     - high
     - Only good flits are stored, valid bits in flops are cleared by every reset of either side, and original-not-seen is its own status.
     - ``+test=replay``; ``tests/unit/flit/tb_replay.sv``
   * - D10
     - With ``lock`` low in test mode the word domains are held in reset and scan capture fails.
     - medium
     - In ``test_mode`` the reset synchronizers are bypassed and ``lock`` is ignored.
     - ``+test=scanlock``; ``tests/scan/run.sh`` (flush of every chain with lock low)
   * - D11
     - The deskew select taken straight from the PHY pins misses the core clock by about 75 ps.
     - high
     - Sideband and static configuration outputs are registered beside the PHY pins before any logic.
     - placed and routed timing at SS (``runs/runs.csv``, runs r0 to r5)
   * - D12
     - IR drop at the PHY supply pins, fed only from the north, is estimated at 1.6 to 3.5%.
     - high
     - The bump grid's phase puts a full VDD/VSS row just north of the PHY keep-out; M8 at the kit's largest width with the nets every 3 um, M9 at 3.0 um, a via stack at every M5 to M8 crossing (``runs/28_ir_grid.rst``).
     - ``tests/flow/ir_estimate.tcl``, ``tests/flow/ir_layers.tcl`` and sign-off ``ir``: 1.74% and 1.51% at the PHY supply pins in the sign-off run on ``r15`` (``runs/29_release.rst``)
   * - D13
     - Two rows of side bank blocks need a 236 um core, which 62% utilization may not give.
     - medium
     - The height is checked at the first synthesis, with a one-row arrangement along the north edge if short.
     - first floorplan: core 241.11 um tall (``doc/plan.rst``, Floorplan)
   * - D14
     - The peak throughput limit allowed 8.05 cycles per flit against the required 8.
     - low
     - The goal is 8.0, with the peak run's word clock at exactly the core period.
     - ``+test=peak``
   * - D15
     - The cell ceiling of 176,000 admits 264,000 synthesized cells.
     - low
     - Kept as a ceiling; the planned size is met by ``N_MATCH`` and reported against 88,000.
     - first synthesis (``runs/01_first_synthesis.rst``)
   * - R1
     - Sideband messages bypass the lane FIFO, so the flit at which a map switch or LFSR reset applies moves with the FIFO's latency and the clock phase.
     - high
     - Each decoded message is carried into the word domain and marks the next FIFO word; the switch applies at the first flit after the marked word, and the PHY presents a message in a stated window before its flit.
     - ``tests/unit/lane/marker_tb.sv`` (16 phases, two clock ratios); ``+test=repair``
   * - R2
     - The replay signature includes the CRC bytes, which differ in a replay with newer ack/nak fields.
     - high
     - Both CRC fields are zeroed in the signature as well.
     - ``+test=replay``; ``tests/unit/flit/tb_replay.sv``
   * - R3
     - After the sequence number wraps, a replay of a flit whose new original failed its CRC is compared with the previous lap's flit.
     - high
     - An original that fails a CRC clears the valid bit of the expected sequence number.
     - ``+test=replay`` (flit 5 fails its CRC a lap later, its replay reads original-not-seen); ``tests/unit/flit/tb_replay.sv``
   * - R4
     - In scan capture the word and core domains share ``clk`` through two trees, and neither the functional nor the shift mode checks hold on the crossings.
     - medium
     - A capture mode (``constraints/capture.sdc``) is timed by the flow and by the project's own timing script at both corners.
     - ``tests/flow/check_capture.tcl`` at SS and FF (``runs/23_capture_hold.rst``)
   * - R5
     - A deskew override shifts the data against the descrambler but leaves the direction marked synchronized.
     - high
     - An override taking effect clears the synchronized state until the next retrain exit.
     - ``+test=deskew``
   * - F1
     - A sideband message (retrain exit or map update) decoded while the word domain is in reset, with lock low or up to a few ns before it rises, is counted but marks no word: the lane FIFO wrote the one-word marker only while the word reset was released. The direction then never synchronizes again, or keeps the wrong map. On 1.0, ``relock_tb`` marked no word for messages 10.0 and 4.0 to 3.0 ns before lock rose with the word clock running, and marked a word without any message after a core reset with the word clock stopped; ``+test=relock_message`` left A unsynchronized for all 150 flits after relock and MAP_B at the training configuration's repair 025 instead of the update's 000.
     - high
     - A marker seen during the word reset is held in ``marker_pending`` and written with the first word after the reset; the core side takes markers only once a message has been decoded since its reset (``message_seen``). Plan "Sideband messages and the switch boundary" and PHY "Pins" state the case, one message per lock loss.
     - ``tests/unit/lane/relock_tb.sv`` (message from 4 ns before lock rises to 6 ns after in 0.5 ns steps and at 10 ns before, clock running and stopped; core reset with the toggle at 1); ``+test=reset_lock`` (its lock losses with training; the group alone is ``+test=relock_message``); ``tests/model/test_relock.py``. Fail on 1.0, pass on 1.1.
   * - F2
     - After a lock loss the lane map was loaded when the core first saw the word reset, so a width or repair that the PHY trains to during the loss never reached the map, while the deskew took the new skew. On 1.0, MAP_A read 000 after training to width 01 repair 023 and 1023 after training back, and A's flits decoded wrongly (``+test=relock_map``); ``relock_tb`` found the map from before training in all four configuration cases.
     - high
     - The lane FIFO's restart request, which reloads the map, is held in every cycle in which the core sees the word reset, so the last load takes the configuration at the rise of lock. Plan "Synchronized state", interface "Resets" and PHY "Pins" (static outputs change only while lock is low and are stable when it rises).
     - ``+test=reset_lock`` (new repair, width and skew, MAP_A/B read back, then the case's configuration with flits checked; the group alone is ``+test=relock_map``); ``tests/unit/lane/relock_tb.sv``; ``tests/model/test_relock.py``. Fail on 1.0, pass on 1.1.
   * - F3
     - A valid-lane code that breaks a flit in mid-flit. Release 1.0's RTL counts one framing error for the word and none for the flit it drops, for the data codes after it, or for a flit cut by a deskew override taking effect; the specification's wording read as two, and the model counted the word, the flit and every later data code (in ``+test=ahbcsr`` 13 against the RTL's 3 in direction A, and 28 against 3 in direction B, which runs in half-width degrade).
     - low
     - Specification settled (``plan.rst``, Lane words, with the reason): one count for each word that breaks the framing, none for data codes with no flit open, none for a flit cut by an override. The model now counts so; the RTL is unchanged.
     - ``tests/unit/framing/run.sh`` (ten code sequences against the model): 5 differed on release 1.0, all equal now. ``+test=ahbcsr`` with broken flits in both directions: failed on release 1.0 against the model's counts before the fix (A 3 against 13, B 3 against 28), passes. ``tests/model/test_framing.py``
   * - F4
     - An AHB transfer presented while ``hresetn`` is low is taken: wait states with OKAY and no request to the core, against ``ahb_hreadyout`` high in reset and no transfer accepted while the logic behind a port is in reset.
     - medium
     - The raw ``hresetn`` masks the slave's transfer term: one AND input, a new input of ``d2d_ahb_slave``, no register and no new block port. That path is timed as an AHB input (``constraints/func.sdc``) and listed as a crossing of scheme other.
     - ``tests/unit/ahb/run.sh``, ``test_transfer_in_fabric_reset`` (18 reads and writes in reset): failed on release 1.0 in all six runs (24 cycles with ``ahb_hreadyout`` low while ``hresetn`` was low), passes. ``+test=reset_fabric`` and ``+test=scanlock`` pass
   * - F5
     - A CTRL write with enable 1 that reaches the register file in the cycle of a sequencer fire without rearm leaves CTRL.enable 1 and STATUS.fired 0 with the sequencer halted, so it never fires again until enable is written 0.
     - medium
     - ``interface.rst`` gives the outcome: the write applies first, and the fire then stops the sequencer (enable 0, fired 1). In ``d2d_csr`` the write no longer sets the enable or clears fired in the cycle of the fire (two terms, no register).
     - ``tests/unit/trace/run.sh``, ``tb_trig_ctrl`` (write swept over 13 event offsets): failed on release 1.0 (offset 2 halted with enable 1), passes, with the coincident cycle checked
   * - F6
     - A flit whose last word left the lane FIFO just before the core saw a short lock loss reached the replay stage after the history clear had ended (its status comes 9 cycles after that word, the hold lasts 2 to 4 cycles), so its entry and the recorded state survived the reset. On 1.0, ``tb_rx_relock`` left one entry valid in 78 of 192 lock losses of 0.3, 1.0 and 2.5 ns just after a good flit, none at 6 ns.
     - medium
     - The replay stage holds its clear for 7 cycles after the hold ends (``clear_tail``) for the window's armed state, the recorded state and ``valid_write``; the valid bits keep the short clear, since ``valid_write``, held low through the longer one, writes none before it ends. Plan "Replay matching".
     - ``tests/unit/flit/tb_rx_relock.sv``; ``tests/unit/flit/tb_replay.sv`` (models the longer clear); ``tests/model/test_relock.py``. Fail on 1.0, pass on 1.1.
   * - F7
     - The deskew window kept the valid lane's words from before a lock loss, so with a valid-lane select below 16 the first two words after relock mixed the cut flit's codes with the new words: a spurious first-word code and a framing error. On 1.0, ``+test=relock_deskew`` counted 1 framing error in A (select 12) and 1 in B (select 3) in idle words after a loss in mid-flit; ``relock_tb`` counted 2 and 1 framing errors and one flit start with selects 4 and 12.
     - medium
     - The restart clears the valid lane's bytes of the window, as the core reset already did. Plan "Deskew".
     - ``+test=reset_lock`` (the group alone is ``+test=relock_deskew``); ``tests/unit/lane/relock_tb.sv``; ``tests/model/test_relock.py``. Fail on 1.0, pass on 1.1.
   * - G1
     - After a retrain exit, flit 1 is good, flit 2 carries 8'h5A for 8'hFF in its third word, and flits 3 to 6 are good. The lane map counts one framing error and drops flit 2 after only two of its beats reached the descrambler, so the LFSRs are six beats behind the transmitter's: every later flit descrambles wrongly and fails both CRCs while the direction stays synchronized until the next retrain exit. On 1.1, ``dropped_flit_tb`` found every flit after a broken one marked synchronized (82 errors), and ``+test=ahbcsr``, whose cases now put broken flits in mid-traffic, failed.
     - high
     - Fallback: a word that breaks the framing (in an open flit any code but the data code, with no flit open a data code) clears the synchronized state until the next retrain exit, and a first-word code that cuts an open flit starts an unsynchronized flit unless it is the retrain switch. Plan "Lane words", "Scrambling", "Synchronized state". Left open in 1.2: keeping the LFSRs in step through a dropped flit (built from the lane map's spare cells it missed the clock by 269 ps at SS), and a broken first word of a retrain exit's switch flit, which moved the exit to the next flit, then marked synchronized while the LFSRs were a flit behind. Release 1.3: a dropped flit runs on to its end, each of its words going out as a beat with no first, last or index (one per word at full width, one per two words in degrade), so the descrambler advances as the transmitter's did and the direction stays synchronized; a data or illegal code with no flit open is taken as a broken first word and starts a dropped flit; a dropped flit whose words do not make whole flits clears the synchronized state; while a retrain exit is armed, a broken first word cancels the exit (unsynchronized until the next exit), and while a map update that changes the words per beat is armed it clears the synchronized state. Each dropped flit reaches the replay stage as one abort beat (row G3). Plan "Lane words", "Scrambling", "Synchronized state", with a table of each single broken code and what follows.
     - ``tests/unit/lane/dropped_flit_tb.sv`` (the review's case, illegal, data, idle and first codes in the first, middle and last words, full width and degrade, the switch flit, and recovery at a later retrain exit), ``lane_map_tb``, ``+test=ahbcsr`` and ``tests/model/test_receive.py``. Fail on 1.1, pass on 1.2. The in-step checks ran as ``dropped_flit_in_step``, a listed miss of 1.2 (XFAIL there). In 1.3, ``dropped_flit_tb`` (47 cases, 317 flits) and ``dropped_flit_in_step`` (47 cases, 243 flits, no longer XFAIL) check every later flit and the abort beats, over full width and degrade, first, middle and last words, broken idle words, broken retrain and map-update switch flits with and without a width change; ``lane_map_tb``, ``tests/unit/framing/run.sh`` and ``+test=ahbcsr`` (with the new ``framing`` case played after its own, broken flits with no retrain exit between them, every later flit compared with the model) fail on 1.2 and pass on 1.3.
   * - G2
     - The decoder's marker toggle is 1, lock falls and the word clock stops, a core reset returns the toggle to 0, and a retrain exit decoded while lock is low takes it back to 1. The word side's toggle synchronizer, which no reset clears, still holds 1, so no word is marked and the direction never synchronizes. A power-up with the word clock stopped can hide the first message the same way, and a message decoded just after a core reset can mark two words. On 1.1, ``relock_tb`` marked no word after the core reset with the clock stopped, none after a power-up from word-side state 1110 with the clock starting after the message, and two words for retrain exits 0 to 2 core cycles after the synchronized core reset.
     - high
     - The lane FIFO sends its own toggle (``toggle_sent``, 0 after a core reset). The first message after the reset sends the inverse of the word side's last value, read back through ``u_seen_sync``, and later messages flip it with the decoder's toggle. Plan "Sideband messages and the switch boundary". Left open in 1.2: a message decoded while the word side still takes the reset's return to 0 can mark two words, since the fix needs flops with an asynchronous reset, which the spare cells lack. Release 1.3 (with H1): a second reset synchronizer on each word clock, ``u_marker_rst_sync``, takes ``rst_n`` alone and clears the marker synchronizer and ``marker_pending`` at every core reset, with the word clock stopped too; the read-back and ``message_seen`` are removed. Both sides of the crossing start from 0 after every core reset or power-up, so each decoded message marks exactly one word. Interface "Resets".
     - ``tests/unit/lane/relock_tb.sv`` (core reset during a lock loss with the clock running and stopped, power-up from each of the 16 word-side states with the clock starting before and after the message, and as a run of its own a retrain exit 0 to 12 core cycles after a core reset). Fail on 1.1. On 1.2 all pass except the retrain exits 0 to 2 core cycles after the core reset, which mark two words as on 1.1 (a listed miss of 1.2, reported as XFAIL there). In 1.3 that run passes and has lost its XFAIL, and ``relock_tb`` adds messages swept in 125 ps steps across the end of a core reset (lock high, and lock low with the word clock running or stopped), short core resets and power-up from random states.
   * - G3
     - After the first lap, originals 10 and 11 fail their CRC and 12 is good, and a NAK of 9 brings replays of 10, 11 and 12. Both failures clear only entry 10, since ``expected`` does not move on a lost original, so the replay of 11 is compared with the previous lap's flit and reads mismatch instead of original not seen, counting a false replay mismatch. An original dropped by framing leaves its entry stale the same way. On 1.1, ``tb_replay`` reported "two CRC-failed originals: 1 replay mismatch events" and failed with 149, 101 and 443 errors over seeds 1 to 3.
     - medium
     - A CRC-failed original, synchronized and while no window is armed, is a lost original: it clears the valid bit of entry ``expected`` as in 1.1, and two cycles after its status ``newest`` takes that number and ``expected`` the next, so each lost original in a row clears its own entry. Plan "Replay matching". Left open in 1.2: an original dropped by framing was not taken as lost (its fix missed the clock by 0.3 to 0.7 ns when built from the replay stage's spare cells). Release 1.3 (with H2): a flit that the framing drops while the direction is synchronized reaches the replay stage as one abort beat with ``sync``, and is a lost original like a CRC-failed one, whether the window is armed or not.
     - ``tests/unit/flit/tb_replay.sv`` (two and three CRC-failed originals in a row after the first lap, and drops by framing) and ``tests/model/test_replay.py``. Fail on 1.1, pass on 1.2 with the drops by framing expecting 1.2's mismatch; in 1.3 the drop cases (armed and not, alone, back to back and next to CRC failures) expect original-not-seen, and fail on 1.2.
   * - G4
     - ``xtrig_out`` is cleared by the sequencer's synchronous reset at the first ``clk`` edge of the reset only, so after ``rst_n`` falls it keeps its value for up to one cycle, and it is unknown in the first cycle after power-up. On 1.1, ``tb_xtrig_reset`` found ``xtrig_out`` unknown in the first cycle and 1111 after ``rst_n`` fell 50, 200, 370 and 600 ps after a ``clk`` edge while the sequencer drove the mask.
     - medium
     - The four outputs are gated with ``rst_n`` at the block's top. The synchronized core reset, which gates the trace valids, would serve as well, but in the metal-only ECO its tree reaches the west-edge pins too late for their output budget. Interface "Resets".
     - ``tests/unit/trace/tb_xtrig_reset.sv`` (172 checks with ``rst_n`` low): fails on 1.1, passes on 1.2. ``tests/xcheck/run.sh`` passes.
   * - H1
     - The decoder's toggle is 1 and the word side has taken it; lock falls and the word clock stops; ``rst_n`` is low for 6 ns, so the lane FIFO's sent toggle and ``message_seen`` go to 0; lock rises about 27 ns later and the word clock restarts. The word side takes the 0 left by the reset as a marker, and the read-back then reads 0, so a retrain exit at the PHY pins 2.0 to 2.5 ns after lock rises sends the toggle to 1 and marks a second word four words later. The exit switches at two flits and reseeds the LFSRs at both with sync 1, so every later flit descrambles out of step while counted as synchronized. With the word clock running, exits from 2.25 ns before to 2.0 ns after lock's rise mark two words. On 1.2, ``relock_tb``'s new H1 run failed at 1 of 20 stopped-clock points and 32 of 35 running-clock points; 1.1's lane FIFO fails the same sweep.
     - high
     - The word side of the marker crossing is cleared by every core reset (``u_marker_rst_sync``, row G2), so a core reset leaves nothing that the word side can take for a message. After a core reset in a lock loss with the word clock stopped, a message decoded while lock is low marks the third word after the word reset (the synchronizer clears at the first two edges of the returning clock), within the PHY's rule of 7 word cycles. Plan "Sideband messages and the switch boundary".
     - ``tests/unit/lane/relock_tb.sv``: the H1 run (stopped clock, exit 2.0 to 2.5 ns after lock rises, four phases of the returning clock; running clock, -2.25 to +2.0 ns), retrain exits -6 to +8 ns across lock's rise after a core reset, and messages across the end of a core reset, each checking one marked word and one switch; each run also with the synchronizer model that takes a change one cycle late at random. Fail on 1.2, pass on 1.3.
   * - H2
     - After the first lap, originals 60 to 63 arrive good; a NAK of 61 brings replays of 62 and 63, which match, and the window stays armed; the next new original, 64, fails its CRC, but the lost-original term requires the window disarmed, so entry 64 keeps last lap's signature; 65 arrives good and disarms; a NAK of 63 brings a replay of 64, which reads replay mismatch instead of original not seen, and the mismatch counter and the metadata take a false event. The plan's rule ("while the window is not armed") and the model shared the fault.
     - medium
     - A lost original (a synchronized CRC-failed flit, or a flit dropped by framing, row G3) clears entry ``expected`` and advances ``expected`` whether the window is armed or not; ``newest``, which bounds the window, moves with it only while the window is not armed, since a flit lost while armed may have been a replay. Each lost original in a row thus clears its own entry. The fix that the review proposed, clearing entry ``expected`` without moving it, fails for two or three lost originals in a row while armed. Plan "Replay matching", with the rule's limits.
     - ``tests/unit/flit/tb_replay.sv`` (H2's case, two and three CRC-failed originals in a row while armed, a NAK before the next good original, a failed replay while armed, drops by framing armed and not, checking the replay status and the match, mismatch and not-seen events that the counters take), ``tests/model/test_replay.py``, ``+test=replay`` (regenerated with lost originals while armed; checks the counters and the metadata's replay status, and on 1.2 read replay status 2 where 3 is right and a mismatch count of 6 against 1). Fail on 1.2, pass on 1.3.
   * - J1
     - A read of ``TRIG_COUNT[0]`` is in its wait states, or a byte read is in the first cycle of its ERROR response, and ``hresetn`` falls between two ``hclk`` edges: ``ahb_hreadyout`` stays 0 (and ``ahb_hresp`` 1) until the next edge, up to a whole ``hclk`` period into the reset, where AMBA 3 AHB-Lite ("Clock and Reset") has a slave in reset hold HREADYOUT high. At power-up with ``hresetn`` low, ``taken_q``, which has no reset, can start at 1 and keep the reset branch from clearing the state and the response, so the pins are right only from the second edge. On 1.3, each of the six runs of ``tests/unit/ahb/run.sh`` fails (144 to 221 misses).
     - low
     - ``ahb_hreadyout`` and ``ahb_hresp`` are driven through the raw ``hresetn`` (high and OKAY from its fall, before any edge), and the reset branch reads ``taken_q`` only while ``hresetn`` is high. The path from ``hresetn`` to the two pins is bounded as an asynchronous path in functional mode (``constraints/func.sdc``). Interface "Resets".
     - ``tests/unit/ahb/tb_ahb.sv`` (the pins checked at every change of ``hresetn``, either pin and ``hclk``; ``hresetn`` falling at six offsets in a wait state, in the first cycle of an ERROR and in an ERROR taken during the synchronized reset; power-up with ``taken_q`` 1, ``state`` ERROR, HREADYOUT 0 and HRESP 1), in all six runs. Fail on 1.3 (``make cases-on-1-3``), pass on 1.4.
   * - J2
     - Direction A is streaming and the core has read every word; ``lock_a`` falls just before a ``wclk_a`` edge, at which the write pointer clears from Gray(N) to 0, several bits at once. If the core's reset synchronizer takes the word reset a cycle after the pointer synchronizer takes the new bits (the reset level's path through the clear pins of ``u_word_rst_sync`` is longer, and nothing bounds it against the pointer's), the core reads entry N mod 64, written 64 words earlier, and that stale word completes the open flit, which is traced with a wrong last beat and a CRC error, taken by the replay stage as a lost original and not counted as cut. Zero-delay simulation never shows it (D7's cases pass); with the reset level one core cycle late, ``lane_fifo_tb``'s lock-loss sweep fails 139 of 376 losses on 1.3.
     - high
     - The PHY launches lock on ``clk``, so the core side of each lane FIFO takes it in two plain registers and stops its reads from the third ``clk`` edge after lock falls, the first at which a pointer cleared by the word reset can enable a read, whatever the word reset's delay; a flag holds the FIFO after a short loss until the core has seen the word reset. The word side is unchanged (D7). The order rests on the pointer's first stages not being clocked later than the PHY's ``clk`` pin by the PHY's earliest lock change, which ``tests/flow/check_clocks.tcl`` checks at both corners. The audit of every other crossing found no multi-bit value that a reset makes jump while another clock samples it. Plan "Clocks and resets", interface "Resets".
     - ``tests/unit/lane/lane_fifo_tb.sv``: the reset level into ``u_reset_sync`` delayed by 0, 1 and 2 core cycles against the pointer (``+reset_lag``), a sweep of 376 lock losses over 14 pointer positions that clear one to seven Gray bits at once, two word periods, running and stopped word clocks and losses of 1 to 4 cycles (``+lag_sweep``), also with the synchronizer model that takes a change a cycle late at random; ``make check-clocks`` (``lock_order``). Fail on 1.3 (``make cases-on-1-3``), pass on 1.4.
