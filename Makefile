THREADS ?= 8
CONFIG := signoff/nishio_bnr.toml
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)

.PHONY: ci bench mutants place check early signoff clean

# sources, bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# flow through detailed placement, with its own checks
place:
	$(MAKE) -C flow dpl

check:
	$(MAKE) -C flow check check-bad

early: place
	$(SIGNOFF) --early build/flow/8_dpl.odb --out build/signoff/early

ci: mutants check early

clean:
	rm -rf build/flow build/signoff
