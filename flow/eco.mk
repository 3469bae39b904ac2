# SIGNAL-QUALITY ECO
# Release 1.1's sources stay as they are. The RTL, model and bench changes are
# patches in eco/, applied to a copy under $(ECO)/src, and the ECO runs on
# release 1.1's routed database.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL) $(sort $(wildcard model/*.py tb/*.sv tb/*.json)) design.json

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO)/synth/rxdsp.v

$(ECO)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's design file names its own sources, relative to the project.
$(ECO_SRC)/design.json: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --forward --quiet < $$patch || exit 1; \
	done
	sed -i 's|"rtl/|"$(ECO_SRC)/rtl/|; s|"tb/|"$(ECO_SRC)/tb/|' $@

$(ECO)/synth/inputs.sha: $(ECO_SRC)/design.json $(SETUP) FORCE
	@mkdir -p $(@D)
	@{ echo "FFE_TAPS=$(FFE_TAPS)"; sha256sum $(ECO_SRC)/rtl/*.sv $(filter-out rtl/%,$(SYNTH_INPUTS)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO LAYOUT
# The released layout is built first. The ECO's own build folder then takes
# its routed database through the ECO stage, and the finish stage, the GDS
# merge, the views and the layout checks of the release flow run there
# unchanged.
ECO_MAKE = $(MAKE) --no-print-directory RXDSP_BUILD=$(ECO) RXDSP_ECO=1 RXDSP_NETLIST=$(ECO)/synth/rxdsp.v \
           RXDSP_ECO_START=$(LAYOUT)/10_final.odb RXDSP_ECO_CHAINS=$(LAYOUT)/reports/scan_chains.txt

.PHONY: eco-gds eco-views eco-pictures
eco-gds: eco-synth gds
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

# SCAN SHIFT AND FOUR-STATE RUN OF THE ECO
# The routed netlist of the ECO, with the chains that its stage wrote, and
# the patched RTL from X through both resets.
ECO_LAYOUT := $(ECO)/layout

.PHONY: eco-scan-shift eco-xprop eco-equiv
# The routed ECO netlist proved equal to the patched RTL, the released
# proof's job on the ECO's own synthesis stages.
eco-equiv: $(ECO_LAYOUT)/10_final.odb $(ECO)/synth/rxdsp.v
eco-scan-shift: $(ECO)/scan/files.f $(ECO)/scan/lengths.txt
eco-xprop: $(ECO)/xprop/files.f

$(ECO)/scan/lengths.txt: scripts/scan_lengths.py $(ECO_LAYOUT)/10_final.odb
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(ECO_LAYOUT)/reports/scan_chains.txt --expect 9 --out $@

$(ECO)/scan/files.f: $(ECO_LAYOUT)/10_final.odb tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) $(ECO_LAYOUT)/10_final.v tb/scan_shift_tb.sv > $@

$(ECO)/xprop/files.f: $(ECO_SRC)/design.json tb/xprop_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' >> $@
	echo tb/xprop_tb.sv >> $@

# The released benches of a live read cut by a symbol reset and of CTRL and
# STEP written in traffic, run on the patched RTL, whose live-read mux and
# LMS units the patch changes. They read taps and write settings as in
# release 1.1; neither reads SQ.
.PHONY: eco-cut-read eco-settings
eco-cut-read: $(ECO)/cut_read/files.f
eco-settings: $(ECO)/settings/files.f

$(ECO)/cut_read/files.f $(ECO)/settings/files.f: $(ECO)/%/files.f: $(ECO_SRC)/design.json tb/cut_read_tb.sv tb/settings_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' >> $@
	echo tb/$*_tb.sv >> $@

# FROZEN TABLE
# The except list of the ECO's sign-off holds exactly the cells that its
# stage removed; eco-frozen writes it and eco-frozen-check compares.
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_LAYOUT)/10_final.odb
	python3 scripts/eco_frozen.py $(ECO_LAYOUT)/reports/eco_removed.txt

eco-frozen-check: $(ECO_LAYOUT)/10_final.odb
	python3 scripts/eco_frozen.py $(ECO_LAYOUT)/reports/eco_removed.txt --check

# PATCHED MODEL AND BENCH
# The patched model writes its cases into the copy, where the patched bench
# reads them; the committed cases stay release 1.1's. The first bad case keeps
# the sum of squares across window ends, which only the new checks can see.
# The second keeps the held square through a reload, so the first window after
# a reload or a management reset carries one square from before it.
# The third holds one fault for each check of the sweeps of a reset or reload
# in a running stream, each run only on the runs whose sweep it reaches.
ECO_BENCH_BAD := tests/cases/eco_bench_bad
ECO_RESET_BAD := tests/cases/eco_reset_bad
ECO_SWEEP_BAD := tests/cases/eco_sweep_bad
ECO_SWEEP_FAULTS := $(sort $(basename $(notdir $(wildcard $(ECO_SWEEP_BAD)/*.patch))))

.PHONY: eco-cases eco-model eco-bench eco-bench-bad eco-reset-bad eco-sweep-bad
eco-cases: $(ECO_SRC)/tests/cases/README.rst
eco-bench: eco-cases $(ECO)/bench/files.f $(ECO)/bench/runs.txt
eco-bench-bad: eco-cases $(ECO)/bench/bad/files.f $(ECO)/bench/runs.txt
eco-reset-bad: eco-cases $(ECO)/bench/reset_bad/files.f $(ECO)/bench/runs.txt
eco-sweep-bad: eco-cases $(ECO_SWEEP_FAULTS:%=$(ECO)/bench/sweep_bad/%/files.f) $(ECO)/bench/runs.txt


$(ECO_SRC)/tests/cases/README.rst: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_SRC)/tests/cases > $(ECO)/cases.log

eco-model: $(ECO_SRC)/tests/cases/README.rst
	cd $(ECO_SRC) && python3 -m pytest -q model

$(ECO)/bench/files.f: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; design = json.load(open("$<")); print("\n".join(design["files"] + design["bench"]["files"]))' >> $@

$(ECO)/bench/runs.txt: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(run if isinstance(run, str) else run["plusargs"] for run in json.load(open("$(ECO_SRC)/tb/runs.json"))))' \
	    | sed 's/$$/ +period_ns=7.5/' > $@

$(ECO)/bench/bad/files.f: $(ECO)/bench/files.f $(ECO_BENCH_BAD)/window_sum.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --batch --forward --quiet < $(ECO_BENCH_BAD)/window_sum.patch
	sed 's|^$(ECO_SRC)/rtl/|$(@D)/rtl/|' $< > $@

$(ECO)/bench/reset_bad/files.f: $(ECO)/bench/files.f $(ECO_RESET_BAD)/held_square.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --batch --forward --quiet < $(ECO_RESET_BAD)/held_square.patch
	sed 's|^$(ECO_SRC)/rtl/|$(@D)/rtl/|' $< > $@

# One copy of the patched RTL for each fault of the sweep bad case.
$(ECO)/bench/sweep_bad/%/files.f: $(ECO)/bench/files.f $(ECO_SWEEP_BAD)/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --batch --forward --quiet < $(ECO_SWEEP_BAD)/$*.patch
	sed 's|^$(ECO_SRC)/rtl/|$(@D)/rtl/|' $< > $@

# PICTURE AND POWER OF THE ECO
# The ECO's layout with the cells that its stage added marked in cyan, and
# the power at each line rate from its own sign-off configuration.
.PHONY: eco-picture eco-power-rates
eco-picture: runs/images/eco_cells.png

$(ECO_LAYOUT)/eco_cells.png: $(ECO_LAYOUT)/10_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_MARK=$(ECO_LAYOUT)/reports/eco_added.txt LAYOUT_WIDTH=1400 \
	    $(PICTURE_RUN) scripts/layout_picture.tcl > $(ECO_LAYOUT)/logs/eco_picture.log 2>&1 \
	    || { tail -5 $(ECO_LAYOUT)/logs/eco_picture.log; exit 1; }

runs/images/eco_cells.png: $(ECO_LAYOUT)/eco_cells.png
	cp $< $@

eco-power-rates: $(ECO_LAYOUT)/final.gds
	@mkdir -p build/signoff
	for rate in $(POWER_RATES); do \
	    case=$$rate; [ $$rate = full ] && case=workload; \
	    signoff run signoff/rxdsp_eco.toml --only power -D power_run="test=workload +case=$$case" \
	        --out build/signoff/eco_power_$$rate > build/signoff/eco_power_$$rate.log 2>&1 || exit 1; \
	    python3 scripts/power_breakdown.py build/signoff/eco_power_$$rate \
	        --json build/signoff/eco_power_$$rate/breakdown.json || exit 1; \
	done
	python3 scripts/eco_power_share.py $(ECO_LAYOUT)/reports/eco_added.txt $(POWER_RATES:%=build/signoff/eco_power_%)

# SCAN LINKS
# Every released scan link leaves from its released net in the ECO's final
# netlist. The bad case hangs three links straight on their flops' outputs.
.PHONY: eco-scan-links eco-scan-links-bad
ECO_SCAN_LINKS_BAD := tests/cases/eco_scan_links_bad

eco-scan-links: views eco-views
	python3 scripts/eco_scan_links.py build/views/rxdsp.v $(ECO)/views/rxdsp.v

$(ECO)/scan_links_bad/rxdsp.v: $(ECO_SCAN_LINKS_BAD)/hang_on_output.py $(ECO)/views/views_check.txt
	@mkdir -p $(@D)
	python3 $< $(ECO)/views/rxdsp.v --count 3 --out $@

eco-scan-links-bad: views $(ECO)/scan_links_bad/rxdsp.v
	! python3 scripts/eco_scan_links.py build/views/rxdsp.v $(ECO)/scan_links_bad/rxdsp.v > $(ECO)/scan_links_bad/check.log
	grep '^FAIL 3 released scan links changed their driver' $(ECO)/scan_links_bad/check.log

# SETUP SLACK OF EVERY RELEASED ENDPOINT, RELEASE 1.1 AGAINST THE ECO
# Both routed layouts are timed in every mode at the slow corner with the
# kit's Liberty, on wires extracted as the final stage does, or on a SPEF
# given for each side. The first pass writes every endpoint's slack. The
# endpoints that lost more than ECO_PATH_LOSS_PS are then timed again on
# both sides with their worst paths, which the report compares point by
# point for the cause. eco-path-compare is a report and fails only on a run
# or a table that is missing or cut short. eco-path-check also fails where
# the ECO misses a mode's setup requirement, and eco-path-compare-bad must
# fail on a truncated and a missing table.
ECO_PATH := $(ECO)/path
ECO_PATH_RELEASE_ODB ?= $(LAYOUT)/10_final.odb
ECO_PATH_ECO_ODB ?= $(ECO_LAYOUT)/10_final.odb
ECO_PATH_RELEASE_SPEF ?=
ECO_PATH_ECO_SPEF ?=
ECO_PATH_LOSS_PS ?= 10
ECO_PATH_BAD := tests/cases/path_compare_bad

# One pass over both layouts in every mode. The layout settings take their
# thread count from RXDSP_THREADS, which is held at the timing command's own.
define eco_path_pass
for mode in $(MODES); do \
    for side in release eco; do \
        odb=$(ECO_PATH_RELEASE_ODB); spef='$(ECO_PATH_RELEASE_SPEF)'; \
        [ $$side = release ] || { odb=$(ECO_PATH_ECO_ODB); spef='$(ECO_PATH_ECO_SPEF)'; }; \
        test -f $$odb || { echo "FAIL no routed database $$odb"; exit 1; }; \
        log=$(ECO_PATH)/logs/$$side.$$mode$(2).log; \
        PATH_MODE=$$mode PATH_OUT=$(ECO_PATH)/$$side PATH_ODB=$$odb PATH_SPEF=$$spef PATH_REQUESTS=$(1) \
            RXDSP_BUILD=build RXDSP_THREADS=2 timeout 1800 $(TIMING_RUN) scripts/path_timing.tcl > $$log 2>&1 \
            || { tail -5 $$log; exit 1; }; \
        echo "$$side $$(grep "^$$mode: " $$log | tr '\n' ' ')"; \
    done; \
done
endef

.PHONY: eco-path-tables eco-path-compare eco-path-check eco-path-compare-bad
eco-path-tables: $(SETUP)
	rm -rf $(ECO_PATH)/release $(ECO_PATH)/eco $(ECO_PATH)/logs
	mkdir -p $(ECO_PATH)/release $(ECO_PATH)/eco $(ECO_PATH)/logs
	$(call eco_path_pass,,)
	python3 scripts/path_compare.py requests $(ECO_PATH)/release $(ECO_PATH)/eco \
	    --loss-ps $(ECO_PATH_LOSS_PS) --out $(ECO_PATH)/requests.txt
	$(call eco_path_pass,$(ECO_PATH)/requests.txt,.paths)

eco-path-compare: eco-path-tables
	python3 scripts/path_compare.py report $(ECO_PATH)/release $(ECO_PATH)/eco \
	    --loss-ps $(ECO_PATH_LOSS_PS) --report $(ECO_PATH)/report.txt

eco-path-check:
	python3 scripts/path_compare.py report $(ECO_PATH)/release $(ECO_PATH)/eco \
	    --loss-ps $(ECO_PATH_LOSS_PS) --report $(ECO_PATH)/report.txt --require

# After make signoff both sides are timed on the sign-off's own slow
# parasitics, as an own check of the ECO.
.PHONY: eco-path-signoff
eco-path-signoff:
	@mkdir -p $(ECO_PATH)
	$(MAKE) --no-print-directory eco-path-compare \
	    ECO_PATH_RELEASE_SPEF=build/signoff/rxdsp/parasitics/slow_1p08V_125C.spef \
	    ECO_PATH_ECO_SPEF=build/signoff/rxdsp_eco/parasitics/slow_1p08V_125C.spef > $(ECO_PATH)/compare.log 2>&1 \
	    || { tail -5 $(ECO_PATH)/compare.log; exit 1; }
	$(MAKE) --no-print-directory eco-path-check | grep '^MODE\|worst setup slack\|released endpoints that lost\|requirement\|^FAIL'

# The bad case is a copy of the ECO's tables with the func table cut short
# and the shift table taken out, each mode compared alone.
eco-path-compare-bad:
	rm -rf $(ECO_PATH)/bad
	mkdir -p $(ECO_PATH)/bad/eco
	cp $(ECO_PATH)/eco/*.slack $(ECO_PATH)/bad/eco/
	head -n 100 $(ECO_PATH)/eco/func.slack > $(ECO_PATH)/bad/eco/func.slack
	rm $(ECO_PATH)/bad/eco/shift.slack
	for mode in func shift; do \
	    python3 scripts/path_compare.py report $(ECO_PATH)/release $(ECO_PATH)/bad/eco --modes $$mode; \
	    test $$? -eq 1 || exit 1; \
	done > $(ECO_PATH)/bad/compare.log
	grep '^FAIL' $(ECO_PATH)/bad/compare.log | sed 's|$(ECO_PATH)/bad/||' | diff $(ECO_PATH_BAD)/expected.txt -

# KIT'S EXTRA DRC RULES ON THE ECO
.PHONY: eco-drc-extra
eco-drc-extra: $(ECO_LAYOUT)/final.gds
	signoff run signoff/rxdsp_extra_drc.toml --only drc -j 2 -D layout=$(ECO_LAYOUT) -D synth=$(ECO)/synth/rxdsp.v \
	    --out build/signoff/eco_extra_drc
