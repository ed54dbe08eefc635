# Simulator commands of the scan shift and reset simulations
# {files} and {top} are filled in by the scripts, which run the command in their work folder.

POPPY ?= poppy
DFT_THREADS ?= 4

# Gate level from X with the kit's cell models, paths and timing checks off
SCAN_SIM = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(DFT_THREADS) -f {files} --top {top}

# RTL in four states from X
RESET_SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(DFT_THREADS) --seed 1 -f {files} --top {top}

# Netlists from X with the kit's cell models, paths and timing checks off
RESET_NETLIST_SIM = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(DFT_THREADS) --seed 1 -f {files} --top {top}
