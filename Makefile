THREADS ?= 8
CONFIG := signoff/nishio_bnr.toml
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)

.PHONY: ci bench mutants place check early verify verify-bad signoff ir-picture clean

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

# the project's own checks, on the routed database once it exists, else the placed one
verify:
	$(MAKE) -C verify all

verify-bad:
	$(MAKE) -C verify bad

ci: mutants check early

# The whole flow from the RTL to the GDS and its hand-off views, the project's own checks on the routed
# database with their bad inputs, then every sign-off check.
signoff:
	$(MAKE) -C flow gds views picture
	$(MAKE) -C verify all bad
	$(SIGNOFF)
	$(MAKE) ir-picture

# the static IR drop map from sign-off's node voltages, at the typical corner's 1.2 V
ir-picture:
	$(PYTHON_EXE) flow/ir_picture.py build/signoff/nishio_bnr/ir build/flow/final.def build/flow/ir.png 1.2

clean:
	rm -rf build/flow build/signoff
