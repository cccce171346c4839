# SYN-flood admission unit: build, checks and sign-off

.DEFAULT_GOAL := ci
SHELL := /bin/bash

build:
	mkdir -p build

include flow/shard.mk
include flow/top.mk
include flow/targets.mk
include flow/flat.mk
include tools/sim.mk

.PHONY: ci model model-tests bench-shard bench-top mutants-top ci-shard ci-top signoff

# Reference model
model-tests:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Ordering models, outside CI
model:
	bash model/murphi/run.sh build/murphi

# Testbench through the sign-off command, both levels
bench-shard: | build
	signoff run signoff/syn_shard.toml -j 4 --only lock,design,bench --out build/signoff/syn_shard.bench

bench-top: | build
	signoff run signoff/syn_admit.toml -j 4 --only lock,design,bench --out build/signoff/syn_admit.bench

# Mutants over all modules, drawn at the top where every shard is tested
mutants-top: | build
	signoff run signoff/syn_admit.toml -j 4 --only mutants --out build/signoff/syn_admit.mutants

# Continuous integration
ci: | build
	python3 scripts/ci_steps.py \
		"model tests=$(MAKE) model-tests" \
		"four-state reset check=$(MAKE) xcheck-rtl" \
		"bench shard=$(MAKE) bench-shard" \
		"bench top=$(MAKE) bench-top" \
		"mutants=$(MAKE) mutants-top" \
		"shard flow to placement=$(MAKE) ci-shard" \
		"top synthesis and early sign-off=$(MAKE) ci-top"
