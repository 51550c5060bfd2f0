# FLAT TIMING, INSERTION AND SKEW THROUGH THE HIERARCHY
FLOW_HOME ?= /opt/orfs/flow
LRB_BUILD ?= $(CURDIR)/build
STA ?= sta
HIER_THREADS ?= 2

HIER_DIR ?= $(LRB_BUILD)/hier_check
HIER_TOP_NETLIST ?= $(LRB_BUILD)/lrb_top/final/final.v
HIER_TOP_SPEF ?= $(LRB_BUILD)/lrb_top/final/final.spef
HIER_CHANNEL_NETLIST ?= $(LRB_BUILD)/lrb_channel/final/final.v
HIER_CHANNEL_SPEF ?= $(LRB_BUILD)/lrb_channel/final/final.spef
HIER_FLAT_SPEF ?= $(HIER_DIR)/flat.spef
PYTHON ?= python3

HIER_FLAT_RUNS := func_slow func_fast shift_slow shift_fast
HIER_CLOCK_RUNS := func_slow func_fast func_typical shift_slow shift_fast

export FLOW_HOME

.PHONY: check-flat-timing check-clock-hierarchy check-flat-timing-bad check-clock-hierarchy-bad hier-always

# One sta session a mode and corner: script, mode, corner, SDC, report
# prefix. The inputs are checked by the script, which fails on a missing one.
# Each session runs HIER_THREADS threads, so make -j2 keeps to four.
define hier_session
	@mkdir -p $(dir $(5))
	@echo "$(notdir $(1)) $(2) $(3) -> $(5).log"
	@env FLOW_DIR=$(CURDIR)/flow MODE=$(2) CORNER=$(3) SDC=$(4) REPORT=$(5) \
	  TOP_NETLIST=$(HIER_TOP_NETLIST) FLAT_SPEF=$(HIER_FLAT_SPEF) \
	  CHANNEL_NETLIST=$(HIER_CHANNEL_NETLIST) \
	  $(STA) -no_init -no_splash -threads $(HIER_THREADS) -exit $(1) > $(5).log 2>&1; \
	  status=$$?; grep -v "^ \|^Warning\|^$$" $(5).log | grep "MISS\|FAIL\|PASS\|Error"; exit $$status
endef

mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# PARASITICS OF THE FLAT DESIGN
# One file: a net that crosses a partition pin is joined there from the
# top's part and the partition's (scripts/flat_spef.py).
$(HIER_FLAT_SPEF): $(HIER_TOP_SPEF) $(HIER_CHANNEL_SPEF) scripts/flat_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/flat_spef.py --top $(HIER_TOP_SPEF) --channel $(HIER_CHANNEL_SPEF) \
	  --instances u_channel0 u_channel1 u_channel2 u_channel3 --out $@.tmp
	@mv $@.tmp $@

# FLAT TIMING
check-flat-timing: $(foreach run,$(HIER_FLAT_RUNS),$(HIER_DIR)/flat_$(run).verdict)
	@grep -h "^FLAT .* setup_wns\|^FLAT .* boundary" $(^:.verdict=.log)
	@echo "flat timing passes in $(HIER_FLAT_RUNS)"

$(HIER_DIR)/flat_%.verdict: hier-always $(HIER_FLAT_SPEF)
	$(call hier_session,scripts/flat_timing.tcl,$(call mode_of,$*),$(call corner_of,$*),$(CURDIR)/constraints/lrb_top_$(call mode_of,$*).sdc,$(HIER_DIR)/flat_$*)
	@tail -1 $(HIER_DIR)/flat_$*.log | grep -qx "FLAT TIMING PASS"
	@tail -1 $(HIER_DIR)/flat_$*.log > $@

# CLOCK INSERTION, SKEW AND TREE SLEW
check-clock-hierarchy: $(foreach run,$(HIER_CLOCK_RUNS),$(HIER_DIR)/clock_$(run).verdict)
	@grep -h "^CLOCK .* sinks .* skew\|^CLOCK .* worst slew\|set_max_transition" $(^:.verdict=.log)
	@echo "insertion and skew pass in $(HIER_CLOCK_RUNS)"

$(HIER_DIR)/clock_%.verdict: hier-always $(HIER_FLAT_SPEF)
	$(call hier_session,scripts/clock_hierarchy.tcl,$(call mode_of,$*),$(call corner_of,$*),$(CURDIR)/constraints/lrb_top_$(call mode_of,$*).sdc,$(HIER_DIR)/clock_$*)
	@tail -1 $(HIER_DIR)/clock_$*.log | grep -qx "CLOCK HIERARCHY PASS"
	@tail -1 $(HIER_DIR)/clock_$*.log > $@

hier-always:

# BAD INPUTS
# Flat timing must fail without its parasitics, with the partitions' port
# nets left apart from the top's (as two files read side by side gave them),
# and on the functional SDC with 100 ps more setup uncertainty, which no path
# of the design meets.
check-flat-timing-bad: $(HIER_FLAT_SPEF)
	@rm -f $(HIER_DIR)/bad/flat_* $(HIER_DIR)/bad/missing.verdict $(HIER_DIR)/bad/apart.* \
	  $(HIER_DIR)/bad/tight.verdict
	-$(MAKE) -f flow/hier_check.mk --no-print-directory $(HIER_DIR)/bad/missing.verdict \
	  HIER_FLAT_SPEF=$(HIER_DIR)/bad/no_such.spef
	grep -q "FLAT func slow FAIL: missing input .*no_such.spef" $(HIER_DIR)/bad/flat_missing.log
	test ! -e $(HIER_DIR)/bad/missing.verdict
	$(PYTHON) scripts/flat_spef.py --top $(HIER_TOP_SPEF) --channel $(HIER_CHANNEL_SPEF) \
	  --instances u_channel0 u_channel1 u_channel2 u_channel3 --leave-apart --out $(HIER_DIR)/bad/apart.spef
	-$(MAKE) -f flow/hier_check.mk --no-print-directory $(HIER_DIR)/bad/apart.verdict \
	  HIER_FLAT_SPEF=$(HIER_DIR)/bad/apart.spef
	grep -q "FLAT func fast MISS: [0-9]* loads without parasitics" $(HIER_DIR)/bad/flat_apart.log
	test ! -e $(HIER_DIR)/bad/apart.verdict
	@rm -f $(HIER_DIR)/bad/apart.spef
	-$(MAKE) -f flow/hier_check.mk --no-print-directory $(HIER_DIR)/bad/tight.verdict
	grep -q "FLAT func slow MISS: setup WNS -" $(HIER_DIR)/bad/flat_tight.log
	test ! -e $(HIER_DIR)/bad/tight.verdict
	@echo "flat timing fails on a missing SPEF, on port nets left apart and on the tightened SDC, as it must"

$(HIER_DIR)/bad/missing.verdict: hier-always
	$(call hier_session,scripts/flat_timing.tcl,func,slow,$(CURDIR)/constraints/lrb_top_func.sdc,$(HIER_DIR)/bad/flat_missing)
	@touch $@

$(HIER_DIR)/bad/apart.verdict: hier-always
	$(call hier_session,scripts/flat_timing.tcl,func,fast,$(CURDIR)/constraints/lrb_top_func.sdc,$(HIER_DIR)/bad/flat_apart)
	@touch $@

$(HIER_DIR)/bad/tight.verdict: hier-always
	$(call hier_session,scripts/flat_timing.tcl,func,slow,$(CURDIR)/tests/cases/flat_timing_tight.sdc,$(HIER_DIR)/bad/flat_tight)
	@touch $@

# The clock check must fail on the functional SDC with 150 ps of source
# latency in front of clk and a 20 ps clock-path max transition.
check-clock-hierarchy-bad: $(HIER_FLAT_SPEF)
	@rm -f $(HIER_DIR)/bad/clock*
	-$(MAKE) -f flow/hier_check.mk --no-print-directory $(HIER_DIR)/bad/clock.verdict
	grep -q "CLOCK func slow MISS: clk insertion .* over 600 ps" $(HIER_DIR)/bad/clock_late.log
	grep -q "CLOCK func slow MISS: .* clk tree pins over the clock-path max transition of 20 ps" \
	  $(HIER_DIR)/bad/clock_late.log
	test ! -e $(HIER_DIR)/bad/clock.verdict
	@echo "the clock check fails on late insertion and on clock-tree slew, as it must"

$(HIER_DIR)/bad/clock.verdict: hier-always
	$(call hier_session,scripts/clock_hierarchy.tcl,func,slow,$(CURDIR)/tests/cases/clock_hierarchy_late.sdc,$(HIER_DIR)/bad/clock_late)
	@touch $@

# TOP IR DROP WITH SPREAD PARTITION POWER
# Reads both sign-off runs' power reports, so it follows them. The partition's
# power is laid over 8 x 8 tiles by its own instance map.
IR_SPREAD_DIR ?= $(LRB_BUILD)/ir_spread
IR_SPREAD_SIGNOFF ?= $(CURDIR)/build/signoff
IR_SPREAD_BUMPS ?= $(LRB_BUILD)/lrb_top/pdn/bumps.txt
IR_SPREAD_LIMIT_PCT ?= 1.6

.PHONY: check-ir-spread check-ir-spread-bad

IR_SPREAD_ENV = DB=$(LRB_BUILD)/lrb_top/final/final.odb TILES=$(1)/tiles.txt BUMPS=$(2) \
  POWER=$(IR_SPREAD_SIGNOFF)/lrb_top/power/instances.tsv RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  SUPPLY=0.7 LIMIT_PCT=$(IR_SPREAD_LIMIT_PCT) REPORT_DIR=$(1)

# The solve step's verdict is its last line, read by the targets below.
define ir_spread_run
	@mkdir -p $(1)
	$(PYTHON) scripts/ir_tiles.py --def $(LRB_BUILD)/lrb_channel/final/final.def \
	  --power $(IR_SPREAD_SIGNOFF)/lrb_channel/power/instances.tsv \
	  --report $(IR_SPREAD_SIGNOFF)/lrb_channel/report.json \
	  --limits signoff/lrb_channel.limits.toml --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --out $(1)/tiles.txt
	env PHASE=tiles $(IR_SPREAD_ENV) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/ir_spread.tcl \
	  > $(1)/tiles.log 2>&1 || { tail -5 $(1)/tiles.log; exit 1; }
	-env PHASE=solve $(IR_SPREAD_ENV) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/ir_spread.tcl \
	  > $(1)/solve.log 2>&1
	@grep "IR SPREAD" $(1)/solve.log
endef

check-ir-spread:
	$(call ir_spread_run,$(IR_SPREAD_DIR),$(IR_SPREAD_BUMPS))
	@rm -f $(IR_SPREAD_DIR)/tiled.odb
	tail -1 $(IR_SPREAD_DIR)/solve.log | grep -q "^IR SPREAD PASS"

# With one bump site a rail the drop must be over the limit.
check-ir-spread-bad:
	@mkdir -p $(IR_SPREAD_DIR)/bad
	awk '!seen[$$1]++' $(IR_SPREAD_BUMPS) > $(IR_SPREAD_DIR)/bad/bumps.txt
	$(call ir_spread_run,$(IR_SPREAD_DIR)/bad,$(IR_SPREAD_DIR)/bad/bumps.txt)
	@rm -f $(IR_SPREAD_DIR)/bad/tiled.odb
	grep -q "^IR SPREAD FAIL: .* against" $(IR_SPREAD_DIR)/bad/solve.log
	@echo "the spread IR check fails with one bump site a rail, as it must"
