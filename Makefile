# SYN-flood admission unit: build, checks and sign-off

.DEFAULT_GOAL := ci
SHELL := /bin/bash

build:
	mkdir -p build

include flow/shard.mk
include flow/top.mk
include flow/targets.mk
include flow/flat.mk
include flow/eco.mk
include flow/handoff.mk
include tools/sim.mk

.PHONY: ci model model-tests bench-shard bench-top mutants-top ci-shard ci-top signoff

# Reference model
model-tests:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Ordering models, outside CI
model:
	bash model/murphi/run.sh build/murphi

# Testbench and its coverage through the sign-off command, both levels
bench-shard: | build
	signoff run signoff/syn_shard.toml -j 4 --only lock,design,bench,coverage --out build/signoff/syn_shard.bench

bench-top: | build
	signoff run signoff/syn_admit.toml -j 4 --only lock,design,bench,coverage --out build/signoff/syn_admit.bench

# Mutants over all modules, drawn at the top where every shard is tested
mutants-top: | build
	signoff run signoff/syn_admit.toml -j 4 --only mutants --out build/signoff/syn_admit.mutants

# Sign-off of both levels, from the committed files to GDS, then of the
# kit-update ECO
# The shard is built and judged whole first, because the top's levels
# check needs the shard's run on the same GDS. The project's own checks of
# the final netlists and layouts follow. The frozen layouts are then
# copied, and the ECO is applied and judged the same way. Every step runs,
# and any failure fails the target. SIGNOFF_FLAGS goes to each of the four
# sign-off runs: "--record" has them write their figures to
# runs/signoff.csv. The sign-off command refuses "--release" together with
# "--record", so the release runs are made on their own afterwards.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

signoff: | build
	python3 scripts/ci_steps.py \
		"shard layout=$(MAKE) gds views" \
		"limit check case=$(MAKE) check-limits-case" \
		"shard sign-off=signoff run signoff/syn_shard.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/syn_shard" \
		"top layout=$(MAKE) top-gds" \
		"top feed points=$(MAKE) check-power-sources" \
		"top sign-off=signoff run signoff/syn_admit.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/syn_admit" \
		"flat timing=$(MAKE) flat-timing" \
		"targets=$(MAKE) check-targets-shard check-targets-top" \
		"scan shift=$(MAKE) scan-shift-shard scan-shift-top CHECK_STAGE=final" \
		"four-state reset check of the netlists=$(MAKE) xcheck-shard-netlist xcheck-top-netlist CHECK_STAGE=final" \
		"freeze=$(MAKE) freeze" \
		"kit update=$(MAKE) eco eco-checks" \
		"ECO layouts=$(MAKE) eco-layouts" \
		"ECO origins and banned cells=$(MAKE) check-eco-origins check-banned-cells" \
		"shard ECO sign-off=signoff run signoff/syn_shard_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/syn_shard_eco" \
		"top ECO sign-off=signoff run signoff/syn_admit_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/syn_admit_eco" \
		"ECO flat timing=$(MAKE) eco-flat-timing" \
		"ECO targets=$(MAKE) eco-check-targets" \
		"ECO scan shift and four-state reset check=$(MAKE) eco-netlist-checks" \
		"hand-off sets=$(MAKE) handoff"

# Continuous integration
ci: | build
	python3 scripts/ci_steps.py \
		"model tests=$(MAKE) model-tests" \
		"four-state reset check=$(MAKE) xcheck-rtl" \
		"bench and coverage, shard=$(MAKE) bench-shard" \
		"bench and coverage, top=$(MAKE) bench-top" \
		"mutants=$(MAKE) mutants-top" \
		"shard flow to placement=$(MAKE) ci-shard" \
		"top synthesis and early sign-off=$(MAKE) ci-top"
