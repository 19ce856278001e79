# ROUTED TIMING REPAIR
# laypnr's own repair on extracted wires. It resizes and buffers, then
# reroutes only the nets that it touched.
proc repair_on_extracted_wires {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}
