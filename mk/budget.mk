# I/O BUDGET
# The hand-over sheet of board timing per pad group, one session per corner.
# Each corner's extracted parasitics are used once the views have written them.
BUDGET_DB ?= $(BUILD)/final/$(TOP).odb
BUDGET_SPEF ?= $(wildcard $(BUILD)/final/$(TOP)_$*.spef)
BUDGET_SDC ?= constraints/func.sdc
BUDGET_DIR = $(BUILD)/own
BUDGET_NEGATIVE = $(BUILD)/negative
BUDGET_THREADS ?= 4
BUDGET_ENV = FLOW_CHECK_DB=$(BUDGET_DB) FLOW_SPEF=$(BUDGET_SPEF) FLOW_THREADS=$(BUDGET_THREADS)

.PHONY: io-budget io-budget-slow io-budget-fast io-budget-negative

io-budget: io-budget-slow io-budget-fast

io-budget-slow io-budget-fast: io-budget-%: $(BUDGET_DB)
	@mkdir -p $(BUDGET_DIR)
	$(BUDGET_ENV) FLOW_SDC=$(BUDGET_SDC) FLOW_CORNER=$* FLOW_BUDGET_OUT=$(BUDGET_DIR)/io_budget_$*.rst \
		$(LIMIT_TIME) $(OPENROAD) scripts/io_budget.tcl 2>&1 | tee $(BUDGET_DIR)/io_budget_$*.log

# One run has no database. The other has a copy of the SDC without SCLKO, so
# the system bus has no reference clock.
io-budget-negative: $(BUDGET_DB)
	@mkdir -p $(BUDGET_NEGATIVE)
	! $(BUDGET_ENV) FLOW_CHECK_DB=$(BUDGET_NEGATIVE)/missing.odb FLOW_SDC=$(BUDGET_SDC) FLOW_CORNER=slow \
		FLOW_BUDGET_OUT=$(BUDGET_NEGATIVE)/io_budget_missing.rst \
		$(LIMIT_TIME) $(OPENROAD) scripts/io_budget.tcl 2>&1 | tee $(BUDGET_NEGATIVE)/io_budget_missing.log
	grep -q "^FAIL missing database .*/missing.odb" $(BUDGET_NEGATIVE)/io_budget_missing.log
	sed -e '/SCLKO/d' $(BUDGET_SDC) > $(BUDGET_NEGATIVE)/no_sclko.sdc
	! cmp -s $(BUDGET_SDC) $(BUDGET_NEGATIVE)/no_sclko.sdc
	! $(BUDGET_ENV) FLOW_SDC=$(BUDGET_NEGATIVE)/no_sclko.sdc FLOW_CORNER=slow \
		FLOW_BUDGET_OUT=$(BUDGET_NEGATIVE)/io_budget_no_sclko.rst \
		$(LIMIT_TIME) $(OPENROAD) scripts/io_budget.tcl 2>&1 | tee $(BUDGET_NEGATIVE)/io_budget_no_sclko.log
	grep -q "^FAIL system: no clock SCLKO" $(BUDGET_NEGATIVE)/io_budget_no_sclko.log
