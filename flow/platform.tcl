# ASAP7 platform files

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Threshold flavours by the tags of the kit's file names
set vt_tags {LVT L RVT R SLVT SL}

# Return the standard cell Liberty files of one corner (SS, TT or FF)
proc cell_libs {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            set date 211120
            if {$group eq "INVBUF"} {
                set date 220122
            }
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Return the standard cell LEF files
proc cell_lefs {vts} {
    global platform_dir vt_tags
    set files {}
    foreach vt $vts {
        set tag [dict get $vt_tags $vt]
        lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    return $files
}

# Return the cell name suffix of a flavour
proc vt_suffix {vt} {
    global vt_tags
    return [dict get $vt_tags $vt]
}
