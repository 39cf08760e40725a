# hand-off views and the whole sign-off run

VIEW_BUILD ?= build/views
VIEW_CORNERS = SS TT FF

.PHONY: views signoff

$(VIEW_BUILD)/%/timing.done: $(FINAL).def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,flow/views.tcl,$(FINAL).def,$(@D))
	@touch $@

$(VIEW_BUILD)/bist.json: $(FINAL).v scripts/bist_description.py
	@mkdir -p $(@D)
	python3 scripts/bist_description.py $(FINAL).v > $@

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_BUILD)/$(corner)/timing.done) $(VIEW_BUILD)/bist.json $(FINAL).gds
	cp $(FINAL).gds $(FINAL).def $(VIEW_BUILD)/
	cp $(VIEW_BUILD)/TT/dir_slice.lef $(VIEW_BUILD)/TT/dir_slice.v $(VIEW_BUILD)/
	cp $(FLOW_BUILD)/scan_stitch/chains.json $(VIEW_BUILD)/scan_chains.json
	for corner in $(VIEW_CORNERS); do \
		cp $(VIEW_BUILD)/$$corner/dir_slice_$$corner.lib $(VIEW_BUILD)/$$corner/dir_slice_$$corner.spef \
			$(VIEW_BUILD)/$$corner/dir_slice_$$corner.sdc $(VIEW_BUILD)/; \
	done
	@ls $(VIEW_BUILD)

signoff: views
	bash scripts/signoff.sh
