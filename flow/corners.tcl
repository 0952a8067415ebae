# ============================================================================
# corners.tcl - timing libraries by corner after placement
# ============================================================================

# The platform ships two SIMPLE libraries for RVT at FF; these dates are the
# ones that its own flow reads at every corner
set library_families {
    AO      211120
    INVBUF  220122
    OA      211120
    SEQ     220123
    SIMPLE  211120
}

# The kit's libraries of one corner, for the session corner given, if any.
# The macros have typical views only, which serve every corner under the
# derate that the constraints give them.
proc read_corner_libraries {kit_corner {corner ""}} {
    global library_families lib_vts platform_dir macro_masters macro_lib_dir
    set files {}
    foreach vt $lib_vts {
        dict for {family date} $library_families {
            set stem  $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_$date.lib
            set found [glob -nocomplain $stem $stem.gz]
            if {[llength $found] != 1} {
                error "corners: no single library for $family $vt $kit_corner"
            }
            lappend files [lindex $found 0]
        }
    }
    foreach macro $macro_masters {
        lappend files $macro_lib_dir/$macro.lib
    }
    foreach file $files {
        if {$corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $corner $file
        }
    }
    return $files
}

# Slow and fast corners of the timing repairs
proc read_repair_corners {} {
    global corner_files
    define_corners slow fast
    dict set corner_files slow [read_corner_libraries SS slow]
    dict set corner_files fast [read_corner_libraries FF fast]
}

# The functional mode, with scan_en left free so that the shift paths get
# hold repair too; sign-off holds it by case analysis in each of its modes
proc read_func_mode {sdc} {
    global scan_enable
    read_sdc -mode func $sdc
    unset_case_analysis [get_ports $scan_enable]
}

# The scan shift mode at both corners, whose port budgets differ from the
# functional ones. Commands go back to the functional mode.
proc read_shift_mode {sdc} {
    global corner_files
    read_sdc -mode shift $sdc
    dict for {corner files} $corner_files {
        define_scene ${corner}_shift -mode shift -liberty $files
    }
    set_mode func
}
