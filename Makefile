# Selfheal-RKE build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all help
all: help

help:
	@echo "make sim-part sim-top    run the benches in Verilator"
	@echo "make model               run the Murphi models (outside CI)"
	@echo "make part-place          partition flow through placement"
	@echo "make top-place           top flow through placement"
	@echo "make signoff             both levels to GDS, every sign-off run and own check"
	@echo "make ci                  what .ci/run runs"

# Build folders of the two levels, read by every file below
PART_WORK ?= $(CURDIR)/build/part
TOP_BUILD ?= $(CURDIR)/build/top

# Finished variant of the partition: eco2 after its two timing ECO rounds, or
# eco after the first, or base as the flow left it
PART_VARIANT ?= eco2

# Finished variant of the top: base as the flow leaves it, or eco3, eco2 or
# eco after the three, two or one rounds of the placement and routing ECO
# that finished the top with the channel-mouth scan pins
TOP_VARIANT ?= base

include $(sort $(wildcard mk/*.mk))
