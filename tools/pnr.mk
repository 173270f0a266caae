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

# The top's clock tree may skew registers where a data path gains by it: the
# receive broadcast from the band centre to the outer slices needs it
PNR_TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -useful_skew 80
