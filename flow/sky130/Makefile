# sky130hd reference build, run from the project's root:
#   make -f flow/sky130/Makefile reference

FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(CURDIR)/build/sky130
RESULTS = $(WORK)/results/sky130hd/eqrx/base
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sky130/config.mk WORK_HOME=$(WORK)

.PHONY: reference synth synth-timing design mapping wrappers signoff-bench signoff-gatesim clean FORCE

reference: signoff-gatesim

synth: designs/eqrx_sky130.json $(WORK)/sources.sha256
	$(orfs) synth

# design description, regenerated from design.json
designs/eqrx_sky130.json: design.json flow/sky130/reference_design.py
	python3 flow/sky130/reference_design.py

# The digest is rewritten only when a source's content or the file list
# changes, and synthesis depends on it rather than on the files' dates.
$(WORK)/sources.sha256: designs/eqrx_sky130.json FORCE
	mkdir -p $(WORK)
	python3 flow/sky130/reference_design.py --digest > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

signoff-bench: designs/eqrx_sky130.json
	signoff run signoff/eqrx_sky130.toml --only design,bench -j 4 --out $(WORK)/signoff-bench

# The reference has no layout, so the final netlist's item stands in the
# pending list.
signoff-gatesim: synth
	signoff run signoff/eqrx_sky130.toml --only design,gatesim -j 4 --out $(WORK)/signoff-gatesim

# setup estimate on the synthesized netlist
synth-timing: synth
	mkdir -p $(WORK)/timing
	for corner in $(CORNERS); do \
		CORNER=$$corner NETLIST=$(RESULTS)/1_2_yosys.v \
			sta -no_init -no_splash -threads 4 -exit flow/sky130/synth_timing.tcl > $(WORK)/timing/$$corner.log || exit 1; \
		grep -A 8 "^corner" $(WORK)/timing/$$corner.log; \
	done

clean:
	rm -rf $(WORK)
