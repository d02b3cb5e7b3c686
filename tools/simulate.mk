# GATE-LEVEL SIMULATION
# $(call gate_simulate,FILELIST,TOP,LOG,DEFINES,PLUSARGS) compiles and runs one netlist
# testbench in four states, with every register and memory starting at X. FILELIST names
# one source a line. The cell models' specify blocks are off, so only the models' own
# primitive delays remain. A run cut off after GATE_TIMEOUT seconds exits with 124.
GATE_THREADS ?= 4
GATE_TIMEOUT ?= 3600

gate_simulate = timeout $(GATE_TIMEOUT) $(POPPY) sim -nospecify --timescale 1ns/1ps \
  --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) $(addprefix +define+,$(4)) \
  -f $(1) --top $(2) $(5) > $(3) 2>&1

# RTL SIMULATION
# $(call rtl_simulate,FILELIST,TOP,LOG,PLUSARGS,LIBRARIES) compiles and runs the RTL testbench
# on one thread, so that a seed repeats exactly. LIBRARIES are read for the cells that the RTL
# instantiates (the clock gate). A run cut off after RTL_TIMEOUT seconds exits with 124.
RTL_TIMEOUT ?= 900

rtl_simulate = timeout $(RTL_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 \
  -f $(1) $(addprefix -v ,$(5)) --top $(2) $(4) > $(3) 2>&1
