THREADS ?= 8

# layout stages take OpenROAD scripts
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
export HOOKS = tools/hooks

# synthesis
$(SYNTH_NETLIST): $(call stamps,tools/synth.tcl $(SYNTH_SDC) constraints/environment.sdc constraints/crossings.sdc $(RTL_FILES)) $(H)/vars/synth
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_KEEP_UNITS="$(SYNTH_KEEP_UNITS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	CLOCK_GATE_EXCLUDE="$(CLOCK_GATE_EXCLUDE)" TOP=$(TOP) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl $(RTL_FILES) 2>&1 | tee $(@D)/synth.log

# equivalence of the synthesized netlist with the RTL
# the checker refuses inputs reached through a link and inputs in its own folder, so the job runs in the
# real build folder with its inputs one level down.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv
$(BUILD)/equiv/pass: $(SYNTH_NETLIST) $(call stamps,tools/equiv.yaml)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/lib
	for library in $(SLOW_LIBS); do zcat -f $$library > $(EQUIV_DIR)/lib/$$(basename $$library .gz); done
	gatesyn ref --top $(TOP) $(foreach library,$(SLOW_LIBS),--lib $(library)) -o $(EQUIV_DIR)/ref/ref.v \
		--findings $(EQUIV_DIR)/ref/findings.txt $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/net/synth.v
	cp -r $(dir $(SYNTH_NETLIST))hints $(EQUIV_DIR)/net/hints
	{ cat tools/equiv.yaml; echo "liberty_files: [$$(cd $(EQUIV_DIR) && ls lib/* | paste -sd, -)]"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml 2>&1 | tee equiv.log
	touch $@

# equivalence of the routed netlist with the RTL, in functional mode with the scan outputs left out
$(BUILD)/equiv_final/pass: $(BUILD)/final.odb $(SYNTH_NETLIST) $(call stamps,tools/equiv_final.yaml tools/strip_ports.py) $(H)/vars/equiv_final
	rm -rf $(EQUIV_DIR)_final && mkdir -p $(EQUIV_DIR)_final/ref $(EQUIV_DIR)_final/net $(EQUIV_DIR)_final/lib
	for library in $(SLOW_LIBS); do zcat -f $$library > $(EQUIV_DIR)_final/lib/$$(basename $$library .gz); done
	gatesyn ref --top $(TOP) $(foreach library,$(SLOW_LIBS),--lib $(library)) -o $(EQUIV_DIR)_final/ref/ref.v \
		--remove-port scan_out --findings $(EQUIV_DIR)_final/ref/findings.txt $(RTL_FILES)
	python3 tools/strip_ports.py $(BUILD)/final.v $(EQUIV_DIR)_final/net/final.v scan_out
	cp -r $(dir $(SYNTH_NETLIST))hints $(EQUIV_DIR)_final/net/hints
	{ cat tools/equiv_final.yaml; echo "threads: $(THREADS)"; \
		echo "liberty_files: [$$(cd $(EQUIV_DIR)_final && ls lib/* | paste -sd, -)]"; } > $(EQUIV_DIR)_final/job.yaml
	cd $(EQUIV_DIR)_final && eqcheck --config job.yaml 2>&1 | tee equiv.log
	mkdir -p $(@D) && touch $@

# equivalence of a late change's patched routed netlist with the revision's RTL, in functional mode as above.
# Both synthesis hint folders are given, since the patched netlist is the base's with the revision's logic in it.
ECO_BASE ?= build/dingle_ed
$(BUILD)/equiv_patched/pass: $(BUILD)/patched.v $(SYNTH_NETLIST) $(call stamps,tools/eco_equiv.yaml tools/strip_ports.py)
	rm -rf $(EQUIV_DIR)_patched && mkdir -p $(EQUIV_DIR)_patched/ref $(EQUIV_DIR)_patched/net $(EQUIV_DIR)_patched/lib
	for library in $(SLOW_LIBS); do zcat -f $$library > $(EQUIV_DIR)_patched/lib/$$(basename $$library .gz); done
	gatesyn ref --top $(TOP) $(foreach library,$(SLOW_LIBS),--lib $(library)) -o $(EQUIV_DIR)_patched/ref/ref.v \
		--remove-port scan_out --findings $(EQUIV_DIR)_patched/ref/findings.txt $(RTL_FILES)
	python3 tools/strip_ports.py $(BUILD)/patched.v $(EQUIV_DIR)_patched/net/patched.v scan_out
	cp -r $(dir $(SYNTH_NETLIST))hints $(EQUIV_DIR)_patched/net/hints
	cp -r $(ECO_BASE)/synth/hints $(EQUIV_DIR)_patched/net/hints_base
	{ cat tools/eco_equiv.yaml; echo "liberty_files: [$$(cd $(EQUIV_DIR)_patched && ls lib/* | paste -sd, -)]"; } > $(EQUIV_DIR)_patched/job.yaml
	cd $(EQUIV_DIR)_patched && eqcheck --config job.yaml 2>&1 | tee equiv.log
	mkdir -p $(@D) && touch $@
