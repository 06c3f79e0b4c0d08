SIGNOFF := signoff run signoff/rcg.toml -j $(THREADS)

.PHONY: ci design-files ci-bench ci-early model-check xcheck signoff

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
signoff: $(RUN_DIR)/final.gds views final-picture
	$(SIGNOFF) --out build/signoff/rcg; \
	status=$$?; $(MAKE) own-checks own-checks-fail && exit $$status
