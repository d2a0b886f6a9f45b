# ------------------------------------------------------------------
# equivalence.mk    Equivalence checker of netlists against the RTL
# ------------------------------------------------------------------

EQ_THREADS  ?= 8
EQ_BUDGET_S ?= 3600

export EQ_CLOCKS EQ_CONSTANTS EQ_REMOVE_PORTS EQ_THREADS EQ_BUDGET_S EQ_GOLDEN

# $(EQ_RUN) NETLIST FOLDER [HINTS]: the reference is written from the RTL
# with the slow libraries, and the macros are compared at their pins, or
# is the netlist EQ_GOLDEN.
EQ_RUN = tools/eqcheck.sh

# $(EQ_RESET_RUN) NETLIST FOLDER SOURCES..: from the reset EQ_RESET, held
# for EQ_RESET_CYCLES, with registers free
EQ_RESET_RUN = tools/eqcheck_reset.sh
