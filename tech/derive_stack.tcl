#!/usr/bin/env tclsh
# ============================================================================
# derive_stack.tcl - seven-layer ASAP7 technology views from the kit
# ============================================================================
#
# usage: tclsh tech/derive_stack.tcl -platform PLATFORM_DIR -out OUT_DIR

set platform_dir /opt/orfs/flow/platforms/asap7
set out_dir      build/tech

foreach {option value} $argv {
    switch -- $option {
        -platform { set platform_dir $value }
        -out      { set out_dir $value }
        default {
            puts stderr "usage: derive_stack.tcl -platform DIR -out DIR"
            exit 2
        }
    }
}

# ----------------------------------------------------------------------------
# File access
# ----------------------------------------------------------------------------

proc fail {message} {
    puts stderr "derive_stack: $message"
    exit 1
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    if {[string index $text end] eq "\n"} {
        set text [string range $text 0 end-1]
    }
    return [split $text "\n"]
}

# Written through a temporary name, so that make never sees half a file.
proc write_lines {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    fconfigure $channel -translation binary
    puts -nonewline $channel "[join $lines \n]\n"
    close $channel
    file rename -force $path.tmp $path
}

proc note_removed {file kind name} {
    lappend ::removed_items [list $file $kind $name]
}

# No removed layer name may survive as a whole word outside a comment.
proc assert_absent {file lines comment_char} {
    set pattern "\\m([join $::removed_layers |])\\M"
    set number 0
    foreach line $lines {
        incr number
        if {$comment_char ne ""} {
            set line [lindex [split $line $comment_char] 0]
        }
        if {[regexp $pattern $line]} {
            fail "$file line $number still names a removed layer: $line"
        }
    }
}

set removed_items {}

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

set lef_name lef/asap7_tech_1x_201209.lef
set lef_lines [read_lines $platform_dir/$lef_name]

# Top-level LAYER, VIA and VIARULE groups become items of their own. A line
# with a semicolon is a statement, such as a property definition, not a group.
set items {}
set group {}
foreach line $lef_lines {
    if {[llength $group] == 0} {
        if {![string match *\;* $line]
            && [regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set group [list $kind $name [list $line]]
        } else {
            lappend items [list TEXT $line]
        }
        continue
    }
    lset group 2 end+1 $line
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> end_name]
        && $end_name eq [lindex $group 1]} {
        lappend items $group
        set group {}
    }
}
if {[llength $group] != 0} {
    fail "$lef_name: group [lindex $group 1] has no END"
}

# Layers above the top layer
set layer_order {}
set routing_order {}
foreach item $items {
    lassign $item kind name body
    if {$kind ne "LAYER"} {
        continue
    }
    lappend layer_order $name
    if {[regexp -line {^\s*TYPE\s+ROUTING\s*;} [join $body \n]]} {
        lappend routing_order $name
    }
}
set top_layer M7
set top_index [lsearch -exact $layer_order $top_layer]
if {$top_index < 0} {
    fail "$lef_name defines no layer $top_layer"
}
set removed_layers [lrange $layer_order [expr {$top_index + 1}] end]
foreach required {V7 M8 V8 M9} {
    if {[lsearch -exact $removed_layers $required] < 0} {
        fail "$required is not above $top_layer in $lef_name"
    }
}

# Groups on removed layers, each with the blank lines after it
set kept {}
set skip_blank 0
foreach item $items {
    lassign $item kind name body
    if {$kind eq "TEXT"} {
        if {$skip_blank && [string trim $name] eq ""} {
            continue
        }
        set skip_blank 0
        lappend kept $name
        continue
    }
    set drop 0
    if {$kind eq "LAYER"} {
        set drop [expr {[lsearch -exact $removed_layers $name] >= 0}]
    } else {
        foreach line $body {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]
                && [lsearch -exact $removed_layers $layer] >= 0} {
                set drop 1
            }
        }
    }
    if {$drop} {
        note_removed $lef_name $kind $name
        set skip_blank 1
        continue
    }
    set skip_blank 0
    lappend kept {*}$body
}
assert_absent $lef_name $kept #
write_lines $out_dir/$lef_name $kept

# ----------------------------------------------------------------------------
# Layer and via RC for estimates
# ----------------------------------------------------------------------------

set rc_name setRC.tcl
set kept {}
foreach line [read_lines $platform_dir/$rc_name] {
    if {[regexp {\s-(layer|via)\s+(\S+)} $line -> kind layer]
        && [lsearch -exact $removed_layers $layer] >= 0} {
        note_removed $rc_name "set_layer_rc -$kind" $layer
        continue
    }
    lappend kept $line
}
assert_absent $rc_name $kept #
write_lines $out_dir/$rc_name $kept

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

set tracks_name openRoad/make_tracks.tcl
set kept {}
foreach line [read_lines $platform_dir/$tracks_name] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer]
        && [lsearch -exact $removed_layers $layer] >= 0} {
        note_removed $tracks_name make_tracks $layer
        continue
    }
    lappend kept $line
}
assert_absent $tracks_name $kept #
write_lines $out_dir/$tracks_name $kept

# ----------------------------------------------------------------------------
# OpenRCX extraction rules
# ----------------------------------------------------------------------------

# The rules number the routing layers of the technology LEF from 1 (M1) up,
# so layers 8, 9 and 10 are M8, M9 and Pad. Removing them means three things:
# LayerCount drops to the index of the top layer, the tables of metals 8 to 10
# go, and so does every table of a lower metal that names a removed layer as
# the plane or the diagonal neighbour above it (UNDER, DIAGUNDER and the UNDER
# part of OVER-UNDER). Nothing above M7 exists, so an M7 wire takes the plain
# OVER tables. The group headers of M7 stay with no tables under them. No
# value of a kept table changes.
set rcx_name rcx_patterns.rules
set rcx_lines [read_lines $platform_dir/$rcx_name]
set keep_count [expr {[lsearch -exact $routing_order $top_layer] + 1}]

set units {}
set unit {}
foreach line $rcx_lines {
    if {[regexp {^(Metal |END DensityModel)} $line]} {
        if {[llength $unit] != 0} {
            lappend units $unit
        }
        set unit [list $line]
    } else {
        lappend unit $line
    }
}
lappend units $unit

set kept {}
set count_seen 0
set dropped_tables {}
foreach unit $units {
    set header [lindex $unit 0]
    if {![regexp {^Metal\s+(\d+)\s+(.*)$} $header -> metal rest]} {
        foreach line $unit {
            if {[regexp {^LayerCount\s+(\d+)\s*$} $line -> count]} {
                if {$count != [llength $routing_order]} {
                    fail "$rcx_name has $count layers, $lef_name [llength $routing_order]"
                }
                set line "LayerCount $keep_count"
                note_removed $rcx_name LayerCount "$count to $keep_count"
                set count_seen 1
            }
            lappend kept $line
        }
        continue
    }
    set named [list $metal]
    foreach {keyword layer} [regexp -all -inline {(?:OVER|UNDER|DIAGUNDER|RESOVER)\s+(\d+)} $rest] {
        lappend named $layer
    }
    if {[tcl::mathfunc::max {*}$named] > $keep_count} {
        dict incr dropped_tables $metal
        continue
    }
    lappend kept {*}$unit
}
if {!$count_seen} {
    fail "$rcx_name has no LayerCount line"
}
dict for {metal tables} $dropped_tables {
    set layer_name [lindex $routing_order [expr {$metal - 1}]]
    if {$metal > $keep_count} {
        note_removed $rcx_name "Metal $metal ($layer_name)" "all tables"
    } else {
        note_removed $rcx_name "Metal $metal ($layer_name)" \
            "$tables tables under [join [lrange $routing_order $keep_count end] {, }]"
    }
}
write_lines $out_dir/$rcx_name $kept

# ----------------------------------------------------------------------------
# KLayout technology and layer properties
# ----------------------------------------------------------------------------

set lyt_name KLayout/asap7.lyt
set kept {}
foreach line [read_lines $platform_dir/$lyt_name] {
    if {[regexp {^(.*<layer-map>layer_map\()(.+)(\)</layer-map>.*)$} $line -> head entries tail]} {
        set entries_kept {}
        foreach entry [split $entries \;] {
            if {![regexp {^'([^ .:]+)\S*\s*:} $entry -> layer]} {
                fail "$lyt_name: unparsed layer map entry $entry"
            }
            if {[lsearch -exact $removed_layers $layer] >= 0} {
                note_removed $lyt_name "layer map" [string trim $entry ']
                continue
            }
            lappend entries_kept $entry
        }
        set line "$head[join $entries_kept \;]$tail"
    } elseif {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
        set drop 0
        foreach layer [split $layers ,] {
            if {[lsearch -exact $removed_layers $layer] >= 0} {
                set drop 1
            }
        }
        if {$drop} {
            note_removed $lyt_name connection $layers
            continue
        }
    } elseif {[regexp {<symbols>([^=]+)=} $line -> layer]
              && [lsearch -exact $removed_layers $layer] >= 0} {
        note_removed $lyt_name symbol $layer
        continue
    }
    lappend kept $line
}
assert_absent $lyt_name $kept ""
write_lines $out_dir/$lyt_name $kept

set lyp_name KLayout/asap7.lyp
set kept {}
set entry {}
foreach line [read_lines $platform_dir/$lyp_name] {
    if {[llength $entry] == 0 && $line ne " <properties>"} {
        lappend kept $line
        continue
    }
    lappend entry $line
    if {$line ne " </properties>"} {
        continue
    }
    set layer ""
    regexp {<name>\s*\d+\s*/\s*\d+\s+(\S+)} [join $entry \n] -> layer
    if {[lsearch -exact $removed_layers $layer] >= 0} {
        regexp {<name>([^<]*)</name>} [join $entry \n] -> label
        note_removed $lyp_name "layer properties" [regsub -all {\s+} $label " "]
    } else {
        lappend kept {*}$entry
    }
    set entry {}
}
assert_absent $lyp_name $kept ""
write_lines $out_dir/$lyp_name $kept

# ----------------------------------------------------------------------------
# Kit files used as they are
# ----------------------------------------------------------------------------

# Every other file of the kit is linked, so that the output folder serves as
# PLATFORM_DIR. The stock flow sources setRC.tcl and make_tracks.tcl from
# there by path, not through a variable. lib/ is a real folder because the
# macro views derived for power are written into it.
set derived_files [list $lef_name $rc_name $tracks_name $rcx_name $lyt_name $lyp_name]
set real_folders  {lib}
foreach path $derived_files {
    lappend real_folders [file dirname $path]
}

proc link_kit {kit_dir out_dir relative} {
    foreach entry [lsort [glob -nocomplain -tails -directory $kit_dir/$relative *]] {
        set path [string trimleft $relative/$entry /]
        if {[lsearch -exact $::derived_files $path] >= 0} {
            continue
        }
        if {[lsearch -exact $::real_folders $path] >= 0} {
            file mkdir $out_dir/$path
            link_kit $kit_dir $out_dir $path
            continue
        }
        file delete -force $out_dir/$path
        file link -symbolic $out_dir/$path $kit_dir/$path
    }
}
link_kit [file normalize $platform_dir] $out_dir ""

# ----------------------------------------------------------------------------
# List of removed items
# ----------------------------------------------------------------------------

set listing [list [format "%-30s %-28s %s" file kind item]]
foreach item $removed_items {
    lappend listing [format "%-30s %-28s %s" {*}$item]
}
write_lines $out_dir/removed_layers.txt $listing

puts "derive_stack: removed [join $removed_layers {, }] into $out_dir"
