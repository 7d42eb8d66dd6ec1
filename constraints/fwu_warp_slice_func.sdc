# Warp slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Functional operation holds scan_en low, and sign-off times the mode so. The flow leaves it free, so that
# its hold repair also sees the shift paths, whose setup belongs to the shift mode.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Every input comes from a register of the top, whose clock-to-output alone is over 22 ps at FF. The top
# holds each input at least 40 ps past the mean register clock, so the hold cells sit in the top's spine
# and not under this partition's crowded north edge. Flat timing checks the split.
set earliest 40

# Stall
# stall_q reaches the partition in 274 ps, so the clock gates and SRAM enables that it drives get 65% of
# the period up to the gate clock pins, which run about 56 ps ahead of the registers.
set_input_delay {*}$outside -max 274 [get_ports stall]
set_input_delay {*}$outside -min $earliest [get_ports stall]

# Sample bundle and reset, from registers in the top across the spine
set bundle [get_ports {rst_n sample_valid sample_addr* sample_rotate* sample_weight*}]
set_input_delay {*}$outside -max 566 $bundle
set_input_delay {*}$outside -min $earliest $bundle

# Refill writes, from the tile cache and the split register above the slice, through its select
set refill [get_ports {refill_valid refill_slot* refill_pair* refill_data*}]
set_input_delay {*}$outside -max 566 $refill
set_input_delay {*}$outside -min $earliest $refill

# Results, to the receive register of the top
set_output_delay {*}$outside -max 566 [get_ports result_data*]
set_output_delay {*}$outside -min 0 [get_ports result_data*]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 566 $scan_inputs
set_input_delay {*}$outside -min $earliest $scan_inputs
set_output_delay {*}$outside -max 566 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
