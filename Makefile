BUFFER_LANES ?= 16
BUILD ?= build/u3a
LIB_DIR ?= build/lib
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
VERILATOR ?= verilator
SIGNOFF ?= signoff

export BUILD_DIR := $(BUILD)
export LIB_DIR FLOW_HOME BUFFER_LANES
export QT_QPA_PLATFORM := offscreen

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
MODELS := $(wildcard tb/models/*.sv)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

.PHONY: all lint bench verify synth floorplan pdn place early check-floorplan check-spares spares-picture ci model FORCE
.DELETE_ON_ERROR:

all: place

# build folder
# A clean checkout has no build link, so the folder is made in its place.
build:
	@if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi

# stage inputs by content
# Each stage keeps a hash of its inputs beside its checkpoint and rewrites it
# only when the hash changes, so a touched but unchanged file redoes nothing.
define inputs
	@mkdir -p $(@D)
	@hash=$$( { echo '$(2)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1 ); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; fi
endef

# slow-corner Liberty, unpacked for ABC
$(LIB_DIR)/.unpacked: | build
	mkdir -p $(LIB_DIR)
	for vt in LVT RVT; do \
	  for group in AO_$${vt}_SS_nldm_211120 INVBUF_$${vt}_SS_nldm_220122 OA_$${vt}_SS_nldm_211120 SIMPLE_$${vt}_SS_nldm_211120; do \
	    gzip -dc $(PLATFORM)/lib/NLDM/asap7sc7p5t_$$group.lib.gz > $(LIB_DIR)/asap7sc7p5t_$$group.lib; \
	  done; \
	  cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(LIB_DIR)/; \
	done
	touch $@

# lint, with the bench's models of the macros and kit cells
lint:
	$(VERILATOR) --lint-only -Wall --top-module u3a $(RTL) $(MODELS)

bench:
	$(SIGNOFF) run signoff/u3a.toml -j 6 --only lock,design,bench

# the bench, its coverage and the mutants drawn over the RTL
verify:
	$(SIGNOFF) run signoff/u3a.toml -j 6 --only lock,design,bench,coverage,mutants

# synthesis
$(BUILD)/1_synth.inputs: FORCE | build
	$(call inputs,design.json $(RTL) flow/synth.tcl,BUFFER_LANES=$(BUFFER_LANES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs | $(LIB_DIR)/.unpacked
	$(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl

synth: $(BUILD)/1_synth.v

# floorplan
$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v FORCE
	$(call inputs,$< flow/floorplan.tcl flow/libraries.tcl constraints/u3a.func.sdc)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs | $(LIB_DIR)/.unpacked
	$(OPENROAD_RUN) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

floorplan: $(BUILD)/2_floorplan.odb

# power grid
$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb FORCE
	$(call inputs,$< flow/pdn.tcl flow/libraries.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs | $(LIB_DIR)/.unpacked
	$(OPENROAD_RUN) -log $(BUILD)/3_pdn.log flow/pdn.tcl

pdn: $(BUILD)/3_pdn.odb

# placement
$(BUILD)/4_place.inputs: $(BUILD)/3_pdn.odb FORCE
	$(call inputs,$< flow/place.tcl flow/libraries.tcl constraints/u3a.func.sdc)

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs | $(LIB_DIR)/.unpacked
	$(OPENROAD_RUN) -log $(BUILD)/4_place.log flow/place.tcl

place: $(BUILD)/4_place.odb

# checks before routing
early: $(BUILD)/5_spares.odb
	$(SIGNOFF) run signoff/u3a.toml --early $<

check-floorplan: $(BUILD)/4_place.odb $(BUILD)/5_spares.odb
	$(OPENROAD_RUN) -log $(BUILD)/check_floorplan.log flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-spares

# spare cells against the plan, on the spare stage's database or DATABASE;
# it builds nothing, so a missing database fails the check
check-spares:
	$(OPENROAD_RUN) -log $(BUILD)/check_spares.log flow/check_spares.tcl

# picture of the spares for the run record
spares-picture:
	klayout -zz -rd cells=$(BUILD)/5_spares.cells -rd png=$(BUILD)/5_spares.png -r flow/spare_picture.py

ci: verify place early check-floorplan

model:
	bash model/run.sh

# stages after placement and the project's own sign-off checks
# Release 1.2.1's metal-only ECO (flow/eco_metal.mk, with the patches in eco/)
# builds at commit 5a6f86b. The RTL now carries its fix, so it is not
# included here.
include flow/post_place.mk
