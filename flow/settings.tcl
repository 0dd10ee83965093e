# Layout settings by stage

# Kit
# The LEF views are those of the kit's layout platform, which the sign-off checks read too, and the
# kit's own where the platform has none (the 256x32 SRAM). Liberty comes from the kit, because the
# platform's SRAM views give A_DOUT a load limit of 6.4e-14 pF that no net can meet.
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
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set sram_masters {
    hs   RM_IHPSG13_1P_256x48_c2_bm_bist
    bank RM_IHPSG13_1P_64x64_c2_bm_bist
    slt  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set site CoreSite
set row_height 3.78
set site_width 0.48
set top_design saluda

# Floorplan outline
# The die is 1.5 wide to 1 tall and fixed at RTL freeze. It is sized for 52% utilization of the core by
# the standard cells after scan insertion plus the 786,290 um2 of SRAM. The first synthesis at 32 lanes
# gave 793,200 um2 of cells and 8,790 flops, and the scan flops add 14.5 um2 each, so the cells come to
# 920,800 um2 and the core to (786,290 + 920,800) / 0.52 = 3.283 mm2, which is 2,219 x 1,479 um.
set die_width 2245.32
set die_height 1496.88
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

# Pins by side
# The samples enter at the north-west corner beside the header store, the clock and reset at the
# north-east corner, and APB, interrupt and test pins at the south edge of the south-east corridor.
set pins_samples {smp_i* smp_q* smp_valid}
set pins_clock {clk rst_n}
set pins_north [concat $pins_samples $pins_clock]
set pins_west {tap_data* tap_valid tap_last tap_ready sd_in*}
set pins_east {sd_out*}
set pins_south {pclk presetn apb_* irq test_mode scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail}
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
# (7.56 um), so that every strap stays on a rail of its own net.
set rail_width 0.44
set strap_top_width 6.0
set strap_top_pitch 60.0
set strap_top_offset 15.0
set strap_m5_width 2.0
set strap_m5_dense_pitch 22.68
set strap_m5_sparse_pitch 90.72
set macro_m5_width 2.0
set macro_m5_pitch 12.0

# Supply taps on TopMetal1, as fractions of the die width
set taps_north {0.1667 0.5 0.8333}
set taps_south {0.25 0.75}
set tap_pad_length 10.0

# Placement
set place_density 0.60
set max_displacement 500

# Routing
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.15 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Local overrides for trial runs
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
