# ASAP7 kit files

set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Cells kept out of every step
# The half-size cells crowd M1 and M2 pins, as in the kit's own flow. DFFHQx4 has no scan twin, and
# only rising-edge flops without asynchronous pins can be swapped for SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL*}

# Scan flops enter only through the swap after the floorplan
set synthesis_dont_use_cells [concat $dont_use_cells {SDFH*}]

# Threshold flavours as the file names spell them
proc flavour_tag {flavour} {
    dict get {LVT L RVT R SLVT SL} $flavour
}

proc cell_lefs {flavours} {
    global platform_dir
    lmap flavour $flavours { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir [flavour_tag $flavour] }
}

proc macro_lefs {} {
    global platform_dir macro_masters
    lmap master $macro_masters { format %s/lef/%s.lef $platform_dir $master }
}

# Liberty of one corner (SS, TT or FF), cells first and macros last
proc liberty_files {corner flavours} {
    global platform_dir macro_masters
    set lib $platform_dir/lib/NLDM
    set files {}
    foreach flavour $flavours {
        lappend files $lib/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
        lappend files $lib/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    }
    foreach master $macro_masters {
        lappend files $lib/$master.lib
    }
    return $files
}

# Cell and macro views for a layout session
proc read_physical_views {flavours} {
    global tech_lef
    read_lef $tech_lef
    foreach lef [concat [cell_lefs $flavours] [macro_lefs]] {
        read_lef $lef
    }
}

proc read_timing_views {corner flavours} {
    foreach lib [liberty_files $corner $flavours] {
        read_liberty $lib
    }
}
