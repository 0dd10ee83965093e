# Extraction of a routed stage

source [file join [file dirname [info script]] backend.tcl]
set def $::env(FLOW_DEF)
set name $::env(FLOW_STAGE)

# Read the routed DEF
read_lef $tech_lef
read_lef $cell_lef
foreach {role master} $sram_masters {
    read_lef [kit_view lef sg13g2_sram $master.lef]
}
read_def $def

# Extract once and write every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner [dict keys $corner_capacitance] {
    write_corner_spef $stage_dir/${name}_$corner.spef $corner
    puts "extract: $name at $corner"
}
