.PHONY: fourstate reset-skew
fourstate: ; flow/checks/fourstate.sh
reset-skew: ; flow/checks/reset_skew.sh

include flow/checks/timing.mk
include flow/checks/scan.mk

# HOLD BUFFERS AND POWER
# Each level's hold buffers by cause, and the power of its clock network and
# hold buffers from the instances.tsv of its whole sign-off run. RUN names
# the run, and the summary is written only when every level passes.
HOLD_POWER_DIR := $(TIMING_DIR)/hold_power
HOLD_POWER_LEVELS := $(TIMING_LEVELS)
HOLD_POWER_RESET_PORTS := rst_n hresetn
HOLD_POWER_MODE_PORTS := test_mode

define hold_power_level
$(1)_POWER_TSV ?= $(BUILD)/signoff/$(1)-full/power/instances.tsv
$(1)_POWER_REPORT ?= $(BUILD)/signoff/$(1)-full/report.json
$(1)_SIGNOFF_CONFIG ?= signoff/$(1).toml
endef

$(foreach level,$(HOLD_POWER_LEVELS),$(eval $(call hold_power_level,$(level))))

hold_power_session = rm -f $(HOLD_POWER_DIR)/$(1).cells.tsv; \
	DESIGN=$(1) BUILD_DIR=$(HOLD_POWER_DIR)/$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) ODB=$($(1)_FINAL_ODB) \
	  CELLS=$(HOLD_POWER_DIR)/$(1).cells.tsv RESET_PORTS="$(HOLD_POWER_RESET_PORTS)" MODE_PORTS="$(HOLD_POWER_MODE_PORTS)" \
	  $(TIMING_OPENROAD) flow/checks/hold_power.tcl > $(HOLD_POWER_DIR)/$(1).log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL\|^Error' $(HOLD_POWER_DIR)/$(1).log || echo "FAIL $(1): no result, see $(HOLD_POWER_DIR)/$(1).log"; \
	[ -s $(HOLD_POWER_DIR)/$(1).cells.tsv ] || status=1;

.PHONY: hold-power
hold-power:
	@[ -n "$(RUN)" ] || { echo "hold-power: RUN must name the run, as in RUN=route-10"; exit 1; }
	@mkdir -p $(HOLD_POWER_DIR)
	@rm -f $(HOLD_POWER_DIR)/summary.txt
	@status=0; \
	$(foreach level,$(HOLD_POWER_LEVELS),$(call hold_power_session,$(level))) \
	[ $$status = 0 ] || exit 1; \
	python3 flow/checks/hold_power.py --run "$(RUN)" --command "make hold-power $(MAKEOVERRIDES)" \
	  --out $(HOLD_POWER_DIR)/summary.txt \
	  $(foreach level,$(HOLD_POWER_LEVELS),--level $(level) $(HOLD_POWER_DIR)/$(level).cells.tsv \
	    $($(level)_POWER_TSV) $($(level)_POWER_REPORT) $($(level)_SIGNOFF_CONFIG))
