# Sacile-FID layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Draw cells, macros and blockages without the supply grid
set options {}
foreach {control value} {
    Layers/* false
    Nets/Power false
    Nets/Ground false
    Instances/* true
    Blockages/* true
    Misc/Instances/Names false
} {
    lappend options -display_option [list $control $value]
}

# Draw a window with the cells' names when one is given
set area {}
set resolution 0.2
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
    set resolution 0.005
    lappend options -display_option [list Misc/Instances/Names true]
}
save_image -resolution $resolution {*}$area {*}$options $::env(PICTURE_PNG)
