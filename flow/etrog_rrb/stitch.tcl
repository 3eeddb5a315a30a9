# etrog_rrb scan chains

source flow/etrog_rrb/setup.tcl
source flow/common/scan.tcl
load_stage $::env(TOP_BUILD)/6_global_place.odb
set block [ord::get_db_block]

# Clock port that reaches a flop, through buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "stitch: the clock of [$inst getName] has no source"
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set net [[lindex $inputs 0] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Collect the scan flops of each clock with their places
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend domains [clock_source $inst] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict size $domains] != 2} {
  error "stitch: scan flops on clocks [dict keys $domains], expected clk and pclk"
}
puts "stitch: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains pclk]] on pclk"

# Chain order: cut the core flops into four bands of equal count by height,
# and run each band from the east, where u_port5 hands over its chains, to
# the scan pins at x = 0. Chain 4 runs the APB flops the same way.
set core [lsort -integer -index 2 [dict get $domains clk]]
set count [llength $core]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set band [lrange $core [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  dict set chains $chain [lsort -integer -decreasing -index 1 $band]
}
dict set chains 4 [lsort -integer -decreasing -index 1 [dict get $domains pclk]]

# Move a synchronizer's first stage away from a chain's end
dict for {chain flops} $chains {
  for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match *stage_first* [[lindex $flops $position 0] getName]]} {
      break
    }
  }
  if {$position < 0} {
    error "stitch: chain $chain holds synchronizer stages only"
  }
  set last [lindex $flops $position]
  dict set chains $chain [concat [lreplace $flops $position $position] [list $last]]
}

# Free each scan output from what drives it now: the chain of u_port5 for
# chains 0 to 3 and a tie cell for chain 4. Each chain then starts from that
# net, or from scan_in[4].
set starts {}
for {set chain 0} {$chain < 5} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  $output disconnect
  if {$chain < 4} {
    # Remove the repeaters that placement put between u_port5 and the pin
    set handover [[[$block findInst u_port5] findITerm "scan_out\[$chain\]"] getNet]
    while {$net ne $handover} {
      set driver [[$net getFirstOutput] getInst]
      set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
      if {![get_property $cell is_buffer] || [llength [$net getITerms]] > 1} {
        error "stitch: scan_out\[$chain\] is not a plain repeated wire from u_port5"
      }
      set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set upstream [$input getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
    dict set starts $chain $net
  } else {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
    }
    dict set starts $chain [scan_port_net $block "scan_in\[4\]"]
  }
}

# Connect SI to the previous QN and the last QN to the scan output
set listing {}
dict for {chain flops} $chains {
  set net [dict get $starts $chain]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_QN]
      $qn connect $net
    }
    lappend listing "$chain [$inst getName]"
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts "stitch: chain $chain, [llength $flops] top flops, ends at [[lindex $flops end 0] getName]"
}

set file [open $::env(TOP_BUILD)/reports/scan_chains.txt w]
puts $file [join $listing \n]
close $file

save_stage 7_stitch
