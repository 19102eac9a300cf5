# Sacile-FID netlist edits for a metal-only ECO

# Every net whose pins an edit changes is kept in ::eco_changed, so that only those
# nets are routed again.
set ::eco_changed [dict create]
set ::eco_insts [dict create]

proc eco_net_on {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is unconnected" }
    return $net
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    set net [odb::dbNet_create $block $name]
    dict set ::eco_changed $name 1
    return $net
}

proc eco_connect {inst_name pin net} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::eco_changed [$net getName] 1
    dict set ::eco_insts $inst_name 1
    puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

proc eco_disconnect {inst_name pin} {
    set net [eco_net_on $inst_name $pin]
    dict set ::eco_changed [$net getName] 1
    [[[ord::get_db_block] findInst $inst_name] findITerm $pin] disconnect
    puts "eco: $inst_name/$pin off [$net getName]"
}

# The functional loads of a net: every input but scan inputs
proc eco_functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return $loads
}
