FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= $(CURDIR)/design.json
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/eqrx/base

# ORFS keeps one database per stage under WORK and reruns a stage when its
# inputs or hooks change (flow/config.mk).
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) DESIGN_JSON=$(DESIGN_JSON)

.PHONY: all test model-test function eco-source eco-model-test eco-synth iq-swap synth floorplan place cts route final eco handoff handoff-base handoff-views flow-gpl check-floorplan ci-flow signoff checks checks-selftest clean-flow

all: final

# flow stages
synth:
	$(orfs) synth

floorplan:
	$(orfs) floorplan

place:
	$(orfs) place

cts:
	$(orfs) cts

route:
	$(orfs) route

final:
	$(orfs) finish

# Timing and electrical repair on the routed layout, written as the flow
# variant eco (flow/eco.tcl). It extracts the layout with the kit's rules,
# repairs, reroutes and extracts again, for up to ECO_ROUNDS rounds.
# Two builds of release 1.1 with 8 ECO threads reached the same layout, and
# its release was built so; the stage is not known to repeat at another
# thread count, so 8 is the default.
ECO_THREADS ?= 8
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/eqrx/eco
eco_orfs = ECO_ODB=$(RESULTS)/6_final.odb $(orfs) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)

eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# ORFS merges the base GDS again on every call of its finish target, so the
# stage depends on the routed database, which is rewritten only when it changes.
$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/eco.tcl flow/extract.tcl flow/setrc.tcl
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(eco_orfs) do-6_report do-gds

# Hand-off views of the signed-off layout: GDS, netlist, parasitics of each
# extraction corner, the constraints by mode, an abstract LEF and a Liberty
# model for each corner (scripts/flow/views.tcl). Each model is written in a
# session of its own, because with both corners loaded the fast model takes
# the slow clock-to-output delays.
HANDOFF = build/handoff
HANDOFF_RESULTS = $(ECO_RESULTS)
HANDOFF_SPEF_SLOW = $(HANDOFF_RESULTS)/6_final_slow.spef
HANDOFF_SPEF_FAST = $(HANDOFF_RESULTS)/6_final_fast.spef
HANDOFF_INPUTS = $(addprefix $(HANDOFF_RESULTS)/,6_final.odb 6_final.gds 6_final.v) $(HANDOFF_SPEF_SLOW) $(HANDOFF_SPEF_FAST)
HANDOFF_VIEWS = eqrx.gds eqrx.v eqrx_slow_maxrc.spef eqrx_fast_minrc.spef eqrx.lef eqrx_slow.lib eqrx_fast.lib \
	sdc/func/eqrx.sdc sdc/shift/eqrx.sdc
views = FLOW_HOME=$(FLOW_HOME) ODB=$(HANDOFF_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 3 -exit scripts/flow/views.tcl

# Release 1.2 is the change's layout. Its views take sign-off's extraction
# of it, since its route writes no extraction of each corner.
handoff: iq-swap
	$(MAKE) --no-print-directory handoff-views HANDOFF_RESULTS=$(IQ_SWAP_RESULTS) \
	  HANDOFF_SPEF_SLOW=$(IQ_SWAP_SPEF)/slow_1p08V_125C.spef HANDOFF_SPEF_FAST=$(IQ_SWAP_SPEF)/fast_1p32V_m40C.spef

handoff-base: eco
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff_base

handoff-views:
	for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "handoff: missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/eqrx.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/eqrx.v
	cp $(HANDOFF_SPEF_SLOW) $(HANDOFF)/eqrx_slow_maxrc.spef
	cp $(HANDOFF_SPEF_FAST) $(HANDOFF)/eqrx_fast_minrc.spef
	cp -r constraints/func constraints/shift $(HANDOFF)/sdc/
	VIEW=lef OUT=$(HANDOFF)/eqrx.lef $(views)
	VIEW=slow SPEF=$(HANDOFF_SPEF_SLOW) OUT=$(HANDOFF)/eqrx_slow.lib $(views)
	VIEW=fast SPEF=$(HANDOFF_SPEF_FAST) OUT=$(HANDOFF)/eqrx_fast.lib $(views)
	for file in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$file || { echo "handoff: $$file not written"; exit 1; }; done

# through global placement, for CI
flow-gpl:
	$(orfs) 3_3_place_gp

check-floorplan: flow-gpl
	openroad -python -no_splash -exit scripts/flow/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb

ci-flow:
	scripts/flow/ci_flow.sh

# the test command of CI
test: model-test function ci-flow checks-selftest

model-test:
	python3 -m pytest -q model

function: eco-source
	signoff run signoff/eqrx.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run signoff/eqrx_iq_swap.toml -j 8 --only lock,design,bench --out build/signoff/function_iq_swap

# AFE_CFG.IQ_SWAP: the frozen sources with the change's patches applied, in a
# copy that is made afresh each time, and a design file that points into it.
# eco/iq_swap/tb.patch and eco/iq_swap/bench.json (a "plusargs" list of at
# most 12 runs for the copy's bench) are taken when present.
IQ_SWAP = build/eco/iq_swap
IQ_SWAP_FOLDERS = rtl model tb tests
IQ_SWAP_PATCHES = eco/iq_swap/rtl.patch eco/iq_swap/model.patch $(wildcard eco/iq_swap/tb.patch)

eco-source:
	rm -rf $(IQ_SWAP)/src $(IQ_SWAP)/design.json
	mkdir -p $(IQ_SWAP)/src
	cp -r $(IQ_SWAP_FOLDERS) design.json $(IQ_SWAP)/src/
	for file in $(IQ_SWAP_PATCHES); do patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(IQ_SWAP)/src < $$file || exit 1; done
	python3 scripts/eco/source.py --copy $(IQ_SWAP)/src --folders $(IQ_SWAP_FOLDERS) --bench eco/iq_swap/bench.json --out $(IQ_SWAP)/design.json

eco-model-test: eco-source
	python3 -m pytest -q $(IQ_SWAP)/src/model

# synthesis of the patched copy, the reference for the change's equivalence
eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(CURDIR)/$(IQ_SWAP)/design.json WORK=$(CURDIR)/$(IQ_SWAP)/flow

# AFE_CFG.IQ_SWAP as a metal-only change on the signed-off layout: the
# change is mapped onto spare cells (eco/iq_swap/map.tcl), its nets are
# routed with every other net held as it is (flow/eco_route.tcl), and the
# flow's report and GDS steps write the variant iq_swap. Spares at whose pins
# a route breaks the antenna rule are kept out of a new mapping
# (flow/eco_map_route.sh).
IQ_SWAP_RESULTS = $(WORK)/results/ihp-sg13g2/eqrx/iq_swap
IQ_SWAP_LOGS = $(WORK)/logs/ihp-sg13g2/eqrx/iq_swap
IQ_SWAP_NETS = $(IQ_SWAP_RESULTS)/6_0_changed_nets.txt
iq_swap_orfs = $(orfs) FLOW_VARIANT=iq_swap NUM_CORES=$(ECO_THREADS)

iq-swap: eco
	$(MAKE) --no-print-directory $(IQ_SWAP_RESULTS)/6_final.gds

$(IQ_SWAP_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb eco/iq_swap/map.tcl flow/eco_apply.tcl flow/eco_route.tcl \
    flow/eco_map_route.sh
	rm -rf $(IQ_SWAP_RESULTS) $(IQ_SWAP_LOGS)
	mkdir -p $(IQ_SWAP_RESULTS) $(IQ_SWAP_LOGS)
	flow/eco_map_route.sh $(IQ_SWAP_RESULTS) $(IQ_SWAP_LOGS) eco/iq_swap/map.tcl $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_1_fill.sdc $(iq_swap_orfs)
	$(iq_swap_orfs) do-6_report do-gds

# The sign-off of the base layout and of the change's layout, side by side
# (SIGNOFF_CORES each), then the checks that the signoff command does not
# make, on both. SIGNOFF_ARGS=--record writes both configurations' rows of
# runs/signoff.csv.
SIGNOFF_CORES ?= 7
SIGNOFF_ARGS ?=
signoff: iq-swap eco-synth
	mkdir -p build/signoff
	signoff run signoff/eqrx.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff/eqrx.log 2>&1 & base=$$!; \
	signoff run signoff/eqrx_iq_swap.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); change=$$?; \
	wait $$base; base=$$?; cat build/signoff/eqrx.log; \
	$(MAKE) -k checks checks-iq-swap; exit $$(( base | change | $$? ))

CHECK_MODES = func constraints/func/eqrx.sdc shift constraints/shift/eqrx.sdc

CHECKS = check-xprop check-xprop-final check-scan check-clock-slew check-tm2 check-floorplan-final
.PHONY: $(CHECKS) checks-iq-swap check-eco-wiring

# every check runs, and any failure fails the target
checks: $(CHECKS)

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
	openroad -python -no_splash -exit scripts/flow/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb

# The same checks on the layout of the change, its extraction being sign-off's,
# and its wiring held to the base's outside the change's nets.
IQ_SWAP_SPEF = build/signoff/eqrx_iq_swap/parasitics
checks-iq-swap: check-eco-wiring
	$(MAKE) --no-print-directory -k check-xprop-final check-scan check-clock-slew check-tm2 check-floorplan-final \
	  ECO_RESULTS=$(IQ_SWAP_RESULTS) CHECK_SPEF_SLOW=$(IQ_SWAP_SPEF)/slow_1p08V_125C.spef \
	  CHECK_SPEF_FAST=$(IQ_SWAP_SPEF)/fast_1p32V_m40C.spef

check-eco-wiring:
	openroad -python -no_init -no_splash -exit scripts/checks/eco_wiring.py --base $(ECO_RESULTS)/6_final.odb \
	  --eco $(IQ_SWAP_RESULTS)/6_final.odb --nets $(IQ_SWAP_NETS) $(IQ_SWAP_RESULTS)/6_0_neighbour_nets.txt

checks-selftest:
	tests/cases/checks/selftest.sh

clean-flow:
	rm -rf $(WORK)
