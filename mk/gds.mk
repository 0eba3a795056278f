# GDS
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def
	@echo "gds stage not written yet" >&2; false
gds: $(BUILD)/final/$(TOP).gds
