# Scan flop swap, sourced by the synthesis script after mapping
# Every DFFHQNx1 becomes an SDFHx1 with SE on scan_en and SI tied low. The flow stitches SI after
# placement. Both cells give QN = !D while SE is low, so the function is unchanged.
set top $::env(SYNTH_TOP)
set flops [tee -q -s result.string select -list $top/t:DFFHQNx1_ASAP7_75t_R]

if {![llength [tee -q -s result.string select -list $top/w:scan_en]]} {
  error "$top has no scan_en port"
}

yosys cd $top
foreach path $flops {
  set cell [string range $path [expr {[string first / $path] + 1}] end]
  connect -port $cell SE scan_en
  connect -port $cell SI 1'b0
}
chtype -set SDFHx1_ASAP7_75t_R t:DFFHQNx1_ASAP7_75t_R
yosys cd ..

set left [tee -q -s result.string select -list t:DFF* t:SDFL*]
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
log "scan_swap: [llength $flops] flops of $top swapped to SDFHx1_ASAP7_75t_R"
