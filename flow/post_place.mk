# sign-off's parasitics of 9_final, without their date line (make signoff)
SPEF_DIR ?= $(BUILD)/parasitics
FINAL ?= 9_final
TIMING := flow/timing.tcl constraints/u3a.func.sdc
STA ?= sta
SHIFT_SDC := constraints/u3a.shift.sdc constraints/u3a.scan.sdc

.PHONY: scan spares cts grt route finish eco views signoff check-clocks check-slvt \
  check-utilization scan-shift four-state idle-power check-model check-sdc rc-fit check-spares-final post-place-checks

# scan chains
$(BUILD)/5_scan.inputs: $(BUILD)/4_place.odb FORCE
	$(call inputs,$< flow/scan.tcl flow/database.tcl flow/ports.tcl flow/libraries.tcl)

$(BUILD)/5_scan.odb: $(BUILD)/5_scan.inputs | $(LIB_DIR)/.unpacked
	$(OPENROAD_RUN) -log $(BUILD)/5_scan.log flow/scan.tcl

scan: $(BUILD)/5_scan.odb

# spare cells on free sites, tied and fixed (Specification, section Spare cells)
$(BUILD)/5_spares.inputs: $(BUILD)/5_scan.odb FORCE
	$(call inputs,$< flow/spares.tcl flow/database.tcl flow/libraries.tcl)

$(BUILD)/5_spares.odb: $(BUILD)/5_spares.inputs | $(LIB_DIR)/.unpacked
	$(OPENROAD_RUN) -log $(BUILD)/5_spares.log flow/spares.tcl

spares: $(BUILD)/5_spares.odb

# clock trees, then setup and hold at the slow corner. The tree session orders
# each chain's flops again along the tree and writes the chains as they then
# stand to 6_1_cts.chains.
$(BUILD)/6_cts.inputs: $(BUILD)/5_spares.odb FORCE
	$(call inputs,$< flow/cts.tcl flow/database.tcl flow/repair.tcl $(TIMING))

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.inputs
	CORNERS=ss $(OPENROAD_RUN) -log $(BUILD)/6_1_cts.log flow/cts.tcl
	CORNERS=ss INPUT=6_1_cts.odb OUTPUT=6_cts.odb $(OPENROAD_RUN) -log $(BUILD)/6_cts.log flow/repair.tcl

cts: $(BUILD)/6_cts.odb

# global route with slew and setup repair at the slow corner, then hold at
# the fast one on global-route parasitics, each mode in a session of its own,
# and setup at the slow corner again. The shift-mode session repairs the
# chains and the paths from the scan inputs.
$(BUILD)/7_grt.inputs: $(BUILD)/6_cts.odb FORCE
	$(call inputs,$< flow/grt.tcl flow/grt_repair.tcl flow/route_layers.tcl $(TIMING) $(SHIFT_SDC))

$(BUILD)/7_grt.odb: $(BUILD)/7_grt.inputs
	CORNERS=ss $(OPENROAD_RUN) -log $(BUILD)/7_1_grt.log flow/grt.tcl
	CORNERS=ff FULL_ROUTE=1 INPUT=7_1_grt.odb OUTPUT=7_2_grt_hold.odb $(OPENROAD_RUN) -log $(BUILD)/7_2_grt_hold.log flow/grt_repair.tcl
	CORNERS=ff SCAN_EN=1 SDC="$(SHIFT_SDC)" INPUT=7_2_grt_hold.odb OUTPUT=7_3_grt_shift.odb $(OPENROAD_RUN) -log $(BUILD)/7_3_grt_shift.log flow/grt_repair.tcl
	CORNERS=ss INPUT=7_3_grt_shift.odb OUTPUT=7_grt.odb $(OPENROAD_RUN) -log $(BUILD)/7_grt.log flow/grt_repair.tcl

grt: $(BUILD)/7_grt.odb

# detailed route
$(BUILD)/8_route.inputs: $(BUILD)/7_grt.odb FORCE
	$(call inputs,$< $(BUILD)/7_grt.guide flow/drt.tcl)

$(BUILD)/8_route.odb: $(BUILD)/8_route.inputs
	$(OPENROAD_RUN) -log $(BUILD)/8_route.log flow/drt.tcl

route: $(BUILD)/8_route.odb

# fill, views and parasitics
$(BUILD)/9_final.inputs: $(BUILD)/8_route.odb FORCE
	$(call inputs,$< flow/finish.tcl)

$(BUILD)/9_final.odb: $(BUILD)/9_final.inputs
	$(OPENROAD_RUN) -log $(BUILD)/9_final.log flow/finish.tcl

finish: $(BUILD)/9_final.odb

# scripted ECO on the routed block, from sign-off's parasitics of 9_final,
# one corner a session as sign-off times them: clock slew at the typical
# corner; port buffers, slew and the chains' hold in shift mode at the slow
# corner, then at the fast one; functional setup at the slow corner and hold
# at the fast one, then routing of what changed, and again of the nets at any
# spacing marker that the route left
ECO_SCRIPTS := flow/eco_clock.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/route_layers.tcl flow/eco_steps.tcl flow/database.tcl flow/ports.tcl flow/finish.tcl

$(BUILD)/10_eco.inputs: $(BUILD)/9_final.odb FORCE
	$(call inputs,$< $(wildcard $(SPEF_DIR)/*.spef) $(ECO_SCRIPTS) $(TIMING) $(SHIFT_SDC))

$(BUILD)/10_eco.odb: $(BUILD)/10_eco.inputs
	CORNERS=tt INPUT=9_final.odb OUTPUT=10_1_eco_clock.odb SPEF_DIR=$(SPEF_DIR) \
	  $(OPENROAD_RUN) -log $(BUILD)/10_1_eco_clock.log flow/eco_clock.tcl
	CORNERS=ss INPUT=10_1_eco_clock.odb OUTPUT=10_2_eco_shift_ss.odb SPEF_DIR=$(SPEF_DIR) \
	  $(OPENROAD_RUN) -log $(BUILD)/10_2_eco_shift_ss.log flow/eco_shift.tcl
	CORNERS=ff INPUT=10_2_eco_shift_ss.odb OUTPUT=10_3_eco_shift_ff.odb SPEF_DIR=$(SPEF_DIR) \
	  $(OPENROAD_RUN) -log $(BUILD)/10_3_eco_shift_ff.log flow/eco_shift.tcl
	CORNERS=ss INPUT=10_3_eco_shift_ff.odb OUTPUT=10_4_eco_setup.odb SPEF_DIR=$(SPEF_DIR) \
	  $(OPENROAD_RUN) -log $(BUILD)/10_4_eco_setup.log flow/eco.tcl
	CORNERS=ff INPUT=10_4_eco_setup.odb OUTPUT=10_5_eco_hold.odb SPEF_DIR=$(SPEF_DIR) \
	  $(OPENROAD_RUN) -log $(BUILD)/10_5_eco_hold.log flow/eco.tcl
	rm -f $(BUILD)/10_6_eco_route.nets
	INPUT=10_5_eco_hold.odb OUTPUT=10_6_eco_route.odb \
	  $(OPENROAD_RUN) -log $(BUILD)/10_6_eco_route.log flow/eco_route.tcl
	for attempt in 1 2 3 4; do \
	  INPUT=10_6_eco_route.odb OUTPUT=10_6_eco_check.odb \
	    $(OPENROAD_RUN) -log $(BUILD)/10_6_eco_check.log flow/eco_check.tcl || exit 1; \
	  grep -q '^nets to route again: 0$$' $(BUILD)/10_6_eco_check.rpt && break; \
	  if [ $$attempt = 4 ]; then echo "eco: spacing markers left after four routes"; exit 1; fi; \
	  INPUT=10_6_eco_check.odb OUTPUT=10_6_eco_route.odb \
	    $(OPENROAD_RUN) -log $(BUILD)/10_6_eco_route.log flow/eco_route.tcl || exit 1; \
	done
	INPUT=10_6_eco_route.odb OUTPUT=10_eco $(OPENROAD_RUN) -log $(BUILD)/10_eco.log flow/finish.tcl

eco: $(BUILD)/10_eco.odb

# checks of the targets that sign-off does not measure, on $(FINAL)
# They build nothing, so a missing database fails the check.
check-clocks:
	CORNERS=ss DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/check_clocks.ss.log flow/check_clocks.tcl
	CORNERS=tt DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/check_clocks.tt.log flow/check_clocks.tcl
	CORNERS=ff DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/check_clocks.ff.log flow/check_clocks.tcl

check-slvt:
	DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/check_slvt.log flow/check_slvt.tcl

check-utilization:
	DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/check_utilization.log flow/check_utilization.tcl

scan-shift:
	bash tests/scan_shift.sh $(BUILD)/$(FINAL).v $(BUILD)/6_1_cts.chains

four-state:
	bash tests/four_state.sh

idle-power:
	CORNERS=tt DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/idle_power.log flow/idle_power.tcl

# the Liberty model of each mode and corner against the flat block, one
# session each, from the views that make views wrote; the corners side by side
check-model:
	pids=""; for corner in ss tt ff; do \
	  ( status=0; for mode in func shift; do \
	      CORNERS=$$corner MODE=$$mode DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/check_model_flat.$$mode.$$corner.log flow/check_model_flat.tcl \
	        && CORNERS=$$corner MODE=$$mode $(OPENROAD_RUN) -log $(BUILD)/check_model.$$mode.$$corner.log flow/check_model.tcl || status=1; \
	    done; exit $$status ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# the standalone constraints of each mode and corner in a plain sta session,
# against sign-off's figures from the views session
check-sdc:
	pids=""; for corner in ss tt ff; do \
	  ( status=0; for mode in func shift; do \
	      CORNERS=$$corner MODE=$$mode $(STA) -no_init -no_splash -threads 2 -exit flow/check_sdc.tcl > $(BUILD)/check_sdc.$$mode.$$corner.log 2>&1 || status=1; \
	      tail -n 1 $(BUILD)/check_sdc.$$mode.$$corner.log; \
	    done; exit $$status ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# layer RC fitted to sign-off's extraction of 9_final, beside flow/timing.tcl's
# The report is written first and shown after, so that a failed fit fails make.
rc-fit:
	python3 flow/rc_fit.py $(BUILD)/9_final.def $(SPEF_DIR)/FF.spef flow/timing.tcl > $(BUILD)/rc_fit.rpt \
	  || { rm -f $(BUILD)/rc_fit.rpt; exit 1; }
	cat $(BUILD)/rc_fit.rpt

# the spares as the later stages left them: fixed, tied, marked and in place
check-spares-final:
	DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/check_spares.final.log flow/check_spares.tcl

post-place-checks: check-clocks check-slvt check-utilization scan-shift four-state idle-power check-model check-sdc rc-fit check-spares-final

# hand-off views of $(FINAL): abstract LEF, Liberty per mode and corner
# (one session each, late and early), netlist, SPEF, standalone constraints
# per mode and corner, the context of the level above in each mode, the
# insertion delay at the port registers and GDS in $(BUILD)/views; the
# corners side by side
VIEWS := $(BUILD)/views

views:
	pids=""; for corner in ss tt ff; do \
	  ( for mode in func shift; do \
	      CORNERS=$$corner MODE=$$mode DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/views_sdc.$$mode.$$corner.log flow/views_sdc.tcl \
	        && CORNERS=$$corner MODE=$$mode DATABASE=$(FINAL) $(OPENROAD_RUN) -log $(BUILD)/views.$$mode.$$corner.log flow/views.tcl || exit 1; \
	    done ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	{ printf '%-10s %-6s %9s %8s %8s %8s\n' interface corner registers min mean max; \
	  cat $(VIEWS)/u3a.insertion.ss.rpt $(VIEWS)/u3a.insertion.tt.rpt $(VIEWS)/u3a.insertion.ff.rpt; } > $(VIEWS)/u3a.insertion.rpt
	rm -f $(VIEWS)/u3a.insertion.ss.rpt $(VIEWS)/u3a.insertion.tt.rpt $(VIEWS)/u3a.insertion.ff.rpt

# sign-off
# The routed layout is extracted by sign-off first; the ECO works against
# those parasitics, copied with a blank date line so that an unchanged
# layout does not start the ECO again. The hand-off views come next, since
# some faults of the own checks damage a copy of them. The whole sign-off run
# then judges the ECO's layout in both modes at every corner, while the
# project's own checks run beside it.
PRE_ECO_OUT := build/signoff/u3a-9_final
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The extraction's own verdict is left to the whole run, which judges the
# ECO's layout: a pending row for a miss that the ECO mends would fail it
# here. A run that wrote no SPEF stops the copy below.
signoff: finish
	$(SIGNOFF) run signoff/u3a.toml -j $(SIGNOFF_CORES) -D build=$(BUILD) --only parasitics --out $(PRE_ECO_OUT) || true
	mkdir -p $(SPEF_DIR)
	for corner in SS TT FF; do \
	  sed 's/^\*DATE .*/*DATE ""/' $(PRE_ECO_OUT)/parasitics/$$corner.spef > $(SPEF_DIR)/$$corner.new || exit 1; \
	  cmp -s $(SPEF_DIR)/$$corner.new $(SPEF_DIR)/$$corner.spef \
	    || mv $(SPEF_DIR)/$$corner.new $(SPEF_DIR)/$$corner.spef; \
	  rm -f $(SPEF_DIR)/$$corner.new; \
	done
	$(MAKE) eco
	$(MAKE) views FINAL=10_eco > $(BUILD)/views.log 2>&1 || { tail -n 20 $(BUILD)/views.log; exit 1; }
	status=0; \
	$(MAKE) post-place-checks FINAL=10_eco > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/u3a.toml -j $(SIGNOFF_CORES) -D build=$(BUILD) -D final=10_eco $(SIGNOFF_FLAGS) || status=$$?; \
	wait $$own || status=1; \
	grep -E 'PASS|FAIL|Error|Stop' $(BUILD)/own_checks.log; \
	exit $$status
