# Yosys synthesis of the shell on its own, shared by every variant
yosys -import

set out     $::env(SHELL_DIR)
set sources [split [string trim $::env(SHELL_SOURCES)]]

source [file join [file dirname [info script]] synth_cells.tcl]

read_slang {*}$library_args --top shell {*}$sources

synth_ecp5 -nowidelut -top shell

# nextpnr routes nothing into an input tied to x, so the pin reads whatever the
# unrouted wire gives. Unused RAM data bits are tied to 0 instead.
setundef -zero
tee -q -o $out/utilization.txt stat

# Write the shell module alone and without source locations, so that the
# netlist depends neither on the checkout path nor on comment edits.
delete =A:blackbox
setattr -mod -unset src
setattr -unset src
write_json $out/shell_synth.json
