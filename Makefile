FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3
BUILD := build/flow

export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(abspath flow)

# the layout stages run at one pinned thread count, since detailed routing gives a different layout at another, and the release was built at this one
LAYOUT_THREADS := 12
OPENROAD := openroad -exit -no_init -threads $(LAYOUT_THREADS)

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

.PHONY: eco-views eco-signoff drill eco-damaged all synth floorplan global place cts repair route eco finish gds views own own-damaged signoff early check ci bench mutants coverage model-tests regression directed operand-isolation proofs directed-netlist power-up clock-timing picture picture-routed clean FORCE
.SECONDARY:

all: gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
repair: $(BUILD)/repair.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco3.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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
$(BUILD)/global.sum: $(BUILD)/scan.odb flow/scripts/global.tcl flow/scripts/spares.tcl $(COMMON)
$(BUILD)/place.sum: $(BUILD)/global.odb flow/scripts/place.tcl $(COMMON)
$(BUILD)/cts.sum: $(BUILD)/place.odb flow/scripts/cts.tcl flow/scripts/restitch.tcl $(COMMON)
$(BUILD)/repair.sum: $(BUILD)/cts.odb flow/scripts/repair.tcl flow/scripts/threshold.tcl $(COMMON)
$(BUILD)/route.sum: $(BUILD)/repair.odb flow/scripts/route.tcl flow/scripts/threshold.tcl $(COMMON)
ECO_SCRIPTS := flow/scripts/eco.sh flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/threshold.tcl
$(BUILD)/eco.sum: $(BUILD)/route.odb $(ECO_SCRIPTS) $(COMMON)
$(BUILD)/eco2.sum: $(BUILD)/eco.odb $(ECO_SCRIPTS) $(COMMON)
$(BUILD)/eco3.sum: $(BUILD)/eco2.odb $(ECO_SCRIPTS) $(COMMON)
# the finish normally takes the third eco round's database; FINISH_FROM=route finishes the routed database as it stands
FINISH_FROM ?= eco3
$(BUILD)/finish.sum: $(BUILD)/$(FINISH_FROM).odb flow/scripts/finish.tcl flow/scripts/libraries.tcl

# synthesis
$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# own stages, one database each
$(BUILD)/%.odb: $(BUILD)/%.sum
	$(OPENROAD) -log $(BUILD)/$*.log flow/scripts/$*.tcl

# eco rounds on the routed database, each repairing from the extraction of the one before
# the third round is there because cells that the second round sizes up move and get new routes, which the placement
# estimates can read several picoseconds short; a round with nothing to repair keeps every wire
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	OPENROAD="$(OPENROAD)" flow/scripts/eco.sh route eco

$(BUILD)/eco2.odb: $(BUILD)/eco2.sum
	OPENROAD="$(OPENROAD)" flow/scripts/eco.sh eco eco2

$(BUILD)/eco3.odb: $(BUILD)/eco3.sum
	OPENROAD="$(OPENROAD)" flow/scripts/eco.sh eco2 eco3

$(BUILD)/final.odb: $(BUILD)/finish.sum
	FINISH_FROM=$(FINISH_FROM) $(OPENROAD) -log $(BUILD)/finish.log flow/scripts/finish.tcl

# gds from the final def, with the cells as instances; the lef paths in klayout.lyt count from the def's folder, and the fakerams have no layout, so they stay empty cells
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeram_32x46 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(ram).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/gds.sum: $(BUILD)/final.odb $(KLAYOUT_LEFS) $(CELL_GDS)
$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=chinquapin -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py

# constraints and taps on the globally placed design, as far as CI's flow must go
# no legal placement is needed, so CI runs this beside the detailed placement
early: $(BUILD)/global.odb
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
# the simulations run at low priority beside the flow, which is the longest path and mostly uses one thread
# synthesis gets a serial make, because it names two orfs steps that must not run at once
CI_SIMULATIONS := bench mutants coverage model-tests directed operand-isolation proofs
ci:
	nice -n 10 $(MAKE) --no-print-directory -j 4 --output-sync=target $(CI_SIMULATIONS) & simulations=$$!; \
	$(MAKE) --no-print-directory -j 1 synth && $(MAKE) --no-print-directory -j 2 --output-sync=target early check; flow=$$?; \
	wait $$simulations; simulations=$$?; \
	echo "ci: flow exit status $$flow, simulations exit status $$simulations"; \
	test $$flow = 0 && test $$simulations = 0

bench:
	signoff run signoff/chinquapin.toml --only lock,design,bench -j $(THREADS)

mutants:
	signoff run signoff/chinquapin.toml --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run signoff/chinquapin.toml --only coverage --out build/signoff/coverage -j $(THREADS)

regression:
	scripts/rtl_regression.sh 1 3

# directed tests on the rtl: the idle gate's bursts, register accesses and count, the list unit's sub-channel fifo,
# the sram wrappers' read register, the stream ports in a core reset and the LLR valid flop from a power-up state;
# the scan capture of the idle gate's enable runs on the final netlist
directed:
	scripts/directed_tests.sh idle_burst idle_register_access idle_count list_fifo sram_wrapper reset_ports power_up_valid

# operand isolation on the rtl's runs of the power workloads, with the rtl's assertions in force
operand-isolation:
	scripts/operand_isolation.sh build/operands rtl

# the done counter's surviving mutant proved equivalent, and the same proof failing on a damaged mutant
proofs:
	scripts/mutant_proof.sh

# the bench on the rtl from random power-up states, outside CI: it fails on the locked testbench, see runs/power_up_state.rst
power-up:
	scripts/power_up_sweep.sh random 1 300 build/power_up

directed-netlist: $(BUILD)/final.odb
	scripts/directed_tests.sh --netlist $(BUILD)/final.v --flop u_idle.gate_enable idle_gate_capture

# routed picture for runs/ and the readme, signal layers in colour
picture-routed: $(BUILD)/final.odb
	klayout -zz -r scripts/layout_picture.py -rd layout=$(BUILD)/final.def -rd png=runs/layout.png -rd style=routed

# placement picture for runs/, cells coloured by threshold voltage
picture: $(BUILD)/place.odb
	PICTURE_DB=$< PICTURE_DEF=$(BUILD)/place.def $(OPENROAD) -log $(BUILD)/picture.log scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd layout=$(BUILD)/place.def -rd png=runs/placement.png

model-tests:
	$(PYTHON) -m pytest tests/

# the project's own checks of the targets that signoff does not measure, on the final database and signoff's parasitics
SIGNOFF_OUT := build/signoff/chinquapin
own: $(BUILD)/final.gds views
	THREADS=$(THREADS) scripts/own_checks.sh $(BUILD) $(SIGNOFF_OUT)

# each own check on a damaged input, which must fail with the lines in its expected.txt
DAMAGED := $(BUILD)/own/damaged
EXPECT = scripts/expect_failure.sh tests/cases/$(1)/expected.txt $(DAMAGED)/$(1).txt
own-damaged: $(BUILD)/final.gds views
	mkdir -p $(DAMAGED)
	$(OPENROAD) -log $(DAMAGED)/start_utilization.log tests/cases/start_utilization/damage.tcl
	$(call EXPECT,start_utilization) $(PYTHON) scripts/start_utilization.py $(BUILD)/start_utilization_damaged.odb $(BUILD)/synth.v $(BUILD)/global.odb
	$(OPENROAD) -log $(DAMAGED)/start_utilization_spares.log tests/cases/start_utilization_spares/damage.tcl
	$(call EXPECT,start_utilization_spares) $(PYTHON) scripts/start_utilization.py $(BUILD)/floorplan.odb $(BUILD)/synth.v $(BUILD)/start_utilization_spares_damaged.odb
	$(OPENROAD) -log $(DAMAGED)/spare_cells.log tests/cases/spare_cells/damage.tcl
	$(call EXPECT,spare_cells) $(PYTHON) scripts/spare_cells.py $(BUILD)/spare_cells_damaged.odb $(BUILD)/global.odb
	$(OPENROAD) -log $(DAMAGED)/vt_share.log tests/cases/vt_share/damage.tcl
	$(call EXPECT,vt_share) $(PYTHON) scripts/vt_share.py $(BUILD)/vt_share_damaged.odb
	$(OPENROAD) -log $(DAMAGED)/clock_insertion.log tests/cases/clock_insertion/damage.tcl
	$(call EXPECT,clock_insertion) env CLOCK_DB=$(BUILD)/clock_insertion_damaged.odb $(OPENROAD) scripts/clock_insertion.tcl
	$(OPENROAD) -log $(DAMAGED)/xcheck.log tests/cases/xcheck/damage.tcl
	$(call EXPECT,xcheck) env XCHECK_OUT=$(DAMAGED)/xcheck scripts/xcheck.sh $(BUILD)/xcheck_damaged.v
	NETLIST=$(BUILD)/final.v DAMAGED=$(DAMAGED)/scan.v sta -no_init -exit tests/cases/scan_shift/damage.tcl > $(DAMAGED)/scan_damage.log 2>&1
	$(call EXPECT,scan_shift) scripts/scan_shift.sh $(DAMAGED)/scan.v $(DAMAGED)/scan
	tests/cases/power_ratio/damage.sh $(BUILD)/own/activity $(DAMAGED)/power
	$(call EXPECT,power_ratio) scripts/power_ratio.sh $(BUILD)/final.v $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/TT.spef $(addprefix $(DAMAGED)/power/,idle.vcd quarter.vcd workload.vcd)
	tests/cases/gated_flops/damage.sh $(BUILD)/own/activity $(DAMAGED)/gated
	cp $(BUILD)/own/activity/workload.vcd.window $(DAMAGED)/gated/
	$(call EXPECT,gated_flops) scripts/gated_flops.sh $(BUILD)/final.v $(DAMAGED)/gated/workload.vcd
	tests/cases/operand_isolation/damage.sh $(BUILD)/own/activity $(DAMAGED)/operands
	$(call EXPECT,operand_isolation) scripts/operand_isolation.sh $(DAMAGED)/operands $(DAMAGED)/operands/idle.vcd
	tests/cases/view_sdc/damage.sh $(VIEWS) $(DAMAGED)/view_sdc
	$(call EXPECT,view_sdc) scripts/view_sdc.sh $(BUILD) $(DAMAGED)/view_sdc $(SIGNOFF_OUT) $(DAMAGED)/view_sdc/work

# worst setup and hold of each clock in each mode and corner, from the view constraints and signoff's parasitics
clock-timing: views
	scripts/clock_timing.sh $(BUILD) $(VIEWS) $(SIGNOFF_OUT) $(BUILD)/own/clock_timing

# every result from the checkout: the flow to gds with its eco, the hand-off views, a whole signoff run recorded in runs/signoff.csv, and the own checks on its parasitics
signoff: $(BUILD)/final.gds views
	signoff run signoff/chinquapin.toml -j $(THREADS) --record; echo "signoff exit status $$?" > $(BUILD)/signoff_status.txt
	$(MAKE) --no-print-directory own own-damaged THREADS=$(THREADS)
	@cat $(BUILD)/signoff_status.txt
	@grep -q "status 0" $(BUILD)/signoff_status.txt

# hand-off views: lef, liberty at both corners, netlist, spef and sdc, one session a corner
# each session writes its liberty last, and the fast one follows the slow one, which also writes the corner-free views
VIEWS := $(BUILD)/views
$(BUILD)/views.sum: $(BUILD)/final.odb $(BUILD)/final.gds flow/scripts/views.tcl flow/sdc/func.sdc flow/sdc/shift.sdc
$(VIEWS)/chinquapin_slow.lib: $(BUILD)/views.sum
	VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/views_slow.log flow/scripts/views.tcl
$(VIEWS)/chinquapin_fast.lib: $(VIEWS)/chinquapin_slow.lib
	VIEW_CORNER=fast $(OPENROAD) -log $(BUILD)/views_fast.log flow/scripts/views.tcl
views: $(VIEWS)/chinquapin_fast.lib

# metal-only ECO on the released routed database: the eco's patches applied to a copy of the project, the copy's rtl synthesized,
# the edits routed with the clock wiring held, and the gds and views written from the eco's own database, all in build/eco/NAME
ECO ?= drill
ECO_BUILD := build/eco/$(ECO)
ECO_PROJECT := $(ECO_BUILD)/project
ECO_SCRIPTS_STAGE := flow/scripts/eco_stage.sh flow/scripts/eco_edit.tcl flow/scripts/eco_route.py flow/scripts/eco_finish.tcl flow/scripts/libraries.tcl $(COMMON)

$(ECO_BUILD)/project.sum: $(sort $(shell git ls-files)) $(wildcard eco/$(ECO)/*.patch)
$(ECO_BUILD)/project.stamp: $(ECO_BUILD)/project.sum
	rm -rf $(ECO_PROJECT)
	mkdir -p $(ECO_PROJECT)
	git ls-files | rsync -a --files-from=- ./ $(ECO_PROJECT)/
	for patch in $(sort $(wildcard eco/$(ECO)/*.patch)); do patch -d $(ECO_PROJECT) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -s ../../.. $(ECO_PROJECT)/build
	touch $@

$(ECO_BUILD)/synth.sum: STAMP = $(DONT_USE_CELLS)
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/project.stamp $(RTL) $(wildcard eco/$(ECO)/*.patch) flow/config.mk flow/sdc/func.sdc
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_PROJECT))/flow/config.mk \
	  WORK_HOME=$(abspath $(ECO_BUILD))/orfs NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE_CELLS)" do-yosys-canonicalize do-yosys
	cp $(abspath $(ECO_BUILD))/orfs/results/asap7/chinquapin/base/1_2_yosys.v $@

$(ECO_BUILD)/eco.sum: $(BUILD)/final.odb eco/$(ECO)/edits.tcl $(ECO_SCRIPTS_STAGE)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.sum
	BUILD_DIR=$(abspath $(ECO_BUILD)) LAYOUT_THREADS=$(LAYOUT_THREADS) flow/scripts/eco_stage.sh $(BUILD)/final.odb eco/$(ECO)/edits.tcl

$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final.odb $(KLAYOUT_LEFS) $(CELL_GDS)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sum
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) --lef-files $(KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=chinquapin -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py

ECO_VIEWS := $(ECO_BUILD)/views
$(ECO_BUILD)/views.sum: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds flow/scripts/views.tcl flow/sdc/func.sdc flow/sdc/shift.sdc
$(ECO_VIEWS)/chinquapin_slow.lib: $(ECO_BUILD)/views.sum
	BUILD_DIR=$(abspath $(ECO_BUILD)) VIEW_CORNER=slow $(OPENROAD) -log $(ECO_BUILD)/views_slow.log flow/scripts/views.tcl
$(ECO_VIEWS)/chinquapin_fast.lib: $(ECO_VIEWS)/chinquapin_slow.lib
	BUILD_DIR=$(abspath $(ECO_BUILD)) VIEW_CORNER=fast $(OPENROAD) -log $(ECO_BUILD)/views_fast.log flow/scripts/views.tcl

# the release's starting databases, which the eco's own checks read beside its final one
$(ECO_BUILD)/inputs.stamp: $(BUILD)/floorplan.odb $(BUILD)/global.odb
	ln -sf $(abspath $(BUILD))/floorplan.odb $(abspath $(BUILD))/global.odb $(ECO_BUILD)/
	touch $@

eco-views: $(ECO_VIEWS)/chinquapin_fast.lib

# a whole signoff run of the eco in its copy under the eco's configuration, then the own checks on its database
eco-signoff: $(ECO_BUILD)/synth.v $(ECO_VIEWS)/chinquapin_fast.lib $(ECO_BUILD)/inputs.stamp
	cd $(ECO_PROJECT) && signoff run signoff/chinquapin_eco.toml -D eco=$(ECO) -j $(THREADS) --record; echo "signoff exit status $$?" > $(abspath $(ECO_BUILD))/signoff_status.txt
	THREADS=$(THREADS) ECO_START=$(abspath $(BUILD))/final.odb $(ECO_PROJECT)/scripts/own_checks.sh $(abspath $(ECO_BUILD)) $(abspath build/signoff/chinquapin_eco)
	@cat $(ECO_BUILD)/signoff_status.txt
	@grep -q "status 0" $(ECO_BUILD)/signoff_status.txt

# the drill's edits and patches fit release 1.2's database and documents, so it runs in a clone of commit 72e4d2e
drill:
	$(MAKE) --no-print-directory eco-signoff ECO=drill

# the eco stage on the drill's edits with a spare flop moved to another clock net, which must fail on the held clock wiring;
# like the drill it runs in a clone of commit 72e4d2e
ECO_DAMAGED := build/eco/damaged
eco-damaged: $(BUILD)/final.odb
	rm -rf $(ECO_DAMAGED)
	mkdir -p $(ECO_DAMAGED)
	cat eco/drill/edits.tcl tests/cases/eco_clock/edits.tcl > $(ECO_DAMAGED)/edits.tcl
	scripts/expect_failure.sh tests/cases/eco_clock/expected.txt $(ECO_DAMAGED)/stage.txt \
	  env BUILD_DIR=$(abspath $(ECO_DAMAGED)) LAYOUT_THREADS=4 flow/scripts/eco_stage.sh $(BUILD)/final.odb $(ECO_DAMAGED)/edits.tcl

clean:
	rm -rf $(BUILD)
