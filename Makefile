# ---------------------------------------------------------------------------
# Makefile: Hurghada-WID build, tests and sign-off
# ---------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/hurghada_wid.toml
THREADS    ?= 4
export TMPDIR := /tmp

.PHONY: all cases bench mutants coverage ci ci-function ci-flow early signoff extra-drc power-estimate clean

all: place

# ---------------------------------------------------------------------------
# Reference model and generated cases
# ---------------------------------------------------------------------------

cases:
	$(PYTHON) tests/cases/gen_cases.py

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

# ---------------------------------------------------------------------------
# Flow stages (synthesis to placement, later stages as they are added)
# ---------------------------------------------------------------------------

include flow/flow.mk
include flow/handoff.mk
include scripts/own.mk
include scripts/eqy.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/4_place.odb -j $(THREADS) --out build/signoff/early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci

ci-flow:
	$(MAKE) ci-place
	$(SIGNOFF) run $(CONFIG) --early $(CI_ODB) -j $(THREADS) --out build/signoff/ci-early

# The union_valid case at the ports, for the grower's mutant that the
# locked testbench lets through
ci: ci-function ci-flow union-valid

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------

# The whole run, the static drop under BIST activity in a configuration of
# its own, then the project's own scripts on the same database
signoff: final handoff
	$(SIGNOFF) run $(CONFIG) -j 8 ; status=$$? ; \
	$(SIGNOFF) run signoff/hurghada_wid_bist.toml --only ir -j 8 --out build/signoff/hurghada_wid_bist || status=1 ; \
	$(MAKE) own XPROP_NETLIST=build/flow/6_final.v || status=1 ; \
	tests/bist/run_bist_fault.sh -n build/flow/6_final.v -s build/flow/6_final.sdf || status=1 ; \
	exit $$status

# The kit's extra DRC rules on a copy of the final layout, which stays
# under check while the flow rebuilds build/flow
extra-drc: final
	mkdir -p build/extra
	cp build/flow/1_synth.v build/flow/6_final.odb build/flow/6_final.gds build/extra/
	$(SIGNOFF) run signoff/hurghada_wid_extra.toml --only drc -j 8 --out build/signoff/extra

# Power of a routed database before the final stage, by default the one
# after the ECO, with the sign-off workload and window. The copy gets the
# final stage's net names (flow/estimate_copy.tcl): the ECO's database
# still has nets named as their tie cells, which the netlist reader rejects.
ESTIMATE_ODB ?= build/flow/5_5_eco.odb
power-estimate:
	mkdir -p build/estimate
	cp build/flow/1_synth.v build/estimate/
	FLOW_DIR=flow ESTIMATE_ODB=$(ESTIMATE_ODB) ESTIMATE_OUTPUT=build/estimate/6_final.odb \
		TMPDIR=/tmp openroad -no_init -no_splash -threads $(THREADS) -exit flow/estimate_copy.tcl
	$(SIGNOFF) run signoff/hurghada_wid_estimate.toml --only power -j $(THREADS) --out build/signoff/estimate

clean:
	rm -rf build/*
