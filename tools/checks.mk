# ------------------------------------------------------------------
# checks.mk    Simulator commands of the own checks
# ------------------------------------------------------------------

SIM_THREADS ?= 4

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------

# $(call four_state_sim,FILE_LIST,CELL_MODELS,SOURCES,TOP,SEED)
# Registers and memories start unknown. Kit cell models are read as a
# library, without their timing checks, so that only the cells in use are
# elaborated.
four_state_sim = poppy sim -f $(1) $(addprefix -v ,$(2)) -nospecify $(3) \
                 --top $(4) --seed $(5) --threads $(SIM_THREADS)
