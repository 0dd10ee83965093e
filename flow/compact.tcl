# Compact outline settings

# Floorplan outline
# The slot is 1.5 wide to 1 tall and at most 2,634,735 um2, 80% of the full outline. With the core
# 7.56 um (2 rows) inside the die, 346 rows give a core 1,307.88 um tall and a die 1,323.00 um tall;
# the die is then 1,984.50 um wide, whose core holds 4,100 sites (1,968.00 um). The die comes to
# 2,625,494 um2 and the core to 2,573,908 um2, which puts the starting utilization at 65.3%.
set die_width 1984.50
set die_height 1323.00
set target_utilization 65.3

# Floorplan tiers
# The macro tiers keep the full outline's stacks, so the lane band takes the 198 um that remain and the
# corridors beside the slice rows shrink to 149.5 um.

# Pins by side
# The same sides and order as the full outline, from a list derived from its list.
set pin_list [file join [file dirname [info script]] pins_compact.txt]

# Supply taps on TopMetal1, as fractions of the die width
# Each south pair stands in its corridor: VDD on the strap at 113.16 um and VSS at 23.16 um in the
# west, VDD at 1,853.16 um and VSS at 1,943.16 um in the east. The north corner taps stay over the
# corners beside the header store, whose ends lie at 375.7 and 1,608.6 um with their halo.
set taps_north {0.12 0.5 0.87}
set taps_south {0.057 0.94}

# Placement
# The placer's target sits 3 points over the 60.2% of the free rows that the cells fill. At 0.70 it
# packed the corridors and the slice channels' mouths, and the trial route overflowed twice as much.
set place_density 0.63

# SRAM clock leads
# The compact outline's SRAM gates hang on their tree nets without lead buffers. On release 3.1's
# placement the buffers took its global-route setup from +0.385 to +0.187 ns and its register skew
# from 0.441 to 0.475 ns, where the full outline gained (skew 0.429 to 0.351 ns, clock slew 0.313 to
# 0.258 ns).
set sram_lead_buffer ""
