# Velvetleaf-MTP build and check targets. Run from the repository root.

SIGNOFF ?= signoff
THREADS ?= 4
OUT := build/signoff-runs

.PHONY: test ci-function ci-flow bench mutants mutants-top mutants-tile early cases-check xcheck model clean

# the test command of the README, run by CI: the function checks and the
# flow side by side, four jobs at a time
test:
	$(MAKE) -k -j 4 ci-function ci-flow

ci-function: mutants cases-check xcheck

ci-flow: check-floorplan early

# lock, design and bench (mutants once the bench passes) at both levels
bench:
	$(SIGNOFF) run signoff/mtp.toml -j $(THREADS) --only lock,design,bench --out $(OUT)/mtp.bench
	$(SIGNOFF) run signoff/mtp_tile.toml -j $(THREADS) --only lock,design,bench --out $(OUT)/mtp_tile.bench

# mutants at both levels, once the bench passes
mutants: mutants-top mutants-tile

mutants-top: bench
	$(SIGNOFF) run signoff/mtp.toml -j $(THREADS) --only mutants --out $(OUT)/mtp.mutants

mutants-tile: bench
	$(SIGNOFF) run signoff/mtp_tile.toml -j $(THREADS) --only mutants --out $(OUT)/mtp_tile.mutants

# constraints and taps of each level before routing
early: tile-gpl top-synth
	$(SIGNOFF) run signoff/mtp_tile.toml -j $(THREADS) --early $(TILE_EARLY_DB) --out $(OUT)/mtp_tile.early
	$(SIGNOFF) run signoff/mtp.toml -j $(THREADS) --early $(TOP_EARLY_NETLIST) --out $(OUT)/mtp.early

# generated test cases equal a fresh generation
cases-check:
	python3 model/gen_cases.py --check

# four-state check of the outputs after reset
xcheck:
	scripts/xcheck.sh

# Murphi models of the reference tracker (outside CI)
model:
	model/murphi/run.sh

-include flow/flow.mk

clean:
	rm -rf build/flow build/signoff-runs build/bench build/xcheck
