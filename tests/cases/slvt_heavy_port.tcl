# rrb_port with too many SLVT cells

# Swap standard cells to their SLVT twins, same size and pins, until 40% of
# the cells are SLVT. cell_shares.tcl must fail the SLVT share of the result
# and pass its hold-buffer share, which the swap leaves as it was.
set_thread_count 4
set source $::env(BAD_SOURCE_DB)
set output $::env(BAD_OUTPUT_DB)
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]

# Count the standard cells
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set target [expr {int(0.4 * [llength $cells])}]

# Swap LVT and RVT cells in order until the target
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
if {$slvt < $target} {
  error "slvt_heavy_port: only $slvt of [llength $cells] cells are SLVT after the swap"
}
puts "slvt_heavy_port: $slvt of [llength $cells] standard cells are SLVT"
write_db $output
