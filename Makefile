export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/griffon_bre/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route gds picture ci ci-flow clean-flow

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
	tools/ci.sh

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
	$(CHECK) tools/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/griffon_bre/$(FLOW_VARIANT)
