SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
# the committed seed first, then three others
SEEDS ?= 3 1 2 4

.PHONY: test release model lint model-lib model-tests unit-tests top-tests synth crossing-plant mutation \
        occlusion top-full ooc pnr bitstream coverage netlist-smoke four-state crossings \
        crossing-plant-routed clean

test: lint model-tests unit-tests top-tests synth crossing-plant mutation
	@echo "make test: all checks passed"

lint:
	flow/lint.sh $(BUILD)/lint

# built once ahead of the tests that link it, so parallel scripts find it current
model-lib:
	$(MAKE) -C model BUILD=$(CURDIR)/$(BUILD)/model

model-tests: model-lib
	tests/model/run.sh

unit-tests: model-lib
	tests/unit/run_all.sh

top-tests: model-lib
	tests/top/run.sh --view both

# the crossing structure of the synthesized netlist, without delays, and a
# bitstream of the design's own I/O cells on every pin of the plan
synth:
	flow/synth_top.sh $(BUILD)/synth
	flow/crossing_report.py --netlist $(BUILD)/synth > $(BUILD)/synth/crossings.txt || { tail -5 $(BUILD)/synth/crossings.txt; exit 1; }
	grep "crossing registers" $(BUILD)/synth/crossings.txt
	flow/io_pack.sh $(BUILD)/io_pack $(BUILD)/synth/io_cells.txt

# a raw level planted in the display and in core control, which the report must reject
crossing-plant:
	tests/crossings/plant.sh $(BUILD)/crossing_plant

mutation:
	tests/mutation/run.py

model:
	murphi/run.sh

# the bitstream and the routed crossing report read the seed that pnr chose
release: occlusion top-full ooc pnr coverage netlist-smoke four-state crossing-plant-routed
	$(MAKE) bitstream crossings
	@echo "make release: all full-size runs passed"

occlusion: model-lib
	tests/cases/occlusion_figures.py --build $(BUILD)/occlusion

# the full-size run of every sequence, the full-length rate run among them
top-full: model-lib
	tests/top/run.sh --view both --full-size

ooc:
	flow/ooc_units.sh $(BUILD)/ooc

pnr:
	flow/pnr_seeds.sh $(BUILD)/pnr $(SEEDS)

bitstream:
	flow/pack_bitstream.sh $(BUILD)/pnr

coverage: model-lib
	tests/top/coverage.sh $(BUILD)/coverage

netlist-smoke: model-lib
	tests/netlist/run.sh $(BUILD)/netlist

four-state:
	tests/four_state/run.sh $(BUILD)/four_state

crossings:
	flow/crossing_report.py $(BUILD)/pnr

crossing-plant-routed:
	tests/crossings/plant.sh $(BUILD)/crossing_plant_routed --routed $(firstword $(SEEDS))

clean:
	rm -rf $(BUILD)/*
