# CELL LIST AND SYNTHESIS
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LRB_BUILD ?= $(CURDIR)/build
SYNTH_THREADS ?= 2

CELL_LIST ?= $(LRB_BUILD)/celllist/dont_use.txt
CELL_LIBRARY ?= $(LRB_BUILD)/celllist/cells.txt

.PHONY: FORCE celllist synth synth-lrb_channel synth-lrb_top synth-timing synth-audit check-cell-audit

celllist: $(CELL_LIST)

# A step reruns when the content of its inputs changes, not their dates: each
# keeps a digest of its inputs, rewritten only when it differs.
define digest
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | awk '{print $$1}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LRB_BUILD)/celllist/dont_use.digest: scripts/dont_use.py FORCE
	$(digest)
$(CELL_LIST): $(LRB_BUILD)/celllist/dont_use.digest
	mkdir -p $(dir $@)
	$(PYTHON) scripts/dont_use.py --out $@ --cells $(CELL_LIBRARY) --threads $(SYNTH_THREADS) > $(LRB_BUILD)/celllist/dont_use.rpt
	cat $(LRB_BUILD)/celllist/dont_use.rpt

# Synthesis keeps three more groups out, which the later stages may use. DFFHQx4 has
# no scan twin, so every flop maps to DFFHQN, which the scan swap replaces by SDFH.
# ABC takes the HB delay cells for buffers, and they belong to hold repair. SLVT is
# left to timing repair after placement, because with it ABC made 45% of the
# partition's cells SLVT, over the cap before a single tree or hold buffer.
SYNTH_EXTRA_DONT_USE ?=
SYNTH_DONT_USE = $$(tr "\n" " " < $(CELL_LIST)) DFFHQx4_ASAP7_75t_* HB*_ASAP7_75t_* *_ASAP7_75t_SL $(SYNTH_EXTRA_DONT_USE)

# One ORFS synthesis run of a level into build/LEVEL/synth. The folder is emptied
# first, since ORFS does not see a change of settings.
define orfs_synth
	rm -rf $(LRB_BUILD)/$(1)/synth
	mkdir -p $(LRB_BUILD)/$(1)/synth
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(LRB_BUILD)/$(1)/synth \
	  RESULTS_DIR=$(LRB_BUILD)/$(1)/synth \
	  LOG_DIR=$(LRB_BUILD)/$(1)/synth/logs \
	  REPORTS_DIR=$(LRB_BUILD)/$(1)/synth/reports \
	  OBJECTS_DIR=$(LRB_BUILD)/$(1)/synth/objects \
	  NUM_CORES=$(SYNTH_THREADS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(SYNTH_OVERRIDES) \
	  $(2)
endef

CHANNEL_SYNTH = $(LRB_BUILD)/lrb_channel/synth/1_2_yosys.v
TOP_SYNTH = $(LRB_BUILD)/lrb_top/synth/1_2_yosys.v
SYNTH_INPUTS = $(wildcard rtl/*.sv) flow/common/config.mk flow/common/lrb_clock_gate.v flow/synth.mk $(CELL_LIST)

synth: synth-lrb_channel synth-lrb_top
synth-lrb_channel: $(CHANNEL_SYNTH)
synth-lrb_top: $(TOP_SYNTH)

$(LRB_BUILD)/lrb_channel/synth.digest: $(SYNTH_INPUTS) flow/lrb_channel/config.mk FORCE
	$(digest)
$(CHANNEL_SYNTH): $(LRB_BUILD)/lrb_channel/synth.digest
	$(call orfs_synth,lrb_channel,synth)

# The top stops at the netlist: its database needs the partition's abstract, which
# only the partition's layout gives.
$(LRB_BUILD)/lrb_top/synth.digest: $(SYNTH_INPUTS) flow/lrb_top/config.mk flow/lrb_top/canonicalize.tcl FORCE
	$(digest)
$(TOP_SYNTH): $(LRB_BUILD)/lrb_top/synth.digest
	$(call orfs_synth,lrb_top,$@)

# SYNTHESIS CHECKS
# Each level in each mode at the slow corner with ideal clocks. The top runs in sta,
# which takes the partitions as black boxes until their views exist. A name in an SDC
# that matches nothing fails the target.
synth-timing: $(CHANNEL_SYNTH) $(TOP_SYNTH)
	for level in lrb_channel lrb_top; do \
	  for mode in func shift; do \
	    tool=openroad; test $$level = lrb_top && tool=sta; \
	    out=$(LRB_BUILD)/$$level/synth/timing_$$mode; \
	    LEVEL=$$level NETLIST=$(LRB_BUILD)/$$level/synth/1_2_yosys.v SDC=constraints/$${level}_$$mode.sdc \
	      REPORT=$$out.rpt $$tool -no_init -exit flow/common/synth_timing.tcl > $$out.log 2>&1 || exit 1; \
	    if grep -E "not found|Error|ERROR" $$out.log | grep -v "module lrb_channel not found"; then exit 1; fi; \
	    echo "$$level $$mode: $$(grep -h 'worst slack' $$out.rpt | tr '\n' ' ')"; \
	    grep -h "^Warning" $$out.rpt || true; \
	  done; \
	done

synth-audit: $(CELL_LIST) $(CHANNEL_SYNTH) $(TOP_SYNTH)
	$(PYTHON) scripts/cell_audit.py --dont-use $(CELL_LIST) --cells $(CELL_LIBRARY) \
	  lrb_channel=$(CHANNEL_SYNTH) lrb_top=$(TOP_SYNTH)

# CELL AUDIT
# The audit must reject this netlist, which holds off-list cells and 40% SLVT.
check-cell-audit: $(CELL_LIST)
	$(PYTHON) scripts/cell_audit.py --dont-use $(CELL_LIST) --cells $(CELL_LIBRARY) \
	  bad=tests/cases/cell_audit_bad.v > $(LRB_BUILD)/celllist/audit_bad.rpt; \
	  status=$$?; cat $(LRB_BUILD)/celllist/audit_bad.rpt; test $$status -eq 1
	grep -q "FAIL: 3 off-list instances; SLVT share 40.0% over 35%" $(LRB_BUILD)/celllist/audit_bad.rpt
	grep -q "^CELL AUDIT FAIL$$" $(LRB_BUILD)/celllist/audit_bad.rpt
