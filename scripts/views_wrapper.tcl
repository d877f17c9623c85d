# ============================================================================
# views_wrapper.tcl : test top that instantiates the block as one cell
# ============================================================================
# Usage: tclsh views_wrapper.tcl NETLIST OUT.v

lassign $argv netlist out

# Port list and declarations of the block's own module, which end at the
# first other line after the port list
set file [open $netlist]
set header ""
set listed 0
while {[gets $file line] >= 0} {
    if {$listed && [string trim $line] ne "" && ![regexp {^\s*(input|output|inout)\M} $line]} break
    if {[string first ");" $line] >= 0} { set listed 1 }
    append header $line \n
}
close $file

if {![regexp {module\s+aligner\s*\(([^;]*)\);(.*)$} $header -> port_list body]} {
    error "no module aligner in $netlist"
}
set declarations {}
set names {}
foreach line [split $body \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction range name]} {
        error "unparsed port declaration in $netlist: $line"
    }
    lappend declarations "  [join [concat $direction [string trim $range] $name]];"
    lappend names $name
}
set listed [lmap name [split $port_list ,] { string trim $name }]
if {[lsort $listed] ne [lsort $names]} {
    error "the port list and the declarations of aligner differ in $netlist"
}

set file [open $out w]
puts $file "// Written by scripts/views_wrapper.tcl from $netlist"
puts $file "module aligner_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  aligner u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
puts "wrapper: [llength $names] ports"
