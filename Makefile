SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := pfu_slice pfu_log pfu_top
SIGNOFF ?= signoff
THREADS ?= 4
CORES ?= 8
export THREADS

include flow/flow.mk
include model/model.mk
include flow/checks/checks.mk

# CHECKS RUN ON EVERY LANDING
.PHONY: ci ci-function ci-flow ci-views ci-top ci-early
ci: ci-function ci-flow ci-views ci-top ci-early

ci-function:
	$(SIGNOFF) run signoff/pfu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(CORES)
	$(MAKE) --no-print-directory reset-skew

ci-flow: place-pfu_slice place-pfu_log
	flow/checks/floorplan_check.sh pfu_slice
	flow/checks/floorplan_check.sh pfu_log

# The top's early run needs the partitions' ports and arcs. CI does not route
# the partitions, so it writes their views from the placed databases into a
# folder of its own.
CI_VIEWS := build/ci-views

ci-views: place-pfu_slice place-pfu_log
	for level in pfu_slice pfu_log; do \
	  mkdir -p $(CI_VIEWS)/$$level/views; \
	  ln -sfn ../../$$level/place.odb $(CI_VIEWS)/$$level/place.odb; \
	  for corner in tt ff ss; do \
	    DESIGN=$$level BUILD_DIR=$(CI_VIEWS)/$$level STAGE=place VIEW_CORNER=$$corner openroad -no_init -exit -threads $(THREADS) flow/lib/abstract.tcl \
	      > $(CI_VIEWS)/$$level/abstract_$$corner.log 2>&1 || { tail -20 $(CI_VIEWS)/$$level/abstract_$$corner.log; exit 1; }; \
	  done; \
	  tclsh flow/lib/supply_pieces.tcl $(CI_VIEWS)/$$level/views/$$level.lef; \
	done

# The top is placed on those views and held to its floorplan and scan targets.
ci-top: ci-views synth-pfu_top
	$(MAKE) place-pfu_top PARTITION_VIEWS=$(CI_VIEWS)
	flow/checks/top_floorplan.sh

ci-early: ci-flow ci-views ci-top
	$(SIGNOFF) run signoff/pfu_slice.toml --early build/pfu_slice/place.odb --out build/signoff/early-pfu_slice -j $(THREADS)
	$(SIGNOFF) run signoff/pfu_log.toml --early build/pfu_log/place.odb --out build/signoff/early-pfu_log -j $(THREADS)
	$(SIGNOFF) run signoff/pfu_top.toml --early build/pfu_top/place.odb -D partition_views=$(CI_VIEWS) --out build/signoff/early-pfu_top -j $(THREADS)

# FULL SIGN-OFF
# Every level from a clean checkout to GDS and a whole signoff run, the
# partitions first, then the project's own checks and the hand-off views. An
# OPEN verdict passes here, its misses being in signoff/pending; FAIL stops.
# RECORD=--record renews runs/signoff.csv.
.PHONY: signoff signoff-levels own-checks handoff
signoff: signoff-levels own-checks handoff

signoff-levels: signoff-pfu_slice signoff-pfu_log signoff-pfu_top

# Each own check runs even when an earlier one failed; the target fails if any did.
OWN_CHECKS := \
  "flow/checks/floorplan_check.sh pfu_slice" \
  "flow/checks/floorplan_check.sh pfu_log" \
  "flow/checks/top_floorplan.sh build/pfu_top/final.odb" \
  "$(MAKE) --no-print-directory ir-final-pfu_top" \
  "$(MAKE) --no-print-directory fourstate" \
  "$(MAKE) --no-print-directory reset-skew" \
  "$(MAKE) --no-print-directory scan-shift" \
  "$(MAKE) --no-print-directory timing-slvt" \
  "$(MAKE) --no-print-directory timing-clock" \
  "$(MAKE) --no-print-directory timing-flat"

# The top's IR check reads the partitions' whole runs, so under make -j they
# end before the checks start: a sub-make of its own would start them a
# second time beside the first.
own-checks: final-pfu_slice final-pfu_log final-pfu_top $(pfu_top_PARTITION_SIGNOFF)
	@mkdir -p $(BUILD)/checks
	@failed=0; : > $(BUILD)/checks/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $$check; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result  $$check" >> $(BUILD)/checks/own_checks.txt; \
	done; \
	cat $(BUILD)/checks/own_checks.txt; \
	[ $$failed -eq 0 ] || { echo "own checks: $$failed failed"; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract, Liberty and SPEF at SS, TT and FF, netlist and the
# constraints of every level, the sensor's views and a MANIFEST, gathered
# under build/handoff. The top's GDS takes in the partitions' streams.
# handoff-commit copies the views that are committed under handoff/.
HANDOFF := $(BUILD)/handoff
HANDOFF_SPEFS := $(foreach level,$(LEVELS),$(foreach corner,ss tt ff,$($(level)_SPEF_DIR)/final_$(corner).spef))
handoff: final-pfu_slice final-pfu_log final-pfu_top views-pfu_slice views-pfu_log views-pfu_top $(HANDOFF_SPEFS)
	BUILD=$(BUILD) LEVELS="$(LEVELS)" flow/lib/handoff.sh $(HANDOFF)

# Each level's sign-off run holds the committed views to these.
define handoff_views
$(BUILD)/$(1)/handoff/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/reports/final_ss.txt $(wildcard constraints/$(1)/*.sdc) flow/lib/handoff.sh flow/lib/handoff_sdc.tcl
	BUILD=$(BUILD) LEVELS=$(1) VIEWS_ONLY=1 flow/lib/handoff.sh $(BUILD)/$(1)/handoff

$(BUILD)/signoff/$(1)-full/report.json: $(BUILD)/$(1)/handoff/$(1)/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

# The top's committed constraints name reference registers of its routed layout.
.PHONY: handoff-sdc
handoff-sdc: $(BUILD)/pfu_top/reports/final_ss.txt
	BUILD=$(BUILD) LEVELS=pfu_top VIEWS_ONLY=sdc flow/lib/handoff.sh $(BUILD)/handoff-sdc
	mkdir -p handoff/pfu_top
	cp $(BUILD)/handoff-sdc/pfu_top/pfu_top_func.sdc $(BUILD)/handoff-sdc/pfu_top/pfu_top_shift.sdc handoff/pfu_top/

.PHONY: handoff-commit
handoff-commit:
	for level in pfu_slice pfu_log; do \
	  mkdir -p handoff/$$level; \
	  cp $(HANDOFF)/$$level/$$level.lef $(foreach corner,ss tt ff,$(HANDOFF)/$$level/$${level}_$(corner).lib) handoff/$$level/; \
	done
	mkdir -p handoff/pfu_top
	cp $(HANDOFF)/pfu_top/pfu_top_func.sdc $(HANDOFF)/pfu_top/pfu_top_shift.sdc handoff/pfu_top/

# The boundary slacks come from make timing-budget-slacks on the flat design.
BUDGET_SLACKS ?= runs/budget_slacks.csv
.PHONY: budgets
budgets: ; mkdir -p $(BUILD) && tclsh flow/checks/budgets.tcl $(BUDGET_SLACKS:%=-slacks %) > $(BUILD)/budgets.rst && mv $(BUILD)/budgets.rst doc/budgets.rst

.PHONY: help
help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level to GDS, whole sign-off runs, own checks, hand-off views"
	@echo "make model     protocol models (rumur)"
	@echo "make model-variants  each earlier rule must give a counterexample"
	@echo "make signoff   every level to GDS and sign-off"
