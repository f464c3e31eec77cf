SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

include flow/config.mk

# GRADE names a speed grade, today's function through the whole flow at a core clock of its own, in
# build/dingle_ed-GRADE with the settings of flow/grade_GRADE.mk. Its sources are made when the make starts,
# whenever the content of what they are made from has changed.
GRADES = 1g25
ifdef GRADE
BUILD = build/dingle_ed-$(GRADE)
DESIGN_JSON = $(BUILD)/src/design.json
include flow/grade_$(GRADE).mk
GRADE_INPUTS = scripts/grade_sources.py scripts/eco_sources.sh design.json eco/$(GRADE_REVISION)/rtl.patch \
	$(sort $(wildcard rtl/* macros/*))
GRADE_SOURCES := $(shell mkdir -p $(BUILD)/hash && cat $(GRADE_INPUTS) | sha256sum | \
	cmp -s - $(BUILD)/hash/grade_sources && echo kept || { python3 scripts/grade_sources.py $(GRADE_REVISION) \
	$(BUILD)/src $(GRADE_PERIOD_NS) >&2 && cat $(GRADE_INPUTS) | sha256sum > $(BUILD)/hash/grade_sources && echo made; })
ifeq ($(GRADE_SOURCES),)
$(error the sources of grade $(GRADE) could not be made)
endif
endif

# REV names a late-change revision, which is built and checked in a folder of its own from patched sources.
# A BUILD of build/dingle_ed-REV names it too.
ifndef GRADE
REV := $(patsubst build/dingle_ed-%,%,$(filter build/dingle_ed-%,$(BUILD)))
endif
ifdef REV
BUILD = build/dingle_ed-$(REV)
DESIGN_JSON = $(BUILD)/src/design.json
endif
BUILD ?= build/dingle_ed
DESIGN_JSON ?= design.json

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/environment.sdc constraints/crossings.sdc
SYNTH_NETLIST = $(BUILD)/synth/synth.v

# stages rerun when the content of an input changes, not its date. Each input is represented by a hash
# file that is rewritten only when the hash differs.
H = $(BUILD)/hash
stamps = $(addprefix $(H)/,$(1))
$(H)/%: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# the core clock and the repairs' aim reach every stage through the constraints and the hooks
GRADE_VARS = CORE_PERIOD CORE_SETUP_UNCERTAINTY CROSSING_BOUND REPAIR_AIM SETUP_MARGIN
define settings
$(H)/vars/$(1): FORCE
	@mkdir -p $$(@D)
	@echo '$(foreach name,$(2) $(GRADE_VARS),$(name)=$($(name)))' | cmp -s - $$@ || echo '$(foreach name,$(2) $(GRADE_VARS),$(name)=$($(name)))' > $$@
endef
$(eval $(call settings,synth,TOP SLOW_LIBS SYNTH_DONT_USE SYNTH_SDC SYNTH_EFFORT SYNTH_KEEP_UNITS CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_EXCLUDE))
$(eval $(call settings,floorplan,TOP DONT_USE SLVT_CELLS CELL_LEFS MACRO_LEFS SLOW_LIBS CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO PIN_CHANNEL QUEUE_CHANNEL WEST_STRIP EAST_STRIP TAP_DISTANCE SCAN_TWINS PIN_SOURCE))
$(eval $(call settings,scan,SCAN_TWINS SCAN_EXCLUDE))
$(eval $(call settings,grid,BUMP_PITCH MESH_STRAPS MESH_WIDTH))
$(eval $(call settings,place,PLACE_DENSITY DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call settings,stitch,SCAN_CHAINS SYNC_FIRST_STAGE))
$(eval $(call settings,clock_tree,CTS_ROOT_BUFFER CTS_BUFFERS HOLD_MARGIN DONT_USE FAST_LIBS))
$(eval $(call settings,route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT HOLD_MARGIN))
$(eval $(call settings,finish,FILL_CELLS))
$(eval $(call settings,equiv_final,THREADS))

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS DONT_USE SLVT_CELLS SCAN_TWINS TOP BUILD
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO PIN_CHANNEL QUEUE_CHANNEL WEST_STRIP EAST_STRIP
export CTS_ROOT_BUFFER CTS_BUFFERS HOLD_MARGIN ROUTING_ADJUSTMENT FILL_CELLS
export CORE_PERIOD CORE_SETUP_UNCERTAINTY CROSSING_BOUND REPAIR_AIM SETUP_MARGIN PIN_SOURCE
export TAP_DISTANCE SCAN_CHAINS SCAN_EXCLUDE SYNC_FIRST_STAGE BUMP_PITCH MESH_STRAPS MESH_WIDTH PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

include tools/tools.mk

layout = mkdir -p $(BUILD)/logs $(BUILD)/reports && $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
common = flow/common.tcl $(SDC_FILES)

.PHONY: all synth equiv floorplan scan grid global_place stitch place clock_tree global_route detail_route final gds
.PHONY: equiv-final views picture readme-picture model check-floorplan early ci signoff sram-views clean FORCE
.PHONY: check-flow-gate function function-eco3 ci-base ci-base-flow $(addprefix ci-,$(GRADES)) $(addprefix ci-function-,$(GRADES)) $(GRADES) $(addprefix views-,$(GRADES))
.PHONY: flow-gate check-clock-insertion check-slvt-share check-four-state check-scan-shift check-idle-power faults
all: views picture

synth: $(SYNTH_NETLIST)
equiv: $(BUILD)/equiv/pass
equiv-final: $(BUILD)/equiv_final/pass
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
grid: $(BUILD)/grid.odb
global_place: $(BUILD)/global_place.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.odb
clock_tree: $(BUILD)/cts.odb
global_route: $(BUILD)/groute.odb
detail_route: $(BUILD)/routed.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/$(TOP)_slow.lib $(BUILD)/views/$(TOP)_fast.lib $(BUILD)/views/$(TOP).gds \
	$(BUILD)/views/$(TOP)_func.sdc $(BUILD)/views/$(TOP)_shift.sdc
picture: $(BUILD)/placed.png

# a revision's databases come only from its late change (flow/eco.mk), so with REV set no stage below
# can rebuild them in the revision's folder
ifndef REV
$(BUILD)/floorplan.odb: $(call stamps,flow/floorplan.tcl $(common) $(SYNTH_NETLIST) $(PIN_SOURCE)) $(H)/vars/floorplan
	$(call layout,floorplan)

$(BUILD)/scan.odb: $(call stamps,flow/scan_swap.tcl $(common) $(BUILD)/floorplan.odb) $(H)/vars/scan
	$(call layout,scan_swap)

$(BUILD)/grid.odb: $(call stamps,flow/grid.tcl $(common) $(BUILD)/scan.odb) $(H)/vars/grid
	$(call layout,grid)

$(BUILD)/global_place.odb: $(call stamps,flow/global_place.tcl $(common) $(BUILD)/grid.odb) $(H)/vars/place
	$(call layout,global_place)

$(BUILD)/stitched.odb: $(call stamps,flow/scan_stitch.tcl $(common) $(BUILD)/global_place.odb) $(H)/vars/stitch
	$(call layout,scan_stitch)

$(BUILD)/placed.odb: $(call stamps,flow/detail_place.tcl $(common) $(BUILD)/stitched.odb) $(H)/vars/place
	$(call layout,detail_place)

$(BUILD)/cts.odb: $(call stamps,flow/clock_tree.tcl $(common) $(BUILD)/placed.odb) $(H)/vars/clock_tree
	$(call layout,clock_tree)

$(BUILD)/groute.odb: $(call stamps,flow/global_route.tcl $(common) $(BUILD)/cts.odb) $(H)/vars/route
	$(call layout,global_route)

$(BUILD)/routed.odb: $(call stamps,flow/detail_route.tcl $(common) $(BUILD)/groute.odb) $(H)/vars/route
	$(call layout,detail_route)

$(BUILD)/final.odb: $(call stamps,flow/finish.tcl $(common) $(BUILD)/routed.odb) $(H)/vars/finish
	$(call layout,finish)

$(BUILD)/final.gds: $(call stamps,scripts/gds_merge.py $(BUILD)/final.odb)
	CELL_GDS="$(CELL_GDS)" $(PYTHON_EXE) scripts/gds_merge.py $(BUILD)/final.def $@ 2>&1 | tee $(BUILD)/logs/gds.log

$(BUILD)/views/$(TOP)_%.lib: $(call stamps,flow/views.tcl $(common) $(BUILD)/final.odb)
	mkdir -p $(@D) && VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

$(BUILD)/views/$(TOP)_%.sdc: $(call stamps,flow/views_sdc.tcl $(common) $(BUILD)/final.odb)
	mkdir -p $(@D) && VIEW_MODE=$* $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

$(BUILD)/views/$(TOP).gds: $(BUILD)/final.gds
	mkdir -p $(@D) && cp $< $@

$(BUILD)/placed.png: $(call stamps,scripts/picture.tcl $(BUILD)/placed.odb)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE=$@ \
		openroad -exit -no_splash -threads $(THREADS) scripts/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log
endif

# test cases from the reference model, regenerated and checked against a fresh decode
model:
	python3 model/generate.py
	python3 model/generate.py --check
	for revision in $(REVISIONS); do python3 model/generate.py --revision $$revision && \
		python3 model/generate.py --revision $$revision --check; done

# the README's picture is the placed layout, scaled down and committed, and a grade's goes beside it
readme-picture: $(BUILD)/placed.png
	mkdir -p doc/images && convert $< -resize 600x doc/images/layout$(if $(GRADE),_$(GRADE)).png

# checks of a revision run on what its build left and never start the base stages in its folder
PLACED = $(if $(REV),,$(BUILD)/placed.odb)
FINAL = $(if $(REV),,$(BUILD)/final.odb)
FLOORPLAN_INPUTS = --floorplan $(BUILD)/scan.def --placed $(BUILD)/placed.def

check-floorplan: $(PLACED)
	python3 checks/check_floorplan.py $(FLOORPLAN_INPUTS) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --settings flow/config.mk

# checks of the routed design
LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-flow-gate: flow-gate

flow-gate: $(FINAL)
	python3 checks/flow_gate.py --build $(BUILD) --lef $(LEFS) $(FLOW_GATE_ARGS)

check-clock-insertion: $(FINAL)
	$(LAYOUT) checks/clock_insertion.tcl 2>&1 | tee $(BUILD)/logs/clock_insertion.log

check-slvt-share: $(FINAL)
	python3 checks/slvt_share.py --def $(BUILD)/final.def --lef $(LEFS) --slvt '$(SLVT_CELLS)'

# simulations and power
OWN_CHECKS = four_state scan_shift idle_power

# the idle-power check simulates the routed netlist for about 20 minutes, so it runs in make signoff only
CI_CHECKS = four_state scan_shift

check-four-state:
	LOG=$(BUILD)/logs/four_state.log BUILD=$(BUILD) DESIGN_JSON=$(DESIGN_JSON) bash checks/four_state.sh

# both simulate the routed netlist
check-scan-shift: $(FINAL)
	LOG=$(BUILD)/logs/scan_shift.log BUILD=$(BUILD) python3 checks/scan_shift.py

check-idle-power: $(FINAL)
	LOG=$(BUILD)/logs/idle_power.log BUILD=$(BUILD) DESIGN_JSON=$(DESIGN_JSON) python3 checks/idle_power.py

# bad inputs planted in copies under $(BUILD)/faults, each of which the named check must fail
faults: $(BUILD)/final.odb
	LAYOUT="$(LAYOUT)" LEFS="$(LEFS)" SLVT_CELLS='$(SLVT_CELLS)' bash checks/faults/plant.sh $(BUILD) $(BUILD)/faults

# late changes, each a revision of the routed base
REVISIONS = eco1 eco2 eco3

# sign-off
SIGNOFF_CONFIG = signoff/$(TOP)$(if $(GRADE),-$(GRADE)).toml

# sign-off's SRAM views, without the kit's internal power, shared by every build folder
SRAM_VIEWS = build/sram_views
sram-views: $(foreach macro,$(MACROS),$(SRAM_VIEWS)/$(macro).lib)

$(SRAM_VIEWS)/%.lib: $(LIB_DIR)/%.lib scripts/sram_power_views.tcl
	mkdir -p $(@D) && tclsh scripts/sram_power_views.tcl $< $@

STEP = checks/step.sh $(BUILD)/$@/steps

early: $(BUILD)/placed.odb sram-views
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def -j $(THREADS) --out $(BUILD)/signoff_early

# CI runs the base's chain, each grade's function checks and each grade's flow side by side, the flows at the
# thread counts of their layouts, in one tally. eco3 and the grades share their RTL, so coverage and mutants
# run on the grades alone. A grade takes its pins from the base's routed layout, so the base's flow comes
# first in its chain and the grade's flow waits for it.
CI_STEP = checks/step.sh build/$(TOP)/ci/steps

ci: sram-views
	rm -rf build/$(TOP)/ci
	$(MAKE) -j 3 ci-base $(addprefix ci-function-,$(GRADES)) $(addprefix ci-,$(GRADES))
	checks/step.sh --tally build/$(TOP)/ci/steps

ci-base-flow:
	$(CI_STEP) flow $(MAKE) final

ci-base: ci-base-flow
	$(CI_STEP) equiv-final $(MAKE) equiv-final
	$(CI_STEP) early $(MAKE) early
	$(CI_STEP) floorplan $(MAKE) check-floorplan
	$(CI_STEP) flow-gate $(MAKE) flow-gate
	$(CI_STEP) clock-insertion $(MAKE) check-clock-insertion
	$(CI_STEP) slvt-share $(MAKE) check-slvt-share
	for check in $(subst _,-,$(CI_CHECKS)); do $(CI_STEP) $$check $(MAKE) check-$$check; done
	$(CI_STEP) function $(MAKE) function
	$(CI_STEP) function-eco3 $(MAKE) function-eco3
	$(CI_STEP) model-compare python3 model/generate.py --compare
	for revision in $(REVISIONS); do $(CI_STEP) model-compare-$$revision python3 model/generate.py --revision $$revision --compare; done

$(addprefix ci-function-,$(GRADES)): ci-function-%:
	$(CI_STEP) function-$* $(MAKE) GRADE=$* function FUNCTION_CHECKS=lock,design,bench,coverage,mutants

$(addprefix ci-,$(GRADES)): ci-%: ci-base-flow
	$(CI_STEP) flow-$* $(MAKE) GRADE=$* final
	$(CI_STEP) equiv-final-$* $(MAKE) GRADE=$* equiv-final
	$(CI_STEP) early-$* $(MAKE) GRADE=$* early
	for check in floorplan flow-gate clock-insertion slvt-share $(subst _,-,$(CI_CHECKS)); do \
		$(CI_STEP) $$check-$* $(MAKE) GRADE=$* check-$$check; \
	done

# sign-off's function checks of one design
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
function: sram-views
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff_function

# the function checks of the revision for today's streams, on its patched sources. Its RTL is the grades',
# whose function checks carry coverage and mutants.
function-eco3: sram-views $(BUILD)-eco3/src/design.json
	signoff run signoff/$(TOP)-eco3.toml --only lock,design,bench -j $(THREADS) \
		--out $(BUILD)/signoff_function_eco3

# a grade from its sources to GDS, and its hand-off views
$(GRADES):
	$(MAKE) GRADE=$@ gds
$(addprefix views-,$(GRADES)): views-%:
	$(MAKE) GRADE=$* views

# a clean build of the base, the grades and each revision to GDS, sign-off of every design and every own check
# on each, in one tally. The base is built alone. Then one sign-off runs at a time, in the order of DESIGNS,
# while the grades and the revisions are laid out one after the other and the views and own checks run in two
# chains beside it. The README's release section gives each step's threads, peak memory and time, which keep
# the steps that can run at once under 38 GB and 15 cores. Thread counts are fixed, since a run repeats exactly
# only at a fixed count. The machine's available memory and free disk are logged once a minute in
# resources.tsv.
SIGNOFF_STEP = checks/step.sh $(BUILD)/signoff/steps
DESIGNS = $(TOP) $(addprefix $(TOP)-,$(GRADES) $(REVISIONS))
CHECKS = flow-gate floorplan clock-insertion slvt-share $(subst _,-,$(OWN_CHECKS))
SIGNOFF_THREADS = 8
CHECK_THREADS = 2
ECO_THREADS = 4
design_of = $(patsubst $(TOP)-%,%,$(filter $(TOP)-%,$(1)))
design_vars = $(if $(filter $(call design_of,$(1)),$(GRADES)),GRADE,REV)=$(call design_of,$(1))

# the routed proofs of the grades and of the revisions with a hand edit, each against its own RTL. The base's
# runs in CI, and sign-off proves eco2's routed netlist equal to the synthesis of its patched RTL.
ROUTED_PROOFS = $(GRADES) eco1 eco3
routed_proof = $(if $(filter $(call design_of,$(1)),$(ROUTED_PROOFS)),equiv-final)

signoff: sram-views
	rm -rf $(BUILD) $(addprefix $(BUILD)-,$(GRADES) $(REVISIONS)) build/signoff
	python3 scripts/resources.py --log $(BUILD)/signoff/resources.tsv --disk build/ -- $(MAKE) signoff-schedule
	checks/step.sh --tally $(BUILD)/signoff/steps

signoff-schedule:
	$(SIGNOFF_STEP) gds $(MAKE) gds
	$(MAKE) -j 3 signoff-run-$(TOP)-eco3 signoff-checks-$(TOP)-eco2 signoff-checks-$(TOP)-eco3

# the order of the steps: one sign-off at a time, one layout at a time, and each check chain waits for its
# design's layout. The first chain runs the base, the grade and eco2. The second (eco1, then eco3) starts once
# every design is laid out, so that no more than three steps run at once.
signoff-layout-eco1: signoff-layout-1g25
signoff-layout-eco2: signoff-layout-eco1
signoff-layout-eco3: signoff-layout-eco2
signoff-run-$(TOP)-1g25: signoff-run-$(TOP) signoff-layout-1g25
signoff-run-$(TOP)-eco1: signoff-run-$(TOP)-1g25 signoff-layout-eco1
signoff-run-$(TOP)-eco2: signoff-run-$(TOP)-eco1 signoff-layout-eco2
signoff-run-$(TOP)-eco3: signoff-run-$(TOP)-eco2 signoff-layout-eco3
signoff-checks-$(TOP)-1g25: signoff-checks-$(TOP) signoff-layout-1g25
signoff-checks-$(TOP)-eco1: signoff-layout-eco3
signoff-checks-$(TOP)-eco2: signoff-checks-$(TOP)-1g25 signoff-layout-eco2
signoff-checks-$(TOP)-eco3: signoff-checks-$(TOP)-eco1 signoff-layout-eco3

# a grade or a revision is laid out at the thread count of its recorded runs
signoff-layout-%:
	$(SIGNOFF_STEP) gds-$* $(MAKE) $* THREADS=$(ECO_THREADS)

signoff-run-%:
	$(SIGNOFF_STEP) signoff-$* signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$*

# the hand-off views come first, then the checks. The routed proof reads the design's final database and
# synthesized netlist as they stand.
signoff-checks-%:
	$(SIGNOFF_STEP) views$(if $(call design_of,$*),-$(call design_of,$*)) \
		$(MAKE) views$(if $(call design_of,$*),-$(call design_of,$*)) THREADS=$(CHECK_THREADS)
	for check in $(CHECKS); do \
		$(SIGNOFF_STEP) $$check$(if $(call design_of,$*),-$(call design_of,$*)) \
			$(MAKE) $(call design_vars,$*) THREADS=$(CHECK_THREADS) check-$$check; \
	done
	$(if $(call routed_proof,$*),$(SIGNOFF_STEP) equiv-final-$(call design_of,$*) $(MAKE) $(call design_vars,$*) \
		THREADS=$(CHECK_THREADS) -o build/$*/final.odb -o build/$*/synth/synth.v build/$*/equiv_final/pass)

clean:
	rm -rf $(BUILD)

include flow/eco.mk
