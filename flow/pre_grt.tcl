# Layer adjustments for global routing
#
# M2 and M3 carry 90% of the tile's global routing at the stock 0.25, and
# most of detailed routing's violations sit there. Fewer tracks there in
# global routing move wires up to M4 and M5, which stay nearly empty.
foreach {layer adjustment} $::env(MLSE_GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
