# Kit Liberty of one corner, read as sign-off reads it, for the hand-off sessions in openroad and sta

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Shift mode holds every clock gate open through scan_en. The condition of the kit's falling arc from CLK to
# GCLK then always holds and OpenSTA drops the gate's default arc for it, so the registers behind the gate would
# get no rising edge. Sign-off reads the sequential cells without that condition, and so do these sessions,
# each from copies in a folder of its own.
proc read_corner_liberty {corner folder} {
  global platform
  set process [string toupper $corner]
  file mkdir $folder
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }

    set name asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    set source [open $platform/lib/NLDM/$name]
    set text [read $source]
    close $source
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "$name has no clock gate arc with the condition of a held-open gate"
    }
    set copy $folder/$name
    set target [open $copy.[pid] w]
    puts -nonewline $target $text
    close $target
    file rename -force $copy.[pid] $copy
    read_liberty $copy
  }

  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
