# own checks of the targets that the signoff command does not measure
CHECKS_DIR := build/checks
BAD_DIR := $(CHECKS_DIR)/bad
FINAL_ODB ?= $(RUN_DIR)/final.odb
FINAL_V ?= $(RUN_DIR)/final.v
FINAL_GDS ?= $(RUN_DIR)/final.gds
FLOORPLAN_ODB ?= $(RUN_DIR)/floorplan.odb
SCAN_CHAINS ?= $(RUN_DIR)/scan_chains_cts.txt

OWN_CHECKS := utilization vt-mix clocks-ss clocks-ff floorplan no-256x256 shift xcheck

.PHONY: own-checks own-checks-fail $(addprefix own-check-,$(OWN_CHECKS)) $(addprefix own-fail-,$(OWN_CHECKS))

own-checks: $(addprefix own-check-,$(OWN_CHECKS))

own-check-utilization: $(FLOORPLAN_ODB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$< $(OPENROAD) -log $(CHECKS_DIR)/utilization.log flow/checks/utilization.tcl

own-check-vt-mix: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$< $(OPENROAD) -log $(CHECKS_DIR)/vt_mix.log flow/checks/vt_mix.tcl

own-check-clocks-ss own-check-clocks-ff: own-check-clocks-%: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	CORNER=$* CHECK_DB=$< $(OPENROAD) -log $(CHECKS_DIR)/clock_balance_$*.log flow/checks/clock_balance.tcl

own-check-floorplan: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$< $(OPENROAD) -log $(CHECKS_DIR)/floorplan.log flow/checks/floorplan.tcl

own-check-no-256x256: $(FINAL_V) $(FINAL_GDS)
	flow/checks/no_256x256.sh $^

own-check-shift: $(FINAL_V) $(SCAN_CHAINS)
	flow/scan/shift_sim.sh $^ $(CHECKS_DIR)/shift

own-check-xcheck:
	flow/scan/xcheck.sh $(CHECKS_DIR)/xcheck

# bad inputs, each with one planted fault
$(BAD_DIR)/%.odb: $(FINAL_ODB) flow/checks/plant_fault.tcl
	@mkdir -p $(@D)
	FAULT=$* FAULT_OUT=$@ CHECK_DB=$< $(OPENROAD) -log $(BAD_DIR)/plant_$*.log flow/checks/plant_fault.tcl

$(BAD_DIR)/utilization.odb: $(FLOORPLAN_ODB) flow/checks/plant_fault.tcl
	@mkdir -p $(@D)
	FAULT=utilization FAULT_OUT=$@ CHECK_DB=$< $(OPENROAD) -log $(BAD_DIR)/plant_utilization.log flow/checks/plant_fault.tcl

$(BAD_DIR)/chain.v: $(FINAL_ODB) $(SCAN_CHAINS) flow/checks/plant_fault.tcl
	@mkdir -p $(@D)
	FAULT=chain FAULT_OUT=$@ SCAN_CHAINS=$(SCAN_CHAINS) CHECK_DB=$< $(OPENROAD) -log $(BAD_DIR)/plant_chain.log flow/checks/plant_fault.tcl

$(BAD_DIR)/withdrawn.v: $(FINAL_V)
	@mkdir -p $(@D)
	sed '0,/^ *fakeram_256x128 /s//  fakeram7_256x256 /' $< > $@

# the register file with the read channel's valid register left out of reset
$(BAD_DIR)/rcg_regs.sv: rtl/rcg_regs.sv
	@mkdir -p $(@D)
	sed '0,/rvalid_q <= 1.b0;/{//d}' $< > $@
	! cmp -s $< $@

$(BAD_DIR)/withdrawn.gds: $(FINAL_GDS) flow/checks/plant_gds.py
	@mkdir -p $(@D)
	$${PYTHON_EXE:-python3} flow/checks/plant_gds.py $< $@

# A check passes its bad input only by failing with its own message, so a
# crash or a missing file does not count.
# $(1) names the log, $(2) is the text that the failure prints, $(3) runs the check
define must_fail
	@if $(3) > $(BAD_DIR)/$(1).log 2>&1; then echo "$(1): passed on a bad input"; exit 1; fi
	@grep -F -q '$(2)' $(BAD_DIR)/$(1).log || { echo "$(1): failed without '$(2)'"; tail -5 $(BAD_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -F -m 1 '$(2)' $(BAD_DIR)/$(1).log)"
endef

own-checks-fail: $(addprefix own-fail-,$(OWN_CHECKS))

own-fail-utilization: $(BAD_DIR)/utilization.odb
	$(call must_fail,utilization,utilization FAIL,CHECK_DB=$< $(OPENROAD) flow/checks/utilization.tcl)

own-fail-vt-mix: $(BAD_DIR)/slvt.odb
	$(call must_fail,vt_mix,vt mix FAIL,CHECK_DB=$< $(OPENROAD) flow/checks/vt_mix.tcl)

own-fail-clocks-ss own-fail-clocks-ff: own-fail-clocks-%: $(BAD_DIR)/skew.odb
	$(call must_fail,clock_balance_$*,clock balance FAIL,CORNER=$* CHECK_DB=$< $(OPENROAD) flow/checks/clock_balance.tcl)

own-fail-floorplan: $(BAD_DIR)/pins.odb
	$(call must_fail,floorplan,FAIL irq is on the east edge,CHECK_DB=$< $(OPENROAD) flow/checks/floorplan.tcl)

own-fail-no-256x256: $(BAD_DIR)/withdrawn.v $(BAD_DIR)/withdrawn.gds
	$(call must_fail,no_256x256_netlist,256x256 cells found,flow/checks/no_256x256.sh $(BAD_DIR)/withdrawn.v)
	$(call must_fail,no_256x256_name,named for the withdrawn shape,flow/checks/no_256x256.sh $(BAD_DIR)/withdrawn.gds)
	$(call must_fail,no_256x256_footprint,the withdrawn footprint,flow/checks/no_256x256.sh $(BAD_DIR)/withdrawn.gds)

own-fail-shift: $(BAD_DIR)/chain.v $(SCAN_CHAINS)
	$(call must_fail,shift,SHIFT FAIL,flow/scan/shift_sim.sh $^ $(BAD_DIR)/shift)

own-fail-xcheck: $(BAD_DIR)/rcg_regs.sv
	$(call must_fail,xcheck,XCHECK FAIL,flow/scan/xcheck.sh $(BAD_DIR)/xcheck $(filter-out rtl/rcg_regs.sv,$(RTL)) $<)

# the abstract and the pin tables on bad inputs, each built from the views of
# the final database
.PHONY: views-fail

$(BAD_DIR)/abstract_pin.lef: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(@D)
	awk '/^  PIN det_data\[5\]$$/ { skip = 1 } !skip { print } /^  END det_data\[5\]$$/ { skip = 0 }' $< > $@
	! cmp -s $< $@

$(BAD_DIR)/abstract_obstruction.lef: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(@D)
	awk '/^  OBS/ { obstructions = 1 } obstructions && /^    LAYER M6 ;/ { getline; next } { print }' $< > $@
	! cmp -s $< $@

# det_data[0] and det_data[1] swapped
$(BAD_DIR)/south.txt: flow/pins/south.txt
	@mkdir -p $(@D)
	sed '/^det_data\[0\]$$/{h;d};/^det_data\[1\]$$/G' $< > $@
	! cmp -s $< $@

views-fail: $(BAD_DIR)/abstract_pin.lef $(BAD_DIR)/abstract_obstruction.lef $(BAD_DIR)/south.txt
	$(call must_fail,abstract_pin,det_data[5] is a port of the database but no pin of the abstract,$(ODB_PYTHON) flow/checks/abstract.py $(FINAL_ODB) $(BAD_DIR)/abstract_pin.lef)
	$(call must_fail,abstract_obstruction,M6 carries,$(ODB_PYTHON) flow/checks/abstract.py $(FINAL_ODB) $(BAD_DIR)/abstract_obstruction.lef)
	$(call must_fail,pin_order,south edge differs from $(BAD_DIR)/south.txt,$(ODB_PYTHON) flow/pins/tables.py $(FINAL_ODB) $(VIEWS)/$(DESIGN).lef $(BAD_DIR)/south.txt flow/pins/north.txt $(BAD_DIR))
