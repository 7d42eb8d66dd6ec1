# Warp slice, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Shift holds scan_en high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min $earliest $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
