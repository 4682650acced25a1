# Tool commands of the SAFT build

# Synthesis: tools/synth.tcl OUTPUT_DIR THREADS SOURCES.., with SYNTH_TOP and SYNTH_DEFINES in the
# environment for a level other than saft
SYNTHESIZE = gatesyn tools/synth.tcl

# Router: runs one stage script, with a log of its own
ROUTE = laypnr -exit -no_splash -threads $(FLOW_THREADS) -log

# Equivalence check of a job file
EQUIVALENCE = eqcheck --config

# Pictures: OpenROAD's own viewer, since the router draws none
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Read-back of the hand-off views in OpenROAD, which writes none of them; takes a log and a script
OPEN_ROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log

# Sign-off
SIGNOFF = signoff

# Scan and reset simulations: four states, compiled and run at once from a file list
SIMULATE_FOUR_STATE = poppy sim --threads 4 --seed 1
SIMULATE_NETLIST = $(SIMULATE_FOUR_STATE) -nospecify

# Layout tools beside the router
# The router's command for the layers of single nets, which OpenROAD lacks; the layout scripts
# call it with a layer range and a list of nets.
export NET_LAYER_COMMAND = set_net_routing -layers
# KLayout in batch mode for the GDS merge
KLAYOUT = klayout -zz

# Synthesis of a metal-only patch onto the spare cells: tools/spare_map.tcl OUTPUT_DIR SOURCE LIBERTY [PERIOD]
MAP_SPARES = gatesyn tools/spare_map.tcl
