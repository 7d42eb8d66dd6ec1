# Worst slacks that the timing ECO stage and its threshold-swap round report: setup at SS without the paths
# from scan_en, which belong to the shift mode, and hold at FF and SS
proc worst_slacks {} {
  set_false_path -setup -from [get_ports scan_en]
  set slacks [dict create \
    setup_wns_func_ps [format %.1f [sta::worst_slack -max -scene ss]] \
    hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
    hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene ss]]]
  unset_path_exceptions -setup -from [get_ports scan_en]
  return $slacks
}
