# Simulator runs of the scan shift and four-state checks

SIM_CHECK_THREADS = 2
SIM_CHECK_WALL_S = 1800

# The kit's cell models run in the simulator as they are, with their specify
# blocks off, because their zero path delays add nothing and their timing
# checks have no limits to test against.
SIM_KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_KIT_CELLS = $(SIM_KIT_MODELS)/sg13g2_udp.v $(SIM_KIT_MODELS)/sg13g2_stdcell.v

# Compile and run one bench: $(1) file list, $(2) top, $(3) seed, $(4) defines, $(5) include folders
sim_check_run = timeout $(SIM_CHECK_WALL_S) $(SIM_RUN) -f $(1) --top $(2) --seed $(3) -nospecify +define+FUNCTIONAL \
	$(foreach define,$(4),+define+$(define)) $(foreach folder,$(5),+incdir+$(folder)) \
	--threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS)
