# rrb_port GDS

source flow/common/kit.tcl
set build $::env(PORT_BUILD)

# Merge the routed DEF with the cells' GDS. The ring macros have no layout in
# the kit and stay abstract.
puts "rrb_port gds: merging"
exec klayout -zz -r flow/common/gds.py -rd def=$build/final.def -rd out=$build/final.gds -rd top=rrb_port \
    -rd lyt=$kit_dir/KLayout/asap7.lyt -rd lefs=[join [kit_lefs]] -rd gds=[join [kit_gds]] \
    -rd empty=^fakeram >@ stdout 2>@ stderr
puts "rrb_port gds: wrote $build/final.gds"
