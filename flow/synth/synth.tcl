# Synthesis of one level to ASAP7 at SS (yosys -c)
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $out/synth
file mkdir $reports

# Kit libraries, read in place
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Cells kept out of mapping
# Small xp cells are barred as in the platform. DFFHQx4 has no scan twin, so only DFFHQNx1 is left for flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read RTL
set slang_args [list --top $top --ignore-assertions --no-implicit-memories]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Hardened partitions
# read_slang gives the black-box instances its own parameters, which the flow's netlist readers refuse
# and which a partition without overrides does not need.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $parameter t:$module
  }
}

yosys proc

# Register names
# Flattening and slicing leave flops with generated names, and the wire that names a flop later may be
# any alias of its output. We mark the register wires here and keep only their names on flop outputs.
setattr -set fwu_register 1 t:\$*dff* %co:+\[Q\] w:* %i

# Generic synthesis
synth -top $top -flatten -booth -noabc -run coarse:fine
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print
opt
tee -q -o $reports/stat_generic.txt stat

set latches [tee -q -s result.string select -list t:\$*latch*]
if {[llength $latches]} {
  error "latches left after generic synthesis: $latches"
}

# Flop names
# Every flop takes the name of the RTL register bit that it holds, so that equivalence pairs them by name.
yosys rename -hide w:* a:fwu_register %d
opt_clean -purge
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# Flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $out/synth/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_R"
puts $file "set_load 8"
close $file
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge

# Ties
# Every constant bit gets its own tie cell, so each scan_out port has a net of its own to restitch.
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# Scan flops
# The tied scan inputs share one tie cell, which stitching leaves without loads.
source $::env(SYNTH_SCAN_SCRIPT)
hilomap -singleton -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

# A flop that drives an output port would carry the port's name, and the SPEF reader then takes the port
# net's nodes for pins of that instance. Such flops get a _reg suffix, after mapping, so that ABC sees the
# same netlist as without it.
set ports {}
foreach entry [tee -q -s result.string select -list o:*] {
  lappend ports [lindex [split $entry /] end]
}
yosys cd $top
foreach entry [tee -q -s result.string select -list t:SDF* t:DFF*] {
  set cell [lindex [split $entry /] end]
  if {[regexp {^(.*?)(\[\d+\])?$} $cell -> base bit] && $base in $ports} {
    yosys rename "\\$cell" "\\${base}_reg$bit"
  }
}
yosys cd ..

# Checks and reports
tee -o $reports/check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/stat_mapped.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $reports/mapped.v
