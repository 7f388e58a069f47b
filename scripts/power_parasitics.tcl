# Environment: PARASITICS_DEF (routed DEF), PARASITICS_SPEF (output), TECH_LEF, CELL_LEFS, MACRO_LEFS, PLATFORM_DIR
proc fail {message} {
    puts "PARASITICS FAIL: $message"
    exit 1
}

foreach name {PARASITICS_DEF PARASITICS_SPEF TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# The database holds no via resistance, and extraction takes it from there: these are the kit's values.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PARASITICS_SPEF)
puts "PARASITICS DONE"
