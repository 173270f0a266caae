# Place and route: laypnr runs the open flow's stage scripts
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

# The flow's own name for the place-and-route executable
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# One session on a script
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# The top's repairs may spend more area on period than the default price:
# its band has several times its cells' area free
PNR_TOP_ENV = PNR_AREA_PER_PERIOD=20

# The top's clock tree balances every register: the port budgets count from
# the registers' mean arrival, which a skewed tree (80 ps of useful skew
# before the link buffer's head register) left between two groups 87 ps apart
PNR_TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets

# Effort of the top's closing ECO passes on the routed layout (mk/top.mk)
PNR_ECO_ENV = PNR_EFFORT=high PNR_AREA_PER_PERIOD=20
