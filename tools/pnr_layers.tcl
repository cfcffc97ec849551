# laypnr's per-net layers hold the station to station run on the bus layer.
# Pin access may leave it, and nets behind a new buffer take it over.
set_net_routing -layers $feedthrough_layer $station_run_nets
puts "station run: [llength $station_run_nets] nets routed on $feedthrough_layer alone"
