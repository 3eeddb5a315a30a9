# etrog_rrb without its H-tree

# Remove the H-tree's buffers and nets, which leaves clk without a load and
# the partitions' clk pins unconnected. clock_report.tcl must stop on it.
set source $::env(BAD_SOURCE_DB)
set output $::env(BAD_OUTPUT_DB)
read_db $source
set block [ord::get_db_block]

# Remove the buffers, then the nets. The flow keeps both from repair, which
# odb enforces, so free them first.
set buffers [lmap inst [$block getInsts] {expr {[string match htree_* [$inst getName]] ? $inst : [continue]}}]
set nets [lmap net [$block getNets] {expr {[regexp {^(htree_.*|clk_top)$} [$net getName]] ? $net : [continue]}}]
foreach object [concat $buffers $nets] {
  $object setDoNotTouch 0
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
if {![llength $buffers] || ![llength $nets]} {
  error "strip_htree: no H-tree in $source"
}
puts "strip_htree: removed [llength $buffers] buffers and [llength $nets] nets"

file mkdir [file dirname $output]
write_db $output
puts "strip_htree: wrote $output"
