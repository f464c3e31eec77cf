# sign-off adds the assumed SRAM powers on top of Liberty, so the copy keeps the kit's timing and drops every
# internal power group and the leakage. Run as: tclsh scripts/sram_power_views.tcl KIT_LIB OUT_LIB

proc remove_groups {text name} {
    set count 0
    while {[regexp -indices -- "\n\[ \t\]*$name\[ \t\]*\\(" $text match]} {
        set start [lindex $match 0]
        set index [string first "\{" $text [lindex $match 1]]
        set depth 1
        incr index
        while {$depth > 0} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
                "" { error "unbalanced $name group in the library" }
            }
            incr index
        }
        set text [string replace $text $start [expr {$index - 1}]]
        incr count
    }
    return [list $text $count]
}

lassign $argv kit_lib out_lib
set channel [open $kit_lib]
set text [read $channel]
close $channel

lassign [remove_groups $text internal_power] text internal
lassign [remove_groups $text leakage_power] text leakage
set cells [regsub -all -- {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $text {cell_leakage_power : 0 ;} text]

# a view that still charges power would count the SRAM twice without any warning
if {$internal == 0} {
    error "no internal power group found in $kit_lib"
}

set channel [open $out_lib w]
puts -nonewline $channel $text
close $channel
puts "$out_lib: $internal internal power groups and $leakage leakage groups removed, $cells cell leakage set to 0"
