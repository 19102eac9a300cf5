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
save_image -resolution 0.2 {*}$options $::env(PICTURE_PNG)
