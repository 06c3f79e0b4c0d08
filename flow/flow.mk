DESIGN := rcg
KIT := $(FLOW_HOME)/platforms/asap7
export PLATFORM_VIEW := $(abspath build/platform/asap7)
export RUN_DIR ?= build/$(DESIGN)
export RTL ?= rtl/rcg_pkg.sv $(filter-out rtl/rcg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FUNC := constraints/rcg_func.sdc
export SDC_SHIFT := constraints/rcg_shift.sdc
export LANES ?= 4
export SCAN_HOOK ?= $(wildcard flow/scan/stitch.tcl)
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# Detailed routing runs alone, so it gets more threads. Its memory grows with
# the routed result more than with the thread count (42.6 GB peak at 10
# threads, four lanes; runs, four-lane rebuild), but a resumed round at 12
# reached 48.9 GB and used swap (runs, route resume), so it runs at 10.
export ROUTE_THREADS ?= 10
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
LOG = $(RUN_DIR)/logs
FLOW_TCL := flow/config.tcl flow/settings.tcl flow/setup.tcl

# A stage reruns only when the hash of its inputs changes, so touching a file
# without changing it rebuilds nothing.
define stamp
	@mkdir -p $(@D) $(LOG) $(RUN_DIR)/reports
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# platform view without the withdrawn 256x256 shape
build/platform/asap7.hash: FORCE
	$(call stamp,flow/flow.mk,$(shell cd $(KIT) && find . -type f | sort))

build/platform/asap7/.done: build/platform/asap7.hash
	rm -rf $(PLATFORM_VIEW)
	cd $(KIT) && find . -type f ! -name 'fakeram7_256x256.*' | while read -r file; do \
	  mkdir -p $(PLATFORM_VIEW)/$$(dirname $$file); \
	  ln -s $(KIT)/$$file $(PLATFORM_VIEW)/$$file; \
	done
	touch $@

# synthesis
$(RUN_DIR)/synth.hash: build/platform/asap7/.done FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/synth.abc flow/config.tcl,$(RTL) LANES=$(LANES))

$(RUN_DIR)/synth.v: $(RUN_DIR)/synth.hash
	yosys -q -l $(LOG)/synth.log -c flow/synth.tcl
	flow/checks/no_256x256.sh $@

# floorplan, macros, pins and taps
$(RUN_DIR)/floorplan.hash: $(RUN_DIR)/synth.v FORCE
	$(call stamp,$< $(FLOW_TCL) flow/floorplan.tcl flow/pins/south.txt flow/pins/north.txt,$(THREADS))

$(RUN_DIR)/floorplan.odb: $(RUN_DIR)/floorplan.hash
	$(OPENROAD) -log $(LOG)/floorplan.log flow/floorplan.tcl

# power grid
$(RUN_DIR)/pdn.hash: $(RUN_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/pdn.tcl,$(THREADS))

$(RUN_DIR)/pdn.odb: $(RUN_DIR)/pdn.hash
	$(OPENROAD) -log $(LOG)/pdn.log flow/pdn.tcl

# global placement, then the scan hook
$(RUN_DIR)/global_place.hash: $(RUN_DIR)/pdn.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/global_place.tcl $(SDC_FUNC) $(SCAN_HOOK),$(THREADS))

$(RUN_DIR)/global_place.odb: $(RUN_DIR)/global_place.hash
	$(OPENROAD) -log $(LOG)/global_place.log flow/global_place.tcl

# repair and detailed placement
$(RUN_DIR)/place.hash: $(RUN_DIR)/global_place.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/place.tcl $(SDC_FUNC),$(THREADS))

$(RUN_DIR)/place.odb: $(RUN_DIR)/place.hash
	$(OPENROAD) -log $(LOG)/place.log flow/place.tcl

# clock trees, SRAM clock pins and hold repair
$(RUN_DIR)/cts.hash: $(RUN_DIR)/place.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/tree.tcl flow/late_settings.tcl flow/cts.tcl flow/scan/order.tcl $(SDC_FUNC),$(THREADS))

$(RUN_DIR)/cts.odb: $(RUN_DIR)/cts.hash
	$(OPENROAD) -log $(LOG)/cts.log flow/cts.tcl

# scan chains as the clock tree stage reordered them
$(RUN_DIR)/scan_chains_cts.txt: $(RUN_DIR)/cts.odb
	test -s $@

# global route, with repair on its parasitics
$(RUN_DIR)/groute.hash: $(RUN_DIR)/cts.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/tree.tcl flow/late_settings.tcl flow/route_settings.tcl flow/groute.tcl $(SDC_FUNC),$(THREADS))

$(RUN_DIR)/groute.odb: $(RUN_DIR)/groute.hash
	$(OPENROAD) -log $(LOG)/groute.log flow/groute.tcl

# detailed route and fill
$(RUN_DIR)/route.hash: $(RUN_DIR)/groute.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/tree.tcl flow/late_settings.tcl flow/route_settings.tcl flow/droute.tcl flow/route_access.tcl $(SDC_FUNC),$(ROUTE_THREADS))

# Each round of the route saves its database and ends, and the next one goes
# on from it. A saved round is kept only while the stage's inputs stand. A
# resumed round that stops with DRT-1231 names a pin, whose net droute.tcl
# then strips of its wires in the next try, as it does up front with the pins
# that flow/route_access.tcl finds in the saved round. The file route_progress.stop
# ends the round after its running step, and ROUTE_UNTIL (seconds since 1970)
# does the same at a time.
# Peak memory and run time go to each round's own log.
$(RUN_DIR)/route.odb: $(RUN_DIR)/route.hash
	cmp -s $< $(RUN_DIR)/route_progress.hash || rm -f $(RUN_DIR)/route_progress.*
	cp $< $(RUN_DIR)/route_progress.hash
	rm -f $(RUN_DIR)/route_progress.stop
	for round in $$(seq 1 30); do \
	  name=route_$$(date +%m%d_%H%M); \
	  if ! /usr/bin/time -v -o $(LOG)/$$name.time $(OPENROAD_ROUTE) -log $(LOG)/$$name.log flow/droute.tcl; then \
	    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOG)/$$name.log); \
	    test -n "$$pins" && test -f $(RUN_DIR)/route_progress.odb || exit 1; \
	    echo "$$pins" >> $(RUN_DIR)/route_progress.destroy; \
	  fi; \
	  test -f $@ && break; \
	  if test -f $(RUN_DIR)/route_progress.stop; then echo "route: round saved, stopped by route_progress.stop"; exit 1; fi; \
	  if test -n "$$ROUTE_UNTIL" && test $$(date +%s) -ge "$$ROUTE_UNTIL"; then echo "route: round saved, ROUTE_UNTIL passed"; exit 1; fi; \
	done; \
	test -f $@

# last repairs on extracted parasitics, as an ECO on the routed database
# The repair (flow/eco.tcl) saves its database before the route
# (flow/eco_route.tcl), so that a stopped route reruns only itself.
$(RUN_DIR)/eco_repair.hash: $(RUN_DIR)/route.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/tree.tcl flow/late_settings.tcl flow/route_settings.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_reports.tcl flow/checks/clock_balance.tcl $(SDC_FUNC),$(THREADS))

# The clock balance check fails above 20 ps, which is what the ECO corrects,
# so only its crash stops the stage here.
$(RUN_DIR)/eco_repair.odb: $(RUN_DIR)/eco_repair.hash
	for corner in ss ff; do \
	  CORNER=$$corner CHECK_DB=$(RUN_DIR)/route.odb $(OPENROAD) -log $(LOG)/eco_balance_$$corner.log \
	    flow/checks/clock_balance.tcl > $(RUN_DIR)/reports/eco_balance_$$corner.txt; \
	  test $$? -le 1 || exit 1; \
	done
	rm -f $(RUN_DIR)/eco_route.destroy
	$(OPENROAD) -log $(LOG)/eco_extract.log flow/eco_extract.tcl
	/usr/bin/time -v -o $(LOG)/eco.time $(OPENROAD) -log $(LOG)/eco.log flow/eco.tcl

$(RUN_DIR)/eco_route.hash: $(RUN_DIR)/eco_repair.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/tree.tcl flow/late_settings.tcl flow/eco_route.tcl flow/eco_reports.tcl flow/route_access.tcl $(SDC_FUNC),$(ROUTE_THREADS))

# Each round of the ECO route saves its database (eco_route_progress.odb) and
# ends, and the next one goes on from it, as in the route stage. A saved round
# is kept only while the stage's inputs stand. A round that stops with
# DRT-1231 names a pin, whose net the next round routes anew
# (eco_route.destroy, cleared by each new repair). The file
# eco_route_progress.stop ends the round after its running step, and
# ECO_UNTIL (seconds since 1970) does the same at a time.
$(RUN_DIR)/eco_routed.odb: $(RUN_DIR)/eco_route.hash
	cmp -s $< $(RUN_DIR)/eco_route_progress.hash || rm -f $(RUN_DIR)/eco_route_progress.*
	cp $< $(RUN_DIR)/eco_route_progress.hash
	rm -f $(RUN_DIR)/eco_route_progress.stop
	for round in $$(seq 1 10); do \
	  name=eco_route_$$(date +%m%d_%H%M); \
	  if ! /usr/bin/time -v -o $(LOG)/$$name.time $(OPENROAD_ROUTE) -log $(LOG)/$$name.log flow/eco_route.tcl; then \
	    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOG)/$$name.log); \
	    test -n "$$pins" || exit 1; \
	    echo "$$pins" >> $(RUN_DIR)/eco_route.destroy; \
	  fi; \
	  test -f $@ && break; \
	  if test -f $(RUN_DIR)/eco_route_progress.stop; then echo "eco_route: round saved, stopped by eco_route_progress.stop"; exit 1; fi; \
	  if test -n "$$ECO_UNTIL" && test $$(date +%s) -ge "$$ECO_UNTIL"; then echo "eco_route: round saved, ECO_UNTIL passed"; exit 1; fi; \
	done; \
	test -f $@

# threshold-voltage swaps on the routed database, which change no wire
# (flow/eco_vt.tcl)
$(RUN_DIR)/final.hash: $(RUN_DIR)/eco_routed.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/tree.tcl flow/late_settings.tcl flow/eco_vt.tcl flow/eco_reports.tcl flow/checks/clock_balance.tcl $(SDC_FUNC),)

# The clock balance check fails above 20 ps, which this stage trims, so only
# its crash stops the stage here.
$(RUN_DIR)/final.odb: $(RUN_DIR)/final.hash
	for corner in ss ff; do \
	  CORNER=$$corner CHECK_DB=$(RUN_DIR)/eco_routed.odb $(OPENROAD) -log $(LOG)/final_balance_$$corner.log \
	    flow/checks/clock_balance.tcl > $(RUN_DIR)/reports/final_balance_$$corner.txt; \
	  test $$? -le 1 || exit 1; \
	done
	ECO_VT_INPUT=eco_routed ECO_VT_OUTPUT=final $(OPENROAD) -log $(LOG)/eco_vt.log flow/eco_vt.tcl

# placement reports and picture
$(RUN_DIR)/report.hash: $(RUN_DIR)/place.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/report.tcl flow/picture.tcl $(SDC_FUNC),$(THREADS))

$(RUN_DIR)/reports/place.txt: $(RUN_DIR)/report.hash
	$(OPENROAD) -log $(LOG)/report.log flow/report.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -log $(LOG)/picture.log flow/picture.tcl
	convert $(RUN_DIR)/place_full.png -resize 1000x -colors 16 $(RUN_DIR)/place.png
	rm $(RUN_DIR)/place_full.png

synth: $(RUN_DIR)/synth.v
floorplan: $(RUN_DIR)/pdn.odb
place: $(RUN_DIR)/reports/place.txt
cts: $(RUN_DIR)/cts.odb
groute: $(RUN_DIR)/groute.odb
route: $(RUN_DIR)/route.odb
eco-repair: $(RUN_DIR)/eco_repair.odb
final: $(RUN_DIR)/final.odb

ci-flow: $(RUN_DIR)/global_place.odb
	$(OPENROAD) -log $(LOG)/check_floorplan.log flow/checks/floorplan.tcl
	flow/checks/no_256x256.sh $(RUN_DIR)/synth.v

clean-flow:
	rm -rf $(RUN_DIR) build/platform
