# rrb_port with too many SRAM-input hold buffers

# Add BUFx2 cells named as the global route names the hold buffers ahead of
# SRAM inputs, until their area is 12% of the standard-cell area.
# cell_shares.tcl must fail the hold-buffer share of the result and pass its
# SLVT share, which the added RVT cells only lower.
set_thread_count 4
set source $::env(BAD_SOURCE_DB)
set output $::env(BAD_OUTPUT_DB)
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the standard-cell area
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Add unconnected buffers until they make 12% of the new area
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil(0.12 * $area / (0.88 * $buffer_area)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold_sram_[expr {900000 + $index}]
}
puts "sram_hold_heavy_port: added $count BUFx2 cells named hold_sram_<N> to $area um2 of cells"
write_db $output
