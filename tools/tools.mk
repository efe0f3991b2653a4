# Simulator command lines used by the unit tests and the top-level scripts

# four-state simulation: file list, top module, plusargs
four_state_simulation = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 $(3)
