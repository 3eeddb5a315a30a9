# rrb_port taps and power grid

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)

read_db $build/pins.odb

# Cut the rows around the macros and add taps
puts "rrb_port pdn: tap cells"
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x 2.16 -halo_width_y 1.08

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, with block pins on M6 for the
# top. Strap centres lie on tracks, and no M5 pair straddles a macro edge.
# M5 runs at half the M6 pitch because a row that ends at a macro's halo is
# fed from one side only: at 5.376 um, run r7 dropped 1.15% on VSS at such
# a row end beside a leaf clock buffer, against the partition's 1%.
puts "rrb_port pdn: grid"
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.008
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 0.512
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $kit_macros -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $kit_tap_cell} {
        incr taps
    }
}
puts "rrb_port pdn: $taps tap cells"

write_db $build/pdn.odb
puts "rrb_port pdn: wrote $build/pdn.odb"
