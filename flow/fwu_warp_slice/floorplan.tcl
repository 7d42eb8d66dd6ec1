# Warp slice floorplan
source [file join [file dirname [info script]] .. lib setup.tcl]
read_netlist
read_constraints

# Core
# Two banks stand in each column and fill the height. The width follows from the cell area at 54%.
set banks [macro_instances fakeram_256x128]
if {[llength $banks] != 4} {
  error "found [llength $banks] fakeram_256x128 banks, expected 4"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set row_height 0.27
set site_width 0.054
set bank_gap 0.024
set core_height [expr {ceil((2 * $bank_height + 2 * $bank_gap) / $row_height) * $row_height}]
set cell_area [standard_cell_area]
set utilization 0.54
set free_area [expr {$cell_area / $utilization}]
set core_width [expr {ceil(($free_area + 4 * $bank_width * $bank_height) / $core_height / $site_width) * $site_width}]
puts [format "core %.3f x %.3f um, cell area %.1f um2" $core_width $core_height $cell_area]
set margin [die_and_core $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Banks
# Bank b holds pixels with b = {y[0], x[0]}: even columns in the west banks, odd in the east. The pins are on
# one edge, so the west banks are mirrored to face the logic column, and the lower banks are flipped so that
# the read ports of each column meet at its middle.
set west_x $margin
set east_x [expr {$margin + $core_width - $bank_width}]
set lower_y [on_track $margin 0.024]
set upper_y [on_track [expr {$lower_y + $bank_height}] 0]
foreach {index x y orientation} [list \
    0 $west_x $upper_y MY \
    2 $west_x $lower_y R180 \
    1 $east_x $upper_y R0 \
    3 $east_x $lower_y MX] {
  set bank [lindex $banks $index]
  puts [format "bank %d: %s at %.3f %.3f %s" $index [$bank getName] $x $y $orientation]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}

# Pins
# Everything enters from the spine on the north edge. Refill data, which carries the even and then the odd
# pixel of a beat, lands over the west banks, and the sample bundle and the results sit over the logic column.
lassign [ports_of {
  {refill_data 0 127}
  {refill_valid} {refill_slot} {refill_pair}
  {sample_valid} {sample_rotate} {sample_addr} {sample_weight}
  {stall} {clk} {rst_n} {scan_en} {scan_in} {scan_out}
  {result_data}
}] pins rest
if {[llength $rest]} {
  error "[llength $rest] pins without a place on the north edge, such as [lindex $rest 0]"
}
set pin_pitch 0.096
set die_width [expr {$core_width + 2 * $margin}]
set first [expr {0.016 + $pin_pitch * round(($die_width - [llength $pins] * $pin_pitch) / 2 / $pin_pitch)}]
place_edge_pins north M5 $first $pin_pitch $pins

# Taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source [file join [file dirname [info script]] power.tcl]

save_stage 2_floorplan
