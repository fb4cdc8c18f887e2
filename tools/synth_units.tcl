# Wetland-DEMUX synthesis by unit

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

# Keep every module
# The netlist serves only to count cells by unit. Logic is not optimized across module borders here,
# so the total comes out somewhat above the flat run of synth.tcl.
set keep_units 1
source [file join [file dirname [info script]] synth_setup.tcl]

# Synthesize
synthesize

# Write netlist and reports
set netlist $out_dir/wetland_demux_units.v
write_netlist $netlist
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Map instance paths to modules from the written netlist
set modules {}
set children {}
set module ""
set file [open $netlist r]
while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
        dict set modules $module 1
        dict set children $module {}
    } elseif {[regexp {^endmodule} $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s+(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
        dict lappend children $module [list $name $type]
    }
}
close $file

set top wetland_demux
set instance_module [dict create $top $top]
set pending [list [list "" $top]]
while {[llength $pending]} {
    lassign [lindex $pending 0] path type
    set pending [lrange $pending 1 end]
    foreach child [dict get $children $type] {
        lassign $child name child_type
        if {![dict exists $modules $child_type]} {
            continue
        }
        set child_path [expr {$path eq "" ? $name : "$path/$name"}]
        dict set instance_module $child_path $child_type
        lappend pending [list $child_path $child_type]
    }
}

# Count cells per instance
# Cells are counted as the flat run counts them: macros aside, and logic cells without buffers, delay
# cells and ties.
set own_cells [dict create]
set own_logic [dict create]
set macros 0
foreach path [dict keys $instance_module] {
    dict set own_cells $path 0
    dict set own_logic $path 0
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    set path [expr {[string first / $name] < 0 ? $top : [string range $name 0 [expr {[string last / $name] - 1}]]}]
    if {![dict exists $instance_module $path]} {
        error "cell $name lies in $path, which the netlist does not name"
    }
    if {![string match sg13g2_* $type]} {
        incr macros
        continue
    }
    dict incr own_cells $path
    if {![regexp {^sg13g2_(buf|dlygate|tie)} $type]} {
        dict incr own_logic $path
    }
}

# Sum each instance with the instances below it
set total_cells [dict create]
set total_logic [dict create]
foreach path [dict keys $instance_module] {
    set cells [dict get $own_cells $path]
    set logic [dict get $own_logic $path]
    dict for {inner count} $own_cells {
        if {$path eq $top ? $inner ne $top : [string first $path/ $inner] == 0} {
            incr cells $count
            incr logic [dict get $own_logic $inner]
        }
    }
    dict set total_cells $path $cells
    dict set total_logic $path $logic
}

# Write the instance table, each parent above its instances
set table [open $out_dir/instances.tsv w]
puts $table "instance\tmodule\town_cells\town_logic_cells\tcells\tlogic_cells"
foreach path [lsort [dict keys $instance_module]] {
    puts $table [join [list $path [dict get $instance_module $path] \
        [dict get $own_cells $path] [dict get $own_logic $path] \
        [dict get $total_cells $path] [dict get $total_logic $path]] \t]
}
close $table

# Write the unit summary
# Instances of 100 cells or more inside a unit get a line of their own under it.
set summary [open $out_dir/units.txt w]
puts $summary [format "%-48s %-16s %8s %8s" instance module cells logic]
set units {}
foreach path [dict keys $instance_module] {
    if {$path ne $top && [string first / $path] < 0} {
        lappend units [list [dict get $total_cells $path] $path]
    }
}
foreach unit [lsort -index 0 -integer -decreasing $units] {
    set path [lindex $unit 1]
    puts $summary [format "%-48s %-16s %8d %8d" $path [dict get $instance_module $path] \
        [dict get $total_cells $path] [dict get $total_logic $path]]
    foreach inner [lsort [dict keys $instance_module]] {
        if {[string first $path/ $inner] == 0 && [dict get $total_cells $inner] >= 100} {
            puts $summary [format "  %-46s %-16s %8d %8d" $inner [dict get $instance_module $inner] \
                [dict get $total_cells $inner] [dict get $total_logic $inner]]
        }
    }
}
puts $summary [format "%-48s %-16s %8d %8d" "(top level)" $top [dict get $own_cells $top] [dict get $own_logic $top]]
puts $summary [format "%-48s %-16s %8d %8d" total "" [dict get $total_cells $top] [dict get $total_logic $top]]
puts $summary "macros: $macros"
close $summary
