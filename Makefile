# Pollux-PFE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/pollux_pfe.toml

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/handoff.mk
-include model/model.mk

.PHONY: help test ci signoff clean

help:
	@echo "make test      sign-off of the lock, design, testbench, coverage and mutants (the CI test command)"
	@echo "make bench     every testbench run in the simulator"
	@echo "make model     the protocol models (outside CI)"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     floorplan, power grid and placement"
	@echo "make ci        everything that CI runs"
	@echo "make signoff   release 1.0's flow to GDS, the hold ECO on it and the full sign-off run of the ECO layout"
	@echo "make record    the layout's figures into runs/signoff.csv (after a passing sign-off run)"
	@echo "make eco-report what the ECO changed, and the hold ends under the margin by path class"
	@echo "make handoff   the views for the top in build/eco/handoff; make handoff-readings prints what they say"

# sign-off of the function group that needs only the sources
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/test

# what CI runs after the test command
ci: test ci-flow

clean:
	rm -rf build/*
