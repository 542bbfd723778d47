# Liberty model with one arc removed

lassign $argv source target port timing_type
set input [open $source]
set text [read $input]
close $input

# Find the pin group of the port
set start [string first "pin(\"$port\") \{" $text]
if {$start < 0} {
    error "view_drop_arc: $source has no pin $port"
}

# Remove the first timing group of that type inside it
set depth 0
set group_start -1
for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    set character [string index $text $i]
    if {$character eq "\{"} {
        incr depth
        if {$depth == 2 && [regexp {timing\(\)\s*$} [string range $text $i-12 $i-1]]} {
            set group_start [string last "timing()" $text $i]
        }
    } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 1 && $group_start >= 0} {
            set group [string range $text $group_start $i]
            if {[string match "*timing_type : $timing_type;*" $group]} {
                set text [string replace $text $group_start $i]
                set output [open $target w]
                puts -nonewline $output $text
                close $output
                puts "view_drop_arc: removed the $timing_type arc of $port, wrote $target"
                exit 0
            }
            set group_start -1
        }
        if {$depth == 0} {
            break
        }
    }
}
error "view_drop_arc: pin $port has no $timing_type arc"
