# ============================================================================
# libraries.tcl - timing libraries and cell bars of every stage
# ============================================================================

foreach vt $lib_vts {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_*.lib*]]
    set files [lsearch -all -inline -not $files *FAKE*]
    if {[llength $files] != 5} {
        error "libraries: expected five $vt $lib_corner libraries, found [llength $files]"
    }
    foreach file $files {
        read_liberty $file
    }
}

foreach macro $macro_masters {
    read_liberty $macro_lib_dir/$macro.lib
}

set_dont_use $dont_use_cells
