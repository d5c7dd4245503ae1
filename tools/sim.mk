# the simulator's command line, which scripts/sim_checks.mk calls

SIMULATOR = poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600

# $(call simulate,BENCH,FILES,PLUSARGS,LOG): four states from an unknown start, the SRAM models' functional view and no
# cell timing. A failed check, a compile error and the time-out all exit non-zero.
simulate = timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --threads $(SIM_THREADS) \
  --top $(1) $(2) $(3) > $(4) 2>&1

# $(call random_start,SEED,MODULE): every register of MODULE starts from a value drawn with SEED, for the bench's runs
# that ask for a random start state
random_start = --two-state=random:$(1) --two-state-module $(2)
