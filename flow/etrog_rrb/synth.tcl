# etrog_rrb synthesis

yosys -import
source flow/common/kit.tcl

set build $::env(TOP_BUILD)
file mkdir $build/reports

# Read cells as black boxes
puts "synth: reading Liberty"
foreach file [kit_liberty SS] {
  read_liberty -lib $file
}

# Elaborate the top, with the partition as a black box
set rtl $::env(TOP_RTL)
puts "synth: elaborating [llength $rtl] files"
plugin -i slang
read_slang --threads 1 -D SYNTHESIS --top etrog_rrb --blackboxed-module rrb_port {*}$rtl
setattr -unset init
hierarchy -check -top etrog_rrb

# Drop the partition's parameters from its instances: the hardened block
# has one configuration, and the netlist readers take no parameters there
setparam -unset WBUF_DEPTH t:rrb_port

# Keep each register that drives a wire marked keep, such as the owner and
# reset copies beside each partition. Merged, one flop would have to reach
# every partition in a cycle. Single-bit registers keep the attribute.
set kept_wires "w:* a:keep %i"
techmap -map +/techmap.v {*}$kept_wires %ci1 t:\$*dff* %i
setattr -set keep 1 {*}$kept_wires %ci1 t:\$_*DFF* %i
puts "synth: kept [llength [tee -q -s result.string select -list {*}$kept_wires %ci1 t:\$_*DFF* %i]] registers apart"

# Run the generic steps, flat
puts "synth: generic synthesis"
synth -top etrog_rrb -flatten -noabc
opt -purge
yosys rename -wire

# Map flops to DFFHQN, which the scan script swaps for SDFH
puts "synth: mapping flops"
set dont_use {}
foreach pattern $kit_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [kit_flop_liberty SS] {*}$dont_use
opt

# Map logic for delay at SS 0.63 V 100 C, LVT only
puts "synth: mapping logic"
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $kit_buffer"
puts $constraints "set_load 3.9"
close $constraints
set liberty {}
foreach file [kit_liberty SS L] {
  if {[string match *asap7sc7p5t_* $file]} {
    lappend liberty -liberty $file
  }
}
setundef -zero
abc -D 909 -constr $build/abc.constr {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf $kit_buffer A Y

# Check and report
puts "synth: checking"
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_liberty {}
foreach file [kit_liberty SS] {
  lappend stat_liberty -liberty $file
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_liberty

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
puts "synth: wrote $build/1_synth.v"
