SIGNOFF := signoff run signoff/rcg.toml -j $(THREADS)

.PHONY: ci design-files ci-bench ci-early model-check xcheck signoff power-sources

# continuous integration
ci: design-files model-check ci-bench ci-flow ci-early xcheck

# design.json must name every RTL file, package first
design-files:
	python3 -c 'import glob, json, sys; named = json.load(open("design.json"))["files"]; found = ["rtl/rcg_pkg.sv"] + sorted(set(glob.glob("rtl/*.sv")) - {"rtl/rcg_pkg.sv"}); sys.exit(0 if named == found else "design.json files differ from rtl/*.sv: " + " ".join(sorted(set(named) ^ set(found))))'

model-check:
	python3 model/check_model.py

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

ci-early: ci-flow
	$(SIGNOFF) --early $(RUN_DIR)/global_place.odb --out build/signoff/ci-early

xcheck:
	flow/scan/xcheck.sh build/xcheck

# full sign-off, outside continuous integration
# STAGE=route judges the routed database before its ECO.
STAGE ?= final
STAGE_CHECKS := $(if $(filter final,$(STAGE)),,FINAL_ODB=$(RUN_DIR)/$(STAGE).odb FINAL_GDS=$(RUN_DIR)/$(STAGE).gds FINAL_V=$(RUN_DIR)/$(STAGE).v)
signoff: $(RUN_DIR)/$(STAGE).gds $(RUN_DIR)/$(STAGE).png views $(if $(filter final,$(STAGE)),,$(RUN_DIR)/$(STAGE).v)
	$(SIGNOFF) -D stage=$(STAGE) --out build/signoff/rcg; \
	status=$$?; $(MAKE) own-checks own-checks-fail $(STAGE_CHECKS) && exit $$status

# feed points of sign-off's drop analysis, committed, which move with the
# power grid whenever the outline changes
power-sources: $(RUN_DIR)/pdn.odb
	SOURCES=signoff/rcg_sources.toml $(OPENROAD) -log $(LOG)/power_sources.log flow/power/sources.tcl

# netlist of the routed database, for the own checks with STAGE=route
$(RUN_DIR)/route.v: $(RUN_DIR)/route.odb flow/netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) -log $(LOG)/netlist_route.log flow/netlist.tcl
