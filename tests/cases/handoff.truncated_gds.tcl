# Hand-off GDS cut off after its first megabyte

set source [open $::env(SOURCE) rb]
set bad [open $::env(BAD) wb]
puts -nonewline $bad [read $source 1048576]
close $source
close $bad
puts "handoff: wrote the first megabyte of $::env(SOURCE) to $::env(BAD)"
