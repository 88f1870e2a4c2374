source [file join [file dirname [info script]] scan_swap.tcl]

# PORT BUFFERS
# Every switching port gets a buffer of its own, kept as placed, so that the
# weakest drive of a function never sits on a partition port.
buffer_ports -inputs -buffer_cell $::env(INPUT_PORT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER)
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in [list $::env(INPUT_PORT_BUFFER) $::env(OUTPUT_PORT_BUFFER)]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "ports: [llength $port_buffers] port buffers"

# PORT DIODES
# The abstract carries no antenna values for the top's router, so every input
# gets a diode of its own inside the partition, next to its port buffer.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master port_diode_[llength $diodes]]
    [$diode findITerm A] connect $net
    lappend diodes [$diode getName]
}
set_dont_touch [get_cells $diodes]
puts "ports: [llength $diodes] input diodes"
