# sky130hd reference build, run from the project's root:
#   make -f flow/sky130/Makefile synth

FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(CURDIR)/build/sky130
RESULTS = $(WORK)/results/sky130hd/eqrx/base
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sky130/config.mk WORK_HOME=$(WORK)

.PHONY: synth design mapping wrappers signoff-bench signoff-gatesim clean

synth: design
	$(orfs) synth

design:
	python3 flow/sky130/reference_design.py --check

mapping:
	python3 scripts/macro_map.py --check

wrappers:
	mkdir -p $(WORK)/wrappers
	verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
		--top-module wrapper_tb -Mdir $(WORK)/wrappers/obj \
		flow/sky130/wrapper_tb.sv rtl/sky130/*.sv $(SRAM_MODEL) \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(WORK)/wrappers/build.log
	$(WORK)/wrappers/obj/Vwrapper_tb +verilator+rand+reset+2 > $(WORK)/wrappers/run.log
	grep -q "^WRAPPER PASS" $(WORK)/wrappers/run.log

signoff-bench:
	signoff run signoff/eqrx_sky130.toml --only design,bench --out $(WORK)/signoff-bench

signoff-gatesim: synth
	signoff run signoff/eqrx_sky130.toml --only gatesim --out $(WORK)/signoff-gatesim

clean:
	rm -rf $(WORK)
