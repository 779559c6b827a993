# Clock-path slew after routing
# The tree stage meets the limit itself, so this step should find no clock net over its target.
source flow/1000/eco_swaps.tcl
