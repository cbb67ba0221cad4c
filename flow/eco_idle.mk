# Release 1.1: functional ECO on release 1.0.1's routed block
# The patches in eco/ are applied to a copy of the RTL, bench and design
# description in $(IDLE)/src. The copy is synthesized by the release's own
# script, and its changed cones are built into $(BUILD)/10_eco.odb, which
# the release's flow rebuilds unchanged.
IDLE := $(BUILD)_idle
IDLE_SRC := $(IDLE)/src
IDLE_PATCHES := eco/idle.rtl.patch eco/idle.tb.patch

# registers whose next state the patch changes, and the named nets whose
# logic it changes; new registers are found in the netlist
IDLE_REGISTERS := clock_unit.idle_next_reg clock_unit.pb_en_next_reg
IDLE_NETS := clock_unit.wake clock_unit.idle_request

.PHONY: eco-idle signoff-idle idle-checks signoff-all bench-idle idle-picture

$(IDLE)/0_src.inputs: FORCE | build
	$(call inputs,design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.sv) $(IDLE_PATCHES))

# The copy's design description names its own files by absolute path, so
# that synthesis, run inside the copy, and sign-off, run from here, read it.
$(IDLE_SRC)/design.json: $(IDLE)/0_src.inputs
	rm -rf $(IDLE_SRC)
	mkdir -p $(IDLE_SRC)
	cp -r rtl tb model design.json $(IDLE_SRC)/
	for patch in $(IDLE_PATCHES); do patch -s -p1 -d $(IDLE_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  root, copy = sys.argv[1:3]; \
	  design = json.load(open(copy + "/design.json")); \
	  design["files"] = [copy + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [copy + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = copy + "/" + design["model"]; \
	  design["spec"] = root + "/" + design["spec"]; \
	  json.dump(design, open(copy + "/design.json", "w"), indent=2)' $(CURDIR) $(abspath $(IDLE_SRC))

$(IDLE)/1_synth.inputs: $(IDLE_SRC)/design.json FORCE
	$(call inputs,$(IDLE_SRC)/rtl/*.sv flow/synth.tcl,BUFFER_LANES=$(BUFFER_LANES))

$(IDLE)/1_synth.v: $(IDLE)/1_synth.inputs | $(LIB_DIR)/.unpacked
	cd $(IDLE_SRC) && BUILD_DIR=$(abspath $(IDLE)) LIB_DIR=$(abspath $(LIB_DIR)) \
	  $(YOSYS) -q -l $(abspath $(IDLE))/1_synth.log -c $(CURDIR)/flow/synth.tcl

# cones, edit, route of the changed nets, fill and views of the layout
IDLE_SCRIPTS := flow/eco_cones.py flow/eco_idle.tcl flow/eco_shorts.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_steps.tcl flow/database.tcl flow/finish.tcl

$(IDLE)/11_idle.inputs: $(IDLE)/1_synth.v $(BUILD)/10_eco.odb FORCE
	$(call inputs,$(IDLE)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/10_eco.odb $(BUILD)/6_1_cts.chains $(IDLE_SCRIPTS),$(IDLE_REGISTERS) $(IDLE_NETS))

$(IDLE)/11_idle.odb: $(IDLE)/11_idle.inputs
	python3 flow/eco_cones.py $(BUILD)/1_synth.v $(IDLE)/1_synth.v $(BUILD)/10_eco.v $(IDLE)/cones.tcl \
	  --registers $(IDLE_REGISTERS) --nets $(IDLE_NETS) > $(IDLE)/cones.log || { cat $(IDLE)/cones.log; exit 1; }
	cat $(IDLE)/cones.log
	cp $(BUILD)/2_floorplan.odb $(IDLE)/2_floorplan.odb
	BUILD_DIR=$(IDLE) START=$(BUILD)/10_eco.odb CONES=$(IDLE)/cones.tcl CHAINS_IN=$(BUILD)/6_1_cts.chains \
	  OUTPUT=11_1_edit.odb $(OPENROAD_RUN) -log $(IDLE)/11_1_edit.log flow/eco_idle.tcl
	rm -f $(IDLE)/10_6_eco_route.nets
	BUILD_DIR=$(IDLE) INPUT=11_1_edit.odb OUTPUT=11_2_route.odb \
	  $(OPENROAD_RUN) -log $(IDLE)/11_2_route.log flow/eco_route.tcl
	for attempt in 1 2 3 4 5 6 7 8; do \
	  BUILD_DIR=$(IDLE) INPUT=11_2_route.odb OUTPUT=11_2_check.odb \
	    $(OPENROAD_RUN) -log $(IDLE)/11_2_check.log flow/eco_check.tcl || exit 1; \
	  BUILD_DIR=$(IDLE) CONES=$(IDLE)/cones.tcl INPUT=11_2_check.odb OUTPUT=11_2_shorts.odb \
	    $(OPENROAD_RUN) -log $(IDLE)/11_2_shorts.log flow/eco_shorts.tcl || exit 1; \
	  grep -q '^nets to route again: 0$$' $(IDLE)/11_2_check.rpt \
	    && grep -q '^nets to route again: 0$$' $(IDLE)/11_2_shorts.rpt && break; \
	  if [ $$attempt = 8 ]; then echo "eco: spacing markers or shorts left after eight routes"; exit 1; fi; \
	  BUILD_DIR=$(IDLE) INPUT=11_2_shorts.odb OUTPUT=11_2_route.odb \
	    $(OPENROAD_RUN) -log $(IDLE)/11_2_route.log flow/eco_route.tcl || exit 1; \
	done
	BUILD_DIR=$(IDLE) INPUT=11_2_route.odb OUTPUT=11_idle $(OPENROAD_RUN) -log $(IDLE)/11_idle.log flow/finish.tcl

eco-idle: $(IDLE)/11_idle.odb

# The release's own checks on the ECO's layout, and idle power of the
# released layout beside it for the comparison. Four-state runs on the
# patched RTL.
idle-checks:
	$(MAKE) check-clocks check-slvt check-utilization scan-shift idle-power check-model check-sdc BUILD=$(IDLE) FINAL=11_idle
	bash tests/four_state.sh $(IDLE_SRC)/rtl

# sign-off of the ECO: views, the own checks beside the whole run, whose
# frozen check compares the layout with release 1.0.1's; its flags follow
# the release's unless given apart (signoff-all SIGNOFF_IDLE_FLAGS=--record
# records the ECO's rows alone)
SIGNOFF_IDLE_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-idle: eco-idle
	$(MAKE) views BUILD=$(IDLE) FINAL=11_idle > $(IDLE)/views.log 2>&1 || { tail -n 20 $(IDLE)/views.log; exit 1; }
	status=0; \
	$(MAKE) idle-checks > $(IDLE)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/u3a_idle.toml -j $(SIGNOFF_CORES) -D build=$(IDLE) -D released=$(BUILD) $(SIGNOFF_IDLE_FLAGS) || status=$$?; \
	wait $$own || status=1; \
	grep -E 'PASS|FAIL|Error|Stop' $(IDLE)/own_checks.log; \
	exit $$status

# release 1.0.1 and then its ECO, from a clean checkout in one call
signoff-all:
	$(MAKE) signoff
	$(MAKE) signoff-idle

# the patched copy's bench, for CI
bench-idle: $(IDLE_SRC)/design.json
	$(SIGNOFF) run signoff/u3a_idle.toml -j 6 -D build=$(IDLE) --only lock,design,bench --out build/signoff/u3a_idle-bench

# picture of the ECO's area in its routed layout, for the run record
idle-picture:
	klayout -zz -rd gds=$(IDLE)/11_idle.gds -rd report=$(IDLE)/11_1_edit.rpt \
	  -rd png=$(IDLE)/11_idle_eco.png -r flow/eco_picture.py
