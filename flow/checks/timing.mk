# SETTINGS
BUILD ?= build
PARTITION_VIEWS ?= $(BUILD)
TIMING_DIR := $(BUILD)/checks
TIMING_TOP := pfu_top
TIMING_PARTITIONS := pfu_slice pfu_log
TIMING_LEVELS := $(TIMING_PARTITIONS) $(TIMING_TOP)
TIMING_CORNERS := ss ff
TIMING_MODES := func shift
TIMING_CONSTRAINTS ?= constraints
TIMING_MEMORIES := $(sort $(shell jq -r '.macros[]' $(foreach level,$(TIMING_PARTITIONS),designs/$(level).json)))
TIMING_SENSOR := droop_thermal_sensor
TIMING_OPENROAD := openroad -no_init -exit -threads 4
TIMING_STA := sta -no_init -no_splash -exit -threads 4

# LEVEL INPUTS
# Each level's routed database and netlist, and the folder of its SPEF files.
# A SPEF file is made from the database, one corner a session.
define timing_level
$(1)_FINAL_ODB ?= $(BUILD)/$(1)/final.odb
$(1)_FINAL_NETLIST ?= $(BUILD)/$(1)/final.v
$(1)_SPEF_DIR ?= $(TIMING_DIR)/spef/$(1)
$(1)_SPEFS := $$(foreach corner,$(TIMING_CORNERS),$$($(1)_SPEF_DIR)/final_$$(corner).spef)

$$($(1)_SPEF_DIR)/final_%.spef: $$($(1)_FINAL_ODB) flow/checks/spef.tcl
	@mkdir -p $$(@D)
	DESIGN=$(1) BUILD_DIR=$$(@D) PARTITION_VIEWS=$(PARTITION_VIEWS) ODB=$$< CORNER=$$* SPEF=$$@ \
	  $(TIMING_OPENROAD) flow/checks/spef.tcl > $$(@D)/spef_$$*.log 2>&1 || { tail -20 $$(@D)/spef_$$*.log; exit 1; }
endef

$(foreach level,$(TIMING_LEVELS),$(eval $(call timing_level,$(level))))

TIMING_NETLISTS := $(foreach level,$(TIMING_LEVELS),$($(level)_FINAL_NETLIST))
TIMING_SPEFS := $(foreach level,$(TIMING_LEVELS),$($(level)_SPEFS))

# The flat design's files at one corner, as the session's environment.
timing_flat_env = MEMORIES="$(TIMING_MEMORIES)" SENSOR=$(TIMING_SENSOR) SENSOR_LIB=views/$(TIMING_SENSOR)_$(1).lib \
  $(foreach level,$(TIMING_LEVELS),NETLIST_$(level)=$($(level)_FINAL_NETLIST) SPEF_$(level)=$($(level)_SPEF_DIR)/final_$(1).spef)

# SESSIONS
# One session a corner and mode for level $(2), running command $(3). A
# session that ends without its line leaves a FAIL line in its place, and
# any failure fails the target after all sessions have run.
define timing_sessions
for corner in $(TIMING_CORNERS); do \
	  for mode in $(TIMING_MODES); do \
	    stem=$(1)/$(2).$$corner.$$mode; \
	    rm -f $$stem.line; \
	    $(3) > $$stem.log 2>&1 || status=1; \
	    [ -s $$stem.line ] || echo "FAIL $(2) $$corner $$mode: no result, see $$stem.log" > $$stem.line; \
	    cat $$stem.line; \
	  done; \
	done;
endef

# Each level's lines in corner and mode order.
timing_lines = $(foreach level,$(2),$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(1)/$(level).$(corner).$(mode).line)))

flat_timing_command = $(call timing_flat_env,$$corner) CORNER=$$corner MODE=$$mode \
  SDC=$(TIMING_CONSTRAINTS)/$(TIMING_TOP)/$$mode.sdc STEM=$$stem $(TIMING_STA) flow/checks/flat_timing.tcl

# A partition opens its routed database in OpenROAD, the top is read flat.
# Sign-off holds clock-pin slew at the typical corner to 60 ps on ASAP7.
TIMING_CLOCK_SLEW ?= 60

# Register skew at SS, each partition alone and every register of the unit
# in the flat top. Only clk is judged. hclk reaches under a hundred registers
# of the AHB side and sns_clk the sensor alone, so their skew is printed but
# not judged.
TIMING_SKEW_CORNER := ss
TIMING_SKEW_CLOCKS := clk
TIMING_CLOCK_SKEW_pfu_slice ?= 40
TIMING_CLOCK_SKEW_pfu_log ?= 40
TIMING_CLOCK_SKEW_pfu_top ?= 70

clock_session = LEVEL=$(1) CORNER=$$corner MODE=$$mode SDC=$(TIMING_CONSTRAINTS)/$(1)/$$mode.sdc STEM=$$stem \
  CORNERS="$(TIMING_CORNERS)" SLEW_CORNER=tt SLEW_LIMIT=$(TIMING_CLOCK_SLEW) \
  SKEW_CORNER=$(TIMING_SKEW_CORNER) SKEW_CLOCKS="$(TIMING_SKEW_CLOCKS)" SKEW_LIMIT="$(TIMING_CLOCK_SKEW_$(1))"
clock_command = $(if $(filter $(TIMING_TOP),$(1)),\
  $(call timing_flat_env,$$corner) $(call clock_session,$(1)) $(TIMING_STA) flow/checks/clock_report.tcl,\
  DESIGN=$(1) BUILD_DIR=$(TIMING_DIR)/clock/$(1) ODB=$($(1)_FINAL_ODB) SPEF=$($(1)_SPEF_DIR)/final_$$corner.spef \
  $(call clock_session,$(1)) $(TIMING_OPENROAD) flow/checks/clock_report.tcl)

.PHONY: timing-spef timing-flat timing-clock timing-slvt timing-checks
timing-spef: $(TIMING_SPEFS)

# FLAT TIMING
timing-flat: $(TIMING_SPEFS) $(TIMING_NETLISTS)
	@mkdir -p $(TIMING_DIR)/flat_timing
	@status=0; \
	$(call timing_sessions,$(TIMING_DIR)/flat_timing,$(TIMING_TOP),$(flat_timing_command)) \
	cat $(call timing_lines,$(TIMING_DIR)/flat_timing,$(TIMING_TOP)) > $(TIMING_DIR)/flat_timing/summary.txt; \
	exit $$status

# CLOCK TREES
# Each partition alone on its routed database, and the top flat. The clock
# sessions add the typical corner, last, since its line carries the slew
# that the other corners' sessions found.
timing-clock: TIMING_CORNERS += tt
timing-clock: $(TIMING_SPEFS) $(foreach level,$(TIMING_LEVELS),$($(level)_SPEF_DIR)/final_tt.spef) \
  $(TIMING_NETLISTS) $(foreach level,$(TIMING_PARTITIONS),$($(level)_FINAL_ODB))
	@mkdir -p $(TIMING_DIR)/clock
	@status=0; \
	$(foreach level,$(TIMING_LEVELS),$(call timing_sessions,$(TIMING_DIR)/clock,$(level),$(call clock_command,$(level)))) \
	cat $(call timing_lines,$(TIMING_DIR)/clock,$(TIMING_LEVELS)) > $(TIMING_DIR)/clock/summary.txt; \
	exit $$status

# SLVT SHARE
timing-slvt: $(TIMING_NETLISTS)
	@mkdir -p $(TIMING_DIR)/slvt
	@rm -f $(TIMING_DIR)/slvt/summary.txt
	@$(call timing_flat_env,ss) SUMMARY=$(TIMING_DIR)/slvt/summary.txt \
	  $(TIMING_STA) flow/checks/slvt.tcl > $(TIMING_DIR)/slvt/slvt.log 2>&1 || status=1; \
	[ -s $(TIMING_DIR)/slvt/summary.txt ] || echo "FAIL slvt: no result, see $(TIMING_DIR)/slvt/slvt.log" > $(TIMING_DIR)/slvt/summary.txt; \
	cat $(TIMING_DIR)/slvt/summary.txt; \
	exit $${status:-0}

timing-checks: timing-slvt timing-clock timing-flat

# BOUNDARY SLACKS
# Flat setup slack at SS and hold slack at FF through each port group of the
# budget tables, as the CSV that make budgets reads. RUN names the run, and
# the CSV is written only when every session passes.
TIMING_BUDGET_HEADER := partition,mode,group,corner,check,slack_ps,run
budget_slacks_command = $(call timing_flat_env,$$corner) CORNER=$$corner MODE=$$mode RUN="$(RUN)" \
  CONSTRAINTS=$(TIMING_CONSTRAINTS) SDC=$(TIMING_CONSTRAINTS)/$(TIMING_TOP)/$$mode.sdc STEM=$$stem \
  $(TIMING_STA) flow/checks/boundary_slacks.tcl

.PHONY: timing-budget-slacks
timing-budget-slacks: $(TIMING_SPEFS) $(TIMING_NETLISTS)
	@[ -n "$(RUN)" ] || { echo "timing-budget-slacks: RUN must name the run, as in RUN=route-8"; exit 1; }
	@mkdir -p $(TIMING_DIR)/budget_slacks
	@rm -f $(TIMING_DIR)/budget_slacks.csv
	@status=0; \
	$(call timing_sessions,$(TIMING_DIR)/budget_slacks,$(TIMING_TOP),$(budget_slacks_command)) \
	[ $$status = 0 ] || exit 1; \
	{ echo $(TIMING_BUDGET_HEADER); \
	  cat $(patsubst %.line,%.csv,$(call timing_lines,$(TIMING_DIR)/budget_slacks,$(TIMING_TOP))); \
	} > $(TIMING_DIR)/budget_slacks.csv.tmp && mv $(TIMING_DIR)/budget_slacks.csv.tmp $(TIMING_DIR)/budget_slacks.csv
	@echo "$(TIMING_DIR)/budget_slacks.csv"
