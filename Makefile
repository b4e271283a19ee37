# Briar-VRC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
export NUM_CORES

# Flow settings
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
include $(DESIGN_CONFIG)
include $(PLATFORM_DIR)/config.mk

BUILD := build/briar_vrc

# Stamp every source by its content
# A fresh checkout gives every file a new date, so stages depend on these stamps, which change only when a file's content does.
STAMPS := build/stamps
SOURCES := $(sort $(wildcard rtl/*.v constraints/*.sdc flow/*.tcl flow/*.mk flow/*.py scripts/*.py atpg/*.py atpg/*.c))
$(shell mkdir -p $(STAMPS); for file in $(SOURCES); do stamp=$(STAMPS)/$$(echo $$file | tr / _).sha; sum=$$(sha256sum $$file | cut -d' ' -f1); if [ ! -f $$stamp ] || [ "$$(cat $$stamp)" != "$$sum" ]; then echo $$sum > $$stamp; fi; done)
stamp = $(foreach file,$(1),$(STAMPS)/$(subst /,_,$(file)).sha)
ORFS_RESULTS := build/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
STAGE_SCRIPTS := $(call stamp,flow/load.tcl constraints/func.sdc)

.PHONY: signoff eco final_clock_report all cases synth floorplan scan pdn place report stitch chains cts clock_report hold_area route_layers route_layers_cases picture check bench mutants formal variant_probe four_state tm2_wide_space_cases early ci clean

all: report picture

# Test cases
cases:
	python3 model/make_cases.py

# Synthesis in OpenROAD-flow-scripts
synth: $(BUILD)/1_synth.odb

# Each stage that writes several files names them together, so that make reads all their dates after the stage has run.
$(BUILD)/1_synth.odb $(BUILD)/1_synth.v &: $(call stamp,$(sort $(wildcard rtl/*.v)) constraints/func.sdc flow/config.mk)
	mkdir -p $(BUILD)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(CURDIR)/build/orfs clean_synth
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(CURDIR)/build/orfs synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp build/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/logs/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb

# Floorplan and pad ring
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(call stamp,flow/floorplan.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# Scan flops, before the power grid
scan: $(BUILD)/2_scan.odb

$(BUILD)/2_scan.odb: $(BUILD)/2_floorplan.odb $(call stamp,flow/scan_replace.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/2_scan.log

# Power grid
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(BUILD)/2_scan.odb $(call stamp,flow/pdn.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

# Placement
place: $(BUILD)/4_place.odb

$(BUILD)/4_global_place.odb: $(BUILD)/3_pdn.odb $(call stamp,flow/global_place.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/4_global_place.log

$(BUILD)/4_place.odb: $(BUILD)/4_global_place.odb $(call stamp,flow/detail_place.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/4_detail_place.log

# Routing
.PHONY: global_route route gds route_picture runs_pictures

global_route: $(BUILD)/7_global_route.odb

$(BUILD)/7_global_route.odb: $(BUILD)/6_cts.odb $(call stamp,flow/global_route.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/7_global_route.log

route: $(BUILD)/8_route.odb

$(BUILD)/8_route.odb $(BUILD)/8_route.def &: $(BUILD)/7_global_route.odb $(call stamp,flow/detail_route.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/8_route.log

# Final database and GDS
gds: $(BUILD)/final.gds

# Extract a routed database
# The ECO works from the sign-off command's own parasitics of each routed database. The stage stops unless that check passed, so that no ECO round balances or repairs from a partial extraction. A run of one check ends SIGNOFF PARTIAL when it passes.
PARASITICS = build/signoff/briar_vrc.$(1)/parasitics
define extract_stage
	signoff run signoff/briar_vrc.toml --only parasitics -D stage=$(1) --out build/signoff/briar_vrc.$(1) -j $(NUM_CORES) 2>&1 \
	    | tee $(BUILD)/logs/extract_$(1).log
	grep -q "^PASS  parasitics" $(BUILD)/logs/extract_$(1).log
	test -f $(call PARASITICS,$(1))/slow_1p08V_125C.spef
	test -f $(call PARASITICS,$(1))/fast_1p32V_m40C.spef
endef

$(call PARASITICS,8_route)/fast_1p32V_m40C.spef: $(BUILD)/8_route.odb
	$(call extract_stage,8_route)

$(call PARASITICS,8_eco)/fast_1p32V_m40C.spef: $(BUILD)/8_eco.odb
	$(call extract_stage,8_eco)

# Repair on the routed database
# Two rounds repair slews, loads, setup and hold with both corners, each from the extraction of its input, because every round's new wires read worse once extracted than the session estimated them. One session for each mode then repairs hold at the fast corner alone.
.PHONY: eco
eco: $(BUILD)/8_eco_capture.odb

$(BUILD)/8_eco.odb: $(BUILD)/8_route.odb $(call PARASITICS,8_route)/fast_1p32V_m40C.spef $(call stamp,flow/eco.tcl flow/clock_balance.tcl flow/route_opens.tcl flow/list_opens.tcl) $(STAGE_SCRIPTS)
	ECO_SPEF_DIR=$(call PARASITICS,8_route) ECO_INPUT=8_route ECO_OUTPUT=8_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco.log

$(BUILD)/8_eco2.odb: $(BUILD)/8_eco.odb $(call PARASITICS,8_eco)/fast_1p32V_m40C.spef $(call stamp,flow/eco.tcl flow/clock_balance.tcl flow/route_opens.tcl flow/list_opens.tcl) $(STAGE_SCRIPTS)
	ECO_SPEF_DIR=$(call PARASITICS,8_eco) ECO_INPUT=8_eco ECO_OUTPUT=8_eco2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco2.log

$(call PARASITICS,8_eco2)/fast_1p32V_m40C.spef: $(BUILD)/8_eco2.odb
	$(call extract_stage,8_eco2)

$(BUILD)/8_eco_func.odb: $(BUILD)/8_eco2.odb $(call PARASITICS,8_eco2)/fast_1p32V_m40C.spef $(call stamp,flow/eco_hold.tcl flow/setup_slack.tcl flow/route_opens.tcl flow/list_opens.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc) $(STAGE_SCRIPTS)
	ECO_SPEF_DIR=$(call PARASITICS,8_eco2) ECO_MODE=func ECO_INPUT=8_eco2 ECO_OUTPUT=8_eco_func $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD)/logs/8_eco_func.log

$(BUILD)/8_eco_shift.odb: $(BUILD)/8_eco_func.odb $(call PARASITICS,8_eco2)/fast_1p32V_m40C.spef $(call stamp,flow/eco_hold.tcl flow/setup_slack.tcl flow/route_opens.tcl flow/list_opens.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc) $(STAGE_SCRIPTS)
	ECO_SPEF_DIR=$(call PARASITICS,8_eco2) ECO_MODE=shift ECO_INPUT=8_eco_func ECO_OUTPUT=8_eco_shift $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD)/logs/8_eco_shift.log

$(BUILD)/8_eco_capture.odb: $(BUILD)/8_eco_shift.odb $(call PARASITICS,8_eco2)/fast_1p32V_m40C.spef $(call stamp,flow/eco_hold.tcl flow/setup_slack.tcl flow/route_opens.tcl flow/list_opens.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc) $(STAGE_SCRIPTS)
	ECO_SPEF_DIR=$(call PARASITICS,8_eco2) ECO_MODE=capture ECO_INPUT=8_eco_shift ECO_OUTPUT=8_eco_capture $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD)/logs/8_eco_capture.log

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/8_eco_capture.odb $(call stamp,flow/finish.tcl flow/route_opens.tcl flow/list_opens.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/9_finish.log

# Stream with seal ring and fill
# The kit's seal ring PCell needs its own technology and macro path.
$(BUILD)/final.gds: $(BUILD)/final.def $(call stamp,flow/gds.py)
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd "gds_files=$(GDS_FILES)" \
	    -rd def_file=$< -rd output=$@ 2>&1 | tee $(BUILD)/logs/9_gds.log

# Routed layout picture
route_picture: $(BUILD)/route_layout.png

$(BUILD)/route_layout.png: $(BUILD)/final.odb $(call stamp,flow/route_picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_picture.tcl 2>&1 | tee $(BUILD)/logs/9_picture.log
	convert $(BUILD)/route_layout.jpg $@

# The committed pictures in runs/ are these two, scaled down and reduced to a small palette
runs_pictures: $(BUILD)/layout.png $(BUILD)/route_layout.png
	convert $(BUILD)/layout.png -resize 560x -colors 48 runs/place_layout.png
	convert $(BUILD)/route_layout.png -resize 640x -colors 64 runs/route_layout.png

# Placement reports and facts
report: $(BUILD)/place_facts.json

$(BUILD)/place_facts.json: $(BUILD)/4_place.odb flow/report_place.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/report_place.tcl 2>&1 | tee $(BUILD)/logs/4_report.log

# Scan stitching
stitch: $(BUILD)/5_scan.odb

$(BUILD)/5_scan.odb: $(BUILD)/4_place.odb $(call stamp,flow/scan_stitch.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/5_scan.log

scan/chains.txt scan/test_pins.txt: $(BUILD)/5_scan.odb

# Clock tree and repair in func mode
cts: $(BUILD)/6_cts.odb

$(BUILD)/6_2_cts_func.odb: $(BUILD)/5_scan.odb $(call stamp,flow/cts.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_cts.log

$(BUILD)/6_1_cts.odb $(BUILD)/hold_buffers_func.txt: $(BUILD)/6_2_cts_func.odb

# Hold repair in shift mode
$(BUILD)/6_3_cts_shift.odb: $(BUILD)/6_2_cts_func.odb $(call stamp,flow/cts_shift.tcl constraints/shift.sdc) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(BUILD)/logs/6_cts_shift.log

# Hold repair at the fast corner alone
$(BUILD)/6_cts.odb: $(BUILD)/6_3_cts_shift.odb $(call stamp,flow/cts_fast.tcl) $(STAGE_SCRIPTS)
	$(OPENROAD) flow/cts_fast.tcl 2>&1 | tee $(BUILD)/logs/6_cts_fast.log

# Scan chain check
chains: $(BUILD)/6_cts.odb scan/chains.txt scan/test_pins.txt
	openroad -python -no_init -exit scripts/check_chains.py $(BUILD)/6_cts.odb scan/chains.txt scan/test_pins.txt

# Clock insertion and skew
# Both modes are reported before a miss in either fails the target, so a func miss never hides the shift groups.
clock_report: $(BUILD)/6_cts.odb
	status=0; \
	CLOCK_MODE=func $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/6_clock_func.log || status=1; \
	CLOCK_MODE=shift $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/6_clock_shift.log || status=1; \
	exit $$status

# Clock insertion and skew on the routed chip, with the parasitics that sign-off extracted
SIGNOFF_OUT ?= build/signoff/briar_vrc
final_clock_report: $(BUILD)/final.odb
	status=0; \
	CLOCK_MODE=func CLOCK_DATABASE=$(BUILD)/final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/9_clock_func.log || status=1; \
	CLOCK_MODE=shift CLOCK_DATABASE=$(BUILD)/final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/9_clock_shift.log || status=1; \
	exit $$status

# Hold buffer area
# The database is the final one once it exists, and the clock tree's until then.
HOLD_DB ?= $(if $(wildcard $(BUILD)/final.odb),$(BUILD)/final.odb,$(BUILD)/6_cts.odb)

CTS_HOLD_LISTS := $(foreach name,func fast shift,$(BUILD)/hold_buffers_$(name).txt)
HOLD_LISTS ?= $(if $(wildcard $(BUILD)/final.odb),$(CTS_HOLD_LISTS) $(foreach name,route eco eco2 eco_func eco_shift eco_capture,$(BUILD)/hold_buffers_$(name).txt),$(CTS_HOLD_LISTS))

hold_area: $(HOLD_DB)
	HOLD_DATABASE=$(HOLD_DB) HOLD_LISTS="$(HOLD_LISTS)" $(OPENROAD) scripts/hold_area.tcl 2>&1 | tee $(BUILD)/logs/hold_area.log

# Signal routing layers of the routed chip
# The project's check of the specification's layer rule (Floorplan section): signals route on Metal1 to Metal5.
# Sign-off's routing check counts a net's ports with its wires, and the ports are the bond pads on TopMetal2,
# so this check alone bars the signal layers; make signoff stops when it fails.
route_layers: $(BUILD)/final.def
	python3 scripts/check_route_layers.py $(TECH_LEF) $(BUILD)/final.def 2>&1 | tee $(BUILD)/logs/route_layers.log

# The route layer check on its own cases: the good one must pass and each bad one must fail
route_layers_cases:
	python3 scripts/check_route_layers.py $(TECH_LEF) tests/cases/route_layers_good.def
	for case in wire via unknown count truncated tail; do \
	    if python3 scripts/check_route_layers.py $(TECH_LEF) tests/cases/route_layers_$$case.def; then \
	        echo "route_layers_cases: $$case was not caught"; exit 1; \
	    fi; \
	done
	@echo "route_layers_cases: the good case passed and the six bad cases failed"

# Layout picture
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/4_place.odb $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(BUILD)/logs/4_picture.log
	convert $(BUILD)/layout.jpg $@

# Floorplan and scan targets
check: $(BUILD)/place_facts.json
	python3 scripts/check_targets.py

# Sign-off on the sources
bench:
	signoff run signoff/briar_vrc.toml --only lock,design,bench --out build/signoff/briar_vrc.bench -j $(NUM_CORES)

four_state:
	scripts/four_state.sh

# Scan shift through every chain
# The netlist is the final one once it exists, and the clock tree's until then.
.PHONY: shift_sim shift_ir

SHIFT_DB ?= $(if $(wildcard $(BUILD)/final.odb),$(BUILD)/final.odb,$(BUILD)/6_cts.odb)

shift_sim: $(SHIFT_DB) scan/chains.txt
	scripts/shift_sim.sh --db $(SHIFT_DB) --chains scan/chains.txt 2>&1 | tee $(BUILD)/logs/shift_sim.log

# Random shift activity on the routed netlist
SHIFT_IR_DB ?= $(if $(wildcard $(BUILD)/final.odb),$(BUILD)/final.odb,$(BUILD)/8_route.odb)
SHIFT_CYCLES ?= 4000

$(BUILD)/shift_activity.vcd: $(SHIFT_IR_DB) scan/chains.txt tb/shift_tb.sv tb/kit_cells.sv scripts/shift_sim.sh scripts/chain_lengths.sh scripts/kit_models.sh
	scripts/shift_sim.sh --db $(SHIFT_IR_DB) --chains scan/chains.txt --random $(SHIFT_CYCLES) --vcd $@ \
	    --work $(BUILD)/shift_activity 2>&1 | tee $(BUILD)/logs/shift_activity.log

# Static IR drop of the shift workload
# Given SHIFT_IR_SPEF (make signoff passes sign-off's slow-corner extraction), the power rests on extracted wires; without it, on placement estimates.
SHIFT_IR_SPEF ?=

shift_ir: $(BUILD)/shift_activity.vcd $(SHIFT_IR_DB) scripts/shift_ir.tcl
	SHIFT_IR_DB=$(SHIFT_IR_DB) SHIFT_VCD=$(BUILD)/shift_activity.vcd SHIFT_IR_SPEF=$(SHIFT_IR_SPEF) $(OPENROAD) scripts/shift_ir.tcl 2>&1 | tee $(BUILD)/logs/shift_ir.log

# Stuck-at test patterns
# The ATPG reads the final netlist, and the pattern simulation runs every pattern on it through the STIL file.
.PHONY: atpg pattern_sim timing_sim fault_check atpg_cases

ATPG := build/atpg
ATPG_NETLIST ?= $(BUILD)/final.v
ATPG_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_SOURCES := $(sort $(wildcard atpg/*.py atpg/*.c))
RUN_SEED ?= 1

$(ATPG)/patterns.txt $(ATPG)/faults.txt $(ATPG)/detected.txt $(ATPG)/coverage.txt $(ATPG)/undetected.txt &: $(ATPG_NETLIST) scan/chains.txt scan/test_pins.txt $(call stamp,$(ATPG_SOURCES))
	mkdir -p $(ATPG) $(BUILD)/logs
	python3 -m atpg.run --netlist $(ATPG_NETLIST) --liberty $(ATPG_LIBERTY) --chains scan/chains.txt --pins scan/test_pins.txt \
	    --out $(ATPG) --jobs $(NUM_CORES) --seed $(RUN_SEED) 2>&1 | tee $(BUILD)/logs/atpg.log

$(ATPG)/briar_vrc.stil: $(ATPG)/patterns.txt $(call stamp,$(ATPG_SOURCES))
	python3 -m atpg.stil --patterns $< --chains scan/chains.txt --pins scan/test_pins.txt --out $@ $(HANDOFF_TAGS)

atpg: $(ATPG)/briar_vrc.stil

pattern_sim: $(ATPG)/briar_vrc.stil
	scripts/pattern_sim.sh --netlist $(ATPG_NETLIST) --stil $(ATPG)/briar_vrc.stil --chains scan/chains.txt --pins scan/test_pins.txt \
	    --work $(ATPG)/pattern_sim --report $(ATPG)/pattern_sim.txt --jobs $(NUM_CORES) 2>&1 | tee $(BUILD)/logs/pattern_sim.log

# The chain flush, the first capture patterns and a reset pattern with sign-off's delays at the slow and fast corners
timing_sim: $(ATPG)/patterns.txt
	scripts/timing_sim.sh --db $(BUILD)/final.odb --patterns $(ATPG)/patterns.txt --spef-dir $(SIGNOFF_OUT)/parasitics \
	    --work $(ATPG)/timing_sim --jobs $(NUM_CORES) 2>&1 | tee $(BUILD)/logs/timing_sim.log

# Faults drawn from the fault list and injected one at a time into the netlist simulation
fault_check: $(ATPG)/patterns.txt
	python3 scripts/fault_inject.py --netlist $(ATPG_NETLIST) --faults $(ATPG)/faults.txt --kinds $(ATPG)/detected.txt \
	    --patterns $(ATPG)/patterns.txt \
	    --work $(ATPG)/fault_check --jobs $(NUM_CORES) 2>&1 | tee $(BUILD)/logs/fault_check.log

# The ATPG and the flush simulation on their own small cases, the SAT engine against brute force on random circuits,
# and the SRAM model against the kit's model, which must also catch a model with its bit write mask broken
atpg_cases:
	python3 -m atpg.check_cases
	python3 tests/test_sat.py
	python3 -m atpg.check_memory --work build/check_memory
	mkdir -p build/check_memory_broken
	python3 -m atpg.check_memory --work build/check_memory_broken --break-mask > build/check_memory_broken/check.log 2>&1; \
	  status=$$?; cat build/check_memory_broken/check.log; \
	  [ $$status != 0 ] && grep -q '^  mismatch: ' build/check_memory_broken/check.log \
	  || { echo 'atpg_cases: the broken memory model was not caught by its mismatches'; exit 1; }
	echo 'atpg_cases: the broken memory model fails as it must'

# I/O supply of the pad ring
# The pad currents come from the functional activity that sign-off's power read and from the shift workload's VCD, so the target runs after sign-off and shift_ir.
.PHONY: io_supply io_ring_cases

IO_SUPPLY := build/io_supply
IO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
IO_JOBS ?= $(NUM_CORES)

io_supply: $(BUILD)/final.def $(BUILD)/shift_activity.vcd
	mkdir -p $(IO_SUPPLY)
	python3 scripts/io_currents.py --def $(BUILD)/final.def --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	    --vcd $(BUILD)/shift_activity.vcd --io-lib-dir $(IO_KIT)/lib --out $(IO_SUPPLY) 2>&1 | tee $(BUILD)/logs/io_currents.log
	python3 scripts/io_ring.py --def $(BUILD)/final.def --io-lef $(IO_KIT)/lef/sg13g2_io.lef \
	    --bond-lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --gds $(IO_KIT)/gds/sg13g2_io.gds --currents $(IO_SUPPLY)/currents.json --out $(IO_SUPPLY) 2>&1 | tee $(BUILD)/logs/io_ring.log
	python3 scripts/io_ssn.py --ring-json $(IO_SUPPLY)/ring.json --ring-dir $(IO_SUPPLY) --def $(BUILD)/final.def \
	    --shift-vcd $(BUILD)/shift_activity.vcd --out $(IO_SUPPLY) --jobs $(IO_JOBS) 2>&1 | tee $(BUILD)/logs/io_ssn.log
	python3 scripts/io_supply.py --dir $(IO_SUPPLY) $(HANDOFF_TAGS) 2>&1 | tee $(BUILD)/logs/io_supply.log

# The ring solver on a uniform ring computed by hand, and on a case that must fail
io_ring_cases:
	python3 scripts/io_ring_cases.py

# The TopMetal2 wide-line space check on its cases: each must give its count of markers, and the two that it cannot judge must stop it
tm2_wide_space_cases:
	python3 scripts/tm2_wide_space_cases.py

# Constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	signoff run signoff/briar_vrc.toml --early $(BUILD)/4_place.odb -j $(NUM_CORES)

# Equivalence proof of the reset acknowledge mutant
formal:
	formal/run.sh

# Port comparison of the RTL with mutant 90, and with a control change that must show at the dose port
variant_probe:
	python3 scripts/variant_probe.py mutant90 --jobs $(NUM_CORES)
	python3 scripts/variant_probe.py line_index_step --jobs $(NUM_CORES)

# Bench with its mutants
mutants:
	signoff run signoff/briar_vrc.toml --only lock,design,bench,coverage,mutants --out build/signoff/briar_vrc.function -j $(NUM_CORES)

# Sign-off from a clean checkout
# The checks' results do not depend on their job count, so the full run may use more jobs than the flow's pinned thread count.
SIGNOFF_JOBS ?= 14
signoff:
	$(MAKE) gds
	$(MAKE) four_state check chains hold_area route_layers shift_sim
	$(MAKE) atpg pattern_sim
	mkdir -p build/signoff
	-signoff run signoff/briar_vrc.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/briar_vrc.log
	$(MAKE) shift_ir SHIFT_IR_SPEF=build/signoff/briar_vrc/parasitics/slow_1p08V_125C.spef
	$(MAKE) timing_sim SIGNOFF_OUT=build/signoff/briar_vrc
	$(MAKE) io_supply SIGNOFF_OUT=build/signoff/briar_vrc
	$(MAKE) handoff SIGNOFF_OUT=build/signoff/briar_vrc
	@status=0; \
	$(MAKE) final_clock_report SIGNOFF_OUT=build/signoff/briar_vrc || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: the project's scripts passed; the sign-off verdict follows"; \
	else echo "make signoff: the clock report missed its limits; the sign-off verdict follows"; fi; \
	tail -n 1 build/signoff/briar_vrc.log; \
	test $$status -eq 0 && tail -n 1 build/signoff/briar_vrc.log | grep -q "^SIGNOFF PASS"

# Hand-off views
# Every view comes from the one run that sign-off judged, so the target never starts a flow stage. It takes the final database and GDS as they are and stops if they, or the constraints, are not the ones that sign-off read. The SPEF files and the functional IR-drop maps are sign-off's own, from the run in SIGNOFF_OUT.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Name the run after its build folder, or after the checkout when the build folder is inside it
BUILD_FOLDER := $(notdir $(realpath build))
RUN_NAME ?= $(if $(filter build,$(BUILD_FOLDER)),$(notdir $(CURDIR)),$(patsubst %-build,%,$(BUILD_FOLDER)))
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)
HANDOFF_TAGS = --run $(RUN_NAME) --commit $(HANDOFF_COMMIT)
.PHONY: handoff

handoff:
	python3 scripts/handoff_views.py inputs --build $(BUILD) --signoff $(SIGNOFF_OUT) --atpg $(ATPG) --io-supply $(IO_SUPPLY)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF)/ir/func $(HANDOFF)/ir/shift $(HANDOFF)/scan $(HANDOFF)/spares $(HANDOFF)/test $(HANDOFF)/supply
	for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $$corner parasitics and timing model"; \
	    cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/briar_vrc_$${corner%%_*}.spef || exit 1; \
	    HANDOFF_CORNER=$${corner%%_*} HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef HANDOFF_DIR=$(HANDOFF) \
	        $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_$${corner%%_*}.log || exit 1; \
	done
	@echo "handoff: layout, constraints and scan files"
	cp $(BUILD)/final.gds $(HANDOFF)/briar_vrc.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(HANDOFF)/constraints/
	cp scan/chains.txt scan/test_pins.txt $(HANDOFF)/scan/
	openroad -python -no_init -exit scripts/handoff_scan.py --db $(BUILD)/final.odb --chains scan/chains.txt --pins scan/test_pins.txt \
	    --shift-sdc constraints/shift.sdc --capture-sdc constraints/capture.sdc --out $(HANDOFF)/scan $(HANDOFF_TAGS) 2>&1 \
	    | tee $(BUILD)/logs/handoff_scan.log
	openroad -python -no_init -exit scripts/handoff_spares.py --db $(BUILD)/final.odb --out $(HANDOFF)/spares $(HANDOFF_TAGS) 2>&1 \
	    | tee $(BUILD)/logs/handoff_spares.log
	@echo "handoff: test patterns and coverage"
	cp $(ATPG)/briar_vrc.stil $(ATPG)/coverage.txt $(ATPG)/undetected.txt $(ATPG)/pattern_sim.txt $(ATPG)/timing_sim/timing_sim.txt $(HANDOFF)/test/
	@echo "handoff: I/O supply"
	cp $(IO_SUPPLY)/io_supply.txt $(IO_SUPPLY)/io_supply.json $(HANDOFF)/supply/
	@echo "handoff: IR drop of the functional workload"
	python3 scripts/handoff_ir.py func --signoff $(SIGNOFF_OUT) --out $(HANDOFF)/ir/func $(HANDOFF_TAGS)
	cp $(SIGNOFF_OUT)/ir/{VDD,VSS}.{voltage.csv,log} $(HANDOFF)/ir/func/
	@echo "handoff: IR drop of the shift workload"
	python3 scripts/handoff_ir.py shift --voltages $(BUILD)/shift_ir --log $(BUILD)/logs/shift_ir.log --out $(HANDOFF)/ir/shift $(HANDOFF_TAGS)
	cp $(BUILD)/shift_ir/{VDD,VSS}.{voltage.csv,plain_voltage.csv,sources.loc} $(BUILD)/logs/shift_ir.log $(HANDOFF)/ir/shift/
	python3 scripts/handoff_views.py manifest --dir $(HANDOFF) --signoff $(SIGNOFF_OUT) $(HANDOFF_TAGS)

# Continuous integration
ci: mutants formal variant_probe four_state route_layers_cases atpg_cases io_ring_cases tm2_wide_space_cases check early

clean:
	rm -rf build/orfs $(BUILD)
