read_db $::env(VIEWS_ODB)

# The technology LEF gives the cuts no resistance. These are the contact resistances of the
# kit's own extraction deck (magic, sky130A.tech), in ohms a cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)

# every routed signal net
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set file [open $::env(VIEWS_SPEF)]
set written 0
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr written
    }
}
close $file
if {$written != $routed} {
    puts "views: $::env(VIEWS_SPEF) has $written nets, the database $routed routed signal nets"
    exit 1
}
puts "views: $::env(VIEWS_SPEF) has $written nets"
