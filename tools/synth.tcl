# Block synthesis

# Read the options
# Called as: gatesyn tools/synth.tcl -top NAME -files LIST -sdc FILE -out DIR -threads N
set options [dict create {*}$argv]
set top [dict get $options -top]
set out [dict get $options -out]
set_thread_count [dict get $options -threads]
file mkdir $out

# Read the slow corner and the technology
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that synthesis must not choose
# Clock gates, delay cells and the hold cell are placed by hand or by the layout. The drive-2 reset flop
# is barred as in the kit's own flow.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep registers as written
# Equivalence and the RTL check pair registers by name, so none is dropped, merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
set sources {}
foreach line [split [string trim [read [open [dict get $options -files]]]] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
read_rtl -top $top {*}$sources
link_design $top

# Keep the instantiated clock gates and delay cells
# A gate that is always enabled, or a delay cell, would otherwise be swept into a wire.
set kept [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name =~ sg13g2_dlygate*"]
if {[llength $kept]} { set_dont_touch $kept }

# Constrain and build
read_sdc -read_dir /opt/signoff [dict get $options -sdc]
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
