# TOOL COMMANDS
SYNTH_RUN = OUT=build/synth FFE_TAPS=$(FFE_TAPS) THREADS=$(THREADS) gatesyn tools/synth.tcl
SLICE_SYNTH_RUN = OUT=build/acs_slice THREADS=$(THREADS) gatesyn tools/synth_slice.tcl
PNR_RUN = env RXDSP_LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -no_init -no_splash -exit -threads $(THREADS)
# Short timing runs side by side, two threads each.
TIMING_RUN = env RXDSP_LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -no_init -no_splash -exit -threads 2
# The kit's SRAM models carry timing checks that fire on every zero-delay edge
# of an RTL run, so they are switched off.
SIM_RUN = poppy sim --threads 1 --build-threads $(THREADS) -notimingchecks
EQUIV_RUN = eqcheck --config

# SYNTHESIS
# An SDC line that synthesis can't run is only a warning there, so the log is
# searched for it.
build/synth/rxdsp.v: build/synth/inputs.sha
	$(SYNTH_RUN) 2>&1 | tee build/synth/synth.log
	! grep 'SDC-002' build/synth/synth.log

# UNIT COUNT
# Cells by unit at the design's tap count, from a synthesis that keeps each
# unit's hierarchy.
.PHONY: units
units: build/units/cells.txt

build/units/cells.txt: $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	OUT=build/units KEEP_UNITS=1 FFE_TAPS=$(FFE_TAPS) THREADS=$(THREADS) gatesyn tools/synth.tcl > build/units/synth.log 2>&1 \
	    || { tail -20 build/units/synth.log; exit 1; }
	grep '^=== \|cells$$' $@

# ACS SLICE
build/acs_slice/rxdsp_acs.v: tools/synth_slice.tcl constraints/acs_slice.sdc rtl/rxdsp_clock_gate.sv $(wildcard rtl/rxdsp_acs*.sv)
	@mkdir -p $(@D)
	$(SLICE_SYNTH_RUN) 2>&1 | tee build/acs_slice/synth.log
	! grep 'SDC-002' build/acs_slice/synth.log

# SCAN SHIFT
# The kit's flop models have no clock-to-output delay. Poppy still gives a flop behind
# clock gates or buffers the old value of its scan input, where Icarus takes the new one,
# so the models are read as they are.
SCAN_SIM_RUN = timeout 900 poppy sim --threads 1 --build-threads $(THREADS) -nospecify

scan-shift:
	$(SCAN_SIM_RUN) -f build/scan/files.f --top scan_shift_tb +lengths=build/scan/lengths.txt \
	    > build/scan/scan_shift.log 2>&1 || { tail -20 build/scan/scan_shift.log; exit 1; }
	grep -q '^SCAN PASS' build/scan/scan_shift.log
	grep '^chain\|^SCAN' build/scan/scan_shift.log

scan-shift-routed:
	$(SCAN_SIM_RUN) -f build/scan/routed/files.f --top scan_shift_tb +lengths=build/scan/lengths.txt \
	    > build/scan/routed/scan_shift.log 2>&1 || { tail -20 build/scan/routed/scan_shift.log; exit 1; }
	grep -q '^SCAN PASS' build/scan/routed/scan_shift.log
	grep '^chain\|^SCAN' build/scan/routed/scan_shift.log

scan-shift-bad:
	! $(SCAN_SIM_RUN) -f build/scan/bad/files.f --top scan_shift_tb +lengths=build/scan/lengths.txt \
	    > build/scan/bad/scan_shift.log 2>&1
	grep '^SCAN FAIL chain' build/scan/bad/scan_shift.log | sed 's/,.*//' | diff tests/cases/scan_bad/expected.txt -

# FOUR-STATE SIMULATION
xprop:
	timeout 300 $(SIM_RUN) -f build/xprop/files.f --top xprop_tb \
	    > build/xprop/xprop.log 2>&1 || { tail -20 build/xprop/xprop.log; exit 1; }
	grep '^XPROP PASS' build/xprop/xprop.log

xprop-bad:
	! timeout 300 $(SIM_RUN) -f build/xprop/bad/files.f --top xprop_tb > build/xprop/bad/xprop.log 2>&1
	grep '^XPROP FAIL [a-z_]* is' build/xprop/bad/xprop.log | sed 's/ is .*//' | diff tests/cases/xprop_bad/expected.txt -

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real folder.
equiv:
	python3 tools/equiv_job.py $(EQUIV_NETLIST) --work build/equiv --ffe-taps $(FFE_TAPS) --threads $(THREADS)
	cd $$(realpath build/equiv) && $(EQUIV_RUN) job.yaml

eco-equiv:
	python3 tools/equiv_job.py $(ECO_LAYOUT)/10_final.v --rtl $(ECO_SRC)/rtl --stages $(ECO)/synth/stages \
	    --work $(ECO)/equiv --ffe-taps $(FFE_TAPS) --threads $(THREADS)
	cd $$(realpath $(ECO)/equiv) && $(EQUIV_RUN) job.yaml

# BENCH
bench:
	@while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    $(SIM_RUN) -f build/bench/files.f --top $(BENCH_TOP) $$plusargs \
	        > build/bench/$$name.log 2>&1 || { tail -20 build/bench/$$name.log; exit 1; }; \
	    grep -q 'BENCH PASS' build/bench/$$name.log || { tail -20 build/bench/$$name.log; exit 1; }; \
	    echo "bench $$plusargs: pass"; \
	done < build/bench/runs.txt

# LIVE READ CUT BY A SYMBOL RESET
cut-read:
	timeout 300 $(SIM_RUN) -f build/cut_read/files.f --top cut_read_tb \
	    > build/cut_read/cut_read.log 2>&1 || { tail -20 build/cut_read/cut_read.log; exit 1; }
	grep '^CUT ' build/cut_read/cut_read.log
	grep -q '^CUT PASS' build/cut_read/cut_read.log

cut-read-bad:
	! timeout 300 $(SIM_RUN) -f build/cut_read/bad/files.f --top cut_read_tb > build/cut_read/bad/cut_read.log 2>&1
	grep '^CUT FAIL' build/cut_read/bad/cut_read.log | sed 's/ (.*//' | diff tests/cases/cut_read_bad/expected.txt -

# SETTINGS WRITTEN IN TRAFFIC
settings:
	timeout 300 $(SIM_RUN) -f build/settings/files.f --top settings_tb \
	    > build/settings/settings.log 2>&1 || { tail -20 build/settings/settings.log; exit 1; }
	grep '^SETTINGS ' build/settings/settings.log
	grep -q '^SETTINGS PASS' build/settings/settings.log

settings-bad:
	! timeout 300 $(SIM_RUN) -f build/settings/bad/files.f --top settings_tb > build/settings/bad/settings.log 2>&1
	grep '^SETTINGS FAIL' build/settings/bad/settings.log | sed 's/ (.*//' | diff tests/cases/settings_bad/expected.txt -

step-bad:
	! timeout 300 $(SIM_RUN) -f build/settings/step_bad/files.f --top settings_tb > build/settings/step_bad/settings.log 2>&1
	grep '^SETTINGS FAIL' build/settings/step_bad/settings.log | sed 's/ (.*//' | diff tests/cases/step_bad/expected.txt -

# ECO SYNTHESIS
# The patched copy of the RTL, with the release's script and constraints.
$(ECO)/synth/rxdsp.v: $(ECO)/synth/inputs.sha
	OUT=$(ECO)/synth RTL_DIR=$(ECO_SRC)/rtl FFE_TAPS=$(FFE_TAPS) THREADS=$(THREADS) gatesyn tools/synth.tcl 2>&1 | tee $(ECO)/synth/synth.log
	! grep 'SDC-002' $(ECO)/synth/synth.log

# RELEASE 1.4 SYNTHESIS
$(R14)/synth/rxdsp.v: $(R14)/synth/inputs.sha
	OUT=$(R14)/synth RTL_DIR=$(R14_SRC)/rtl FFE_TAPS=$(FFE_TAPS) THREADS=$(THREADS) gatesyn tools/synth.tcl 2>&1 | tee $(R14)/synth/synth.log
	! grep 'SDC-002' $(R14)/synth/synth.log

# ECO SCAN SHIFT AND FOUR-STATE RUN
eco-scan-shift:
	$(SCAN_SIM_RUN) -f $(ECO)/scan/files.f --top scan_shift_tb +lengths=$(ECO)/scan/lengths.txt \
	    > $(ECO)/scan/scan_shift.log 2>&1 || { tail -20 $(ECO)/scan/scan_shift.log; exit 1; }
	grep -q '^SCAN PASS' $(ECO)/scan/scan_shift.log
	grep '^chain\|^SCAN' $(ECO)/scan/scan_shift.log

eco-xprop:
	timeout 300 $(SIM_RUN) -f $(ECO)/xprop/files.f --top xprop_tb \
	    > $(ECO)/xprop/xprop.log 2>&1 || { tail -20 $(ECO)/xprop/xprop.log; exit 1; }
	grep '^XPROP PASS' $(ECO)/xprop/xprop.log

eco-cut-read:
	timeout 300 $(SIM_RUN) -f $(ECO)/cut_read/files.f --top cut_read_tb \
	    > $(ECO)/cut_read/cut_read.log 2>&1 || { tail -20 $(ECO)/cut_read/cut_read.log; exit 1; }
	grep '^CUT ' $(ECO)/cut_read/cut_read.log
	grep -q '^CUT PASS' $(ECO)/cut_read/cut_read.log

eco-settings:
	timeout 300 $(SIM_RUN) -f $(ECO)/settings/files.f --top settings_tb \
	    > $(ECO)/settings/settings.log 2>&1 || { tail -20 $(ECO)/settings/settings.log; exit 1; }
	grep '^SETTINGS ' $(ECO)/settings/settings.log
	grep -q '^SETTINGS PASS' $(ECO)/settings/settings.log

# PATCHED BENCH
# Every run of the patched bench on the patched RTL, stopping at the first
# failure. A bad case runs them all and keeps each run's errors, which the
# simulator reports through $error with the file and line in front.
eco-bench:
	@while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    $(SIM_RUN) -f $(ECO)/bench/files.f --top $(BENCH_TOP) $$plusargs \
	        > $(ECO)/bench/$$name.log 2>&1 || { tail -20 $(ECO)/bench/$$name.log; exit 1; }; \
	    grep -q 'BENCH PASS' $(ECO)/bench/$$name.log || { tail -20 $(ECO)/bench/$$name.log; exit 1; }; \
	    echo "eco bench $$plusargs: pass"; \
	done < $(ECO)/bench/runs.txt

define ECO_BAD_RUNS
	@while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g; s/^test=//' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    $(SIM_RUN) -f $(1)/files.f --top $(BENCH_TOP) $$plusargs > $(1)/$$name.log 2>&1; \
	    if grep -q 'BENCH PASS' $(1)/$$name.log; then \
	        echo "$$name: passed"; \
	    else \
	        grep '^ERROR: [^[]*\[' $(1)/$$name.log | sed 's/^ERROR: [^[]*\[\([a-z_]*\)\] [^:]*: /\1: /'; \
	    fi; \
	done < $(ECO)/bench/runs.txt > $(1)/failures.txt
	diff $(2)/expected.txt $(1)/failures.txt
endef

eco-bench-bad:
	$(call ECO_BAD_RUNS,$(ECO)/bench/bad,$(ECO_BENCH_BAD))

eco-reset-bad:
	$(call ECO_BAD_RUNS,$(ECO)/bench/reset_bad,$(ECO_RESET_BAD))

# Each fault of the sweep bad case on the runs of its line in runs.txt. A run
# keeps its first error and the first error of the check that the fault is
# aimed at, which the line names by a part of its message.
eco-sweep-bad:
	@while read -r fault run message; do \
	    dir=$(ECO)/bench/sweep_bad/$$fault; \
	    plusargs=$$(grep -- "^+test=$$run " $(ECO)/bench/runs.txt); \
	    [ -n "$$plusargs" ] || { echo "$$fault $$run: no such run"; continue; }; \
	    $(SIM_RUN) -f $$dir/files.f --top $(BENCH_TOP) $$plusargs > $$dir/$$run.log 2>&1; \
	    if grep -q 'BENCH PASS' $$dir/$$run.log; then \
	        echo "$$fault $$run: passed"; \
	        continue; \
	    fi; \
	    grep '^ERROR: [^[]*\[' $$dir/$$run.log | sed 's/^ERROR: [^[]*\[\([a-z_]*\)\] [^:]*: /\1: /' > $$dir/$$run.errors; \
	    { head -n 1 $$dir/$$run.errors; grep -m 1 -F -- "$$message" $$dir/$$run.errors; } | uniq | sed "s/^/$$fault /"; \
	    [ -s $$dir/$$run.errors ] || echo "$$fault $$run: failed without an error line"; \
	done < $(ECO_SWEEP_BAD)/runs.txt > $(ECO)/bench/sweep_bad/failures.txt
	diff $(ECO_SWEEP_BAD)/expected.txt $(ECO)/bench/sweep_bad/failures.txt

# SPARE BUILD: EQUIVALENCE AND SCAN SHIFT
# The routed netlist with its spare cells against the patched RTL, and the
# chains of the spare build, which are release 1.2.1's.
spare-equiv:
	python3 tools/equiv_job.py $(SPARE_LAYOUT)/10_final.v --rtl $(ECO_SRC)/rtl --stages $(ECO)/synth/stages \
	    --work $(SPARE)/equiv --ffe-taps $(FFE_TAPS) --threads $(THREADS)
	cd $$(realpath $(SPARE)/equiv) && $(EQUIV_RUN) job.yaml

spare-scan-shift:
	$(SCAN_SIM_RUN) -f $(SPARE)/scan/files.f --top scan_shift_tb +lengths=$(SPARE)/scan/lengths.txt \
	    > $(SPARE)/scan/scan_shift.log 2>&1 || { tail -20 $(SPARE)/scan/scan_shift.log; exit 1; }
	grep -q '^SCAN PASS' $(SPARE)/scan/scan_shift.log
	grep '^chain\|^SCAN' $(SPARE)/scan/scan_shift.log

# RELEASE 1.4: EQUIVALENCE, SCAN SHIFT AND THE PATCHED RTL
r14-equiv:
	python3 tools/equiv_job.py $(R14_LAYOUT)/10_final.v --rtl $(R14_SRC)/rtl --stages $(R14)/synth/stages \
	    --work $(R14)/equiv --ffe-taps $(FFE_TAPS) --threads $(THREADS)
	cd $$(realpath $(R14)/equiv) && $(EQUIV_RUN) job.yaml

r14-scan-shift:
	$(SCAN_SIM_RUN) -f $(R14)/scan/files.f --top scan_shift_tb +lengths=$(R14)/scan/lengths.txt \
	    > $(R14)/scan/scan_shift.log 2>&1 || { tail -20 $(R14)/scan/scan_shift.log; exit 1; }
	grep -q '^SCAN PASS' $(R14)/scan/scan_shift.log
	grep '^chain\|^SCAN' $(R14)/scan/scan_shift.log

r14-xprop:
	timeout 300 $(SIM_RUN) -f $(R14)/xprop/files.f --top xprop_tb \
	    > $(R14)/xprop/xprop.log 2>&1 || { tail -20 $(R14)/xprop/xprop.log; exit 1; }
	grep '^XPROP PASS' $(R14)/xprop/xprop.log

r14-cut-read:
	timeout 300 $(SIM_RUN) -f $(R14)/cut_read/files.f --top cut_read_tb \
	    > $(R14)/cut_read/cut_read.log 2>&1 || { tail -20 $(R14)/cut_read/cut_read.log; exit 1; }
	grep '^CUT ' $(R14)/cut_read/cut_read.log
	grep -q '^CUT PASS' $(R14)/cut_read/cut_read.log

r14-settings:
	timeout 300 $(SIM_RUN) -f $(R14)/settings/files.f --top settings_tb \
	    > $(R14)/settings/settings.log 2>&1 || { tail -20 $(R14)/settings/settings.log; exit 1; }
	grep '^SETTINGS ' $(R14)/settings/settings.log
	grep -q '^SETTINGS PASS' $(R14)/settings/settings.log

r14-bench:
	@while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    $(SIM_RUN) -f $(R14)/bench/files.f --top $(BENCH_TOP) $$plusargs \
	        > $(R14)/bench/$$name.log 2>&1 || { tail -20 $(R14)/bench/$$name.log; exit 1; }; \
	    grep -q 'BENCH PASS' $(R14)/bench/$$name.log || { tail -20 $(R14)/bench/$$name.log; exit 1; }; \
	    echo "r14 bench $$plusargs: pass"; \
	done < $(R14)/bench/runs.txt

# Every run on release 1.3's RTL, each keeping its error messages up to
# their first figure, once each.
r14-bench-before:
	@while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g; s/^test=//' | tr -c 'A-Za-z0-9=,\n' '_'); \
	    $(SIM_RUN) -f $(R14)/bench/before/files.f --top $(BENCH_TOP) $$plusargs +case_root=$(R14)/before_cases/ \
	        > $(R14)/bench/before/$$name.log 2>&1; \
	    if grep -q 'BENCH PASS' $(R14)/bench/before/$$name.log; then \
	        echo "$$name: passed"; \
	    else \
	        grep '^ERROR: [^[]*\[' $(R14)/bench/before/$$name.log | sed 's/^ERROR: [^[]*\[[a-z_]*\] [^:]*: //; s/[0-9].*//; s/ *$$//' \
	            | awk '!seen[$$0]++' | sed "s/^/$$name: /"; \
	    fi; \
	done < $(R14)/bench/runs.txt > $(R14)/bench/before/failures.txt
	diff $(R14_BEFORE)/expected.txt $(R14)/bench/before/failures.txt
