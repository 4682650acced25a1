# Tool commands of the SAFT build

# Synthesis: tools/synth.tcl OUTPUT_DIR THREADS SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Router: runs one stage script, with a log of its own
ROUTE = laypnr -exit -no_splash -threads $(THREADS) -log

# Equivalence check of a job file
EQUIVALENCE = eqcheck --config

# Pictures: OpenROAD's own viewer, since the router draws none
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Sign-off
SIGNOFF = signoff

# Scan and reset simulations: four states, compiled and run at once from a file list
SIMULATE_FOUR_STATE = poppy sim --threads 4 --seed 1
SIMULATE_NETLIST = $(SIMULATE_FOUR_STATE) -nospecify
