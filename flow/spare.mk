# SPARE CELLS
# Release 1.3 puts spare cells into release 1.2.1's routed database. The
# spare build runs its own stage there in place of the first nine stages,
# and the finish stage, the GDS merge, the views and the layout checks of
# the release flow run in its folder unchanged.
SPARE := build/spare
SPARE_LAYOUT := $(SPARE)/layout
SPARE_MAKE = $(MAKE) --no-print-directory RXDSP_BUILD=$(SPARE) RXDSP_SPARE=1 RXDSP_NETLIST=$(ECO)/synth/rxdsp.v \
             RXDSP_SPARE_START=$(ECO_LAYOUT)/10_final.odb RXDSP_SPARE_CHAINS=$(ECO_LAYOUT)/reports/scan_chains.txt
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([^ ;]*\).*/\1/p' flow/settings.tcl)

.PHONY: spare-gds spare-views spare-picture
spare-gds: eco-gds
	$(SPARE_MAKE) gds

spare-views: spare-gds $(SPARE)/views/spare_cells.csv
	$(SPARE_MAKE) views

spare-picture: runs/images/spare_cells.png

$(SPARE_LAYOUT)/spare_cells.png: $(SPARE_LAYOUT)/10_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_MARK=$(SPARE_LAYOUT)/reports/spare_cells.txt LAYOUT_WIDTH=1400 \
	    $(PICTURE_RUN) scripts/layout_picture.tcl > $(SPARE_LAYOUT)/logs/spare_picture.log 2>&1 \
	    || { tail -5 $(SPARE_LAYOUT)/logs/spare_picture.log; exit 1; }

runs/images/spare_cells.png: $(SPARE_LAYOUT)/spare_cells.png
	cp $< $@

# REACH, AREA AND TIES
# The checks read the spare stage's final layout as it stands and never
# rebuild it. The bad case is made afresh from the final layout, whose own
# failures are taken off, so the bad case is judged by what its faults add.
# Those failures, cut at the first comma, must equal its expected.txt.
SPARE_BAD := tests/cases/spares_bad

.PHONY: spare-check spare-check-bad spare-scan-check
spare-check:
	timeout 300 python3 scripts/check_spares.py --def $(SPARE_LAYOUT)/10_final.def

spare-check-bad:
	@mkdir -p $(SPARE)/checks
	timeout 300 python3 $(SPARE_BAD)/break_spares.py $(SPARE_LAYOUT)/10_final.def --prefix $(SPARE_PREFIX) \
	    --out $(SPARE)/checks/spares_bad.def
	timeout 300 python3 scripts/check_spares.py --def $(SPARE_LAYOUT)/10_final.def \
	    > $(SPARE)/checks/spares_good.log || test $$? -eq 1
	timeout 300 python3 scripts/check_spares.py --def $(SPARE)/checks/spares_bad.def \
	    > $(SPARE)/checks/spares_bad.log || test $$? -eq 1
	grep '^FAIL' $(SPARE)/checks/spares_bad.log | grep -vxF -f <(grep '^FAIL' $(SPARE)/checks/spares_good.log) \
	    | sed 's/,.*//' | diff $(SPARE_BAD)/expected.txt -

# SCAN
# The floorplan and scan check on the final layout, with the spare flops
# listed off the chains by their prefix. The starting utilization is a
# figure of release 1.1's synthesized netlist, from which the outline was
# fixed.
spare-scan-check:
	timeout 600 python3 scripts/check_floorplan.py --def $(SPARE_LAYOUT)/10_final.def \
	    --chains $(SPARE_LAYOUT)/reports/scan_chains.txt --netlist build/synth/rxdsp.v \
	    --spare-prefix $(SPARE_PREFIX)

.PHONY: spare-scan-shift
spare-scan-shift: $(SPARE)/scan/files.f $(SPARE)/scan/lengths.txt

$(SPARE)/scan/lengths.txt: scripts/scan_lengths.py $(SPARE_LAYOUT)/10_final.odb
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(SPARE_LAYOUT)/reports/scan_chains.txt --expect 9 --out $@

$(SPARE)/scan/files.f: $(SPARE_LAYOUT)/10_final.odb tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) $(SPARE_LAYOUT)/10_final.v tb/scan_shift_tb.sv > $@

# EQUIVALENCE
# The routed netlist with the spares, proved equal to the patched RTL.
.PHONY: spare-equiv
spare-equiv: $(SPARE_LAYOUT)/10_final.odb $(ECO)/synth/rxdsp.v

# SETUP AND HOLD OF EVERY RELEASED ENDPOINT
# Release 1.2.1 against release 1.3, as for the ECO, on the sign-off's own
# slow parasitics of both, with the 5 ps rule.
SPARE_PATH_LOSS_PS := 5

.PHONY: spare-path-signoff spare-path-compare-bad
spare-path-signoff:
	@mkdir -p $(SPARE)/path
	$(MAKE) --no-print-directory eco-path-compare ECO_PATH=$(SPARE)/path ECO_PATH_LOSS_PS=$(SPARE_PATH_LOSS_PS) \
	    ECO_PATH_RELEASE_ODB=$(ECO_LAYOUT)/10_final.odb ECO_PATH_ECO_ODB=$(SPARE_LAYOUT)/10_final.odb \
	    ECO_PATH_RELEASE_SPEF=build/signoff/rxdsp_eco/parasitics/slow_1p08V_125C.spef \
	    ECO_PATH_ECO_SPEF=build/signoff/rxdsp_spare/parasitics/slow_1p08V_125C.spef > $(SPARE)/path/compare.log 2>&1 \
	    || { tail -5 $(SPARE)/path/compare.log; exit 1; }
	$(MAKE) --no-print-directory eco-path-check ECO_PATH=$(SPARE)/path ECO_PATH_LOSS_PS=$(SPARE_PATH_LOSS_PS) \
	    | grep '^MODE\|worst setup slack\|released endpoints that lost\|requirement\|^FAIL'

spare-path-compare-bad:
	$(MAKE) --no-print-directory eco-path-compare-bad ECO_PATH=$(SPARE)/path

# POWER
# The spare configuration's power at each line rate, and the share of the
# spare cells.
.PHONY: spare-power-rates
spare-power-rates: $(SPARE_LAYOUT)/final.gds
	@mkdir -p build/signoff
	for rate in $(POWER_RATES); do \
	    case=$$rate; [ $$rate = full ] && case=workload; \
	    signoff run signoff/rxdsp_spare.toml --only power -D power_run="test=workload +case=$$case" \
	        --out build/signoff/spare_power_$$rate > build/signoff/spare_power_$$rate.log 2>&1 || exit 1; \
	    python3 scripts/power_breakdown.py build/signoff/spare_power_$$rate \
	        --json build/signoff/spare_power_$$rate/breakdown.json || exit 1; \
	done
	python3 scripts/spare_power.py $(POWER_RATES:%=build/signoff/spare_power_%) --prefix $(SPARE_PREFIX)

# KIT'S EXTRA DRC RULES ON RELEASE 1.3
.PHONY: spare-drc-extra
spare-drc-extra: $(SPARE_LAYOUT)/final.gds
	signoff run signoff/rxdsp_extra_drc.toml --only drc -j 2 -D layout=$(SPARE_LAYOUT) -D synth=$(ECO)/synth/rxdsp.v \
	    --out build/signoff/spare_extra_drc

# RELEASED NETS
# Every released net keeps its wires: the start's and the final DEF's are
# compared net by net. The bad case moves one piece of one released net.
RELEASED_NETS_BAD := tests/cases/released_nets_bad

.PHONY: spare-nets-check spare-nets-check-bad
spare-nets-check:
	timeout 300 python3 scripts/check_released_nets.py $(ECO_LAYOUT)/10_final.def $(SPARE_LAYOUT)/10_final.def \
	    --prefix $(SPARE_PREFIX)

spare-nets-check-bad:
	@mkdir -p $(SPARE)/checks
	timeout 300 python3 $(RELEASED_NETS_BAD)/move_wire.py $(SPARE_LAYOUT)/10_final.def --net _000026_ \
	    --out $(SPARE)/checks/released_nets_bad.def
	timeout 300 python3 scripts/check_released_nets.py $(ECO_LAYOUT)/10_final.def $(SPARE)/checks/released_nets_bad.def \
	    --prefix $(SPARE_PREFIX) > $(SPARE)/checks/released_nets_bad.log || test $$? -eq 1
	grep '^FAIL' $(SPARE)/checks/released_nets_bad.log | sed 's/,.*//' | diff $(RELEASED_NETS_BAD)/expected.txt -

# SPARE LIST
# Every spare of release 1.3 by name, cell and centre, for the top's
# metal-only changes. It is committed with the views, and sign-off holds the
# copy equal to a fresh one.
.PHONY: spare-list
spare-list: views/spare_cells.csv

$(SPARE)/views/spare_cells.csv: $(SPARE_LAYOUT)/10_final.odb
	@mkdir -p $(@D)
	{ echo "name,cell,x_um,y_um"; tr ' ' ',' < $(SPARE_LAYOUT)/reports/spare_cells.txt; } > $@

views/spare_cells.csv: $(SPARE)/views/spare_cells.csv
	cp $< $@
