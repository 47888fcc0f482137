FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= $(CURDIR)/design.json

# The layout: strip (the 4:1 strip of the base) or 2to1 (the derivative),
# each with its settings in flow/layouts/ and a build folder of its own.
LAYOUT ?= strip
layout_setting = $(shell sed -n 's/^export $(1) = //p' flow/layouts/$(LAYOUT).mk)
WORK ?= $(CURDIR)/build/$(if $(filter strip,$(LAYOUT)),flow,flow_$(LAYOUT))
RESULTS = $(WORK)/results/ihp-sg13g2/eqrx/base

# ORFS keeps one database per stage under WORK and reruns a stage when its
# inputs or hooks change (flow/config.mk).
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) DESIGN_JSON=$(DESIGN_JSON) LAYOUT=$(LAYOUT)

.PHONY: all test model-test function eco-source eco-model-test eco-synth synth floorplan place cts route final eco handoff handoff-views flow-gpl check-floorplan ci-flow signoff checks checks-selftest clean-flow

all: final

# Flow stages. A derivative starts from the base's synthesized netlist: the
# base is synthesized first, and its synthesis results are copied into the
# derivative's build with their dates, so that ORFS finds them up to date
# there exactly when they are in the base's build.
ifeq ($(LAYOUT),strip)
base_netlist =
else
base_netlist = base-netlist
endif
BASE_WORK = $(CURDIR)/build/flow
BASE_SYNTH = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt mem.json

.PHONY: base-netlist
base-netlist:
	$(MAKE) --no-print-directory synth LAYOUT=strip WORK=$(BASE_WORK)
	mkdir -p $(RESULTS)
	cp -p $(BASE_WORK)/verilog_files.txt $(WORK)/verilog_files.txt
	for file in $(BASE_SYNTH); do cp -p $(BASE_WORK)/results/ihp-sg13g2/eqrx/base/$$file $(RESULTS)/$$file || exit 1; done

synth: $(base_netlist)
	$(orfs) synth

floorplan: $(base_netlist)
	$(orfs) floorplan

place: $(base_netlist)
	$(orfs) place

cts: $(base_netlist)
	$(orfs) cts

route: $(base_netlist)
	$(orfs) route

final: $(base_netlist)
	$(orfs) finish

# Timing and electrical repair on the routed layout, written as the flow
# variant eco (flow/eco.tcl). It extracts the layout with the kit's rules,
# repairs, reroutes and extracts again, for up to ECO_ROUNDS rounds.
# Two builds of release 1.1 with 8 ECO threads reached the same layout, and
# its release was built so; the stage is not known to repeat at another
# thread count, so 8 is the default.
ECO_THREADS ?= 8
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/eqrx/eco

# Shortest run of rebuffer cells on a failing path that a round bypasses
# before its repair. On the strip's first build of the mended netlist the
# carrier loop's eight failing paths kept five single and paired rebuffer
# cells each, so its rounds take runs of one. The derivative keeps three.
# It is set here, not in flow/layouts/, whose files are inputs of the
# floorplan stage.
ECO_CHAIN_SHORTEST = $(if $(filter strip,$(LAYOUT)),1,3)
# ECO_AREA_RECOVERY=1 runs the area recovery of flow/area.tcl again in the
# first round, on the extracted layout. It is off by default, since the
# global routing stage already recovers (flow/recover.tcl). Each downsized
# cell's nets lose their wires, and on the strip of main's flow, with the
# leaf step at 0.125 ns, the second extraction read 0.85 ns short of setup
# (runs, "Core fill"). make does not see a change of the setting: remove
# the stage's results to rebuild it.
ECO_AREA_RECOVERY ?= 0
# With the recovery, ECO_LEAF_TRANSITION (ns at slow, 0 for none) also steps
# the clock leaves down to that transition at their loads (flow/area.tcl).
ECO_LEAF_TRANSITION ?= 0
eco_orfs = ECO_ODB=$(RESULTS)/6_final.odb ECO_CHAIN_SHORTEST=$(ECO_CHAIN_SHORTEST) ECO_AREA_RECOVERY=$(ECO_AREA_RECOVERY) ECO_LEAF_TRANSITION=$(ECO_LEAF_TRANSITION) $(orfs) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)

eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# ORFS merges the base GDS again on every call of its finish target, so the
# stage depends on the routed database, which is rewritten only when it changes.
$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/eco.tcl flow/area.tcl flow/eco_route.tcl flow/wires.tcl flow/buffer_chains.tcl flow/extract.tcl flow/setrc.tcl
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(eco_orfs) do-6_report do-gds

# Hand-off views of a signed-off layout: GDS, netlist, parasitics of each
# extraction corner, an abstract LEF, a Liberty model for each corner
# (scripts/flow/views.tcl) and standalone constraints. Each model is written
# in a session of its own, because with both corners loaded the fast model
# takes the slow clock-to-output delays. The constraints are one file for
# each grade's functional mode, the shift mode and each corner, with plain
# port delays in place of the reference pins of at_mean_arrival
# (scripts/flow/handoff_sdc.tcl); check-handoff-sdc reads them from the
# hand-off folder alone and holds them to the project's constraints on the
# layout. make handoff writes the views of both layouts.
HANDOFF = build/handoff$(if $(filter strip,$(LAYOUT)),,_$(LAYOUT))
HANDOFF_RESULTS = $(ECO_RESULTS)
HANDOFF_LAYOUT = eqrx$(if $(filter strip,$(LAYOUT)),,_$(LAYOUT))
HANDOFF_GRADES = $(call layout_setting,LAYOUT_GRADES)
HANDOFF_SPEF_SLOW = $(HANDOFF_RESULTS)/6_final_slow.spef
HANDOFF_SPEF_FAST = $(HANDOFF_RESULTS)/6_final_fast.spef
HANDOFF_INPUTS = $(addprefix $(HANDOFF_RESULTS)/,6_final.odb 6_final.gds) $(HANDOFF_SPEF_SLOW) $(HANDOFF_SPEF_FAST)
HANDOFF_SDC = $(foreach mode,$(addprefix func_,$(HANDOFF_GRADES)) shift,$(foreach corner,slow fast,sdc/$(HANDOFF_LAYOUT)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = eqrx.gds eqrx.v eqrx_slow_maxrc.spef eqrx_fast_minrc.spef eqrx.lef eqrx_slow.lib eqrx_fast.lib $(HANDOFF_SDC)
views = FLOW_HOME=$(FLOW_HOME) ODB=$(HANDOFF_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 3 -exit scripts/flow/views.tcl
handoff_sdc = LAYOUT=$(HANDOFF_LAYOUT) GRADES="$(HANDOFF_GRADES)" ODB=$(HANDOFF_RESULTS)/6_final.odb \
	SPEF_SLOW=$(HANDOFF_SPEF_SLOW) SPEF_FAST=$(HANDOFF_SPEF_FAST) OUT=$(HANDOFF)/sdc \
	openroad -no_init -no_splash -exit scripts/flow/handoff_sdc.tcl
.PHONY: handoff-layout check-handoff-sdc

handoff:
	$(MAKE) --no-print-directory handoff-layout LAYOUT=strip
	$(MAKE) --no-print-directory handoff-layout LAYOUT=2to1

handoff-layout: eco
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "handoff: missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/eqrx.gds
	VIEW=netlist OUT=$(HANDOFF)/eqrx.v $(views)
	cp $(HANDOFF_SPEF_SLOW) $(HANDOFF)/eqrx_slow_maxrc.spef
	cp $(HANDOFF_SPEF_FAST) $(HANDOFF)/eqrx_fast_minrc.spef
	$(handoff_sdc)
	VIEW=lef OUT=$(HANDOFF)/eqrx.lef $(views)
	VIEW=slow SPEF=$(HANDOFF_SPEF_SLOW) OUT=$(HANDOFF)/eqrx_slow.lib $(views)
	VIEW=fast SPEF=$(HANDOFF_SPEF_FAST) OUT=$(HANDOFF)/eqrx_fast.lib $(views)
	for file in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$file || { echo "handoff: $$file not written"; exit 1; }; done
	$(MAKE) --no-print-directory check-handoff-sdc

check-handoff-sdc:
	CHECK_HANDOFF=$(HANDOFF) CHECK_LAYOUT=$(HANDOFF_LAYOUT) CHECK_GRADES="$(HANDOFF_GRADES)" \
	  CHECK_ODB=$(HANDOFF_RESULTS)/6_final.odb CHECK_SPEF_SLOW=$(HANDOFF_SPEF_SLOW) CHECK_SPEF_FAST=$(HANDOFF_SPEF_FAST) \
	  openroad -no_init -no_splash -exit scripts/checks/handoff_sdc.tcl

# through global placement, for CI
flow-gpl: $(base_netlist)
	$(orfs) 3_3_place_gp

floorplan_check = openroad -python -no_splash -exit scripts/flow/check_floorplan.py --layout $(LAYOUT) \
	--limits signoff/$(firstword $(SIGNOFF_CONFIGS)).limits.toml

check-floorplan: flow-gpl
	$(floorplan_check) --odb $(RESULTS)/3_3_place_gp.odb

ci-flow:
	scripts/flow/ci_flow.sh

# the test command of CI
test: model-test unit-tests function check-assertions ci-flow checks-selftest

model-test:
	python3 -m pytest -q model

# unit testbenches of tests/units, built with Verilator (UNITS=NAME runs one)
UNITS ?=
UNIT_WORK ?= build/units
.PHONY: unit-tests

unit-tests:
	UNIT_WORK=$(UNIT_WORK) tests/units/run.sh $(UNITS)

function: check-designs
	signoff run signoff/eqrx.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run signoff/eqrx_150.toml -j 8 --only lock,design,bench --out build/signoff/function_150
	signoff run signoff/eqrx_2to1_150.toml -j 8 --only lock,design,bench --out build/signoff/function_2to1_150

# designs/eqrx_150.json is design.json at the periods of the 150 MHz grade
designs:
	python3 scripts/flow/grade_design.py

check-designs:
	python3 scripts/flow/grade_design.py --check

# A metal-only change on the signed-off layout, named by CHANGE: its RTL,
# model and bench are patches in eco/CHANGE/ that eco-source applies to a
# copy made afresh each time, with a design file that points into it
# (eco/CHANGE/bench.json, a "plusargs" list of at most 12 runs, is taken when
# present). eco/CHANGE/map.tcl maps the change onto spare cells, its nets
# are routed with every other net held as it is (flow/eco_route.tcl), and
# the flow's report and GDS steps write the variant CHANGE. Spares at whose
# pins a route breaks the antenna rule are kept out of a new mapping
# (flow/eco_map_route.sh).
CHANGE ?=
CHANGE_COPY = build/eco/$(CHANGE)
CHANGE_FOLDERS = rtl model tb tests
CHANGE_PATCHES = $(wildcard eco/$(CHANGE)/*.patch)
CHANGE_RESULTS = $(WORK)/results/ihp-sg13g2/eqrx/$(CHANGE)
CHANGE_LOGS = $(WORK)/logs/ihp-sg13g2/eqrx/$(CHANGE)
CHANGE_NETS = $(CHANGE_RESULTS)/6_0_changed_nets.txt
change_orfs = $(orfs) FLOW_VARIANT=$(CHANGE) NUM_CORES=$(ECO_THREADS)

.PHONY: designs check-designs change-name change check-eco-wiring

change-name:
	@test -n "$(CHANGE)" -a -f eco/$(CHANGE)/map.tcl || { echo "CHANGE must name a folder of eco/ with a map.tcl"; exit 1; }

eco-source: change-name
	rm -rf $(CHANGE_COPY)/src $(CHANGE_COPY)/design.json
	mkdir -p $(CHANGE_COPY)/src
	cp -r $(CHANGE_FOLDERS) design.json $(CHANGE_COPY)/src/
	for file in $(CHANGE_PATCHES); do patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(CHANGE_COPY)/src < $$file || exit 1; done
	python3 scripts/eco/source.py --copy $(CHANGE_COPY)/src --folders $(CHANGE_FOLDERS) --bench eco/$(CHANGE)/bench.json --out $(CHANGE_COPY)/design.json

eco-model-test: eco-source
	python3 -m pytest -q $(CHANGE_COPY)/src/model

# synthesis of the patched copy, the reference for the change's equivalence
eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(CURDIR)/$(CHANGE_COPY)/design.json WORK=$(CURDIR)/$(CHANGE_COPY)/flow

change: change-name eco
	rm -rf $(CHANGE_RESULTS) $(CHANGE_LOGS)
	mkdir -p $(CHANGE_RESULTS) $(CHANGE_LOGS)
	flow/eco_map_route.sh $(CHANGE_RESULTS) $(CHANGE_LOGS) eco/$(CHANGE)/map.tcl $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_1_fill.sdc $(change_orfs)
	$(change_orfs) do-6_report do-gds

# the change's wiring held to the base's outside the change's nets
check-eco-wiring: change-name
	openroad -python -no_init -no_splash -exit scripts/checks/eco_wiring.py --base $(ECO_RESULTS)/6_final.odb \
	  --eco $(CHANGE_RESULTS)/6_final.odb --nets $(CHANGE_NETS) $(CHANGE_RESULTS)/6_0_neighbour_nets.txt

# Each grade of the layout (LAYOUT_CONFIGS in its settings) is signed off
# side by side (SIGNOFF_CORES each), then the checks that the signoff command
# does not make. SIGNOFF_ARGS=--record writes the configurations' rows of
# runs/signoff.csv. The verdicts wait in a status file, so that the line that
# calls make for the checks holds nothing else: make -n runs such a line.
SIGNOFF_CONFIGS = $(call layout_setting,LAYOUT_CONFIGS)
SIGNOFF_CORES ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_STATUS = build/signoff/$(LAYOUT).status
.PHONY: signoff-status

signoff: eco
	mkdir -p build/signoff
	status=0; pids=; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat build/signoff/$$config.log; done; \
	echo $$status > $(SIGNOFF_STATUS)
	$(MAKE) -k checks signoff-status

signoff-status:
	test "$$(cat $(SIGNOFF_STATUS))" = 0

CHECK_MODES = $(call layout_setting,LAYOUT_CHECK_MODES)

CHECKS = check-assertions check-xprop check-xprop-final check-scan check-clock-slew check-tm2 check-floorplan-final
.PHONY: $(CHECKS)

# every check runs, and any failure fails the target
checks: $(CHECKS)

check-assertions:
	python3 scripts/checks/assertions.py

check-xprop:
	python3 scripts/checks/xprop_reset.py

check-xprop-final:
	python3 scripts/checks/xprop_reset.py --netlist $(ECO_RESULTS)/6_final.v --work build/checks/xprop_final

check-scan:
	python3 scripts/checks/scan_shift.py $(ECO_RESULTS)/6_final.v --log $(WORK)/logs/ihp-sg13g2/eqrx/base/3_4_place_resized.log

CHECK_SPEF_SLOW = $(ECO_RESULTS)/6_final_slow.spef
CHECK_SPEF_FAST = $(ECO_RESULTS)/6_final_fast.spef

check-clock-slew:
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
	  CHECK_MODES="$(CHECK_MODES)" openroad -no_init -exit scripts/checks/clock_slew.tcl

check-tm2:
	$${PYTHON_EXE:-python3} scripts/checks/tm2_spacing.py $(ECO_RESULTS)/6_final.gds

# the floorplan's bounds, regions included, on the final layout
check-floorplan-final:
	$(floorplan_check) --odb $(ECO_RESULTS)/6_final.odb

checks-selftest:
	tests/cases/checks/selftest.sh

clean-flow:
	rm -rf $(WORK)
