# PLATFORM
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LIBRARIES
# The first Vt named gives the flops and the clock buffers.
set vt_list {LVT RVT SLVT}

proc cell_libs {corner} {
    global lib_dir vt_list
    set files {}
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SEQ SIMPLE} date {211120 220122 211120 220123 211120} {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
            if {$group ne "SEQ"} {
                append name .gz
            }
            lappend files $lib_dir/$name
        }
    }
    return $files
}

set macro_names {fakeram_256x64 fakeregfile_128x64 fakeram_256x128}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
    lappend macro_libs $lib_dir/$macro.lib
    lappend macro_lefs $lef_dir/$macro.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# CELLS
# DFFHQx4 and the other Q-output flops have no scan twin, so only DFFHQN is mapped.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHLx* DLLx*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
