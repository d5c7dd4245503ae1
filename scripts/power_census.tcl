foreach lib $::env(CENSUS_LIBERTY) {
    read_liberty $lib
}
foreach lef $::env(CENSUS_LEF) {
    read_lef $lef
}
read_def $::env(CENSUS_DEF)
read_spef $::env(CENSUS_SPEF)

# port loads and drivers
# The clocks are taken out again: the macros' power views carry a clock through to their outputs, and every pin,
# clock pins too, takes its activity from the simulation.
read_sdc $::env(CENSUS_SDC)
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}
foreach clock [all_clocks] {
    delete_clock $clock
}

read_saif -scope $::env(CENSUS_SCOPE) $::env(CENSUS_SAIF)

# pins that took the simulated activity
set connected 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr connected
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated
        }
    }
}
puts "census: pins $connected annotated $annotated"

# power by instance
set report $::env(CENSUS_REPORT)
report_power > $report.rpt
set table [open $report.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "census: $::env(CENSUS_ACTIVITY) done"
