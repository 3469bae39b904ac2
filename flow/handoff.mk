# HAND-OFF CHECK
# Like the layout checks, these targets take the views as they stand and
# never rebuild them.
HANDOFF := $(RXDSP_BUILD)/handoff
HANDOFF_VIEWS ?= $(RXDSP_BUILD)/views
# The committed views are release 1.2's, built from the ECO's layout, so the
# ECO build (RXDSP_ECO) holds them to its flat timing. Release 1.1's layout is
# held to the views freshly built from it, which are release 1.1's own
# committed views (sign-off's rebuilt check holds its LEF and pin order).
ifeq ($(RXDSP_ECO),)
HANDOFF_COMMITTED ?= $(RXDSP_BUILD)/views
else
HANDOFF_COMMITTED ?= views
endif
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

$(HANDOFF)/flat_%.txt $(HANDOFF)/model_%.txt $(HANDOFF)/bad/model_%.txt: THREADS = 1

handoff-timing: $(HANDOFF_CORNERS:%=$(HANDOFF)/model_%.txt)
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF)/flat_%.txt)
handoff-timing-bad: $(HANDOFF_CORNERS:%=$(HANDOFF)/bad/model_%.txt)

HANDOFF_CHECK = python3 scripts/check_handoff.py check --netlist $(HANDOFF_VIEWS)/rxdsp.v --def $(FINAL_DEF) \
    --timing $(HANDOFF)

# Sessions that fail leave their report out, which the check then fails on.
check-handoff:
	@mkdir -p $(HANDOFF)/logs
	-$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -k handoff-timing
	$(HANDOFF_CHECK) --lef $(HANDOFF_COMMITTED)/rxdsp.lef --models $(HANDOFF_COMMITTED) \
	    --pin-order $(HANDOFF_COMMITTED)/pin_order.csv \
	    > $(HANDOFF)/check.log 2>&1; \
	    status=$$?; grep '^abstract\|^model\|^worst\|^hand-off\|^FAIL' $(HANDOFF)/check.log; exit $$status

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
	    --pin-order $(HANDOFF)/bad/pin_order.csv > $(HANDOFF)/bad/check.log || test $$? -eq 1
	grep '^FAIL' $(HANDOFF)/bad/check.log | grep -vxF -f <(grep '^FAIL' $(HANDOFF)/bad/good.log) \
	    | sed 's/,.*//' | diff $(HANDOFF_BAD)/expected.txt -
