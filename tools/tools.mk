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

# simulation, with the kit's cell and memory models
SIM := poppy
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify -DFUNCTIONAL $(SIM_MODELS)
SIM_VERSION = $(shell $(SIM) --version)
# one thread a run, for many runs side by side
SIM_RUN_ONE = $(SIM) sim --threads 1 --build-threads 1 -nospecify -DFUNCTIONAL $(SIM_MODELS)
# a start state of the design drawn at random from seed SEED, in two states
SIM_RANDOM_START = --two-state=random:SEED --two-state-module $(TOP)

# equivalence
EQUIV := eqcheck
EQUIV_RUN = tools/equiv.sh
EQUIV_VERSION = $(shell $(EQUIV) --version) $(shell $(SYNTH) --version)
