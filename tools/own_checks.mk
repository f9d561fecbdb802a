# ---------------------------------------------------------------------------
# own_checks.mk   simulator commands of the own checks
# ---------------------------------------------------------------------------

# The checks fill in {sources}, {top} and {seed} (and {activity}, {from_tick}
# and {to_tick}) themselves, so that they never name the simulator. Layout
# databases are read with the commands of pnr.mk.

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

OWN_SIM_MODELS = -nospecify $(foreach define,$(BENCH_DEFINES),-D$(define)) $(KIT_CELL_MODEL) $(KIT_SRAM_MODEL)

# Four states, every register and memory unknown at the start
OWN_SIM_UNKNOWN = poppy sim --threads $(THREADS) $(OWN_SIM_MODELS) {sources} --top {top} --seed {seed}

# Cell flops drawn at random at the start
OWN_SIM_RANDOM = poppy sim --threads $(THREADS) $(OWN_SIM_MODELS) -initreg random:{seed} \
                 {sources} --top {top} --seed {seed}

# ---------------------------------------------------------------------------
# Idle power
# ---------------------------------------------------------------------------

# One thread a run, whatever THREADS is. More threads gain these runs a fifth
# at most on an idle machine, and two activity runs side by side, each with
# THREADS threads, stall on their own threads once other jobs take the cores.
OWN_SIM_POWER_THREADS = 1

# Workload run, in four states as OWN_SIM_UNKNOWN
OWN_SIM_WORKLOAD = poppy sim --threads $(OWN_SIM_POWER_THREADS) $(OWN_SIM_MODELS) {sources} --top {top} \
                   --seed {seed}

# Switching activity of the block as SAIF, from one tick to another. The run
# is cut at {to_tick}, so the bench does not reach its verdict.
OWN_SIM_TICK_NS  = 0.01
OWN_SIM_ACTIVITY = poppy sim --threads $(OWN_SIM_POWER_THREADS) $(OWN_SIM_MODELS) {sources} --top {top} \
                   --seed {seed} --activity {activity} --activity-scope {scope} \
                   --activity-from {from_tick} -timeout {to_tick}
