# Sacile-FID slack of the paths that ECO 1 changes

source flow/settings.tcl
read_corner_views
read_db $build/final.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Take the output flag registers, the one the ECO adds where present, and their ports
set registers [get_cells -quiet {u_frame_buffer.m_axis_tlast$* u_frame_buffer.m_axis_tuser* u_frame_buffer.cut_pending$*}]
set data_pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
set ports [get_ports {m_axis_tlast m_axis_tuser*}]
puts "eco_paths: $build, [llength $registers] registers, [llength $data_pins] data pins, [llength $ports] ports"
if {[llength $data_pins] < 9 || [llength $ports] != 9} { error "eco_paths: flag registers or ports not found" }

# Report the worst slack into the data pins and out to the ports in each scene
foreach scene [sta::scenes] {
    set name [$scene name]
    set line "eco_paths: $name"
    foreach {label delay targets} [list data setup $data_pins data hold $data_pins ports setup $ports ports hold $ports] {
        set path_delay [expr {$delay eq "setup" ? "max" : "min"}]
        with_output_to_variable text { report_checks -scenes $name -path_delay $path_delay -to $targets -format end -group_path_count 1 }
        set worst ""
        foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { set worst none }
        append line " $label-$delay $worst"
    }
    puts $line
}
report_checks -path_delay max -to $data_pins -format full_clock_expanded -digits 1 > $build/eco_paths.rpt
report_checks -path_delay min -to $data_pins -format full_clock_expanded -digits 1 >> $build/eco_paths.rpt
