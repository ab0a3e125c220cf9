# Jungfrau-CE build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
BUILD ?= build/jungfrau_ce
DESIGN_JSON ?= design.json

BUILD_DIR := $(abspath $(BUILD))
RESULTS := $(BUILD_DIR)/results
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

# Run ORFS steps from this folder, with every result under the build folder. The steps named on one
# command line run in turn, whatever -j the caller gave (CI runs the flow beside the bench).
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(BUILD_DIR) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(LOGS) \
	REPORTS_DIR=$(BUILD_DIR)/reports \
	OBJECTS_DIR=$(BUILD_DIR)/objects

# Stage inputs. Each stage runs again when the content of its inputs, the thread count or a tool
# version changes, since every checkout is laid anew while the build folder stays. Paths are left
# out, so that a clone elsewhere reuses the same build.
RTL_FILES = $(shell python3 scripts/design_files.py $(DESIGN_JSON))
SHARED_INPUTS = flow/config.mk
INPUTS_synth = $(SHARED_INPUTS) $(RTL_FILES) flow/stages/synth.mk $(wildcard flow/constraints/*.sdc)
INPUTS_floorplan = $(SHARED_INPUTS) flow/stages/floorplan.mk $(wildcard flow/floorplan/*.tcl)
INPUTS_place = $(SHARED_INPUTS) flow/stages/place.mk flow/floorplan/pins.tcl $(wildcard flow/place/*.tcl)
INPUTS_cts = $(SHARED_INPUTS) flow/stages/cts.mk $(wildcard flow/cts/*.tcl) $(wildcard flow/constraints/*.sdc)
INPUTS_route = $(SHARED_INPUTS) flow/stages/route.mk $(wildcard flow/route/*.tcl) flow/place/connect_supplies.tcl
INPUTS_extract = $(SHARED_INPUTS) flow/eco/extract_routed.tcl flow/eco/via_resistance.tcl
INPUTS_eco = $(SHARED_INPUTS) $(wildcard flow/eco/*.tcl)
INPUTS_gds = scripts/def_wire_ends.py
TOOLS = $(shell yosys -V; openroad -version)

# Switches of the release 1.1 work, at the clock tree stage (flow/stages/cts.mk) and the ECO's swap
# step (flow/eco/vt_recovery.tcl), on by default from release 1.1; at 0 they leave out that part of
# the recovery, for comparing trials. They do not rebuild release 1.0, which is rebuilt from its own
# commit (doc/release.rst). A stage's stamp holds its switches, so that turning one reruns the stage.
CLOCK_TREE_SIZING ?= 1
CLOCK_BUFFER_SIZING ?= 1
SCAN_RESTITCH ?= 1
export CLOCK_TREE_SIZING CLOCK_BUFFER_SIZING SCAN_RESTITCH
STAGE_SWITCHES_cts = CLOCK_TREE_SIZING=$(CLOCK_TREE_SIZING) CLOCK_BUFFER_SIZING=$(CLOCK_BUFFER_SIZING) \
	SCAN_RESTITCH=$(SCAN_RESTITCH)
ECO_VT_RECOVERY ?= 1
ECO_VT_RECOVERY_REGISTERS ?= 1
STAGE_SWITCHES_eco = ECO_VT_RECOVERY=$(ECO_VT_RECOVERY) ECO_VT_RECOVERY_REGISTERS=$(ECO_VT_RECOVERY_REGISTERS)

# From the ECO stage on, the RVT and SRAM flavours are read too: the ECO swaps cells between
# flavours, which share footprints and pins (flow/eco/repair_routed.tcl). The stages before it map
# to LVT and SLVT alone (flow/config.mk). The platform's Vt list knows no SRAM flavour, so its
# Liberty, LEF and GDS files are named here. The stream-out needs the LEF of every flavour: without
# it, KLayout places a mirrored cell by its GDS outline, which is taller than its LEF site.
PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7
sram_vt_libs = $(addprefix $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_,AO_SRAM_$(1)_nldm_211120.lib.gz \
	INVBUF_SRAM_$(1)_nldm_220122.lib.gz OA_SRAM_$(1)_nldm_211120.lib.gz SEQ_SRAM_$(1)_nldm_220123.lib \
	SIMPLE_SRAM_$(1)_nldm_211120.lib.gz)
FINAL_VT = ASAP7_USE_VT="LVT SLVT RVT" \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(call sram_vt_libs,SS)' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(call sram_vt_libs,FF)' \
	ADDITIONAL_GDS=$(PLATFORM_HOME)/gds/asap7sc7p5t_28_SRAM_220121a.gds \
	ADDITIONAL_LEFS='$(addprefix $(PLATFORM_HOME)/lef/,fakeram7_256x256.lef asap7sc7p5t_28_SL_1x_220121a.lef \
		asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef)' \
	ECO_TWIN_LEFS=$(PLATFORM_HOME)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef

.PHONY: all synth floorplan global-place place cts global-route route finish signoff check-constraints check-floorplan scan-shift power-sources image ci ci-function ci-flow ci-early proofs offset-loop clean FORCE

all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

# Rewrite a stage's stamp only when the hash of its inputs changes
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ { cat $(INPUTS_$*); python3 scripts/design_files.py --flow-fields $(DESIGN_JSON); } | sha256sum; \
	  echo 'NUM_CORES=$(NUM_CORES) $(TOOLS)$(if $(STAGE_SWITCHES_$*), $(STAGE_SWITCHES_$*))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of stage $* changed"; fi

# Synthesize, with Yosys mapping to LVT alone
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	$(ORFS) SYNTH_LVT_ONLY=1 do-yosys-canonicalize do-yosys
	$(ORFS) do-1_synth

# Replace scan flip-flops, size the core, place SRAMs, taps and the power grid
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan

# Place globally, stitch the scan chains and place the pins. PLACE_ARGS passes settings for CI only.
PLACE_ARGS ?=
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.hash
	$(ORFS) $(PLACE_ARGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Buffer, repair setup at the slow corner and legalize
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Build the clock tree, then repair setup and hold against the re-read constraints
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.hash
	$(ORFS) do-cts

# Route globally, repair against its parasitics and the antenna rules, and save the database for
# judging before the long detailed route
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.hash
	$(ORFS) do-5_1_grt

# Route in detail and fill the rows
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# Extract the routed wires in a session of their own
ECO_SPEF = $(BUILD_DIR)/objects/5_4_eco_routed.spef
$(ECO_SPEF): $(RESULTS)/5_3_fillcell.odb $(STAMPS)/extract.hash
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/extract_routed.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		ECO_INPUT_ODB=5_3_fillcell.odb ECO_INPUT_SDC=5_1_grt.sdc ECO_SPEF=$@.new
	mv $@.new $@

# Swap Vt flavours for the last clock slew and hold misses. The swaps change no wire, so the repair
# step below reads the same SPEF. Each step saves its database.
ECO_COMMON = ECO_INPUT_SDC=5_1_grt.sdc ECO_MODE_SDC=flow/constraints/func.sdc ECO_SPEF=$(ECO_SPEF)
$(RESULTS)/5_4_eco_swap.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_SPEF) $(STAMPS)/eco.hash
	$(ORFS) $(FINAL_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_eco_swap \
		ECO_STEP=swap ECO_VT_RECOVERY=$(ECO_VT_RECOVERY) ECO_VT_RECOVERY_REGISTERS=$(ECO_VT_RECOVERY_REGISTERS) ECO_INPUT_ODB=5_3_fillcell.odb ECO_OUTPUT_ODB=$@.new $(ECO_COMMON)
	mv $@.new $@

# Repair what the swaps leave with new and resized cells, and route their nets again
# (ECO_REPAIR=0 writes the swapped database with its misses instead)
ECO_REPAIR ?= 1
$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco_swap.odb
	$(ORFS) $(FINAL_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_eco_repair \
		ECO_STEP=repair ECO_REPAIR=$(ECO_REPAIR) ECO_INPUT_ODB=5_4_eco_swap.odb ECO_OUTPUT_ODB=$@.new $(ECO_COMMON)
	mv $@.new $@
	$(ORFS) do-5_route.sdc

# Fill and report; the finish step writes the final database and its DEF
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(ORFS) $(FINAL_VT) do-finish

# Stream out. Before streaming, each wire end that the router gave its own extension is made a path
# of its own in the DEF, so that the GDS holds the database's metal (scripts/def_wire_ends.py; a
# second pass splits nothing). The stream reads the DEF from the results folder, where the LEF paths
# of the platform's layer file hold.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(STAMPS)/gds.hash
	python3 scripts/def_wire_ends.py $(RESULTS)/6_final.def $(RESULTS)/6_final.def.new
	mv $(RESULTS)/6_final.def.new $(RESULTS)/6_final.def
	$(ORFS) $(FINAL_VT) do-gds

# Judge the finished block, then run the project's own checks on it. The checks run in turn and a
# failed one stops none of the others, so that one run shows every result. The target fails at the
# end if any check failed.
FINAL_ODB = $(RESULTS)/6_final.odb
SIGNOFF_CHECKS = signoff-run corner-power views scan-shift reset-xcheck check-floorplan clock-tree proofs
signoff: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_CHECKS) CHECKED_ODB=$(FINAL_ODB) CLOCK_SPEF_DIR=$(VIEWS)

# Project checks. A check passes only on its own closing line, so a crash fails too.
CHECKED_ODB ?= $(RESULTS)/3_3_place_gp.odb
PASSED = grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(LOGS)/$(1).log || { echo "make: $(1) failed"; exit 1; }

# Read each mode's constraints on the placed design: no message, no unconstrained endpoint
CONSTRAINT_MODES = flow func scan_shift
check-constraints: $(addprefix check-constraints-,$(CONSTRAINT_MODES))

check-constraints-%: $(CHECKED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$* \
		CHECK_ODB=$(CHECKED_ODB) CHECK_SDC=flow/constraints/$*.sdc CHECK_SETUP=$(if $(filter scan_shift,$*),0,1) \
		ASYNC_INPUTS="rst_n apb_rst_n"
	@$(call PASSED,check_constraints_$*)

# Hold the floorplan and the placed design to the specification's outline, keep-out, pin edges,
# macro orientation, routing layers, scan chains and threshold mix. CHECK_EXPECT=B0=R0 must fail.
FLOORPLAN_TARGETS = UTILIZATION_PCT=46 UTILIZATION_TOLERANCE_PCT=2 SLVT_MAX_PCT=25 CHECK_EXPECT="$(CHECK_EXPECT)"
check-floorplan: $(RESULTS)/2_floorplan.odb $(CHECKED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(RESULTS)/2_floorplan.odb CHECK_ITEMS="utilization outline macros keepout layers" $(FLOORPLAN_TARGETS)
	@$(call PASSED,check_floorplan)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_ODB=$(CHECKED_ODB) CHECK_ITEMS="macros keepout pins scan supply vt" $(FLOORPLAN_TARGETS)
	@$(call PASSED,check_placed)

# Shift a pattern through every scan chain of the placed netlist
scan-shift: $(CHECKED_ODB)
	SCAN_BUILD=$(BUILD_DIR)/scan_shift scripts/scan_shift_sim.sh $(CHECKED_ODB)

# Write signoff's power feed points from the floorplan; the file is committed with this generator
power-sources: $(RESULTS)/2_floorplan.odb
	SOURCES_ODB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl

# Draw the placed design
image: $(CHECKED_ODB)
	@mkdir -p $(BUILD_DIR)/reports
	LAYOUT_ODB=$(CHECKED_ODB) LAYOUT_SHAPES=$(BUILD_DIR)/reports/layout.shapes openroad -no_init -exit scripts/layout_image.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/reports/layout.shapes $(BUILD_DIR)/reports/layout.png

# Draw the tracks used in each gcell, from the grid that global routing leaves in its database.
# Like ir-map, it draws the database as it stands and rebuilds nothing.
CONGESTION_ODB ?= $(RESULTS)/5_1_grt.odb
congestion-map:
	@mkdir -p $(BUILD_DIR)/reports
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_GRID=$(BUILD_DIR)/reports/congestion.grid openroad -no_init -exit scripts/congestion_map.tcl
	$(PYTHON_EXE) scripts/congestion_map.py $(BUILD_DIR)/reports/congestion.grid $(BUILD_DIR)/reports/congestion.png \
		$(BUILD_DIR)/reports/congestion.txt

# Draw each rail's static drop from the node voltages of sign-off's ir check, over the SRAMs of the
# final database. It rebuilds nothing, since the drop belongs to the database that sign-off judged.
# The supply is the platform's nominal one, which that check uses too.
IR_DIR ?= build/signoff/jungfrau_ce/ir
IR_ODB ?= $(FINAL_ODB)
IR_SOURCES ?= signoff/power_sources.toml
IR_SUPPLY_V ?= 0.7
IR_MAP_OUT ?= $(BUILD_DIR)/reports
ir-map:
	@mkdir -p $(BUILD_DIR)/reports
	LAYOUT_ODB=$(IR_ODB) LAYOUT_SHAPES=$(BUILD_DIR)/reports/final.shapes openroad -no_init -exit scripts/layout_image.tcl
	$(PYTHON_EXE) scripts/ir_map.py --ir $(IR_DIR) --shapes $(BUILD_DIR)/reports/final.shapes \
		--sources $(IR_SOURCES) --limits signoff/jungfrau_ce.limits.toml --supply $(IR_SUPPLY_V) \
		--out $(IR_MAP_OUT)

.PHONY: congestion-map ir-map power-classes corner-power release-compare

# Power and static IR of the final database at the slow and fast corners, beside the main run's
# typical one: sign-off's own power and ir checks, through a configuration for each corner that
# includes the main one whole and moves only the power corner (signoff/jungfrau_ce_SS.toml,
# signoff/jungfrau_ce_FF.toml). Each corner's run has a folder of its own, since a run empties it,
# and its summary and drop maps go beside the views' reports. The corners run one after the other.
POWER_CORNERS = SS FF
POWER_CORNER_DIR = $(BUILD_DIR)/signoff_corner
POWER_DIR_TT = build/signoff/jungfrau_ce
POWER_DIR_SS = $(POWER_CORNER_DIR)/SS
POWER_DIR_FF = $(POWER_CORNER_DIR)/FF
corner-power:
	@$(foreach corner,$(POWER_CORNERS),$(MAKE) --no-print-directory corner-power-run-$(corner) || exit 1;)
	@$(foreach corner,TT $(POWER_CORNERS),$(MAKE) --no-print-directory corner-power-report-$(corner) || exit 1;)

corner-power-run-%:
	signoff run signoff/jungfrau_ce_$*.toml --only power,ir -j $(NUM_CORES) --out $(POWER_DIR_$*)

corner-power-report-%:
	@mkdir -p $(VIEWS)/reports
	python3 scripts/power_report.py --signoff $(POWER_DIR_$*) --corner $* --sources $(IR_SOURCES) \
		--limits signoff/jungfrau_ce.limits.toml > $(VIEWS)/reports/power_ir_$*.rpt
	cat $(VIEWS)/reports/power_ir_$*.rpt
	$(MAKE) --no-print-directory ir-map IR_DIR=$(POWER_DIR_$*)/ir IR_SUPPLY_V=$(POWER_SUPPLY_V_$*) \
		IR_MAP_OUT=$(VIEWS)/reports/ir_$*

# Split each corner's per-instance power by class: the clock network by level, the registers by unit
# and clock gate, the hold buffers by endpoint and clock branches (scripts/power_classes.tcl, .py)
power-classes:
	@mkdir -p $(VIEWS)/reports
	POWER_ODB=$(FINAL_ODB) POWER_CLASSES=$(VIEWS)/reports/power_classes.tsv openroad -no_init -exit scripts/power_classes.tcl
	@$(foreach corner,TT $(POWER_CORNERS),python3 scripts/power_classes.py $(VIEWS)/reports/power_classes.tsv \
		$(POWER_DIR_$(corner))/power/instances.tsv > $(VIEWS)/reports/power_classes_$(corner).rpt || exit 1;)
	@echo "power-classes: $(foreach corner,TT $(POWER_CORNERS),$(VIEWS)/reports/power_classes_$(corner).rpt)"

# Compare this build's final database with an earlier release's, by corner: power by class and
# unit, leakage by flavour, hold buffers, slack, slew, clock skew and IR (scripts/release_compare.py).
# RELEASE_BEFORE is that release's build folder, after its own whole make signoff.
RELEASE_BEFORE ?=
RELEASE_BEFORE_NAME ?= before
RELEASE_AFTER_NAME ?= after
release-compare:
	@test -n "$(RELEASE_BEFORE)" || { echo "release-compare: set RELEASE_BEFORE to the earlier build folder"; exit 1; }
	@mkdir -p $(VIEWS)/reports
	python3 scripts/release_compare.py --before $(RELEASE_BEFORE) --after $(BUILD_DIR)/.. \
		--before-name '$(RELEASE_BEFORE_NAME)' --after-name '$(RELEASE_AFTER_NAME)' > $(VIEWS)/reports/release_compare.rst
	cat $(VIEWS)/reports/release_compare.rst

# The supply that sign-off's ir check reads at each corner (the platform's Liberty conditions)
POWER_SUPPLY_V_SS = 0.63
POWER_SUPPLY_V_TT = 0.7
POWER_SUPPLY_V_FF = 0.77

# Continuous integration: the bench beside the flow through global placement, then the
# constraints, the early sign-off and the floorplan checks side by side
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	signoff run signoff/jungfrau_ce.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/signoff_ci
	$(MAKE) --no-print-directory proofs
	$(MAKE) --no-print-directory offset-loop

# The bench's offset_loop run at every accepted lane count. Sign-off's bench takes the design as it
# stands, so the bench is built again here for each count, with BENCH_LANES as the design's LANES.
OFFSET_LOOP_LANES = 3 4 5 6
OFFSET_LOOP = $(BUILD_DIR)/offset_loop
offset-loop: $(addprefix offset-loop-,$(OFFSET_LOOP_LANES))

offset-loop-%:
	@mkdir -p $(OFFSET_LOOP)
	@echo "offset-loop: building the bench with LANES $*"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -DBENCH_LANES=$* \
		--top-module jungfrau_ce_tb --Mdir $(OFFSET_LOOP)/lanes_$* -o bench \
		$(RTL_FILES) tests/reset_xcheck/icg_cell_model.sv tb/fakeram7_256x256.sv tb/jungfrau_ce_tb.sv > $(OFFSET_LOOP)/lanes_$*_build.log 2>&1 \
		|| { tail -n 20 $(OFFSET_LOOP)/lanes_$*_build.log; exit 1; }
	@echo "offset-loop: running +test=offset_loop with LANES $*"
	@$(OFFSET_LOOP)/lanes_$*/bench +test=offset_loop +period_ns=1 > $(OFFSET_LOOP)/lanes_$*.log 2>&1; \
		result=$$?; \
		grep -E 'ERROR|%Error|BENCH' $(OFFSET_LOOP)/lanes_$*.log; \
		if [ $$result -ne 0 ] || ! grep -qx 'BENCH PASS' $(OFFSET_LOOP)/lanes_$*.log; then \
			echo "offset-loop: LANES $* failed, log in $(OFFSET_LOOP)/lanes_$*.log"; \
			exit 1; \
		fi

# Prove the equivalent mutants and the wait bound at a bank
proofs:
	WORK=$(BUILD_DIR)/proofs tests/proofs/prove.sh

# CI places without the timing-driven rounds, which took 16 of global placement's 21 minutes in Run 11,
# and change nothing that its checks read
ci-flow:
	$(MAKE) --no-print-directory global-place PLACE_ARGS=GPL_TIMING_DRIVEN=0
	$(MAKE) --no-print-directory -j5 check-constraints ci-early check-floorplan

ci-early:
	signoff run signoff/jungfrau_ce.toml --early $(RESULTS)/3_3_place_gp.odb

# Liberty of each corner, named by the platform's lists, which the ORFS make expands
CORNERS_SIGNOFF = SS TT FF
CORNER_LIBS_SS = $$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(call sram_vt_libs,SS)
CORNER_LIBS_TT = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(call sram_vt_libs,TT)
CORNER_LIBS_FF = $$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(call sram_vt_libs,FF)

# Report insertion delay, skew and the slew at every pin of each clock tree of CHECKED_ODB, at each
# corner and mode, and fail where a slew is over Liberty's or the SDC's limit. CLOCK_SPEF_DIR holds
# the corners' SPEF; without it, wires are estimated from placement. CLOCK_MAX_TRANSITION_PS=20
# must fail.
CLOCK_MODES = func scan_shift
CLOCK_SPEF_DIR ?=
CLOCK_MAX_TRANSITION_PS ?=
# Each SRAM's clock leads its bank's registers by at least this at FF (design review R10)
CLOCK_SRAM_LEAD_PS ?= 30
# Every register clock pin meets the specification's 60 ps clock slew at every corner, SS included.
# The registers of clk lie within 5% of the period of their mean at every corner, the bound that the
# specification sets on port registers, so within 100 ps of each other.
CLOCK_REGISTER_SLEW_PS ?= 60
CLOCK_REGISTER_SKEW_PS ?= 100
CLOCK_RUNS = $(foreach corner,$(CORNERS_SIGNOFF),$(foreach mode,$(CLOCK_MODES),$(corner)-$(mode)))
clock_corner = $(firstword $(subst -, ,$*))
clock_mode = $(lastword $(subst -, ,$*))
clock-tree:
	-$(MAKE) --no-print-directory -k $(addprefix clock-tree-,$(CLOCK_RUNS))
	@mkdir -p $(BUILD_DIR)/reports
	@for run in $(subst -,_,$(CLOCK_RUNS)); do grep -h -E '^(corner|SS|TT|FF) ' $(LOGS)/clock_tree_$$run.log; done \
	  | awk '$$1 != "corner" || !header++' | tee $(BUILD_DIR)/reports/clock_tree.rpt
	@$(foreach run,$(subst -,_,$(CLOCK_RUNS)),$(call PASSED,clock_tree_$(run));)

clock-tree-%: $(CHECKED_ODB)
	$(ORFS) $(FINAL_VT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$(subst -,_,$*) \
		CLOCK_ODB=$(CHECKED_ODB) CLOCK_CORNER=$(clock_corner) CLOCK_SDC=flow/constraints/$(clock_mode).sdc \
		CLOCK_LIB_FILES='$(CORNER_LIBS_$(clock_corner))' CLOCK_MAX_TRANSITION_PS=$(CLOCK_MAX_TRANSITION_PS) \
		CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/jungfrau_ce_$(clock_corner).spef) \
		CLOCK_SRAM_LEAD_PS=$(if $(filter FF,$(clock_corner)),$(CLOCK_SRAM_LEAD_PS)) \
		CLOCK_REGISTER_SLEW_PS=$(CLOCK_REGISTER_SLEW_PS) CLOCK_REGISTER_SKEW_PS=$(CLOCK_REGISTER_SKEW_PS)
	@$(call PASSED,clock_tree_$(subst -,_,$*))

# Write each clock pin's late arrival at SS in the functional mode (scripts/clock_arrivals.tcl), for
# comparing a tree's arrivals with estimated and with routed wires (scripts/clock_shift.py). With
# ARRIVALS_SPEF the wires are that SPEF's, without it estimated on CLOCK_WIRE_LAYER (M5).
ARRIVALS_SPEF ?=
CLOCK_WIRE_LAYER ?= M5
ARRIVALS_OUT ?= $(BUILD_DIR)/reports/clock_arrivals.tsv
clock-arrivals: $(CHECKED_ODB)
	@mkdir -p $(dir $(ARRIVALS_OUT))
	$(ORFS) $(FINAL_VT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals \
		CLOCK_ODB=$(CHECKED_ODB) CLOCK_SDC=flow/constraints/func.sdc CLOCK_LIB_FILES='$(CORNER_LIBS_SS)' \
		CLOCK_SPEF=$(ARRIVALS_SPEF) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) ARRIVALS_OUT=$(abspath $(ARRIVALS_OUT))

# Write the hand-off views of the final database. One session writes the abstract, both netlists
# and the SPEF of each corner, which are sign-off's own, so that the views time as sign-off does, and
# the abstract is checked. Each corner and mode then gets two sessions of its own: one writes the
# constraints as signed off and reports the clocks (and the worst paths at SS and FF), the next
# writes the Liberty. With several corners loaded, write_timing_model gives the fast view the slow
# corner's delays. Logs and reports stay under VIEWS.
VIEWS = $(BUILD_DIR)/views
VIEWS_PARASITICS ?= $(CURDIR)/build/signoff/jungfrau_ce/parasitics
VIEWS_MODES = func scan_shift
VIEWS_PATH_CORNERS = SS FF
VIEWS_RUNS = $(foreach corner,$(CORNERS_SIGNOFF),$(foreach mode,$(VIEWS_MODES),$(corner)-$(mode)))
VIEWS_KEEPOUT_UM = $(shell sed -n 's/^export KEEPOUT_UM *= *//p' flow/stages/floorplan.mk)
# Each rail's M9 straps lie under the chip's feed points, 50 um apart
VIEWS_SUPPLY_PITCH_UM = 50
VIEWS_ORFS = $(ORFS) $(FINAL_VT) LOG_DIR=$(VIEWS)/logs REPORTS_DIR=$(VIEWS)/reports
VIEWS_PASSED = grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(VIEWS)/logs/$(1).log || { echo "make: $(1) failed"; exit 1; }
views_corner = $(firstword $(subst -, ,$*))
views_mode = $(lastword $(subst -, ,$*))
views:
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_layout \
		VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS) VIEWS_PART=layout VIEWS_CORNERS="$(CORNERS_SIGNOFF)" \
		VIEWS_LIB_FILES='$(CORNER_LIBS_SS)' VIEWS_PARASITICS=$(VIEWS_PARASITICS)
	@$(call VIEWS_PASSED,views_layout)
	$(PYTHON_EXE) scripts/check_abstract.py $(VIEWS)/jungfrau_ce.lef $(VIEWS)/jungfrau_ce.v \
		--keepout-um $(VIEWS_KEEPOUT_UM) --supply-pitch-um $(VIEWS_SUPPLY_PITCH_UM) | tee $(VIEWS)/logs/views_abstract.log
	@$(call VIEWS_PASSED,views_abstract)
	$(MAKE) --no-print-directory $(addprefix views-,$(VIEWS_RUNS))
	@for run in $(subst -,_,$(VIEWS_RUNS)); do grep -h '^clocks ' $(VIEWS)/logs/views_timing_$$run.log; done \
	  | awk '$$2 != "corner" || !header++' | tee $(VIEWS)/reports/clocks.rpt
	@for run in $(subst -,_,$(VIEWS_RUNS)); do grep -h '^summary ' $(VIEWS)/logs/views_timing_$$run.log; done \
	  | awk '$$2 != "corner" || !header++' > $(VIEWS)/reports/timing_summary.rpt

views-%:
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$(subst -,_,$*) \
		VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$(views_corner) VIEWS_MODE=$(views_mode) \
		VIEWS_SDC=flow/constraints/$(views_mode).sdc VIEWS_LIB_FILES='$(CORNER_LIBS_$(views_corner))' \
		VIEWS_PATHS=$(if $(filter $(views_corner),$(VIEWS_PATH_CORNERS)),1,0)
	@$(call VIEWS_PASSED,views_timing_$(subst -,_,$*))
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_model_$(subst -,_,$*) \
		VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS) VIEWS_PART=$(views_corner) VIEWS_MODE=$(views_mode) \
		VIEWS_CORNERS="$(CORNERS_SIGNOFF)" VIEWS_LIB_FILES='$(CORNER_LIBS_$(views_corner))'
	@$(call VIEWS_PASSED,views_model_$(subst -,_,$*))

# Run the sign-off command on the flow's thread count, and the four-state reset simulation.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run signoff/jungfrau_ce.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

# The tool's release bars on the final database, after a whole sign-off run; nothing may be open.
# Run it from a clone that lies beside the locked files, so that its lock check compares them.
release-check:
	signoff run signoff/jungfrau_ce.toml --release -j $(NUM_CORES) --out $(BUILD_DIR)/signoff_release

reset-xcheck:
	scripts/reset_xcheck.sh

# The finish step writes the final database along with the DEF
$(FINAL_ODB): $(RESULTS)/6_final.def

.PHONY: clock-tree clock-arrivals views signoff-run release-check reset-xcheck

clean:
	rm -rf $(BUILD_DIR)

FORCE:
