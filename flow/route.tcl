source flow/kit.tcl
set out $::env(BUILD_DIR)
# The router runs alone at this point of the flow, on 14 threads, a count pinned so that runs repeat;
# on 8 threads the same route took 5 hours 6 minutes.
set_thread_count 14

# The detailed router takes the guides stored with the database, in a session of its own without
# timing data. Run after global routing in one session, it peaked at 37 GB and was killed.
read_db $out/groute.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set channel [open $out/route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
set channel [open $out/route_timing.rpt a]
puts $channel "detailed route: $violations violations"
close $channel

write_db $out/route.odb
