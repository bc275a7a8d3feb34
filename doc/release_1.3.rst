gisors-hist release 1.3
=======================

Release 1.3 gives SUM's pair distributor a write stage of its own, repairs
five faults that reach the host or the links (a READ's packets sent to the
next reader, batch 1 after the reset button, status codes during a recovery,
combined reset flags and the lane delays' direction input), and makes the
release checks stricter. Three of the repairs change the shell, so the shell
is frozen and locked again, and COUNT, SUM and the golden image are closed on
the new lock. The register map is that of release 1.2, and the core release
word reads 0x0103.

The release is commit fb71d53f3e84bb60e8b742eee878cc9385ccab9c (fb71d53). The shell netlist has hash 932ca36a
(``flow/shell_frozen.txt``, 14,784 cells), and the shell placement
(``flow/shell_lock.txt``, 17,264 cells) comes from seed 4 of a free-shell
COUNT run at e170859 (*New shell freeze*, Second freeze). The golden image
is new, because its shell changed.


What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Where it is specified
   * - SUM's distributor forms each bank FIFO write a cycle after the
       arbiter's decision, from copies of its flags and read indices
     - *gisors-hist specification*, Pair distributor and bank FIFOs
   * - a READ or READ-AND-CLEAR ends only when its last packet has left the
       device. The shell reports each sent or discarded result payload to the
       core (``result_sent``), and readout waits for the read's tag to come
       back
     - *gisors-hist specification*, Readout, clear and result framing, and
       *gisors-hist interface*, Two hosts
   * - the shell passes the system reset to the core (``rst_system``), which
       starts batch 1 with shift 0, a mask of all ones, the filter off, no
       flag and a pause time from 0, and clears each link's ``lost`` bit. A
       core ctrl reset alone keeps the active batch's map, filter, flags and
       pause time
     - *gisors-hist specification*, Reset plan, Batches and Loss detection
   * - every command word is answered status 3 during a sort, bin or ctrl
       recovery, its final clear included, before the opcode is judged
     - *gisors-hist specification*, Batches
   * - a sort or bin reset written together with the core ctrl reset is
       recorded in the batch record
     - *gisors-hist specification*, Reset plan
   * - each lane's DELAYF DIRECTION is driven to 0, and the shell synthesis
       ties every undefined constant to 0
     - *gisors-hist specification*, Retrain sequence
   * - the checks of a routed seed: ``make full`` counts a seed only when
       every check passed, the golden image runs the crossing check on the
       shell's rows, memory reads across clocks are accepted only inside the
       listed FIFOs, ``flow/check_inputs.py`` fails an undefined or unrouted
       primitive input, and the oscillator and both forwarded clocks are kept
       off the global network
     - *gisors-hist specification*, Checks of a routed seed, and Clock
       crossings (132 crossings)
   * - a golden-only seam LUT whose LUT half the lock uses goes to the
       nearest unused slice, and the golden core is kept out of the shell
       regions
     - *gisors-hist specification*, Placement lock and Regions
   * - COUNT's bank regions are sized for 20 % fill, and a seed that runs
       past ``PNR_TIMEOUT`` (14,400 s) is stopped and fails
     - *gisors-hist specification*, Regions, and README
   * - core release word 0x0103
     - *gisors-hist specification*, Register map


Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Built by, and where
   * - COUNT bitstream
     - ``make full VARIANT=count``, seed 1, ``build/count/seed1/gisors.bit``
   * - SUM bitstream
     - ``make full VARIANT=sum``, seed 1, ``build/sum/seed1/gisors.bit``
   * - golden bitstream (shell only, variant 0xF, boot ID 1)
     - ``make golden``, ``build/golden/seed1/gisors.bit``
   * - COUNT and SUM flash images
     - ``make flash VARIANT=count`` and ``VARIANT=sum``,
       ``build/<variant>/flash/gisors_<variant>_flash.bin``
   * - host utility
     - ``host/gisors_host.py``, Python 3.9 or later with the standard library
   * - documents
     - *gisors-hist specification*, *gisors-hist interface*, *Pin and bank
       plan*, *gisors-hist board requirements*, *gisors-hist operation
       guide* and *gisors-hist design review*

No image is committed. ``make release`` in a clean checkout of the release
commit builds all five, writes their SHA-256 to ``build/release/SHA256SUMS``
and fails unless the golden image is byte-identical to the one named in
``flow/release.mk``. It ran in a clean clone of fb71d53 with an empty build folder and passed
on its first try in 88 minutes (*Release runs of 1.3*, The release run).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Image
     - SHA-256
   * - COUNT bitstream
     - ``f30c13ce968fcaba3fb4b32f4b64753d1b7aea77360d8b2928759f929d9a7b04``
   * - SUM bitstream
     - ``ad7d11cf947ec1441a04964b677dce3d147243315c57712d7dd81392ad269cee``
   * - golden bitstream
     - ``d55ce50319727a6ad7b2878672a7e1c180b3733c06059ee7ee907fe033163b5d``
   * - COUNT flash image
     - ``5a23f0e87d2ecd5fea17c1bf7f7d2a1ad7392e4b381df1e55121f92a746e3313``
   * - SUM flash image
     - ``674ba4b982e9992584be10a132e0e9436a8965b8b309f47b5f2daa3424a2048a``

The flash layout is that of release 1.0: the variant image at 0x000000, the
golden image at 0x800000 and the jump table at 0xFFFF00. The golden image
changes with this release, and a field update writes only the variant range,
so a board that is updated in the field keeps the golden image of the release
it was first programmed with. A board gets the new golden image only when its
whole flash image is programmed.


Timing
------

Both variants meet every clock, hold included, on their committed seed and on
two of the three other seeds, with the shell locked and no core cell in a
shell region, so the requirements' bar (the committed seed and at least one of
three others) holds for both. COUNT's seed 4 and SUM's seeds 2 and 4 miss the
sort clock only, at 121.65, 123.17 and 121.60 MHz. On every seed the lock check
found the 17,264 shell cells on their locked BELs, the crossing check passed
on all 132 listed crossings, the input check found every primitive input
driven and routed, and nextpnr listed no hold violation. No run used
``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. The figures are
from ``make release`` in a clean clone of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 9 9 9 9 9 9 9

   * - Clock
     - Target (MHz)
     - COUNT 1
     - COUNT 2
     - COUNT 3
     - COUNT 4
     - SUM 1
     - SUM 2
     - SUM 3
     - SUM 4
   * - sort
     - 125
     - 131.10
     - 128.01
     - 126.90
     - 121.65
     - 136.00
     - 123.17
     - 132.96
     - 121.60
   * - bin
     - 93.75
     - 122.71
     - 118.62
     - 108.46
     - 123.61
     - 108.90
     - 110.50
     - 111.07
     - 113.87
   * - ctrl
     - 50
     - 86.48
     - 97.16
     - 92.06
     - 88.93
     - 98.20
     - 98.31
     - 97.65
     - 75.12
   * - tx
     - 125
     - 141.96
     - 138.91
     - 140.75
     - 145.71
     - 129.85
     - 144.40
     - 143.66
     - 142.98
   * - rx
     - 125
     - 192.20
     - 196.23
     - 191.83
     - 194.10
     - 192.79
     - 192.16
     - 192.20
     - 195.08
   * - link A SCLK
     - 150
     - 194.14
     - 194.14
     - 194.10
     - 194.14
     - 194.14
     - 194.10
     - 194.14
     - 194.10
   * - link B SCLK
     - 150
     - 187.16
     - 196.27
     - 190.95
     - 186.08
     - 187.20
     - 187.41
     - 191.64
     - 175.56

Seed 1 is the committed seed and gives the released bitstreams. COUNT packs to
41,053 LUT cells, 31,168 flip-flops and 144 block RAMs, and SUM to 44,736 LUT
cells, 39,371 flip-flops and 120 block RAMs, of the device's 83,640 and 208.
The golden image meets every clock and passes the crossing check on its 58
shell crossings.


Verification
------------

The simulation checks ran at e170859, whose RTL is that of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result, and the run that made it
   * - CI (``bash .ci/run``)
     - 21 of 21 stages in a clean clone of fb71d53 with an empty HOME, in
       878 s
   * - top-level cases against the reference model
     - all 57 pass, among them the cases of the five repairs
       (``read_destination``, ``sum_read_clear_destination``,
       ``sum_read_clear_tx_reset``, ``button_batch_one``,
       ``sum_button_batch_one``, ``recovery_not_ready``,
       ``reset_sort_bin_ctrl``, ``sum_reset_sort_bin_ctrl``), each of which
       failed on the RTL before its repair
   * - line coverage
     - 96.4 % of the RTL's lines (2,811 of 2,917) over all 57 cases
   * - full-rate runs
     - 13 of 13: line rate on uniform, Zipf and hot keys with the filter off,
       passing half and passing none, pause never asserted, and strides that
       pause without a lost or miscounted key
   * - end-to-end runs
     - 34 of 36 pass. Both runs of ``golden_late_program`` fail on the listed
       hazard, with the flash equal to the file
   * - netlist smoke test
     - the smoke case passes on the synthesized COUNT and SUM netlists
   * - four-state run
     - no unknown control output after each reset in Icarus
   * - proofs
     - 16 of 16 tasks, unbounded by k-induction on smtbmc z3
   * - flow checks
     - 91 flow tests in CI, each new check seen failing on a bad input
   * - flash layout
     - both flash images pass the layout check in ``make flash``


Faults fixed here
-----------------

* A READ's packets still waiting in the device went to the host of a READ
  accepted after it, and a READ-AND-CLEAR could lose its last packet to the
  next reader or to a tx reset without ``table_lost``.
* After the reset button, batch 1 kept the previous batch's map, filter,
  flags and pause time, and a link that was lost before the press marked
  batch 1 ``link_lost`` and incomplete.
* Batch commands were refused (status 1) during the clear that ends a
  ctrl-reset recovery, and unknown opcodes during every recovery.
* A sort or bin reset written together with the core ctrl reset was missing
  from the record.
* Each lane's DELAYF DIRECTION input was left undriven in every bitstream.
* nextpnr left a ninth global clock that feeds block RAM, PLL or edge clock
  pins without a route and without a message. The golden image of release 1.0
  has link A's SCLK unrouted, and the variant images of releases 1.0 to 1.2
  were not checked for it.


Known issues
------------

The README's known-issues list is the full list, each with its reason. In
short:

* COUNT misses sort on seed 4 and SUM on seeds 2 and 4, so not every seed
  meets, although the requirements' bar holds.
* The sort-domain data path still misses its 166 MHz out-of-context aim.
* SUM places its banks without regions.
* A late copy of a page program can program a page twice. The utility
  repairs the block, but the device cannot tell the copy from a new request.
* The shell version register still reads 1.0, although the shell changed.
* The configuration engine is not simulated, and nothing has run on a board.
