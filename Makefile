# Carrier recovery block: verification, layout and sign-off
#
#   make ci          what continuous integration runs
#   make verify      sign-off checks of the RTL and its testbench (lock, design, bench, mutants)
#   make unit        unit tests of every unit, in Verilator and the four-state simulator
#   make cases       the testbench vectors from the reference model
#   make place       synthesis and layout through detailed placement
#   make signoff     every level from a clean checkout to GDS, then the full sign-off

SIGNOFF_CONFIG := signoff/carrier_recovery.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include tools/flow.mk

.PHONY: ci lock verify cases unit unit-front unit-search unit-tracking unit-axi

ci: lock verify place flow-check flow-check-negative

lock:
	signoff lock

verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/verify -j 8

cases:
	python3 model/gen_cases.py

unit: unit-front unit-search unit-tracking unit-axi

unit-front:
	$(MAKE) -C tests/unit/front

unit-search:
	$(MAKE) -C tests/unit/search

unit-tracking:
	$(MAKE) -C tests/unit/tracking

unit-axi:
	$(MAKE) -C tests/unit/axi
