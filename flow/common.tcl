# stages up to placement time the slow corner alone. From the clock tree on, hold is also repaired at the fast corner.
proc read_kit {{corners slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach library $::env(SLOW_LIBS) {
            read_liberty $library
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $library
        }
    }
}

# behind the clock tree the port budgets count from the mean clock arrival, which the constraints look up
# only once the tree is marked as built.
proc read_constraints {{tree 0}} {
    if {$tree} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/func.sdc
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
    if {!$tree} {
        set_dont_use $::env(SLVT_CELLS)
    }
}

proc load_stage {name {corners slow} {tree 0}} {
    read_kit $corners
    read_db $::env(BUILD)/$name.odb
    read_constraints $tree
}

proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
}

proc report_file {name} {
    return $::env(BUILD)/reports/$name
}

# a hook holds what one tool adds to a step, and the step also runs without it.
proc run_hook {name} {
    if {![info exists ::env(HOOKS)]} {
        return 0
    }
    set hook [file join $::env(HOOKS) $name.tcl]
    if {![file exists $hook]} {
        return 0
    }
    uplevel #0 [list source $hook]
    return 1
}
