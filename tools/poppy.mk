# Four-state simulation of the bench (Poppy); called as $(call FOUR_STATE_SIM,FILES.f,TOP,SEED,PLUSARGS)
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)

# A gate-level netlist in four states with the kit's cell models, timing off; $(call NETLIST_SIM,FILES.f,TOP,THREADS)
NETLIST_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads $(3) -nospecify
