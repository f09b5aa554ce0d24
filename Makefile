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

# PARASITICS PER CORNER
# Each corner is extracted from the final database with the kit's rules and the technology
# LEF's cut resistances, and scaled as sign-off scales it. A SPEF is written under a
# temporary name and kept only when the extraction passed.
PARASITICS := $(RESULTS)/parasitics
EXTRACT := EXTRACT_ODB=$(RESULTS)/6_final.odb \
	EXTRACT_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	EXTRACT_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	openroad -no_splash -threads 1 -exit tools/extract.tcl

$(PARASITICS)/%.spef: $(RESULTS)/6_final.odb tools/extract.tcl
	mkdir -p $(PARASITICS)
	rm -f $@ $@.part
	EXTRACT_CORNER=$* EXTRACT_SPEF=$@.part $(EXTRACT) > $(PARASITICS)/$*.log 2>&1 || { tail -5 $(PARASITICS)/$*.log; exit 1; }
	test -s $@.part
	mv $@.part $@

parasitics: $(PARASITICS)/slow.spef $(PARASITICS)/typ.spef $(PARASITICS)/fast.spef
	for corner in slow typ fast; do test -s $(PARASITICS)/$$corner.spef || { echo "$(PARASITICS)/$$corner.spef missing or empty"; exit 1; }; done

# CLOCK TREE
# Insertion delay and skew of each clock over every sink, the SRAM clock pins and the port
# registers, one corner a session.
CLOCK_CORNER ?= slow
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(PARASITICS)/$(CLOCK_CORNER).spef
CLOCK_LIBS_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_LIBS_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

clock: $(CLOCK_SPEF)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_LIBS="$(CLOCK_LIBS_$(CLOCK_CORNER))" \
		CONSTRAINTS_DIR=$(CURDIR)/constraints openroad -no_splash -exit tools/clock_tree.tcl

# SRAM INTERFACE
# Hold and setup at the SRAM inputs, the delay cells in front of them and the read paths,
# one corner a session.
MACRO_CORNER ?= slow
MACRO_ODB ?= $(RESULTS)/6_final.odb
MACRO_SPEF ?= $(PARASITICS)/$(MACRO_CORNER).spef

macro: $(MACRO_SPEF)
	MACRO_ODB=$(MACRO_ODB) MACRO_SPEF=$(MACRO_SPEF) MACRO_CORNER=$(MACRO_CORNER) MACRO_LIBS="$(CLOCK_LIBS_$(MACRO_CORNER))" \
		CONSTRAINTS_DIR=$(CURDIR)/constraints openroad -no_splash -exit tools/macro_pins.tcl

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
# Each corner first gets its hand-off SDCs, one a mode with the mean clock arrival folded into
# the port delays, and the input transitions of the SDC's drivers. The timing views are then
# written one corner a session from that corner's parasitics, the routed constraints less their
# driving cells and those transitions.
VIEWS := build/views
VIEWS_LIBS_typ := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF := HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_DIR=$(VIEWS) CONSTRAINTS_DIR=$(CURDIR)/constraints \
	openroad -no_splash -threads 1 -exit tools/handoff_sdc.tcl
VIEW := VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS)/griffon_bre_views.sdc VIEWS_DIR=$(VIEWS) \
	openroad -no_splash -threads 1 -exit tools/views.tcl

views: parasitics
	mkdir -p $(VIEWS)
	HANDOFF_CORNER=fast HANDOFF_SPEF=$(PARASITICS)/fast.spef HANDOFF_LIBS="$(CLOCK_LIBS_fast)" $(HANDOFF)
	HANDOFF_CORNER=typ HANDOFF_SPEF=$(PARASITICS)/typ.spef HANDOFF_LIBS="$(VIEWS_LIBS_typ)" $(HANDOFF)
	HANDOFF_CORNER=slow HANDOFF_SPEF=$(PARASITICS)/slow.spef HANDOFF_LIBS="$(CLOCK_LIBS_slow)" $(HANDOFF)
	grep -v '^set_driving_cell ' $(RESULTS)/6_final.sdc > $(VIEWS)/griffon_bre_views.sdc
	VIEWS_CORNER=fast VIEWS_SPEF=$(PARASITICS)/fast.spef VIEWS_LIBS="$(CLOCK_LIBS_fast)" \
		VIEWS_TRANSITIONS=$(VIEWS)/griffon_bre_fast_input_transitions.sdc VIEWS_DERATES=$(VIEWS)/griffon_bre_fast_check_derates.txt \
		$(VIEW)
	VIEWS_CORNER=typ VIEWS_SPEF=$(PARASITICS)/typ.spef VIEWS_LIBS="$(VIEWS_LIBS_typ)" \
		VIEWS_TRANSITIONS=$(VIEWS)/griffon_bre_typ_input_transitions.sdc VIEWS_DERATES=$(VIEWS)/griffon_bre_typ_check_derates.txt \
		$(VIEW)
	VIEWS_CORNER=slow VIEWS_SPEF=$(PARASITICS)/slow.spef VIEWS_LIBS="$(CLOCK_LIBS_slow)" \
		VIEWS_TRANSITIONS=$(VIEWS)/griffon_bre_slow_input_transitions.sdc VIEWS_DERATES=$(VIEWS)/griffon_bre_slow_check_derates.txt \
		VIEWS_ABSTRACT=1 $(VIEW)
	cp $(RESULTS)/6_final.gds $(VIEWS)/griffon_bre.gds
	for corner in slow typ fast; do cp $(PARASITICS)/$$corner.spef $(VIEWS)/griffon_bre_$$corner.spef; done
	rm -f $(VIEWS)/griffon_bre_func.sdc $(VIEWS)/griffon_bre_shift.sdc $(VIEWS)/griffon_bre_mbist.sdc \
		$(VIEWS)/griffon_bre_interface.sdc

# PORT TIMING OF THE VIEWS
# The abstract and each corner's Liberty view in a chip top of one instance, timed with the
# hand-off SDC of every mode, derates included.
PORT_TIMING := build/port_timing

port-timing:
	for corner in slow fast; do for mode in func shift mbist; do \
		PORT_TIMING_CORNER=$$corner PORT_TIMING_MODE=$$mode PORT_TIMING_VIEWS=$(VIEWS) PORT_TIMING_OUT=$(PORT_TIMING) \
		openroad -no_splash -threads 1 -exit tools/port_timing.tcl || exit 1; \
	done; done
	$(PYTHON_EXE) tools/port_slack.py $(PORT_TIMING) build/signoff/griffon_bre/timing $(PORT_TIMING)/port_slack.rst

# FULL SIGN-OFF
# The flow from synthesis to GDS, two rounds of the ECO on its routed database, then the
# sign-off command in every mode and corner and the project's own scripts on the second
# round's result. It takes hours and runs outside CI. The second round repairs on the
# extraction of the first round's result, because the first times the nets that it creates
# from estimates: in run release-1.2 its own timing read +0.065 ns and sign-off found
# -0.039 ns behind a buffer that its fanout repair had added.
signoff:
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) eco FLOW_VARIANT=$(FLOW_VARIANT)_eco
	FLOW_VARIANT=$(FLOW_VARIANT)_eco_eco tools/checks.sh signoff

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/griffon_bre/$(FLOW_VARIANT)

# SUPPLY CURRENTS AT THE TAPS
# The current through each tap in sign-off's grid analysis, for the chip's trunks and landings.
TAP_CURRENTS_RUN := build/signoff/griffon_bre
TAP_CURRENTS_OUT := build/supply/tap_currents.rst

.PHONY: tap-currents
tap-currents:
	$(PYTHON_EXE) tools/tap_currents.py --config signoff/griffon_bre.toml --ir $(TAP_CURRENTS_RUN)/ir \
		--report $(TAP_CURRENTS_RUN)/report.json \
		--tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(TAP_CURRENTS_OUT)
