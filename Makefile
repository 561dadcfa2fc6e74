SHELL := /bin/bash
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all ci model xcheck signoff-fast clean

all: ci

include flow/flow.mk
include flow/scan.mk
-include scripts/checks.mk

ci:
	bash scripts/ci.sh

model:
	$(MAKE) -C model all

xcheck:
	bash scripts/xcheck.sh

# lock, design and bench of both levels
signoff-fast:
	signoff run signoff/kura_bank.toml -j $(THREADS) --only lock,design,bench --out build/signoff/fast_kura_bank
	signoff run signoff/kura_emt.toml -j $(THREADS) --only lock,design,bench --out build/signoff/fast_kura_emt

hash-pkg:
	python3 scripts/gen_hash_pkg.py

clean:
	rm -rf build/*
