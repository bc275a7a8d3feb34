gisors-hist release 1.2
=======================

Release 1.2 cuts the two sort-domain loops that limited SUM on the device,
makes ``make release`` safe to run from a clean checkout, and runs the host utility against the RTL with
datagrams lost, duplicated, delayed and reordered. It also settles the
weaknesses that release 1.1 listed, and fixes one fault of the batch
controller that a new case found. The functions and register map of both
products are those of release 1.1, and the core release word reads 0x0102.

The release is commit 03deea09542cf7385d69f17710e71567cdffd44f (03deea0). The shell netlist (hash
a4d22139 in ``flow/shell_frozen.txt``) and the shell placement
(``flow/shell_lock.txt``, 17,172 cells) are those of release 1.0, unchanged,
and the golden image is that of release 1.0, byte for byte.


What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Where it is specified
   * - the distributor reads its own registered copy of each bank FIFO's full
       flag, the bank FIFO registers the write once more, and full rises at
       1,020 pairs (COUNT) and 508 (SUM)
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
     - ``make full VARIANT=sum``, seed 1, ``build/sum/seed1/gisors.bit``,
       not built, because seed 1 misses sort (Timing)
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
commit builds all five when both variants meet their clocks, writes their SHA-256 to ``build/release/SHA256SUMS``
and fails unless the golden image is byte-identical to that of release 1.0.
``make release`` ran in a clean clone of the release commit (*Release run of
1.2*). It built the COUNT bitstream, the golden image and the COUNT flash image,
and failed because SUM missed on its committed seed, so it wrote no SUM
image. The COUNT bitstream is byte-identical to the one of the same run at
94bbe63, and the golden image to that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Image
     - SHA-256
   * - COUNT bitstream
     - ``bb5e645c6c8c0ebba1b50bc75a9f0cebca5f49e4bc0194ed982bfe24a6e071e0``
   * - SUM bitstream
     - not built
   * - golden bitstream
     - ``b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1``
   * - COUNT flash image
     - ``59dd306ced2967bddc115d047ffc264a4337591b8822f6468c7095fae8962712``
   * - SUM flash image
     - not built

The flash layout is that of release 1.0: the variant image at 0x000000, the
golden image at 0x800000 and the jump table at 0xFFFF00. A board running
release 1.0 or 1.1 is updated through the golden image as the operation guide
describes, and ``info`` then shows core release 1.2.


Timing
------

COUNT meets every clock, hold included, on all four seeds, with the shell
locked from the committed placement and no core cell in a shell region. On
every seed the lock check found the 17,172 shell cells on their locked BELs,
the crossing check passed on all 130 listed crossings, and nextpnr listed no
hold violation. SUM meets every clock on seeds 3 and 4, where release 1.1
missed, but misses sort on its committed seed 1 (120.83 MHz) and on seed 2
(115.15 MHz), so the requirements' bar is not met for SUM in this release
and the release run built no SUM image. Seed 1 ends on bank 7's send and lane
pop loop, whose send logic the placer put beside bank 7's RAM run in the far
corner, and seed 2 on the acknowledgement crossing's held register. Every SUM
netlist of this release routed with 400,000 to 675,000 router iterations,
against about 420,000 in release 1.1 (*Release run of 1.2*). A SUM image that
meets every clock is built with ``make full VARIANT=sum SEED=4`` and ``make
flash VARIANT=sum SEED=4``, and its hash is not part of this release. No run
used ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. COUNT's figures
are from ``make release`` in a clean clone of the release commit, and SUM's
from run C of the run record, a clean worktree of the same tree, which the
release run matched on all four seeds.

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
     - 130.34
     - 136.80
     - 133.17
     - 135.04
     - 120.83
     - 115.15
     - 128.17
     - 134.12
   * - bin
     - 93.75
     - 126.04
     - 125.06
     - 131.13
     - 119.35
     - 113.93
     - 116.12
     - 121.97
     - 123.06
   * - ctrl
     - 50
     - 75.08
     - 76.37
     - 75.15
     - 77.20
     - 76.08
     - 76.32
     - 75.51
     - 77.32
   * - tx
     - 125
     - 140.00
     - 133.24
     - 136.69
     - 140.00
     - 139.82
     - 136.78
     - 132.52
     - 134.46
   * - rx
     - 125
     - 173.58
     - 175.47
     - 171.94
     - 173.97
     - 175.47
     - 185.19
     - 174.06
     - 173.16
   * - link A SCLK
     - 150
     - 205.63
     - 205.63
     - 205.63
     - 205.63
     - 205.63
     - 205.63
     - 203.29
     - 205.63
   * - link B SCLK
     - 150
     - 186.95
     - 180.90
     - 186.53
     - 175.38
     - 178.57
     - 178.79
     - 185.19
     - 179.44

Seed 1 is the committed seed and gives the released bitstreams. COUNT packs to
40,806 LUT cells, 31,127 flip-flops and 144 block RAMs, and SUM to 44,469 LUT
cells, 39,666 flip-flops and 120 block RAMs, of the device's 83,640 and 208.
The release adds 16 LUT4 and 385 flip-flops to COUNT, and 645 flip-flops (and 13 LUT4 fewer) to SUM,
in synthesis, most of them the bank FIFOs' write registers and the second
command crossing.


Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result, and the run that made it
   * - CI (``bash .ci/run``)
     - 21 of 21 stages in a clean clone of 03deea0 with an empty HOME,
       1,299 s beside the release run, above the twenty-minute aim
   * - top-level cases against the reference model
     - all 49 pass on the release RTL, ``bin_reset_in_ctrl_recovery`` and
       ``reset_bin_mid_stride`` among them, with the table identity, the
       record ranges at key extract and the bank write check in every case
       (*Release run of 1.2*)
   * - unit testbenches
     - data path 814 checks with no listed miss, batch 378, and the other
       benches of release 1.1, in CI
   * - host utility
     - 181 tests against a stand-in device, seven broken copies caught (CI)
   * - end-to-end runs
     - COUNT and SUM batch cycles with the range filter, one of each with
       datagrams lost, duplicated, delayed and reordered, a field update from
       the golden image and one started from a running COUNT image, the
       table and record equal to the model's (*Host utility against the top
       level in simulation*, At the release)
   * - full-rate runs
     - all thirteen cases: line rate on uniform, Zipf and hot keys with the
       filter off, passing half and passing none, pause never asserted, and
       strides that pause without a lost or miscounted key (*Release run of
       1.2*)
   * - line coverage
     - 96.4 % of the RTL's lines (2,745 of 2,848) over all 49 top-level cases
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
     - the COUNT flash image passes the layout check in ``make flash``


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

* SUM misses sort on its committed seed 1 (120.83 MHz) and on seed 2, so the
  requirements' bar is not met for SUM, and every SUM netlist of this release
  routed with far more router iterations than release 1.1's.
* The sort-domain data path still misses its 166 MHz out-of-context aim.
* SUM places its banks without regions. ``--reserve-banks`` legalises them
  but routes far more slowly.
* CI took 1,299 s beside the release run, above its twenty-minute aim.
* The golden image keeps its release 1.0 placement, with 6 golden-core cells
  in tiles of the shell. Its lock check reports them and does not fail.
* The frozen shell's link FIFO would take a commit offered before its write
  side is ready. The framer never offers one, and a check in every top-level
  case and in the link bench fails if it does.
* The end-to-end fault cases were judged again on their logs, not run again,
  after their check was corrected.
* The configuration engine is not simulated, and nothing has run on a board.
