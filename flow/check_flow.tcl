# ============================================================================
# check_flow.tcl : constraints and supplies of the placed design
# ============================================================================
# Every endpoint is constrained and every constraint matches an object, and
# every supply pin is on its net. Run once for each mode. The grid itself is
# checked when it is built.

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_1_global_place.odb
read_sdc $sdc_dir/$::env(MODE).sdc
source [file join [file dirname [info script]] parasitics.tcl]

set failures 0
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    incr failures
}

foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr failures
        }
    }
}

if {$failures} { error "$failures flow checks failed in mode $::env(MODE)" }
puts "flow checks passed in mode $::env(MODE)"
