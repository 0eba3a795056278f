SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := keatite_vcat
BUILD ?= build/flow
THREADS ?= 8
DENSITY ?= 0.55
GRID_CELLS ?= 0
SDC := constraints/func.sdc
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Yosys's abc hangs with a long TMPDIR, so every tool runs with /tmp.
export TMPDIR := /tmp
export FLOW_DIR := flow
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(SDC)
export FLOW_DENSITY := $(DENSITY)

# Each stage prints its wall time.
TIMED = /usr/bin/time -f "$@: %e s"
OPENROAD = $(TIMED) openroad -no_init -exit
SIGNOFF := signoff run signoff/$(TOP).toml
# Cores for the full sign-off. At -j 3 its own process (25.7 GB) and three of
# its tools beside it (drc extra0 at 13.9 GB and growing, another deck, magic)
# passed the machine's 47 GB and the run was killed (r51); one tool at a time
# is the setting until a run shows that more fit.
SIGNOFF_JOBS ?= 1

.PHONY: ci bench-ci all synth floorplan scan pdn global-place stitch place cts global-route sram-lead global-repair route antennas eco views gds signoff ci-flow ci-checks early check-floorplan \
	check-floorplan-negative \
	cell-count model bench picture clean-flow FORCE

all: place

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds a hash of its inputs' contents and is rewritten only when the
# hash differs.
define stamp
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SETTINGS := flow/settings.tcl flow/layer_rc.tcl

# SYNTHESIS
# The RTL list is hashed through the file names, so the rest of design.json
# (the bench) does not start a new synthesis.
$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/abc.script,$(PARAMS)))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	FLOW_TOP=$(TOP) FLOW_OUT=$(BUILD)/synth FLOW_PARAMS="$(PARAMS)" FLOW_RTL="$(RTL)" FLOW_CLOCK_PS=11428 \
		$(TIMED) yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
synth: $(BUILD)/synth/$(TOP).v

# CELL COUNT
# Per-unit cells and area of the core at both prefetch depths.
$(foreach depth,0 1,$(eval $(call stamp,count_$(depth),$(RTL) flow/synth.tcl flow/abc.script,$(depth))))
$(BUILD)/count_%/stat.json: $(BUILD)/count_%/inputs.sha
	FLOW_TOP=vcat_core FLOW_OUT=$(@D) FLOW_PARAMS="PREFETCH_WORDS=$*" FLOW_RTL="$(RTL)" FLOW_CLOCK_PS=11428 \
		yosys -q -l $(@D)/synth.log -c flow/synth.tcl
runs/cell_count.rst: $(BUILD)/count_1/stat.json $(BUILD)/count_0/stat.json flow/cell_count.py
	python3 flow/cell_count.py "PREFETCH_WORDS=1" $(BUILD)/count_1/stat.json \
		"PREFETCH_WORDS=0" $(BUILD)/count_0/stat.json > $@
cell-count: runs/cell_count.rst

# FLOORPLAN
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETTINGS)))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log
floorplan: $(BUILD)/floorplan/floorplan.odb

# SCAN REPLACEMENT
# Before the grid: scan_replace crashes on a database with supply wiring.
$(eval $(call stamp,scan,$(BUILD)/floorplan/floorplan.odb flow/scan.tcl $(SETTINGS)))
$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log
scan: $(BUILD)/scan/scan.odb

# POWER GRID
$(eval $(call stamp,pdn,$(BUILD)/scan/scan.odb flow/pdn.tcl $(SETTINGS)))
$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log
pdn: $(BUILD)/pdn/pdn.odb

# PLACEMENT
$(eval $(call stamp,global,$(BUILD)/pdn/pdn.odb flow/global_place.tcl $(SETTINGS) $(SDC),$(DENSITY)))
$(BUILD)/place/global.odb: $(BUILD)/global/inputs.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/place/global.log
global-place: $(BUILD)/place/global.odb

# SCAN CHAINS
# Stitched by location once the flops have their places.
$(eval $(call stamp,stitch,$(BUILD)/place/global.odb flow/stitch.tcl $(SETTINGS)))
$(BUILD)/stitch/stitched.odb: $(BUILD)/stitch/inputs.sha
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(BUILD)/stitch/stitch.log
stitch: $(BUILD)/stitch/stitched.odb

$(eval $(call stamp,detail,$(BUILD)/stitch/stitched.odb flow/detail_place.tcl $(SETTINGS) $(SDC)))
$(BUILD)/place/placed.odb: $(BUILD)/detail/inputs.sha
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/place/detail.log
place: $(BUILD)/place/placed.odb

# CLOCK TREE
$(eval $(call stamp,cts,$(BUILD)/place/placed.odb flow/cts.tcl flow/clock_walk.tcl $(SETTINGS) $(SDC)))
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log
cts: $(BUILD)/cts/cts.odb

# ROUTING
$(eval $(call stamp,groute,$(BUILD)/cts/cts.odb flow/global_route.tcl flow/turn_keepouts.tcl flow/shift_hold.tcl constraints/shift.sdc $(SETTINGS) $(SDC)))
$(BUILD)/route/global.odb: $(BUILD)/groute/inputs.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/route/global_route.log
global-route: $(BUILD)/route/global.odb

# A session of its own routes the global route's database again and hangs
# SRAMs higher where they lead their registers by too little on its routes.
$(eval $(call stamp,sramlead,$(BUILD)/route/global.odb flow/sram_lead.tcl flow/reroute.tcl flow/turn_keepouts.tcl flow/clock_walk.tcl $(SETTINGS) $(SDC)))
$(BUILD)/route/leads.odb: $(BUILD)/sramlead/inputs.sha
	$(OPENROAD) flow/sram_lead.tcl 2>&1 | tee $(BUILD)/route/sram_lead.log
sram-lead: $(BUILD)/route/leads.odb

# A session of its own routes the global route's database again and repairs
# on those routes, after the antenna diodes that its own session cannot
# repair after.
$(eval $(call stamp,grepair,$(BUILD)/route/leads.odb flow/global_repair.tcl flow/reroute.tcl flow/turn_keepouts.tcl flow/shift_hold.tcl constraints/shift.sdc $(SETTINGS) $(SDC)))
$(BUILD)/route/repaired.odb: $(BUILD)/grepair/inputs.sha
	$(OPENROAD) flow/global_repair.tcl 2>&1 | tee $(BUILD)/route/global_repair.log
global-repair: $(BUILD)/route/repaired.odb

# The detailed route runs until it is clean or stalls, and writes its
# per-iteration counts to route/iterations.txt.
$(eval $(call stamp,droute,$(BUILD)/route/repaired.odb flow/detail_route.tcl $(SETTINGS)))
$(BUILD)/route/routed.odb: $(BUILD)/droute/inputs.sha
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/route/detail_route.log
route: $(BUILD)/route/routed.odb

# ANTENNAS
$(eval $(call stamp,antennas,$(BUILD)/route/routed.odb flow/antennas.tcl flow/antenna_rounds.tcl flow/port_pins.tcl $(SETTINGS)))
$(BUILD)/route/antennas.odb: $(BUILD)/antennas/inputs.sha
	$(OPENROAD) flow/antennas.tcl 2>&1 | tee $(BUILD)/route/antennas.log
antennas: $(BUILD)/route/antennas.odb

# ECO
# Slew, capacitance, setup and hold are repaired on extracted parasitics, and
# the changed nets are routed again (flow/eco.tcl); a second session repairs
# antennas on that route and keeps the result only if it times no worse
# (flow/eco_finish.tcl).
$(eval $(call stamp,eco,$(BUILD)/route/antennas.odb flow/eco.tcl flow/eco_session.tcl flow/clock_walk.tcl flow/clock_trim.tcl flow/hold_trim.tcl flow/weak_drivers.tcl flow/rename_clashes.tcl flow/extract.tcl flow/spef_corner.tcl flow/antenna_rounds.tcl flow/port_pins.tcl flow/shift_hold.tcl constraints/shift.sdc $(SETTINGS) $(SDC)))
$(BUILD)/eco/routed.odb: $(BUILD)/eco/inputs.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco.log
$(eval $(call stamp,ecofinish,$(BUILD)/eco/routed.odb flow/eco_finish.tcl flow/eco_session.tcl flow/rename_clashes.tcl flow/extract.tcl flow/spef_corner.tcl flow/antenna_rounds.tcl flow/port_pins.tcl $(SETTINGS) $(SDC)))
$(BUILD)/route/eco.odb: $(BUILD)/ecofinish/inputs.sha
	$(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(BUILD)/eco/eco_finish.log
eco: $(BUILD)/route/eco.odb

# FINAL DATABASE
$(eval $(call stamp,final,$(BUILD)/route/eco.odb flow/finish.tcl flow/rename_clashes.tcl $(SETTINGS)))
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/final/finish.log
$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).lef: $(BUILD)/final/$(TOP).odb

include mk/gds.mk
include mk/scripts.mk
include mk/budget.mk
include mk/views.mk
include mk/rc_fit.mk

# SIGN-OFF
# The whole chip from the checkout to GDS, the sign-off command on it, then
# the project's own checks, which read its parasitics and currents.
signoff: views
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP); verdict=$$?; \
		$(MAKE) -k own-checks; own=$$?; \
		test $$verdict -eq 0 -a $$own -eq 0

# CI
# CI stops at the scan chains stitched on the legalized global placement.
# Timing repair is in 'make place'.
ci-checks: $(BUILD)/stitch/stitched.odb
	FLOW_CHECK_DB=$(BUILD)/stitch/stitched.odb FLOW_GRID_CELLS=$(GRID_CELLS) \
		$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/place/ci_checks.log

ci-flow: ci-checks

early: $(BUILD)/stitch/stitched.odb
	$(SIGNOFF) --early $(BUILD)/stitch/stitched.odb --out build/signoff-early

check-floorplan: $(BUILD)/stitch/stitched.odb
	FLOW_CHECK_DB=$(BUILD)/stitch/stitched.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(BUILD)/place/check_floorplan.log

# The floorplan check must fail on a copy of the placed design with one bank
# turned the wrong way.
check-floorplan-negative: $(BUILD)/stitch/stitched.odb
	@mkdir -p $(BUILD)/negative
	FLOW_CHECK_DB=$(BUILD)/stitch/stitched.odb FLOW_BAD_DB=$(BUILD)/negative/rotated.odb \
		$(OPENROAD) flow/rotate_bank.tcl > $(BUILD)/negative/rotate.log 2>&1
	! FLOW_CHECK_DB=$(BUILD)/negative/rotated.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(BUILD)/negative/check_floorplan.log
	grep -q "^FAIL bank" $(BUILD)/negative/check_floorplan.log

model:
	model/run_models.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

picture: $(BUILD)/final/$(TOP).odb
	openroad -python -exit flow/layout_png.py $(BUILD)/final/$(TOP).odb runs/routed.png 560

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
		$(BUILD)/global $(BUILD)/stitch $(BUILD)/detail $(BUILD)/cts \
		$(BUILD)/groute $(BUILD)/grepair $(BUILD)/droute $(BUILD)/antennas $(BUILD)/route $(BUILD)/final $(BUILD)/count_0 $(BUILD)/count_1 \
		$(BUILD)/gds $(BUILD)/views_* $(BUILD)/sdc_*

# CI
# The test command: the bench with its mutants through sign-off beside the flow
# through global placement and its checks, then the early sign-off run and the
# floorplan check on the placed database.
ci:
	$(MAKE) -j2 bench-ci ci-flow
	$(MAKE) early check-floorplan check-scan

bench-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci
