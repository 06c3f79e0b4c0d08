SIGNOFF := signoff run signoff/rcg.toml -j $(THREADS)

.PHONY: ci ci-bench ci-early model-check xcheck signoff

# continuous integration
ci: model-check ci-bench ci-flow ci-early xcheck

model-check:
	python3 model/check_model.py

ci-bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci-bench

ci-early: ci-flow
	$(SIGNOFF) --early build/rcg/global_place.odb --out build/signoff/ci-early

xcheck:
	flow/scan/xcheck.sh build/xcheck

# full sign-off, outside continuous integration
signoff: build/rcg/final.odb
	$(SIGNOFF) --out build/signoff/rcg
