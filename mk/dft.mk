# Scan shift simulation and scan coverage of the placed levels, and the reset X check of the RTL
# The simulator command lines are in the tools' make include.

include tools/dft.mk

DFT_BUILD ?= $(BUILD)/dft
SCAN_PERIOD ?= 10
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

dft_setting = $(shell $(PYTHON) -B -c "import sys; sys.path.insert(0, 'flow'); import settings; print(settings.load('$(1)').get('$(2)', ''))")
scan_macro_models = $(foreach lib,$(call dft_setting,$(1),MACRO_LIBS),tb/models/$(basename $(notdir $(lib))).v)

# The latest layout stage of a level when make starts, placement if there is none yet
SCAN_STAGES ?= final 7_route 6_cts
scan_stage = $(or $(SCAN_STAGE),$(firstword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))) 5_3_place))
scan_netlist = $(DFT_BUILD)/$(1)/$(call scan_stage,$(1)).v

# level, netlist, work folder, more options
scan_shift = $(PYTHON) scripts/scan_shift.py --level $(1) --netlist $(2) --chains $(BUILD)/$(1)/5_2_stitch.chains \
  --out $(3) --simulator '$(SCAN_SIM)' --period $(SCAN_PERIOD) --cell-models $(SCAN_CELL_MODELS) \
  --macro-models $(call scan_macro_models,$(1)) --black-boxes $(call dft_setting,$(1),BLACK_BOXES) $(4)

# netlist of a level's layout stage
define scan_netlist_rule
$(call scan_netlist,$(1)): $(BUILD)/$(1)/$(call scan_stage,$(1)).odb scripts/write_netlist.tcl
	mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@ NETLIST_PHYSICAL_CELLS="$$(call dft_setting,$(1),TAP_CELL) $$(call dft_setting,$(1),DECAP_CELLS) $$(call dft_setting,$(1),FILL_CELLS)" \
	  $$(PNR_RUN) -log $$(@D)/netlist.log scripts/write_netlist.tcl > /dev/null
endef
$(foreach level,$(LEVELS),$(eval $(call scan_netlist_rule,$(level))))

# Each level's own chains. At the top the partitions are black boxes, so their chains are shifted in their own netlists.
.PHONY: scan-shift $(addprefix scan-shift-,$(LEVELS))
scan-shift: $(addprefix scan-shift-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval scan-shift-$(level): $(call scan_netlist,$(level))))
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	$(call scan_shift,$*,$(call scan_netlist,$*),$(DFT_BUILD)/$*/shift,)

# Planted faults by level, and the chain or port pair that each must fail alone
SCAN_FAULTS_rxu_lane = scan_open_si scan_enable_low
SCAN_FAULTS_rxu_top = scan_partition_pin
SCAN_FAULT_scan_open_si = 5
SCAN_FAULT_scan_enable_low = 9
SCAN_FAULT_scan_partition_pin = port39

# level, fault
define scan_fault_test
{ work=$(DFT_BUILD)/$(1)/test_$(2); \
  $(call scan_shift,$(1),$(call scan_netlist,$(1)),$$work,--fault tests/cases/$(2).txt) > /dev/null && status=0 || status=$$?; \
  grep -e "^fault" -e "FAIL" $$work/scan_shift.rpt; \
  [ $$status -eq 1 ] && grep -qx "failed chains: $(SCAN_FAULT_$(2))" $$work/scan_shift.rpt \
  || { echo "test-scan-shift: FAIL, $(2) was not caught on $(SCAN_FAULT_$(2)) alone"; exit 1; }; }
endef

# Each planted fault must fail its own chain and no other, and a missing netlist must fail the run.
.PHONY: test-scan-shift test-scan-shift-rxu_lane test-scan-shift-rxu_top
test-scan-shift: test-scan-shift-rxu_lane test-scan-shift-rxu_top
	@echo "test-scan-shift: PASS, every planted fault failed"

test-scan-shift-rxu_lane: $(call scan_netlist,rxu_lane)
test-scan-shift-rxu_top: $(call scan_netlist,rxu_top)
test-scan-shift-rxu_lane test-scan-shift-rxu_top: test-scan-shift-%:
	@$(foreach fault,$(SCAN_FAULTS_$*),$(call scan_fault_test,$*,$(fault));)
	@work=$(DFT_BUILD)/$*/test_missing; \
	  $(call scan_shift,$*,$(DFT_BUILD)/$*/missing.v,$$work,) > /dev/null && status=0 || status=$$?; \
	  cat $$work/scan_shift.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q "cannot run: missing" $$work/scan_shift.rpt; then \
	    echo "test-scan-shift: FAIL, a missing netlist did not fail the run"; exit 1; \
	  fi

# Scan coverage: every register of a level's netlist on one of its own chains, except the synchronizer flops and
# the tied-off spare flops, which must be on none. Both are found by their connections in the netlist. Memory
# patterns are quoted to keep the shell from expanding them.
# level, netlist, chains, report, used-spares file
scan_cover = $(PYTHON) scripts/check_scan_cover.py --level $(1) --netlist $(2) --chains $(3) --out $(4) --used $(5) \
  --black-boxes $(call dft_setting,$(1),BLACK_BOXES) \
  --macros $(foreach pattern,$(call dft_setting,$(1),SRAM_MASTERS),'$(pattern)') \
  --max-length $(call dft_setting,$(1),SCAN_MAX_LENGTH) --chain-count $(call dft_setting,$(1),SCAN_CHAINS)

.PHONY: scan-cover $(addprefix scan-cover-,$(LEVELS))
scan-cover: $(addprefix scan-cover-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval scan-cover-$(level): $(call scan_netlist,$(level))))
$(addprefix scan-cover-,$(LEVELS)): scan-cover-%:
	$(call scan_cover,$*,$(call scan_netlist,$*),$(BUILD)/$*/5_2_stitch.chains,$(DFT_BUILD)/$*/scan_cover.rpt,$(SPARES_USED))

# Test inputs made from the lane's netlist, and for each the exit status and a report line it must give. The case
# script writes the lines it expects in the report beside each netlist, and a chain list one flop longer where a
# case stitches a flop into a chain.
SCAN_COVER_TEST = $(DFT_BUILD)/rxu_lane/test_cover
SCAN_COVER_CHAINS = $(BUILD)/rxu_lane/5_2_stitch.chains
SCAN_COVER_CASES = good cut_si bypass added_flop sync_on_chain sync_off_chain sync_flat sync_crossing \
  sync_flat_on_chain sync_scan_flops sync_plain_flop sync_fanout sync_port_d sync_same_clock sync_logic_d sync_open_d sync_two_clocks \
  sync_logic_clock sync_lone spare_listed spare_untied spare_other_tie spare_loaded spare_plain_flop spare_spliced \
  spare_used_listed spare_used_bad_line \
  second_clock over_length unparsed truncated missing
SCAN_COVER_NETLIST = $(or $(SCAN_COVER_NETLIST_$(1)),$(SCAN_COVER_TEST)/$(1).v)
SCAN_COVER_NETLIST_good = $(call scan_netlist,rxu_lane)
SCAN_COVER_NETLIST_spare_listed = $(call scan_netlist,rxu_lane)
SCAN_COVER_NETLIST_over_length = $(call scan_netlist,rxu_lane)
SCAN_COVER_NETLIST_unparsed = $(call scan_netlist,rxu_lane)
SCAN_COVER_CHAINS_sync_on_chain = $(SCAN_COVER_TEST)/sync_on_chain.chains
SCAN_COVER_CHAINS_sync_flat_on_chain = $(SCAN_COVER_TEST)/sync_flat_on_chain.chains
SCAN_COVER_CHAINS_sync_scan_flops = $(SCAN_COVER_TEST)/sync_scan_flops.chains
SCAN_COVER_CHAINS_spare_spliced = $(SCAN_COVER_TEST)/spare_spliced.chains
SCAN_COVER_CHAINS_over_length = $(SCAN_COVER_TEST)/over_length.chains
SCAN_COVER_CHAINS_unparsed = $(SCAN_COVER_TEST)/unparsed.chains
SCAN_COVER_STATUS_good = 0
SCAN_COVER_STATUS_sync_off_chain = 0
SCAN_COVER_STATUS_sync_flat = 0
SCAN_COVER_STATUS_spare_listed = 0
SCAN_COVER_STATUS_spare_spliced = 0
SCAN_COVER_STATUS_spare_used_listed = 0
SCAN_COVER_STATUS_spare_used_bad_line = 2
SCAN_COVER_STATUS_unparsed = 2
SCAN_COVER_STATUS_truncated = 2
SCAN_COVER_STATUS_missing = 2
SCAN_COVER_REASON_good = ^scan-cover rxu_lane: PASS$$
SCAN_COVER_REASON_cut_si = ^problem: chain 3: cannot be traced
SCAN_COVER_REASON_bypass = ^missing: 1$$
SCAN_COVER_REASON_added_flop = ^missing: 1$$
SCAN_COVER_REASON_sync_on_chain = ^problem: 1 synchronizer flops on chains$$
SCAN_COVER_REASON_sync_off_chain = ^scan-cover rxu_lane: PASS$$
SCAN_COVER_REASON_sync_flat = ^scan-cover rxu_lane: PASS$$
SCAN_COVER_REASON_sync_crossing = ^problem: 1 registers on no chain$$
SCAN_COVER_REASON_sync_flat_on_chain = ^problem: 1 synchronizer flops on chains$$
SCAN_COVER_REASON_sync_scan_flops = ^problem: 2 synchronizer flops on chains$$
SCAN_COVER_REASON_sync_plain_flop = ^problem: 2 registers on no chain$$
SCAN_COVER_REASON_sync_fanout = ^problem: 2 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_sync_port_d = ^problem: 2 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_sync_same_clock = ^problem: 2 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_sync_logic_d = ^problem: 2 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_sync_open_d = ^problem: 2 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_sync_two_clocks = ^problem: 2 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_sync_logic_clock = ^problem: 2 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_sync_lone = ^problem: 1 asynchronous flops in no synchronizer$$
SCAN_COVER_REASON_spare_listed = ^scan-cover rxu_lane: PASS$$
SCAN_COVER_REASON_spare_untied = ^problem: 1 flops named as spares are not tied off$$
SCAN_COVER_REASON_spare_other_tie = ^problem: 1 flops named as spares are not tied off$$
SCAN_COVER_REASON_spare_loaded = ^problem: 1 flops named as spares are not tied off$$
SCAN_COVER_REASON_spare_plain_flop = ^problem: 1 flops named as spares are not tied off$$
SCAN_COVER_REASON_spare_spliced = ^scan-cover rxu_lane: PASS$$
SCAN_COVER_REASON_spare_used_listed = ^scan-cover rxu_lane: PASS$$
SCAN_COVER_REASON_spare_used_bad_line = cannot run: unparsed line 1
SCAN_COVER_REASON_second_clock = ^problem: chain 13: 2 clocks (clk
SCAN_COVER_REASON_over_length = ^problem: chain 0: .*401 flops, over 400$$
SCAN_COVER_REASON_unparsed = cannot run: .*unparsed line
SCAN_COVER_REASON_truncated = cannot run: netlist .* ends inside a statement
SCAN_COVER_REASON_missing = cannot run: missing

# case
define scan_cover_test
report=$(SCAN_COVER_TEST)/$(1).rpt; used=$(SCAN_COVER_TEST)/$(1).used; \
  [ -f $$used ] || used=tests/cases/spares_used_none.txt; \
  $(call scan_cover,rxu_lane,$(call SCAN_COVER_NETLIST,$(1)),$(or $(SCAN_COVER_CHAINS_$(1)),$(SCAN_COVER_CHAINS)),$$report,$$used) \
    > /dev/null && status=0 || status=$$?; \
  result="as expected"; \
  [ $$status -eq $(or $(SCAN_COVER_STATUS_$(1)),1) ] || result="MISS, exit $$status"; \
  grep -q '$(SCAN_COVER_REASON_$(1))' $$report || result="MISS, no line '$(SCAN_COVER_REASON_$(1))'"; \
  if [ -f $(SCAN_COVER_TEST)/$(1).expect ]; then \
    while IFS= read -r line; do grep -qxF -- "$$line" $$report || result="MISS, no line '$$line'"; done \
      < $(SCAN_COVER_TEST)/$(1).expect; \
  fi; \
  echo "$(1): exit $$status, $$result ($$report)"; \
  [ "$$result" = "as expected" ] && passed=$$((passed + 1)) || failed=$$((failed + 1));
endef

# Every bad case must fail for its own reason. The good netlist, the off-chain synchronizers, the listed spares and
# the spare spliced into a chain must pass.
.PHONY: test-scan-cover
test-scan-cover: $(call scan_netlist,rxu_lane)
	@rm -rf $(SCAN_COVER_TEST)
	$(PYTHON) tests/cases/scan_cover_cases.py --level rxu_lane --netlist $< --chains $(SCAN_COVER_CHAINS) \
	  --out $(SCAN_COVER_TEST)
	@passed=0; failed=0; \
	  $(foreach case,$(SCAN_COVER_CASES),$(call scan_cover_test,$(case))) \
	  echo "test-scan-cover: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# Reset X check of the whole RTL with the memory and cell models
RESET_MODELS = $(wildcard tb/models/*.v)
reset_sim = $(PYTHON) scripts/reset_xcheck.py --rtl $(RTL_DIR) --out $(1) $(2)

.PHONY: reset-sim test-reset-sim
reset-sim:
	$(call reset_sim,$(DFT_BUILD)/reset,--models $(RESET_MODELS) --simulator '$(RESET_SIM)')

# A register's reset dropped from a copy of the RTL must leave a control output unknown.
test-reset-sim:
	@work=$(DFT_BUILD)/test_reset; \
	  $(call reset_sim,$$work,--models $(RESET_MODELS) --simulator '$(RESET_SIM)' \
	    --drop-line tests/cases/reset_removed.txt) > /dev/null && status=0 || status=$$?; \
	  grep -e "^fault" -e "FAIL" -e "^unknown" $$work/reset_xcheck.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q "^unknown outputs: .*link_credit" $$work/reset_xcheck.rpt; then \
	    echo "test-reset-sim: FAIL, the dropped reset was not caught"; exit 1; \
	  fi
	@echo "test-reset-sim: PASS, the dropped reset was caught"

# The same check on the layout netlists of every level together, which has none of the RTL's optimism
# about unknown conditions. The kit's cell models replace the project's own models of three cells.
RESET_NETLISTS = $(foreach level,$(LEVELS),$(call scan_netlist,$(level)))
RESET_NETLIST_MODELS = $(wildcard tb/models/fake*.v)
reset_sim_netlist = $(call reset_sim,$(1),--netlists $(RESET_NETLISTS) --cell-models $(SCAN_CELL_MODELS) \
  --models $(RESET_NETLIST_MODELS) --simulator '$(RESET_NETLIST_SIM)' $(2))

.PHONY: reset-sim-netlist test-reset-sim-netlist
reset-sim-netlist: $(RESET_NETLISTS)
	$(call reset_sim_netlist,$(DFT_BUILD)/reset_netlist,)

# A partition's reset pin tied off in a copy of the top's netlist must leave control outputs unknown.
test-reset-sim-netlist: $(RESET_NETLISTS)
	@work=$(DFT_BUILD)/test_reset_netlist; \
	  $(call reset_sim_netlist,$$work,--tie tests/cases/reset_partition_tied.txt) > /dev/null && status=0 || status=$$?; \
	  grep -e "^fault" -e "FAIL" -e "^unknown" $$work/reset_xcheck.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q "^unknown outputs: .*u_lane0.link_credit" $$work/reset_xcheck.rpt; then \
	    echo "test-reset-sim-netlist: FAIL, the tied reset was not caught"; exit 1; \
	  fi
	@echo "test-reset-sim-netlist: PASS, the tied reset was caught"
