gisors-hist documents
=====================

COUNT and SUM histogram products for the LFE5U-85F-8BG756, built from one
SystemVerilog source. The documents are:

* *gisors-hist specification*, the design, its sizes and margins, clocks,
  resets, crossings, link and host protocols, flash layout, the rules the
  protocol models settled, and the out-of-context results so far
* *gisors-hist interface*, what is seen at the pins, ports and registers, and
  the outcome where requests meet
* *Pin and bank plan*, balls, banks and I/O standards (generated)
* *gisors-hist design review*, the review findings and model counterexamples,
  their fixes, the tests that cover them and their state
* *gisors-hist board requirements*, what the board, the Ethernet PHY, the
  configuration flash and the link senders must provide
* *gisors-hist operation guide*, building and programming the images, first
  power-up checks, batch cycles, result files, field update and recovery
* *gisors-hist release 1.0*, the release commit, the image hashes, the figures
  with their runs, the errata and the known issues
* *gisors-hist release 1.1*, the range filter release, with its commit, image
  hashes, figures, the errata of 1.0 that it fixes and the known issues
* *gisors-hist release 1.2*, SUM's timing loops, a release run without shared
  outputs and the end-to-end runs with datagram faults, with its commit, image
  hashes, figures, the faults it fixes and the known issues
* *gisors-hist release 1.3*, SUM's distributor write stage, the repairs of the
  read completion, the system reset, the recovery status codes, the combined
  reset flags and the lane delays, the new shell freeze and lock and the
  stricter release checks, with its commit, image hashes, figures and the
  known issues

The run records in ``runs`` hold the figures that the specification quotes,
and the notes kept with the Murphi models are in ``murphi``.
