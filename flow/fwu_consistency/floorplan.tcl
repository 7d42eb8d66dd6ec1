# Consistency unit floorplan
source [file join [file dirname [info script]] .. lib setup.tcl]
read_netlist
read_constraints

# Macros
# Four backward-flow banks and the confidence macro, found by name
set flow_banks {}
set confidence ""
foreach macro [macro_instances fakeram7_256x32] {
  if {[string match *conf* [$macro getName]]} {
    set confidence $macro
  } else {
    lappend flow_banks $macro
  }
}
if {[llength $flow_banks] != 4 || $confidence eq ""} {
  error "expected four backward-flow banks and one confidence macro"
}

# Core
# Three macros stand in the east column and fill the height. The width follows from the cell area at 56%.
set macro_width [microns [[$confidence getMaster] getWidth]]
set macro_height [microns [[$confidence getMaster] getHeight]]
set row_height 0.27
set site_width 0.054
set macro_gap 0.024
set core_height [expr {ceil((3 * $macro_height + 3 * $macro_gap) / $row_height) * $row_height}]
set cell_area [standard_cell_area]
set utilization 0.56
set free_area [expr {$cell_area / $utilization}]
set core_width [expr {ceil(($free_area + 5 * $macro_width * $macro_height) / $core_height / $site_width) * $site_width}]
puts [format "core %.3f x %.3f um, cell area %.1f um2" $core_width $core_height $cell_area]
set margin [die_and_core $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Backward-flow banks
# Bank b holds pixels with b = {y[0], x[0]}, two columns of two at the south with the read ports facing the
# logic column and meeting at the middle of each column, as in the warp slice. The confidence macro stands
# above the east column, also facing the logic, one track clear of bank 1. Its lowest pin lies 48 nm above its
# edge, so on bank 1 that pin stood 48 nm from the bank's M4 obstruction, where wide metal needs 72 nm, and no
# route could clear the marker.
set west_x $margin
set east_x [expr {$margin + $core_width - $macro_width}]
set lower_y [on_track $margin 0.024]
set middle_y [on_track [expr {$lower_y + $macro_height}] 0]
set top_y [on_track [expr {$middle_y + $macro_height + $macro_gap}] 0]
if {$top_y + $macro_height > $margin + $core_height} {
  error "the confidence macro ends above the core"
}
foreach {macro x y orientation} [list \
    [lindex $flow_banks 0] $west_x $middle_y MY \
    [lindex $flow_banks 2] $west_x $lower_y  R180 \
    [lindex $flow_banks 1] $east_x $middle_y R0 \
    [lindex $flow_banks 3] $east_x $lower_y  MX \
    $confidence            $east_x $top_y    R0] {
  puts [format "%s at %.3f %.3f %s" [$macro getName] $x $y $orientation]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
  $macro setPlacementStatus FIRM
}

# Pins
# Each refill quad carries one 32-bit word per bank: words for the west banks land in the west, words for the
# east banks in the east, and the sample bundle and the results over the logic column.
lassign [ports_of {
  {refill_data 0 31} {refill_data 64 95} {refill_data 128 159} {refill_data 192 223}
  {refill_valid} {refill_ready} {refill_kind} {refill_slot} {refill_beat}
  {sample_valid} {sample_rotate} {sample_addr} {sample_weight} {sample_flow}
  {sample_conf_addr} {sample_conf_byte} {sample_clamped} {cfg_alpha} {cfg_beta}
  {stall} {clk} {rst_n} {scan_en} {scan_in} {scan_out}
  {oof_strobe} {result_occluded} {result_confidence}
  {refill_data 32 63} {refill_data 96 127} {refill_data 160 191} {refill_data 224 255}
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
