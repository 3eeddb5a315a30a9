# Views and settings for the etrog_rrb stages

source flow/common/kit.tcl

# Read the kit and the partition abstract
kit_read_lef
read_lef $::env(TOP_PORT_LEF)

# Read the timing views of one corner
kit_read_liberty $::env(TOP_CORNER)
read_liberty -corner $::env(TOP_CORNER) $::env(TOP_PORT_LIB)

# Load a stage's database, or the netlist for the first one
proc load_stage {name} {
  if {[string match *.v $name]} {
    read_verilog $name
    link_design etrog_rrb
  } else {
    read_db $name
  }
  read_sdc $::env(TOP_SDC)
  kit_set_rc
  kit_set_dont_use
}

# Save a stage
proc save_stage {name} {
  set path $::env(TOP_BUILD)/$name.odb
  write_db $path
  regsub {^\d+_} $name {} label
  puts "$label: wrote $path"
}
