# Velvetleaf-MTP build and check targets. Run from the repository root.

SIGNOFF ?= signoff
THREADS ?= 4
OUT := build/signoff-runs

.PHONY: test ci-function ci-flow bench mutants mutants-top mutants-tile coverage coverage-top coverage-tile early cases-check xcheck scan-shift model clean

# the test command of the README, run by CI: the function checks and the
# flow side by side, four jobs at a time
test:
	$(MAKE) -k -j 4 ci-function ci-flow

ci-function: mutants coverage cases-check xcheck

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

# line and branch coverage at both levels, once the bench passes
coverage: coverage-top coverage-tile

coverage-top: bench
	$(SIGNOFF) run signoff/mtp.toml -j $(THREADS) --only coverage --out $(OUT)/mtp.coverage

coverage-tile: bench
	$(SIGNOFF) run signoff/mtp_tile.toml -j $(THREADS) --only coverage --out $(OUT)/mtp_tile.coverage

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

# scan shift through every chain of the final netlists at both levels
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

scan-shift:
	scripts/scan_shift.py --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST)

# Murphi models of the reference tracker (outside CI)
model:
	model/murphi/run.sh

-include flow/flow.mk

# Full sign-off from a clean checkout: both levels rebuilt to GDS, the
# sign-off command at each level, then the project's own checks. Runs for
# hours, outside CI; -k lets every check report.
.PHONY: signoff signoff-tile signoff-top own-checks handoff
signoff:
	$(MAKE) -k signoff-tile signoff-top own-checks

signoff-tile: tile-views
	$(SIGNOFF) run signoff/mtp_tile.toml -j $(THREADS) --out $(OUT)/mtp_tile.full

signoff-top: top-final signoff-tile
	$(SIGNOFF) run signoff/mtp.toml -j $(THREADS) --out $(OUT)/mtp.full

own-checks: scan-shift flat-timing check-final xcheck
	scripts/ir_total.py --tile $(OUT)/mtp_tile.full --top $(OUT)/mtp.full

# Hand-off views of both levels
HANDOFF := build/handoff
handoff: tile-views top-final
	mkdir -p $(HANDOFF)/mtp_tile $(HANDOFF)/mtp
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_LEF) \
	  $(TILE_RESULTS)/mtp_tile_slow.lib $(TILE_RESULTS)/mtp_tile_typical.lib $(TILE_RESULTS)/mtp_tile_fast.lib \
	  flow/sdc/mtp_tile.sdc $(HANDOFF)/mtp_tile/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef flow/sdc/mtp.sdc $(HANDOFF)/mtp/

clean:
	rm -rf build/flow build/signoff-runs build/bench build/xcheck build/scan build/handoff
