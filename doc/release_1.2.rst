gisors-hist release 1.2
=======================

Release 1.2 cuts the sort-domain loops that limited SUM on the device,
makes ``make release`` safe to run from a clean checkout, and runs the host utility against the RTL with
datagrams lost, duplicated, delayed and reordered. It also settles the
weaknesses that release 1.1 listed, and fixes one fault of the batch
controller that a new case found. The functions and register map of both
products are those of release 1.1, and the core release word reads 0x0102.

The release is commit 81857b34067d139632c9afc60832e97a9abb35fc (81857b3). A
first release run at 03deea0 missed SUM's committed seed and built no SUM
image, and the SUM change that followed moved the release commit (*Release run
of 1.2*). The shell netlist (hash a4d22139 in ``flow/shell_frozen.txt``) and
the shell placement (``flow/shell_lock.txt``, 17,172 cells) are those of
release 1.0, unchanged, and the golden image is that of release 1.0, byte for
byte.


What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Where it is specified
   * - the distributor reads its own registered copy of each bank FIFO's full
       flag, COUNT's bank FIFO registers the write once more, and full rises
       at 1,020 pairs (COUNT) and 508 (SUM)
     - *gisors-hist specification*, Pair distributor and bank FIFOs
   * - SUM's arbiter decides from registered lane flags, and its bank FIFO
       write enable comes from a ready flag of its own, so the send logic has
       no load at the bank's RAM
     - *gisors-hist specification*, Pair distributor and bank FIFOs
   * - the window assembler registers the credit return and keeps
       ``credit_ok``, ``held_free`` and its skid head's marker and same-epoch
       flags in registers, with the credit loop table
     - *gisors-hist specification*, Window assembly and bitonic sort
   * - each link has its own command crossing from ctrl
     - *gisors-hist specification*, Commands to the sort and bin domains, and
       Clock crossings (130 crossings)
   * - a bin reset during a ctrl-reset recovery loads the banks with
       ``recover`` set and sends REMARK and the recovery's clear again
     - *gisors-hist specification*, Rules of the batch protocol
   * - core release word 0x0102
     - *gisors-hist specification*, Register map
   * - no two jobs of ``make release`` or of two ``make full`` runs write one
       file
     - *gisors-hist specification*, Runs side by side
   * - the block-RAM check counts every group against its expected number
     - README, and *gisors-hist specification*, Block RAM map
   * - the floorplan option ``--reserve-banks`` (not used by the release)
     - *gisors-hist specification*, Regions
   * - the host utility keeps up to four page-buffer accesses in flight
       during a field update, and takes flash files of any length from 8 to
       16 MB
     - *gisors-hist operation guide*, Field update
   * - CI runs its stages in five lanes side by side, and the planted faults
       run side by side
     - README, Building and testing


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
     - ``make golden``, ``build/golden/seed1/gisors.bit``, identical to
       release 1.0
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
and fails unless the golden image is byte-identical to that of release 1.0.
It ran in a clean clone of 81857b3 with an empty build folder and passed on
its first try in 53 minutes, and again in a fresh clone of 1d7852e, whose
later changes are documents and proof harnesses, with every figure and all
five hashes the same (*Release run of 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Image
     - SHA-256
   * - COUNT bitstream
     - ``1eae78c0e53896d4252bb46bd148ddc8097989c63f382fbfceb9178b6404993d``
   * - SUM bitstream
     - ``897dcbb514cb478bf8e1a5708b21dafb50bb485922a520539d891959d49b09f8``
   * - golden bitstream
     - ``b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1``
   * - COUNT flash image
     - ``07f169608f066e0f7045ff1ca2ccf6eec8c789cf79d82068c0832af2be23f93a``
   * - SUM flash image
     - ``32ca15c28e15ce1762deceb205688699611ce6c7c8314bca7281b55c9c75ad0e``

The flash layout is that of release 1.0: the variant image at 0x000000, the
golden image at 0x800000 and the jump table at 0xFFFF00. A board running
release 1.0 or 1.1 is updated through the golden image as the operation guide
describes, and ``info`` then shows core release 1.2.


Timing
------

Both variants meet every clock, hold included, on their committed seed with
the shell locked from the committed placement and no core cell in a shell
region. COUNT meets on all four seeds and SUM on seeds 1, 3 and 4, so the
requirements' bar (the committed seed and at least one of three others) holds
for both. On every seed the lock check found the 17,172 shell cells on their
locked BELs, the crossing check passed on all 130 listed crossings, and
nextpnr listed no hold violation. SUM's seed 2 misses sort at 79.96 MHz on
bank 7's lane flags, whose fill logic and grant were drawn towards that bank's
RAM by the data multiplexer and the write enable (*Release run of 1.2*). No
run used ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. The figures
are from ``make release`` in a clean clone of the release commit.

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
     - 128.97
     - 133.24
     - 128.22
     - 132.56
     - 142.15
     - 79.96
     - 129.45
     - 141.82
   * - bin
     - 93.75
     - 128.62
     - 126.25
     - 120.44
     - 126.25
     - 117.95
     - 121.62
     - 118.26
     - 110.17
   * - ctrl
     - 50
     - 75.53
     - 77.04
     - 76.01
     - 74.31
     - 74.56
     - 77.64
     - 76.13
     - 75.45
   * - tx
     - 125
     - 140.00
     - 136.84
     - 134.70
     - 136.78
     - 136.78
     - 139.63
     - 134.46
     - 131.58
   * - rx
     - 125
     - 175.47
     - 176.06
     - 173.70
     - 183.86
     - 178.03
     - 175.47
     - 176.43
     - 174.06
   * - link A SCLK
     - 150
     - 205.63
     - 205.63
     - 205.63
     - 205.63
     - 206.70
     - 205.63
     - 205.63
     - 205.63
   * - link B SCLK
     - 150
     - 184.67
     - 177.37
     - 180.51
     - 179.21
     - 184.64
     - 182.32
     - 179.73
     - 184.67

Seed 1 is the committed seed and gives the released bitstreams. COUNT packs to
40,752 LUT cells, 31,127 flip-flops and 144 block RAMs, and SUM to 44,551 LUT
cells, 39,274 flip-flops and 120 block RAMs, of the device's 83,640 and 208.


Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result, and the run that made it
   * - CI (``bash .ci/run``)
     - 21 of 21 stages in a clean clone of 81857b3 with an empty HOME, in
       371 s, with the five lanes side by side for 364 s
   * - top-level cases against the reference model
     - all 49 pass at the release commit, ``bin_reset_in_ctrl_recovery`` and
       ``reset_bin_mid_stride`` among them, with the table identity, the
       record ranges at key extract and the bank write check in every case
       (*Release run of 1.2*)
   * - unit testbenches
     - data path 814 checks with no listed miss, batch 378, and the other
       benches of release 1.1, in CI
   * - host utility
     - 181 tests against a stand-in device, seven broken copies caught (CI)
   * - end-to-end runs
     - all seven cases at the release commit: COUNT and SUM batch cycles with
       the range filter, one of each with datagrams lost, duplicated, delayed
       and reordered, a field update from the golden image and one started
       from a running COUNT image, every table and record equal to the
       model's (*Host utility against the top level in simulation*, At the
       release)
   * - full-rate runs
     - all thirteen cases at the release commit: line rate on uniform, Zipf
       and hot keys with the filter off, passing half and passing none, pause
       never asserted, and strides that pause without a lost or miscounted
       key (*Release run of 1.2*)
   * - line coverage
     - 96.4 % of the RTL's lines (2,758 of 2,861) over all 49 top-level cases
   * - netlist smoke test
     - the smoke case passes on the synthesized COUNT and SUM netlists
   * - four-state run
     - no unknown control output after each reset in Icarus
   * - proofs
     - bank forwarding, head state and lane queues unbounded by k-induction
       on smtbmc z3, 12 of 12 tasks
   * - planted faults
     - 8 of 8 caught (M1 to M8) in CI
   * - flash layout
     - both flash images pass the layout check in ``make flash``


Faults fixed here
-----------------

* A bin reset during a ctrl-reset recovery, while the markers of the SWAP
  before the ctrl reset were still on their way, left old-epoch counts in the
  retired table, and the next batch on that table started with them. The
  banks are now loaded to drop those pairs, and REMARK and the recovery's
  clear are sent again (``bin_reset_in_ctrl_recovery``).
* ``make release`` in a clean checkout could fail at once, because both
  variants' runs rewrote the pin plan at the same moment.
* The host utility refused the flash image that ``make flash`` writes,
  because that file ends after the jump table and is not a whole 16 MB.


Known issues
------------

The README's known-issues list is the full list, each with its reason. In
short:

* SUM misses sort on seed 2 (79.96 MHz), so not every seed meets, although
  the requirements' bar holds.
* The sort-domain data path still misses its 166 MHz out-of-context aim.
* SUM places its banks without regions. ``--reserve-banks`` legalises them
  but routes far more slowly.
* The golden image keeps its release 1.0 placement, with 6 golden-core cells
  in tiles of the shell. Its lock check reports them and does not fail.
* The frozen shell's link FIFO would take a commit offered before its write
  side is ready. The framer never offers one, and a check in every top-level
  case and in the link bench fails if it does.
* The configuration engine is not simulated, and nothing has run on a board.
