# Hand-off views

source [file join [file dirname [info script]] backend.tcl]
set view $::env(FLOW_VIEW)
set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir

# Read one corner alone
# With several corners loaded, the fast timing view takes the slow clock-to-output and hides hold
# misses at the chip level. The views of the layout and of the modes are taken at slow.
set views [dict merge $corner_views [list typ $typical_views]]
set corner [expr {[dict exists $views $view] ? $view : "slow"}]
lassign [dict get $views $corner] cell_view sram_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach {role master} $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $stage_dir/10_final.odb
set ::clock_tree_built 1

switch $view {
    slow - typ - fast {
        # Extract the routes for this corner
        extract_parasitics -ext_model_file $rcx_rules
        write_corner_spef $handoff_dir/${top_design}_$corner.spef $corner
        read_spef $handoff_dir/${top_design}_$corner.spef

        # Read the functional constraints without driving cells
        # A driving cell on the clock port would be counted into every arc of the model.
        proc set_driving_cell {args} {}
        read_sdc $::env(FLOW_SDC)
        write_timing_model -library_name ${top_design}_$corner -cell_name $top_design \
            $handoff_dir/${top_design}_$corner.lib
        puts "handoff: Liberty and SPEF at $corner"
    }
    abstract {
        # Write the abstract and the netlist
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$top_design.lef
        write_verilog -remove_cells $filler_cells $handoff_dir/$top_design.v
        puts "handoff: LEF abstract and netlist"
    }
    default {
        # Write the constraints of one mode as the routed layout resolves them
        # The budgets count from the routed tree, so the routes are extracted first.
        extract_parasitics -ext_model_file $rcx_rules -for_timing
        read_sdc constraints/$view.sdc
        write_sdc -no_timestamp $handoff_dir/${top_design}_$view.sdc
        puts "handoff: constraints of mode $view"
    }
}
