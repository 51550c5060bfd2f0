# HAND-OFF SET FOR CHIP INTEGRATION
FLOW_HOME ?= /opt/orfs/flow
LRB_BUILD ?= $(CURDIR)/build
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
CELL_LIST ?= $(LRB_BUILD)/celllist/dont_use.txt
CELL_LIBRARY ?= $(LRB_BUILD)/celllist/cells.txt

HANDOFF_DIR ?= $(LRB_BUILD)/handoff
HANDOFF_LOGS ?= $(LRB_BUILD)/handoff_logs
HANDOFF_CHANNEL_DIR ?= $(LRB_BUILD)/lrb_channel
HANDOFF_TOP_DIR ?= $(LRB_BUILD)/lrb_top
HANDOFF_CELL_LIST ?= $(CELL_LIST)
HANDOFF_CELL_LIBRARY ?= $(CELL_LIBRARY)
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow fast typical

export FLOW_HOME

.PHONY: handoff handoff-inputs handoff-copy handoff-pins-lrb_channel handoff-pins-lrb_top \
  handoff-audit-lrb_channel handoff-audit-lrb_top check-handoff-bad check-port-latency-bad

# FILES TAKEN AS THEY STAND
# Source and name in the set, one pair a word. None of them is a
# prerequisite, so the target never starts a layout run: a missing file fails it.
HANDOFF_CHANNEL_FILES := \
  $(HANDOFF_CHANNEL_DIR)/final/final.odb:lrb_channel/lrb_channel.odb \
  $(HANDOFF_CHANNEL_DIR)/final/final.gds:lrb_channel/lrb_channel.gds \
  $(HANDOFF_CHANNEL_DIR)/final/final.v:lrb_channel/lrb_channel.v \
  $(HANDOFF_CHANNEL_DIR)/final/final.spef:lrb_channel/lrb_channel.spef \
  $(HANDOFF_CHANNEL_DIR)/abstract/lrb_channel.lef:lrb_channel/lrb_channel.lef \
  $(foreach corner,slow fast typical,$(HANDOFF_CHANNEL_DIR)/abstract/lrb_channel_$(corner).lib:lrb_channel/lrb_channel_$(corner).lib) \
  $(foreach mode,func shift,$(CURDIR)/constraints/lrb_channel_$(mode).sdc:lrb_channel/lrb_channel_$(mode).sdc)

HANDOFF_TOP_FILES := \
  $(HANDOFF_TOP_DIR)/final/final.odb:lrb_top/lrb_top.odb \
  $(HANDOFF_TOP_DIR)/final/final.gds:lrb_top/lrb_top.gds \
  $(HANDOFF_TOP_DIR)/final/final.v:lrb_top/lrb_top.v \
  $(HANDOFF_TOP_DIR)/final/final.spef:lrb_top/lrb_top.spef \
  $(HANDOFF_TOP_DIR)/abstract/lrb_top.lef:lrb_top/lrb_top.lef \
  $(foreach corner,slow fast typical,$(HANDOFF_TOP_DIR)/abstract/lrb_top_$(corner).lib:lrb_top/lrb_top_$(corner).lib) \
  $(foreach mode,func shift,$(CURDIR)/constraints/lrb_top_$(mode).sdc:lrb_top/lrb_top_$(mode).sdc)

HANDOFF_SHARED_FILES := \
  $(CURDIR)/scripts/dont_use.py:celllist/dont_use.py \
  $(HANDOFF_CELL_LIST):celllist/dont_use.txt \
  $(HANDOFF_CELL_LIBRARY):celllist/cells.txt

HANDOFF_FILES := $(HANDOFF_CHANNEL_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_SHARED_FILES)

# FILES WRITTEN HERE
HANDOFF_EDGES_lrb_channel := top bottom
HANDOFF_EDGES_lrb_top := top bottom left right
HANDOFF_WRITTEN := \
  $(foreach level,lrb_channel lrb_top,$(foreach edge,$(HANDOFF_EDGES_$(level)),$(level)/$(level)_pins_$(edge).csv)) \
  $(foreach level,lrb_channel lrb_top,$(level)/$(level)_clock_latency.csv $(level)/$(level)_cell_audit.rpt) \
  README.rst

# INPUTS
# Every input is listed before the target fails. The top is built on the
# partition's views, so a partition file newer than the top's database means
# the two levels no longer match.
handoff-inputs:
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%:*}; \
	  if [ ! -s "$$source" ]; then echo "HANDOFF missing or empty: $$source"; missing=1; fi; \
	done; \
	if [ $$missing = 0 ]; then \
	  for pair in $(HANDOFF_CHANNEL_FILES); do \
	    source=$${pair%%:*}; \
	    case $$source in $(CURDIR)/constraints/*) continue;; esac; \
	    if [ "$$source" -nt $(HANDOFF_TOP_DIR)/final/final.odb ]; then \
	      echo "HANDOFF stale: $$source is newer than $(HANDOFF_TOP_DIR)/final/final.odb"; missing=1; \
	    fi; \
	  done; \
	fi; \
	if [ $$missing != 0 ]; then echo "HANDOFF FAIL"; exit 1; fi

handoff-copy: handoff-inputs
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/lrb_channel $(HANDOFF_DIR)/lrb_top $(HANDOFF_DIR)/celllist $(HANDOFF_LOGS)
	@for pair in $(HANDOFF_FILES); do \
	  cp -p "$${pair%%:*}" "$(HANDOFF_DIR)/$${pair#*:}" || exit 1; \
	done
	@echo "copied $(words $(HANDOFF_FILES)) files into $(HANDOFF_DIR)"

# PIN ORDER
# Read from the copied databases, so that the tables match the set.
handoff-pins-lrb_channel handoff-pins-lrb_top: handoff-pins-%: handoff-copy
	@echo "pin order $* -> $(HANDOFF_LOGS)/pins_$*.log"
	@env DB=$(HANDOFF_DIR)/$*/$*.odb PREFIX=$(HANDOFF_DIR)/$*/$*_pins EDGES="$(HANDOFF_EDGES_$*)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl > $(HANDOFF_LOGS)/pins_$*.log 2>&1; \
	  status=$$?; grep "^PIN ORDER" $(HANDOFF_LOGS)/pins_$*.log; \
	  [ $$status = 0 ] && tail -1 $(HANDOFF_LOGS)/pins_$*.log | grep -q "PASS$$"

# ROUTED CELL AUDIT
# Each level's netlist in the set against the list and library names in the
# set, run from the set's folder so that the report names its own files.
define audit_session
cd $(1) && $(PYTHON) $(CURDIR)/scripts/cell_audit.py --dont-use celllist/dont_use.txt --cells celllist/cells.txt \
  $(2)=$(2)/$(2).v > $(2)/$(2)_cell_audit.rpt 2>&1; \
  status=$$?; grep "^  \(standard cells\|SLVT share\|off-list\|FAIL\)" $(2)/$(2)_cell_audit.rpt; \
  [ $$status = 0 ] && tail -1 $(2)/$(2)_cell_audit.rpt | grep -qx "CELL AUDIT PASS"
endef

handoff-audit-lrb_channel handoff-audit-lrb_top: handoff-audit-%: handoff-copy
	@echo "cell audit $* -> $(HANDOFF_DIR)/$*/$*_cell_audit.rpt"
	@$(call audit_session,$(HANDOFF_DIR),$*)

# PORT CLOCK LATENCY
# One sta session a level and corner, from the copied netlists and SPEF. The
# top is read flat, with the partition's netlist and SPEF at each copy.
# A session runs HANDOFF_THREADS threads, so make -j2 keeps to four.
# The kit gives the RAMs a typical view only, which every corner loads.
define latency_session
	@echo "port latency $(1) $(2) -> $(HANDOFF_LOGS)/latency_$(1)_$(2).log"
	@env FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CORNER=$(2) SDC=$(HANDOFF_DIR)/$(1)/$(1)_func.sdc \
	  REPORT=$(HANDOFF_LOGS)/latency_$(1)_$(2) \
	  TOP_NETLIST=$(HANDOFF_DIR)/lrb_top/lrb_top.v FLAT_SPEF=$(HANDOFF_LOGS)/flat.spef \
	  CHANNEL_NETLIST=$(HANDOFF_DIR)/lrb_channel/lrb_channel.v CHANNEL_SPEF=$(HANDOFF_DIR)/lrb_channel/lrb_channel.spef \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_latency.tcl \
	  > $(HANDOFF_LOGS)/latency_$(1)_$(2).log 2>&1; \
	  status=$$?; grep "^PORT .*\(ports\|MISS\|FAIL\)" $(HANDOFF_LOGS)/latency_$(1)_$(2).log; \
	  [ $$status = 0 ] && tail -1 $(HANDOFF_LOGS)/latency_$(1)_$(2).log | grep -qx "PORT LATENCY PASS"
endef

HANDOFF_CHANNEL_RUNS := $(foreach corner,$(HANDOFF_CORNERS),handoff-latency-lrb_channel-$(corner))
HANDOFF_TOP_RUNS := $(foreach corner,$(HANDOFF_CORNERS),handoff-latency-lrb_top-$(corner))
.PHONY: $(HANDOFF_CHANNEL_RUNS) $(HANDOFF_TOP_RUNS)

$(HANDOFF_CHANNEL_RUNS): handoff-latency-lrb_channel-%: handoff-copy
	$(call latency_session,lrb_channel,$*)

$(HANDOFF_TOP_RUNS): handoff-latency-lrb_top-%: handoff-copy $(HANDOFF_LOGS)/flat.spef
	$(call latency_session,lrb_top,$*)

# The top is read flat on one SPEF joined at the partition pins, made from
# the set's own two files.
$(HANDOFF_LOGS)/flat.spef: handoff-copy
	$(PYTHON) scripts/flat_spef.py --top $(HANDOFF_DIR)/lrb_top/lrb_top.spef \
	  --channel $(HANDOFF_DIR)/lrb_channel/lrb_channel.spef \
	  --instances u_channel0 u_channel1 u_channel2 u_channel3 --out $@.tmp
	@mv $@.tmp $@

# SET, NOTES AND MANIFEST
# The notes take their sign-off status from doc/handoff_notes.rst and their
# figures from the set, and fail on a report or table that they cannot read.
handoff: handoff-pins-lrb_channel handoff-pins-lrb_top handoff-audit-lrb_channel handoff-audit-lrb_top \
  $(HANDOFF_CHANNEL_RUNS) $(HANDOFF_TOP_RUNS)
	@for level in lrb_channel lrb_top; do \
	  head -1 $(HANDOFF_LOGS)/latency_$${level}_slow.csv > $(HANDOFF_DIR)/$$level/$${level}_clock_latency.csv; \
	  for corner in $(HANDOFF_CORNERS); do \
	    tail -n +2 $(HANDOFF_LOGS)/latency_$${level}_$$corner.csv >> $(HANDOFF_DIR)/$$level/$${level}_clock_latency.csv; \
	  done; \
	done
	@$(PYTHON) scripts/handoff_notes.py --set $(HANDOFF_DIR) --status doc/handoff_notes.rst \
	  --repository $(CURDIR) --source $(HANDOFF_CHANNEL_DIR) --source $(HANDOFF_TOP_DIR)
	@missing=0; \
	for name in $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair)))) $(HANDOFF_WRITTEN); do \
	  if [ ! -s $(HANDOFF_DIR)/$$name ]; then echo "HANDOFF missing from the set: $$name"; missing=1; fi; \
	done; \
	if [ $$missing != 0 ]; then echo "HANDOFF FAIL"; exit 1; fi
	@cd $(HANDOFF_DIR) && { \
	  echo "# Generated by make handoff (flow/handoff.mk): path, bytes, sha256"; \
	  find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | LC_ALL=C sort | while read -r name; do \
	    echo "$$name $$(stat -c %s "$$name") $$(sha256sum "$$name" | cut -d' ' -f1)"; \
	  done; } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "HANDOFF PASS: $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST) - 1)) files in $(HANDOFF_DIR), listed in MANIFEST"

# BAD INPUTS
# The set must fail with the top's database missing, the pin tables with a
# pin on an edge that should have none or a port without a pseudo-channel
# rule, the audit on a netlist with one don't-use cell, and the latency table
# on a netlist with a port that reaches no register.
HANDOFF_BAD := $(HANDOFF_LOGS)/bad

check-handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	! $(MAKE) -f flow/handoff.mk --no-print-directory handoff-inputs \
	  HANDOFF_TOP_DIR=$(HANDOFF_BAD)/no_top > $(HANDOFF_BAD)/missing.log 2>&1
	grep -q "HANDOFF missing or empty: $(HANDOFF_BAD)/no_top/final/final.odb" $(HANDOFF_BAD)/missing.log
	! env DB=$(HANDOFF_CHANNEL_DIR)/final/final.odb PREFIX=$(HANDOFF_BAD)/pins EDGES=top \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl > $(HANDOFF_BAD)/pins.log 2>&1
	grep -q "PIN ORDER lrb_channel FAIL: .* is on the bottom edge, which should carry no pins" $(HANDOFF_BAD)/pins.log

	printf '%s\n' 'read_db $(HANDOFF_CHANNEL_DIR)/final/final.odb' \
	  '[[ord::get_db_block] findBTerm rst_n] rename reset_n' 'write_db $(HANDOFF_BAD)/renamed.odb' \
	  > $(HANDOFF_BAD)/rename.tcl
	$(OPENROAD) -no_init -no_splash -exit -threads 1 $(HANDOFF_BAD)/rename.tcl > $(HANDOFF_BAD)/rename.log 2>&1
	! env DB=$(HANDOFF_BAD)/renamed.odb PREFIX=$(HANDOFF_BAD)/renamed EDGES="top bottom" \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl > $(HANDOFF_BAD)/renamed.log 2>&1
	grep -q "PIN ORDER lrb_channel FAIL: reset_n has no pseudo-channel rule" $(HANDOFF_BAD)/renamed.log
	rm -f $(HANDOFF_BAD)/renamed.odb

	mkdir -p $(HANDOFF_BAD)/audit/celllist $(HANDOFF_BAD)/audit/lrb_channel
	cp $(HANDOFF_CELL_LIST) $(HANDOFF_BAD)/audit/celllist/dont_use.txt
	cp $(HANDOFF_CELL_LIBRARY) $(HANDOFF_BAD)/audit/celllist/cells.txt
	sed '0,/^ BUFx4_ASAP7_75t_R /s// BUFx2_ASAP7_75t_R /' $(HANDOFF_CHANNEL_DIR)/final/final.v \
	  > $(HANDOFF_BAD)/audit/lrb_channel/lrb_channel.v
	! ( $(call audit_session,$(HANDOFF_BAD)/audit,lrb_channel) )
	grep -q "^    BUFx2_ASAP7_75t_R  *1  don't-use$$" $(HANDOFF_BAD)/audit/lrb_channel/lrb_channel_cell_audit.rpt
	grep -qx "CELL AUDIT FAIL" $(HANDOFF_BAD)/audit/lrb_channel/lrb_channel_cell_audit.rpt
	@echo "the hand-off fails on a missing database, a pin off its edges, a port without a pseudo-channel" \
	  "and a don't-use cell in a netlist, as it must"

check-port-latency-bad:
	rm -rf $(HANDOFF_BAD)/latency* && mkdir -p $(HANDOFF_BAD)
	! env FLOW_DIR=$(CURDIR)/flow LEVEL=lrb_channel CORNER=slow SDC=$(CURDIR)/tests/cases/port_latency_feedthrough.sdc \
	  REPORT=$(HANDOFF_BAD)/latency CHANNEL_NETLIST=$(CURDIR)/tests/cases/port_latency_feedthrough.v \
	  CHANNEL_SPEF=$(CURDIR)/tests/cases/port_latency_feedthrough.spef \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/port_latency.tcl > $(HANDOFF_BAD)/latency.log 2>&1
	grep -q "^PORT lrb_channel slow MISS: 2 ports without a clocked register" $(HANDOFF_BAD)/latency.log
	grep -q "^bypass_in,input,,slow,,,0,,no register; combinational to port bypass_out$$" $(HANDOFF_BAD)/latency.csv
	@echo "the latency table fails on a port that reaches no register, as it must"
