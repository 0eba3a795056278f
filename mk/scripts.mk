# OWN CHECKS
# Checks that sign-off does not make, on the final database unless a target
# names another. Each has a negative target that must fail on a bad copy.
FINAL_DB = $(BUILD)/final/$(TOP).odb
FINAL_NETLIST = $(BUILD)/final/$(TOP).v
STITCHED_DB = $(BUILD)/stitch/stitched.odb
OWN = $(BUILD)/own
NEGATIVE = $(BUILD)/negative
SCRIPT_THREADS = 4
SCRIPT_ENV = FLOW_THREADS=$(SCRIPT_THREADS)
# A check that hangs fails.
LIMIT_TIME = timeout 1800

# LIMITS
# Standard cells may fill at most 70% of the core area that macros, their
# halos and the channel mouths leave free.
UTILIZATION_LIMIT ?= 70
INSERTION_LIMIT ?= 3.5
BANK_ADVANCE_SLOW ?= 0.8
BANK_ADVANCE_FAST ?= 0.35
INSERTION_DB ?= $(FINAL_DB)
# Sign-off's extracted parasitics are used once it has run.
SPEF_SLOW ?= $(wildcard build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef)
SPEF_FAST ?= $(wildcard build/signoff/$(TOP)/parasitics/fast_1p32V_m40C.spef)
EM_DIR ?= build/signoff/$(TOP)/ir
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: own-checks own-checks-negative check-scan check-scan-final check-scan-negative scan-flush \
	scan-flush-stitched scan-flush-negative insertion-delay insertion-delay-slow insertion-delay-fast \
	insertion-delay-negative check-em check-em-negative check-sources check-sources-negative utilization utilization-negative reset-sim \
	check-nwell check-nwell-negative \
	reset-sim-netlist reset-sim-negative

own-checks: check-scan-final scan-flush insertion-delay check-em check-sources utilization reset-sim reset-sim-netlist \
	io-budget check-nwell

own-checks-negative: check-scan-negative scan-flush-negative insertion-delay-negative check-em-negative \
	check-sources-negative utilization-negative reset-sim-negative io-budget-negative pad-list-negative \
	check-nwell-negative

# SCAN RULES
check-scan: $(STITCHED_DB)
	@mkdir -p $(OWN)
	FLOW_CHECK_DB=$< FLOW_SCAN_CHAINS=$(OWN)/stitched.chains $(SCRIPT_ENV) \
		$(LIMIT_TIME) $(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(OWN)/check_scan_stitched.log

$(OWN)/final.chains: $(FINAL_DB) scripts/check_scan.tcl
	@mkdir -p $(OWN)
	FLOW_CHECK_DB=$< FLOW_SCAN_CHAINS=$@.new $(SCRIPT_ENV) \
		$(LIMIT_TIME) $(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(OWN)/check_scan_final.log
	mv $@.new $@

check-scan-final: $(OWN)/final.chains

# One copy has a chain cut, the other two chains of different clocks crossed.
check-scan-negative: $(STITCHED_DB)
	@mkdir -p $(NEGATIVE)
	FLOW_CHECK_DB=$< FLOW_BAD_DB=$(NEGATIVE)/scan_cut.odb FLOW_SCAN_FAULT=chain \
		$(LIMIT_TIME) $(OPENROAD) scripts/break_scan.tcl > $(NEGATIVE)/scan_cut.log 2>&1
	! FLOW_CHECK_DB=$(NEGATIVE)/scan_cut.odb $(LIMIT_TIME) $(OPENROAD) scripts/check_scan.tcl 2>&1 \
		| tee $(NEGATIVE)/check_scan_cut.log
	grep -q "^FAIL .* on no chain from an LD pad" $(NEGATIVE)/check_scan_cut.log
	FLOW_CHECK_DB=$< FLOW_BAD_DB=$(NEGATIVE)/scan_crossed.odb FLOW_SCAN_FAULT=domains \
		$(LIMIT_TIME) $(OPENROAD) scripts/break_scan.tcl > $(NEGATIVE)/scan_crossed.log 2>&1
	! FLOW_CHECK_DB=$(NEGATIVE)/scan_crossed.odb $(LIMIT_TIME) $(OPENROAD) scripts/check_scan.tcl 2>&1 \
		| tee $(NEGATIVE)/check_scan_crossed.log
	grep -q "^FAIL chain [0-9]* mixes clock domains" $(NEGATIVE)/check_scan_crossed.log

# SCAN FLUSH
scan-flush: $(FINAL_NETLIST) $(OWN)/final.chains
	$(TIMED) scripts/scan_flush $(FINAL_NETLIST) $(OWN)/final.chains $(OWN)/scan_flush

# Before the final netlist exists, the flush runs on the stitched placement.
$(OWN)/stitched.v: $(STITCHED_DB) scripts/write_netlist.tcl
	@mkdir -p $(OWN)
	FLOW_CHECK_DB=$< FLOW_NETLIST=$@ $(LIMIT_TIME) $(OPENROAD) scripts/write_netlist.tcl > $(OWN)/write_netlist.log 2>&1

scan-flush-stitched: $(OWN)/stitched.v check-scan
	$(TIMED) scripts/scan_flush $(OWN)/stitched.v $(OWN)/stitched.chains $(OWN)/scan_flush_stitched

# The first scan input in the netlist is tied low, which cuts its chain.
SCAN_FLUSH_SOURCE ?= $(FINAL_NETLIST)
SCAN_FLUSH_CHAINS ?= $(OWN)/final.chains
scan-flush-negative: $(SCAN_FLUSH_SOURCE) $(SCAN_FLUSH_CHAINS)
	@mkdir -p $(NEGATIVE)
	sed -e '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $(SCAN_FLUSH_SOURCE) > $(NEGATIVE)/scan_cut.v
	test "$$(grep -c "\.SCD(1'b0)" $(NEGATIVE)/scan_cut.v)" = 1
	! scripts/scan_flush $(NEGATIVE)/scan_cut.v $(SCAN_FLUSH_CHAINS) $(NEGATIVE)/scan_flush 2>&1 \
		| tee $(NEGATIVE)/scan_flush.log
	grep -q "^SCAN_FLUSH FAIL" $(NEGATIVE)/scan_flush.log
	grep -q "walking one seen 0 times" $(NEGATIVE)/scan_flush.log

# INSERTION DELAY
insertion-delay: insertion-delay-slow insertion-delay-fast

insertion-delay-slow: $(INSERTION_DB)
	@mkdir -p $(OWN)
	FLOW_CHECK_DB=$< FLOW_CORNER=slow FLOW_SPEF=$(SPEF_SLOW) FLOW_INSERTION_LIMIT=$(INSERTION_LIMIT) \
		FLOW_BANK_ADVANCE=$(BANK_ADVANCE_SLOW) $(SCRIPT_ENV) \
		$(LIMIT_TIME) $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(OWN)/insertion_delay_slow.log

insertion-delay-fast: $(INSERTION_DB)
	@mkdir -p $(OWN)
	FLOW_CHECK_DB=$< FLOW_CORNER=fast FLOW_SPEF=$(SPEF_FAST) FLOW_INSERTION_LIMIT=$(INSERTION_LIMIT) \
		FLOW_BANK_ADVANCE=$(BANK_ADVANCE_FAST) $(SCRIPT_ENV) \
		$(LIMIT_TIME) $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(OWN)/insertion_delay_fast.log

# Limits that no tree meets.
insertion-delay-negative: $(INSERTION_DB)
	@mkdir -p $(NEGATIVE)
	! FLOW_CHECK_DB=$< FLOW_CORNER=slow FLOW_SPEF=$(SPEF_SLOW) FLOW_INSERTION_LIMIT=0.5 FLOW_BANK_ADVANCE=5.0 \
		$(SCRIPT_ENV) $(LIMIT_TIME) $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(NEGATIVE)/insertion_delay.log
	grep -q "^FAIL insertion delay .* is above 0.5 ns" $(NEGATIVE)/insertion_delay.log
	grep -q "^FAIL .* less than 5.0 ns" $(NEGATIVE)/insertion_delay.log

# ELECTROMIGRATION
# Sign-off's IR-drop run leaves each supply net's currents in its ir folder.
EM_CHECK = $(LIMIT_TIME) openroad -python -exit scripts/check_em.py --lef $(TECH_LEF)

check-em: $(FINAL_DB)
	@mkdir -p $(OWN)
	$(TIMED) $(EM_CHECK) --db $(FINAL_DB) $(EM_DIR)/*.current.csv 2>&1 | tee $(OWN)/check_em.log

# A hand-made grid with one TopMetal1 stripe over its limit.
check-em-negative:
	@mkdir -p $(NEGATIVE)
	! $(EM_CHECK) --def tests/cases/em_over/grid.def tests/cases/em_over/VDD.current.csv 2>&1 \
		| tee $(NEGATIVE)/check_em.log
	grep -q "^FAIL VDD TopMetal1 shape .* 20.000 mA/um, limit 15.0" $(NEGATIVE)/check_em.log

# FEED POINTS
# Sign-off feeds each supply net at the power.sources points of its
# configuration, and did not object to a point that lies on no wire.
SOURCES_CHECK = $(LIMIT_TIME) openroad -python -exit scripts/check_sources.py

check-sources: $(FINAL_DB)
	@mkdir -p $(OWN)
	$(SOURCES_CHECK) --db $(FINAL_DB) signoff/$(TOP).toml 2>&1 | tee $(OWN)/check_sources.log

# The west VDD point moved off the pad strap.
check-sources-negative: $(FINAL_DB)
	@mkdir -p $(NEGATIVE)
	! $(SOURCES_CHECK) --db $(FINAL_DB) tests/cases/sources_off/sources.toml 2>&1 \
		| tee $(NEGATIVE)/check_sources.log
	grep -q "^FAIL VDD TopMetal2 (1000.0, 1000.5) lies on no shape" $(NEGATIVE)/check_sources.log

# NWELL STAND-IN
# Sign-off's drc reads the kit's SRAMs as black boxes but keeps their NWell,
# without the taps and metal that join it, and reports NW.b1 between those
# pieces (r41, r44). The kit's nwell table on the whole GDS stands in for
# that rule; it takes about 35 minutes on the final GDS.
FINAL_GDS = $(BUILD)/final/$(TOP).gds
check-nwell: $(FINAL_GDS)
	@mkdir -p $(OWN)
	timeout 5400 python3 scripts/check_nwell.py $< $(TOP) $(OWN)/nwell 2>&1 | tee $(OWN)/check_nwell.log

check-nwell-negative:
	@mkdir -p $(NEGATIVE)
	python3 tests/cases/nwell_close/make_gds.py $(NEGATIVE)/nwell_close.gds
	! timeout 600 python3 scripts/check_nwell.py $(NEGATIVE)/nwell_close.gds nwell_close $(NEGATIVE)/nwell 2>&1 \
		| tee $(NEGATIVE)/check_nwell.log
	grep -q "^FAIL [0-9]* nwell markers in" $(NEGATIVE)/check_nwell.log

# UTILIZATION
utilization: $(FINAL_DB)
	@mkdir -p $(OWN)
	FLOW_CHECK_DB=$< FLOW_UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) $(SCRIPT_ENV) \
		$(LIMIT_TIME) $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(OWN)/utilization.log

UTILIZATION_SOURCE ?= $(FINAL_DB)
utilization-negative: $(UTILIZATION_SOURCE)
	@mkdir -p $(NEGATIVE)
	! FLOW_CHECK_DB=$< FLOW_UTILIZATION_LIMIT=5 $(SCRIPT_ENV) \
		$(LIMIT_TIME) $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(NEGATIVE)/utilization.log
	grep -q "^FAIL utilization .* is above the limit of 5 %" $(NEGATIVE)/utilization.log

# RESET SIMULATION
reset-sim:
	RESET_SIM_OUT=$(OWN)/reset_sim $(TIMED) scripts/reset_sim

reset-sim-netlist: $(FINAL_NETLIST)
	RESET_SIM_OUT=$(OWN)/reset_sim_netlist $(TIMED) scripts/reset_sim $(FINAL_NETLIST)

# A copy of the output stage whose SVAL register has lost its reset value.
reset-sim-negative:
	@mkdir -p $(NEGATIVE)/reset_sim_rtl
	sed -e "/^ *sval_q <= 1'b0;/d" rtl/output_stage.v > $(NEGATIVE)/reset_sim_rtl/output_stage.v
	! cmp -s rtl/output_stage.v $(NEGATIVE)/reset_sim_rtl/output_stage.v
	! RESET_SIM_OUT=$(NEGATIVE)/reset_sim scripts/reset_sim $(subst rtl/output_stage.v,$(NEGATIVE)/reset_sim_rtl/output_stage.v,$(RTL)) \
		2>&1 | tee $(NEGATIVE)/reset_sim.log
	grep -q "^SVAL unknown at cycle" $(NEGATIVE)/reset_sim.log
