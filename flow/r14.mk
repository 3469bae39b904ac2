# RELEASE 1.4
# Release 1.2.1's sources stay as they are. The RTL, model and bench changes
# of release 1.4 are patches in eco/r14/, applied after the ECO's own to a
# copy under $(R14_SRC), and its ECO runs on release 1.3's routed database.
R14_LAYOUT := $(R14)/layout
R14_PATCHES := $(sort $(wildcard eco/r14/*.patch))

.PHONY: r14-src r14-synth
r14-src: $(R14_SRC)/design.json
r14-synth: $(R14)/synth/rxdsp.v

$(R14)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(R14_PATCHES) $(ECO_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_SRC)/design.json: $(R14)/src.sha
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r rtl model tb design.json $(R14_SRC)/
	for patch in $(ECO_PATCHES) $(R14_PATCHES); do \
	    patch -d $(R14_SRC) -p1 --batch --forward --quiet < $$patch || exit 1; \
	done
	sed -i 's|"rtl/|"$(R14_SRC)/rtl/|; s|"tb/|"$(R14_SRC)/tb/|' $@

$(R14)/synth/inputs.sha: $(R14_SRC)/design.json $(SETUP) FORCE
	@mkdir -p $(@D)
	@{ echo "FFE_TAPS=$(FFE_TAPS)"; sha256sum $(R14_SRC)/rtl/*.sv $(filter-out rtl/%,$(SYNTH_INPUTS)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LAYOUT
# The ECO stage of release 1.2.1 runs again in release 1.4's build folder,
# on release 1.3's routed database, whose spare cells it keeps, and the finish
# stage, the GDS merge, the views and the layout checks follow unchanged.
R14_MAKE = $(MAKE) --no-print-directory RXDSP_BUILD=$(R14) RXDSP_ECO=1 RXDSP_ECO_PREFIX=r14 \
           RXDSP_NETLIST=$(R14)/synth/rxdsp.v RXDSP_ECO_START=$(SPARE_LAYOUT)/10_final.odb \
           RXDSP_ECO_CHAINS=$(SPARE_LAYOUT)/reports/scan_chains.txt HANDOFF_COMMITTED=views

.PHONY: r14-gds r14-views
r14-gds: r14-synth spare-gds
	$(R14_MAKE) gds

r14-views: r14-gds $(R14)/views/spare_cells.csv
	$(R14_MAKE) views

# The spare cells of release 1.3 stay where they stand, so release 1.4's
# list is written from its own final layout and must equal release 1.3's.
$(R14)/views/spare_cells.csv: scripts/spare_list.py $(R14_LAYOUT)/10_final.odb
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(R14_LAYOUT)/10_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --prefix $(SPARE_PREFIX) --out $@

# PICTURE
.PHONY: r14-picture
r14-picture: runs/images/r14_cells.png

$(R14_LAYOUT)/r14_cells.png: $(R14_LAYOUT)/10_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_MARK=$(R14_LAYOUT)/reports/eco_added.txt LAYOUT_WIDTH=1400 \
	    $(PICTURE_RUN) scripts/layout_picture.tcl > $(R14_LAYOUT)/logs/r14_picture.log 2>&1 \
	    || { tail -5 $(R14_LAYOUT)/logs/r14_picture.log; exit 1; }

runs/images/r14_cells.png: $(R14_LAYOUT)/r14_cells.png
	cp $< $@

# FROZEN TABLE
# The except list of release 1.4's sign-off holds exactly the cells that its
# ECO stage removed.
.PHONY: r14-frozen r14-frozen-check
r14-frozen: $(R14_LAYOUT)/10_final.odb
	python3 scripts/eco_frozen.py $(R14_LAYOUT)/reports/eco_removed.txt --config signoff/rxdsp_r14.toml

r14-frozen-check: $(R14_LAYOUT)/10_final.odb
	python3 scripts/eco_frozen.py $(R14_LAYOUT)/reports/eco_removed.txt --config signoff/rxdsp_r14.toml --check

# SCAN
# The chains of the final layout with the spare flops listed off them, every
# chain flushed through the routed netlist, and every released scan link of
# release 1.3 still on its released net.
.PHONY: r14-scan-check r14-scan-shift r14-scan-links r14-scan-links-bad
r14-scan-check:
	timeout 600 python3 scripts/check_floorplan.py --def $(R14_LAYOUT)/10_final.def \
	    --chains $(R14_LAYOUT)/reports/scan_chains.txt --netlist build/synth/rxdsp.v \
	    --spare-prefix $(SPARE_PREFIX)

r14-scan-shift: $(R14)/scan/files.f $(R14)/scan/lengths.txt

$(R14)/scan/lengths.txt: scripts/scan_lengths.py $(R14_LAYOUT)/10_final.odb
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(R14_LAYOUT)/reports/scan_chains.txt --expect 9 --out $@

$(R14)/scan/files.f: $(R14_LAYOUT)/10_final.odb tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) $(R14_LAYOUT)/10_final.v tb/scan_shift_tb.sv > $@

r14-scan-links: spare-views r14-views
	python3 scripts/eco_scan_links.py $(SPARE)/views/rxdsp.v $(R14)/views/rxdsp.v --spare-prefix $(SPARE_PREFIX)

$(R14)/scan_links_bad/rxdsp.v: $(ECO_SCAN_LINKS_BAD)/hang_on_output.py $(R14)/views/views_check.txt
	@mkdir -p $(@D)
	python3 $< $(R14)/views/rxdsp.v --count 3 --out $@

r14-scan-links-bad: spare-views $(R14)/scan_links_bad/rxdsp.v
	! python3 scripts/eco_scan_links.py $(SPARE)/views/rxdsp.v $(R14)/scan_links_bad/rxdsp.v --spare-prefix $(SPARE_PREFIX) \
	    > $(R14)/scan_links_bad/check.log
	grep '^FAIL 3 released scan links changed their driver' $(R14)/scan_links_bad/check.log

# SPARE CELLS
# Reach, area and ties of the spares on the final layout.
.PHONY: r14-spare-check
r14-spare-check:
	timeout 300 python3 scripts/check_spares.py --def $(R14_LAYOUT)/10_final.def

# EQUIVALENCE
.PHONY: r14-equiv
r14-equiv: $(R14_LAYOUT)/10_final.odb $(R14)/synth/rxdsp.v

# RESET VIEW
# No register outside the symbol domain may read a flop that rst_sym_n
# clears directly, but through the first stage of a synchronizer. The check
# runs on the synthesized and the routed netlist of release 1.4, and its bad
# case is release 1.3's routed netlist, whose endpoint reads that flop as
# data and must fail with the endpoints in its expected.txt.
RESET_VIEW_BAD := tests/cases/reset_view_bad

.PHONY: r14-reset-view r14-reset-view-synth r14-reset-view-bad r14-reset-view-synth-bad r14-reset-view-unit
r14-reset-view:
	timeout 300 python3 scripts/check_reset_view.py $(R14_LAYOUT)/10_final.v

r14-reset-view-synth: $(R14)/synth/rxdsp.v
	timeout 300 python3 scripts/check_reset_view.py $<

r14-reset-view-bad:
	@mkdir -p $(R14)/checks
	timeout 300 python3 scripts/check_reset_view.py $(SPARE_LAYOUT)/10_final.v > $(R14)/checks/reset_view_bad.log || test $$? -eq 1
	grep '^FAIL' $(R14)/checks/reset_view_bad.log | diff $(RESET_VIEW_BAD)/expected.txt -

r14-reset-view-unit:
	timeout 300 python3 -m pytest -q $(RESET_VIEW_BAD)/test_check_reset_view.py

r14-reset-view-synth-bad: $(ECO)/synth/rxdsp.v
	@mkdir -p $(R14)/checks
	timeout 300 python3 scripts/check_reset_view.py $< > $(R14)/checks/reset_view_synth_bad.log || test $$? -eq 1
	grep '^FAIL' $(R14)/checks/reset_view_synth_bad.log | diff $(RESET_VIEW_BAD)/expected.txt -

# PATCHED RTL, MODEL AND BENCH
# The released four-state run, the live-read cut and the settings bench run
# on release 1.4's RTL. Its model writes the cases into the copy, where its
# bench reads them. The bench also runs on release 1.3's RTL, with the same
# cases made with release 1.3's LMS arithmetic, where the checks of the
# converged equalizer and of the outputs between strobes must fail as its
# expected.txt lists.
R14_BEFORE := tests/cases/r14_before

.PHONY: r14-xprop r14-cut-read r14-settings r14-cases r14-model r14-bench r14-bench-before
r14-xprop: $(R14)/xprop/files.f
r14-cut-read: $(R14)/cut_read/files.f
r14-settings: $(R14)/settings/files.f
r14-cases: $(R14_SRC)/tests/cases/README.rst
r14-bench: r14-cases $(R14)/bench/files.f $(R14)/bench/runs.txt
r14-bench-before: $(R14)/before_cases/README.rst $(R14)/bench/before/files.f $(R14)/bench/runs.txt

$(R14)/xprop/files.f $(R14)/cut_read/files.f $(R14)/settings/files.f: $(R14)/%/files.f: $(R14_SRC)/design.json tb/xprop_tb.sv tb/cut_read_tb.sv tb/settings_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; print("\n".join(json.load(open("$(R14_SRC)/design.json"))["files"]))' >> $@
	echo tb/$*_tb.sv >> $@

$(R14_SRC)/tests/cases/README.rst: $(R14_SRC)/design.json
	python3 $(R14_SRC)/model/make_cases.py --out $(R14_SRC)/tests/cases > $(R14)/cases.log

r14-model: $(R14_SRC)/tests/cases/README.rst
	cd $(R14_SRC) && python3 -m pytest -q model

$(R14)/bench/files.f: $(R14_SRC)/design.json
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) > $@
	python3 -c 'import json; design = json.load(open("$<")); print("\n".join(design["files"] + design["bench"]["files"]))' >> $@

$(R14)/bench/runs.txt: $(R14_SRC)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(run if isinstance(run, str) else run["plusargs"] for run in json.load(open("$(R14_SRC)/tb/runs.json"))))' \
	    | sed 's/$$/ +period_ns=7.5/' > $@

$(R14)/bench/before/files.f: $(R14)/bench/files.f $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	sed 's|^$(R14_SRC)/rtl/|$(ECO_SRC)/rtl/|' $< > $@

# Release 1.4's cases made with release 1.3's LMS arithmetic, so that the
# runs on release 1.3's RTL fail on the new checks alone.
$(R14)/before_cases/README.rst: $(R14_BEFORE)/floor_cases.py $(R14_SRC)/design.json
	python3 $< --model $(R14_SRC)/model --out $(R14)/before_cases > $(R14)/before_cases.log

# SETUP AND HOLD OF EVERY RELEASED ENDPOINT
# Release 1.3 against release 1.4 on the sign-off's own slow parasitics of
# both, with the ECO's 10 ps rule.
.PHONY: r14-path-signoff r14-path-compare-bad
r14-path-signoff:
	@mkdir -p $(R14)/path
	$(MAKE) --no-print-directory eco-path-compare ECO_PATH=$(R14)/path \
	    ECO_PATH_RELEASE_ODB=$(SPARE_LAYOUT)/10_final.odb ECO_PATH_ECO_ODB=$(R14_LAYOUT)/10_final.odb \
	    ECO_PATH_RELEASE_SPEF=build/signoff/rxdsp_spare/parasitics/slow_1p08V_125C.spef \
	    ECO_PATH_ECO_SPEF=build/signoff/rxdsp_r14/parasitics/slow_1p08V_125C.spef > $(R14)/path/compare.log 2>&1 \
	    || { tail -5 $(R14)/path/compare.log; exit 1; }
	$(MAKE) --no-print-directory eco-path-check ECO_PATH=$(R14)/path \
	    | grep '^MODE\|worst setup slack\|released endpoints that lost\|requirement\|^FAIL'

r14-path-compare-bad:
	$(MAKE) --no-print-directory eco-path-compare-bad ECO_PATH=$(R14)/path

# POWER
.PHONY: r14-power-rates
r14-power-rates: $(R14_LAYOUT)/final.gds
	@mkdir -p build/signoff
	for rate in $(POWER_RATES); do \
	    case=$$rate; [ $$rate = full ] && case=workload; \
	    signoff run signoff/rxdsp_r14.toml --only power -D power_run="test=workload +case=$$case" \
	        --out build/signoff/r14_power_$$rate > build/signoff/r14_power_$$rate.log 2>&1 || exit 1; \
	    python3 scripts/power_breakdown.py build/signoff/r14_power_$$rate \
	        --json build/signoff/r14_power_$$rate/breakdown.json || exit 1; \
	done
	python3 scripts/eco_power_share.py $(R14_LAYOUT)/reports/eco_added.txt $(POWER_RATES:%=build/signoff/r14_power_%) --prefix r14

# KIT'S EXTRA DRC RULES ON RELEASE 1.4
.PHONY: r14-drc-extra
r14-drc-extra: $(R14_LAYOUT)/final.gds
	signoff run signoff/rxdsp_extra_drc.toml --only drc -j 2 -D layout=$(R14_LAYOUT) -D synth=$(R14)/synth/rxdsp.v \
	    --out build/signoff/r14_extra_drc
