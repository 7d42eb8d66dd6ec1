# Chivilcoy-FWU top global routing, second session: hold repair with the margins on the saved database
#
# In the session that routes and repairs (global_route.tcl), hold repair with these margins stopped after 140
# cells with 1,037 endpoints found (RSZ-0064), and a second repair after the setup rounds found 3. The saved
# database, opened in a new session, still had 266 endpoints under their margins, among them the paths from
# the slices' result outputs to u_output.s20_data at -1.2 ps at FF with no margin (5_1_grt.hold.rpt). A repair
# in the new session met every margin with 290 cells. Why the first session's repair stops short was not
# found, so the repair runs here, on the database as saved, and the incremental route takes in its cells.
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib layout.tcl]
set ::clock_tree_built 1
open_stage 5_1_grt
keepout_box
source [file join [file dirname [info script]] global_route_lib.tcl]

set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold_with_margins
detailed_placement
tee -variable route_log -quiet {global_route -end_incremental -congestion_report_file $congestion -verbose}
unset_path_exceptions -setup -from [get_ports scan_en]
global_route_end $route_log
