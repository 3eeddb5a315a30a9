# ASAP7 kit files

# Read the kit in place. Gzipped Liberty is read from run-time copies that make
# writes into $KIT_LIB_DIR, because Yosys and ABC read plain files only.
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $::env(KIT_LIB_DIR)

# Cells and sites
set kit_site asap7sc7p5t
set kit_site_width 0.054
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer BUFx2_ASAP7_75t_L

# Threshold flavours, the first one maps flops and clock buffers
set kit_vts {L SL R}

# Fill cells of every flavour, decaps first, since fill must match the implant
# of its neighbours
set kit_fill_cells {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend kit_fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Memories of the ring
set kit_macros {fakeram_256x64 fakeram7_256x32}

# Keep the smallest cells out of mapping and repair, as the platform does, and
# DFFHQx4, which has no scan twin
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# LEF, technology first
proc kit_lefs {} {
    global kit_dir kit_vts kit_macros
    set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $kit_vts {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        lappend lefs $kit_dir/lef/$macro.lef
    }
    return $lefs
}

# Liberty of one corner (SS, TT or FF), standard cells first, then macros
proc kit_liberty {corner {vts ""}} {
    global kit_dir kit_lib_dir kit_vts kit_macros
    if {$vts eq ""} {
        set vts $kit_vts
    }
    set files {}
    foreach vt $vts {
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
            set name asap7sc7p5t_[format $group ${vt}VT $corner].lib
            if {![file exists $kit_lib_dir/$name]} {
                error "kit_liberty: $kit_lib_dir/$name is missing; make writes it from the kit's .lib.gz"
            }
            lappend files $kit_lib_dir/$name
        }
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro $kit_macros {
        lappend files $kit_dir/lib/NLDM/$macro.lib
    }
    return $files
}

# Sequential Liberty of the first flavour, for flop mapping
proc kit_flop_liberty {corner} {
    global kit_dir kit_vts
    return $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $kit_vts 0]VT_${corner}_nldm_220123.lib
}

# OpenROAD only: load the kit's Liberty for the named corners
proc kit_read_liberty {corners} {
    # Silence the kit's timing groups on output pins, which are harmless
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# OpenROAD only: LEF, for a session that starts from a netlist
proc kit_read_lef {} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
}

# The kit's GDS of the cells, for the stream merge
proc kit_gds {} {
    global kit_dir kit_vts
    return [lmap vt $kit_vts {string cat $kit_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
}

# OpenROAD only: the platform's layer RC, which estimates wires before extraction
proc kit_set_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

# OpenROAD only: cells kept out of repair and the tree
proc kit_set_dont_use {} {
    global kit_dont_use
    foreach pattern $kit_dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# OpenROAD only: routing layers of a level, M2 up to its top layer, with clocks
# on M4 and above where the wires are wider
proc kit_set_layers {top} {
    set_routing_layers -signal M2-$top -clock M4-$top
    set_global_routing_layer_adjustment M2-$top 0.25
}
