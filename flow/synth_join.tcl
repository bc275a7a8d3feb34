# Join the frozen shell netlist and one variant's top netlist
yosys -import

set out   $::env(BUILD_VARIANT_DIR)
set shell $::env(SHELL_JSON)

read_json $out/top.json
delete =shell
read_json $shell

# The shell is already mapped, so only hierarchy and flatten run here. Nothing
# may optimize across the seam, which would rename or remove shell cells.
hierarchy -top gisors_top
flatten -noscopeinfo

# nextpnr routes at most eight global clocks that also feed block RAM, PLL or
# edge clock inputs, and leaves any further one unrouted without an error. The
# oscillator and the two forwarded clocks each clock a few flip-flops near their
# pins and reach their PLL and edge clock inputs over dedicated routes, so they
# stay off the global network and the eight core and shell clocks get it.
setattr -set noglobal 1 w:osc_25m w:linka_clk_p w:linkb_clk_p
write_json $out/gisors.json

tee -q -o $out/utilization.txt stat
