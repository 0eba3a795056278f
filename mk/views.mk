# HAND-OFF VIEWS
# The final stage writes the database, DEF, netlist and abstract LEF. Each
# corner's SPEF and Liberty come from a session of their own, and so does each
# mode's SDC. Every view is redone when the content of its inputs changes.
VIEW_CORNERS := slow typ fast
MODES := $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF := $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).lef $(FINAL)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(TOP)_$(corner).lib $(FINAL)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(FINAL)/$(TOP)_$(mode).sdc)

.PHONY: views

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_$(corner),$(FINAL)/$(TOP).odb flow/views.tcl $(SETTINGS) $(SDC),$(corner))))
$(FINAL)/$(TOP)_%.lib $(FINAL)/$(TOP)_%.spef: $(BUILD)/views_%/inputs.sha
	FLOW_VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(FINAL)/views_$*.log

$(foreach mode,$(MODES),$(eval $(call stamp,sdc_$(mode),$(FINAL)/$(TOP).odb flow/mode_sdc.tcl constraints/$(mode).sdc $(SETTINGS))))
$(FINAL)/$(TOP)_%.sdc: $(BUILD)/sdc_%/inputs.sha
	FLOW_SDC=constraints/$*.sdc FLOW_SDC_OUT=$@ $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(FINAL)/sdc_$*.log

views: $(HANDOFF)
