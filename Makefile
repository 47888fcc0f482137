FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= $(CURDIR)/design.json
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/eqrx/base

# ORFS keeps one database per stage under WORK and reruns a stage when its
# inputs or hooks change (flow/config.mk).
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) DESIGN_JSON=$(DESIGN_JSON)

.PHONY: all test model-test function eco-source eco-model-test eco-synth synth floorplan place cts route final eco handoff flow-gpl check-floorplan ci-flow signoff checks checks-selftest clean-flow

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
HANDOFF_INPUTS = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final_slow.spef 6_final_fast.spef)
HANDOFF_VIEWS = eqrx.gds eqrx.v eqrx_slow_maxrc.spef eqrx_fast_minrc.spef eqrx.lef eqrx_slow.lib eqrx_fast.lib \
	sdc/func/eqrx.sdc sdc/shift/eqrx.sdc
views = FLOW_HOME=$(FLOW_HOME) ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 3 -exit scripts/flow/views.tcl

handoff: eco
	for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "handoff: missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/eqrx.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/eqrx.v
	cp $(ECO_RESULTS)/6_final_slow.spef $(HANDOFF)/eqrx_slow_maxrc.spef
	cp $(ECO_RESULTS)/6_final_fast.spef $(HANDOFF)/eqrx_fast_minrc.spef
	cp -r constraints/func constraints/shift $(HANDOFF)/sdc/
	VIEW=lef OUT=$(HANDOFF)/eqrx.lef $(views)
	VIEW=slow SPEF=$(ECO_RESULTS)/6_final_slow.spef OUT=$(HANDOFF)/eqrx_slow.lib $(views)
	VIEW=fast SPEF=$(ECO_RESULTS)/6_final_fast.spef OUT=$(HANDOFF)/eqrx_fast.lib $(views)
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

function:
	signoff run signoff/eqrx.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/function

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

# the whole sign-off of the repaired layout, then the checks that the signoff
# command does not make. SIGNOFF_CORES leaves room for a second run beside it
# (the release run); SIGNOFF_ARGS=--record writes runs/signoff.csv from this run.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
signoff: eco
	signoff run signoff/eqrx.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; $(MAKE) -k checks; exit $$(( status | $$? ))

CHECK_MODES = func constraints/func/eqrx.sdc shift constraints/shift/eqrx.sdc

CHECKS = check-xprop check-xprop-final check-scan check-clock-slew check-tm2 check-floorplan-final
.PHONY: $(CHECKS)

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

checks-selftest:
	tests/cases/checks/selftest.sh

clean-flow:
	rm -rf $(WORK)
