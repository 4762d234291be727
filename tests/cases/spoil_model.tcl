set file [open $::env(SOURCE_LIB)]
set text [read $file]
close $file

# in_valid's hold taken 0.2 ns short, which would hide a hold miss at the chip
set pin [string first {pin("in_valid")} $text]
set hold [string first {timing_type : hold_rising;} $text $pin]
if {$pin < 0 || $hold < 0} { error "$::env(SOURCE_LIB) has no hold arc at in_valid" }
set end [string first "\n      \}" $text $hold]
set arc [string range $text $hold $end]
set spoiled [regsub -all {values\("([-0-9.]+)"\)} $arc {values("[format %.5f [expr {\1 - 0.2}]]")}]
set text [string replace $text $hold $end [subst -nobackslashes -novariables $spoiled]]

set file [open $::env(SPOILED_LIB) w]
puts -nonewline $file $text
close $file
