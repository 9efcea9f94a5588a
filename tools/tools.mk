THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version)

# place and route
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
PNR_VERSION = $(shell $(PNR) --version)

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
SIM_VERSION = $(shell $(SIM) --version)

# equivalence
EQUIV := eqcheck
EQUIV_RUN = tools/equiv.sh
EQUIV_VERSION = $(shell $(EQUIV) --version) $(shell $(SYNTH) --version)
