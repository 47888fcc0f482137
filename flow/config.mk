export DESIGN_NAME = eqrx
export DESIGN_NICKNAME = eqrx
export PLATFORM = ihp-sg13g2

root := $(abspath $(dir $(DESIGN_CONFIG))..)
flow := $(root)/flow

# sources, from the design description
DESIGN_JSON ?= $(root)/design.json
export VERILOG_FILES = $(addprefix $(root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang

# The flow repairs against its own constraints, which leave the scan enable
# free. The same file is read again once the clock tree is built.
export SDC_FILE = $(root)/constraints/repair/eqrx.sdc
export EQRX_SDC = $(SDC_FILE)

# memories
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macros := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(sram)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(macros),$(sram)/gds/$(macro).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(macros),$(sram)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(macros),$(sram)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics for the estimates, fitted to the extraction that sign-off
# makes with the kit's rules (slow with maximum RC, fast with minimum RC);
# the platform's values were 5 times too resistive and up to 2 times too
# light on Metal5.
export LAYER_PARASITICS_FILE = $(flow)/setrc.tcl

# Runs. Results repeat exactly only at a fixed thread count, and the
# signed-off layout was built at these.
export NUM_CORES = 8
export OR_SEED = 7

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
# Multipliers are mapped to radix-4 Booth rows. With the generic array the
# filter products of taps 0 and 1 missed by 0.5 to 0.6 ns after placement at
# 150 MHz, every failing path starting at the sample's sign bit.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# the core period of the 150 MHz grade, at which the layout is closed
export ABC_CLOCK_PERIOD_IN_PS = 6666

# Floorplan. The outline, the SRAM rows, the region plan and the clock
# wire table are the layout's own (flow/layouts/LAYOUT.mk).
LAYOUT ?= strip
include $(flow)/layouts/$(LAYOUT).mk
export MAKE_TRACKS = $(flow)/tracks.tcl
export FASTROUTE_TCL = $(flow)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(flow)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(flow)/macros.tcl
export POST_MACRO_PLACE_TCL = $(flow)/regions.tcl
export TAPCELL_TCL = $(flow)/rows.tcl
export PDN_TCL = $(flow)/pdn.tcl
export SRAM_KEEPOUT = 10
export MACRO_PLACE_HALO = $(SRAM_KEEPOUT) $(SRAM_KEEPOUT)

# Placement. Timing-driven global placement kept 11,000 buffers from its
# trial repairs, mostly on the survivor banks' 800 um data nets, and filled
# the equalizer region past legalizing, so repair is left to the resizer.
# The target density stays above the west end and equalizer region, which
# start near 59% full: at 0.60 the placer diverged (GPL-0307).
export PLACE_DENSITY = 0.65

# The sparse cells left outside the regions made the placer's top level
# oscillate and stop (GPL-0307), so its step is capped, as the tool advises.
# The placement without pins takes the cap only through the extra arguments.
export MAX_PLACE_STEP_COEF = 1.0
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef 1.0
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow)/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(flow)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(flow)/place.tcl
# Spare cells for metal-only changes join once global placement and its
# repair are done (flow/spares.tcl), ahead of legalizing.
export POST_RESIZE_TCL = $(flow)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(flow)/repair.tcl

# Repair margins. On a608713 the resizer left single-drive gates and flops on
# 50 to 430 fF, which sign-off found over the capacitance and slew limits and
# 1.2 ns slower than the flow's own estimate on one tap's filter product.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Clock tree. The trees are built by flow/clock_tree.tcl from the floorplan
# and the placement, and sized and balanced by flow/clock_balance.tcl once
# they are legal. The tree builder itself builds nothing.
export PRE_CTS_TCL = $(flow)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow)/cts.tcl
# The hold margin covers what hold slack loses from the flow's own
# parasitics to sign-off's extraction: 0.049 ns at fast, measured from
# global route to extraction on the closure build of 71e2c38.
export HOLD_SLACK_MARGIN = 0.08

# ECO on the routed layout (flow/eco.tcl): rounds of repair, each timed on a
# fresh extraction, and the hold margin on extracted parasitics. The stage
# lands on its margin (release 1.2 ended at +0.051 ns on 0.05), so the margin
# stands 10 ps above sign-off's floor of 0.05 ns.
export ECO_ROUNDS = 3
export ECO_HOLD_MARGIN = 0.06
export ECO_WIRE_SCALE = 1.3
export ECO_EXTRACT_TCL = $(flow)/extract.tcl

# Area recovery with the setup margin on the global routes, after their
# repair (flow/recover.tcl).
export POST_GLOBAL_ROUTE_TCL = $(flow)/recover.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Stage results depend on the hooks that made them, so a changed hook reruns
# its stage and everything after it.
# The design description also lists the bench, so synthesis follows a copy
# of its file list that is rewritten only when the list changes.
results := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
source_list := $(WORK_HOME)/verilog_files.txt
$(shell mkdir -p $(WORK_HOME) && echo "$(VERILOG_FILES)" | cmp -s - $(source_list) || echo "$(VERILOG_FILES)" > $(source_list))
$(results)/1_1_yosys_canonicalize.rtlil: $(source_list)
$(results)/1_synth.odb: $(wildcard $(root)/constraints/*/*.sdc) $(root)/constraints/grades.tcl
$(results)/2_1_floorplan.odb: $(flow)/floorplan.tcl $(flow)/area.tcl $(flow)/tracks.tcl $(flow)/fastroute.tcl $(flow)/setrc.tcl $(flow)/layouts/$(LAYOUT).mk
$(results)/2_2_floorplan_macro.odb: $(flow)/macros.tcl $(flow)/regions.tcl
$(results)/3_1_place_gp_skip_io.odb: $(flow)/scan.tcl
$(results)/3_2_place_iop.odb: $(flow)/pins.tcl
$(results)/3_3_place_gp.odb: $(flow)/place.tcl
$(results)/3_4_place_resized.odb: $(flow)/spares.tcl
$(results)/3_5_place_dp.odb: $(flow)/repair.tcl $(flow)/buffer_chains.tcl
$(results)/4_1_cts.odb: $(flow)/cts.tcl $(flow)/buffer_chains.tcl $(flow)/clock_tree.tcl $(flow)/clock_balance.tcl $(flow)/scan_order.tcl $(flow)/clock_wire.tcl $(CLOCK_WIRE_TABLE)
$(results)/5_1_grt.odb: $(flow)/recover.tcl $(flow)/area.tcl
