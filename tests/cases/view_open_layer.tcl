# Abstract with one layer left unobstructed

lassign $argv source target layer
set input [open $source]
set text [read $input]
close $input

# Drop the layer's rectangles from the obstruction section
set pattern "\n    LAYER $layer ;\n(      RECT \[^\n\]*\n)+"
if {![regsub $pattern $text "\n" text]} {
    error "view_open_layer: $source obstructs no $layer"
}
set output [open $target w]
puts -nonewline $output $text
close $output
puts "view_open_layer: left $layer open, wrote $target"
