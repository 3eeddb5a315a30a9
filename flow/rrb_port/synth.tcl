# rrb_port synthesis

yosys -import
source flow/common/kit.tcl

set build $::env(PORT_BUILD)
file mkdir $build/reports

# Read cells and macros as black boxes
puts "rrb_port synth: reading Liberty"
foreach file [kit_liberty SS] {
    read_liberty -lib $file
}

# Elaborate the partition
if {[info exists ::env(RRB_PORT_RTL)] && $::env(RRB_PORT_RTL) ne ""} {
    set rtl $::env(RRB_PORT_RTL)
} else {
    set rtl [lsort [glob rtl/*.sv]]
}
puts "rrb_port synth: elaborating [llength $rtl] files"
plugin -i slang
read_slang --threads 1 -D SYNTHESIS --top rrb_port {*}$rtl

# Drop initial values, which no flop of the kit keeps
setattr -unset init
hierarchy -check -top rrb_port

# Run the generic steps, flat, without ABC
puts "rrb_port synth: generic synthesis"
synth -top rrb_port -flatten -noabc
opt -purge
yosys rename -wire

# Map flops to DFFHQN, which the scan script swaps for SDFH
puts "rrb_port synth: mapping flops"
set dont_use {}
foreach pattern $kit_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [kit_flop_liberty SS] {*}$dont_use
opt

# Map logic for delay at SS 0.63 V 100 C, LVT only. ABC drives each input from
# a BUFx2 and loads each output with about four gate inputs.
puts "rrb_port synth: mapping logic"
set period 909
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
abc -D $period -constr $build/abc.constr {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf $kit_buffer A Y

# Check and report
puts "rrb_port synth: checking"
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_liberty {}
foreach file [kit_liberty SS] {
    lappend stat_liberty -liberty $file
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_liberty

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
puts "rrb_port synth: wrote $build/synth.v"
