# HAND-OFF VIEWS
# The final stage writes the database, DEF, netlist and abstract LEF. Each
# corner's SPEF and Liberty come from a session of their own, and so does each
# mode's SDC. Every view is redone when the content of its inputs changes.
VIEW_CORNERS := slow typ fast
MODES := $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF := $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).lef $(FINAL)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(TOP)_$(corner).lib $(FINAL)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(FINAL)/$(TOP)_$(mode).sdc)

.PHONY: views pad-list pad-list-negative

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_$(corner),$(FINAL)/$(TOP).odb flow/views.tcl flow/spef_corner.tcl $(SETTINGS) $(SDC),$(corner))))
$(FINAL)/$(TOP)_%.lib $(FINAL)/$(TOP)_%.spef: $(BUILD)/views_%/inputs.sha
	FLOW_VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(FINAL)/views_$*.log

$(foreach mode,$(MODES),$(eval $(call stamp,sdc_$(mode),$(FINAL)/$(TOP).odb flow/mode_sdc.tcl constraints/$(mode).sdc $(SETTINGS))))
$(FINAL)/$(TOP)_%.sdc: $(BUILD)/sdc_%/inputs.sha
	FLOW_SDC=constraints/$*.sdc FLOW_SDC_OUT=$@ $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(FINAL)/sdc_$*.log

views: $(HANDOFF)

# PAD LIST
# The bond-out table in doc/integration.rst. RUN names the run whose final
# database it is read from.
PAD_LIST_DB ?= $(FINAL)/$(TOP).odb
PAD_LIST = $(LIMIT_TIME) $(OPENROAD) scripts/pad_list.tcl

pad-list: $(PAD_LIST_DB)
	@test -n "$(RUN)" || { echo "FAIL name the run of $(PAD_LIST_DB): make pad-list RUN=rNN"; exit 1; }
	@mkdir -p $(OWN)
	FLOW_CHECK_DB=$< FLOW_PAD_LIST=doc/pad_list.rst FLOW_RUN=$(RUN) $(PAD_LIST) 2>&1 | tee $(OWN)/pad_list.log

# One run has no database. The other has a copy with LD[4] and LD[3] swapped.
pad-list-negative: $(PAD_LIST_DB)
	@mkdir -p $(NEGATIVE)
	rm -f $(NEGATIVE)/missing.odb $(NEGATIVE)/pad_list.rst
	! FLOW_CHECK_DB=$(NEGATIVE)/missing.odb FLOW_PAD_LIST=$(NEGATIVE)/pad_list.rst FLOW_RUN=negative \
		$(PAD_LIST) 2>&1 | tee $(NEGATIVE)/pad_list_missing.log
	grep -q "^FAIL missing database .*/missing.odb" $(NEGATIVE)/pad_list_missing.log
	FLOW_CHECK_DB=$< FLOW_BAD_DB=$(NEGATIVE)/pads_swapped.odb \
		$(LIMIT_TIME) $(OPENROAD) scripts/swap_pads.tcl > $(NEGATIVE)/swap_pads.log 2>&1
	! FLOW_CHECK_DB=$(NEGATIVE)/pads_swapped.odb FLOW_PAD_LIST=$(NEGATIVE)/pad_list.rst FLOW_RUN=negative \
		$(PAD_LIST) 2>&1 | tee $(NEGATIVE)/pad_list_swapped.log
	grep -q "^FAIL pad_LD_3 (LD\[3\]) cannot take the west row's lead of LD\[4\]" $(NEGATIVE)/pad_list_swapped.log
	test ! -e $(NEGATIVE)/pad_list.rst
