yosys -import
source flow/lib/libs.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD)

# libraries
set libs [stdcell_libs SS]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib [macro_libs] {
  read_liberty -overwrite -lib $lib
}
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
if {[info exists synth_dont_use_cells]} {
  foreach pattern $synth_dont_use_cells {
    lappend dont_use -dont_use $pattern
  }
}

# read
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES) {*}[glob models/macros/*.sv]
setattr -unset init
hierarchy -check -top $design

# synchronizer flops stay out of the scan chains
setattr -set scan_exclude 1 {mkr_sync*/t:$*dff*}

# generic
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc
opt -purge

# flops keep their register names
splitnets
yosys rename -wire t:*DFF*
tee -q -o $out/scan_exclude.txt select -list a:scan_exclude
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_[vt_name [lindex $vt_flavours 0]]_SS_nldm_220123.lib {*}$dont_use
opt

# logic, mapped for delay at the clk_rf period
setundef -zero
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -D $clock_period_ps -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c -D $clock_period_ps\ndnsize -c -D $clock_period_ps"
close $handle
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use -D $clock_period_ps

# clean up
# ports stay buses, so that the netlist keeps the RTL's ports for gate-level simulation and equivalence
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0] H -locell TIELOx1_ASAP7_75t_[lindex $vt_flavours 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_flavours 0] A Y
check -assert
tee -o $out/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib [macro_libs] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
