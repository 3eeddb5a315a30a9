# Path classes of one level alone

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level [setting CLASSES_LEVEL rrb_port]
set mode [setting CLASSES_MODE func]
set corner [setting CLASSES_CORNER SS]
set output_dir [setting CLASSES_OUT build/own]
file mkdir $output_dir
set result_file $output_dir/path_classes_${level}_${mode}_$corner.txt
file delete -force $result_file

# Record results, and leave non-zero on any FAIL
set results {}
proc record {status label text} {
  global results
  set line [expr {$status eq "note" ? "note: $label: $text" : "$status $label: $text"}]
  lappend results $line
  puts $line
  flush stdout
}

proc finish {} {
  global results result_file
  set channel [open $result_file w]
  puts $channel [join $results \n]
  close $channel
  set failed [llength [lsearch -all $results FAIL*]]
  puts "path_classes: wrote $result_file, $failed FAIL"
  exit [expr {$failed > 0}]
}

proc stop {label text} {
  record FAIL $label $text
  finish
}

set start [clock seconds]
proc progress {text} {
  global start
  puts [format "path_classes: %4d s, %s" [expr {[clock seconds] - $start}] $text]
  flush stdout
}

if {$level ni {rrb_port etrog_rrb} || $mode ni {func shift} || $corner ni {SS FF}} {
  stop read "level $level, mode $mode, corner $corner; levels are rrb_port and etrog_rrb, modes func and shift, corners SS and FF"
}
set delay [expr {$corner eq "SS" ? "max" : "min"}]
progress "$level alone, mode $mode, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]"

source signoff/path_classes.tcl

# Kit Liberty of the corner, and the partition views for the top
if {![info exists ::env(KIT_LIB_DIR)]} {
  set ::env(KIT_LIB_DIR) build/rrb_port/lib
}
source flow/common/kit.tcl
suppress_message STA 1212

# Silence the missing common period of clk and pclk, whose crossings are
# bounded by set_max_delay
suppress_message STA 1010

if {[catch {kit_liberty $corner} libraries]} {
  stop read $libraries
}
if {$level eq "etrog_rrb"} {
  set view [setting CLASSES_VIEWS build/rrb_port/views]/rrb_port_$corner.lib
  if {![file readable $view]} {
    stop read "no partition timing view $view"
  }
  lappend libraries $view
}
progress "reading [llength $libraries] Liberty files of $corner"
foreach library $libraries {
  read_liberty $library
}

# Database and parasitics
set database [setting CLASSES_DB build/$level/final.odb]
set spef [setting CLASSES_SPEF build/$level/final.spef]
foreach file [list $database $spef] {
  if {![file readable $file]} {
    stop read "no file $file"
  }
}
progress "reading $database and $spef"
read_db $database
if {[current_design] ne $level} {
  stop read "$database holds [current_design], not $level"
}
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set text [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error|\[WARNING|\[ERROR)}]
if {$failed || [llength $warnings]} {
  stop read "read_spef $spef: [expr {$failed ? $message : "[llength $warnings] warnings, first: [lindex $warnings 0]"}]"
}

# Check that every partition of the top has a timing model
if {$level eq "etrog_rrb"} {
  set partitions [get_cells -quiet * -filter "ref_name == rrb_port"]
  if {[llength $partitions] != 8} {
    stop read "[llength $partitions] rrb_port instances, not 8"
  }
  foreach instance $partitions {
    if {[[$instance cell] liberty_cell] eq "NULL"} {
      stop read "[get_full_name $instance] has no timing view"
    }
  }
}

# Constraints of the mode with the tree built, then any extra constraints
set sdc constraints/$level/$mode.sdc
progress "reading $sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop read "$sdc: $message"
}
set extra [setting CLASSES_EXTRA_SDC ""]
if {$extra ne ""} {
  progress "reading extra constraints $extra"
  if {[catch {read_sdc $extra} message]} {
    stop read "$extra: $message"
  }
  record note constraints "extra constraints $extra read after $sdc"
}

# Worst path of each class
foreach line [path_classes::report $level $delay "$level $mode $corner" progress] {
  lassign $line status label text stages
  record $status $label $text
  foreach stage $stages {
    lappend results "  stage $stage"
  }
}

finish
