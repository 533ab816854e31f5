# TOP LEVEL
# The partitions and the sensor are black boxes here. Their abstracts come
# from the partition builds, or from PARTITION_VIEWS when those are not built.
pfu_top_DIR := $(BUILD)/pfu_top
pfu_top_RTL := $(sort $(wildcard rtl/*.v))
# The reset synchronizers need the asynchronous-reset flop that the partitions bar.
pfu_top_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))
pfu_top_BLACKBOXES := pfu_slice pfu_log
pfu_top_PARTITION_MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_64x256   # read only to elaborate the partitions
pfu_top_SETUP := flow/pfu_top/setup.tcl flow/pfu_top/scan.tcl $(SETUP_LIB_TCL)
PARTITION_VIEWS ?= $(BUILD)
pfu_top_ENV := DESIGN=pfu_top BUILD_DIR=$(pfu_top_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS)
# Partition files are named one by one: a pattern such as pfu_* would take the
# top's own reports in too when PARTITION_VIEWS is the build folder, and make
# would drop the loop that this makes and build the later stages first.
pfu_top_SDC := constraints/pfu_top/func.sdc constraints/pfu_top/shift.sdc
# Named file by file, not found by wildcard: on a clean build none of them
# exists yet when make reads this, and a wildcard would let the top's
# floorplan run before the partitions are built.
pfu_top_PARTITION_VIEW_FILES := $(foreach name,$(pfu_top_BLACKBOXES),$(PARTITION_VIEWS)/$(name)/views/$(name).lef \
  $(foreach corner,ff ss tt,$(PARTITION_VIEWS)/$(name)/views/$(name)_$(corner).lib))
pfu_top_PARTITION_LATENCY := $(foreach name,$(pfu_top_BLACKBOXES),$(PARTITION_VIEWS)/$(name)/views/$(name)_ss.latency.txt)
ifeq ($(PARTITION_VIEWS),$(BUILD))
pfu_top_PARTITION_SIGNOFF := $(foreach name,$(pfu_top_BLACKBOXES),$(BUILD)/signoff/$(name)-full/report.json)
endif
pfu_top_SENSOR := views/droop_thermal_sensor.lef $(wildcard views/droop_thermal_sensor_*.lib)

$(pfu_top_DIR)/synth.v.md5: $(pfu_top_RTL) design.json flow/lib/synth.tcl flow/flow.mk flow/pfu_top/level.mk $(SYNTH_CELL_LIBS) FORCE
	$(call stamp,$(pfu_top_BLACKBOXES))

$(pfu_top_DIR)/synth.v: $(pfu_top_DIR)/synth.v.md5
	@mkdir -p $(pfu_top_DIR)/logs
	DESIGN=pfu_top DONT_USE_CELLS="$(pfu_top_DONT_USE)" SYNTH_OUTPUT=$@ CLOCK_PERIOD=1000 \
	SYNTH_FILES="$(pfu_top_RTL)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(foreach macro,$(pfu_top_PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)" \
	SYNTH_BLACKBOXES="$(pfu_top_BLACKBOXES)" SYNTH_CLOCK_GATING=1 SYNTH_GATE_MIN_FLOPS=8 \
	$(YOSYS) -c flow/lib/synth.tcl > $(pfu_top_DIR)/logs/synth.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/synth.log; exit 1; }
	@grep -A40 "^=== pfu_top ===" $(pfu_top_DIR)/synth.stat.txt | grep -E "cells|Chip area" | head -3

$(pfu_top_DIR)/floorplan.odb.md5: $(pfu_top_DIR)/synth.v flow/pfu_top/floorplan.tcl $(pfu_top_SETUP) $(pfu_top_SENSOR) $(pfu_top_PARTITION_VIEW_FILES) FORCE
	$(call stamp,$(PARTITION_VIEWS))

$(pfu_top_DIR)/floorplan.odb: $(pfu_top_DIR)/floorplan.odb.md5
	@mkdir -p $(pfu_top_DIR)/logs
	$(pfu_top_ENV) $(OPENROAD) flow/pfu_top/floorplan.tcl > $(pfu_top_DIR)/logs/floorplan.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/floorplan.log; exit 1; }

$(pfu_top_DIR)/pdn.odb.md5: $(pfu_top_DIR)/floorplan.odb flow/pfu_top/pdn.tcl $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/pdn.odb: $(pfu_top_DIR)/pdn.odb.md5
	$(pfu_top_ENV) $(OPENROAD) flow/pfu_top/pdn.tcl > $(pfu_top_DIR)/logs/pdn.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/pdn.log; exit 1; }

$(pfu_top_DIR)/place.odb.md5: $(pfu_top_DIR)/pdn.odb flow/pfu_top/place.tcl flow/lib/ties.tcl $(pfu_top_SDC) $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/place.odb: $(pfu_top_DIR)/place.odb.md5
	$(pfu_top_ENV) $(OPENROAD) flow/pfu_top/place.tcl > $(pfu_top_DIR)/logs/place.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/place.log; exit 1; }
	@cat $(pfu_top_DIR)/reports/place.summary.txt

# SENSOR SUPPLY
# Static drop at the sensor's supply pins from the bumps (DR-12), on the
# placed grid early and on the routed database at sign-off. The partitions
# draw the power of their own whole sign-off runs, which must be there.
$(pfu_top_DIR)/reports/ir_early.txt: $(pfu_top_DIR)/place.odb flow/pfu_top/ir_sensor.tcl $(pfu_top_SETUP) FORCE
	$(pfu_top_ENV) PARTITION_SIGNOFF=$(BUILD)/signoff IR_STAGE=place $(OPENROAD) flow/pfu_top/ir_sensor.tcl > $(pfu_top_DIR)/logs/ir_early.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/ir_early.log; exit 1; }
	@cat $@

$(pfu_top_DIR)/reports/ir_final.txt: $(pfu_top_DIR)/final.odb flow/pfu_top/ir_sensor.tcl $(pfu_top_SETUP) $(pfu_top_PARTITION_SIGNOFF) FORCE
	$(pfu_top_ENV) PARTITION_SIGNOFF=$(BUILD)/signoff IR_STAGE=final $(OPENROAD) flow/pfu_top/ir_sensor.tcl > $(pfu_top_DIR)/logs/ir_final.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/ir_final.log; exit 1; }
	@cat $@

$(pfu_top_DIR)/clock.odb.md5: $(pfu_top_DIR)/place.odb flow/pfu_top/clock.tcl flow/lib/tree.tcl $(pfu_top_SDC) $(pfu_top_SETUP) $(pfu_top_PARTITION_LATENCY) FORCE
	$(call stamp,)

$(pfu_top_DIR)/clock.odb: $(pfu_top_DIR)/clock.odb.md5
	$(pfu_top_ENV) $(OPENROAD) flow/pfu_top/clock.tcl > $(pfu_top_DIR)/logs/clock.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/clock.log; exit 1; }
	@cat $(pfu_top_DIR)/reports/clock.summary.txt $(pfu_top_DIR)/reports/clock.latency.txt

# ROUTING, FILL AND REPORTS
# The partitions' shared scripts serve the top: its setup opens a stage with
# the partitions' and the sensor's views.
$(pfu_top_DIR)/route.odb.md5: $(pfu_top_DIR)/clock.odb flow/pfu_top/route.tcl flow/lib/route.tcl $(pfu_top_SDC) $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/route.odb: $(pfu_top_DIR)/route.odb.md5
	$(pfu_top_ENV) $(OPENROAD) flow/pfu_top/route.tcl > $(pfu_top_DIR)/logs/route.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/route.log; exit 1; }

# Repair of slew, capacitance and hold on the routed database's own
# parasitics, extracted in a session that saves nothing, of the resets'
# removal in shift and of the clock balance at the partition pins and port
# groups, each found in a session of its own. Rounds repeat while an
# extraction finds slew or capacitance misses or hold under the repair's
# margin, a reset pin is short of removal or a clock pin or group is off
# balance, at most three repairs, and the count left is printed.
$(pfu_top_PARTITION_LATENCY): %_ss.latency.txt: %_ss.lib ;

$(pfu_top_DIR)/route_fix.odb.md5: $(pfu_top_DIR)/route.odb flow/pfu_top/route_fix.tcl $(pfu_top_SDC) $(pfu_top_SETUP) $(pfu_top_PARTITION_LATENCY) FORCE
	$(call stamp,)

$(pfu_top_DIR)/route_fix.odb: $(pfu_top_DIR)/route_fix.odb.md5
	rm -f $@
	input=route; \
	for round in 1 2 3 4; do \
	  $(pfu_top_ENV) ROUTE_FIX_STEP=extract ROUTE_FIX_INPUT=$$input ROUTE_FIX_ROUND=$$round $(OPENROAD) flow/pfu_top/route_fix.tcl \
	    > $(pfu_top_DIR)/logs/route_fix_extract_$$round.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/route_fix_extract_$$round.log; exit 1; }; \
	  grep "^route fix:" $(pfu_top_DIR)/logs/route_fix_extract_$$round.log | tail -1; \
	  $(pfu_top_ENV) ROUTE_FIX_STEP=removal ROUTE_FIX_INPUT=$$input ROUTE_FIX_ROUND=$$round $(OPENROAD) flow/pfu_top/route_fix.tcl \
	    > $(pfu_top_DIR)/logs/route_fix_removal_$$round.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/route_fix_removal_$$round.log; exit 1; }; \
	  grep "^route fix:" $(pfu_top_DIR)/logs/route_fix_removal_$$round.log | tail -1; \
	  $(pfu_top_ENV) ROUTE_FIX_STEP=clock ROUTE_FIX_INPUT=$$input ROUTE_FIX_ROUND=$$round $(OPENROAD) flow/pfu_top/route_fix.tcl \
	    > $(pfu_top_DIR)/logs/route_fix_clock_$$round.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/route_fix_clock_$$round.log; exit 1; }; \
	  grep "^route fix:" $(pfu_top_DIR)/logs/route_fix_clock_$$round.log; \
	  misses=$$(( $$(cat $(pfu_top_DIR)/reports/route_fix_misses.txt) + $$(wc -l < $(pfu_top_DIR)/reports/route_fix_removal.txt) \
	    + $$(wc -l < $(pfu_top_DIR)/reports/route_fix_clock.txt) )); \
	  if [ $$round -gt 1 ] && [ $$misses -eq 0 ]; then break; fi; \
	  if [ $$round -eq 4 ]; then echo "route fix: $$misses slew, capacitance, removal and clock balance misses left after three rounds"; break; fi; \
	  $(pfu_top_ENV) ROUTE_FIX_STEP=repair ROUTE_FIX_INPUT=$$input ROUTE_FIX_ROUND=$$round $(OPENROAD) flow/pfu_top/route_fix.tcl \
	    > $(pfu_top_DIR)/logs/route_fix_$$round.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/route_fix_$$round.log; exit 1; }; \
	  grep "^route fix:" $(pfu_top_DIR)/logs/route_fix_$$round.log | tail -1; \
	  input=route_fix; \
	done

$(pfu_top_DIR)/route_drc.odb.md5: $(pfu_top_DIR)/route_fix.odb flow/lib/route_eco.tcl $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/route_drc.odb: $(pfu_top_DIR)/route_drc.odb.md5
	$(pfu_top_ENV) ECO_INPUT=route_fix $(OPENROAD) flow/lib/route_eco.tcl > $(pfu_top_DIR)/logs/route_eco.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/route_eco.log; exit 1; }
	@grep "^route eco:" $(pfu_top_DIR)/logs/route_eco.log | tail -1

# Then the timing ECO, in a session that reads the SPEF written above, and
# the last ECO (flow/pfu_top/flat_eco.tcl): it extracts the timing ECO's
# result, the flat survey reads it with the partitions' routed netlists and
# SPEF files (short setup paths at SS, then hold at FF, then setup at SS
# through the points that hold listed, one session a mode), the repair saves
# the stage and a last session reports the clock pins' slew at TT.
pfu_top_FLAT_MEMORIES := $(sort $(shell jq -r '.macros[]' designs/pfu_slice.json designs/pfu_log.json))
pfu_top_FLAT_INPUTS := $(foreach name,$(pfu_top_BLACKBOXES),$(BUILD)/$(name)/final.v \
  $(foreach corner,ss ff,$(BUILD)/checks/spef/$(name)/final_$(corner).spef)) \
  $(foreach corner,ss ff,views/droop_thermal_sensor_$(corner).lib)
pfu_top_flat_survey = MEMORIES="$(pfu_top_FLAT_MEMORIES)" SENSOR=droop_thermal_sensor SENSOR_LIB=views/droop_thermal_sensor_$(1).lib \
  NETLIST_pfu_top=$(pfu_top_DIR)/reports/flat_eco_input.v SPEF_pfu_top=$(pfu_top_DIR)/reports/flat_eco_input.spef \
  $(foreach name,$(pfu_top_BLACKBOXES),NETLIST_$(name)=$(BUILD)/$(name)/final.v SPEF_$(name)=$(BUILD)/checks/spef/$(name)/final_$(1).spef) \
  CORNER=$(1) MODE=$(2) SDC=constraints/pfu_top/$(2).sdc SURVEY=$(3) SURVEY_LIMIT=$(4) \
  SURVEY_OUTPUT=$(pfu_top_DIR)/reports/flat_survey_$(3)_$(2).txt \
  SURVEY_INPUTS="$(foreach mode,func shift,$(pfu_top_DIR)/reports/flat_survey_$(5)_$(mode).txt)" \
  sta -no_init -no_splash -exit -threads 4 flow/pfu_top/flat_survey.tcl > $(pfu_top_DIR)/logs/flat_survey_$(3)_$(2).log 2>&1
# Both modes of one kind side by side. Each session's closing line is its
# proof of a whole run: one that stops leaves none, and the stage fails.
define pfu_top_flat_surveys
	{ $(call pfu_top_flat_survey,$(1),func,$(2),$(3),$(4)); } & { $(call pfu_top_flat_survey,$(1),shift,$(2),$(3),$(4)); } & wait; \
	for mode in func shift; do grep "^flat survey:" $(pfu_top_DIR)/logs/flat_survey_$(2)_$$mode.log || \
	  { tail -20 $(pfu_top_DIR)/logs/flat_survey_$(2)_$$mode.log; exit 1; }; done
endef
# The limits are the flat targets and their margins (flow/pfu_top/flat_eco.tcl).
pfu_top_FLAT_HOLD_LIMIT := 8
pfu_top_FLAT_SETUP_LIMIT := 13

$(pfu_top_DIR)/route_eco.odb.md5: $(pfu_top_DIR)/route_drc.odb flow/pfu_top/eco.tcl flow/lib/timing_eco.tcl \
  flow/pfu_top/flat_eco.tcl flow/pfu_top/flat_survey.tcl flow/checks/flat_design.tcl flow/lib/tree.tcl $(pfu_top_SDC) \
  $(pfu_top_FLAT_INPUTS) $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/route_eco.odb: $(pfu_top_DIR)/route_eco.odb.md5
	$(pfu_top_ENV) $(OPENROAD) flow/pfu_top/eco.tcl > $(pfu_top_DIR)/logs/timing_eco.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/timing_eco.log; exit 1; }
	@grep "^timing eco:" $(pfu_top_DIR)/logs/timing_eco.log | head -1
	mv $@ $(pfu_top_DIR)/timing_eco.odb
	rm -f $(pfu_top_DIR)/reports/flat_survey_*.txt
	$(pfu_top_ENV) FLAT_ECO_STEP=extract FLAT_ECO_INPUT=timing_eco $(OPENROAD) flow/pfu_top/flat_eco.tcl \
	  > $(pfu_top_DIR)/logs/flat_eco_extract.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/flat_eco_extract.log; exit 1; }
	@grep "^flat eco:" $(pfu_top_DIR)/logs/flat_eco_extract.log
	$(call pfu_top_flat_surveys,ss,short,$(pfu_top_FLAT_SETUP_LIMIT),none)
	$(call pfu_top_flat_surveys,ff,hold,$(pfu_top_FLAT_HOLD_LIMIT),short)
	$(call pfu_top_flat_surveys,ss,setup,$(pfu_top_FLAT_SETUP_LIMIT),hold)
	$(pfu_top_ENV) FLAT_ECO_STEP=repair FLAT_ECO_INPUT=timing_eco $(OPENROAD) flow/pfu_top/flat_eco.tcl \
	  > $(pfu_top_DIR)/logs/flat_eco.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/flat_eco.log; exit 1; }
	@grep "^flat eco:" $(pfu_top_DIR)/logs/flat_eco.log | tail -4
	$(pfu_top_ENV) FLAT_ECO_STEP=check FLAT_ECO_INPUT=route_eco $(OPENROAD) flow/pfu_top/flat_eco.tcl \
	  > $(pfu_top_DIR)/logs/flat_eco_check.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/flat_eco_check.log; exit 1; }
	@grep "^flat eco:" $(pfu_top_DIR)/logs/flat_eco_check.log

$(pfu_top_DIR)/final.odb.md5: $(pfu_top_DIR)/route_eco.odb flow/lib/finish.tcl flow/lib/ties.tcl $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/final.odb: $(pfu_top_DIR)/final.odb.md5
	$(pfu_top_ENV) $(OPENROAD) flow/lib/finish.tcl > $(pfu_top_DIR)/logs/finish.log 2>&1 || { tail -30 $(pfu_top_DIR)/logs/finish.log; exit 1; }

$(pfu_top_DIR)/reports/final_ss.txt.md5: $(pfu_top_DIR)/final.odb flow/lib/report.tcl $(pfu_top_SDC) $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/reports/final_ss.txt: $(pfu_top_DIR)/reports/final_ss.txt.md5
	for corner in ss ff; do \
	  $(pfu_top_ENV) REPORT_CORNER=$$corner $(OPENROAD) flow/lib/report.tcl \
	    > $(pfu_top_DIR)/logs/report_$$corner.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/report_$$corner.log; exit 1; }; \
	done
	@cat $(pfu_top_DIR)/reports/final_ss.txt $(pfu_top_DIR)/reports/final_ff.txt

$(pfu_top_DIR)/final.def $(pfu_top_DIR)/final.v: $(pfu_top_DIR)/final.odb ;

# GDS
# The top is streamed with the kit cells alone and the partitions as empty
# cells, and their own streams then take those cells' place. Streamed among
# the cell libraries, each partition's stream brought its copy of every kit
# cell that it shares with the top, and the reader added their shapes and
# labels up (INVx1: 156 shapes against the kit's 52). The sensor has no
# layout, and the kit memories inside the partitions stay empty cells.
pfu_top_PARTITION_GDS := $(PARTITION_VIEWS)/pfu_slice/final.gds $(PARTITION_VIEWS)/pfu_log/final.gds
pfu_top_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PARTITION_VIEWS)/pfu_slice/views/pfu_slice.lef \
  $(PARTITION_VIEWS)/pfu_log/views/pfu_log.lef views/droop_thermal_sensor.lef

$(pfu_top_DIR)/final.gds.md5: $(pfu_top_DIR)/final.def $(KLAYOUT_TEMPLATE) $(CELL_GDS) $(pfu_top_PARTITION_GDS) flow/lib/merge_gds.py FORCE
	$(call stamp,)

$(pfu_top_DIR)/final.gds: $(pfu_top_DIR)/final.gds.md5
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $(pfu_top_DIR)/klayout.lyt --reference-dir $(pfu_top_DIR) --lef-files $(abspath $(pfu_top_LEFS))
	GDS_ALLOW_EMPTY='(fake|droop_thermal_sensor|pfu_slice|pfu_log).*' klayout -zz -rd design_name=pfu_top -rd in_def=$(pfu_top_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(pfu_top_DIR)/klayout.lyt \
	  -rd out_file=$(pfu_top_DIR)/final_stream.gds -r $(FLOW_HOME)/util/def2stream.py \
	  > $(pfu_top_DIR)/logs/gds.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/gds.log; exit 1; }
	TOP=pfu_top TOP_GDS=$(pfu_top_DIR)/final_stream.gds BLACK_BOXES='(fakeram|fakeregfile).*|droop_thermal_sensor' \
	  PARTITIONS="$(foreach name,pfu_slice pfu_log,$(name)=$(PARTITION_VIEWS)/$(name)/final.gds)" \
	  OUTPUT=$(pfu_top_DIR)/final_merged.gds klayout -zz -r flow/lib/merge_gds.py \
	  >> $(pfu_top_DIR)/logs/gds.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/gds.log; exit 1; }
	grep "^merge_gds" $(pfu_top_DIR)/logs/gds.log
	rm $(pfu_top_DIR)/final_stream.gds
	mv $(pfu_top_DIR)/final_merged.gds $@

runs/pfu_top_route.png: $(pfu_top_DIR)/final.def flow/lib/picture.py
	DEF=$< PNG=$@ WIDTH=1200 LEFS="$(abspath $(pfu_top_LEFS))" $(PYTHON_EXE) flow/lib/picture.py > $(pfu_top_DIR)/logs/picture.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/picture.log; exit 1; }

runs/pfu_top_layout.png: $(pfu_top_DIR)/final.def flow/lib/floorplan_picture.py
	DEF=$< PNG=$@ WIDTH=1200 VIEW=cells LEFS="$(abspath $(pfu_top_LEFS))" $(PYTHON_EXE) flow/lib/floorplan_picture.py > $(pfu_top_DIR)/logs/picture_layout.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/picture_layout.log; exit 1; }

# The pads are drawn from the lists that the IR analysis writes, so
# ir-early-pfu_top or ir-final-pfu_top runs first.
pfu_top_BUMPS := $(foreach net,VDD VSS VDD_SENSOR,$(pfu_top_DIR)/reports/bumps_$(net).loc)
runs/pfu_top_sensor_corner.png: $(pfu_top_DIR)/final.def $(pfu_top_BUMPS) flow/lib/floorplan_picture.py
	DEF=$< PNG=$@ WIDTH=1200 VIEW=grid BUMPS="$(pfu_top_BUMPS)" LEFS="$(abspath $(pfu_top_LEFS))" $(PYTHON_EXE) flow/lib/floorplan_picture.py > $(pfu_top_DIR)/logs/picture_sensor_corner.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/picture_sensor_corner.log; exit 1; }

runs/pfu_top_route.txt: $(pfu_top_DIR)/reports/final_ss.txt
	{ cat $(pfu_top_DIR)/reports/final_ss.txt; grep -v "^ " $(pfu_top_DIR)/reports/final_ff.txt; \
	  grep -E "^Total +[0-9]+ +[0-9]+ +[0-9.]+%" $(pfu_top_DIR)/logs/route.log | head -1 | awk '{print "    grt    overflow " $$NF " (total usage " $$4 ")"}'; \
	  grep -E "Total wire length =" $(pfu_top_DIR)/logs/route.log | tail -1 | sed 's/.*=/    route  wire length/'; } > $@

# VIEWS
# The top's own abstract and timing views for the chip, one corner a session.
$(pfu_top_DIR)/views/pfu_top.lef.md5: $(pfu_top_DIR)/final.odb flow/lib/abstract.tcl $(pfu_top_SDC) $(pfu_top_SETUP) FORCE
	$(call stamp,)

$(pfu_top_DIR)/views/pfu_top.lef: $(pfu_top_DIR)/views/pfu_top.lef.md5
	@mkdir -p $(pfu_top_DIR)/views
	rm -f $@
	for corner in tt ff ss; do \
	  $(pfu_top_ENV) STAGE=final VIEW_CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl \
	    > $(pfu_top_DIR)/logs/abstract_$$corner.log 2>&1 || { tail -20 $(pfu_top_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: views-pfu_top
views-pfu_top: $(pfu_top_DIR)/views/pfu_top.lef

# SIGN-OFF
# The whole run reads the partitions' views that the top was built on. Built
# here, the partitions' own sign-off runs come first.
pfu_top_PARTITION_INPUTS := $(foreach name,pfu_slice pfu_log,$(PARTITION_VIEWS)/$(name)/final.gds) $(pfu_top_PARTITION_SIGNOFF)
pfu_top_SIGNOFF_INPUTS := $(pfu_top_RTL) design.json signoff/pfu_top.toml signoff/pfu_top.limits.toml \
  $(wildcard signoff/pending) $(pfu_top_SDC) $(wildcard views/*.v) $(wildcard tb/*.sv) model/pfu_ref.sv \
  $(pfu_top_DIR)/synth.v $(pfu_top_DIR)/final.odb $(pfu_top_DIR)/final.gds \
  $(pfu_top_PARTITION_INPUTS) $(pfu_top_PARTITION_VIEW_FILES)

$(BUILD)/signoff/pfu_top-full.inputs.md5: $(pfu_top_SIGNOFF_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/signoff/pfu_top-full/report.json: $(BUILD)/signoff/pfu_top-full.inputs.md5
	signoff run signoff/pfu_top.toml -D partition_views=$(PARTITION_VIEWS) --out $(BUILD)/signoff/pfu_top-full -j $(THREADS) $(RECORD) > $(BUILD)/signoff/pfu_top-full.log 2>&1 || { tail -40 $(BUILD)/signoff/pfu_top-full.log; exit 1; }
	@tail -3 $(BUILD)/signoff/pfu_top-full.log

.PHONY: signoff-pfu_top
signoff-pfu_top: $(BUILD)/signoff/pfu_top-full/report.json

.PHONY: synth-pfu_top floorplan-pfu_top pdn-pfu_top place-pfu_top clock-pfu_top route-pfu_top final-pfu_top picture-pfu_top ir-early-pfu_top ir-final-pfu_top early-pfu_top clean-pfu_top
synth-pfu_top: $(pfu_top_DIR)/synth.v
floorplan-pfu_top: $(pfu_top_DIR)/floorplan.odb
pdn-pfu_top: $(pfu_top_DIR)/pdn.odb
place-pfu_top: $(pfu_top_DIR)/place.odb
clock-pfu_top: $(pfu_top_DIR)/clock.odb
route-pfu_top: $(pfu_top_DIR)/final.odb $(pfu_top_DIR)/reports/final_ss.txt
final-pfu_top: $(pfu_top_DIR)/final.gds $(pfu_top_DIR)/reports/final_ss.txt
picture-pfu_top: runs/pfu_top_route.png runs/pfu_top_route.txt
picture-pfu_top: runs/pfu_top_layout.png runs/pfu_top_sensor_corner.png
ir-early-pfu_top: $(pfu_top_DIR)/reports/ir_early.txt
ir-final-pfu_top: $(pfu_top_DIR)/reports/ir_final.txt

early-pfu_top: $(pfu_top_DIR)/synth.v
	signoff run signoff/pfu_top.toml --early $<

clean-pfu_top:
	rm -rf $(pfu_top_DIR)/*.odb $(pfu_top_DIR)/*.md5 $(pfu_top_DIR)/synth.v $(pfu_top_DIR)/reports $(pfu_top_DIR)/logs
