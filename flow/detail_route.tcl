# Detailed routing and filler cells

source flow/platform.tcl
source flow/settings/$level.route.tcl
source flow/checks.tcl

read_db $out/6_1_groute.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# Fill the empty sites of the rows ahead of routing, so that the router sees the finished rows; every flavour
# needs its own fillers
filler_placement $filler_cells
global_connect
check_supplies $block

# Route. The seed is fixed so that a rerun at the same thread count gives the same wires.
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/maze.log \
  -droute_end_iter $route_iterations -or_seed 1 -verbose 1

# Report and write
write_db $out/6_2_route.odb
check_antennas -report_file $out/reports/antennas.txt
set file [open $out/reports/route_drc.rpt]
set markers [llength [lsearch -all [split [read $file] \n] "*violation type*"]]
close $file
puts "route: $markers router markers left"
