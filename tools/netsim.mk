# Netlist simulation with Poppy and layout sessions of the measurements

NETSIM_THREADS ?= 2
MEASURE_THREADS ?= 4

# Kit models of the cells and SRAMs
NETSIM_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_KIT_FILES := $(NETSIM_CELL_DIR)/sg13g2_udp.v $(NETSIM_CELL_DIR)/sg13g2_stdcell.v \
	$(NETSIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(NETSIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(NETSIM_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(NETSIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Simulate netlists in four states from X, at zero delay. The cell models'
# specify blocks are left out, and the SRAM models' timing checks with them.
# Arguments: files, top modules, plusargs.
netsim = poppy sim -DFUNCTIONAL -nospecify --threads $(NETSIM_THREADS) --cache $(BUILD)/measure/netsim_cache \
	$(NETSIM_KIT_FILES) $(1) $(foreach top,$(2),--top $(top)) $(3)

# Layout sessions: estimates, flat timing and power
MEASURE_PNR = $(PNR_TOOL) -threads $(MEASURE_THREADS) -no_splash -exit
