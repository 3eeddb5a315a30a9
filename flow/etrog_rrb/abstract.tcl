# etrog_rrb abstract

set build $::env(TOP_BUILD)
set views $::env(TOP_VIEWS)
file mkdir $views
read_db $build/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the notch by its placement blockage
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "abstract: expected the notch as the one placement blockage, found [llength $blockages]"
}
set notch [[lindex $blockages 0] getBBox]
puts [format "abstract: notch (%.3f, %.3f) to (%.3f, %.3f)" \
  [ord::dbu_to_microns [$notch xMin]] [ord::dbu_to_microns [$notch yMin]] \
  [ord::dbu_to_microns [$notch xMax]] [ord::dbu_to_microns [$notch yMax]]]

# Write the rectangular abstract, with every used layer covered
set work [expr {[info exists ::env(TOP_WORK)] ? $::env(TOP_WORK) : $views}]
file mkdir $work
write_abstract_lef -bloat_occupied_layers $work/etrog_rrb_rectangle.lef

# Reshape it into the L, with the supply pins at the bumps. The notch is
# blocked on the same layers as in the database.
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}
exec python3 scripts/top_lef.py --abstract $work/etrog_rrb_rectangle.lef --def $build/final.def \
  --notch [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax] --layers {*}$layers \
  --out $views/etrog_rrb.lef >@ stdout 2>@ stdout
puts "abstract: wrote $views/etrog_rrb.lef"
