# Partition clock latency

# Give the shortest latency that the partition's timing view states behind
# a clock pin. Sign-off reads the view of its session's corner. The layout
# flow loads several corners and reads the slow view.
proc partition_clock_latency {pin} {
    set corner slow
    if {[info exists ::env(SIGNOFF_ROLE)]} {
        set corner [string map {typical typ} $::env(SIGNOFF_ROLE)]
    } elseif {[info exists ::env(FLOW_CORNER)]} {
        set corner $::env(FLOW_CORNER)
    }
    set view_dir build/flow/fsync_part
    if {[info exists ::env(FLOW_PART_DIR)]} {
        set view_dir $::env(FLOW_PART_DIR)
    }
    set path $view_dir/fsync_part_$corner.lib
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0 || ![regexp {timing_type : min_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} \
            [string range $text $start end] -> latency]} {
        error "no clock latency for $pin in $path"
    }
    return $latency
}
