# FLOORPLAN, POWER GRID, PINS, SCAN AND PLACEMENT
FLOW_HOME ?= /opt/orfs/flow
LRB_BUILD ?= $(CURDIR)/build
PLACE_THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3
CELL_LIST ?= $(LRB_BUILD)/celllist/dont_use.txt

CHANNEL_DIR := $(LRB_BUILD)/lrb_channel
CHANNEL_NETLIST ?= $(CHANNEL_DIR)/synth/1_2_yosys.v
CHANNEL_SDC ?= $(CURDIR)/constraints/lrb_channel_func.sdc

TOP_DIR := $(LRB_BUILD)/lrb_top
TOP_NETLIST ?= $(TOP_DIR)/synth/1_2_yosys.v
TOP_SDC ?= $(CURDIR)/constraints/lrb_top_func.sdc
# The top is placed against the routed partition's views.
CHANNEL_ABSTRACT ?= $(CHANNEL_DIR)/abstract/lrb_channel.lef
CHANNEL_LIB ?= $(CHANNEL_DIR)/abstract/lrb_channel_slow.lib

export FLOW_HOME

.PHONY: place place-lrb_channel place-lrb_top check-floorplan check-floorplan-lrb_channel \
  check-floorplan-lrb_top check-floorplan-bad check-floorplan-large FORCE

place: place-lrb_channel place-lrb_top

# A stage reruns when the content of its inputs changes. Each stage keeps a
# digest of its inputs, rewritten only when it differs, and depends on that.
define digest
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | awk '{print $$1}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD session: script, log, then variables for the script
define openroad_stage
	@echo "$(notdir $(1)) -> $@"
	@env FLOW_DIR=$(CURDIR)/flow RESULT=$@ $(3) \
	  $(OPENROAD) -exit -no_init -threads $(PLACE_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

COMMON_TCL := flow/common/kit.tcl

# PARTITION
place-lrb_channel: $(CHANNEL_DIR)/place/place.odb $(LRB_BUILD)/lrb_channel_place.png

$(CHANNEL_DIR)/fp/floorplan.digest: $(CHANNEL_NETLIST) flow/lrb_channel/floorplan.tcl $(COMMON_TCL) FORCE
	$(digest)
$(CHANNEL_DIR)/fp/floorplan.odb: $(CHANNEL_DIR)/fp/floorplan.digest
	$(call openroad_stage,flow/lrb_channel/floorplan.tcl,$(@D)/floorplan.log,NETLIST=$(CHANNEL_NETLIST))

$(CHANNEL_DIR)/pdn/pdn.digest: $(CHANNEL_DIR)/fp/floorplan.odb flow/lrb_channel/pdn.tcl flow/common/grid_feed.tcl FORCE
	$(digest)
$(CHANNEL_DIR)/pdn/pdn.odb: $(CHANNEL_DIR)/pdn/pdn.digest
	$(call openroad_stage,flow/lrb_channel/pdn.tcl,$(@D)/pdn.log,SOURCE=$(patsubst %/pdn/pdn.odb,%/fp/floorplan.odb,$@))

$(CHANNEL_DIR)/place/pins.digest: $(CHANNEL_DIR)/pdn/pdn.odb flow/lrb_channel/pins.tcl flow/common/pins.tcl FORCE
	$(digest)
$(CHANNEL_DIR)/place/pins.odb: $(CHANNEL_DIR)/place/pins.digest
	$(call openroad_stage,flow/lrb_channel/pins.tcl,$(@D)/pins.log,SOURCE=$(CHANNEL_DIR)/pdn/pdn.odb)

$(CHANNEL_DIR)/place/scan.digest: $(CHANNEL_DIR)/place/pins.odb flow/lrb_channel/scan.tcl flow/common/scan.tcl FORCE
	$(digest)
$(CHANNEL_DIR)/place/scan.odb: $(CHANNEL_DIR)/place/scan.digest
	$(call openroad_stage,flow/lrb_channel/scan.tcl,$(@D)/scan.log,SOURCE=$(CHANNEL_DIR)/place/pins.odb CHAINS=$(@D)/scan_chains.txt)

$(CHANNEL_DIR)/place/place.digest: $(CHANNEL_DIR)/place/scan.odb $(CHANNEL_SDC) $(CELL_LIST) flow/lrb_channel/place.tcl flow/common/place.tcl $(COMMON_TCL) FORCE
	$(digest)
$(CHANNEL_DIR)/place/place.odb: $(CHANNEL_DIR)/place/place.digest
	$(call openroad_stage,flow/lrb_channel/place.tcl,$(@D)/place.log,SOURCE=$(CHANNEL_DIR)/place/scan.odb SDC=$(CHANNEL_SDC) DONT_USE=$(CELL_LIST))

$(CHANNEL_DIR)/place/lrb_channel.lef: $(CHANNEL_DIR)/place/place.odb $(CHANNEL_SDC) $(CELL_LIST) flow/lrb_channel/abstract.tcl
	$(call openroad_stage,flow/lrb_channel/abstract.tcl,$(@D)/abstract.log,SOURCE=$< SDC=$(CHANNEL_SDC) DONT_USE=$(CELL_LIST) TIMING=$(@D)/lrb_channel_slow.lib)

$(CHANNEL_DIR)/place/lrb_channel_slow.lib: $(CHANNEL_DIR)/place/lrb_channel.lef

$(LRB_BUILD)/lrb_channel_place.png: $(CHANNEL_DIR)/place/place.odb flow/common/picture.tcl flow/common/picture.py
	$(call openroad_stage,flow/common/picture.tcl,$(CHANNEL_DIR)/place/picture.log,SOURCE=$< IMAGE=$@)

# TOP
place-lrb_top: $(TOP_DIR)/place/place.odb $(LRB_BUILD)/lrb_top_place.png

$(TOP_DIR)/fp/floorplan.digest: $(TOP_NETLIST) $(CHANNEL_ABSTRACT) flow/lrb_top/floorplan.tcl $(COMMON_TCL) FORCE
	$(digest)
$(TOP_DIR)/fp/floorplan.odb: $(TOP_DIR)/fp/floorplan.digest
	$(call openroad_stage,flow/lrb_top/floorplan.tcl,$(@D)/floorplan.log,NETLIST=$(TOP_NETLIST) ABSTRACT=$(CHANNEL_ABSTRACT))

$(TOP_DIR)/pdn/pdn.digest: $(TOP_DIR)/fp/floorplan.odb flow/lrb_top/pdn.tcl flow/common/grid_feed.tcl FORCE
	$(digest)
$(TOP_DIR)/pdn/pdn.odb: $(TOP_DIR)/pdn/pdn.digest
	$(call openroad_stage,flow/lrb_top/pdn.tcl,$(@D)/pdn.log,SOURCE=$(patsubst %/pdn/pdn.odb,%/fp/floorplan.odb,$@) BUMPS=$(@D)/bumps.txt)

$(TOP_DIR)/place/pins.digest: $(TOP_DIR)/pdn/pdn.odb flow/lrb_top/pins.tcl flow/common/pins.tcl FORCE
	$(digest)
$(TOP_DIR)/place/pins.odb: $(TOP_DIR)/place/pins.digest
	$(call openroad_stage,flow/lrb_top/pins.tcl,$(@D)/pins.log,SOURCE=$(TOP_DIR)/pdn/pdn.odb)

$(TOP_DIR)/place/scan.digest: $(TOP_DIR)/place/pins.odb flow/lrb_top/scan.tcl flow/common/scan.tcl FORCE
	$(digest)
$(TOP_DIR)/place/scan.odb: $(TOP_DIR)/place/scan.digest
	$(call openroad_stage,flow/lrb_top/scan.tcl,$(@D)/scan.log,SOURCE=$(TOP_DIR)/place/pins.odb CHAINS=$(@D)/scan_chains.txt)

$(TOP_DIR)/place/place.digest: $(TOP_DIR)/place/scan.odb $(TOP_SDC) $(CELL_LIST) $(CHANNEL_LIB) flow/lrb_top/place.tcl flow/common/place.tcl $(COMMON_TCL) FORCE
	$(digest)
$(TOP_DIR)/place/place.odb: $(TOP_DIR)/place/place.digest
	$(call openroad_stage,flow/lrb_top/place.tcl,$(@D)/place.log,SOURCE=$(TOP_DIR)/place/scan.odb SDC=$(TOP_SDC) DONT_USE=$(CELL_LIST) CHANNEL_LIB=$(CHANNEL_LIB))

$(LRB_BUILD)/lrb_top_place.png: $(TOP_DIR)/place/place.odb flow/common/picture.tcl flow/common/picture.py
	$(call openroad_stage,flow/common/picture.tcl,$(TOP_DIR)/place/picture.log,SOURCE=$< IMAGE=$@)

# FLOORPLAN CHECK
# The check must also reject a placed partition with known faults.
FLOORPLAN_CHECK = $(OPENROAD) -python -exit scripts/check_floorplan.py --flow-dir flow

check-floorplan: check-floorplan-lrb_channel check-floorplan-lrb_top check-floorplan-bad check-floorplan-large

check-floorplan-lrb_channel: $(CHANNEL_DIR)/place/place.odb
	$(FLOORPLAN_CHECK) --level lrb_channel --db $< > $(CHANNEL_DIR)/place/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -v "^PASS" $(CHANNEL_DIR)/place/check_floorplan.rpt; exit $$status

check-floorplan-lrb_top: $(TOP_DIR)/place/place.odb
	$(FLOORPLAN_CHECK) --level lrb_top --db $< > $(TOP_DIR)/place/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -v "^PASS" $(TOP_DIR)/place/check_floorplan.rpt; exit $$status

check-floorplan-bad: $(CHANNEL_DIR)/place/place.odb tests/cases/floorplan_bad.tcl
	$(call openroad_stage,tests/cases/floorplan_bad.tcl,$(CHANNEL_DIR)/place/bad.log,SOURCE=$< RESULT=$(CHANNEL_DIR)/place/bad.odb)
	$(FLOORPLAN_CHECK) --level lrb_channel --db $(CHANNEL_DIR)/place/bad.odb > $(CHANNEL_DIR)/place/check_floorplan_bad.rpt 2>&1; \
	  status=$$?; grep "^FAIL\|CHECK" $(CHANNEL_DIR)/place/check_floorplan_bad.rpt; test $$status -eq 1
	grep -q "^FAIL macro .*u_tracker.* pins" $(CHANNEL_DIR)/place/check_floorplan_bad.rpt
	grep -q "^FAIL pin ctl_pc0_wr_valid" $(CHANNEL_DIR)/place/check_floorplan_bad.rpt
	grep -q "^FAIL scan coverage" $(CHANNEL_DIR)/place/check_floorplan_bad.rpt

# The placed partition on the previous, larger outline must miss the
# utilization window.
check-floorplan-large: $(CHANNEL_DIR)/place/place.odb tests/cases/floorplan_large.tcl
	$(call openroad_stage,tests/cases/floorplan_large.tcl,$(CHANNEL_DIR)/place/large.log,SOURCE=$< RESULT=$(CHANNEL_DIR)/place/large.odb)
	$(FLOORPLAN_CHECK) --level lrb_channel --db $(CHANNEL_DIR)/place/large.odb > $(CHANNEL_DIR)/place/check_floorplan_large.rpt 2>&1; \
	  status=$$?; grep "utilization\|CHECK" $(CHANNEL_DIR)/place/check_floorplan_large.rpt; test $$status -eq 1
	grep -q "^FAIL utilization" $(CHANNEL_DIR)/place/check_floorplan_large.rpt

FORCE:
