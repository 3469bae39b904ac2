SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FFE_TAPS ?= 6
# The layout repeats exactly at one thread count, and the committed views were
# built from a layout made at this one.
THREADS ?= 8
MODES := func func_fresh shift shift_fresh

.PHONY: all setup synth equiv cases bench FORCE
all: synth

# LONG-LIFE SET-UP
# Every mode SDC sources build/setup/longlife_MODE.sdc by a path relative to
# this folder, so the set-up is built before any step reads the constraints.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SETUP_FILES := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SETUP := $(MODES:%=build/setup/longlife_%.sdc) build/setup/trunk_rule.tcl

setup: $(SETUP)

$(SETUP) &: scripts/longlife.py $(KIT_SETUP_FILES)
	python3 scripts/longlife.py --out build/setup $(MODES)

# SYNTHESIS
# Synthesis is redone when the content of its inputs changes, not their dates.
RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL) $(sort $(filter-out constraints/views%.sdc,$(wildcard constraints/*.sdc))) build/setup/longlife_func.sdc tools/synth.tcl

synth: build/synth/rxdsp.v

build/synth/inputs.sha: $(SETUP) FORCE
	@mkdir -p $(@D)
	@{ echo "FFE_TAPS=$(FFE_TAPS)"; sha256sum $(SYNTH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# EQUIVALENCE
# The last placed netlist by default, else the synthesized one. Any other
# netlist can be given as EQUIV_NETLIST=path.
EQUIV_NETLIST ?= $(firstword $(wildcard build/layout/6_place_detail.v) build/synth/rxdsp.v)

equiv: $(EQUIV_NETLIST) build/synth/rxdsp.v

# TEST CASES
cases:
	python3 model/make_cases.py

# BENCH
# Each entry of tb/runs.json is one run: a string of plusargs, or an object
# with a plusargs string. Every run also gets the symbol clock period, as in
# sign-off.
BENCH_TOP := rxdsp_tb
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

bench: build/bench/files.f build/bench/runs.txt

build/bench/files.f: design.json
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; design = json.load(open("design.json")); print("\n".join(design["files"] + design["bench"]["files"]))' >> $@

build/bench/runs.txt: tb/runs.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(run if isinstance(run, str) else run["plusargs"] for run in json.load(open("tb/runs.json"))))' \
	    | sed 's/$$/ +period_ns=7.5/' > $@

# SIGNAL-QUALITY ECO
# Its build folder is named here, because the tool rules use it too.
ECO := build/eco
ECO_SRC := $(ECO)/src

# RELEASE 1.4
R14 := build/r14
R14_SRC := $(R14)/src

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/handoff.mk
include flow/eco.mk
include flow/spare.mk
include flow/r14.mk

# SCAN SHIFT
# Every chain of the placed netlist is flushed at its listed length. The bad case
# bypasses one flop of chain 3 in a copy of the netlist and must fail.
SCAN_NETLIST := $(LAYOUT)/6_place_detail.v
SCAN_CHAINS := $(LAYOUT)/reports/scan_chains.txt

.PHONY: scan-shift scan-shift-routed scan-shift-bad
scan-shift: build/scan/files.f build/scan/lengths.txt
scan-shift-routed: build/scan/routed/files.f build/scan/lengths.txt
scan-shift-bad: build/scan/bad/files.f build/scan/lengths.txt

build/scan/lengths.txt: scripts/scan_lengths.py $(LAYOUT)/6_place_detail.odb $(SCAN_CHAINS)
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(SCAN_CHAINS) --expect 9 --out $@

build/scan/files.f: $(LAYOUT)/6_place_detail.odb tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv > $@

# The routed netlist, with the clock trees and repair buffers, is flushed too.
build/scan/routed/files.f: $(LAYOUT)/10_final.odb tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) $(LAYOUT)/10_final.v tb/scan_shift_tb.sv > $@

build/scan/bad/6_place_detail.v: tests/cases/scan_bad/bypass_flop.py $(LAYOUT)/6_place_detail.odb $(SCAN_CHAINS)
	@mkdir -p $(@D)
	python3 tests/cases/scan_bad/bypass_flop.py $(SCAN_NETLIST) $(SCAN_CHAINS) --chain 3 --position 100 --out $@

build/scan/bad/files.f: build/scan/bad/6_place_detail.v tb/scan_shift_tb.sv
	printf '%s\n' $(KIT_MODELS) $< tb/scan_shift_tb.sv > $@

# FOUR-STATE SIMULATION
# The RTL runs from X through both resets. The bad case is the RTL with the reset of
# cfg_out_valid taken out, and must fail.
.PHONY: xprop xprop-bad
xprop: build/xprop/files.f
xprop-bad: build/xprop/bad/files.f

build/xprop/files.f: design.json tb/xprop_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' >> $@
	echo tb/xprop_tb.sv >> $@

build/xprop/bad/files.f: build/xprop/files.f tests/cases/xprop_bad/cfg_out_valid.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -d $(@D) -p1 --batch --forward --quiet < tests/cases/xprop_bad/cfg_out_valid.patch
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

# LIVE READ CUT BY A SYMBOL RESET
# A one-cycle symbol reset is swept across the handshake of a live tap read.
# The bad case is the RTL with an endpoint that keeps its request raised
# through the reset, and must fail.
.PHONY: cut-read cut-read-bad
cut-read: build/cut_read/files.f
cut-read-bad: build/cut_read/bad/files.f

build/cut_read/files.f: design.json tb/cut_read_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' >> $@
	echo tb/cut_read_tb.sv >> $@

build/cut_read/bad/files.f: build/cut_read/files.f tests/cases/cut_read_bad/keep_request.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -d $(@D) -p1 --batch --forward --quiet < tests/cases/cut_read_bad/keep_request.patch
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

# SETTINGS WRITTEN IN TRAFFIC
# CTRL is written with freeze set and then cleared while the workload case
# streams, outside a reload, and the live taps must stop and then move again.
# STEP is written while frozen, and the updates after the resume must follow
# it. One bad case holds the settings-write strobe of the symbol-domain copies
# at 0, the other loads the STEP copy only in a reload, and both must fail.
.PHONY: settings settings-bad step-bad
settings: build/settings/files.f
settings-bad: build/settings/bad/files.f
step-bad: build/settings/step_bad/files.f

build/settings/files.f: design.json tb/settings_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' >> $@
	echo tb/settings_tb.sv >> $@

build/settings/bad/files.f: build/settings/files.f tests/cases/settings_bad/stuck_settings_write.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -d $(@D) -p1 --batch --forward --quiet < tests/cases/settings_bad/stuck_settings_write.patch
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

build/settings/step_bad/files.f: build/settings/files.f tests/cases/step_bad/step_copy_reload_only.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -d $(@D) -p1 --batch --forward --quiet < tests/cases/step_bad/step_copy_reload_only.patch
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

# POWER AT EACH LINE RATE
# The sign-off's power check on the final layout, once for each rate's case
# run through the workload test, over the bench's stream window, then the
# breakdown by group and unit and the clock loads that take every edge.
POWER_RATES := full half quarter

.PHONY: power-rates
power-rates: $(LAYOUT)/final.gds
	@mkdir -p build/signoff
	for rate in $(POWER_RATES); do \
	    case=$$rate; [ $$rate = full ] && case=workload; \
	    signoff run signoff/rxdsp.toml --only power -D power_run="test=workload +case=$$case" \
	        --out build/signoff/power_$$rate > build/signoff/power_$$rate.log 2>&1 || exit 1; \
	    python3 scripts/power_breakdown.py build/signoff/power_$$rate \
	        --json build/signoff/power_$$rate/breakdown.json || exit 1; \
	done

# KIT'S EXTRA DRC RULES
# Left out of the sign-off run for a block of this size, and run once on the
# released layout. They take about three and a half hours, on one core.
.PHONY: drc-extra
drc-extra: $(LAYOUT)/final.gds
	signoff run signoff/rxdsp_extra_drc.toml --only drc -j 2 --out build/signoff/extra_drc

# CONTINUOUS INTEGRATION
# Three lanes run side by side, each a sequence of steps that stops at the
# first failure. The layout lane takes the flow through detailed placement
# with its checks, equivalence of the placed netlist, the early sign-off on
# the placed DEF, the floorplan check on the bad layout and the scan shift
# with its bad case. The function lane runs the model's own tests and the
# sign-off command's function checks. The bench lane runs the four-state
# run, the live-read cut and the settings bench with their bad cases, then
# the patched model's tests, the patched bench on the patched RTL with its
# bad cases, and the live-read cut and settings bench on the patched RTL.
# The layout takes its eight threads, the function checks six and the
# benches one, within the machine's fifteen cores.
SIGNOFF_JOBS ?= 8
CI_SIGNOFF_JOBS := 6
CI_LANE_layout := layout ci-equiv ci-early floorplan-check-bad scan-shift scan-shift-bad
CI_LANE_function := ci-model ci-function
CI_LANE_benches := xprop xprop-bad cut-read cut-read-bad settings settings-bad step-bad \
                   eco-model eco-bench eco-bench-bad eco-reset-bad eco-sweep-bad eco-cut-read eco-settings \
                   r14-model r14-bench r14-bench-before r14-cut-read r14-settings r14-xprop \
                   r14-reset-view-synth r14-reset-view-synth-bad r14-reset-view-unit
CI_STEPS := $(CI_LANE_layout) $(CI_LANE_function) $(CI_LANE_benches)

.PHONY: ci ci-lane-layout ci-lane-function ci-lane-benches $(CI_STEPS) signoff
ci:
	$(MAKE) --no-print-directory -j 3 ci-lane-layout ci-lane-function ci-lane-benches
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

ci-lane-layout ci-lane-function ci-lane-benches: ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	    echo "ci $*: $$step"; \
	    $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) $$step || { echo "ci $*: $$step failed"; exit 1; }; \
	done

ci-model:
	python3 -m pytest -q model

ci-function:
	signoff run signoff/rxdsp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

ci-equiv: layout
	$(MAKE) equiv EQUIV_NETLIST=build/layout/6_place_detail.v

ci-early: layout
	signoff run signoff/rxdsp.toml --early build/layout/6_place_detail.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# SIGN-OFF
# The whole sign-off on the layout rebuilt to GDS, then the project's own
# checks of what the command does not measure. Every step runs, and the target
# fails at the end if any of them failed, so one run lists every miss.
OWN_CHECKS := floorplan-check floorplan-check-bad scan-shift scan-shift-routed scan-shift-bad xprop xprop-bad \
              cut-read cut-read-bad settings settings-bad step-bad \
              check-clocks check-clocks-bad check-hold-buffers check-hold-buffers-bad \
              check-trunks check-trunks-bad exceptions exceptions-bad views views-bad check-handoff check-handoff-bad

# Release 1.1 is built and judged first, then the ECO on its routed database
# with its own configuration, the layout checks in the ECO's build folder and
# the checks of the patched design.
ECO_LAYOUT_CHECKS := check-clocks check-clocks-bad check-hold-buffers check-hold-buffers-bad \
                     check-trunks check-trunks-bad exceptions exceptions-bad views views-bad \
                     check-handoff check-handoff-bad
ECO_OWN_CHECKS := eco-frozen-check eco-scan-links eco-scan-links-bad eco-scan-shift eco-equiv eco-xprop eco-cut-read eco-settings \
                  eco-model eco-bench eco-bench-bad eco-reset-bad eco-sweep-bad eco-path-signoff eco-path-compare-bad

# Release 1.3 follows on the ECO's routed database, with its own
# configuration, the layout checks in its build folder and its own checks.
SPARE_OWN_CHECKS := spare-check spare-check-bad spare-nets-check spare-nets-check-bad spare-scan-check spare-scan-shift spare-equiv \
                    spare-path-signoff spare-path-compare-bad

# Release 1.4 comes last, on release 1.3's routed database, in the same way.
R14_OWN_CHECKS := r14-frozen-check r14-scan-check r14-scan-shift r14-scan-links r14-scan-links-bad r14-spare-check \
                  r14-equiv r14-reset-view r14-reset-view-bad r14-xprop r14-cut-read r14-settings \
                  r14-model r14-bench r14-bench-before r14-path-signoff r14-path-compare-bad

signoff: gds views eco-views eco-cases spare-views r14-views r14-cases
	status=0; \
	signoff run signoff/rxdsp.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	signoff run signoff/rxdsp_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(ECO_LAYOUT_CHECKS); do \
	    $(ECO_MAKE) $$check || { echo "own check failed on the ECO: $$check"; status=1; }; \
	done; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	signoff run signoff/rxdsp_spare.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(ECO_LAYOUT_CHECKS); do \
	    $(SPARE_MAKE) $$check || { echo "own check failed on release 1.3: $$check"; status=1; }; \
	done; \
	for check in $(SPARE_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	signoff run signoff/rxdsp_r14.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(ECO_LAYOUT_CHECKS); do \
	    $(R14_MAKE) $$check || { echo "own check failed on release 1.4: $$check"; status=1; }; \
	done; \
	for check in $(R14_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status
