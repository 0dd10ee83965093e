# Tool commands for the make flow

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Layout, which takes OpenROAD Tcl
PNR = laypnr -exit
PNR_VERSION = laypnr -version

# Pictures of a layout
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Extraction for the routed stages and the hand-off SPEF
# The layout tool's own extraction finds 2.2% more wire capacitance than sign-off's with the same rules,
# so the routed stages and the hand-off views take the open tool's, which sign-off runs.
EXTRACT = openroad -no_init -no_splash -exit

# Simulation
SIM = poppy sim

# Equivalence
EQUIV_REFERENCE = gatesyn ref
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck/rtl.yaml
EQUIV_RUN = sh tools/eqcheck/run.sh

# Wire estimates of the layout tool from the extraction rules
# The layout stages source this hook, in place of the platform's fitted wire values, where it is set.
PNR_WIRE_HOOK = tools/wire_rules.tcl

# Hold repair options of the layout tool
# The back-end stages source this hook, where it is set, and pass its options to every hold repair.
PNR_REPAIR_HOOK = tools/repair_rules.tcl

# Clock tree retuning of the layout tool
# The global-route stage sources this hook, where it is set, and evens out the clock tree on the
# global routes.
PNR_CLOCK_HOOK = tools/clock_rules.tcl
