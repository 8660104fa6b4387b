set lanes 4
set core_margin 0.54
set min_routing_layer M2
set max_routing_layer M5
set scan_chains 1
set scan_chain_limit 500
