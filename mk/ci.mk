# Continuous integration

.PHONY: ci ci-function ci-flow ci-early

CI_OUT := build/ci
CI_JOBS ?= 8

# Function: lock, design, bench, coverage and mutants at each level
ci-function:
	signoff run signoff/rke_part.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/part-function
	signoff run signoff/rke_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function

# Flow: the partition through placement, held to the floorplan and scan targets
ci-flow: part-check part-check-bad

# Early sign-off: the placed partition, and the top's synthesised netlist on
# views of that placed partition, with the top's floorplan held to its pin sides
ci-early: part-place
	$(MAKE) --no-print-directory top-part-views-placed
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-check top-check-bad
	signoff run signoff/rke_part.toml --early $(PART_RESULTS)/3_place.odb --out $(CI_OUT)/part-early
	signoff run signoff/rke_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top-early

ci: ci-function ci-flow ci-early
	@echo "ci: every step passed"
