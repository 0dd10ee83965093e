# Layout settings by stage

# Kit
# The LEF views are those of the kit's layout platform, which the sign-off checks read too, and the
# kit's own where the platform has none (the 256x32 SRAM). The cell Liberty is the platform's copy,
# which sign-off reads. The SRAMs' Liberty comes from the kit, because the platform's SRAM views give
# A_DOUT a load limit of 6.4e-14 pF that no net can meet.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_view {kind library name} {
    global kit platform
    if {[file exists $platform/$kind/$name]} { return $platform/$kind/$name }
    return $kit/$library/$kind/$name
}
set corner slow_1p08V_125C
set tech_lef [kit_view lef sg13g2_stdcell sg13g2_tech.lef]
set cell_lef [kit_view lef sg13g2_stdcell sg13g2_stdcell.lef]
set cell_lib $platform/lib/sg13g2_stdcell_$corner.lib
set sram_masters {
    hs   RM_IHPSG13_1P_256x48_c2_bm_bist
    bank RM_IHPSG13_1P_64x64_c2_bm_bist
    slt  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set site CoreSite
set row_height 3.78
set site_width 0.48
set top_design saluda

# Threads and seeds
# Every stage runs with the same thread count and seeds, so that a rerun gives the same layout.
set threads 8
set placement_seed 1
set routing_seed 0

# Floorplan outline
# The die is 1.5 wide to 1 tall and fixed at RTL freeze, sized for 52% utilization of the core by the
# standard cells after scan insertion plus the 786,290 um2 of SRAM. The frozen RTL synthesizes to
# 767,349 um2 of standard cells with 9,003 flops, and the scan flops that replace them add 130,904 um2,
# so the cells come to 898,253 um2 and the core to (898,253 + 786,290) / 0.52 = 3,239,506 um2. The
# core lies 8.16 um (17 sites) and 7.56 um (2 rows) inside the die, so a die of 1.5 H by H has a core
# of (1.5 H - 16.32) by (H - 15.12) um. That area gives a core 1,467.5 um tall, which is 388 rows or
# 1,466.64 um. The die is then 2,222.64 x 1,481.76 um (3.293 mm2) and the core 2,206.08 x 1,466.64 um
# (4,596 sites, 3.236 mm2), which puts the starting utilization at 52.1%.
set die_width 2222.64
set die_height 1481.76
set core_margin 8.0
set target_utilization 52.0

# Floorplan tiers
# The south tier holds two slice rows and the sidelobe tables, the north tier the header store with its
# channel. The lane band in the centre takes the rest of the height.
set north_tier 320.0
set south_tier 790.0

# Macro channels and keep-outs
set hs_channel 80.0
set hs_gap 20.0
set slice_channel 130.0
set slice_gap 100.0
set table_gap 20.0
set table_clearance 20.0
set macro_halo 10.0
set mouth_depth 30.0
set apb_region_height 200.0

# Pins by side
# The samples enter at the north-west corner beside the header store, the clock and reset at the
# north-east corner, and APB, interrupt and test pins at the south edge of the south-east corridor.
set pins_samples {smp_i* smp_q* smp_valid}
set pins_clock {clk rst_n}
set pins_north [concat $pins_samples $pins_clock]
set pins_west {tap_data* tap_valid tap_last tap_ready sd_in*}
set pins_east {sd_out*}
set pins_south {pclk presetn apb_* irq test_mode scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail}
set pin_list [file join [file dirname [info script]] pins.txt]
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_clearance 40.0
set clock_pin_span 80.0

# Routing tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
# The last chain holds the pclk registers and the others share the clk registers evenly.
set scan_chains 16
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Power grid
# Metal1 rails follow the rows. TopMetal1 carries the supply north to south from the tap sites, and
# Metal5 spreads it east to west, dense over the macro tiers and sparse over the lane band, whose
# Metal5 tracks carry the bus and the lane broadcast. The Metal5 pitches are whole row pairs
# (7.56 um), so that every strap stays on a rail of its own net. Metal5 straps are 3 um wide, because
# TopVia1 needs 0.42 um of TopMetal1 around each cut: a 2 um strap takes one row of cuts where the
# TopMetal1 strap crosses it, and a 3 um strap takes three.
set rail_width 0.44
set strap_top_width 6.0
set strap_top_pitch 60.0
set strap_top_offset 15.0
set strap_m5_width 3.0
set strap_m5_dense_pitch 22.68
set strap_m5_sparse_pitch 90.72
set macro_m5_width 3.0
set macro_m5_pitch 12.0

# Supply taps on TopMetal1, as fractions of the die width
# The south taps stand in the west and east corridors, over standard-cell rows and the dense Metal5
# band. Over the bank row that lines the south edge, a pad's current reached the grid only through
# the SRAM straps and the banks' own Metal4 supply pins, which it overloaded.
set taps_north {0.1667 0.5 0.8333}
set taps_south {0.064 0.936}
set tap_pad_size 30.0
set tap_pad_clearance 10.0

# Placement
set place_density 0.60
set place_routability 0

# Port registers
# The registers behind these ports, and the reset synchronizers beside their reset pins, are placed
# before global placement. Each takes 1.25 times its width of row, which leaves room beside it for
# the port buffer, repeaters and hold cells. The target is 150 um from every pin that it serves.
set port_register_ports {smp_* tap_* sd_in* sd_out* apb_* irq mbist_done mbist_fail}
# Each reset synchronizer is named with its register count. The core's has a second pair, which clears
# the output ports at a clock edge; the APB reset's pair of that kind has no load and is removed.
set port_reset_syncs {rst_n u_core_reset.* 4 presetn u_apb_reset.* 2}
set port_register_spacing 1.25
set port_register_reach 150.0
set max_displacement 500

# Port buffers and fanout trees
# Case analysis holds the test controls, so the port buffering leaves them out. Resets and test
# controls get trees of their own, with a buffer size by the span of the loads it drives.
set case_ports {test_mode scan_en mbist_en}
set port_buffer sg13g2_buf_8
set tree_fanout 8
set tree_buffers {0 sg13g2_buf_4 120 sg13g2_buf_8 500 sg13g2_buf_16}
set tree_reach 800.0

# Clock tree
# The builder makes one tree for both clocks through the register gates, with the library's
# strongest buffer at the root. Its leaf clusters keep to a span, so that no leaf wire slows the edge
# at its registers. A planned trunk with a balance of delay cells cost 4.2 ns of insertion, 0.4 ns of
# spread and 1,665 hold cells at this stage on release 2.0's RTL, against 2.2 ns, 0.22 ns and 270.
# No clock net may run longer than 600 um between cells, and the weak sg13g2_buf_2 is left out: with
# the port registers at their pins, nets of up to 2.8 mm and a buf_2 on 706 um set 0.53 ns of slew at
# gates. The leaves aim at 0.10 ns at the registers, what the library's own aim gave before.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_span 100.0
set clock_max_skew 0.1
set clock_buffer_distance 600.0
set clock_max_slew 0.10

# Register gate split
# A register gate whose registers spread over more than this half perimeter after placement is split
# into copies, one for each cluster, each serving at least the number of registers given. At 400 um
# dense groups split into up to 39 copies (572 on the compact outline) and the tree grew a third
# deeper, so only groups drawn apart are split.
set clock_gate_split_span 1200.0
set clock_gate_split_least 4

# SRAM clock lead
# Each SRAM gate hangs on the built tree so that its clock pins sit the advance ahead of the
# registers' mean, for hold into the SRAM. The hold check sees less lead than is built, because the
# derates act on the clock path that the SRAM and its registers do not share. A lead 1 ps too large
# costs as much as 1 um of distance to the net and one 1 ps too small as 5 um, because the global
# route's delay cells can take back a lead but not add one, and a gate hung far away drags a trunk net
# across the core (1.3 mm and 0.68 ns of slew on the compact outline at 5 um both ways). The gate's own
# delay is taken as 0.35 ns until the second pass measures it.
set sram_clock_advance 0.8
set sram_lead_weight 1000.0
set sram_late_weight 5000.0
set sram_gate_delay 0.35
set sram_lead_buffer sg13g2_buf_16
set sram_lead_reach 300.0

# Clock balance on routed wires
# Delay cells in front of an SRAM gate set its lead again on routed wires, in a few rounds at most.
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.32 sg13g2_buf_2 0.14}
set clock_balance_tolerance 0.05
set clock_balance_rounds 4

# Setup margin before routing
# The stages time as sign-off does, so the clock-tree and global-route repairs aim at the +0.30 ns
# that sign-off must read at slow. Aimed at 0.15 ns, global route left -0.59 ns on long nets that the
# routed ECO, which only sizes, could take no further than +0.19 ns.
set repair_setup_margin 0.3

# After the global route's repair, its cells are legalized and routed again. On the compact outline
# with the port registers by their pins, that took the repair's +0.36 ns to -1.23 ns at slow, so a
# second round repairs on the new routes where the first fell short.
set groute_repair_rounds 2

# The clock tree is evened out on the global routes to 0.30 ns of register skew at slow, which leaves
# 0.10 ns of the compact outline's 0.40 ns for the detailed routes and the timing ECO.
set clock_even_skew 0.30

# Timing ECO
# The routed block's hold is repaired to a margin on the extracted wires. The margin shrinks by
# about a quarter when the touched nets are routed again.
set eco_hold_margin 0.06

# Routing
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.15 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Level
# The compact outline's settings follow those of the full outline and replace what differs.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
    source $::env(FLOW_LEVEL_SETTINGS)
}

# Local overrides for trial runs
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
