# ssw_engine build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD_DIR ?= build/ssw_engine
BUILD := $(abspath $(BUILD_DIR))
THREADS ?= 8
PYTHON_EXE ?= python3
# Optional CPU list for the OpenROAD and Yosys runs, for example PIN="taskset -c 0-7"
PIN ?=
export THREADS

SKY130_CONFIG := $(abspath flow/sky130/config.mk)
IHP_CONFIG := $(abspath flow/ihp/config.mk)
include $(SKY130_CONFIG)

RTL := $(wildcard rtl/*.sv rtl/kit/*/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
ORFS := $(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS)

# Input stamps
# A checkout is laid anew in every session while build/ survives, so stages
# follow the content of their inputs, not their dates. Each stamp holds the
# checksum of a stage's own inputs and is rewritten only when that changes.
INPUTS := $(BUILD)/inputs
.PHONY: FORCE
FORCE:

define input_stamp
$(INPUTS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis, sky130hd
SKY130_WORK := $(BUILD)/orfs
SKY130_NETLIST := $(BUILD)/synth/ssw_engine.v

.PHONY: synth
synth: $(SKY130_NETLIST)

$(SRAM_LIB_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition/d' $< > $@

$(eval $(call input_stamp,synth,$(RTL) flow/sky130/config.mk flow/sky130/synth.tcl constraints/ssw_engine_func.sdc constraints/ssw_engine_interface.sdc))
$(SKY130_NETLIST): $(INPUTS)/synth.md5 $(ADDITIONAL_LIBS)
	rm -rf $(SKY130_WORK)/results $(SKY130_WORK)/objects
	$(ORFS) DESIGN_CONFIG=$(SKY130_CONFIG) WORK_HOME=$(SKY130_WORK) BUILD_DIR=$(BUILD) \
	    $(SKY130_WORK)/results/sky130hd/ssw_engine/base/1_2_yosys.v
	mkdir -p $(@D)
	cp $(SKY130_WORK)/results/sky130hd/ssw_engine/base/1_2_yosys.v $@
	cp $(SKY130_WORK)/reports/sky130hd/ssw_engine/base/synth_stat.txt $(BUILD)/synth/stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ ssw_engine$$" $(BUILD)/synth/stat.txt | awk '{print "Synthesized cells, SRAMs included:", $$1}'

# Checksum of the netlist with its source-line attributes left out, since
# they hold the checkout's path
.PHONY: synth-checksum
synth-checksum: $(SKY130_NETLIST)
	@sed 's/(\* src = "[^"]*" \*)//g' $< | md5sum | sed 's|-$$|synthesized netlist, source attributes left out|'

# Reference synthesis, IHP SG13G2
IHP_WORK := $(BUILD)/ihp
IHP_NETLIST := $(IHP_WORK)/ssw_engine_ihp.v
IHP_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach size,512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

.PHONY: synth-ihp check-ihp
synth-ihp: $(IHP_NETLIST)

$(eval $(call input_stamp,synth_ihp,$(RTL) flow/ihp/config.mk flow/ihp/ssw_engine_ihp.sdc))
$(IHP_NETLIST): $(INPUTS)/synth_ihp.md5
	rm -rf $(IHP_WORK)/orfs/results $(IHP_WORK)/orfs/objects
	$(ORFS) DESIGN_CONFIG=$(IHP_CONFIG) WORK_HOME=$(IHP_WORK)/orfs \
	    $(IHP_WORK)/orfs/results/ihp-sg13g2/ssw_engine/base/1_2_yosys.v
	cp $(IHP_WORK)/orfs/results/ihp-sg13g2/ssw_engine/base/1_2_yosys.v $@
	cp $(IHP_WORK)/orfs/reports/ihp-sg13g2/ssw_engine/base/synth_stat.txt $(IHP_WORK)/stat.txt

check-ihp: $(IHP_NETLIST)
	NETLIST=$< LIBERTY="$(IHP_LIBERTY)" yosys -q -c flow/ihp/check_cells.tcl

# A copy of the netlist with one buffer taken from the sky130 library must fail
.PHONY: check-ihp-negative
check-ihp-negative: $(IHP_NETLIST)
	sed '0,/^ *sg13g2_buf_1 /s//  sky130_fd_sc_hd__buf_1 /' $< > $(IHP_WORK)/foreign.v
	echo '(* blackbox *) module sky130_fd_sc_hd__buf_1(input A, output X); endmodule' >> $(IHP_WORK)/foreign.v
	! cmp -s $< $(IHP_WORK)/foreign.v
	NETLIST=$(IHP_WORK)/foreign.v LIBERTY="$(IHP_LIBERTY)" yosys -q -c flow/ihp/check_cells.tcl \
	    > $(IHP_WORK)/negative.log 2>&1; status=$$?; cat $(IHP_WORK)/negative.log; \
	    test $$status -ne 0 && grep -q "IHP CHECK FAIL" $(IHP_WORK)/negative.log

# The default target builds the hand-off views from a clean checkout
.PHONY: all
all: views eco1-views

# Layout stages, each reading the previous stage's database
OPENROAD := $(PIN) openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := $(PIN) openroad -python -exit -no_init -threads $(THREADS)
# Extraction rules of the kit: maximum RC for the slow corner, minimum for the fast one
RCX_RULES_slow := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_fast := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
LAYOUT_ENV := BUILD=$(BUILD) NETLIST=$(SKY130_NETLIST) SDC=$(abspath constraints/ssw_engine_func.sdc) \
              RCX_RULES_slow=$(RCX_RULES_slow) RCX_RULES_fast=$(RCX_RULES_fast) FILL_RULES=$(SKY130_PLATFORM)/fill.json
LOGS := $(BUILD)/logs
# The layout stages read the functional constraints, which source the
# interface file; the shift constraints serve the sign-off and the views.
LAYOUT_SCRIPTS := flow/sky130/setup.tcl constraints/ssw_engine_func.sdc constraints/ssw_engine_interface.sdc

.PHONY: floorplan power_grid scan global_place scan_chains fanout_trees place clock_tree global_route route eco final gds check-layout flow

floorplan: $(BUILD)/2_floorplan.odb
power_grid: $(BUILD)/3_power_grid.odb
scan: $(BUILD)/4_scan.odb
global_place: $(BUILD)/5_global_place.odb
scan_chains: $(BUILD)/6_scan_chains.odb
fanout_trees: $(BUILD)/6_fanout.odb
place: $(BUILD)/7_placed.odb
clock_tree: $(BUILD)/8_cts.odb
global_route: $(BUILD)/9_global_route.odb
route: $(BUILD)/10_routed.odb
eco: $(BUILD)/13_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

define layout_stage
$(eval $(call input_stamp,$(1),flow/sky130/$(3).tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk $(4)))
$(BUILD)/$(1).odb: $(2) $(INPUTS)/$(1).md5 $(ADDITIONAL_LIBS)
	mkdir -p $(LOGS)
	$$(LAYOUT_ENV) $(OPENROAD) flow/sky130/$(3).tcl > $(LOGS)/$(1).log 2>&1 || \
	    (tail -30 $(LOGS)/$(1).log; exit 1)
	grep -E "^(Die|Synthesized|tns|wns|worst slack|Scan|Chain|Power)" $(LOGS)/$(1).log || true
endef

$(eval $(call layout_stage,2_floorplan,$(SKY130_NETLIST),floorplan))
$(eval $(call layout_stage,3_power_grid,$(BUILD)/2_floorplan.odb,power_grid))
$(eval $(call layout_stage,4_scan,$(BUILD)/3_power_grid.odb,scan_replace))
$(eval $(call layout_stage,5_global_place,$(BUILD)/4_scan.odb,global_place))
$(eval $(call layout_stage,6_scan_chains,$(BUILD)/5_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_fanout,$(BUILD)/6_scan_chains.odb,fanout_trees))
$(eval $(call layout_stage,7_placed,$(BUILD)/6_fanout.odb,detail_place))
$(eval $(call layout_stage,8_cts,$(BUILD)/7_placed.odb,clock_tree,flow/sky130/clock_report.tcl flow/sky130/clock_branches.tcl))
$(eval $(call layout_stage,9_global_route,$(BUILD)/8_cts.odb,global_route))
$(eval $(call layout_stage,10_routed,$(BUILD)/9_global_route.odb,detail_route))

# Extraction of a routed stage at one corner
$(eval $(call input_stamp,extract,flow/sky130/extract.tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk))
define extraction
$(BUILD)/$(1)_%.spef: $(BUILD)/$(1).odb $(INPUTS)/extract.md5
	STAGE=$(1) CORNER=$$* $(LAYOUT_ENV) $(OPENROAD) flow/sky130/extract.tcl > $(LOGS)/$(1)_$$*_extract.log 2>&1 || \
	    (tail -30 $(LOGS)/$(1)_$$*_extract.log; exit 1)
endef
$(eval $(call extraction,10_routed))
$(eval $(call extraction,11_eco))

# Three ECO rounds, each on the extraction of the one before
# A round whose incremental detailed route stops on a pin without access
# point (DRT-1231) is run again with the nets of the pins named so far routed
# afresh too, up to three times, and then with every net routed afresh.
define eco_stage
$(eval $(call input_stamp,$(1),flow/sky130/eco.tcl flow/sky130/clock_report.tcl flow/sky130/clock_branches.tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk))
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb $(BUILD)/$(2)_slow.spef $(BUILD)/$(2)_fast.spef $(INPUTS)/$(1).md5 $(ADDITIONAL_LIBS)
	mkdir -p $(LOGS)
	rm -f $(LOGS)/$(1)_access_*.log $(LOGS)/$(1)_full_route.log
	pins=""; log=$(LOGS)/$(1).log; \
	for try in 1 2 3 4; do \
	    if [ $$$$try -eq 4 ]; then \
	        echo "$(1): DRT-1231 after three tries, routing every net again"; \
	        log=$(LOGS)/$(1)_full_route.log; \
	        ECO_FROM=$(2) ECO_TO=$(1) ECO_FULL_ROUTE=1 $(LAYOUT_ENV) $(OPENROAD) flow/sky130/eco.tcl > $$$$log 2>&1 && break; \
	        tail -30 $$$$log; exit 1; \
	    fi; \
	    ECO_FROM=$(2) ECO_TO=$(1) ECO_ACCESS_PINS="$$$$pins" $(LAYOUT_ENV) $(OPENROAD) flow/sky130/eco.tcl > $$$$log 2>&1 && break; \
	    grep -q "DRT-1231" $$$$log || { tail -30 $$$$log; exit 1; }; \
	    pins="$$$$pins $$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$$$log | tr '\n' ' ')"; \
	    echo "$(1): DRT-1231, running again with the nets of$$$$pins routed afresh"; \
	    log=$(LOGS)/$(1)_access_$$$$try.log; \
	done; \
	grep -hE "^(ECO|worst slack|tns)" $$$$log
endef
$(eval $(call eco_stage,11_eco,10_routed))
$(eval $(call eco_stage,12_eco,11_eco))
$(eval $(call extraction,12_eco))
$(eval $(call eco_stage,13_eco,12_eco))
$(eval $(call extraction,13_eco))

# The last round's own extraction must be clean of slew and capacitance
# misses before the final stage
$(eval $(call input_stamp,electrical,flow/sky130/electrical.tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk))
$(BUILD)/13_eco.electrical: $(BUILD)/13_eco_slow.spef $(BUILD)/13_eco_fast.spef $(INPUTS)/electrical.md5
	STAGE=13_eco $(LAYOUT_ENV) $(OPENROAD) flow/sky130/electrical.tcl > $(LOGS)/13_eco_electrical.log 2>&1 || \
	    (grep -E "^(Electrical|worst)|VIOLATED" $(LOGS)/13_eco_electrical.log | head -30; tail -3 $(LOGS)/13_eco_electrical.log; exit 1)
	grep -E "^(Electrical|worst|tns)" $(LOGS)/13_eco_electrical.log
	touch $@
$(eval $(call layout_stage,final,$(BUILD)/13_eco.odb $(BUILD)/13_eco.electrical,final))

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF's
# folder, so the technology file is written beside the final DEF.
KLAYOUT_TECH := $(BUILD)/klayout.lyt
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(SKY130_PLATFORM)/sky130hd.lyt --output $(KLAYOUT_TECH) \
	    --lef-files $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(BUILD)
	klayout -zz -rd design_name=ssw_engine -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(SKY130_PLATFORM)/gds/sky130_fd_sc_hd.gds $(ADDITIONAL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/final_gds.log 2>&1 || (tail -30 $(LOGS)/final_gds.log; exit 1)
	@grep -iE "error|warn" $(LOGS)/final_gds.log | head -20 || true

# Floorplan and scan targets on the placed design
check-layout: $(BUILD)/7_placed.odb
	BUILD=$(BUILD) DATABASE=$< LEGALIZED=1 $(OPENROAD) flow/sky130/check_layout.tcl

# The flow that every change must pass: synthesis through global placement
flow: $(BUILD)/5_global_place.odb

# Feed points of the grid for the sign-off configuration's [power] table,
# committed as signoff/ssw_engine.power.toml
.PHONY: power-sources
power-sources: $(BUILD)/3_power_grid.odb
	DATABASE=$< OUTPUT=signoff/ssw_engine.power.toml $(OPENROAD) flow/sky130/power_sources.tcl

# Picture of the final layout for the README and run records, drawn by
# KLayout from the GDS
.PHONY: picture
picture: $(BUILD)/final.gds
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/sky130/picture.py $< runs/ssw_engine_layout.png

# Checks
SIGNOFF_CONFIG := signoff/ssw_engine.toml

.PHONY: test-model check-function check-function-eco1 check-early check-stitched check-stitched-negative ci signoff
test-model:
	python3 -m unittest tests/test_model.py

check-function: $(SRAM_LEFS)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-early: $(BUILD)/6_scan_chains.odb $(SRAM_LEFS)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) --early $< --out build/signoff/early

check-stitched: $(BUILD)/6_scan_chains.odb
	BUILD=$(BUILD) DATABASE=$< $(OPENROAD) flow/sky130/check_layout.tcl

# Three copies of the stitched database must fail: one in which a
# synchronizer's second stage comes ahead of its first on the chain, one in
# which chain 5 runs from core_clk into the APB domain and ends on an APB
# flop, and one whose lockup latch is on the capturing clock
check-stitched-negative: $(BUILD)/6_scan_chains.odb
	OPENROAD="$(OPENROAD)" tests/test_check_stitched.sh $< $(BUILD)/stitched_negative

# Workload cycle counts for the power figures
# The bench's workload test on the RTL, with probes bound to the sequencer and
# the SRAM wrappers. They print the cycles in TRACK and in a window and each
# SRAM's selected cycles.
POWER_PROBE_WORK := $(BUILD)/power_probe
POWER_PROBE_THREADS ?= 2

.PHONY: power-probe
power-probe:
	mkdir -p $(POWER_PROBE_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(POWER_PROBE_WORK)/obj --cc --main --exe --build -j $(POWER_PROBE_THREADS) \
	    --prefix Vbench --top-module ssw_engine_tb -o bench --x-initial unique --x-assign unique \
	    -Itb -Irtl/kit/sky130 -Irtl $(wildcard tb/models/*.v) tb/probes/sky130_fd_sc_hd__sdlclkp_2.sv \
	    rtl/kit/sky130/*.sv $(filter-out rtl/ssw_engine.sv,$(wildcard rtl/*.sv)) rtl/ssw_engine.sv tb/ssw_engine_tb.sv \
	    tb/probes/ssw_power_probe.sv > $(POWER_PROBE_WORK)/build.log 2>&1
	$(POWER_PROBE_WORK)/obj/bench +verilator+seed+1 +test=workload +period_ns=13.333 | tee $(POWER_PROBE_WORK)/workload.log
	grep -q '^BENCH PASS' $(POWER_PROBE_WORK)/workload.log

# Known misses of the frozen RTL
# The bench on the RTL, as for the power probe, run on the cases of
# tests/cases/known_miss. The target passes while the bench fails exactly as
# documented there, and fails once the bench passes (the fault was fixed, so
# the case belongs in the bench's own runs) or fails in any other way.
KNOWN_MISS_WORK := $(BUILD)/known_miss
KNOWN_MISS_THREADS ?= 2
KNOWN_MISS_SOURCES := $(wildcard tb/models/*.v) tb/probes/sky130_fd_sc_hd__sdlclkp_2.sv $(wildcard rtl/kit/sky130/*.sv) \
    $(filter-out rtl/ssw_engine.sv,$(wildcard rtl/*.sv)) rtl/ssw_engine.sv tb/ssw_engine_tb.sv
$(eval $(call input_stamp,known_miss,$(KNOWN_MISS_SOURCES)))

.PHONY: check-known-misses check-known-misses-negative
$(KNOWN_MISS_WORK)/obj/bench: $(INPUTS)/known_miss.md5
	rm -rf $(KNOWN_MISS_WORK)/obj
	mkdir -p $(KNOWN_MISS_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(KNOWN_MISS_WORK)/obj --cc --main --exe --build -j $(KNOWN_MISS_THREADS) \
	    --prefix Vbench --top-module ssw_engine_tb -o bench --x-initial unique --x-assign unique \
	    -Itb -Irtl/kit/sky130 -Irtl $(KNOWN_MISS_SOURCES) > $(KNOWN_MISS_WORK)/build.log 2>&1 || \
	    (tail -20 $(KNOWN_MISS_WORK)/build.log; exit 1)

check-known-misses: $(KNOWN_MISS_WORK)/obj/bench
	tests/known_miss.sh $< tests/cases/known_miss $(KNOWN_MISS_WORK)/missed.log

# The check must fail on the limits cases, on which the bench passes, and on
# a root whose peaks case is missing
check-known-misses-negative: $(KNOWN_MISS_WORK)/obj/bench
	tests/test_known_miss.sh $< $(KNOWN_MISS_WORK)/negative

# The test command of every landing
# CI runs it with make -j3, so that the function checks and the known-miss
# check, which need only the sources and the SRAM abstracts, run beside
# synthesis, and the stitched check beside the early sign-off.
ci: test-model check-function check-function-eco1 check-known-misses flow check-stitched check-early

# SRAM abstracts for sign-off
# The kit's SRAM LEFs carry no antenna values. The copies give each input
# pin the gate area that the global-route stage gives the database.
SRAM_LEF_DIR := $(BUILD)/sram_lef
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(SRAM_LEF_DIR)/$(name).lef)
$(SRAM_LEF_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Clock gating against release 1.0
# check-gating runs every bench run and the sparse case beside the ungated
# RTL and compares them in every cycle; the -negative target breaks a lead,
# a drain and the SRAM trailing edge in turn and expects the probe to fail.
.PHONY: check-gating check-gating-negative
check-gating:
	PROBE_JOBS=$(THREADS) tests/gating_probe.sh $(BUILD)/gating_probe

check-gating-negative:
	PROBE_JOBS=$(THREADS) tests/test_gating_probe.sh $(BUILD)/gating_negative

# Whole sign-off
# From a clean checkout: the layout to GDS, the project's own checks on the
# final layout, and the sign-off command in both modes at every corner. Every
# check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
FINAL_CHECKS := check-ihp check-reset-x check-layout-final \
    "check-scan SCAN_DATABASE=$(BUILD)/final.odb" "check-records RECORDS_DATABASE=$(BUILD)/final.odb"

.PHONY: signoff
signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(SKY130_NETLIST) $(SRAM_LEFS)
	status=0; \
	for check in $(FINAL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	exit $$status

# Gate-level scan shift and reset simulations
# check-scan shifts a pattern through every chain of a netlist written from
# SCAN_DATABASE. check-reset-x runs RESET_NETLIST from unknown flops through
# each reset. The -negative targets break a copy of the netlist and expect
# the check to fail on it.
SCAN_DATABASE ?= $(BUILD)/7_placed.odb
SCAN_WORK := $(BUILD)/scan_shift
STITCH_LOG := $(wildcard $(LOGS)/6_scan_chains.log)
RESET_NETLIST ?= $(SKY130_NETLIST)
RESET_WORK := $(BUILD)/reset_x

.PHONY: check-scan check-scan-negative check-reset-x check-reset-x-negative

$(SCAN_WORK)/netlist.v: $(SCAN_DATABASE) FORCE
	mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/sky130/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	    (tail -20 $(@D)/write_netlist.log; exit 1)

check-scan: $(SCAN_WORK)/netlist.v
	$(PIN) flow/sky130/scan_shift.sh $< $(SCAN_WORK) $(STITCH_LOG)

check-scan-negative: $(SCAN_WORK)/netlist.v
	$(PIN) tests/test_scan_shift.sh $< $(SCAN_WORK)/negative

check-reset-x: $(RESET_NETLIST)
	$(PIN) flow/sky130/reset_x.sh $< $(RESET_WORK)

check-reset-x-negative: $(RESET_NETLIST)
	$(PIN) tests/test_reset_x.sh $< $(RESET_WORK)/negative

# Workload records on the IHP reference and on the sky130 layout
# check-records simulates the IHP synthesized netlist and a netlist written
# from RECORDS_DATABASE on the workload case, and compares their records and
# corrections bit for bit and with the case's expected files. The -negative
# target swaps one cell of the fit in a copy of the layout netlist and
# expects the comparison to fail.
RECORDS_DATABASE ?= $(BUILD)/7_placed.odb
RECORDS_REFERENCE ?= $(IHP_NETLIST)
RECORDS_WORK ?= $(BUILD)/records
RECORDS := $(PIN) python3 tb/records/check_records.py --reference $(RECORDS_REFERENCE) \
    --work $(RECORDS_WORK) --jobs $(THREADS)

.PHONY: check-records check-records-negative

$(RECORDS_WORK)/layout.v: $(RECORDS_DATABASE) FORCE
	mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) tb/records/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	    (tail -20 $(@D)/write_netlist.log; exit 1)

check-records: $(RECORDS_REFERENCE) $(RECORDS_WORK)/layout.v
	$(RECORDS) --layout $(RECORDS_WORK)/layout.v

# The first xor2 of the fit's shared adder, through which every fit result
# passes, becomes an and2
check-records-negative: $(RECORDS_REFERENCE) $(RECORDS_WORK)/layout.v
	sed '0,/sky130_fd_sc_hd__xor2_1 \\u_fit\/u_sum\//s//sky130_fd_sc_hd__and2_1 \\u_fit\/u_sum\//' \
	    $(RECORDS_WORK)/layout.v > $(RECORDS_WORK)/swapped.v
	! cmp -s $(RECORDS_WORK)/layout.v $(RECORDS_WORK)/swapped.v
	$(RECORDS) --layout $(RECORDS_WORK)/swapped.v --layout-name swapped > $(RECORDS_WORK)/negative.log; \
	    status=$$?; cat $(RECORDS_WORK)/negative.log; \
	    test $$status -ne 0 && grep -q "lines differ" $(RECORDS_WORK)/negative.log

# Hand-off views
# views writes from VIEWS_DATABASE the abstract, the netlists, the SPEF and
# timing model of each corner and the constraints of each mode, and copies
# the GDS (VIEWS_GDS, none if empty) and the IHP reference netlist beside
# them. A database without routing gives estimated views, and only with
# PARASITICS=placement.
VIEWS_DATABASE ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_DIR ?= $(BUILD)/views
PARASITICS ?=
VIEWS_ENV = $(LAYOUT_ENV) DATABASE=$(abspath $(VIEWS_DATABASE)) VIEWS=$(abspath $(VIEWS_DIR)) PARASITICS=$(PARASITICS)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/ssw_engine,.lef .v _power.v _slow.lib _fast.lib _slow.spef _fast.spef \
    _func.sdc _shift.sdc _ihp.v $(if $(VIEWS_GDS),.gds))

.PHONY: views
views: $(VIEW_FILES)

$(eval $(call input_stamp,views_abstract,flow/sky130/views_abstract.tcl flow/sky130/views_antenna.py))
$(eval $(call input_stamp,views_timing,flow/sky130/views_timing.tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk))
$(eval $(call input_stamp,views_sdc,flow/sky130/views_sdc.tcl $(CONSTRAINTS) flow/sky130/setup.tcl flow/sky130/config.mk))

$(VIEWS_DIR)/ssw_engine.lef $(VIEWS_DIR)/ssw_engine.v $(VIEWS_DIR)/ssw_engine_power.v &: \
        $(VIEWS_DATABASE) $(INPUTS)/views_abstract.md5
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) $(OPENROAD) flow/sky130/views_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || \
	    (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)
	$(VIEWS_ENV) $(OPENROAD_PYTHON) flow/sky130/views_antenna.py \
	    > $(VIEWS_DIR)/antenna.log 2>&1 || (tail -20 $(VIEWS_DIR)/antenna.log; exit 1)
	@grep -E "^Antenna areas" $(VIEWS_DIR)/antenna.log

# check-views-antenna compares the abstract's antenna areas with the
# database again. The -negative target drops one pin's gate area from a copy
# of the abstract and expects the comparison to fail.
ANTENNA_NEGATIVE := $(BUILD)/antenna_negative

.PHONY: check-views-antenna check-views-antenna-negative

check-views-antenna: $(VIEWS_DIR)/ssw_engine.lef
	$(VIEWS_ENV) CHECK_ONLY=1 $(OPENROAD_PYTHON) flow/sky130/views_antenna.py > $(VIEWS_DIR)/antenna_check.log 2>&1; \
	    status=$$?; grep -E "ANTENNA ERROR|^Antenna areas" $(VIEWS_DIR)/antenna_check.log || tail -5 $(VIEWS_DIR)/antenna_check.log; \
	    exit $$status

check-views-antenna-negative: $(VIEWS_DIR)/ssw_engine.lef
	mkdir -p $(ANTENNA_NEGATIVE)
	sed '0,/^ *ANTENNAGATEAREA /{//d}' $< > $(ANTENNA_NEGATIVE)/ssw_engine.lef
	! cmp -s $< $(ANTENNA_NEGATIVE)/ssw_engine.lef
	$(VIEWS_ENV) VIEWS=$(ANTENNA_NEGATIVE) CHECK_ONLY=1 $(OPENROAD_PYTHON) flow/sky130/views_antenna.py \
	    > $(ANTENNA_NEGATIVE)/check.log 2>&1; status=$$?; grep -E "expected|ANTENNA ERROR" $(ANTENNA_NEGATIVE)/check.log; \
	    test $$status -ne 0 && grep -q "differ from the database" $(ANTENNA_NEGATIVE)/check.log

$(VIEWS_DIR)/ssw_engine_%.lib $(VIEWS_DIR)/ssw_engine_%.spef: $(VIEWS_DATABASE) $(INPUTS)/views_timing.md5 $(ADDITIONAL_LIBS)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) VIEW_CORNER=$* VIEW_RCX_RULES=$(RCX_RULES_$*) $(OPENROAD) flow/sky130/views_timing.tcl \
	    > $(VIEWS_DIR)/timing_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1)
	@grep -E "^(Parasitics|Timing model)" $(VIEWS_DIR)/timing_$*.log

$(VIEWS_DIR)/ssw_engine_%.sdc: $(VIEWS_DIR)/ssw_engine_slow.spef $(VIEWS_DIR)/ssw_engine_fast.spef $(INPUTS)/views_sdc.md5
	$(VIEWS_ENV) MODE=$* SDC=$(abspath constraints/ssw_engine_$*.sdc) $(OPENROAD) flow/sky130/views_sdc.tcl \
	    > $(VIEWS_DIR)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1)

$(VIEWS_DIR)/ssw_engine.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEWS_IHP_NETLIST ?= $(IHP_NETLIST)
$(VIEWS_DIR)/ssw_engine_ihp.v: $(VIEWS_IHP_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Clock and utilization measurements on the final layout
# check-layout-final measures, in each mode at both corners and with the
# parasitics of the SPEF views, the utilization, the clock insertion delay
# and skew, each port register's offset from the mean clock arrival, and the
# slew at every pin of the clock networks, and that each SRAM's clock pin
# and read-data registers hang below one clock gate. PORT_SKEW_NS sets the
# port register bound in place of sign-off's. The core_clk mean insertion,
# its skew without the fit's designed-late registers and their offset are
# bounded at ss, and so are the hold cells and the hold slack at both
# corners. The -negative target measures a database without a clock tree,
# one with a read-data register moved off its SRAM's gate, and a copy of the
# clock tree stage's database with a delay cell ahead of one leaf buffer,
# and expects the three measurements to fail.
MEASURE_NEGATIVE_DATABASE ?= $(BUILD)/7_placed.odb
MEASURE_TREE_DATABASE ?= $(BUILD)/8_cts.odb

.PHONY: check-layout-final check-layout-final-negative

check-layout-final: $(VIEWS_DIR)/ssw_engine_slow.spef $(VIEWS_DIR)/ssw_engine_fast.spef
	mkdir -p $(LOGS)
	status=0; \
	for mode in func shift; do \
	    log=$(LOGS)/measure_$$mode.log; \
	    $(LAYOUT_ENV) DATABASE=$(abspath $(VIEWS_DATABASE)) SPEF_DIR=$(abspath $(VIEWS_DIR)) \
	        SDC=$(abspath constraints)/ssw_engine_$$mode.sdc $(OPENROAD) flow/sky130/measure_layout.tcl \
	        > $$log 2>&1 || status=1; \
	    sed -n '/^Layout measurements/,$$p' $$log; \
	    grep -q "^LAYOUT MEASUREMENT" $$log || tail -5 $$log; \
	    echo; \
	done; \
	exit $$status

check-layout-final-negative: $(MEASURE_NEGATIVE_DATABASE) $(MEASURE_TREE_DATABASE) $(ADDITIONAL_LIBS)
	$(LAYOUT_ENV) OPENROAD="$(OPENROAD)" tests/test_measure_layout.sh $< $(BUILD)/measure_negative \
	    $(MEASURE_TREE_DATABASE)

# Clock tree report
# clock-report describes the core_clk tree of DATABASE at ss and ff: its
# cells by level, the insertion delay of each branch, the skew and the hold
# cells. SPEF_DIR names the database's SPEF views, without which the
# parasitics are estimated from placement. ESTIMATE_DATABASE, when given, is
# reported first on the placement estimate (for example 8_cts.odb), and the
# branches and tree nets of DATABASE are then set against it.
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report

.PHONY: clock-report

clock-report: $(ADDITIONAL_LIBS)
	@if [ -z "$(DATABASE)" ]; then echo "clock-report: DATABASE is not set"; exit 1; fi
	mkdir -p $(CLOCK_REPORT_DIR)
	@if [ -n "$(ESTIMATE_DATABASE)" ]; then \
	    log=$(CLOCK_REPORT_DIR)/estimate.log; \
	    $(LAYOUT_ENV) DATABASE=$(abspath $(ESTIMATE_DATABASE)) SPEF_DIR= REPORT_TABLE=$(CLOCK_REPORT_DIR)/estimate.tsv \
	        $(OPENROAD) flow/sky130/clock_tree_report.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    sed -n '/^\(Clock tree report\|CLOCK TREE REPORT\)/,$$p' $$log | grep -v '^\[WARNING'; echo; \
	fi
	@log=$(CLOCK_REPORT_DIR)/report.log; \
	$(LAYOUT_ENV) DATABASE=$(abspath $(DATABASE)) SPEF_DIR=$(if $(SPEF_DIR),$(abspath $(SPEF_DIR))) \
	    REPORT_TABLE=$(CLOCK_REPORT_DIR)/report.tsv ESTIMATE_TABLE=$(if $(ESTIMATE_DATABASE),$(CLOCK_REPORT_DIR)/estimate.tsv) \
	    $(OPENROAD) flow/sky130/clock_tree_report.tcl > $$log 2>&1; \
	status=$$?; \
	sed -n '/^\(Clock tree report\|CLOCK TREE REPORT\)/,$$p' $$log | grep -v '^\[WARNING'; \
	grep -q "^CLOCK TREE REPORT" $$log || tail -5 $$log; \
	exit $$status

# ECO 1: three RTL fixes on release 1.2's database
# The frozen RTL and bench stay as they are. make copies them to
# ECO_SOURCES and applies the patches of eco/ there; the ECO's synthesis,
# bench and sign-off configuration read that copy.
ECO_DIR := build/eco1
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch))
ECO_COPIED := $(RTL) tb/ssw_engine_tb.sv
$(eval $(call input_stamp,eco1_sources,$(ECO_COPIED) $(ECO_PATCHES)))

.PHONY: eco1-sources
eco1-sources: $(ECO_SOURCES)/.applied

$(ECO_SOURCES)/.applied: $(INPUTS)/eco1_sources.md5
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -F0 < $$patch || exit 1; \
	done
	touch $@

# The ECO's bench on the frozen RTL
# The patched bench, built against rtl/ as for the known misses, runs three of
# the ECO's runs there. The check passes only while each fails where eco/rtl
# changes the RTL and nowhere else, which shows that the tests see what the
# patches remove: the twelfth run, with a core reset before each case so that
# every case starts in bank 0, on the carried-Sia bursts of known_miss/missed
# and alignment/missed; the boundary run on the completed bank, which the
# frozen RTL writes again after a disable; and the reset_link run on disables
# that leave a burst's record and learned entry without its correction.
ECO_FROZEN_WORK := $(ECO_DIR)/bench_frozen
ECO_FROZEN_SOURCES := $(filter-out tb/ssw_engine_tb.sv,$(KNOWN_MISS_SOURCES)) $(ECO_SOURCES)/tb/ssw_engine_tb.sv
ECO_MISSED_ROOTS := tests/cases/limits,tests/cases/known_miss,tests/cases/alignment

.PHONY: check-eco1-bench-frozen
$(ECO_FROZEN_WORK)/obj/bench: $(INPUTS)/known_miss.md5 $(ECO_SOURCES)/.applied
	rm -rf $(ECO_FROZEN_WORK)/obj
	mkdir -p $(ECO_FROZEN_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(ECO_FROZEN_WORK)/obj --cc --main --exe --build -j $(KNOWN_MISS_THREADS) \
	    --prefix Vbench --top-module ssw_engine_tb -o bench --x-initial unique --x-assign unique \
	    -Itb -Irtl/kit/sky130 -Irtl $(ECO_FROZEN_SOURCES) > $(ECO_FROZEN_WORK)/build.log 2>&1 || \
	    (tail -20 $(ECO_FROZEN_WORK)/build.log; exit 1)

check-eco1-bench-frozen: $(ECO_FROZEN_WORK)/obj/bench
	tests/eco1_frozen_miss.sh $< $(ECO_MISSED_ROOTS) $(ECO_FROZEN_WORK)/runs

# The same check on the bench built on the patched RTL, where every run
# passes, must fail
ECO_PATCHED_WORK := $(ECO_DIR)/bench_patched
.PHONY: check-eco1-bench-frozen-negative
$(ECO_PATCHED_WORK)/obj/bench: $(ECO_SOURCES)/.applied
	rm -rf $(ECO_PATCHED_WORK)/obj
	mkdir -p $(ECO_PATCHED_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(ECO_PATCHED_WORK)/obj --cc --main --exe --build -j $(KNOWN_MISS_THREADS) \
	    --prefix Vbench --top-module ssw_engine_tb -o bench --x-initial unique --x-assign unique \
	    -Itb -Irtl/kit/sky130 -I$(ECO_SOURCES)/rtl $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(ECO_FROZEN_SOURCES)) \
	    > $(ECO_PATCHED_WORK)/build.log 2>&1 || (tail -20 $(ECO_PATCHED_WORK)/build.log; exit 1)

check-eco1-bench-frozen-negative: $(ECO_PATCHED_WORK)/obj/bench
	! tests/eco1_frozen_miss.sh $< $(ECO_MISSED_ROOTS) $(ECO_PATCHED_WORK)/runs

# Synthesis of the patched RTL, on sky130hd and on the IHP reference kit
# The frozen configurations read rtl/. These rules give the flow the patched
# copy in its place, with every other setting of the frozen synthesis.
ECO_BUILD := $(abspath $(ECO_DIR))
ECO_NETLIST := $(ECO_BUILD)/synth/ssw_engine.v
ECO_IHP_NETLIST := $(ECO_BUILD)/ihp/ssw_engine_ihp.v
ECO_RTL = $(sort $(wildcard $(ECO_BUILD)/src/rtl/*.sv))

.PHONY: eco1-synth eco1-synth-ihp
eco1-synth: $(ECO_NETLIST)
eco1-synth-ihp: $(ECO_IHP_NETLIST)

# Synthesis follows the RTL and its patches only, not the bench's.
$(eval $(call input_stamp,eco1_rtl,$(RTL) $(wildcard eco/rtl/*.patch)))

$(ECO_NETLIST): $(INPUTS)/eco1_rtl.md5 $(INPUTS)/synth.md5 $(ADDITIONAL_LIBS) | $(ECO_SOURCES)/.applied
	rm -rf $(ECO_BUILD)/orfs/results $(ECO_BUILD)/orfs/objects
	$(ORFS) DESIGN_CONFIG=$(SKY130_CONFIG) WORK_HOME=$(ECO_BUILD)/orfs BUILD_DIR=$(BUILD) \
	    VERILOG_FILES="$(ECO_RTL) $(sort $(wildcard $(ECO_BUILD)/src/rtl/kit/sky130/*.sv))" \
	    $(ECO_BUILD)/orfs/results/sky130hd/ssw_engine/base/1_2_yosys.v
	mkdir -p $(@D)
	cp $(ECO_BUILD)/orfs/results/sky130hd/ssw_engine/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/orfs/reports/sky130hd/ssw_engine/base/synth_stat.txt $(@D)/stat.txt

$(ECO_IHP_NETLIST): $(INPUTS)/eco1_rtl.md5 $(INPUTS)/synth_ihp.md5 | $(ECO_SOURCES)/.applied
	rm -rf $(ECO_BUILD)/ihp/orfs/results $(ECO_BUILD)/ihp/orfs/objects
	$(ORFS) DESIGN_CONFIG=$(IHP_CONFIG) WORK_HOME=$(ECO_BUILD)/ihp/orfs \
	    VERILOG_FILES="$(ECO_RTL) $(sort $(wildcard $(ECO_BUILD)/src/rtl/kit/ihp/*.sv))" \
	    $(ECO_BUILD)/ihp/orfs/results/ihp-sg13g2/ssw_engine/base/1_2_yosys.v
	cp $(ECO_BUILD)/ihp/orfs/results/ihp-sg13g2/ssw_engine/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/ihp/orfs/reports/ihp-sg13g2/ssw_engine/base/synth_stat.txt $(ECO_BUILD)/ihp/stat.txt

# The ECO's cones
# eco_cones.py compares the frozen and the patched synthesis by simulation
# and lists the changed registers and the cells of their new cones.
ECO_START ?= $(BUILD)/final.odb
ECO_FROZEN_NETLIST ?= $(SKY130_NETLIST)
ECO_FLATTEN_LIBERTY := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
ECO_CONES := $(ECO_BUILD)/cones.json
# The cones end at frozen nets of equal value (nets) or at register and
# port outputs only (registers); runs fix-1 to fix-3 compare the two
ECO_CUT ?= nets

$(ECO_BUILD)/frozen.json: $(ECO_FROZEN_NETLIST) flow/sky130/eco_flatten.tcl $(ADDITIONAL_LIBS)
	mkdir -p $(@D)
	FLATTEN_LIBERTY="$(ECO_FLATTEN_LIBERTY)" FLATTEN_NETLIST=$< FLATTEN_JSON=$@ yosys -q -c flow/sky130/eco_flatten.tcl

$(ECO_BUILD)/patched.json: $(ECO_NETLIST) flow/sky130/eco_flatten.tcl $(ADDITIONAL_LIBS)
	mkdir -p $(@D)
	FLATTEN_LIBERTY="$(ECO_FLATTEN_LIBERTY)" FLATTEN_NETLIST=$< FLATTEN_JSON=$@ yosys -q -c flow/sky130/eco_flatten.tcl

$(ECO_CONES): $(ECO_BUILD)/frozen.json $(ECO_BUILD)/patched.json $(ECO_START) flow/sky130/eco_cones.py
	python3 flow/sky130/eco_cones.py --frozen $(ECO_BUILD)/frozen.json --patched $(ECO_BUILD)/patched.json \
	    --def $(ECO_START:.odb=.def) --liberty $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --cut $(ECO_CUT) --out $@

# The ECO's layout stages
# 14_eco1 adds the cones and routes their nets on the start database.
ECO_LOGS := $(ECO_BUILD)/logs
ECO_ENV = $(LAYOUT_ENV) BUILD=$(ECO_BUILD) NETLIST=$(ECO_NETLIST) ECO_START=$(abspath $(ECO_START)) ECO_CONES=$(ECO_CONES)

.PHONY: eco1-cones eco1-patch
eco1-cones: $(ECO_CONES)
eco1-patch: $(ECO_BUILD)/14_eco1.odb

$(eval $(call input_stamp,eco1_patch,flow/sky130/eco1_patch.tcl flow/sky130/eco1_timing.tcl flow/sky130/eco1_guides.tcl flow/sky130/eco1_trim.tcl flow/sky130/eco1_hold.tcl flow/sky130/eco1_route.tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk))
# A stage whose detailed route stops on a pin without access point
# (DRT-1231) runs again with the nets of the pins named so far routed afresh,
# up to three times. It never falls back to routing every net.
# ECO_ACCESS_PINS may name such pins ahead of the first try. A repair round
# whose timing repair crashes OpenROAD (fix-5: a segmentation fault in the
# global router's callback of a cell swap) runs again once without it, and
# the log says so.
ECO_ACCESS_PINS ?=
define eco1_stage
	mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	rm -f $(ECO_LOGS)/$(1)_access_*.log $(ECO_LOGS)/$(1)_crashed.log
	pins='$(ECO_ACCESS_PINS)'; log=$(ECO_LOGS)/$(1).log; timing=$(or $(4),$${ECO_TIMING_REPAIR:-1}); \
	for try in 1 2 3 4 5; do \
	    if [ $$try -eq 5 ]; then echo "$(1): no route after four tries"; exit 1; fi; \
	    ECO_FROM=$(2) ECO_TO=$(1) ECO_ACCESS_PINS="$$pins" ECO_TIMING_REPAIR=$$timing \
	        $(ECO_ENV) $(OPENROAD) flow/sky130/$(3).tcl > $$log 2>&1 && break; \
	    if grep -q "Signal 11 received" $$log && [ $$timing = 1 ]; then \
	        mv $$log $(ECO_LOGS)/$(1)_crashed.log; timing=0; \
	        echo "$(1): OpenROAD crashed (see $(1)_crashed.log), running again without timing repair"; \
	        continue; \
	    fi; \
	    grep -q "DRT-1231" $$log || { tail -30 $$log; exit 1; }; \
	    pins="$$pins $$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | tr '\n' ' ')"; \
	    echo "$(1): DRT-1231, running again with the nets of$$pins routed afresh"; \
	    log=$(ECO_LOGS)/$(1)_access_$$try.log; \
	done; \
	grep -hE "^(ECO|worst slack|tns)" $$log
endef

$(ECO_BUILD)/14_eco1.odb: $(ECO_START) $(BUILD)/13_eco_slow.spef $(BUILD)/13_eco_fast.spef $(ECO_CONES) \
        $(INPUTS)/eco1_patch.md5 $(ADDITIONAL_LIBS)
	$(call eco1_stage,14_eco1,start,eco1_patch)

# 15_eco1 repairs slew, setup and hold on 14_eco1's extraction, and its own
# extraction must then be clean of slew and capacitance misses.
# The two corners are extracted side by side.
define eco_extraction
$(ECO_BUILD)/$(1)_slow.spef $(ECO_BUILD)/$(1)_fast.spef &: $(ECO_BUILD)/$(1).odb $(INPUTS)/extract.md5
	STAGE=$(1) CORNER=slow $$(ECO_ENV) $(OPENROAD) flow/sky130/extract.tcl > $(ECO_LOGS)/$(1)_slow_extract.log 2>&1 & slow=$$$$!; \
	STAGE=$(1) CORNER=fast $$(ECO_ENV) $(OPENROAD) flow/sky130/extract.tcl > $(ECO_LOGS)/$(1)_fast_extract.log 2>&1 & fast=$$$$!; \
	status=0; \
	wait $$$$slow || { tail -30 $(ECO_LOGS)/$(1)_slow_extract.log; status=1; }; \
	wait $$$$fast || { tail -30 $(ECO_LOGS)/$(1)_fast_extract.log; status=1; }; \
	exit $$$$status
endef
$(eval $(call eco_extraction,14_eco1))
$(eval $(call eco_extraction,15_eco1))

# Three repair rounds, each on the extraction of the one before. The first
# two repair setup, and the third mends slew and capacitance only: every
# timing repair routes the nets that it changes again through a full area,
# and in fix-13 a third timing repair, 0.032 ns short on its extraction,
# ended 0.182 ns short with six pins over the slew limit (run record fix-8).
$(eval $(call input_stamp,eco1_repair,flow/sky130/eco1_repair.tcl flow/sky130/eco1_timing.tcl flow/sky130/eco1_guides.tcl flow/sky130/eco1_hold.tcl flow/sky130/eco1_route.tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk))
$(ECO_BUILD)/15_eco1.odb: $(ECO_BUILD)/14_eco1.odb $(ECO_BUILD)/14_eco1_slow.spef $(ECO_BUILD)/14_eco1_fast.spef \
        $(INPUTS)/eco1_repair.md5 $(ADDITIONAL_LIBS)
	$(call eco1_stage,15_eco1,14_eco1,eco1_repair)
$(eval $(call eco_extraction,16_eco1))
$(ECO_BUILD)/16_eco1.odb: $(ECO_BUILD)/15_eco1.odb $(ECO_BUILD)/15_eco1_slow.spef $(ECO_BUILD)/15_eco1_fast.spef \
        $(INPUTS)/eco1_repair.md5 $(ADDITIONAL_LIBS)
	$(call eco1_stage,16_eco1,15_eco1,eco1_repair)
$(eval $(call eco_extraction,17_eco1))
$(ECO_BUILD)/17_eco1.odb: $(ECO_BUILD)/16_eco1.odb $(ECO_BUILD)/16_eco1_slow.spef $(ECO_BUILD)/16_eco1_fast.spef \
        $(INPUTS)/eco1_repair.md5 $(ADDITIONAL_LIBS)
	$(call eco1_stage,17_eco1,16_eco1,eco1_repair,0)

# The last round's extraction is checked for slew and capacitance. Unlike
# release 1.2's stage, a miss here does not stop the final database, so that
# the sign-off sees the whole ECO; check-eco1-electrical, one of the ECO's
# final checks, fails on it.
$(ECO_BUILD)/17_eco1.electrical: $(ECO_BUILD)/17_eco1_slow.spef $(ECO_BUILD)/17_eco1_fast.spef $(INPUTS)/electrical.md5
	STAGE=17_eco1 $(ECO_ENV) $(OPENROAD) flow/sky130/electrical.tcl > $(ECO_LOGS)/17_eco1_electrical.log 2>&1; \
	status=$$?; \
	grep -E "^(Electrical|worst|tns)" $(ECO_LOGS)/17_eco1_electrical.log; \
	grep -q "^Electrical: " $(ECO_LOGS)/17_eco1_electrical.log || { tail -5 $(ECO_LOGS)/17_eco1_electrical.log; exit 1; }; \
	echo $$status > $@

.PHONY: check-eco1-electrical check-eco1-electrical-negative
ECO_ELECTRICAL ?= $(ECO_BUILD)/17_eco1.electrical
check-eco1-electrical: $(ECO_ELECTRICAL)
	@grep -E "^(Electrical|worst)" $(ECO_LOGS)/17_eco1_electrical.log
	@test "$$(cat $<)" = 0 || { echo "17_eco1's extraction has pins over their slew or capacitance limit"; exit 1; }

# A recorded miss must fail the check
check-eco1-electrical-negative: $(ECO_BUILD)/17_eco1.electrical
	echo 1 > $(ECO_BUILD)/electrical_negative
	! $(MAKE) --no-print-directory check-eco1-electrical ECO_ELECTRICAL=$(ECO_BUILD)/electrical_negative

$(eval $(call input_stamp,eco1_final,flow/sky130/eco1_final.tcl $(LAYOUT_SCRIPTS) flow/sky130/config.mk))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/17_eco1.odb $(ECO_BUILD)/17_eco1.electrical $(INPUTS)/eco1_final.md5 $(ADDITIONAL_LIBS)
	$(ECO_ENV) $(OPENROAD) flow/sky130/eco1_final.tcl > $(ECO_LOGS)/final.log 2>&1 || (tail -30 $(ECO_LOGS)/final.log; exit 1)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(SKY130_PLATFORM)/sky130hd.lyt --output $(ECO_BUILD)/klayout.lyt \
	    --lef-files $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(ECO_BUILD)
	klayout -zz -rd design_name=ssw_engine -rd in_def=$(ECO_BUILD)/final.def \
	    -rd in_files="$(SKY130_PLATFORM)/gds/sky130_fd_sc_hd.gds $(ADDITIONAL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/final_gds.log 2>&1 || (tail -30 $(ECO_LOGS)/final_gds.log; exit 1)
	@grep -iE "error|warn" $(ECO_LOGS)/final_gds.log | head -20 || true

.PHONY: eco1
eco1: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds

# The ECO's sign-off
# The ECO's database gets the project's checks of release 1.2 and the
# ECO's own: the tree against the start database's, and the patched bench
# failing on the frozen RTL. signoff-eco1 then runs the sign-off command on
# the ECO's configuration.
ECO_CONFIG := signoff/ssw_engine_eco1.toml
ECO_VIEWS := $(ECO_BUILD)/views
ECO_MAKE = $(MAKE) --no-print-directory VIEWS_DATABASE=$(ECO_BUILD)/final.odb VIEWS_GDS=$(ECO_BUILD)/final.gds \
    VIEWS_DIR=$(ECO_VIEWS) VIEWS_IHP_NETLIST=$(ECO_IHP_NETLIST) LOGS=$(ECO_LOGS)
ECO_FINAL_CHECKS := check-eco1-electrical check-eco1-ihp check-eco1-reset-x check-eco1-layout-final check-eco1-tree \
    check-eco1-scan check-eco1-records check-eco1-bench-frozen check-eco1-time

.PHONY: eco1-views signoff-eco1 $(ECO_FINAL_CHECKS)
eco1-views: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_IHP_NETLIST)
	$(ECO_MAKE) views

check-eco1-ihp: $(ECO_IHP_NETLIST)
	NETLIST=$< LIBERTY="$(IHP_LIBERTY)" yosys -q -c flow/ihp/check_cells.tcl

check-eco1-reset-x: $(ECO_NETLIST)
	$(PIN) flow/sky130/reset_x.sh $< $(ECO_BUILD)/reset_x

check-eco1-layout-final: eco1-views
	$(ECO_MAKE) check-layout-final

# The clock tree's skew, mean insertion and the fit's offset at ss must lie
# within 5 ps of the start database's, both measured by check-layout-final
check-eco1-tree: check-eco1-layout-final
	python3 flow/sky130/compare_tree.py --start $(LOGS)/measure_func.log --eco $(ECO_LOGS)/measure_func.log --within 0.005

# The ECO's layout stages, from the cone list to the final database, must
# take at most 30 minutes; the time holds only for a build that ran them in
# one go, as make signoff does
check-eco1-time: $(ECO_BUILD)/final.odb
	@seconds=$$(( $$(stat -c %Y $(ECO_BUILD)/final.odb) - $$(stat -c %Y $(ECO_CONES)) )); \
	echo "ECO layout stages: $$seconds s from the cone list to the final database (limit 1800 s)"; \
	test $$seconds -le 1800

$(ECO_BUILD)/scan_shift/netlist.v: $(ECO_BUILD)/final.odb
	mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/sky130/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	    (tail -20 $(@D)/write_netlist.log; exit 1)

check-eco1-scan: $(ECO_BUILD)/scan_shift/netlist.v
	$(PIN) flow/sky130/scan_shift.sh $< $(ECO_BUILD)/scan_shift $(STITCH_LOG)

$(ECO_BUILD)/records/layout.v: $(ECO_BUILD)/final.odb
	mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) tb/records/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	    (tail -20 $(@D)/write_netlist.log; exit 1)

check-eco1-records: $(ECO_IHP_NETLIST) $(ECO_BUILD)/records/layout.v
	$(PIN) python3 tb/records/check_records.py --reference $(ECO_IHP_NETLIST) --work $(ECO_BUILD)/records \
	    --jobs $(THREADS) --layout $(ECO_BUILD)/records/layout.v

signoff-eco1: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_NETLIST) $(SRAM_LEFS) $(ECO_SOURCES)/.applied
	$(MAKE) --no-print-directory eco1-swept
	@git diff --quiet -- signoff/ssw_engine_eco1.swept.toml 2>/dev/null || \
	    echo "NOTE: signoff/ssw_engine_eco1.swept.toml differs from the committed list; commit it with the run"
	status=0; \
	for check in $(ECO_FINAL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	signoff run $(ECO_CONFIG) -D layout=$(ECO_DIR) -D start=$(BUILD_DIR) --out build/signoff/eco1 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# A copy of the ECO's measurement with the fit's earliest register 6 ps
# earlier must fail the tree comparison
.PHONY: check-eco1-tree-negative
check-eco1-tree-negative:
	python3 -c 'import re, sys; print(re.sub(r"(Designed late registers, \d+, min / max after the mean, ns core_clk +slow +\S+ +\S+ +)([0-9.]+)", \
	    lambda m: m.group(1) + f"{float(m.group(2)) - 0.006:.3f}", open(sys.argv[1]).read()), end="")' \
	    $(ECO_LOGS)/measure_func.log > $(ECO_LOGS)/measure_func_moved.log
	! cmp -s $(ECO_LOGS)/measure_func.log $(ECO_LOGS)/measure_func_moved.log
	! python3 flow/sky130/compare_tree.py --start $(ECO_LOGS)/measure_func.log \
	    --eco $(ECO_LOGS)/measure_func_moved.log --within 0.005

# The ECO's swept gates, for the frozen table's exceptions
# Generated from the patch stage's list and committed as
# signoff/ssw_engine_eco1.swept.toml
.PHONY: eco1-swept
eco1-swept:
	test -s $(ECO_BUILD)/eco1_swept.txt
	{ echo "# Generated by make eco1-swept from the ECO's list of swept gates; do not edit"; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  awk '{name = $$1; gsub(/\\/, "\\\\", name); printf "    \"%s\",\n", name}' $(ECO_BUILD)/eco1_swept.txt; \
	  echo "]"; } > signoff/ssw_engine_eco1.swept.toml

# The function checks of the ECO's configuration, on the patched copy, for CI
check-function-eco1: $(SRAM_LEFS) $(ECO_SOURCES)/.applied
	signoff run $(ECO_CONFIG) -D layout=$(ECO_DIR) -D start=$(BUILD_DIR) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function_eco1

# Picture of the ECO's final layout
.PHONY: eco1-picture
eco1-picture: $(ECO_BUILD)/final.gds
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/sky130/picture.py $< runs/ssw_engine_eco1_layout.png
