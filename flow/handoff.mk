# HAND-OFF CHECK
# Like the layout checks, these targets take the views as they stand and
# never rebuild them.
HANDOFF := $(RXDSP_BUILD)/handoff
HANDOFF_VIEWS ?= $(RXDSP_BUILD)/views
# The committed views are release 1.4's, so its build passes
# HANDOFF_COMMITTED=views and holds them to its flat timing. The earlier
# layouts are held to the views freshly built from them, which are their own
# committed views (sign-off's rebuilt check holds their LEF and pin order).
HANDOFF_COMMITTED ?= $(RXDSP_BUILD)/views
HANDOFF_CORNERS := slow slow_fresh fast
HANDOFF_JOBS ?= 3
HANDOFF_BAD := tests/cases/handoff_bad

# Both sides are timed by the place-and-route timer, which also writes the
# models, one thread a session so that the corners run side by side.
HANDOFF_TIMING = timeout 900 $(PNR_RUN) scripts/handoff_timing.tcl

handoff_mode = $(if $(filter slow_fresh,$(1)),func_fresh,func)
handoff_kit = $(if $(filter fast,$(1)),fast,slow)

.PHONY: check-handoff check-handoff-bad handoff-timing handoff-timing-bad

# Flat timing is redone only when the netlist, the parasitics or the
# constraints change.
$(HANDOFF)/inputs.sha: FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(HANDOFF_VIEWS)/rxdsp.v $(HANDOFF_VIEWS)/rxdsp_slow.spef $(HANDOFF_VIEWS)/rxdsp_fast.spef \
	    scripts/handoff_timing.tcl flow/settings.tcl constraints/*.sdc build/setup/longlife_*.sdc | sha256sum > $@.new \
	    || { rm -f $@ $@.new $(HANDOFF)/flat_*.txt; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/flat_%.txt: $(HANDOFF)/inputs.sha
	rm -f $@
	HANDOFF_SIDE=flat HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_kit,$*) \
	HANDOFF_NETLIST=$(HANDOFF_VIEWS)/rxdsp.v HANDOFF_SPEF=$(HANDOFF_VIEWS)/rxdsp_$(call handoff_kit,$*).spef \
	HANDOFF_REPORT=$@ $(HANDOFF_TIMING) > $(HANDOFF)/logs/flat_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/flat_$*.log; exit 1; }

# Each model is timed in a wrapper of its own ports, with the budgets moved
# by the flat timing's reference arrival.
define handoff_model
	@mkdir -p $(@D)/logs
	rm -f $@
	python3 scripts/check_handoff.py wrapper --model $(1)/rxdsp_$*.lib --out $(@D)/wrapper_$*.v
	HANDOFF_SIDE=model HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_kit,$*) \
	HANDOFF_MODEL=$(1)/rxdsp_$*.lib HANDOFF_WRAPPER=$(@D)/wrapper_$*.v HANDOFF_REFERENCE=$(HANDOFF)/flat_$*.txt \
	HANDOFF_REPORT=$@ $(HANDOFF_TIMING) > $(@D)/logs/model_$*.log 2>&1 \
	    || { tail -5 $(@D)/logs/model_$*.log; exit 1; }
endef

$(HANDOFF)/model_%.txt: $(HANDOFF)/flat_%.txt FORCE
	$(call handoff_model,$(HANDOFF_COMMITTED))

$(HANDOFF)/bad/model_%.txt: $(HANDOFF)/flat_%.txt FORCE
	$(call handoff_model,$(HANDOFF)/bad)

# FLAT TIMING OF THE VIEWS
# The block as a top times it: the views' netlist and SPEF with each mode's
# flat constraints and the kit's Liberty, over every endpoint, one corner a
# session with the four modes in it.
VIEWS_TIMING_CORNERS := slow fast
VIEWS_TIMING = timeout 900 $(PNR_RUN) scripts/views_timing.tcl

$(HANDOFF)/views_inputs.sha: FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(HANDOFF_VIEWS)/rxdsp.v $(VIEWS_TIMING_CORNERS:%=$(HANDOFF_VIEWS)/rxdsp_%.spef) \
	    $(MODES:%=$(HANDOFF_VIEWS)/rxdsp_%.sdc) scripts/views_timing.tcl flow/settings.tcl | sha256sum > $@.new \
	    || { rm -f $@ $@.new $(HANDOFF)/views_*.txt; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define views_timing
	@mkdir -p $(@D)/logs
	rm -f $@
	VIEWS_TIMING_VIEWS=$(HANDOFF_VIEWS) VIEWS_TIMING_CORNER=$(2) VIEWS_TIMING_SPEF=$(1) VIEWS_TIMING_REPORT=$@ \
	    $(VIEWS_TIMING) > $(@D)/logs/views_$(2).log 2>&1 || { tail -5 $(@D)/logs/views_$(2).log; exit 1; }
endef

$(HANDOFF)/views_%.txt: $(HANDOFF)/views_inputs.sha
	$(call views_timing,$(HANDOFF_VIEWS)/rxdsp_$*.spef,$*)

# The bad case loads the output net of every ACS path-metric code register
# in a copy of the slow SPEF, and times the fast corner as it is.
VIEWS_TIMING_BAD := tests/cases/views_timing_bad

$(HANDOFF)/bad/rxdsp_slow.spef: $(VIEWS_TIMING_BAD)/load_acs.py $(HANDOFF)/views_inputs.sha
	@mkdir -p $(@D)
	python3 $(VIEWS_TIMING_BAD)/load_acs.py $(HANDOFF_VIEWS)/rxdsp_slow.spef --out $@

$(HANDOFF)/bad/views_slow.txt: $(HANDOFF)/bad/rxdsp_slow.spef
	$(call views_timing,$<,slow)

$(HANDOFF)/bad/views_fast.txt: $(HANDOFF)/views_fast.txt
	cp $< $@

$(HANDOFF)/flat_%.txt $(HANDOFF)/model_%.txt $(HANDOFF)/bad/model_%.txt: THREADS = 1
$(HANDOFF)/views_%.txt $(HANDOFF)/bad/views_%.txt: THREADS = 1

handoff-timing: $(HANDOFF_CORNERS:%=$(HANDOFF)/model_%.txt) $(VIEWS_TIMING_CORNERS:%=$(HANDOFF)/views_%.txt)
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF)/flat_%.txt)
handoff-timing-bad: $(HANDOFF_CORNERS:%=$(HANDOFF)/bad/model_%.txt) $(VIEWS_TIMING_CORNERS:%=$(HANDOFF)/bad/views_%.txt)

HANDOFF_CHECK = python3 scripts/check_handoff.py check --netlist $(HANDOFF_VIEWS)/rxdsp.v --def $(FINAL_DEF) \
    --timing $(HANDOFF)

# Sessions that fail leave their report out, which the check then fails on.
check-handoff:
	@mkdir -p $(HANDOFF)/logs
	-$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -k handoff-timing
	$(HANDOFF_CHECK) --lef $(HANDOFF_COMMITTED)/rxdsp.lef --models $(HANDOFF_COMMITTED) \
	    --pin-order $(HANDOFF_COMMITTED)/pin_order.csv \
	    > $(HANDOFF)/check.log 2>&1; \
	    status=$$?; grep '^abstract\|^model\|^worst\|^views\|^hand-off\|^FAIL' $(HANDOFF)/check.log; exit $$status

# The bad views are copies of the committed ones with four faults, made
# afresh each time. The failures of the good views are taken off, so the bad
# case is judged by what its changes add.
check-handoff-bad:
	rm -rf $(HANDOFF)/bad
	mkdir -p $(HANDOFF)/bad/logs
	python3 $(HANDOFF_BAD)/break_views.py --views $(HANDOFF_COMMITTED) --out $(HANDOFF)/bad
	-$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -k handoff-timing handoff-timing-bad
	$(HANDOFF_CHECK) --lef $(HANDOFF_COMMITTED)/rxdsp.lef --models $(HANDOFF_COMMITTED) \
	    --pin-order $(HANDOFF_COMMITTED)/pin_order.csv > $(HANDOFF)/bad/good.log || test $$? -eq 1
	$(HANDOFF_CHECK) --lef $(HANDOFF)/bad/rxdsp.lef --models $(HANDOFF)/bad --model-timing $(HANDOFF)/bad \
	    --views-timing $(HANDOFF)/bad --pin-order $(HANDOFF)/bad/pin_order.csv > $(HANDOFF)/bad/check.log || test $$? -eq 1
	grep '^FAIL' $(HANDOFF)/bad/check.log | grep -vxF -f <(grep '^FAIL' $(HANDOFF)/bad/good.log) \
	    | sed 's/,.*//' > $(HANDOFF)/bad/failures.txt
	grep -v '^FAIL: views ' $(HANDOFF)/bad/failures.txt | diff $(HANDOFF_BAD)/expected.txt -
	grep '^FAIL: views ' $(HANDOFF)/bad/failures.txt | diff $(VIEWS_TIMING_BAD)/expected.txt -
