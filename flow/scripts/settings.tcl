# Repair and parasitic settings

# cells kept out of repair
# DFFHQx4 has no scan twin, the negative-edge flops have no use here, and
# the clock gates stay as the RTL placed them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG*}

# wire parasitics for placement
# The platform estimates clock wires at 51 ohm/um, but the tree is built
# on M5 at 19.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$level eq "tsu_bank"} {
  set max_layer M5
} else {
  set max_layer M7
}
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# legalizer reach
# Repair buffers a wire that crosses a bank at points over the bank, up to
# half its width and height from the nearest row, which is beyond the
# legalizer's stock 27 um. The top lets it move cells that far.
if {$level eq "tsu_bank"} {
  set legal_reach {27 27}
} else {
  set legal_reach {50 70}
}

# cell padding
# Global placement met its 60% target on average but left the top's hub
# at 80 to 92% of the area of 10 um squares in a band of the spine, and
# the first pass of detailed routing there left 45,304 violations, most
# of them on M2 beside cell pins (R32, R34). Every top cell keeps a free
# site on each side, in global and detailed placement and in each later
# legalization.
if {$level eq "tsu_top"} {
  set_placement_padding -global -left 1 -right 1
}
