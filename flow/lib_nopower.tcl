#!/usr/bin/env tclsh
lassign $argv source_file target_file
if {$target_file eq ""} {
    puts stderr "usage: lib_nopower.tcl IN.lib OUT.lib"
    exit 1
}

set handle [open $source_file r]
set lines [split [read $handle] "\n"]
close $handle

# Drop every internal_power group with its nested tables, and the cell leakage.
# The specification counts 1.5 mW per macro as its whole power, which the
# sign-off configuration adds on its own.
set kept {}
set depth 0
set removed_groups 0
set removed_leakage 0
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        incr removed_groups
    } elseif {$depth == 0 && [regexp {^\s*cell_leakage_power\s*:} $line]} {
        incr removed_leakage
        continue
    } elseif {$depth == 0} {
        lappend kept $line
        continue
    }
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
}

if {$depth != 0 || $removed_groups == 0} {
    puts stderr "lib_nopower: unbalanced braces or no internal_power group in $source_file"
    exit 1
}

file mkdir [file dirname $target_file]
set handle [open $target_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "lib_nopower: $removed_groups internal_power groups and $removed_leakage leakage values removed, $target_file written"
