# Simulator commands of the scan shift and reset checks, included by the Makefile after tools.mk

SIM_CHECK_THREADS := 4

# Gate netlists with the kit's cell models, untimed: $(SIM_NETLIST_RUN) -f FILE_LIST --top TOP
SIM_NETLIST_RUN = $(SIM_RUN) --threads $(SIM_CHECK_THREADS) -nospecify

# RTL in four states: $(SIM_RTL_RUN) -f FILE_LIST --top TOP
SIM_RTL_RUN = $(SIM_RUN) --threads $(SIM_CHECK_THREADS)
