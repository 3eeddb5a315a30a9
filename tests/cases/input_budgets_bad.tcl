# Bad inputs of the top's input budgets (flow/etrog_rrb/input_budgets.tcl):
# each table below must stop input_budgets_tables, and a good pair must give
# its values. Writes into INPUT_BUDGETS_TEST_DIR.

source flow/etrog_rrb/input_budgets.tcl
set dir $::env(INPUT_BUDGETS_TEST_DIR)

proc write_table {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}
set budget_header port,direction,kind,value_ps,load_ff,note
set checks_header pin,check,rise_ps,fall_ps
set good_budget [list $budget_header "st_frame,output,arc,511.7,4," \
                   "cf_enable,input,none,55.7,,setup that the budget implies; the model is kept"]
set good_checks [list $checks_header "cf_enable,hold,126.2,125.5" "cf_enable,setup,-43.9,-31.5"]

set failures 0
foreach {case budget checks expected} [list \
    "no budget table" "" $good_checks "no table" \
    "budget table with another header" [list port,kind,value_ps {*}[lrange $good_budget 1 end]] $good_checks \
      "does not start with" \
    "budget value that is no number" [list $budget_header "cf_enable,input,none,5o.7,,x"] $good_checks \
      "unparsed value" \
    "no input in the budget table" [lrange $good_budget 0 1] $good_checks "no input budget" \
    "check value that is no number" $good_budget [list $checks_header "cf_enable,setup,-43.9,"] \
      "unparsed line"] {
  set case_dir $dir/[string map {" " _} $case]
  file mkdir $case_dir
  if {$budget ne ""} {
    write_table $case_dir/rrb_port_budget_SS.csv $budget
  }
  write_table $case_dir/rrb_port_checks_SS.csv $checks
  if {![catch {input_budgets_tables $case_dir SS setup} message]} {
    puts "input_budgets_bad: FAIL the tables with $case were read"
    incr failures
  } elseif {[string first $expected $message] < 0} {
    puts "input_budgets_bad: FAIL $case stopped with '$message', not '$expected'"
    incr failures
  } else {
    puts "input_budgets_bad: $case stopped it: $message"
  }
}

# A good pair gives the budget's setup and the model's
file mkdir $dir/good
write_table $dir/good/rrb_port_budget_SS.csv $good_budget
write_table $dir/good/rrb_port_checks_SS.csv $good_checks
lassign [input_budgets_tables $dir/good SS setup] implied model
if {[dict get $implied cf_enable] != 55.7 || [dict get $model cf_enable] ne {-43.9 -31.5} || [dict exists $implied st_frame]} {
  puts "input_budgets_bad: FAIL the good tables gave $implied and $model"
  incr failures
} else {
  puts "input_budgets_bad: the good tables gave cf_enable 55.7 ps against the model's -43.9 and -31.5 ps"
}
if {$failures} {
  exit 1
}
puts "input_budgets_bad: every bad table stopped input_budgets_tables"
