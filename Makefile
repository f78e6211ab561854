FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3
BUILD := build/flow

export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(abspath flow)

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# the platform sets DONT_USE_CELLS itself, so it only takes effect on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(BUILD_DIR)/orfs \
  NUM_CORES=$(THREADS) \
  "DONT_USE_CELLS=$(DONT_USE_CELLS)"
ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/chinquapin/base

RTL := $(sort $(wildcard rtl/*.sv))
COMMON := flow/scripts/libraries.tcl flow/scripts/constraints.tcl flow/sdc/func.sdc

.PHONY: all synth floorplan global place cts early check ci bench mutants coverage model-tests regression picture clean FORCE
.SECONDARY:

all: cts

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb

# content stamps: each is rewritten only when the hash of its inputs changes, so make's date test follows content
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAMP)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.sum: STAMP = $(DONT_USE_CELLS)
$(BUILD)/synth.sum: $(RTL) flow/config.mk flow/sdc/func.sdc
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/scripts/floorplan.tcl $(COMMON)
$(BUILD)/grid.sum: $(BUILD)/floorplan.odb flow/scripts/grid.tcl flow/scripts/libraries.tcl
$(BUILD)/scan.sum: $(BUILD)/grid.odb flow/scripts/scan.tcl flow/scripts/libraries.tcl
$(BUILD)/global.sum: $(BUILD)/scan.odb flow/scripts/global.tcl $(COMMON)
$(BUILD)/place.sum: $(BUILD)/global.odb flow/scripts/place.tcl $(COMMON)
$(BUILD)/cts.sum: $(BUILD)/place.odb flow/scripts/cts.tcl $(COMMON)

# synthesis
$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# own stages, one database each
$(BUILD)/%.odb: $(BUILD)/%.sum
	$(OPENROAD) -log $(BUILD)/$*.log flow/scripts/$*.tcl

# constraints and taps on the placed design
early: $(BUILD)/place.odb
	signoff run signoff/chinquapin.toml --early $< --out build/signoff/early -j $(THREADS)

# floorplan and scan targets, then the same check on a damaged copy, which must fail on each damage
check: $(BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $<
	$(OPENROAD) -log $(BUILD)/damaged.log tests/cases/check_floorplan/damage.tcl
	! $(PYTHON) scripts/check_floorplan.py $(BUILD)/damaged.odb > $(BUILD)/damaged.txt
	@while read -r line; do \
	  grep -qF "$$line" $(BUILD)/damaged.txt || { echo "check_floorplan missed: $$line"; exit 1; }; \
	done < tests/cases/check_floorplan/expected.txt
	@echo "check_floorplan failed the damaged copy on every expected item"

# what CI runs, best with make -k so that one failure does not hide the others
ci: bench mutants coverage model-tests early check

bench:
	signoff run signoff/chinquapin.toml --only lock,design,bench -j $(THREADS)

mutants:
	signoff run signoff/chinquapin.toml --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run signoff/chinquapin.toml --only coverage --out build/signoff/coverage -j $(THREADS)

regression:
	scripts/rtl_regression.sh 1 3

# placement picture for runs/, cells coloured by threshold voltage
picture: $(BUILD)/place.odb
	PICTURE_DB=$< PICTURE_DEF=$(BUILD)/place.def $(OPENROAD) -log $(BUILD)/picture.log scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd layout=$(BUILD)/place.def -rd png=runs/placement.png

model-tests:
	$(PYTHON) -m pytest tests/

clean:
	rm -rf $(BUILD)
