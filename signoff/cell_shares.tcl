# Hold-buffer and SLVT shares of each level

# Levels and their final databases, as LEVEL=PATH
set levels [expr {[info exists ::env(CELL_SHARES_LEVELS)] ? $::env(CELL_SHARES_LEVELS)
  : "rrb_port=build/rrb_port/final.odb etrog_rrb=build/etrog_rrb/final.odb"}]
set output_dir [expr {[info exists ::env(CELL_SHARES_OUT)] ? $::env(CELL_SHARES_OUT) : "build/own"}]
file mkdir $output_dir
set result_file $output_dir/cell_shares.txt
file delete -force $result_file

set results {}
proc result {passed label figure} {
  global results
  set line "[expr {$passed ? "PASS" : "FAIL"}] $label: $figure"
  lappend results $line
  puts $line
}

foreach entry $levels {
  lassign [split $entry =] level path
  if {![file readable $path]} {
    result 0 "$level database" "no database $path"
    continue
  }
  puts "cell_shares: reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    result 0 "$level database" "$path can't be read: $message"
    odb::dbDatabase_destroy $db
    continue
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  # Count standard cells only: macros, partitions, fill, decap and taps are
  # left out. Hold buffers are found by name: repair_timing -hold names each
  # buffer it inserts hold<N>, and the partition's global route names the
  # buffers it puts ahead of SRAM inputs hold_sram_<N>.
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set sram_hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    } elseif {[regexp {^hold_sram_\d+$} [$inst getName]]} {
      incr hold_cells
      incr sram_hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  odb::dbDatabase_destroy $db
  if {$cells == 0} {
    result 0 "$level database" "$path holds no standard cell"
    continue
  }

  set hold_share [expr {100.0 * $hold_area / $area}]
  result [expr {$hold_share < 10}] "$level hold buffers" [format \
    "%.2f%% of cell area, %d buffers (%d ahead of SRAM inputs) of %.1f um2 in %.1f um2, target under 10%%" \
    $hold_share $hold_cells $sram_hold_cells $hold_area $area]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  result [expr {$slvt_share <= 25}] "$level SLVT cells" [format \
    "%.2f%% of cells, %d of %d, target at most 25%%" $slvt_share $slvt $cells]
}

set channel [open $result_file w]
puts $channel [join $results \n]
close $channel
set failed [llength [lsearch -all $results FAIL*]]
puts "cell_shares: wrote $result_file, $failed FAIL"
exit [expr {$failed > 0}]
