gisors-hist interface
=====================

This document states what is seen at the device pins, at the ports between
shell and core, and at the registers, in enough detail to verify the design
from outside. Frame, packet and register formats and the register map are in
*gisors-hist specification* (sections Link protocol and Host interface), and
balls and banks are in *Pin and bank plan*. Where two requests can meet on one
address or resource, the outcome is given here, or the order is stated to be
free.


Device ports
------------

These are the ports of ``gisors_top``. A differential port names its true (P)
pin, and the LPF gives the LVDS inputs ``DIFFRESISTOR=100``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 50

   * - Port
     - Dir
     - Standard
     - Behaviour
   * - ``linka_data_p[7:0]``, ``linkb_data_p[7:0]``
     - in
     - LVDS 2.5 V
     - 600 Mb/s per pair, sampled on both edges of the forwarded clock
   * - ``linka_clk_p``, ``linkb_clk_p``
     - in
     - LVDS 2.5 V
     - 300 MHz DDR, centred in the data eye (ASSUMED), on the PCLKT pins R7
       and R26
   * - ``linka_pause_p``, ``linkb_pause_p``
     - out
     - LVDS 2.5 V
     - 1 = stop. Asserted from power-up until the link has trained, during a
       retrain, during a reset of the link domain, from a ctrl reset until the
       link is seen up, and by the FIFO threshold.
   * - ``rgmii_rxc``, ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - 2.5 V
     - 125 MHz DDR from the PHY, RXC centred by the PHY's internal delay, RXC
       on the PCLKT pin C17
   * - ``rgmii_txc``, ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - out
     - 2.5 V
     - 125 MHz DDR, TXC 90 degrees after the data
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 2.5 V
     - MDIO master, driven by shell register 0x070
   * - ``phy_int_n``
     - in
     - 2.5 V
     - PHY interrupt, active low, shown active high in shell register 0x071
   * - ``phy_reset_n``
     - out
     - 2.5 V
     - low for 2^19 ctrl cycles (10.5 ms) after power-up and after a reset of
       the shell's ctrl logic
   * - ``osc_25m``
     - in
     - 2.5 V
     - 25 MHz, on ball B3, the dedicated input of the upper-left PLL
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - 3.3 V
     - driven only by the flash controller after configuration. The flash
       clock leaves through USRMCLK and has no port.
   * - ``reboot_n``
     - out
     - 3.3 V
     - drives PROGRAMN, pulsed low by an accepted reboot, otherwise high
   * - ``btn_reset_n``
     - in
     - 3.3 V
     - active low, restarts the power-on count
   * - ``led[3:0]``
     - out
     - 3.3 V
     - informational, not part of any check

Link pins
~~~~~~~~~

The receiver accepts frames and training as described in the specification
(Link protocol). A frame is committed only after its CRC passes, and only
committed frames reach the core. The sender may send frames back to back or
with training between them, and it must finish a frame it has started even if
pause rises in the middle.

A sender that keeps sending after pause has been asserted for more than 64
words may lose whole frames. They are counted as ``overflow`` and ``dropped`` in
the next committed frame's event word, and a committed frame is never lost or
overwritten.


Shell and core ports
--------------------

The port tables are in the specification (Shell and core boundary). These
rules hold at the ports.

Link port
~~~~~~~~~

* A beat moves on every cycle with ``link_x_valid`` set. There is no ready
  signal, and the shell sends only against credit.
* The shell's credit count starts at 16, falls by one for each beat sent and
  rises by one for each ``link_x_credit`` pulse. A beat and a credit in the
  same cycle leave it unchanged. It never sends with a count of zero.
* A frame is one head beat followed by ``FRAME_WORDS/2 - 1`` payload beats, in
  stream order. Beats of one frame may have idle cycles between them, and the
  beats of two frames never interleave.
* The shell starts a frame only once it is committed, and it always finishes
  a frame it has started, even across a link reset.
* A head beat is sent only for a frame whose header carries the sync code.
* While ``rst_sort`` is asserted no beat and no credit moves. After it ends
  the shell's count is 16 and the core's buffer is empty.
* ``link_x_lost`` may change in any cycle and does not affect beats already
  sent.

Result port
~~~~~~~~~~~

* A byte moves on every cycle with ``result_valid`` set, against a credit
  count that starts at 32.
* ``result_last`` marks the last byte of a payload. A payload is at most
  1,472 bytes, and the shell closes a payload at 1,472 bytes if
  ``result_last`` has not come.
* While ``rst_tx`` is asserted nothing moves, and a payload that was partly
  sent is discarded by the shell.

Core register port
~~~~~~~~~~~~~~~~~~

* At most one request is outstanding. The shell raises ``creg_valid`` for one
  cycle with a new ``creg_tag`` and waits for ``creg_done``.
* ``creg_done`` comes within 64 ctrl cycles with ``creg_done_tag``,
  ``creg_rdata``, ``creg_status``, ``creg_replay`` and ``creg_dest`` valid in
  that cycle. If it does not, the shell answers the host with status 3.
* The core returns the request's ``creg_tag`` unchanged on ``creg_done_tag``.
  The shell ignores a ``creg_done`` whose tag is not that of its outstanding
  request, so a completion that comes after the time-out is dropped and never
  answers the next request.
* While the core's ctrl logic is in reset the shell answers status 3 itself
  and sends nothing on the port.
* ``creg_dest`` is set only for an accepted READ or READ-AND-CLEAR.
  ``creg_replay`` is 0 for every READ and READ-AND-CLEAR, accepted or not, and
  1 for every other write.


Register transactions
---------------------

Each valid request gets exactly one response, sent to its source IP and port.
Requests are executed one at a time in the order the MAC receives them, and
responses are sent in the same order. A request that finds the request FIFO
full, or is in flight while the rx domain or the shell's ctrl logic is in
reset, is dropped without a response, and the host retries after its own
timeout. A frame with a bad FCS,
a bad IP header checksum, a wrong magic or a wrong length is dropped without a
response. UDP checksums are not checked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - read or write of a listed address
     - status 0
   * - address not listed in either window
     - status 2, nothing changes
   * - write to a read-only shell register
     - status 1, nothing changes
   * - write to a read-only core register, or read of the core command
       register
     - status 2, nothing changes
   * - read of a write-only shell register
     - status 0, data 0
   * - request with an unknown op
     - status 1, not saved for replay
   * - any access to the core window while the core's ctrl logic is in reset
     - status 3, not executed
   * - core access with no ``creg_done`` in 64 ctrl cycles
     - status 3. The write may or may not have taken effect, so the host must
       read the state back before it retries.
   * - batch command that is not accepted
     - status 1, nothing changes
   * - batch command during a reset recovery, or READ, READ-AND-CLEAR or
       CLEAR while a read or clear is running
     - status 3, nothing changes
   * - flash command that is not accepted, a flash length above 256, an MDIO
       command with an unknown op, or a reboot that is refused
     - status 1, nothing sent. A refused flash command also sets flash status
       bit 1.
   * - flash command while the controller is busy or a reboot is pending
     - status 3, nothing changes
   * - a flash length write or page buffer access while the flash controller
       is busy, or MDIO command while the MDIO master is busy
     - status 3, nothing changes

A status 3 answer is never saved, so a retry of the same request is executed.
A read of a register whose logic is in another domain returns the last value
synchronized into ctrl. While that domain is in reset the value is its reset
value, for example link status 0 (not up) during a linka reset. The first
access after any reset ends is executed normally and sees the reset values.


Batch commands
--------------

The accept rules and effects are in the specification (Batches). The tables
here give the outcome where commands meet each other or meet data.

Commands against each other
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - SWAP N twice, second one with a new tag
     - first accepted, second refused (N is no longer active)
   * - SWAP N, then SWAP N+1 before N is clean
     - SWAP N+1 refused until the retired table is clean
   * - READ N while N is sealing
     - refused. The host polls batch status until N is sealed.
   * - CLEAR N or READ-AND-CLEAR N while a READ of N is running
     - status 3. The host retries after the READ has ended.
   * - READ N while a READ or CLEAR of N is running
     - status 3. A READ accepted after the first has ended streams again, and
       one after a CLEAR is refused.
   * - READ-AND-CLEAR N, then READ N
     - status 3 while the READ-AND-CLEAR runs, and refused after it (the
       table is clean)
   * - CLEAR N twice, or a late CLEAR of an older batch
     - the first accepted. A second while the clear runs answers status 3,
       and every later one is refused, because the retired batch is clean or
       has another number.
   * - SWAP N while N-1 is being read
     - refused until N-1 is clean
   * - any batch command after a sort, bin or ctrl reset
     - status 3 until the recovery has ended
   * - a request delayed across a ctrl reset
     - judged against the new numbering, so it can be accepted if it names a
       valid batch. The host reads batch status after a ctrl reset.

Two hosts
~~~~~~~~~

Requests from two hosts are executed in arrival order, and each host gets its
own responses. If both send READ of the same batch, the first to arrive is
accepted and its host becomes the result destination. The second is answered
status 3 while the first read runs and does not change the destination. The
first read runs until its last packet has left the device, so every packet of
a read goes to the host and port that sent it. A READ accepted later from the
other host moves the destination to that host for its own packets. Responses and
result packets are separate datagrams, and their order on the wire is free. A
host must not assume that the response to a READ arrives before the first
result packet.

Retried and late commands
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - retry of a write with the same source IP, port and tag, while its
       response is among the four saved
     - the saved response is sent again, and the write is not executed
   * - retry of a READ or READ-AND-CLEAR
     - executed again. A READ of a sealed batch streams again. A
       READ-AND-CLEAR retry finds the table clean and is refused, so data lost
       on the wire is not recoverable. A host that needs a safe retry uses
       READ and then CLEAR.
   * - retry of a write whose saved response has been replaced by four newer
       ones
     - executed again. Batch commands are then refused by their batch number,
       and plain register writes are idempotent. A repeated flash erase or
       program is executed, so a host must use a fresh tag for every request.
   * - a request after an rx reset or a system reset with a tag seen before
       it
     - executed, because the reset cleared every saved entry
   * - a write after a core ctrl reset with the tag of a saved response
     - the saved response is sent, and the write is not executed
   * - same tag from two hosts, or from two ports of one host
     - separate entries, each executed once
   * - retry of a reboot after the device has rebooted
     - refused, because the other image has another boot ID

Data across SWAP
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - both links' pairs for one bin in the same cycle
     - the bank takes one pair a cycle, the links in turn. Both are added, and
       the order is free because saturating addition of non-negative values
       gives the same result in any order.
   * - pairs for one bin in consecutive bank cycles
     - forwarding gives the same result as one update after another
   * - a pair in flight to a bin when SWAP is accepted
     - it belongs to the batch of its frame. Every pair of the old epoch is
       written before its bank seals, and the batch is sealed only after all
       eight banks have sealed, so a READ sees it.
   * - a frame arriving while SWAP reaches the extract
     - the whole frame goes to one batch. A frame already started goes to
       the old batch, and the next frame to the new one.
   * - map write (0x002, 0x003) or filter write (0x040 to 0x042) while a
       batch is active or sealing
     - takes effect for the batch started by the next accepted SWAP, never
       for a batch already started
   * - filter mode write of 3 or more (0x042)
     - status 1, and the next filter is unchanged
   * - keys of one beat on both sides of a filter bound at a SWAP
     - every key is judged by the filter of the batch whose frame it is in,
       and its removal is counted in that batch's record
   * - ctrl reset while an accepted SWAP waits for its frame boundary
     - the SWAP still acts at the boundary, so the frame in progress stays in
       the old batch and the renumbered batch 1 starts with the next frame
   * - SWAP while a link is down
     - accepted. The down link switches at once, and its incomplete flag is
       set in every batch during which it stays down.


Flash and reboot
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - erase at 0x800000 or above, or page program with address plus
       length above 0x800000
     - refused. An erase covers the aligned sector or block that holds its
       address, and 0x800000 is 64 KB aligned, so an erase below it never
       reaches it. For example a 64 KB erase at 0x7F8000 (block 0x7F0000) is
       accepted, one at 0x800000 is refused, and a 256-byte page program at
       0x7FFF80 is refused.
   * - read whose range runs past 0xFFFFFF
     - refused, so an address never wraps to 0
   * - opcode not in the allowed list (chip erase, status register write and
       all others)
     - refused
   * - flash command while the controller is busy, including the poll of
       the flash's status after a program or erase
     - status 3, not executed
   * - page buffer access while the controller is busy
     - status 3, the buffer is unchanged
   * - flash length above 256
     - status 1, the length is unchanged
   * - reboot while the controller is busy, also after a ctrl reset that fell
       during an erase
     - status 1. The host waits for status bit 0 to clear.
   * - flash command after an accepted reboot
     - status 3, so the PROGRAMN pulse never lands in a program or erase
   * - reboot with the wrong boot ID or key
     - refused
   * - accepted reboot
     - the response is sent first, and PROGRAMN is pulsed 1.3 ms later.
       Nothing of the device answers until the new image has configured.


Resets seen at the ports
------------------------

A domain reset requested through shell register 0x008 starts in the cycle
after the write is executed, before its response is queued. A tx reset can
flush that response, so whether the response to a tx reset arrives is free,
and the host reads the link or batch status to confirm the reset. What each
reset loses is in the specification (Reset plan). At the ports:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Seen from outside
   * - linka, linkb
     - that link's pause is asserted and it retrains. Its status shows not up
       and lost. Committed frames not yet read are lost and show as a
       sequence gap. The other link's counts are not disturbed.
   * - sort
     - the links do not retrain. Frames in the link FIFOs are lost, and the
       frame being written is dropped and counted in the next event word.
       Batch commands answer status 3 until the extracts are reloaded. The
       active batch, and a sealing batch, carry ``sort_reset``. A SWAP
       already accepted still completes.
   * - bin
     - batch status shows clearing and then clean, and a retired batch that
       was not clean is flagged ``table_lost``. The active batch carries
       ``bin_reset``. Links may pause during the internal clear. A READ in
       progress ends with its packet padded with zero bins.
   * - rx
     - requests in flight get no response, and queued ARP replies and
       requests are lost.
   * - tx
     - the frame on the wire is cut, and queued responses, ARP replies and
       results are lost. A READ in progress stops and the batch is sealed
       again. A READ-AND-CLEAR in progress stops sending, and the batch ends
       clean with ``table_lost``. Until the stop has taken effect batch
       status still shows the read, and a stopped READ-AND-CLEAR may show
       clearing before it ends clean.
   * - ctrl (core)
     - core accesses get status 3 while the core's ctrl logic is in reset,
       and batch commands until the recovery has ended. Afterwards
       the active batch is 1 with ``ctrl_reset``, its counts are kept, and
       the retired table is cleared. A READ in progress ends with its packet
       padded with zero bins.

A read cut by a reset ends with a series that lacks its last-packet flag. No
header flag marks the cut packet.
