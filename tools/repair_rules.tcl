# Hold repair options of the layout tool

# Repair only the hold paths under the margin
# By default the repair also pads paths that already meet hold, which put some 3,000 cells on scan
# inputs that met without them.
set hold_repair_options {-hold_missed_only}
