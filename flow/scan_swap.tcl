# Sacile-FID scan flop swap

# Swap every plain flop for its scan twin
# DFFHQNx1 to x3 have SDFHx1 to x3 with the same D, CLK and QN. The flops with an
# asynchronous reset (clock mux, reset synchronizers, rate select, m_axis_tvalid) have no
# twin and stay off the chains. The test enable joins scan_en now; the scan inputs are
# wired when the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"
global_connect
