# ============================================================================
# netlist.tcl
# Verilog netlist of one placed or final database
# ============================================================================

# Usage: NETLIST_ODB=X.odb NETLIST_OUT=X.v openroad -exit checks/netlist.tcl
#
# With NETLIST_SWAP set to two instance names, their scan inputs are swapped
# in memory before the netlist is written, to break one chain on purpose.

foreach name {NETLIST_ODB NETLIST_OUT} {
    if {![info exists ::env($name)]} { error "netlist: $name is not set" }
}
if {![file readable $::env(NETLIST_ODB)]} {
    error "netlist: database $::env(NETLIST_ODB) is missing"
}
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------
if {[info exists ::env(NETLIST_SWAP)] && $::env(NETLIST_SWAP) ne ""} {
    set pins {}
    foreach name [split [string trim $::env(NETLIST_SWAP)] " "] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            error "netlist: scan register $name not found"
        }
        lappend pins [$inst findITerm SCD]
    }
    lassign $pins first second
    set first_net  [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "Swapped the scan inputs of $::env(NETLIST_SWAP)"
}

# Fill and decap cells of a final database carry no logic and have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap)_\d+$} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# ----------------------------------------------------------------------------
# Nets written under a port's name
# ----------------------------------------------------------------------------
# write_verilog prints a net named like a port bit (scan_out[0]) without an
# escape, so a net that is not the port's own drives the port in the text.
set clashes {}
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        lappend clashes [$bterm getName]
    }
}
if {[llength $clashes]} {
    puts "Netlist error: [llength $clashes] ports get a second driver from a net of their own name: [join $clashes {, }]"
    exit 1
}
puts "Wrote $::env(NETLIST_OUT)"
