# the simulator's command line, which the scripts of scripts/sim_checks.mk call

SIMULATE := tools/simulate
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
export SIM_THREADS SIM_TIMEOUT
