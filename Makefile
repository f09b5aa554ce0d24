export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/griffon_bre/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route gds picture ci ci-flow floorplan-check clock macro parasitics eco views port-timing signoff clean-flow

# FLOW STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

gds:
	$(ORFS) finish

# LAYOUT PICTURE
picture:
	mkdir -p build/picture
	echo "read_db $(RESULTS)/3_place.odb; write_def build/picture/griffon_bre_placed.def" > build/picture/def.tcl
	openroad -no_splash -exit build/picture/def.tcl
	$(PYTHON_EXE) tools/layout_picture.py build/picture/griffon_bre_placed.def runs/griffon_bre_placed.png

# CI
ci:
	tools/checks.sh ci

# Runs the flow through global placement, then holds the placed design to every mode's
# constraints, to legal macros and connected supplies, and to the floorplan and scan targets.
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CHECK := CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(CHECK_LIBS)" CHECK_CONFIG=flow/config.mk \
	CONSTRAINTS_DIR=$(CURDIR)/constraints openroad -no_splash -exit

ci-flow:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	for sdc in constraints/griffon_bre_flow.sdc constraints/griffon_bre_func.sdc \
		constraints/griffon_bre_shift.sdc constraints/griffon_bre_mbist.sdc; do \
		CHECK_SDC=$$sdc $(CHECK) flow/ci_constraints.tcl || exit 1; \
	done
	$(CHECK) flow/ci_layout.tcl
	$(MAKE) --no-print-directory floorplan-check

floorplan-check:
	$(CHECK) tools/check_floorplan.tcl

# CLOCK TREE
# Insertion delay and skew of each clock over every sink, the SRAM clock pins and the port
# registers, one corner a session.
CLOCK_CORNER ?= slow
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_LIBS_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_LIBS_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

clock:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_LIBS="$(CLOCK_LIBS_$(CLOCK_CORNER))" \
		CONSTRAINTS_DIR=$(CURDIR)/constraints openroad -no_splash -exit tools/clock_tree.tcl

# SRAM INTERFACE
# Hold and setup at the SRAM inputs, the delay cells in front of them and the read paths,
# one corner a session.
MACRO_CORNER ?= slow
MACRO_ODB ?= $(RESULTS)/6_final.odb
MACRO_SPEF ?= $(RESULTS)/6_final.spef

macro:
	MACRO_ODB=$(MACRO_ODB) MACRO_SPEF=$(MACRO_SPEF) MACRO_CORNER=$(MACRO_CORNER) MACRO_LIBS="$(CLOCK_LIBS_$(MACRO_CORNER))" \
		CONSTRAINTS_DIR=$(CURDIR)/constraints openroad -no_splash -exit tools/macro_pins.tcl

# PARASITICS PER CORNER
# Sign-off reads the slow corner's wire capacitance 12% above the extraction's nominal and
# the fast corner's 12% below it (C_UNIT 1.12 and 0.88 PF in its SPEF of run base), so each
# corner's SPEF is the flow's extraction with that unit.
PARASITICS := $(RESULTS)/parasitics

parasitics:
	mkdir -p $(PARASITICS)
	cp $(RESULTS)/6_final.spef $(PARASITICS)/typ.spef
	for corner in slow:1.12 fast:0.88; do \
		sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$${corner#*:}' PF/' $(RESULTS)/6_final.spef > $(PARASITICS)/$${corner%:*}.spef; \
		grep -q "^\*C_UNIT $${corner#*:} PF$$" $(PARASITICS)/$${corner%:*}.spef || exit 1; \
	done

# ECO
# Repairs the routed database of FLOW_VARIANT into the variant $(FLOW_VARIANT)_eco on its
# own extraction at the slow and fast corners, and finishes that one.
ECO := $(ORFS) FLOW_VARIANT=$(FLOW_VARIANT)_eco

eco: parasitics
	$(ECO) ECO_STEP=route ECO_SOURCE=$(RESULTS) ECO_SPEF_SLOW=$(PARASITICS)/slow.spef \
		ECO_SPEF_FAST=$(PARASITICS)/fast.spef RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ECO) ECO_STEP=antennas RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_antennas run
	$(ECO) do-6_report do-gds
	cp $(RESULTS)_eco/6_1_fill.sdc $(RESULTS)_eco/6_final.sdc
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/1_2_yosys.v $(RESULTS)_eco/

# HAND-OFF VIEWS
# The timing views are written one corner a session, each from its own corner's parasitics
# and the routed constraints less their driving cells. The mode files are handed off as the SDC.
VIEWS := build/views
VIEWS_LIBS_typ := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
VIEW := VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS)/griffon_bre_views.sdc VIEWS_DIR=$(VIEWS) \
	openroad -no_splash -exit tools/views.tcl

views: parasitics
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell ' $(RESULTS)/6_final.sdc > $(VIEWS)/griffon_bre_views.sdc
	VIEWS_CORNER=fast VIEWS_SPEF=$(PARASITICS)/fast.spef VIEWS_LIBS="$(CLOCK_LIBS_fast)" $(VIEW)
	VIEWS_CORNER=typ VIEWS_SPEF=$(PARASITICS)/typ.spef VIEWS_LIBS="$(VIEWS_LIBS_typ)" $(VIEW)
	VIEWS_CORNER=slow VIEWS_SPEF=$(PARASITICS)/slow.spef VIEWS_LIBS="$(CLOCK_LIBS_slow)" VIEWS_ABSTRACT=1 $(VIEW)
	cp $(RESULTS)/6_final.gds $(VIEWS)/griffon_bre.gds
	for corner in slow typ fast; do cp $(PARASITICS)/$$corner.spef $(VIEWS)/griffon_bre_$$corner.spef; done
	cp constraints/griffon_bre_func.sdc constraints/griffon_bre_shift.sdc constraints/griffon_bre_mbist.sdc \
		constraints/griffon_bre_interface.sdc $(VIEWS)/

# PORT TIMING OF THE VIEWS
# The abstract and each corner's Liberty view in a chip top of one instance, beside the port
# budgets of every mode, counted from the mean clock arrivals written with the views.
PORT_TIMING := build/port_timing

port-timing:
	for corner in slow fast; do \
		PORT_TIMING_CORNER=$$corner PORT_TIMING_VIEWS=$(VIEWS) PORT_TIMING_OUT=$(PORT_TIMING) \
		PORT_TIMING_MEAN="$$(cat $(VIEWS)/griffon_bre_$${corner}_clock_means.txt)" \
		CONSTRAINTS_DIR=$(CURDIR)/constraints openroad -no_splash -exit tools/port_timing.tcl || exit 1; \
	done

# FULL SIGN-OFF
# The flow from synthesis to GDS, the ECO on its routed database, then the sign-off command
# in every mode and corner and the project's own scripts on the ECO's result. It takes hours
# and runs outside CI.
signoff:
	$(MAKE) gds
	$(MAKE) eco
	FLOW_VARIANT=$(FLOW_VARIANT)_eco tools/checks.sh signoff

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/griffon_bre/$(FLOW_VARIANT)
