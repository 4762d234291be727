THREADS ?= 8
CONFIG := signoff/nishio_bnr.toml
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)

.PHONY: ci bench mutants place check early verify verify-bad signoff ir-picture workloads-ir ir-maps ir-target ir-target-bad clean

# sources, bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# flow through detailed placement, with its own checks
place:
	$(MAKE) -C flow dpl

check:
	$(MAKE) -C flow check check-bad antenna-gds-bad

early: place
	$(SIGNOFF) --early build/flow/8_dpl.odb --out build/signoff/early

# the project's own checks, on the routed database once it exists, else the placed one
verify:
	$(MAKE) -C verify all

verify-bad:
	$(MAKE) -C verify bad

ci: mutants check early

# The whole flow from the RTL to the GDS and its hand-off views with their model check and its bad input, the
# project's own checks on the routed database with their bad inputs, then every sign-off check (SIGNOFF_FLAGS=--record
# renews runs/signoff.csv), the IR runs, and last the antenna rule on the GDS with its bad input.
signoff:
	$(MAKE) -C flow gds views picture check-views check-views-bad
	$(MAKE) -C verify all bad
	$(SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) ir-picture workloads-ir ir-target ir-target-bad
	$(MAKE) -C flow antenna-gds antenna-gds-bad

# sign-off's feed points, from the supply pins that the grid stage placed
sources:
	$(MAKE) -C flow pdn
	python3 flow/power_sources.py build/flow/6_pdn.rpt $(CONFIG)

# the static IR drop map from sign-off's node voltages, at the typical corner's 1.2 V
ir-picture:
	$(PYTHON_EXE) flow/ir_picture.py build/signoff/nishio_bnr/ir build/flow/final.def build/flow/ir.png 1.2

# Power and static IR drop of the three workloads, one sign-off run after another, each with its bench run and
# the pair of FIGUREs around its window; then a map and a table of the drops.
IR_THREADS ?= 3
DEF ?= build/flow/final.def
ir_run = -signoff run $(CONFIG) -j $(IR_THREADS) --only power,ir -D workload=$(1) -D window=$(2) --out build/signoff/ir_$(1)

workloads-ir:
	$(call ir_run,workload,stream)
	$(call ir_run,quarter,stream)
	$(call ir_run,idle,idle)
	$(MAKE) ir-maps

# the drop map of each run beside its reports, and the table of the three
ir-maps:
	$(PYTHON_EXE) verify/ir_workloads.py $(DEF) build/signoff/ir_workloads.rst \
	  build/signoff/ir_workload build/signoff/ir_quarter build/signoff/ir_idle

# the specification's IR target, 2% per rail at 1.25 times the sustained stream, scaled from the workload's run
# and the own power check's count of the macros; the bad input raises the VDD drop to 1.7%
POWER_LOG ?= build/own/final/power/power.log

ir-target:
	python3 verify/ir_target.py build/signoff/ir_workload $(POWER_LOG)

ir-target-bad:
	mkdir -p build/signoff/ir_target_bad
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  [i.update(text="1.700 % (at most 1.6), 20.40 mV") for i in r["checks"]["ir"]["items"] if i["name"] == "drop/VDD"]; \
	  json.dump(r, open(sys.argv[2], "w"))' build/signoff/ir_workload/report.json build/signoff/ir_target_bad/report.json
	python3 verify/ir_target.py build/signoff/ir_target_bad $(POWER_LOG) > build/signoff/ir_target_bad/check.log; \
	  test $$? -eq 1 && grep -qx 'over the limit on VDD' build/signoff/ir_target_bad/check.log

clean:
	rm -rf build/flow build/signoff
