# Bad inputs of the ECO's guards (flow/common/eco.tcl): a repair without wire
# estimates (EST-0027) must stop eco_repair, and slacks that differ once the
# extraction is read over the estimates must stop eco_same_slacks; the good
# cases must pass. Reads ECO_TEST_DB, a placed database.

source flow/common/kit.tcl
source flow/common/eco.tcl
read_db $::env(ECO_TEST_DB)
kit_read_liberty SS
read_sdc constraints/rrb_port/func.sdc
kit_set_rc
kit_set_dont_use

set failures 0
proc expect {name outcome script} {
  global failures
  set failed [catch {uplevel 1 $script} message]
  if {($outcome eq "stop") != $failed} {
    puts "eco_bad: FAIL $name: [expr {$failed ? "stopped: $message" : "passed"}]"
    incr failures
  } else {
    puts "eco_bad: ok $name[expr {$failed ? ": $message" : ""}]"
  }
}

expect "repair without estimates" stop {eco_repair repair_design}
expect "slacks moved" stop {eco_same_slacks {setup 10.0 hold 5.0} {setup 10.0 hold 5.2}}
expect "slacks equal" pass {eco_same_slacks {setup 10.0 hold 5.0} {setup 10.01 hold 5.0}}
estimate_parasitics -placement
expect "repair with estimates" pass {eco_repair repair_design}

if {$failures} {
  puts "eco_bad: $failures cases went wrong"
  exit 1
}
puts "eco_bad: every bad input stopped the ECO's guards"
