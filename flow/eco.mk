BASE_BUILD = build/$(TOP)
ECO_SOURCES = design.json $(wildcard rtl/* macros/* tb/* model/*.py) $(shell find tests -type f)

.PHONY: $(REVISIONS) $(addprefix views-,$(REVISIONS))

# a revision's own checks read its build folder and leave the base stages alone
ifdef REV
FLOORPLAN_INPUTS = --floorplan $(BASE_BUILD)/scan.def --placed $(BUILD)/final.def --base $(BASE_BUILD)/final.def
FLOW_GATE_ARGS = --stages eco finish
else

# a revision with a hand edit of the base netlist (eco/REV/edit.tcl) takes it in place of the generated patch.
# The base netlist with the edit applied is proved equal to the patched RTL before the layout step runs.
eco_patch = $(or $(wildcard eco/$(1)/edit.tcl),$(2)/patch.tcl)
eco_proof = $(if $(wildcard eco/$(1)/edit.tcl),$(2)/equiv_patched/pass)
# an edit may source the edit files of other revisions (eco1 carries eco3's fix)
eco_edit_files = $(if $(wildcard eco/$(1)/edit.tcl),$(wildcard eco/*/*.tcl))

define edited_revision
$(2)/patched.v: $(addprefix $(2)/hash/,flow/eco_netlist.tcl flow/eco_apply.tcl $(wildcard eco/*/*.tcl) $(BASE_BUILD)/final.odb)
	mkdir -p $(2)/logs
	BUILD=$(2) BASE_BUILD=$(BASE_BUILD) ECO_PATCH=eco/$(1)/edit.tcl $$(LAYOUT) flow/eco_netlist.tcl 2>&1 | tee $(2)/logs/eco_netlist.log

$(2)/equiv_patched/pass: $(2)/patched.v $(2)/synth/synth.v FORCE
	$$(MAKE) --no-print-directory REV=$(1) $$@
endef

# one revision: its patched sources, their synthesis, the patch against the routed base, the change on the
# base database, fill and reports, GDS and views. Every step is keyed by the content of its inputs, the base's
# final database among them.
define revision
$(2)/hash/%: % FORCE
	@mkdir -p $$(@D)
	@sha256sum $$< | cmp -s - $$@ || sha256sum $$< > $$@

$(2)/hash/vars/eco: FORCE
	@mkdir -p $$(@D)
	@echo '$$(foreach name,$(ECO_VARS),$$(name)=$$($$(name)))' | cmp -s - $$@ || echo '$$(foreach name,$(ECO_VARS),$$(name)=$$($$(name)))' > $$@

$(2)/src/design.json: $(addprefix $(2)/hash/,scripts/eco_sources.sh $(ECO_SOURCES) eco/$(1)/rtl.patch $(wildcard eco/$(1)/bench.patch) $(shell find eco/$(1)/cases -type f 2>/dev/null))
	bash scripts/eco_sources.sh $(1) $(2)/src

# synthesis of the patched RTL with the base's script and settings
$(2)/synth/synth.v: $(2)/src/design.json FORCE
	$$(MAKE) --no-print-directory REV=$(1) synth

$(2)/patch.json: $(addprefix $(2)/hash/,scripts/eco_patch.py scripts/eco_netlist.py $(BASE_BUILD)/final.odb $(2)/synth/synth.v)
	python3 scripts/eco_patch.py --revision $(1) --base $(BASE_BUILD)/final.def --new $(2)/synth/synth.v \
		--top $$(TOP) --lef $$(LEFS) --lib $$(SLOW_LIBS) --patch $$@ --netlist $(2)/patched.v 2>&1 | tee $(2)/patch.log

$(2)/patch.tcl: $(addprefix $(2)/hash/,scripts/json_to_tcl.py $(2)/patch.json)
	python3 scripts/json_to_tcl.py $(2)/patch.json patch $$@

$(2)/routed.odb: $(addprefix $(2)/hash/,flow/eco.tcl flow/eco_apply.tcl $(common) $(wildcard $(HOOKS)/eco_repair.tcl) $(BASE_BUILD)/final.odb $(call eco_patch,$(1),$(2)) $(call eco_edit_files,$(1))) $(2)/hash/vars/eco $(call eco_proof,$(1),$(2))
	mkdir -p $(2)/logs $(2)/reports
	BUILD=$(2) BASE_BUILD=$(BASE_BUILD) ECO_PATCH=$(call eco_patch,$(1),$(2)) $$(LAYOUT) flow/eco.tcl 2>&1 | tee $(2)/logs/eco.log

$(2)/final.odb: $(addprefix $(2)/hash/,flow/finish.tcl $(common) $(2)/routed.odb) $(2)/hash/vars/eco
	BUILD=$(2) $$(LAYOUT) flow/finish.tcl 2>&1 | tee $(2)/logs/finish.log

$(2)/final.gds: $(addprefix $(2)/hash/,scripts/gds_merge.py $(2)/final.odb)
	CELL_GDS="$$(CELL_GDS)" $$(PYTHON_EXE) scripts/gds_merge.py $(2)/final.def $$@ 2>&1 | tee $(2)/logs/gds.log

$(2)/views/$$(TOP)_%.lib: $(addprefix $(2)/hash/,flow/views.tcl $(common) $(2)/final.odb)
	mkdir -p $$(@D) && BUILD=$(2) VIEW_CORNER=$$* $$(LAYOUT) flow/views.tcl 2>&1 | tee $(2)/logs/views_$$*.log

$(2)/views/$$(TOP)_%.sdc: $(addprefix $(2)/hash/,flow/views_sdc.tcl $(common) $(2)/final.odb)
	mkdir -p $$(@D) && BUILD=$(2) VIEW_MODE=$$* $$(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(2)/logs/views_$$*.log

$(2)/views/$$(TOP).gds: $(2)/final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(1): $(2)/final.gds
views-$(1): $(2)/views/$$(TOP)_slow.lib $(2)/views/$$(TOP)_fast.lib $(2)/views/$$(TOP).gds \
	$(2)/views/$$(TOP)_func.sdc $(2)/views/$$(TOP)_shift.sdc
endef

ECO_VARS = SCAN_TWINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT HOLD_MARGIN FILL_CELLS ECO_WINDOW ECO_DONT_USE
export ECO_WINDOW ECO_DONT_USE
$(foreach rev,$(REVISIONS),$(eval $(call revision,$(rev),$(BASE_BUILD)-$(rev))))
$(foreach rev,$(REVISIONS),$(if $(wildcard eco/$(rev)/edit.tcl),$(eval $(call edited_revision,$(rev),$(BASE_BUILD)-$(rev)))))
endif
