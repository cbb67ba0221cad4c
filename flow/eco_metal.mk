# Release 1.2.1: release 1.1's idle fix as a metal-only ECO on release
# 1.2's routed block. The patches in eco/ are applied to a copy of the RTL,
# bench and design description in $(METAL)/src, the copy is synthesized by
# the release's own script, and its changed cones are mapped onto the spare
# kinds and built from the spares of $(BUILD)/10_eco.odb, which the
# release's flow rebuilds unchanged.
METAL := $(BUILD)_metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/idle.rtl.patch eco/idle.tb.patch

# registers whose next state the patch changes, and the named nets whose
# logic it changes; new registers are found in the netlist
METAL_REGISTERS := clock_unit.idle_next_reg clock_unit.pb_en_next_reg
METAL_NETS := clock_unit.wake clock_unit.idle_request

.PHONY: eco-metal signoff-metal metal-checks signoff-all bench-metal metal-picture

$(METAL)/0_src.inputs: FORCE | build
	$(call inputs,design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.sv) $(METAL_PATCHES))

# The copy's design description names its own files by absolute path, so
# that synthesis, run inside the copy, and sign-off, run from here, read it.
$(METAL_SRC)/design.json: $(METAL)/0_src.inputs
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model design.json $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  root, copy = sys.argv[1:3]; \
	  design = json.load(open(copy + "/design.json")); \
	  design["files"] = [copy + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [copy + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = copy + "/" + design["model"]; \
	  design["spec"] = root + "/" + design["spec"]; \
	  json.dump(design, open(copy + "/design.json", "w"), indent=2)' $(CURDIR) $(abspath $(METAL_SRC))

$(METAL)/1_synth.inputs: $(METAL_SRC)/design.json FORCE
	$(call inputs,$(METAL_SRC)/rtl/*.sv flow/synth.tcl,BUFFER_LANES=$(BUFFER_LANES))

$(METAL)/1_synth.v: $(METAL)/1_synth.inputs | $(LIB_DIR)/.unpacked
	cd $(METAL_SRC) && BUILD_DIR=$(abspath $(METAL)) LIB_DIR=$(abspath $(LIB_DIR)) \
	  $(YOSYS) -q -l $(abspath $(METAL))/1_synth.log -c $(CURDIR)/flow/synth.tcl

# cones of the patched netlist, mapped onto the spare kinds and proved
# equal; then the rewiring of the spares, the route of the changed nets
# with every other wire held, and fill, which finds no free site
METAL_SCRIPTS := flow/eco_cones.py flow/eco_spare_map.py flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_check.tcl flow/eco_wires.tcl flow/route_layers.tcl flow/eco_steps.tcl flow/database.tcl flow/finish.tcl

$(METAL)/11_metal.inputs: $(METAL)/1_synth.v $(BUILD)/10_eco.odb FORCE
	$(call inputs,$(METAL)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/10_eco.odb $(BUILD)/6_1_cts.chains $(METAL_SCRIPTS),$(METAL_REGISTERS) $(METAL_NETS))

$(METAL)/11_metal.odb: $(METAL)/11_metal.inputs
	python3 flow/eco_cones.py $(BUILD)/1_synth.v $(METAL)/1_synth.v $(BUILD)/10_eco.v $(METAL)/cones.tcl \
	  --registers $(METAL_REGISTERS) --nets $(METAL_NETS) > $(METAL)/cones.log || { cat $(METAL)/cones.log; exit 1; }
	cat $(METAL)/cones.log
	python3 flow/eco_spare_map.py $(METAL)/cones.tcl $(METAL)/cones.spare.tcl $(METAL)/spare_map
	cp $(BUILD)/2_floorplan.odb $(METAL)/2_floorplan.odb
	BUILD_DIR=$(METAL) START=$(BUILD)/10_eco.odb CONES=$(METAL)/cones.spare.tcl CHAINS_IN=$(BUILD)/6_1_cts.chains \
	  OUTPUT=11_1_edit.odb $(OPENROAD_RUN) -log $(METAL)/11_1_edit.log flow/eco_metal.tcl
	rm -f $(METAL)/10_6_eco_route.nets $(METAL)/eco_keepouts
	BUILD_DIR=$(METAL) INPUT=11_1_edit.odb OUTPUT=11_2_route.odb \
	  $(OPENROAD_RUN) -log $(METAL)/11_2_route.log flow/eco_metal_route.tcl
	for attempt in 1 2 3 4 5 6 7 8; do \
	  grep -q '^nets without wire after routing: 0$$' $(METAL)/11_2_route.rpt || { echo "eco: open nets after the route"; exit 1; }; \
	  BUILD_DIR=$(METAL) INPUT=11_2_route.odb OUTPUT=11_2_check.odb \
	    $(OPENROAD_RUN) -log $(METAL)/11_2_check.log flow/eco_metal_check.tcl || exit 1; \
	  grep -q '^nets to route again: 0$$' $(METAL)/11_2_check.rpt && break; \
	  if [ $$attempt = 8 ]; then echo "eco: spacing markers left after eight routes"; exit 1; fi; \
	  BUILD_DIR=$(METAL) INPUT=11_2_check.odb OUTPUT=11_2_route.odb \
	    $(OPENROAD_RUN) -log $(METAL)/11_2_route.log flow/eco_metal_route.tcl || exit 1; \
	done
	BUILD_DIR=$(METAL) INPUT=11_2_route.odb OUTPUT=11_metal $(OPENROAD_RUN) -log $(METAL)/11_metal.log flow/finish.tcl

eco-metal: $(METAL)/11_metal.odb

# The release's own checks on the ECO's layout, and idle power of the
# released layout beside it for the comparison. Four-state runs on the
# patched RTL.
metal-checks:
	$(MAKE) check-clocks check-slvt check-utilization scan-shift idle-power check-model check-sdc BUILD=$(METAL) FINAL=11_metal
	bash tests/four_state.sh $(METAL_SRC)/rtl

# sign-off of the ECO: views, the own checks beside the whole run, whose
# frozen check compares the layout with release 1.2's; its flags follow
# the release's unless given apart (signoff-all SIGNOFF_METAL_FLAGS=--record
# records the ECO's rows alone)
SIGNOFF_METAL_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-metal: eco-metal
	$(MAKE) views BUILD=$(METAL) FINAL=11_metal > $(METAL)/views.log 2>&1 || { tail -n 20 $(METAL)/views.log; exit 1; }
	status=0; \
	$(MAKE) metal-checks > $(METAL)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/u3a_metal.toml -j $(SIGNOFF_CORES) -D build=$(METAL) -D released=$(BUILD) $(SIGNOFF_METAL_FLAGS) || status=$$?; \
	wait $$own || status=1; \
	grep -E 'PASS|FAIL|Error|Stop' $(METAL)/own_checks.log; \
	exit $$status

# release 1.2 and then its ECO, from a clean checkout in one call
signoff-all:
	$(MAKE) signoff
	$(MAKE) signoff-metal

# the patched copy's bench, for CI
bench-metal: $(METAL_SRC)/design.json
	$(SIGNOFF) run signoff/u3a_metal.toml -j 6 -D build=$(METAL) --only lock,design,bench --out build/signoff/u3a_metal-bench

# picture of the ECO's area in its routed layout, for the run record
metal-picture:
	klayout -zz -rd gds=$(METAL)/11_metal.gds -rd report=$(METAL)/11_1_edit.rpt \
	  -rd png=$(METAL)/11_metal_eco.png -r flow/eco_picture.py
