# Views of the finished block: abstract, netlist, parasitics, constraints and one corner's timing

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set corner_tags [list $corner [dict get $corner_tags $corner]]
set corner_names [list $corner]
file mkdir $build/views
load_stage $build/8_finish.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_extraction_rules_file $platform/rcx_patterns.rules

# A session holds one corner's timing view; with both loaded the fast view
# takes the slow clock-to-output.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/$top.spef
read_spef $build/views/$top.spef
write_timing_model -corner $corner $build/views/${top}_$corner.lib

if {$corner eq [lindex $corner_names 0]} {
    write_abstract_lef $build/views/$top.lef
    write_verilog $build/views/$top.v
    write_sdc -map_hpins $build/views/$top.sdc
}
