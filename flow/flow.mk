SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
THREADS := 4
OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys
PARTITIONS := pfu_slice pfu_log

# SYNTHESIS LIBRARIES
# Yosys and ABC read plain Liberty, so the zipped kit files get run-time copies.
SYNTH_VT := LVT
SYNTH_CORNER := SS
SYNTH_GZ_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(notdir $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(SYNTH_VT)_$(SYNTH_CORNER)_nldm_2*.lib.gz)))
SYNTH_CELL_LIBS := $(addprefix $(BUILD)/platform/lib/,$(SYNTH_GZ_LIBS:.gz=)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_VT)_$(SYNTH_CORNER)_nldm_220123.lib

$(BUILD)/platform/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

# The platform's bars and every flop or latch without a scan twin. Scan flops
# and clock gates enter only through the scan swap and the RTL's wrappers.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export FLOW_HOME
export DONT_USE_CELLS
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_IN_FF := 3.898
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y

# LAYOUT FILES
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt

# CONTENT STAMPS
# Each output has NAME.md5 beside it with the digest of its inputs and
# settings. The stamp is rewritten only when that digest changes, so a stage
# reruns on new content and never on new dates alone.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "inputs changed: $@"; fi
endef

# A recipe that fails leaves no target behind, so its stage runs again.
.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# SETUP SCRIPTS
# Named one by one, as the library also holds the stage scripts that each
# rule lists itself.
SETUP_LIB_TCL := $(addprefix flow/lib/,platform.tcl reports.tcl scan.tcl stage.tcl)

# PARTITION RULES
define partition
DESIGN_JSON_$(1) := designs/$(1).json
SYNTH_CLOCK_GATING_$(1) ?= 1
SYNTH_GATE_MIN_FLOPS_$(1) ?= 8
$(1)_DIR := $(BUILD)/$(1)
$(1)_RTL := $$(foreach file,$$(shell jq -r '.files[]' $$(DESIGN_JSON_$(1))),$$(sort $$(wildcard $$(file))))
$(1)_MACROS := $$(shell jq -r '.macros[]' $$(DESIGN_JSON_$(1)))
$(1)_PERIOD := $$(shell jq -r '.clocks[0].period_ns * 1000' $$(DESIGN_JSON_$(1)))
$(1)_SETUP := flow/$(1)/setup.tcl $(SETUP_LIB_TCL)
$(1)_ENV := DESIGN=$(1) BUILD_DIR=$$($(1)_DIR)

$$($(1)_DIR)/synth.v.md5: $$($(1)_RTL) $$(DESIGN_JSON_$(1)) flow/lib/synth.tcl $(SYNTH_CELL_LIBS) FORCE
	$$(call stamp,$$($(1)_MACROS) $$(SYNTH_CLOCK_GATING_$(1)) $$(SYNTH_GATE_MIN_FLOPS_$(1)) $$($(1)_PERIOD) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_IN_FF))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.v.md5
	@mkdir -p $$($(1)_DIR)/logs
	DESIGN=$(1) SYNTH_OUTPUT=$$@ CLOCK_PERIOD=$$($(1)_PERIOD) \
	SYNTH_FILES="$$($(1)_RTL)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib)" \
	SYNTH_CLOCK_GATING=$$(SYNTH_CLOCK_GATING_$(1)) SYNTH_GATE_MIN_FLOPS=$$(SYNTH_GATE_MIN_FLOPS_$(1)) \
	$(YOSYS) -c flow/lib/synth.tcl > $$($(1)_DIR)/logs/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/synth.log; exit 1; }
	@grep -A40 "^=== $(1) ===" $$($(1)_DIR)/synth.stat.txt | grep -E "cells|Chip area" | head -3

$$($(1)_DIR)/floorplan.odb.md5: $$($(1)_DIR)/synth.v flow/$(1)/floorplan.tcl $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.odb.md5
	@mkdir -p $$($(1)_DIR)/logs
	$$($(1)_ENV) $(OPENROAD) flow/$(1)/floorplan.tcl > $$($(1)_DIR)/logs/floorplan.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/floorplan.log; exit 1; }

$$($(1)_DIR)/pdn.odb.md5: $$($(1)_DIR)/floorplan.odb flow/$(1)/pdn.tcl flow/lib/pdn.tcl $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/pdn.odb: $$($(1)_DIR)/pdn.odb.md5
	$$($(1)_ENV) $(OPENROAD) flow/$(1)/pdn.tcl > $$($(1)_DIR)/logs/pdn.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/pdn.log; exit 1; }

$$($(1)_DIR)/place.odb.md5: $$($(1)_DIR)/pdn.odb flow/$(1)/place.tcl flow/lib/place.tcl flow/lib/ties.tcl constraints/$(1)/func.sdc $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.odb.md5
	$$($(1)_ENV) $(OPENROAD) flow/$(1)/place.tcl > $$($(1)_DIR)/logs/place.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/place.log; exit 1; }
	@cat $$($(1)_DIR)/reports/place.summary.txt

$$($(1)_DIR)/clock.odb.md5: $$($(1)_DIR)/place.odb flow/$(1)/clock.tcl flow/lib/tree.tcl constraints/$(1)/func.sdc $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/clock.odb: $$($(1)_DIR)/clock.odb.md5
	$$($(1)_ENV) $(OPENROAD) flow/$(1)/clock.tcl > $$($(1)_DIR)/logs/clock.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/clock.log; exit 1; }
	@cat $$($(1)_DIR)/reports/clock.summary.txt $$($(1)_DIR)/reports/clock.latency.txt

# ROUTING AND FILL
# Routing ends in route.odb, and fill, the DEF and the netlist follow in a
# session of their own. The routed timing is then read one corner a session
# on extracted parasitics.
$$($(1)_DIR)/route.odb.md5: $$($(1)_DIR)/clock.odb flow/$(1)/route.tcl flow/lib/route.tcl constraints/$(1)/func.sdc $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/route.odb: $$($(1)_DIR)/route.odb.md5
	$$($(1)_ENV) $(OPENROAD) flow/$(1)/route.tcl > $$($(1)_DIR)/logs/route.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/route.log; exit 1; }

# Register skew and hold are repaired on the routed database's own
# parasitics, in rounds of an extraction and a repair until an extraction
# finds no miss (flow/lib/route_fix.tcl). A route without misses passes
# through unchanged.
$$($(1)_DIR)/route_fix.odb.md5: $$($(1)_DIR)/route.odb flow/$(1)/fix.tcl flow/lib/route_fix.tcl flow/lib/tree.tcl constraints/$(1)/func.sdc $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/route_fix.odb: $$($(1)_DIR)/route_fix.odb.md5
	rm -f $$@
	input=route; \
	for round in 1 2 3; do \
	  $$($(1)_ENV) ROUTE_FIX_STEP=extract ROUTE_FIX_INPUT=$$$$input ROUTE_FIX_ROUND=$$$$round $(OPENROAD) flow/$(1)/fix.tcl \
	    > $$($(1)_DIR)/logs/route_fix_extract_$$$$round.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/route_fix_extract_$$$$round.log; exit 1; }; \
	  grep "^route fix:" $$($(1)_DIR)/logs/route_fix_extract_$$$$round.log | tail -1; \
	  misses=$$$$(cat $$($(1)_DIR)/reports/route_fix_misses.txt); \
	  if [ $$$$misses -eq 0 ]; then break; fi; \
	  if [ $$$$round -eq 3 ]; then echo "route fix: $$$$misses misses left after two rounds"; break; fi; \
	  $$($(1)_ENV) ROUTE_FIX_STEP=repair ROUTE_FIX_INPUT=$$$$input ROUTE_FIX_ROUND=$$$$round $(OPENROAD) flow/$(1)/fix.tcl \
	    > $$($(1)_DIR)/logs/route_fix_$$$$round.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/route_fix_$$$$round.log; exit 1; }; \
	  grep "^route fix:" $$($(1)_DIR)/logs/route_fix_$$$$round.log | tail -1; \
	  input=route_fix; \
	done; \
	if [ $$$$input = route ]; then \
	  cp $$($(1)_DIR)/route.odb $$@; cp $$($(1)_DIR)/reports/route.drc.rpt $$($(1)_DIR)/reports/route_fix.drc.rpt; \
	fi

# The router's last markers are mended on the routed database.
$$($(1)_DIR)/route_drc.odb.md5: $$($(1)_DIR)/route_fix.odb flow/lib/route_eco.tcl $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/route_drc.odb: $$($(1)_DIR)/route_drc.odb.md5
	$$($(1)_ENV) ECO_INPUT=route_fix $(OPENROAD) flow/lib/route_eco.tcl > $$($(1)_DIR)/logs/route_eco.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/route_eco.log; exit 1; }
	@grep "^route eco:" $$($(1)_DIR)/logs/route_eco.log | tail -1

# Then the timing ECO, in a session that reads the SPEF written above.
$$($(1)_DIR)/route_eco.odb.md5: $$($(1)_DIR)/route_drc.odb flow/$(1)/eco.tcl flow/lib/timing_eco.tcl $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/route_eco.odb: $$($(1)_DIR)/route_eco.odb.md5
	$$($(1)_ENV) $(OPENROAD) flow/$(1)/eco.tcl > $$($(1)_DIR)/logs/timing_eco.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/timing_eco.log; exit 1; }
	@grep "^timing eco:" $$($(1)_DIR)/logs/timing_eco.log | head -1

$$($(1)_DIR)/final.odb.md5: $$($(1)_DIR)/route_eco.odb flow/lib/finish.tcl flow/lib/ties.tcl $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.odb.md5
	$$($(1)_ENV) $(OPENROAD) flow/lib/finish.tcl > $$($(1)_DIR)/logs/finish.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/finish.log; exit 1; }

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v: $$($(1)_DIR)/final.odb ;

# The routed timing, one corner a session on extracted parasitics.
$$($(1)_DIR)/reports/final_ss.txt.md5: $$($(1)_DIR)/final.odb flow/lib/report.tcl constraints/$(1)/func.sdc $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/reports/final_ss.txt: $$($(1)_DIR)/reports/final_ss.txt.md5
	for corner in ss ff; do \
	  $$($(1)_ENV) REPORT_CORNER=$$$$corner $(OPENROAD) flow/lib/report.tcl \
	    > $$($(1)_DIR)/logs/report_$$$$corner.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/report_$$$$corner.log; exit 1; }; \
	done
	@cat $$($(1)_DIR)/reports/final_ss.txt $$($(1)_DIR)/reports/final_ff.txt

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cell
# layouts, keeping cells as instances. The memories have no layout and stay
# empty cells.
$$($(1)_DIR)/final.gds.md5: $$($(1)_DIR)/final.def $(KLAYOUT_TEMPLATE) $(CELL_GDS) FORCE
	$$(call stamp,$$($(1)_MACROS))

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.gds.md5
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $$($(1)_DIR)/klayout.lyt --reference-dir $$($(1)_DIR) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$$($(1)_DIR)/klayout.lyt \
	  -rd out_file=$$($(1)_DIR)/final_stream.gds -r $(FLOW_HOME)/util/def2stream.py \
	  > $$($(1)_DIR)/logs/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/gds.log; exit 1; }
	mv $$($(1)_DIR)/final_stream.gds $$@

# RUN RECORD EXCERPTS
runs/$(1)_route.png: $$($(1)_DIR)/final.def flow/lib/picture.py
	DEF=$$< PNG=$$@ WIDTH=800 klayout -zz -r flow/lib/picture.py > $$($(1)_DIR)/logs/picture.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }

runs/$(1)_layout.png: $$($(1)_DIR)/final.def flow/lib/floorplan_picture.py
	DEF=$$< PNG=$$@ WIDTH=1200 VIEW=cells klayout -zz -r flow/lib/floorplan_picture.py > $$($(1)_DIR)/logs/picture_layout.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/picture_layout.log; exit 1; }

runs/$(1)_route.txt: $$($(1)_DIR)/reports/final_ss.txt
	{ cat $$($(1)_DIR)/reports/final_ss.txt; grep -v "^ " $$($(1)_DIR)/reports/final_ff.txt; \
	  grep -E "^Total +[0-9]+ +[0-9]+ +[0-9.]+%" $$($(1)_DIR)/logs/route.log | tail -1 | awk '{print "    grt    overflow " $$$$NF " (total usage " $$$$4 ")"}'; \
	  grep -E "Total wire length =" $$($(1)_DIR)/logs/route.log | tail -1 | sed 's/.*=/    route  wire length/'; } > $$@

# VIEWS
# LEF and Liberty of the routed partition for the top, one corner a session,
# with its supply pins in pieces for the top's IR analysis. The fast view's
# clock-to-output arcs take each output's earliest path, since the top reads
# hold there (flow/lib/early_view.py).
$$($(1)_DIR)/views/$(1).lef.md5: $$($(1)_DIR)/final.odb flow/lib/abstract.tcl flow/lib/early_view.py flow/lib/supply_pieces.tcl constraints/$(1)/func.sdc $$($(1)_SETUP) FORCE
	$$(call stamp,)

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views/$(1).lef.md5
	@mkdir -p $$($(1)_DIR)/views
	rm -f $$@
	for corner in tt ff ss; do \
	  $$($(1)_ENV) STAGE=final VIEW_CORNER=$$$$corner $(OPENROAD) flow/lib/abstract.tcl \
	    > $$($(1)_DIR)/logs/abstract_$$$$corner.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	$$($(1)_ENV) STAGE=final VIEW_CORNER=ff VIEW_EARLY=1 $(OPENROAD) flow/lib/abstract.tcl \
	  > $$($(1)_DIR)/logs/abstract_ff_early.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/abstract_ff_early.log; exit 1; }
	python3 flow/lib/early_view.py $$($(1)_DIR)/views/$(1)_ff.lib $$($(1)_DIR)/views/$(1)_ff_early.txt $$($(1)_DIR)/views/$(1)_ff.lib
	tclsh flow/lib/supply_pieces.tcl $$@

$$(foreach corner,ff ss tt,$$($(1)_DIR)/views/$(1)_$$(corner).lib): $$($(1)_DIR)/views/$(1).lef ;

# SIGN-OFF
# The whole run reads the RTL, the bench, the constraints, the layout and the
# pending list, so it reruns when any of them changes.
$(1)_SIGNOFF_INPUTS := $$($(1)_RTL) $$(DESIGN_JSON_$(1)) signoff/$(1).toml signoff/$(1).limits.toml \
  $$(wildcard signoff/pending) $$(wildcard constraints/$(1)/*.sdc) $$(wildcard views/*.v) \
  $$(foreach file,$$(shell jq -r '.bench.files[]' $$(DESIGN_JSON_$(1))),$$(sort $$(wildcard $$(file)))) \
  $$($(1)_DIR)/synth.v $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.gds

$(BUILD)/signoff/$(1)-full.inputs.md5: $$($(1)_SIGNOFF_INPUTS) FORCE
	$$(call stamp,)

$(BUILD)/signoff/$(1)-full/report.json: $(BUILD)/signoff/$(1)-full.inputs.md5
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1)-full -j $(THREADS) $(RECORD) > $(BUILD)/signoff/$(1)-full.log 2>&1 || { tail -40 $(BUILD)/signoff/$(1)-full.log; exit 1; }
	@tail -3 $(BUILD)/signoff/$(1)-full.log

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) clock-$(1) route-$(1) final-$(1) picture-$(1) views-$(1) abstract-$(1) signoff-$(1) check-$(1) early-$(1) clean-$(1)
synth-$(1): $$($(1)_DIR)/synth.v
floorplan-$(1): $$($(1)_DIR)/floorplan.odb
pdn-$(1): $$($(1)_DIR)/pdn.odb
place-$(1): $$($(1)_DIR)/place.odb
clock-$(1): $$($(1)_DIR)/clock.odb
route-$(1): $$($(1)_DIR)/final.odb $$($(1)_DIR)/reports/final_ss.txt
final-$(1): $$($(1)_DIR)/final.gds $$($(1)_DIR)/reports/final_ss.txt
picture-$(1): runs/$(1)_route.png runs/$(1)_route.txt
picture-$(1): runs/$(1)_layout.png
views-$(1): $$($(1)_DIR)/views/$(1).lef
abstract-$(1): views-$(1)
signoff-$(1): $(BUILD)/signoff/$(1)-full/report.json

check-$(1): $$($(1)_DIR)/place.odb
	flow/checks/floorplan_check.sh $(1)

early-$(1): $$($(1)_DIR)/place.odb
	signoff run signoff/$(1).toml --early $$<

clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(foreach name,$(PARTITIONS),$(eval $(call partition,$(name))))

.PHONY: partitions partitions-place partitions-check partitions-early
partitions: $(addprefix abstract-,$(PARTITIONS))
partitions-place: $(addprefix place-,$(PARTITIONS))
partitions-check: $(addprefix check-,$(PARTITIONS))
partitions-early: $(addprefix early-,$(PARTITIONS))

-include flow/pfu_top/level.mk
