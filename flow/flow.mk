# LAYOUT
# The stage scripts read their inputs from these variables. RXDSP_BUILD holds
# layout/ with one database, DEF and log for each stage.
RXDSP_BUILD ?= build
RXDSP_NETLIST ?= build/synth/rxdsp.v
RXDSP_SDC ?= constraints/func.sdc
RXDSP_THREADS ?= $(THREADS)
RXDSP_ECO_PREFIX ?= eco
export RXDSP_BUILD RXDSP_NETLIST RXDSP_SDC RXDSP_THREADS RXDSP_ECO_START RXDSP_ECO_CHAINS RXDSP_ECO_PREFIX RXDSP_SPARE_START RXDSP_SPARE_CHAINS

LAYOUT := $(RXDSP_BUILD)/layout
LAYOUT_INPUTS := flow/settings.tcl $(RXDSP_SDC) $(filter-out constraints/views%.sdc,$(wildcard constraints/*.sdc)) $(SETUP)

.PHONY: layout place route gds floorplan-check floorplan-check-bad
layout: $(LAYOUT)/6_place_detail.odb floorplan-check
place: $(LAYOUT)/4_place_global.odb
route: $(LAYOUT)/9_route_detail.odb
gds: $(LAYOUT)/final.gds

# Each stage starts from the database of the one before it.
define layout_stage
$(LAYOUT)/$(1).odb: flow/$(2).tcl $(3) $(LAYOUT_INPUTS)
	@mkdir -p $(LAYOUT)/logs
	$(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(LAYOUT)/logs/$(1).log
endef

# An ECO build (RXDSP_ECO=1, see flow/eco.mk) and a spare-cell build
# (RXDSP_SPARE=1, see flow/spare.mk) start from a released routed database
# in place of the first nine stages.
ifneq ($(RXDSP_SPARE),)
$(eval $(call layout_stage,9_route_detail,spare,$(RXDSP_SPARE_START) $(RXDSP_SPARE_CHAINS) scripts/spare_columns.py))

$(LAYOUT)/reports/scan_chains.txt: $(LAYOUT)/9_route_detail.odb
else ifeq ($(RXDSP_ECO),)
$(eval $(call layout_stage,1_floorplan,floorplan,$(RXDSP_NETLIST)))
$(eval $(call layout_stage,2_pdn,pdn,$(LAYOUT)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(LAYOUT)/2_pdn.odb))
$(eval $(call layout_stage,4_place_global,place_global,$(LAYOUT)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT)/4_place_global.odb))
$(eval $(call layout_stage,6_place_detail,place_detail,$(LAYOUT)/5_scan_stitch.odb))
$(eval $(call layout_stage,7_cts,cts,$(LAYOUT)/6_place_detail.odb))
$(eval $(call layout_stage,8_route_global,route_global,$(LAYOUT)/7_cts.odb))
$(eval $(call layout_stage,9_route_detail,route_detail,$(LAYOUT)/8_route_global.odb scripts/trunk_reroute_nets.py scripts/check_trunks.py))

$(LAYOUT)/reports/scan_chains.txt: $(LAYOUT)/5_scan_stitch.odb
else
$(eval $(call layout_stage,9_route_detail,eco_edit,$(LAYOUT)/eco_netlist.v $(RXDSP_ECO_START) $(RXDSP_ECO_CHAINS) scripts/trunk_reroute_nets.py))

$(LAYOUT)/eco_netlist.v: scripts/eco_netlist.py $(RXDSP_NETLIST) $(RXDSP_ECO_CHAINS)
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py $(RXDSP_NETLIST) --chains $(RXDSP_ECO_CHAINS) --out $@ \
	    --new-flops $(LAYOUT)/eco_new_flops.txt --prefix $(RXDSP_ECO_PREFIX)

$(LAYOUT)/reports/scan_chains.txt: $(LAYOUT)/9_route_detail.odb
endif
$(eval $(call layout_stage,10_final,finish,$(LAYOUT)/9_route_detail.odb))

# GDS
# The final stage lists the LEF and GDS files and the layer set-up that the
# merge needs, so their paths are kept in flow/settings.tcl alone.
$(LAYOUT)/10_final.def $(LAYOUT)/10_final.streams: $(LAYOUT)/10_final.odb

$(LAYOUT)/final.gds: $(LAYOUT)/10_final.def $(LAYOUT)/10_final.streams scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(LAYOUT)/10_final.def --streams $(LAYOUT)/10_final.streams \
	    --top rxdsp --out $@ 2>&1 | tee $(LAYOUT)/logs/gds_merge.log

# PICTURES
# Highlights need the GUI, which runs offscreen.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init -no_splash -exit -threads 2

.PHONY: pictures
pictures: doc/images/layout.png runs/images/clock_trees.png

$(LAYOUT)/layout.png: $(LAYOUT)/10_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(PICTURE_RUN) scripts/layout_picture.tcl > $(LAYOUT)/logs/layout_picture.log 2>&1 \
	    || { tail -5 $(LAYOUT)/logs/layout_picture.log; exit 1; }

$(LAYOUT)/clock_trees.png: $(LAYOUT)/10_final.def scripts/clock_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(PICTURE_RUN) scripts/clock_picture.tcl > $(LAYOUT)/logs/clock_picture.log 2>&1 \
	    || { tail -5 $(LAYOUT)/logs/clock_picture.log; exit 1; }

# The committed copies for the README and the run records.
doc/images/layout.png: $(LAYOUT)/layout.png
	@mkdir -p $(@D)
	cp $< $@

runs/images/clock_trees.png: $(LAYOUT)/clock_trees.png
	@mkdir -p $(@D)
	cp $< $@

# FLOORPLAN CHECK
floorplan-check: $(LAYOUT)/6_place_detail.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT)/6_place_detail.def \
	    --chains $(LAYOUT)/reports/scan_chains.txt --netlist $(RXDSP_NETLIST)

# The bad case must fail with exactly the faults in its expected.txt, which
# shows that the check can.
FLOORPLAN_BAD := tests/cases/floorplan_bad
floorplan-check-bad:
	@mkdir -p $(LAYOUT)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/placed.def \
	    --chains $(FLOORPLAN_BAD)/scan_chains.txt --settings $(FLOORPLAN_BAD)/settings.tcl \
	    > $(LAYOUT)/floorplan_bad.log || test $$? -eq 1
	grep '^FAIL' $(LAYOUT)/floorplan_bad.log | diff $(FLOORPLAN_BAD)/expected.txt -

# LAYOUT CHECKS
# Clock insertion and skew over registers and SRAM clock pins, the hold-buffer
# area and the clock trunks, each on the final layout as it stands: these
# targets never rebuild it. Every bad case is made afresh from a copy of the
# final layout, and its failures, cut at the first comma, must equal its
# expected.txt.
CHECKS := $(RXDSP_BUILD)/checks
FINAL_DEF := $(LAYOUT)/10_final.def
CLOCKS_BAD := tests/cases/clocks_bad
HOLD_BAD := tests/cases/hold_bad
TRUNKS_BAD := tests/cases/trunks_bad

.PHONY: check-clocks check-clocks-bad check-hold-buffers check-hold-buffers-bad check-trunks check-trunks-bad

check-clocks:
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(FINAL_DEF) timeout 900 $(PNR_RUN) scripts/check_clocks.tcl > $(CHECKS)/clocks.log 2>&1; \
	    status=$$?; grep '^clock \|^FAIL' $(CHECKS)/clocks.log; exit $$status

# The pin is hung on the root and both nets are routed again, so the bad
# layout still extracts.
check-clocks-bad:
	@mkdir -p $(CHECKS)
	BAD_INSTANCE=u_survivor.u_surv_3.u_ram BAD_PIN=A_CLK BAD_NET=clk_sym BAD_DEF=$(CHECKS)/clocks_bad.def \
	    timeout 1800 $(PNR_RUN) $(CLOCKS_BAD)/sram_on_root.tcl > $(CHECKS)/clocks_bad_route.log 2>&1 \
	    || { tail -20 $(CHECKS)/clocks_bad_route.log; exit 1; }
	CHECK_DEF=$(CHECKS)/clocks_bad.def timeout 900 $(PNR_RUN) scripts/check_clocks.tcl > $(CHECKS)/clocks_bad.log 2>&1 \
	    || test $$? -eq 1
	grep '^FAIL' $(CHECKS)/clocks_bad.log | sed 's/,.*//' | diff $(CLOCKS_BAD)/expected.txt -

check-hold-buffers:
	timeout 300 python3 scripts/check_hold_buffers.py --def $(FINAL_DEF)

check-hold-buffers-bad:
	@mkdir -p $(CHECKS)
	timeout 300 python3 $(HOLD_BAD)/add_hold_buffers.py $(FINAL_DEF) --count 6000 --out $(CHECKS)/hold_bad.def
	timeout 300 python3 scripts/check_hold_buffers.py --def $(CHECKS)/hold_bad.def > $(CHECKS)/hold_bad.log || test $$? -eq 1
	grep '^FAIL' $(CHECKS)/hold_bad.log | sed 's/,.*//' | diff $(HOLD_BAD)/expected.txt -

check-trunks:
	timeout 300 python3 scripts/check_trunks.py --def $(FINAL_DEF)

# The final layout's own failures are taken off, so the bad case is judged by
# what its one change adds.
check-trunks-bad:
	@mkdir -p $(CHECKS)
	timeout 300 python3 $(TRUNKS_BAD)/metal3_run.py $(FINAL_DEF) --net clknet_0_clk_sym --out $(CHECKS)/trunks_bad.def
	timeout 300 python3 scripts/check_trunks.py --def $(FINAL_DEF) > $(CHECKS)/trunks.log || test $$? -eq 1
	timeout 300 python3 scripts/check_trunks.py --def $(CHECKS)/trunks_bad.def > $(CHECKS)/trunks_bad.log || test $$? -eq 1
	grep '^FAIL' $(CHECKS)/trunks_bad.log | grep -vxF -f <(grep '^FAIL' $(CHECKS)/trunks.log) \
	    | sed 's/,.*//' | diff $(TRUNKS_BAD)/expected.txt -

# ACS SLICE
# The slice is placed apart from the block, on its own constraints.
.PHONY: acs-slice
acs-slice: build/acs_slice/report.txt

build/acs_slice/report.txt: flow/acs_slice.tcl constraints/acs_slice.sdc build/acs_slice/rxdsp_acs.v
	ACS_SLICE_OUT=build/acs_slice ACS_SLICE_NETLIST=build/acs_slice/rxdsp_acs.v \
	    timeout 1800 $(PNR_RUN) flow/acs_slice.tcl 2>&1 | tee build/acs_slice/place.log
	@cat $@

# TIMING EXCEPTIONS
# Every exception line is listed with the endpoints that it matches in each
# mode, by kind, on the final layout. The bad case widens the synchronizer
# bound in a copy of crossings.sdc to every D pin, and must fail.
EXCEPTIONS_BAD := tests/cases/exceptions_bad

.PHONY: exceptions exceptions-bad

exceptions:
	@mkdir -p $(CHECKS)/exceptions
	for mode in $(MODES); do \
	    EXCEPTIONS_MODE=$$mode EXCEPTIONS_DEF=$(FINAL_DEF) EXCEPTIONS_OUT=$(CHECKS)/exceptions/$$mode.tsv \
	        timeout 900 $(PNR_RUN) scripts/exception_endpoints.tcl > $(CHECKS)/exceptions/$$mode.log 2>&1 \
	        || { tail -5 $(CHECKS)/exceptions/$$mode.log; exit 1; }; \
	done
	timeout 300 python3 scripts/exception_endpoints.py $(MODES:%=$(CHECKS)/exceptions/%.tsv) --out $(CHECKS)/exceptions.txt

exceptions-bad:
	@mkdir -p $(CHECKS)/exceptions_bad
	EXCEPTIONS_MODE=func EXCEPTIONS_DEF=$(FINAL_DEF) EXCEPTIONS_OUT=$(CHECKS)/exceptions_bad/func.tsv \
	    EXCEPTIONS_REPLACE=constraints/crossings.sdc=$(EXCEPTIONS_BAD)/crossings.sdc \
	    timeout 900 $(PNR_RUN) scripts/exception_endpoints.tcl > $(CHECKS)/exceptions_bad/func.log 2>&1 \
	    || { tail -5 $(CHECKS)/exceptions_bad/func.log; exit 1; }
	timeout 300 python3 scripts/exception_endpoints.py $(CHECKS)/exceptions_bad/func.tsv \
	    --out $(CHECKS)/exceptions_bad.txt > /dev/null || test $$? -eq 1
	grep '^FAIL' $(CHECKS)/exceptions_bad.txt | sed 's/,.*//' | diff $(EXCEPTIONS_BAD)/expected.txt -
