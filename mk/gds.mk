# GDS
# The stream, the seal ring and the fill read the DEF that the final stage
# writes beside its database.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FINAL := $(BUILD)/final
GDS_THREADS ?= 4

.PHONY: gds

$(eval $(call stamp,gds,$(FINAL)/$(TOP).def flow/gds.py flow/fill.py))

# The kit's script names the ring's height "width" and its width "height".
$(FINAL)/sealring.gds: $(BUILD)/gds/inputs.sha
	read units x0 y0 x1 y1 < <(awk '/^UNITS/ {print $$4} /^DIEAREA/ {print $$3, $$4, $$7, $$8; exit}' $(FINAL)/$(TOP).def | xargs) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(TIMED) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$$(echo "($$y1 - $$y0) / $$units" | bc -l) -rd height=$$(echo "($$x1 - $$x0) / $$units" | bc -l) \
		-rd offset_x=$$(echo "$$x0 / $$units" | bc -l) -rd offset_y=$$(echo "$$y0 / $$units" | bc -l) \
		-rd output=$@ 2>&1 | { grep -v "Box.destroy" || true; } | tee $(FINAL)/sealring.log
	test -s $@

$(FINAL)/$(TOP).stream.gds: $(BUILD)/gds/inputs.sha $(FINAL)/sealring.gds
	$(TIMED) klayout -b -r flow/gds.py -rd def_file=$(FINAL)/$(TOP).def -rd top=$(TOP) -rd seal_file=$(FINAL)/sealring.gds \
		-rd out_file=$@ 2>&1 | tee $(FINAL)/stream.log

# The fill runs its tiles in worker processes.
$(FINAL)/$(TOP).gds: $(BUILD)/gds/inputs.sha $(FINAL)/$(TOP).stream.gds
	$(TIMED) python3 flow/fill.py $(FINAL)/$(TOP).stream.gds $(FINAL)/$(TOP).def $(TOP) $@ $(GDS_THREADS) 2>&1 | tee $(FINAL)/fill.log

gds: $(FINAL)/$(TOP).gds
