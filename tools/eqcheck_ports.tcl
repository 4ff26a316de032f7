lassign $argv source copy
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The header's port list ends at the first closing parenthesis.
set open [string first "(" $text]
set close [string first ")" $text $open]
set names {}
foreach name [split [string range $text $open+1 $close-1] ","] {
    if {[string trim $name] ni $ports} { lappend names $name }
}
set text [string replace $text $open+1 $close-1 [join $names ","]]

# A removed output stays as a wire, so its drivers still have a net.
foreach port $ports {
    regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
