# pixel input registers at their pins
# Global placement draws the fifteen registers of the pin stage toward the decode, which leaves the
# long wire on the port side, where the input budget has the least room. Each register, with the
# port buffer and gate between it and its pin, is moved beside its pin on the west edge before
# legalization. The floorplan check holds them within 50 um of the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(4.0 * $dbu)}]

# the database keeps the brackets of a flattened register's bit escaped
proc pin_stage_register {port} {
    set name [string map {pix_in_ pin_} $port]
    regsub {\[(\d+)\]$} $name {\\[\1\\]} name
    return u_frame_control.${name}_reg
}

# cells between a register's D pin and its port, found backwards through combinational cells
proc port_side_cells {iterm port depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list FOUND] }
    }
    if {$depth == 0} { return {} }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set found [port_side_cells $input $port [expr {$depth - 1}]]
            if {[llength $found] > 0} {
                return [concat [list $inst] [lsearch -all -inline -not $found FOUND] FOUND]
            }
        }
    }
    return {}
}

set registers 0
set moves {}
set repeaters {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match pix_in_* $port]} continue
    set register [$block findInst [pin_stage_register $port]]
    if {$register eq "NULL"} {
        utl::error FLW 911 "no pin-stage register [pin_stage_register $port] for $port"
    }
    set path [port_side_cells [$register findITerm D] $port 8]
    if {[lindex $path end] ne "FOUND"} {
        utl::error FLW 912 "[$register getName] is not reached from $port through at most eight cells"
    }
    set pin [$bterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend moves $register $y
    incr registers

    # the port buffer and the gate stay, with the register; repeaters of the long wire are taken out
    foreach inst [lrange $path 0 end-1] {
        set input_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        set on_port [expr {[llength [$input_net getBTerms]] > 0}]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] && !$on_port} {
            lappend repeaters [$inst getName]
        } else {
            lappend moves $inst $y
        }
    }
}
if {$registers != 15} {
    utl::error FLW 913 "$registers pin-stage registers found, not 15"
}
if {[llength $repeaters] > 0} {
    remove_buffers {*}$repeaters
}
foreach {inst y} $moves {
    $inst setLocation [expr {[$core xMin] + $inset}] $y
}
utl::info FLW 914 "$registers pin-stage registers and [expr {[llength $moves] / 2 - $registers}] cells on their port side moved beside\
    their pins, [llength $repeaters] repeaters taken out"
