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
# reads them; the committed cases stay release 1.1's. The bad case keeps the
# sum of squares across window ends, which only the new checks can see.
ECO_BENCH_BAD := tests/cases/eco_bench_bad

.PHONY: eco-cases eco-model eco-bench eco-bench-bad
eco-cases: $(ECO_SRC)/tests/cases/README.rst
eco-bench: eco-cases $(ECO)/bench/files.f $(ECO)/bench/runs.txt
eco-bench-bad: eco-cases $(ECO)/bench/bad/files.f $(ECO)/bench/runs.txt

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

# ONE PATH, RELEASE 1.1 AGAINST THE ECO
# A report, not a check: the ECO's worst setup path in func (the ACS loop)
# timed on both layouts with each one's views, point by point.
.PHONY: eco-path-compare
ECO_PATH_FROM ?= u_acs.g_state[7].code_ab_reg[5]$$_DFF_PP0_/CLK
ECO_PATH_TO ?= u_acs.g_state[3].code_cd_reg[12]$$_DFF_PP0_/D
eco-path-compare: views eco-views
	@mkdir -p $(ECO)/path
	PATH_FROM='$(ECO_PATH_FROM)' PATH_TO='$(ECO_PATH_TO)' PATH_VIEWS=build/views RXDSP_BUILD=build \
	    timeout 900 $(PNR_RUN) scripts/path_timing.tcl > $(ECO)/path/release.txt 2>&1 \
	    || { tail -5 $(ECO)/path/release.txt; exit 1; }
	PATH_FROM='$(ECO_PATH_FROM)' PATH_TO='$(ECO_PATH_TO)' PATH_VIEWS=$(ECO)/views RXDSP_BUILD=$(ECO) \
	    timeout 900 $(PNR_RUN) scripts/path_timing.tcl > $(ECO)/path/eco.txt 2>&1 \
	    || { tail -5 $(ECO)/path/eco.txt; exit 1; }
	python3 scripts/path_compare.py $(ECO)/path/release.txt $(ECO)/path/eco.txt

# KIT'S EXTRA DRC RULES ON THE ECO
.PHONY: eco-drc-extra
eco-drc-extra: $(ECO_LAYOUT)/final.gds
	signoff run signoff/rxdsp_extra_drc.toml --only drc -j 2 -D layout=$(ECO_LAYOUT) -D synth=$(ECO)/synth/rxdsp.v \
	    --out build/signoff/eco_extra_drc
