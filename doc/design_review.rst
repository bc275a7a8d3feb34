gisors-hist design review
=========================

Before design work started, the plan was reviewed by reviewers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. Rows R1 to R16 come
from that review. Rows S1 to S5 come from a second review of the fixed plan, in
which each case held for the plan as written, and the fix is a rule now stated
in *gisors-hist specification*. Rows D1 to D5 were found while we derived the
sizes, margins and reset rules for the specification. Rows C1 to C8 are the
counterexamples that the batch message model found in earlier drafts of the
batch rules (*gisors-hist specification*, Rules of the batch protocol).

Each row has one of three states. "Covered by a passing test" means that the
test named covers the case and was seen to pass for this revision. "Test
written, not yet passing" means that the test that covers the case exists but
fails or has not been run for this revision. "Open" means that no test covers
the case yet. Where a row names more than one test, the state follows the
test that covers the case as the row describes it. A tb/top case ``name`` is
the file ``tests/cases/top/name.json``, and a unit case is a scenario or check
of the testbench under ``tb/unit`` that the row names.

The table gives the state of commit c4e58dd, the release 1.3 candidate. The unit
testbenches, the golden bench, the top-level CI set, the model tests, the
host utility tests and the flow tests below were run by the CI run of c4e58dd
in a clean clone (``bash .ci/run``, 21 stages passed, and again at 9606f6d,
whose RTL differs from it only in the core release word), each unit testbench
with its ``run.sh`` script. The long top-level set was run at c4e58dd with
line coverage (*Release runs of 1.3*). The link seed sweep was run at
commit 7f72345, and the shell that it tests has not changed since.

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Testbench
     - Result
   * - tb/unit/link
     - 44 passed, 0 failed
   * - tb/unit/link seed sweep (``basic`` seeds 1 to 60, ``retrain``,
       ``linkreset``, ``sortreset``, ``chatter``, ``glitch``, ``crc`` and
       ``narroweye`` seeds 1 to 30, ``closedeye`` seeds 1 to 10)
     - 279 of 280 passed, the miss is ``closedeye`` seed 7
   * - tb/unit/host
     - 97 passed, 0 failed
   * - tb/unit/batch (both variants)
     - 378 passed, 0 failed
   * - tb/unit/bank (both variants)
     - 50 passed, 0 failed
   * - tb/unit/readout (both variants)
     - 64 passed, 0 failed
   * - tb/unit/sort (both variants)
     - 8 passed, 0 failed
   * - tb/unit/datapath (both variants)
     - 814 passed, 0 failed, no listed miss
   * - tb/unit/ebr (DP16KD model)
     - 66 passed, 0 failed
   * - tb/unit/crossing
     - 236 passed, 0 failed, 16 listed misses
   * - tb/unit/clock_reset
     - passed
   * - tb/golden (``make test-golden``)
     - 24 passed, 0 failed
   * - tb/top CI set (``make -C tb/top test``)
     - 8 passed, 0 failed
   * - tb/top long set (``make -C tb/top long``)
     - 41 passed, 0 failed
   * - model/tests (``python3 -m pytest -q model/tests``)
     - 357 passed
   * - host/tests (``python3 -m pytest -q host/tests``)
     - 181 passed
   * - tests/flow (``python3 -m pytest -q tests/flow``)
     - 56 passed

Both Murphi models were not run again for this table. They passed at commit
8379c53 with the state counts of their run records (*Bank pipeline model run*
and *Batch message model run*), and no later change adds a message to them.
The forwarding, head state, lane queue and skid head proofs hold for every
depth in both variants by k-induction at c4e58dd (16 of 16 tasks), the lane
proofs with the assertions of rows T7 and U1. The full-rate runs of
``tb/rate`` pass on both variants at c4e58dd. Synthesis, place and route and
the flash images are those of the release candidate's run (*Release runs of 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The commit pointer of the link FIFO jumps by a whole frame, so several
       gray bits change together. The sort side can catch a mix of old and
       new bits (0 to 128 seen as 255) and read words that were never
       committed.
     - high
     - Cross a gray frame count that steps by one per commit. The same rule
       applies to every FIFO that commits whole packets.
     - tb/unit/link, the ``random_sync`` build (``basic``, ``pause``,
       ``ignorepause``, ``sortreset``, ``narroweye``, ``linkreset``,
       ``linkresets``, ``ctrllost``, ``crc`` and ``glitch``). Its
       synchronizer samples each changing bit early or late at random, and
       the bench checks that the sort side's decoded commit pointer never
       passes the write side's commit point or steps back. The request FIFO
       (rx to ctrl) is not run with that synchronizer.
     - covered by a passing test
   * - R2
     - A reset of one domain clears its side of a crossing while the other
       side keeps its pointer. Stale entries are read again, so frames are
       counted twice, an old CLEAR or flash erase runs again, or stale result
       data goes out.
     - high
     - Every crossing takes both resets and flushes both pointers, and the
       other side shows not ready. The specification states what each
       domain's reset loses and how the record shows it.
     - tb/top ``reset_linka``, ``reset_linkb``, ``reset_sort``,
       ``reset_bin``, ``reset_rx``, ``reset_tx``, ``reset_ctrl`` and their
       SUM copies ``sum_reset_linka`` to ``sum_reset_ctrl``. The unit parts
       pass: tb/unit/link ``sortreset``, ``linkreset``, ``linkresets`` and
       ``ctrlreset``, the rx, tx and ctrl reset checks of tb/unit/host,
       tb/unit/bank ``reset_mid_traffic_table0``,
       ``reset_mid_traffic_table1`` and ``reset_mid_traffic_waits_for_clear``,
       and the bin, tx and ctrl reset checks of tb/unit/readout.
       tb/unit/crossing makes a write and a read in the first and last cycle
       of each side's reset and in the first cycle after it, on the async
       FIFO, both bank FIFOs, the handshake and the link FIFO. Its 16 link
       FIFO checks fail and are listed in
       ``tb/unit/crossing/known_misses.txt``, because the link FIFO takes a
       commit offered in the first write cycle after its reset, while its
       ready is still low. The framer never offers that commit, and
       ``tb/top/design_checks.sv`` (every tb/top case) and tb/unit/link fail
       a run in which it does. Both pass, and both failed on a framer copy
       that commits without waiting for ready.
     - covered by a passing test, with 16 listed misses on the link FIFO port
   * - R3
     - Status from sort and bin lags SWAP by microseconds. A second SWAP 2 us
       later passes a stale check and flips the epoch twice, an early READ
       streams a cleared table, and a delayed duplicate CLEAR wipes an unread
       batch.
     - high
     - A batch machine in ctrl moves only on acknowledgements carrying the
       batch tag. Every command names its batch, and CLEAR is accepted only
       on a sealed batch with no read running.
     - murphi/batch_messages.m (both configurations pass, *Batch message
       model run*). tb/unit/batch checks "duplicate SWAP 1 refused", "second
       SWAP back to back refused while sealing", "READ while sealing
       refused", "still sealing while link B's ack lags", "late READ 1 after
       the clear refused" and the C checks below. tb/top ``basic_count``
       sends a SWAP before the retired table is clean and repeats a CLEAR
       after it has run, and both are refused. No tb/top case was written for
       each counterexample.
     - covered by a passing test
   * - R4
     - After a clock loss the monitor's divider is held in the link reset and
       never restarts, pause freezes low, the gearing is never
       resynchronized, a chattering clock passes, and the eye scan starts on
       frame data.
     - high
     - Free-running monitor ahead of the clock gating with a frequency check,
       pause forced from ctrl, gearing resync from ctrl, eye scan only on
       training words.
     - tb/top ``loss_stop``, ``loss_dropout`` and ``loss_glitch`` disturb
       link A while link B runs on. The unit part passes: tb/unit/link
       ``clockstop``, ``chatter``, ``retrain``, ``ctrllost``, ``stopframe``,
       ``dropout`` and ``glitch`` (the last on seeds 1 to 4). A 50 ns burst
       of chatter moved the monitor's count by less than its margin and was
       first missed (``loss_glitch``), so a word-clock fault now also
       retrains.
     - covered by a passing test
   * - R5
     - With the golden image at address 0, every power-up boots it, no jump
       table exists, and a half-written variant image leaves the part
       unreachable.
     - high
     - Multiboot layout as ``ecpmulti`` builds it: variant at 0, golden at
       0x800000, jump table in the last sector, golden range and top sector
       protected.
     - ``make flash`` runs ``tools/check_flash_image.py`` on every image it
       builds. In the release run of 73b2ebe it built the COUNT and SUM
       images, and both passed with the variant at 0, the golden image at
       0x800000 and the jump table at 0xFFFF00 (*Release run of 1.0*). ``make
       flash-check-test``, run in the CI of 73b2ebe, passes the good probe image and fails the check on
       each of the 12 bad images of ``tests/cases/flash/cases.csv``.
       The flash refusals of tb/unit/host cover the protected ranges, and
       tb/golden programs and erases below 0x800000 from the golden image,
       is refused at 0x800000 and reboots. The configuration engine cannot be
       simulated, so the fallback from a half-written variant image to the
       golden image is untested. The golden image's field update itself, from
       the host utility through the pins to the flash model and the PROGRAMN
       pulse, passes ``make -C tb/top e2e`` (*Host utility against the top
       level in simulation*).
     - covered by a passing test for the layout, open for the fallback
   * - R6
     - Drops and CRC errors are charged by time while the batch boundary is
       set by stream position, so a frame dropped just before SWAP marks the
       wrong batch incomplete.
     - medium-high
     - Events travel in the next committed frame's event word and are charged
       at key extract.
     - tb/top ``swap_near_drop`` (a CRC error and a dropped frame shortly
       before SWAP with link A's FIFO full). tb/unit/datapath checks the
       records against the event words in its traffic scenarios (check
       ``records``).
     - covered by a passing test
   * - R7
     - An erase at 0x01000000 wraps to address 0, chip erase and status
       register writes are not blocked, and a reboot can start during an
       erase.
     - medium-high
     - Fixed opcode list, address and length checks, golden range and top
       sector refused, reboot refused while busy.
     - tb/unit/host against the SPI flash model: program and erase at or
       across 0x800000, erase in the top sector, read past 16 MB, chip erase,
       status register write, length above 256, reboot during an erase and
       after a ctrl reset during an erase. tb/top ``flash_ops`` and ``reboot``
       repeat the refusals through the pins and check that nothing reaches the
       flash.
     - covered by a passing test
   * - R8
     - The registered boundary and its free stages hold 14 to 16 words in
       flight, so a stalled window assembler loses up to 16 keys under a
       stride.
     - medium
     - Credit flow across the boundary, 16 per link and 32 for results.
     - tb/unit/datapath ``stride_backpressure`` (random bank read rates, every
       key counted), tb/top ``stall_stride``
     - covered by a passing test
   * - R9
     - A sender that reacts in 300 words instead of 64 overruns the FIFO and
       overwrites committed frames.
     - medium
     - A frame whose speculative write would reach the read pointer is
       dropped and counted.
     - tb/unit/link ``ignorepause`` (seeds 1 and 3 with the plain
       synchronizer, 4 and 6 with the random one), tb/top ``ignore_pause``
     - covered by a passing test
   * - R10
     - A bank that advances only on a pop never seals when idle, and keeps a
       forwarding entry of batch N that is forwarded into batch N+2, which
       has the same epoch bit.
     - medium
     - The pipeline advances with bubbles, and reset valid bits qualify every
       compare.
     - tb/unit/bank ``idle_bank_two_swaps_seals`` and
       ``idle_bank_no_stale_forward``, murphi/bank_pipeline.m (passes,
       *Bank pipeline model run*). formal/bank_forward.sby proves forwarding
       for every depth in both variants, without markers or sealing. The
       model's stale-entry check has not been seen to fail.
     - covered by a passing test
   * - R11
     - An epoch marker written at the bank arbiter overtakes old pairs still
       waiting in that link's lane queue, which then land in a sealed or
       cleared table.
     - medium
     - The marker enters each of the link's eight lane queues behind the last
       old pair.
     - tb/unit/datapath ``swap_full_lane`` switches while link A's lane queue
       for bank 0 holds four pairs and checks that every marker follows the
       last old pair (checks ``lane_full_at_swap`` and ``markers``, both
       variants). formal/lane_queue.sby proves that no lane queue loses or
       reorders a pair.
     - covered by a passing test
   * - R12
     - Replaying only the last tag fails: a READ retry returns no data, tag 0
       after reset matches an empty entry, two hosts collide, a reboot retry
       reboots the new image.
     - medium
     - Saved entries keyed on source IP, port and tag with valid bits, READ
       never replayed, reboot names the boot ID.
     - tb/unit/host: write retry replayed, read and command retries executed
       again, a second host with the same tag, tag 0 after rx and ctrl
       resets, reboot naming the other image
     - covered by a passing test
   * - R13
     - Map registers written mid-batch apply at once, so one batch mixes two
       maps, and a bit-by-bit crossing gives a hybrid map for a cycle.
     - medium
     - Superseded by S2.
     - tb/unit/batch (the record of batch 2 shows the map written before
       SWAP 1, checks "record shift of batch 2 from next map" and "record
       mask of batch 2 from next map"), tb/top ``map_during_seal`` (a second
       map written while batch 2 is active, before its traffic, and every
       bin of batch 2 checked against the first)
     - covered by a passing test
   * - R14
     - Fixed-priority bank arbitration lets a link striding into one bank
       starve the other link's pairs for that bank, so a uniform link is
       paused.
     - low-medium
     - Round-robin per bank.
     - tb/unit/datapath ``stride_against_uniform`` (link B's backlog stays
       below the pause threshold), tb/top ``stall_stride`` (link B must never
       be paused)
     - covered by a passing test
   * - R15
     - Record counters wrap (a 32-bit pause counter at 50 MHz wraps in 86 s,
       inside the 231 s saturation time), and a lane failing one frame in
       three never triggers a retrain.
     - low
     - Every record field has a width and saturates with a flag. Retrain also
       on 8 errors in 64 frames.
     - tb/unit/link ``crc4`` and ``crc8`` cover the retrain rules and pass.
       tb/top ``pause_saturate`` sets link A's pause counter near its end
       through a testbench backdoor and sees it saturate with its flag.
       tb/unit/datapath ``record_saturation`` drives frames accepted, frames
       dropped, CRC errors, retrains and overflow past their limits with
       their flags, and a head whose event field arrives at 255. The same
       bench stops every per-link counter at exactly its maximum (all ones,
       flag clear) and drives it exactly one past (flag set), and
       tb/unit/batch does the same for ``pause_us``. Both failed on RTL
       copies that set the flag on reaching all ones.
     - covered by a passing test
   * - R16
     - The skid budget left out the receive path from the pins, the SUM Zipf
       row used the 32K-key fraction, and the shortest batch with a separate
       CLEAR was about 1.33 ms.
     - low
     - Skid budget 343 words, Zipf row corrected (recomputed in the
       specification), READ-AND-CLEAR added.
     - The full-rate runs of ``tb/rate/rates.py`` on the cases in
       ``tests/cases/rate`` pass on both variants (*Full-rate runs of both
       variants*, rerun at commit 0c793c2). Under a stride the link FIFO
       peaks at 598 to 678 words against the 855-word limit, and at 268
       words on uniform, Zipf and hot-key streams, which never pause. The
       shortest SWAP-to-SWAP period with a whole READ-AND-CLEAR under full
       traffic is 1.308 ms (COUNT) and 0.924 ms (SUM). The read alone takes
       2.2 % and 2.5 % longer than the wire time of 1.247 and 0.868 ms.
     - covered by a passing test
   * - S1
     - A link loses its clock mid-batch and stays down. No frame arrives, so
       no event word or gap ever reaches the extract, and the batches after
       the loss look complete.
     - high
     - ``link_x_lost`` is charged at key extract. A level seen at any time
       during an epoch or at its switch sets that epoch's incomplete flag for
       the link, and ctrl also records it as ``link_lost`` in the active
       batch and in the batch that starts at a SWAP while the link is lost.
     - tb/unit/datapath ``gap_lost_remark`` covers a loss inside one epoch.
       tb/top ``dead_link_two_swaps`` stops link A's clock mid-frame and
       sends no further frame on it, so the link is still lost at the second
       SWAP, and both records must show ``incomplete_a`` and
       ``link_lost_a``.
     - covered by a passing test
   * - S2
     - A map write while a batch is sealing reaches one link's extract before
       its switch and the other's after it, so the two links bin one batch
       with different maps.
     - medium
     - The map is copied at SWAP accept into the new batch's map register in
       ctrl, and the one SWAP command carries it to both links. A write during
       sealing affects only the batch after the next SWAP.
     - tb/unit/batch shows the copy at SWAP accept, and tb/top
       ``map_during_seal`` writes a second map right after SWAP is accepted
       and checks every bin and the record against the first.
     - covered by a passing test
   * - S3
     - A bin reset flushes the markers in the bank FIFOs, so a sealing batch
       never seals and the batch machine waits for ever.
     - high
     - The banks clear both tables internally and wait for ctrl's LOAD
       ``{epoch, recover}``. A recovering bank drops pairs of the other epoch
       until both markers have passed. Ctrl clears its bank seal bits and
       resends the markers, the lost batch reads clearing and ends clean with
       ``table_lost``, and the active batch is flagged ``bin_reset``.
     - tb/unit/batch C4 and C5 checks, tb/unit/bank ``recovery_seal`` and
       ``reset_mid_traffic_waits_for_clear``, the bin reset during a READ in
       tb/unit/readout. tb/top ``reset_bin`` and ``sum_reset_bin`` reset an
       active batch only.
     - covered by a passing test
   * - S4
     - A sort reset during sealing loses the extracts' epoch and map and the
       markers not yet sent, so the batch hangs or the next batch uses a
       stale map.
     - high
     - Ctrl sends RELOAD (active epoch, tag and map) and then REMARK (retired
       epoch and tag) to both links before traffic resumes. The batch seals
       only when both REMARKs are acknowledged and every bank has reported,
       and banks ignore a duplicate marker.
     - tb/unit/batch C1, C2, C3, C6 and C7 checks, tb/unit/bank
       ``seal_waits_for_ready_and_duplicate_ignored``, tb/unit/datapath
       ``gap_lost_remark`` (REMARK at the extract) and ``meet_remark``
       (commands in the cycle a REMARK acts and the next). Its
       ``beat_after_remark`` and ``head_after_remark`` cases found that key
       extract of release 1.0 took a waiting beat in the cycle after a
       REMARK, where the specification takes none. Release 1.1 takes none,
       and the four checks pass. tb/top ``reset_sort`` and
       ``sum_reset_sort`` reset an active batch only.
     - covered by a passing test
   * - S5
     - The range filter's registers would live in the shell's register file,
       so adding the filter changes the frozen shell.
     - medium
     - The shell passes the core window through a generic registered port.
       The bin map and the filter's registers live in the core, with the
       filter's reserved at core words 0x040 to 0x047.
     - tb/unit/host (core reads and writes through the generic port),
       tb/unit/batch (check "range filter word reads 0"). One frozen shell
       netlist is joined unchanged into COUNT, SUM and the golden image, and
       the lock check found all 17,172 shell cells on their locked BELs on
       every seed of COUNT run 16 and SUM run 7 and on the golden image
       (*COUNT place and route*, *SUM place and route* and *Golden image
       place and route*).
     - covered by a passing test
   * - D1
     - During sealing of batch N a bin reset clears both tables while some of
       N's pairs and both markers are still upstream (a stride with full lane
       queues). After the clear the bank writes those pairs into table[N] and
       seals it. Ctrl has already reported N lost and the table clean, so
       batch N+2, which uses the same table, starts with N's leftover counts.
     - high
     - After a bin reset ctrl loads the active epoch into the banks with
       ``recover`` set, and each bank drops every pair of the other epoch
       until both links' markers have passed.
     - tb/unit/bank ``recovery_old_pairs_dropped`` and
       ``recovery_new_table``. No tb/top case resets the bin domain during
       sealing under a stride.
     - covered by a passing test
   * - D2
     - The receiver's RAM figure can be read as four EBR per link FIFO. With
       four, COUNT needs 2 x 4 + 8 + 128 + 2 + 4 = 150 EBR, above the limit
       of 146.
     - medium
     - Two EBR per link FIFO (512 x 72 as two DP16KD), checked in the
       synthesis report with the eight-per-table check.
     - ``make synth`` runs ``flow/check_ebr.py`` on the joined netlist. It
       fails above 146 EBR and on a bank table of other than eight EBR
       (COUNT) or six (SUM), so COUNT with four EBR per link FIFO (150)
       would fail it. It passes with 144 EBR for COUNT and 120 for SUM at
       commit 0c793c2, two per link FIFO in its report (Status section of
       *gisors-hist*, not run again).
     - covered by a passing test
   * - D3
     - A bin or tx reset cuts a READ while the framer is in the middle of a
       payload. The result port has no way to withdraw a payload, so the
       framer waits for bins that never come and the shell holds a partial
       payload.
     - medium
     - Readout sends an ABANDON descriptor and the framer pads the packet in
       progress with zero bins and ends the read. The planned abandoned flag
       is never set, because the header has already left. After a tx reset a
       READ returns to sealed and a READ-AND-CLEAR finishes its clear. A ctrl
       reset ends a read the same way.
     - the bin, tx and ctrl reset checks of tb/unit/readout, tb/top
       ``reset_tx`` (a tx reset during a READ) and ``reset_mid_read`` (tx
       resets during a whole-table READ and READ-AND-CLEAR, and a ctrl reset
       during a READ)
     - covered by a passing test
   * - D4
     - The two free pipeline stages on the link and result ports have no
       reset for placement freedom. A credit in flight during a sort reset
       arrives after it and gives the shell 17 credits, so one beat
       overflows the core's input buffer.
     - medium
     - The valid and credit bits of the free stages are reset with their
       own domain (sort for the links, tx for the result port), and the data
       bits have no reset. The link port's boundary register and both free
       stages each way are in the core's link input module, and the core top
       level adds none of its own, so the credit loop is 15 sort cycles
       against 16 credits.
     - tb/unit/datapath ``credit_across_sort_reset`` (both variants) resets
       the sort domain for one edge while a credit is in the first free
       stage, holds the path so the buffer fills, and checks the shell
       model's credits and the input buffer overflow flag. On a copy of the
       link input whose credit stages have no reset, the COUNT run fails both
       checks, with 17 credits in the shell and the buffer overflowed. No
       case checks the result port's credits across a tx reset.
     - covered by a passing test
   * - D5
     - The retrain sequence looked for frame sync before releasing pause. The
       sender sends only training while pause is asserted, so frame sync
       never comes and the link never leaves retraining.
     - high
     - Release pause after lane deskew, then lock onto the first header that
       follows a training period.
     - tb/unit/link ``retrain``, ``clockstop`` and ``chatter``, each of which
       must come back up and deliver frames
     - covered by a passing test
   * - C1
     - A RELOAD took the batch number when it ran rather than when it was
       issued. A SWAP accepted in between left one table holding two
       batches.
     - high
     - Every extract command carries the epoch, tag and map fixed at issue.
     - tb/unit/batch check "C1 RELOAD issued with the active tag"
     - covered by a passing test
   * - C2
     - A SWAP accepted during a RELOAD let the RELOAD load the new epoch, and
       the old epoch's marker was never sent.
     - high
     - Batch commands answer status 3 until both RELOADs are acknowledged.
     - tb/unit/batch C2 checks (SWAP during RELOAD answers 3, then seals)
     - covered by a passing test
   * - C3
     - Two sort resets close together. The first RELOAD's acknowledgement
       ended the recovery of the second.
     - high
     - A recovery ends only with no RELOAD pending.
     - tb/unit/batch C3 checks
     - covered by a passing test
   * - C4
     - A READ accepted while the bank LOAD after a bin reset was still queued
       deadlocked the bin side.
     - high
     - Batch commands answer status 3 until the banks are loaded, and bin
       commands need a free bin command channel.
     - tb/unit/batch checks "C4 READ while LOAD is queued", "C4 SWAP while
       LOAD is queued" and "C8 READ before the banks are loaded"
     - covered by a passing test
   * - C5
     - A bin reset while sealing left stale bank seal bits, which sealed the
       batch, and the resent markers then gave a seal report outside
       sealing.
     - high
     - Ctrl clears its seal bits and resends the markers, seal reports carry
       the tag, and a report that does not name the sealing batch is dropped.
     - tb/unit/batch C5 checks and "C9 stale seal reports change nothing"
     - covered by a passing test
   * - C6
     - A sort reset while sealing. One link's REMARK completed the seal while
       the other's was still queued, and the late REMARK sealed the next
       batch early.
     - high
     - The batch seals only when both REMARKs are acknowledged and every bank
       has reported.
     - tb/unit/batch C6 checks (one REMARK held back 300 cycles)
     - covered by a passing test
   * - C7
     - A SWAP issued between a sort reset and ctrl's recovery waited for ever
       on an extract that had not been loaded.
     - high
     - Nothing is issued between a sort reset and the recovery step, which
       drops a command issued in that gap.
     - tb/unit/batch C7 checks
     - covered by a passing test
   * - C8
     - A bank sealed two batches before ctrl had taken the first seal report.
     - medium
     - A bank does not pop a marker while its previous seal report is still
       crossing. The marker waits in the pop stage.
     - tb/unit/bank ``seal_waits_for_ready_and_duplicate_ignored``. The bank
       stubs of tb/unit/batch also count a second seal before the first is
       taken as an error (check "no stub protocol errors over the run").
     - covered by a passing test

Note that tb/unit/batch numbers its cases from an earlier list. Its checks
named C8 belong to row C4, and its check named C9 belongs to row C5.

Review of the pipelined core
----------------------------

A later review worked cases through the shell boundary, the register stages of
the core and the golden core as they were committed, and found the fault in row
P1. In the other areas it found none. It worked these cases:

* Credit loop. A payload read issued in cycle 0 has its credit back in the
  shell's counter in cycle 15, so 16 credits keep one beat a cycle going, and
  the key extract's two-entry buffer only moves beats that already hold a
  credit, so the input buffer holds at most 16 beats, also across a sort reset.
* Bank FIFO. Three writes can land after the level is sampled, so a full flag
  raised at 1,022 (COUNT) and 510 (SUM) lets the last write fill the FIFO to
  exactly 1,024 or 512 and none is refused.
* Readout. The FIFO level plus the reserved words never exceeds 510 whatever
  the 7-cycle latency, inflight reaches 7 of its 15, and a CLEAR, LOAD or the
  last clear of a READ-AND-CLEAR is reported two cycles after it has reached
  the banks.
* Distributor. The registered space flag equals the space after this cycle's
  take and pop, and a taken pair or marker is written with the head it was
  taken from, so the marker still follows the last old pair.
* Link FIFO, register port and golden core. A link reset that ends inside an
  open frame keeps the write side held until that frame is read out, a core
  answer reaches the shell's state machine at most 67 cycles after the request
  when the core answers within 64, and the golden core returns a credit two
  cycles after each beat.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Lane detect dwells only at taps 0, 32, 64, 96 and 127 (the DELAYF stops
       at 127 while the tap count reads 128). With 25 ps taps a unit interval
       is 66.7 taps, so within an interval the dwells fall at 0, 32.0, 64.0,
       29.3 and 60.3 taps, and two stretches of 29.3 and 28.3 taps (733 and
       708 ps) hold no dwell. The eye budget leaves a clean run of about
       527 ps (21 taps). A lane whose clean run is taps 4 to 24 (and 71 to
       90, 138 to 157) is never clean at a dwell, so it is never counted and
       lane detect steps round the same five taps for ever, although the scan
       would find a 21-tap eye against the 8-tap minimum.
     - high
     - Lane detect steps 8 taps, the narrowest eye the scan accepts, and
       dwells at taps 0, 8 and so on up to 120, so the tap count never
       passes 127. After four passes (76.5 us) with a lane still missing the
       alignment fails and ctrl retrains the link.
     - tb/unit/link ``narroweye`` sets one lane's skew so that its clean run
       is taps 4 to 24 and 71 to 91, with 540 ps of jitter either way (the
       scan measures 22 and 23 taps on seeds 1 and 6), and requires the link
       to come up and deliver every frame. ``closedeye`` closes one lane's
       eye and requires lane detect to fail within 100 us (76.5 us on seed
       1) and ctrl to retrain. Both fail on the previous aligner. In the
       seed sweep ``closedeye`` seed 7 still fails its check that the scan
       is never reached, because the random jitter once left a whole window
       clean. That alignment then fails at the eye check.
     - covered by a passing test

Review of the range filter plan
-------------------------------

A review of the plan for the range filter read the requirements, the plan and
the parts of this specification that the filter touches, and worked cases
through them. It found the faults in rows F1, F3 and F4 in the plan, and in row
F2 a fault of release 1.0. The fix of F2 changes key extract, which is part of
the closed core, so it was made in release 1.1 together with the range filter,
when the core was closed again.

The review also recomputed these and found them sound: the predicate at 0,
2^32 - 1, low = high and low > high, the copy at SWAP accept against a racing
filter write, 7 of 26 record words free with spare saturation bits, invalid
elements carried through sort and collapse with an all-invalid window idled
and its credit returned, the window rate and bank load unchanged, and no new
shell port and no shell change. Its LUT estimate (about 600 for COUNT and 450
for SUM, eight compares rather than four) replaced the plan's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Batch 5 filters inside [0, 99] and batch 6 is off. If keys were
       compared after the take, the last beat of frame 41 (keys 500 and 600)
       would reach the pass decision after the switch had handed batch 5's
       record over, so its removals would be lost or counted in batch 6. If
       beats were compared before the take, frame 42's first keys would be
       judged by batch 5's bounds while the switch waits, and dropped
       although batch 6 has no filter. Two filters indexed by epoch do not
       help, because a buffered beat has no epoch yet.
     - high
     - Each key is compared in the cycle in which its beat is taken, against
       the one filter in force, which changes only in a cycle in which no
       beat is taken. The pass bits are registered with the element and the
       removed count is added before the record is handed over.
     - tb/unit/datapath ``filter_switch`` (six batches with different
       filters, the SWAP between frames whose boundary keys lie on both sides
       of the bounds), tb/top ``filter_swap``
     - covered by a passing test
   * - F2
     - A ctrl reset comes within a frame time of an accepted SWAP. The
       recovery's RELOAD replaces the SWAP still pending in key extract and
       loads the new epoch mid-frame. No record is handed over, and the
       renumbered batch's record includes the old batch's frames without an
       incomplete flag.
     - medium
     - Fixed in release 1.1. A RELOAD that finds a SWAP pending with the same
       epoch and tag leaves it to act at the frame boundary, and the SWAP's
       acknowledgement answers the RELOAD. The recovery's CLEAR of the
       retired table then waits until no bank can still write it, because
       the SWAP's old-epoch pairs arrive after the reset.
     - tb/top ``f2_ctrl_reset_swap``, which fails on release 1.0 and passes
       on release 1.1
     - covered by a passing test
   * - F3
     - The filter's registers and compares redraw the sort-domain placement.
       An eight-entry tag queue off the failing path once moved the committed
       COUNT seed from 131.8 to 111.4 MHz, and seeds spread from 111 to 138
       MHz against 125, so a single confirming run can miss. A compare stage
       hung on the assembler's ready would also reopen the net that limited
       the committed seed.
     - medium
     - The take decision never waits on a compare, the bounds and the removed
       count load from registered enables, and both variants get a full
       four-seed closure.
     - ``make full`` for COUNT and SUM with the shell locked, four seeds
       each (*Release run of 1.1*). Synthesis had merged the two links'
       key extract command registers, which put each extract's SWAP and
       take loop across the die. The registers now carry ``keep``, and
       ``flow/check_kept_copies.py`` fails on such a merge.
     - covered by a passing run: with the core out of the shell regions
       every clock met on all four COUNT seeds and on SUM seeds 1 and 2
       (SUM seeds 3 and 4 miss sort), and with it out of the shell's tiles
       only on all eight seeds, worst sort 134.50 MHz
   * - F4
     - A removed count saturates only after 461 s of link time, so a
       top-level saturation case cannot run.
     - low
     - The data-path bench saturates the removed count from a preset
       counter, as it does the other record counters.
     - tb/unit/datapath ``removed_saturation``
     - covered by a passing test

Review of the sort-domain timing change
---------------------------------------

Two loops of the sort domain were cut with registers for release 1.2. The
distributor reads its own registered copy of each bank FIFO's full flag, the
bank FIFO registers the write once more, and full rises at DEPTH - 4. The
window assembler registers the credit return once more and keeps its
``credit_ok`` and ``held_free`` flags in registers. The change was written into
*gisors-hist specification* (Window assembly and bitonic sort, Pair
distributor and bank FIFOs) before its RTL, and a review that had no part in it
worked a stride into one bank, back-to-back windows, windows whose pairs all go
to one bank, a bin reset and a sort reset mid-window, a SWAP mid-stride and the
two registered flags through the new arithmetic, cycle by cycle, with the
loop cycle counts measured on the RTL before the change. It found the faults
below, all in the text, which was fixed before the RTL was written.

A second change registers two flags of the assembler's input skid head
(``head_marker`` and ``head_same``) from the values the assembler already
forms for the next cycle. A review worked the empty skid with an entry written
past it, a consume and a write in one cycle, two entries and a consume, a
marker followed by new-epoch data, a flush at an epoch change, a full close as
the next entry arrives, the cycle after reset and a full skid, and found no
fault. It proved by k-induction, for both variants, that on the previous RTL
the next-cycle values equal the decode of the head entry whenever the skid
holds one and that no decision is taken from an empty skid. The proof failed at
step 2 on two broken predictions (without the bypass of the written entry, and
against the current instead of the next open epoch). That harness was not
committed. A harness of the committed RTL (``formal/assembler_head.sby``)
now proves, for both variants, that the flags equal the decode of the skid
head whenever the skid holds an entry, that the four decisions equal those of
the decode before the change, and that no decision is taken from an empty
skid. It fails on ten planted faults, the two above among them (*Head state
and lane queue proofs*, Skid head flags).

A third change, after the first release run, gives SUM's arbiter registered
lane flags and its bank FIFO write enable a ready flag of its own. It moves no
count or latency, and it was written before this review. The review compared
the new and the previous distributor cycle by cycle on a stride into one bank
with and without bin pops, both links into one bank, a bin reset mid-window, a
SWAP mid-stride and a sort reset mid-traffic with the first cycle after it, in
a lockstep simulation of 500,090 sort cycles behind eight SUM bank FIFOs, and
by a sequential equivalence check in Yosys (``equiv_induct``, 5,346 points).
Every output matched in every cycle, the FIFO level stayed at most 511 of 512,
and no write was refused outside a reset. The simulation and the equivalence
check each failed on a planted fault (a flag set from the current fill). The
review's one finding is row T7.

The review found these sound: the write path from send to the distributor's
copy (t + 1 to t + 5), five sends not yet in the copy and full at DEPTH - 4
(1,020 COUNT, 508 SUM), a threshold that is also tight (at DEPTH - 3 a model
of the path refuses a write); the FIFO level never above its depth in a
stride without and with pops; no send before the first real flag after a sort
reset; nothing sent before a bin reset written after it; each bank's path in
order, so the marker stays behind the last old-epoch pair, also when it meets
a bank FIFO at the threshold; and the registered ``held_free`` and
``credit_ok`` equal to the old decode in every cycle, a return in the cycle of
a fire, a fire with one credit left, a held window at zero credits when a
return arrives and reset among them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - A COUNT window fired in cycle 233 leaves the sort network at 243, the
       collapse at 248, loads the head at 251, drains until 257 and returns
       its credit at 258, counted at 259. The draft gave the collapse 2
       cycles (it has log2 W + 1 stages) and left out the buffer write and
       the count register, so it gave a loop of 17 (COUNT) and 14 (SUM)
       cycles for one pair a bank instead of 22 and 18.
     - medium
     - The loop table of the specification gives the measured steps. Four
       credits then cover a window every 5.5 (COUNT) or 4.5 (SUM) cycles,
       still faster than the fastest input.
     - tb/unit/datapath ``credit_loop``, which measures 22 and 18 cycles
       for every window
     - covered by a passing test
   * - T2
     - A COUNT window whose 16 pairs go to one bank has a loop of 37 cycles,
       so four credits admit one only every 9.25 cycles, not every 8 as the
       draft said, and with the other link in the same bank the drain is
       longer still.
     - low
     - The specification says that the drain (at least 16 or 8 cycles a
       window) sets the rate of such windows, and that the loop needs 2.3
       or 3.1 credits at that rate.
     - tb/unit/datapath ``credit_loop``, its one-bank windows (loops of 37
       and 25 cycles)
     - covered by a passing test
   * - T3
     - The draft said the credit comes back a cycle after the window's slot
       is freed. The slot is freed when the head loads the next window
       (cycle 249 above), ten cycles before the credit is counted.
     - low
     - "One cycle later than before."
     - tb/unit/datapath ``credit_loop`` (``return_registered_once``)
     - covered by a passing test
   * - T4
     - A bin reset reaches the write side while bank 0 is written every
       cycle. The draft said the four pairs lost are those in the arbiter's
       and the write registers, which hold two. The copy of the full flag
       shows the reset two cycles late, so two more are sent and lost.
     - low
     - The specification names both sources of the four lost pairs (three
       in SUM in release 1.2, row T6, and four again from release 1.3, row
       U1). The
       batch is already inexact after a bin reset and the marker is sent
       again, so nothing else changes.
     - tb/top ``reset_bin_mid_stride``, where bank 0 loses exactly four
       pairs, and the bank write check of ``tb/top/design_checks.sv`` in
       every case, which fails on more than four pairs lost in one reset, on
       any loss outside a reset and on a write accepted during a reset
     - covered by a passing test
   * - T5
     - ``credit_loop`` as first written expected one-bank windows every 16
       (COUNT) and 8 (SUM) cycles, from the text's "drains in at least 16
       cycles", and measured 17 and 9. Between two windows the head spends one
       cycle idle, in which it returns the credit and loads the next window.
     - low
     - The specification gives W + 1 cycles a one-bank window. The bin side
       takes one pair a bin cycle, so a stride is limited there and the rate
       does not change.
     - tb/unit/datapath ``credit_loop`` (``one_bank_head_period``)
     - covered by a passing test
   * - T6
     - SUM leaves the bank FIFO's write register out (release 1.2, after its
       first release run). In SUM the FIFO's ``write_en`` is then the
       arbiter's register, and the bank write check of
       ``tb/top/design_checks.sv``, which subtracts the pairs in both
       registers, counted each SUM pair in flight twice: ``lost -1 pairs
       outside a reset`` at a stream's first write and ``lost 1`` when it
       stopped, in every SUM case with bank traffic. Its limit of four pairs
       a reset would also pass a SUM fault that lost a fourth.
     - medium
     - The check counts the write register in COUNT only and allows four
       pairs a reset in COUNT and three in SUM. A review of the change found
       the SUM FIFO sound: level at most 511 of 512 with no pop and 508 with
       pops, no write refused, three pairs lost in a bin reset mid-stride,
       none written after it, and no send before the first real flag after
       a sort reset.
     - tb/top ``sum_stride``, ``sum_reset_bin`` and every SUM case, with the
       bank write check
     - covered by a passing test
   * - T7
     - SUM's write enable has logic of its own, but the lane proof checked it
       only in the cycle after the watched pair's send, where it must be set.
       An enable without the full copy (``write_ready`` alone), which writes
       stale pairs into a full FIFO, still passed ``lane_sum_prove``.
     - low
     - The harness asserts that every bank FIFO is written exactly in the
       cycle after a send (``fifo_wr_en == sent``). The planted enable then
       fails the base case at step 5.
     - ``formal/lane_queue.sby``, ``lane_count_prove`` and ``lane_sum_prove``
     - covered by a passing test

Review of SUM's write stage
---------------------------

For release 1.3 SUM's distributor forms each bank FIFO write a cycle after the
arbiter's decision, from copies of the flags that the arbiter read, so that
no LUT of the send and lane pop loop drives logic at the bank's RAM
(*gisors-hist specification*, Pair distributor and bank FIFOs). The text was
written first, and a review that had no part in it worked a stride into one
bank with and without bin pops, both links into one bank, a bin reset
mid-window, a SWAP mid-stride and a sort reset with the first cycle after it
through the text, cycle by cycle, with the RTL of release 1.2 for the parts
that do not change, and checked the same cases on a cycle model of the text.
The design held in every case. Every write is the decision of two cycles
before, the copied read index points at the sent slot (it is written again at
the earliest two cycles after the read), a SUM bank FIFO fills to 512 at most
with no write refused, a bin reset mid-stride loses four pairs with none
written twice or after it, and after a sort reset the first send is in the
fourth cycle and its write in the sixth. A cycle model of the text lost a pair
when its stage read the live full copy, and broke the order when it read the
live read index. The faults found were in the text and in the checks that
still described release 1.2, and both were fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - The checks still followed release 1.2. The lane proof asserted SUM's
       ``write_ready`` flag and the watched pair in the write register one
       cycle after its pop, and ``fifo_wr_en == sent`` one cycle after a
       send. The bank write check of ``tb/top/design_checks.sv`` counted no
       second register in SUM and allowed three pairs a reset. A SUM send in
       cycle 100 is written at the end of 102, so the check would report
       ``lost 1 pairs outside a reset`` at the end of 101 in every SUM case
       with bank traffic, and a bin reset, which now loses four, would fail.
     - medium
     - The specification gives the registers of a pair in flight in both
       variants in one table (t + 1 and t + 2), and the proof and the check
       follow it. The check subtracts both registers and allows four pairs a
       reset in both variants. The proof asserts that the copies equal what
       the arbiter read a cycle before and that ``fifo_wr_en`` is the send
       of two cycles before.
     - ``formal/lane_queue.sby`` (``lane_sum_prove``, k-induction at step
       9), tb/top ``sum_stride``, ``sum_reset_bin`` and every SUM case with
       the bank write check, and tb/unit/datapath
       (``write_register_holds_pop_delayed_2``,
       ``fifo_written_with_pop_delayed_2``, ``no_refused_fifo_write``)
     - covered by a passing test
   * - U2
     - The paragraph before the new text still said that each arbiter
       registers the pair it sends, which SUM's no longer does. The pair is
       selected from the lane store a cycle after the decision.
     - low
     - The text says that each pair passes two registers, names them for
       both variants and gives the cycle table.
     - the proof and checks of row U1
     - covered by a passing test

Review of the read completion and reset repairs
-----------------------------------------------

Five faults of release 1.2 were repaired together, because each changes the
shell or the batch controller: a READ whose remaining packets went to the host
of the next READ, batch 1 keeping the old map after the reset button, status 1
instead of 3 during a recovery's clear and for unknown opcodes, sort and bin
resets lost when written with the core ctrl reset, and an undriven DELAYF
DIRECTION. A review that had no part in the repair worked resets at every
phase of a read, back-to-back reads, stale tags, discarded payloads and the
release order of the resets through the RTL, partly on a bench of its own
that wires the readout, framer, ring and transmitter together. It found the
three faults below, all fixed before the layout, and found the rest sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A SUM READ enters the wait for its packets with 506 FIFO words queued
       and a ctrl reset arrives. The readout went idle, the recovery's CLEAR
       ended 11 us later, a READ from host B was accepted and packets 69 to 73
       of the cut read went to B. A bin reset flushed the FIFO but not the
       shell's ring, and two packets of the cut read went to B after the LOAD.
     - medium
     - A read cut by a ctrl reset still waits for its tag without reporting
       done, so the recovery's LOAD and CLEAR wait behind it. After a bin
       reset the LOAD waits for the framer's busy level (tx to bin).
     - tb/unit/readout (``no CLEAR or LOAD done while packets are unsent``,
       seen failing with both holds removed)
     - covered by a passing test
   * - D2
     - The crossing check had no row for the read-sent handshake, so every
       routed seed would fail as an unlisted crossing.
     - medium
     - Rows for the read-sent handshake and the framer busy level, in the
       specification's table and in ``flow/check_cdc.py``.
     - ``tests/flow/test_check_cdc.py``; no routed design of the head was
       checked
     - not run on a layout
   * - D3
     - A ctrl reset that rises in the readout's START cycle still pushed the
       START descriptor, with no data and no ABANDON behind it. The framer
       then waited for data for ever and the next read never ended.
     - medium
     - The START push is held by the ctrl reset.
     - none at the top level; found on the review's bench
     - fixed, not covered by a test

Suspicions without a failing case: a late destination answer after the
transmitter's time-out and retry, pause time not counted for the 0.4 us of a
core ctrl reset, and a read held open for as long as register responses keep
the transmitter busy.

Known gaps
----------

These were found while the documents were brought up to date with the RTL,
or by the cases written for release 1.2.

* A bin reset during a ctrl-reset recovery, with the markers of the SWAP
  before the ctrl reset still on their way, loaded the banks with ``recover``
  clear, because no batch was sealing as far as the restarted ctrl knew. The
  old-epoch pairs behind those markers were written into the retired table
  after the bin reset had cleared it, the bin reset lost the recovery's clear,
  and the next batch on that table started with their counts (11 counts too
  many in tb/top ``bin_reset_in_ctrl_recovery``). From release 1.2 ctrl loads
  the banks with ``recover`` set while that clear has not finished, and sends
  REMARK and the clear again.

* The link FIFO in the frozen shell takes a commit offered in the first write
  cycle after its reset, while its ready is still low. The framer commits only
  a cycle after it sees ready, so the full design never offers it, and
  tb/unit/crossing lists the 16 checks that fail on it. ``tb/top/design_checks.sv``
  and tb/unit/link now fail any run in which the framer offers a commit while
  the write side is not ready outside a write reset.
* The register tag is 8 bits, so an answer delayed by exactly a multiple of
  256 requests would still match.
* The marker tag queue of each link path held eight tags in release 1.0,
  while a link path stalled with every credit taken can hold nine markers. It
  holds nine from release 1.1. ``tb/top/design_checks.sv`` fails any tb/top
  case in which a link holds more markers in flight than the tag queue, and no
  case has held more than one.
* The per-bank reset copies and the kept single-bit copies of the bank port
  must stay separate flip-flops. ``flow/check_kept_copies.py``, run by ``make
  synth`` on both variants, fails when two banks share one, and it passes on
  both netlists (ten groups of eight). The netlists carry ``keep`` on all 80
  flip-flops, and with the attribute removed Yosys merged eight of the ten
  groups, which the check caught.

The budgets that the specification derives were recomputed and found sound:
the rates per stage, the bank loads for uniform, Zipf and hot-key streams, the
343-word skid against the 512-word threshold, the block RAM totals, the
readout time of 1.247 ms and the saturation time of 231 s. The block RAM
totals have since fallen by two, because the MAC's request and response queues
were built in distributed RAM. The Zipf
figures after collapse (47 % and 27 % of a bank) are new and leave more margin
than the figures before collapse.
