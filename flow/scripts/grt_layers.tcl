# Global routing capacity of each layer, for every global route of a stage

# A quarter of each layer's tracks is held back for the detailed router in
# the bank. At the top, the spine carries every east-west bus on M2, M4 and
# M6, and over the banks M6 is the only horizontal layer, with the supply's
# via stacks from M5 to M8 closing it under each M8 strap. With a quarter
# held back on every layer, the first route left 8,797 gcell edges over
# capacity there, and the extra passes stalled (R22, R25); with 0.2 on M2
# and M3, 0.1 on M4 and M5 and none on M6 and M7, it cleared in ten passes.
# The top's hold stage routes again in full, with the same adjustments.
if {$level eq "tsu_bank"} {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
} else {
  foreach {layer adjustment} {M2 0.2 M3 0.2 M4 0.1 M5 0.1 M6 0.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
