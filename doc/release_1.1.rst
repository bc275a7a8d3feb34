gisors-hist release 1.1
=======================

Release 1.1 adds a programmable range filter to key extract in both products,
COUNT and SUM, and closes both again around the frozen shell of release 1.0.
The query host can now push a range of dictionary codes down to the device.
Keys inside (or outside) the range are binned, and the others are removed
before the bin map and counted per link in the batch record. With the filter
off both products give exactly the results of release 1.0.

The release is commit 9aa5eb4f58b83c6f9de3f95819218dd51c5d1ca3 (9aa5eb4). The shell netlist (hash
a4d22139 in ``flow/shell_frozen.txt``) and the shell placement
(``flow/shell_lock.txt``, 17,172 cells) are those of release 1.0, unchanged.
The golden image is that of release 1.0, byte for byte.


What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Where it is specified
   * - range filter with modes off, inside and outside, unsigned inclusive
       bounds, SUM records dropped whole
     - *gisors-hist specification*, Range filter
   * - next filter registers at core words 0x040 (low), 0x041 (high) and
       0x042 (mode); a mode of 3 or more is refused with status 1
     - *gisors-hist specification*, Register map
   * - core release word at core word 0x006 (0x0101 in this release; release
       1.0 answers status 2 there)
     - *gisors-hist specification*, Register map
   * - the batch's filter (0x028 to 0x02A) and each link's 36-bit removed
       count (0x02C to 0x02F) in the record, saturating with bits 6 and 14 of
       0x015
     - *gisors-hist specification*, Batch record
   * - a RELOAD that finds a SWAP of the same epoch and tag waiting for its
       frame boundary leaves it in place (erratum F2 of release 1.0), and the
       ctrl-reset recovery's CLEAR waits until no bank can write the table
     - *gisors-hist specification*, Key extract and bin map, and Rules of the
       batch protocol
   * - no beat taken in the cycle after a REMARK (erratum of release 1.0)
     - *gisors-hist specification*, Key extract and bin map
   * - nine-entry marker tag queue
     - *gisors-hist specification*, Pair distributor and bank FIFOs
   * - each link's key extract command registers kept apart in synthesis
     - *Release run of 1.1*
   * - core cells kept out of the link A, link B and host regions, and the
       lock check fails on any core cell there
     - *gisors-hist specification*, Regions
   * - host utility ``filter`` command, the filter and removed counts in
       ``record``, the core release and link clock status in ``info``
     - *gisors-hist operation guide*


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
The hashes below were made by ``make full`` and ``make flash`` with
``KEEP_OUT=regions`` in a clean checkout of ab3ed96, whose tree differs from
the release commit only in that Makefile default, and ``make release`` in a
clean checkout of 9aa5eb4 reproduced all five (*Release run of 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Image
     - SHA-256
   * - COUNT bitstream
     - ``dd3278a711f7d8832bfdfaee4ed6c51bdd27ef4397965f8625eeb1945fbd684b``
   * - SUM bitstream
     - ``75aa6ad1ce3ca4abd561420b7f544f9f8194b8304fac06e6891478532ff67a62``
   * - golden bitstream
     - ``b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1``
   * - COUNT flash image
     - ``3530f0aafcb2988c73f0ddf2909a38e6ea710706536671b92901e7a6f7fd6c2e``
   * - SUM flash image
     - ``46aae441bcea762fd2ff8cc5ecda1f1e3747508de18780a53c08ae79f9b3877c``

The flash layout is that of release 1.0: the variant image at 0x000000, the
golden image at 0x800000 and the jump table at 0xFFFF00. A board running
release 1.0 is updated through the golden image as the operation guide
describes, and ``info`` then shows core release 1.1.


Using the filter
----------------

The filter acts on the raw 32-bit key before the bin map. For example, to
count only the codes 1,000 to 1,999 in the next batch, the host writes 1000 to
core word 0x040, 1999 to 0x041 and 1 (inside) to 0x042, or runs
``gisors_host.py filter set inside --low 1000 --high 1999`` with the device
options of the operation guide, and then sends SWAP. The filter takes effect for the batch that the SWAP starts, on both
links at once. The record of that batch reports the filter and how many keys
each link's filter removed, so in a batch without resets or saturation the
table's counts plus both removed counts equal the keys of the batch's frames. Writing mode 0 (off) returns to the
release 1.0 behaviour at the next SWAP.


Timing
------

Every clock meets its target, hold included, with the shell locked from the
committed placement and no core cell in a shell region, on the committed seed
and at least one other: COUNT on all four seeds and SUM on seeds 1 and 2. SUM
seeds 3 and 4 miss sort at 124.25 and 116.92 MHz, on a window assembler loop
along the link A strip and a distributor loop to bank 7's corner. On every
seed the lock check found the 17,172 shell cells on their locked BELs and no
core cell in the link A, link B or host region, the crossing check passed on
all 129 listed crossings, and nextpnr listed no hold violation. No run used
``--timing-allow-fail`` or ``--lpf-allow-unconstrained``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 9 9 9 9 9 9 9

   * - Clock (MHz)
     - Target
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
     - 129.30
     - 132.17
     - 132.78
     - 126.81
     - 138.22
     - 134.99
     - 124.25
     - 116.92
   * - bin
     - 93.75
     - 116.40
     - 127.06
     - 125.63
     - 127.67
     - 122.96
     - 121.20
     - 104.50
     - 106.97
   * - ctrl
     - 50
     - 76.70
     - 75.49
     - 75.56
     - 77.34
     - 74.49
     - 74.23
     - 77.28
     - 77.27
   * - tx
     - 125
     - 133.67
     - 134.73
     - 134.10
     - 136.87
     - 134.64
     - 134.37
     - 136.78
     - 137.46
   * - rx
     - 125
     - 170.01
     - 185.60
     - 180.15
     - 173.70
     - 176.06
     - 176.49
     - 174.40
     - 171.00
   * - link A SCLK
     - 150
     - 205.63
     - 205.00
     - 203.29
     - 205.63
     - 205.63
     - 205.63
     - 205.63
     - 205.63
   * - link B SCLK
     - 150
     - 182.32
     - 178.16
     - 182.32
     - 182.32
     - 178.03
     - 179.82
     - 179.73
     - 184.64

Seed 1 is the committed seed and gives the released bitstreams. With core
cells kept out only of the tiles that hold a shell cell, the same netlists met
every clock on all eight seeds, the worst sort at 134.50 MHz (run C of the
run record). The two links' key extracts are now kept apart in synthesis,
which removed the loop across the die that limited release 1.0 (design review
row F3). COUNT packs to 40,790 LUT cells, 30,742 flip-flops and 144 block
RAMs, and SUM to 44,486 LUT cells, 39,021 flip-flops and 120 block RAMs, of
the device's 83,640 and 208. The filter adds 812 LUT4 and 1,291 flip-flops to
COUNT and 599 LUT4 and 1,229 flip-flops to SUM in synthesis.


Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result, and the run that made it
   * - CI (``bash .ci/run``)
     - 21 of 21 stages in a clean clone of ab3ed96 with an empty HOME, 1,141 s
       beside a release run (*Release run of 1.1*)
   * - range filter
     - every mode at the bounds 0, 2^32 - 1, low = high and low > high, SUM
       records dropped whole, the F1 switch between filters, removed counts
       at their maximum and one past, and each domain reset in a filtered
       batch, in the data-path and batch benches (CI of ab3ed96) and in seven
       top-level cases against the reference model
   * - top-level cases against the reference model
     - all 47 pass at ab3ed96, ``f2_ctrl_reset_swap`` among them
       (*Release run of 1.1*)
   * - unit testbenches
     - bank 50, batch 378, crossing 236 (16 listed misses), data path 714,
       DP16KD model 66, host 97, link 44, readout 64 and sort 8 checks, and
       the clock and reset bench, in the CI run of ab3ed96
   * - host utility
     - 155 tests against a stand-in device (CI of ab3ed96)
   * - full-rate runs
     - all thirteen cases at c6f3343, whose key extract logic is that of
       ab3ed96: with the filter off, passing about half the keys and passing
       none, both links keep 148.8 M keys/s (SUM 74.4 M records/s) with pause
       never asserted on uniform keys (*Full-rate runs of both variants*)
   * - line coverage
     - 96.4 % of the RTL's lines (2,726 of 2,829) over all 47 top-level
       cases at ab3ed96 (*Release run of 1.1*)
   * - netlist smoke test
     - the smoke case passes on the synthesized COUNT and SUM netlists at
       ab3ed96 (*Release run of 1.1*)
   * - four-state run
     - no unknown control output after each reset in Icarus at ab3ed96
       (*Release run of 1.1*)
   * - proofs
     - bank forwarding, head state and lane queues unbounded by k-induction
       on smtbmc z3 at ab3ed96 (*Release run of 1.1*)
   * - planted faults
     - 8 of 8 caught in the CI run of ab3ed96
   * - flash layout
     - both flash images pass the layout check in ``make flash``

The release commit 9aa5eb4 changes only the Makefile's default for
``KEEP_OUT``, which acts after synthesis, so the checks made at ab3ed96 stand
for it.


Errata of release 1.0 fixed here
--------------------------------

* A ctrl reset while an accepted SWAP waits for its frame boundary (design
  review row F2). The SWAP now acts at its boundary, the recovery's CLEAR waits
  until no bank can still write the retired table, and ``f2_ctrl_reset_swap``
  passes.
* Key extract no longer takes a beat in the cycle after a REMARK, and the four
  data-path checks that showed it pass.
* The marker tag queue holds nine tags, the most that a stalled path can hold.


Known issues
------------

The README's known-issues list is the full list, each with its reason. In
short:

* SUM misses sort on seeds 3 and 4 with the core kept out of the shell
  regions. The committed seed and seed 2 meet every clock.
* The golden image keeps its release 1.0 placement, with 5 of its 118
  golden-core cells in shell regions and 6 in tiles that hold a shell cell. Its lock check reports
  them and does not fail.
* The sort-domain data path still misses its 166 MHz out-of-context aim, and
  the link receiver its 200 MHz aim on three of four seeds.
* The frozen shell's link FIFO would take a commit offered before its write
  side is ready. The framer never offers one, and a check in every top-level
  case and in the link bench fails if it does.
* A bank FIFO write in the first sort cycle of a bin reset is lost, as the
  specification allows.
* The configuration engine is not simulated, and nothing has run on a board.
* The end-to-end runs of the host utility were made for release 1.0 and not
  repeated, and they lose no datagram.
* Three data-path checks were never seen failing, and ``filter_swap`` cannot
  show where its SWAP landed.
* The register tag on the core port is 8 bits, ``ecpmulti`` needs a
  workaround, the link bench's ``closedeye`` seed 7 fails by chance, and SUM
  does not legalise with bank regions.
