export DESIGN_NAME = eqrx
export DESIGN_NICKNAME = eqrx
export PLATFORM = sky130hd

root := $(abspath $(dir $(DESIGN_CONFIG))../..)

# sources, from the reference design description
DESIGN_JSON ?= $(root)/designs/eqrx_sky130.json
export VERILOG_FILES = $(addprefix $(root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(root)/flow/sky130/eqrx.sdc

# memories
sram := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
macro := sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(sram)/lef/$(macro).lef
export ADDITIONAL_GDS = $(sram)/gds/$(macro).gds
export ADDITIONAL_LIBS = $(sram)/lib/$(macro)_TT_1p8V_25C.lib

# runs
export NUM_CORES = 4

# Synthesis, with the settings of the IHP build. The sky130hd platform's own
# adder map makes ripple chains of full adders, which missed 90 MHz by
# 9.1 ns at ss_100C_1v60 at synthesis, and the IHP platform has none.
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# the reference's own core period, where the IHP build gives its 150 MHz one
export ABC_CLOCK_PERIOD_IN_PS = 11111
# REMOVE_ABC_BUFFERS of the IHP build acts in the floorplan stage, which the
# reference never runs, so it is not set here.


# A changed file list, source content or setting reruns synthesis.
results := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(results)/1_1_yosys_canonicalize.rtlil: $(or $(wildcard $(WORK_HOME)/sources.sha256),$(DESIGN_JSON)) $(root)/flow/sky130/config.mk
$(results)/1_synth.odb: $(wildcard $(root)/constraints/func/*.sdc $(root)/flow/sky130/*.sdc)
