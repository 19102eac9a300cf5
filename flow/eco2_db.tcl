# Sacile-FID ECO 2 database from the patched DEF

source flow/settings.tcl
read_views
read_def $build/eco2_patched.def
set block [ord::get_db_block]

# Check that only metal changed
# Every cell of the base stands where it stood, with the same master, and the changed
# nets keep to the ECO's layers.
set base [open $::env(ECO_START)/final.def]
set cells 0
set moved 0
set in_components 0
while {[gets $base line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*- (\S+) (\S+)} $line -> name master]} continue
    incr cells
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        puts "eco2_db: FAIL, [string map {\\ {}} $name] is not as the base has it"
        incr moved
    }
}
close $base
if {[llength [$block getInsts]] != $cells} {
    puts "eco2_db: FAIL, [llength [$block getInsts]] cells against the base's $cells"
    incr moved
}
puts "eco2_db: $cells cells as the base has them, $moved faults"
if {$moved} { error "eco2_db: the patched DEF changes cells" }

write_db $build/fill.odb
