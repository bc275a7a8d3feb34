gisors-hist operation guide
===========================

A gisors-hist board bins two LVDS key streams into double-buffered tables and
answers a host over gigabit Ethernet. The host swaps the tables, which closes
a batch, reads the retired table and clears it for the next batch. The
configuration flash holds two images. The variant image (COUNT or SUM) at
address 0 runs in normal operation, and the golden image at 0x800000 is a
fallback that can rewrite the variant image in the field. Every register
access in this guide goes through the host utility ``host/gisors_host.py``.

The device has fixed addresses, and the host must sit on the same Ethernet
segment with an address in 192.168.1.0/24.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - device IP
     - 192.168.1.50, answers ARP
   * - device MAC
     - 02:00:00:47:48:00
   * - register requests
     - UDP to port 18249
   * - result packets
     - UDP from port 18250, to the host and port that sent the READ
   * - link
     - 1000BASE-T full duplex only

.. contents::
   :local:
   :depth: 1


Building the images
-------------------

The build runs from the repository root and writes every product under
``build``. Each stage reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result
   * - ``make full VARIANT=count``
     - synthesis, then place and route on the committed seed and three
       others, with a timing summary that must end in ``check_timing:
       PASS``. It is the release check and is not needed for a bitstream.
   * - ``make bit VARIANT=count``
     - the bitstream of the committed seed,
       ``build/count/seed1/gisors.bit``
   * - ``make golden-pnr``
     - the golden image placed and routed with the shell locked
   * - ``make flash VARIANT=count``
     - both bitstreams and the 16 MB flash image
       ``build/count/flash/gisors_count_flash.bin``, with its layout check
   * - ``make release``
     - both variants on four seeds, the golden image and both flash images,
       with their SHA-256 in ``build/release/SHA256SUMS``, which must equal
       those of the release notes

``VARIANT=sum`` builds SUM in the same way, and its files take ``sum`` in
place of ``count``. ``make flash`` prints the layout check of the image it has
written, and an image is kept only when the check passes. For example:

.. code-block:: text

   variant     0x000000-0x228308  next boot 0x800000
   golden      0x800000-0x9DA17C  next boot 0x000000
   jump table  0xFFFF00-0xFFFF39  jump to 0x800000
   check_flash_image: PASS

Note that the bitstream from ``make bit`` is not the image that goes into the
flash. ``ecpmulti`` writes each image of the flash file uncompressed, with the
multiboot flag and its boot address set, and a bitstream without them would
load but could not reboot into the golden image.


Programming
-----------

The board is programmed over JTAG with an open programmer, usually
openFPGALoader. The commands below show the shape only, and the cable name
depends on the probe in use.

A bitstream can be loaded into the FPGA's SRAM for a quick test. It runs until
the next power cycle or PROGRAMN pulse, after which the FPGA loads from the
flash again.

.. code-block:: text

   openFPGALoader -c CABLE build/count/seed1/gisors.bit

A new board gets the whole flash image of ``make flash``, written raw from
address 0. This is the only time the golden range and the jump table are
written, because the design refuses program and erase there.

.. code-block:: text

   openFPGALoader -c CABLE -f -o 0 build/count/flash/gisors_count_flash.bin

Check that the programmer writes the file byte for byte and does not treat
it as a single bitstream. After a power cycle the variant image runs. Every
later update of the variant image goes over Ethernet (see `Field update`_).


The host utility
----------------

``host/gisors_host.py`` needs Python 3.9 or later and nothing beyond the
standard library. It uses the reference model's packet and record code from
``model``, which it finds beside its own directory. Global options come before
the command.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Option
     - Default
     - Meaning
   * - ``--device ADDR``
     - 192.168.1.50
     - device IP
   * - ``--port N``
     - 18249
     - register port
   * - ``--local-port N``
     - 0 (any)
     - local UDP port
   * - ``--timeout S``
     - 0.2
     - seconds to wait for one register answer before the request is sent
       again
   * - ``--retries N``
     - 10
     - resends of one request after the first try
   * - ``--wait-limit S``
     - 30
     - wall-clock limit of every wait (seal, flash busy, end of a read)
   * - ``--json``
     - off
     - one JSON object on stdout, for ``info``, ``record`` and ``filter
       show``
   * - ``-v``, ``--verbose``
     - off
     - progress on stderr

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Exit
     - Meaning
   * - 0
     - done
   * - 1
     - refused by the device, or a check failed. One line on stderr says
       which.
   * - 2
     - usage error
   * - 3
     - no answer after every retry, or a wait ran past ``--wait-limit``

A register request that gets no answer is sent again with the same tag, and
the device answers a repeated write from its saved response, so a retry never
executes a write twice. READ and READ-AND-CLEAR are the exception and are
never resent blindly (see `Lost result packets`_).

On Linux the kernel caps the 4 MB receive buffer that the utility asks for at
``net.core.rmem_max``. Raise that limit to at least 4194304 on the host
(``sysctl -w net.core.rmem_max=4194304``), because a whole COUNT table arrives
as 103 back-to-back packets.


First power-up checks
---------------------

With power on, the oscillator running and both senders sending training, the
variant image configures from the flash, the PHY comes out of reset after
10.5 ms and negotiates, and each link trains and releases pause within about
100 us once its clock is good. A link reads up, with its LED lit (``led[0]``
for link A, ``led[1]`` for link B), once its sender has sent a frame. The other
LEDs show register traffic (``led[2]``) and the golden image (``led[3]``, off in
normal operation).

``info`` reads the identity, the links, the core release and the batch
state.

.. code-block:: text

   python3 host/gisors_host.py info

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Item
     - Register
     - Expected
   * - ID
     - shell 0x000
     - 0x47485354 ('GHST'). The utility stops with exit 1 on anything else.
   * - version
     - shell 0x001
     - 0x00010000 in every release so far
   * - variant
     - shell 0x002
     - 0 (COUNT) or 1 (SUM), the image that was built
   * - boot ID
     - shell 0x003
     - 0, the variant image
   * - link A and B status
     - shell 0x004, 0x005
     - up 1, lost 0, pause 0, clock_ok 1 once the sender has sent a frame.
       With training alone the link reads 0x8 (clock_ok 1, pause 0, up 0).
       The retrain count is 0 when the sender was sending training before
       the FPGA configured, and every alignment that failed for want of
       training adds one. It must not
       grow while the link is up.
   * - clock monitor counts
     - shell 0x006, 0x007
     - 384 edges per window for a 300 MHz forwarded clock, give or take 8.
       The link is lost outside 336 to 432, and 0 means no clock.
   * - core release
     - core 0x006
     - 1.3 (the word reads 0x0103, major in bits 15:8 and minor in 7:0)
   * - batch status
     - core 0x001
     - retired state clean, active batch 1

``clock_ok`` is bit 3 of the link status, set while the clock monitor sees
the forwarded clock at its frequency. The shell's version word is frozen at
1.0 and cannot tell the core releases apart, so ``info`` reads the core's
release word. A release 1.0 core has no such word and answers status 2 there,
which ``info`` shows as release 1.0 and not as an error. Such a core has no
range filter (see `Range filter`_).

This is what ``info`` shows on a COUNT board with both links up:

.. code-block:: text

   id: 0x47485354
   version: 0x00010000
   variant: COUNT
   boot_id: 0
   link_a: up=1 lost=0 pause=0 clock_ok=1 retrains=0
   link_b: up=1 lost=0 pause=0 clock_ok=1 retrains=0
   clock_a: 384
   clock_b: 384
   core_release: 1.1
   retired_state: clean
   active_batch: 1

With ``--json`` the same values come as one object with the keys ``id``,
``version``, ``variant``, ``variant_name``, ``boot_id``, ``link_a``,
``link_b``, ``clock_a``, ``clock_b``, ``core_release`` (a string such as
``"1.1"``), ``retired_state`` and ``active_batch``, where each link is an
object with ``up``, ``lost``, ``pause``, ``clock_ok`` and ``retrains``. On the
golden image ``core_release``, ``retired_state`` and ``active_batch`` are
null. ``record`` on a fresh board prints every field as 0 (the filter mode as
``off``), because no batch has been retired yet.

The PHY answers MDIO at address 1. Its identifier (registers 2 and 3) can be
read through the module, which is a quick check of the PHY's straps and of
the management lines. The read data is valid once bit 31 of shell 0x071
(busy) is clear.

.. code-block:: python

   import sys
   sys.path.insert(0, "host")
   import gisors_host

   with gisors_host.Device() as device:
       for register in (2, 3):
           device.write(0x070, (0b10 << 28) | (1 << 23) | (register << 18))
           while (answer := device.read(0x071)) >> 31:
               pass
           print(register, hex(answer & 0xFFFF))


A batch cycle
-------------

After power-up batch 1 is active with shift 0 and a mask of all ones, and the
retired table is clean. One cycle closes the active batch N and reads it.

1. ``map --shift S --mask M`` writes the bin map for the batch that the next
   SWAP starts and reads it back. It never changes a batch already running,
   so a map written before SWAP N applies to batch N + 1. The step can be left
   out when the map stays. ``filter set`` works in the same way for the range
   filter (see `Range filter`_).
2. ``swap --wait`` sends SWAP N for the active batch, confirms that N is
   retired and N + 1 active, and waits until N is sealed. SWAP is refused
   while the retired table is not clean.
3. ``read-clear N --out FILE`` reads the whole table of N with READ-AND-CLEAR
   and writes the table file, and the table ends clean. ``read N --out FILE
   --clear`` does the same with a READ, recovers any lost packet by reading
   its bins again, and sends CLEAR N only when the file is complete.
4. ``record`` prints the batch record of N, which stays readable until the
   next SWAP.

For example, on a COUNT board, to close and read batch 7 and give batch 8
the bin of key bits 16 to 2:

.. code-block:: text

   python3 host/gisors_host.py map --shift 2 --mask 0x7FFF
   python3 host/gisors_host.py swap --wait
   python3 host/gisors_host.py read-clear 7 --out batch7.csv
   python3 host/gisors_host.py --json record > batch7.json

A batch is as long as the host makes it. The shortest cycle that the Ethernet
link allows is derived in *gisors-hist specification* (Sizes and margins,
Readout time and shortest batch). ``wait-sealed N`` waits for a seal on its
own, and ``clear N`` clears a sealed table without reading it. Batch numbers
are 16 bits and wrap from 65,535 to 0.

Some fields of the record decide whether a table can be used as it is.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record field
     - Meaning for the table
   * - ``incomplete_a``, ``incomplete_b``
     - that link lost data in the batch (a drop, CRC error, retrain,
       overflow or sequence gap). The counters of the link say which.
   * - ``link_lost_a``, ``link_lost_b``
     - the link was lost during the batch or at its switch
   * - ``sort_reset``, ``bin_reset``
     - pairs in flight were lost, so each bin is only bounded
   * - ``ctrl_reset``
     - the batch was renumbered by a reset of the core's ctrl logic
   * - ``table_lost``
     - the table was cleared before it was read, and the file does not
       hold this batch
   * - ``count_saturated``, ``sum_saturated``
     - bit b set when a bin of bank b (bin mod 8) went past its maximum and
       reads all ones

The meaning of every field is in *gisors-hist specification* (Batch record).


Range filter
------------

From release 1.1 the device can drop keys before they are binned, so that a
query host can push a range of dictionary codes down to it. The filter
compares the raw 32-bit key, ahead of the bin map, with a low and a high
bound, both unsigned and inclusive. SUM judges the key of each record and
drops a failing record whole, so its value is not summed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Keys that are binned
   * - ``off``
     - every key (the value after reset)
   * - ``inside``
     - ``low <= key <= high``
   * - ``outside``
     - ``key < low`` or ``key > high``

The filter is handled like the bin map. ``filter set`` writes the next filter
(core words 0x040 to 0x042) and reads it back, and the next SWAP copies it,
together with the map, into the batch that it starts. A batch already running
keeps the filter it started with, so a filter written before SWAP N applies to
batch N + 1, and both links always bin a batch with the same filter. For
example, with batch 7 active, batch 8 can bin only the codes 1000 to 8191 and
batch 9 every key again:

.. code-block:: text

   python3 host/gisors_host.py filter set inside --low 1000 --high 0x1FFF
   python3 host/gisors_host.py swap --wait
   python3 host/gisors_host.py read-clear 7 --out batch7.csv
   python3 host/gisors_host.py filter clear
   python3 host/gisors_host.py swap --wait
   python3 host/gisors_host.py read-clear 8 --out batch8.csv
   python3 host/gisors_host.py --json record > batch8.json

Bounds are given in decimal or in hex with ``0x``, from 0 to 0xFFFFFFFF, and
``inside`` and ``outside`` need both. The utility refuses any other bound or
mode with exit 2 before it sends anything. With low above high, inside passes
no key and outside passes every key, and the utility prints a note to say so.
``filter clear`` sets the next filter off with the reset bounds 0 and
0xFFFFFFFF, and ``filter set off`` does the same unless bounds are given.
``filter show`` reads the next filter back. On a release 1.0 core every filter
command stops with exit 1 and says that the device's release has no range
filter.

The record of a retired batch shows the filter that the batch used and what
it removed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Record field
     - Meaning
   * - ``filter_mode``, ``filter_low``, ``filter_high``
     - the filter of the batch. The text output names the mode, and with
       ``--json`` ``filter_mode`` is the number (0, 1, 2) and
       ``filter_mode_name`` the name.
   * - ``removed_a``, ``removed_b``
     - keys (SUM records) of that link that the filter removed, a 36-bit
       count
   * - ``removed_saturated_a``, ``removed_saturated_b``
     - 1 when the removed count went past 2^36 - 1 and reads all ones. It
       is bit 6 of ``saturated_a`` and ``saturated_b``.

A frame whose keys all fail still counts in ``frames_accepted`` and in the
sequence range. Every accepted 256-word frame brings 254 keys (COUNT) or 127
records (SUM), so in a batch without reset flags and without saturation the
counts of the table plus ``removed_a`` and ``removed_b`` equal 254 (or 127)
times ``frames_accepted_a + frames_accepted_b``. The removed counts do not
mark a batch incomplete, because removing keys loses no data.


Reading results
---------------

``read N --out FILE`` reads a sealed batch and can repeat, and ``--first F
--count C`` restricts it to bins F to F + C - 1. The utility checks every
result packet for its header, batch number, clear flag, packet total, first
bin and index, ignores an identical duplicate, and fails on anything else.

The table file is plain text with LF line ends and no blank line at the end.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Line
     - Contents
   * - 1
     - ``# gisors-table/1 variant=COUNT batch=N first=F count=C clear=0|1``
   * - 2
     - ``bin,count`` for COUNT, ``bin,count,sum`` for SUM
   * - 3 and on
     - one line a bin, in bin order from F to F + C - 1, in decimal

For example, the start of a whole COUNT table read with READ-AND-CLEAR:

.. code-block:: text

   # gisors-table/1 variant=COUNT batch=7 first=0 count=32768 clear=1
   bin,count
   0,1204
   1,1187
   2,1221

and of a SUM table:

.. code-block:: text

   # gisors-table/1 variant=SUM batch=3 first=0 count=8192 clear=1
   bin,count,sum
   0,301,645712093861
   1,296,633190472215

A saturated count reads 68719476735 (2^36 - 1) and a saturated sum
18446744073709551615 (2^64 - 1). The module reads a file back into the same
``Result`` that a read returns.

.. code-block:: python

   result = gisors_host.read_table_file("batch7.csv")
   counts = [count for count, _ in result.values]
   print(result.batch, result.first, result.count, max(counts))


Field update
------------

``update`` rewrites the variant image over Ethernet from the golden image and
then starts the new image. It takes the flash file of ``make flash`` and uses
its first 8 MB, the variant range. ``make flash`` ends the file right after
the jump table, at 0xFFFF3A, so any file longer than 8 MB and at most 16 MB
is taken as a flash file. A shorter file is refused unless ``--raw`` is
given. It is then taken as a variant bitstream and placed at 0x000100 behind
256 bytes of 0xFF, as ``ecpmulti`` places it, and it must be the image as
``ecpmulti`` wrote it into the flash file, because a bitstream from ``make
bit`` lacks the multiboot flag and the golden boot address. A board updated
with one could never reboot into the golden image.

.. code-block:: text

   python3 host/gisors_host.py update build/sum/flash/gisors_sum_flash.bin

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Option
     - Default
     - Meaning
   * - ``--window N``
     - 4
     - page-buffer accesses in flight, 1 to 4 (see `Requests in flight`_)
   * - ``--raw``
     - off
     - the file is a variant image as ``ecpmulti`` writes it
   * - ``--no-reboot``
     - off
     - stop after the read-back and leave the golden image running
   * - ``--no-wait``
     - off
     - do not wait for the device after a reboot. From the variant image
       the update then stops once the reboot into the golden image is
       written, and it is run again when the golden image answers.

The update runs these steps and stops with exit 1 at the first refused
command or failed step.

1. It reads ``info``. If the variant image is running (boot ID 0) it reboots
   into the golden image (0x5A00 to shell 0x060) and waits until the device
   answers with boot ID 1.
2. It erases every 64 KB block that the new content covers, from address 0,
   and programs every 256-byte page that is not all 0xFF. The page buffer is
   filled with up to ``--window`` writes in flight, and only when every one
   of them has been answered are the length, the write enable and the
   program sent. The utility waits for the flash to finish after each
   program and erase.
3. It reads the whole covered range back, a page at a time through the page
   buffer with the same window, and compares it with the content. A block
   that differs is erased and programmed again, and the whole range is then
   read back once more. A difference that is still there after two such
   repairs stops the update with exit 1 and no reboot.
4. It reboots with 0x5A01 (boot ID 1) and waits until the device answers
   with boot ID 0 from the new image. If it comes back golden instead, the
   new image failed to load, and the update ends with exit 1.

The golden range and the jump table are never written, so a stopped or
interrupted update, a power cut included, leaves the golden image in place,
and the update can be run again from there. We expect an update of a
release 1.1 image to take about a minute and a half on a direct link, and
four minutes with ``--window 1`` (see `Time of an update`_). Changing a
board from COUNT to SUM is an update with the other flash file.

``reboot`` on its own switches between the two images. From the variant image
it starts the golden image, and from the golden image it loads the variant
image again.

Requests in flight
~~~~~~~~~~~~~~~~~~

The register bus takes requests from its request FIFO one at a time, in the
order they arrived, and answers them in the same order (*gisors-hist
interface*, Register transactions). The FIFO holds whole requests, and a
request that finds it full is dropped and left to the host to send again
(*gisors-hist specification*, FIFO depths). Neither document asks the host to
wait for one answer before it sends the next request, so several requests
may be in flight at once. ``update`` makes use of this for the page buffer
only, because nearly all of its requests go there: 64 writes to fill each
page and 64 reads to check it.

The window works to these rules, where N is ``--window``.

* A page-buffer access is sent only while it lies fewer than N places
  behind the oldest access that is still unanswered. Every access has a tag
  of its own.
* An access that gets no answer within ``--timeout`` is sent again with the
  same tag. If it was a write that had run, the device answers from the
  saved response and does not run it again. A status 3 answer is not saved,
  and the access is sent again with the same tag after a short pause.
* The window ends at the end of the page. The length, write enable, program
  and erase commands and the reboot are each sent alone, with a fresh tag,
  once every access of the window has been answered. A program therefore
  never starts while a write of its page could still arrive, and no write
  of the next page is sent before the program.

The limit of 4 comes from the replay rule (*gisors-hist specification*,
Replay rule). The device keeps the responses of its last four saved writes,
and a new one replaces the oldest. When the oldest unanswered write k is sent
again, only the writes k + 1 to k + N - 1 can have run after it, so at most
N - 1 newer responses have been saved. For N = 4 that is 3, and the response
of k is still the fourth entry. With N = 5 four newer writes could have
replaced it, and the resend would run the write a second time. A page-buffer
write that runs twice only stores the same word again, but we keep the rule
for every write, and ``--window`` above 4 is a usage error. Reads are never
saved and run again on every resend, so they need no such bound. They use the
same window.

The specification gives no depth for the request FIFO. The shell's FIFO
(``host_if``) has eight entries, so a full window of four fits with room for
resends, and a request dropped at a full FIFO is sent again like a lost one.

Note that a copy of a write that the network delays behind four newer saved
writes is run again, and no choice of window or tag prevents it. A late
page-buffer write changes a word of the page being filled. A late program or
erase is ignored by the flash while its write enable is clear, which is most
of the time, but one that arrives right behind the write enable of a later
page is carried out. A program then writes its old page a second time with
the new page's data, an erase wipes its block again, and in both cases the
program that the enable was meant for is ignored. The read-back finds every
one of these, and the utility writes the block again (step 3 above), so the
update still ends with the flash equal to the file. What the utility cannot
undo is the extra program itself. A page can be programmed twice with no
erase between before the repair erases it. The end-to-end runs show each of
these cases (*Host utility against the top level in simulation*, Release 1.3:
field operations under faults).

Time of an update
~~~~~~~~~~~~~~~~~

The time of an update is set by the round trips that the host waits for and
by the time the flash is busy. We use these figures.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Symbol
     - Meaning
     - Value
   * - R
     - round trip of one request through the host and the link, without
       the device
     - 200 us on a direct link, ASSUMED
   * - d
     - device time per request, from the request frame in to the response
       frame out
     - see the line below
   * - W
     - window (``--window``)
     - 1 or 4
   * - t_s
     - SPI transfer of a page command, (4 + 256) bytes at 12.5 MHz
     - 166 us
   * - t_p
     - page program of 256 bytes, typical for a 128 Mbit SPI NOR flash
     - 0.7 ms, ASSUMED
   * - t_e
     - 64 KB block erase, typical for a 128 Mbit SPI NOR flash
     - 150 ms, ASSUMED

The device time d was measured in the end-to-end runs against the RTL top
level (*Host utility against the top level in simulation*, At the release), from the last byte of
a request at the RGMII receive pins to the first byte of its response at the
transmit pins. Every shell request, page-buffer writes, program, erase and
status reads among them, took 351 to 367 ns (357 ns on average), and a core
request 426 to 450 ns. A status read sent while a READ streams waits at most
for the one result frame on the wire, so it is answered within one full
result frame plus the device time after it arrives, about 12.6 us in COUNT. A
full COUNT result frame is 1,522 bytes with preamble and gap (12.2 us) and a
full SUM frame 1,482 bytes (11.9 us). Otherwise the device time is well below
a microsecond, and the figures below take d = 0.4 us, which adds 0.5 s at
W = 1 and 0.14 s at W = 4 to the totals.

Each programmed page takes 64 / W round trips to fill the buffer, three for
the length, write enable and program, and one status read once the flash is
done. Each page of the read-back takes three round trips for the length, the
read command and a status read, and 64 / W for the buffer. The read transfer
t_s is over before that status read arrives as long as R + d is above
166 us. Each block erase takes three round trips and t_e.

.. code-block:: text

   T_program = (64/W + 4) (R + d) + t_s + t_p
   T_verify  = (64/W + 3) (R + d)
   T_erase   = 3 (R + d) + t_e
   T         = P T_program + 256 B T_verify + B T_erase

Here P is the number of pages programmed and B the number of 64 KB blocks
covered. The term 64 / W holds while the device keeps up with the window,
which is while W d is below R + d. The polls of the flash status back off
from 0.2 ms, doubling up to a twentieth of ``--timeout``, so the last poll
can come a little after the flash is done. With these figures that adds
about 0.13 ms a page and up to 10 ms a block, which we leave out, as we leave
out the two reboots (the configuration time and the PHY's link-up). A block
repaired after the read-back adds its erase, its programs and a second
read-back of the whole range, about 35 s at W = 4 for the image below, and
happens only when a difference is found.

In the release 1.1 COUNT flash image the variant content ends at 0x228308.
Every page but the first, which holds the 256 bytes of 0xFF, is programmed,
so P = 8,835 and B = 35, and 8,960 pages are read back. In the table R is
0.2 ms and t_s + t_p is 0.866 ms.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - W = 1
     - W = 4
   * - programs
     - 8,835 x (68 x 0.2 + 0.866) ms = 127.8 s
     - 8,835 x (20 x 0.2 + 0.866) ms = 43.0 s
   * - read-back
     - 8,960 x 67 x 0.2 ms = 120.1 s
     - 8,960 x 19 x 0.2 ms = 34.0 s
   * - erases
     - 35 x (3 x 0.2 + 150) ms = 5.3 s
     - 5.3 s
   * - total
     - 253.2 s (4.2 min)
     - 82.3 s (1.4 min)
   * - each us of d adds
     - 1,201,205 round trips, 1.2 s
     - 347,045 round trips, 0.35 s

The SUM image ends at 0x21A9B8 and is about 2.5 % shorter. A variant range
filled to its end (P = 32,767, B = 128) would take 932 s at W = 1 and 303 s at
W = 4. A flash part at its maximum program and erase times takes longer, and
the utility waits for busy to clear however long it takes, up to
``--wait-limit`` for each wait.

The request counts below were measured with the stand-in device of the host
tests (``host/tests/update_requests.py``), on the release 1.1 COUNT flash
image and on a 16 MB flash file whose variant range is filled to 0x800000
with random bytes. They are the same for both windows, apart from the flash
status polls, whose number depends on how long the flash is busy (2 ms in
the stand-in). The reboot at the end adds one page-buffer write and one read
(the marker that tells the new image from the old), and ``info`` and the
wait for the new image make up the other requests.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Requests
     - COUNT 1.1 image
     - variant range filled
   * - page-buffer writes
     - 565,380
     - 2,097,089
   * - page-buffer reads
     - 573,441
     - 2,097,153
   * - flash length
     - 17,795
     - 65,535
   * - write enable
     - 8,870
     - 32,895
   * - program, erase, read commands
     - 8,835, 35, 8,960
     - 32,767, 128, 32,768
   * - flash status, W = 1
     - 44,495
     - 184,717
   * - flash status, W = 4
     - 46,421
     - 172,958
   * - other
     - 22
     - 22
   * - total, W = 1
     - 1,227,833
     - 4,543,074
   * - total, W = 4
     - 1,229,759
     - 4,531,315

Special cases
-------------

Recovery from a bad variant image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the variant image fails to load, for example after an update cut by a
power loss, the configuration engine falls back to the golden image through
the jump table. The board then answers with variant 0xF and boot ID 1, and
``led[3]`` is on. ``info`` skips the batch status with a note, because the
golden image answers every core register with status 2 and bins nothing.

The cure is to run ``update`` again with a good flash file. From the golden
image step 1 has nothing to do, and the update starts at the erase. If the
board comes back golden once more, the image itself does not load, and it
must be rebuilt and its layout check seen to pass. A board that answers
neither image is reprogrammed over JTAG (see `Programming`_).

Lost result packets
~~~~~~~~~~~~~~~~~~~

After a READ, missing bins are read again range by range until the file is
complete, and a READ never loses data. After a READ-AND-CLEAR the table is
already clean, and a lost packet cannot be recovered. The utility then names
the missing bins, writes no file and exits 1. Where every table matters and
the network drops packets, use ``read N --out FILE --clear`` instead, at the
cost of a second pass over the table. A READ command whose answer was lost is
judged from batch status and the packets, and READ-AND-CLEAR is never sent
twice.

The network can still deliver a READ-AND-CLEAR twice. The copy is run again
by the device and meets either the read that the first one started (status 3)
or the clean table it left behind (status 1). If the first answer is lost,
the copy's answer is the only one the utility sees. The utility therefore
takes a status 1 answer to READ-AND-CLEAR as a refusal only when no packet of
the read arrives, and otherwise writes the table as usual.

A link that does not come up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock monitor count tells a missing or wrong clock from a data problem.
A count of 0 means no forwarded clock, and a count outside 336 to 432 a clock
at the wrong frequency. With a good count and ``pause`` still set the link has
not trained, because the sender is not sending training or the lanes cannot be
aligned, and the retrain count climbs by one for every alignment that fails.
With ``pause`` clear and no ``up`` the link has trained and waits for the
first frame from its sender. Shell register 0x009 requests a retrain (bit 0
link A, bit 1 link B) once the sender is fixed, although a link with a good
clock keeps retrying by itself.

Resets
~~~~~~

The reset button restarts the whole design. The links retrain, the PHY is
reset and negotiates again, the tables are lost and the batch numbers restart
at 1, so the host reads batch status before it sends another batch command.
Shell register 0x008 pulses the resets of the domains whose bits are set,
together, and what each one loses is in *gisors-hist specification* (Reset
plan). While a recovery runs batch commands answer status 3, and the utility
retries them until ``--wait-limit``.

No answer
~~~~~~~~~

Exit 3 means that the device did not answer. The usual causes are a host
outside 192.168.1.0/24, a link partner that is not gigabit, or the 1.3 ms
before a reboot and the configuration time after it. After a reboot the
device answers again once the new image runs and the PHY has negotiated.
