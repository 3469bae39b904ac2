# HAND-OFF VIEWS
# Built from the final layout as it stands: these targets never rebuild it
# unless it is out of date. The small views are copied into views/ by
# views-commit, and sign-off holds the copies equal to a fresh build.
VIEWS := $(RXDSP_BUILD)/views
VIEW_LAYOUT := $(VIEWS)/rxdsp.lef $(VIEWS)/rxdsp.v $(VIEWS)/rxdsp_slow.spef $(VIEWS)/rxdsp_fast.spef
VIEW_MODELS := $(VIEWS)/rxdsp_slow.lib $(VIEWS)/rxdsp_slow_fresh.lib $(VIEWS)/rxdsp_fast.lib
VIEW_SDCS := $(MODES:%=$(VIEWS)/rxdsp_%.sdc)
VIEW_INPUTS := flow/settings.tcl $(LAYOUT)/10_final.odb
COMMITTED_VIEWS := rxdsp.lef rxdsp_slow.lib rxdsp_slow_fresh.lib rxdsp_fast.lib pin_order.csv

.PHONY: views views-commit views-bad
views: $(VIEWS)/views_check.txt

$(VIEWS)/rxdsp.gds: $(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlist and the parasitics of both corners, from one extraction.
$(VIEW_LAYOUT) &: flow/views.tcl $(VIEW_INPUTS)
	@mkdir -p $(VIEWS)/logs
	timeout 900 $(PNR_RUN) flow/views.tcl > $(VIEWS)/logs/views.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/views.log; exit 1; }

# TIMING MODELS
# One session for each, with that corner's Liberty alone.
define view_model
$(VIEWS)/$(1).lib: flow/views_model.tcl $(wildcard constraints/*.sdc) $(VIEWS)/rxdsp_$(2).spef $(VIEW_INPUTS) $(SETUP)
	VIEWS_LIBRARY=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) timeout 900 $(PNR_RUN) flow/views_model.tcl \
	    > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }
endef

$(eval $(call view_model,rxdsp_slow,slow,func))
$(eval $(call view_model,rxdsp_slow_fresh,slow,func_fresh))
$(eval $(call view_model,rxdsp_fast,fast,func))

# CONSTRAINTS
# Each mode as sign-off reads it, written out flat on the slow parasitics.
$(VIEWS)/rxdsp_%.sdc: flow/views_sdc.tcl $(wildcard constraints/*.sdc) $(VIEWS)/rxdsp_slow.spef $(VIEW_INPUTS) $(SETUP)
	VIEWS_MODE=$* timeout 900 $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS)/logs/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/sdc_$*.log; exit 1; }
	@grep '^$*:' $(VIEWS)/logs/sdc_$*.log

$(VIEWS)/pin_order.csv: scripts/pin_order.py $(FINAL_DEF)
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(FINAL_DEF) --out $@

$(VIEWS)/views_check.txt: flow/views_check.tcl $(VIEWS)/rxdsp.gds $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SDCS) $(VIEWS)/pin_order.csv
	tclsh flow/views_check.tcl $(VIEWS) $(FINAL_DEF) | tee $@

views-commit: $(VIEWS)/views_check.txt
	cp $(COMMITTED_VIEWS:%=$(VIEWS)/%) views/

# The bad case takes the built views and breaks four of them: the ground pin
# is taken out of the abstract, scan_en out of the slow model, the slow model
# stands in for the fast one and test_mode is moved off the north edge.
VIEWS_BAD := tests/cases/views_bad
VIEWS_BAD_BUILD := $(RXDSP_BUILD)/views_bad
views-bad: $(VIEWS)/views_check.txt
	rm -rf $(VIEWS_BAD_BUILD)
	mkdir -p $(VIEWS_BAD_BUILD)
	sed '/^  PIN VSS/,/^  END VSS/d' $(VIEWS)/rxdsp.lef > $(VIEWS_BAD_BUILD)/rxdsp.lef
	sed '/^    pin("scan_en")/,/^    }/d' $(VIEWS)/rxdsp_slow.lib > $(VIEWS_BAD_BUILD)/rxdsp_slow.lib
	cp $(VIEWS)/rxdsp_slow.lib $(VIEWS_BAD_BUILD)/rxdsp_fast.lib
	cp $(VIEWS)/rxdsp_slow_fresh.lib $(VIEWS)/pin_order.csv $(VIEWS_BAD_BUILD)/
	awk '/^(UNITS|DIEAREA)/; /^PINS/,/^END PINS/' $(FINAL_DEF) \
	    | sed '/^ *- test_mode /,/;/ s/FIXED ( \([0-9-]*\) [0-9-]* )/FIXED ( \1 600000 )/' > $(VIEWS_BAD_BUILD)/pins.def
	python3 scripts/pin_order.py --def $(VIEWS_BAD_BUILD)/pins.def --out $(VIEWS_BAD_BUILD)/pin_order_moved.csv \
	    > $(VIEWS_BAD_BUILD)/check.log || test $$? -eq 1
	tclsh flow/views_check.tcl $(VIEWS_BAD_BUILD) $(FINAL_DEF) >> $(VIEWS_BAD_BUILD)/check.log || test $$? -eq 1
	grep '^FAIL' $(VIEWS_BAD_BUILD)/check.log | sed 's/,.*//' | diff $(VIEWS_BAD)/expected.txt -
