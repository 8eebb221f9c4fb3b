# Ustka-RFE build

include tools/tools.mk

DESIGN   := ustka_rfe
BUILD    := build/$(DESIGN)
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports
CONFIG   := signoff/$(DESIGN).toml
PLATFORM := $(FLOW_HOME)/platforms/asap7

RTL_FILES    := $(shell python3 scripts/design_files.py)
FUNC_SDC     := constraints/$(DESIGN)_func.sdc
SYNTH_SDC    := constraints/$(DESIGN)_synth.sdc
SDC_FILES    := $(wildcard constraints/*.sdc)
CELL_MODELS  := $(wildcard sim/cells/*.v)
MACRO_MODELS := $(wildcard sim/macros/*.v)

# Kit files that synthesis and layout read
KIT_FILES := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_*) \
             $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_FF_*) \
             $(foreach memory,fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256, \
               $(PLATFORM)/lib/NLDM/$(memory).lib $(PLATFORM)/lef/$(memory).lef) \
             $(wildcard $(PLATFORM)/lef/asap7*.lef)

# Layout stages and the flow files that every stage reads; the picture and the
# hand-off views read the stages' results and feed none
STAGES      := floorplan place cts route repair fix final
STAGE_FILES := $(foreach stage,$(STAGES),flow/$(stage).tcl)
ECO_FILES   := flow/eco_scan.tcl flow/eco.tcl
FLOW_COMMON := $(filter-out $(STAGE_FILES) $(ECO_FILES) flow/picture.tcl flow/views.tcl,$(wildcard flow/*))

.DELETE_ON_ERROR:
.PHONY: all synth cells floorplan place cts route repair fix final gds views picture bench unit-bench test lint reset-check equivalence equivalence-routed early floorplan-check signoff ci model scan-flush hold-report eco-src eco-lint eco-synth eco-bench eco1 eco2 eco1-equivalence eco2-equivalence eco1-scan-flush eco2-scan-flush crossing-report clean FORCE

all: views

# Synthesis

$(STAMPS)/synth.sum: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION) $(SYNTH_RUN) $(SYNTH_SCRIPT)" $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SYNTH_SDC) $(KIT_FILES)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	@python3 scripts/rtl_order.py --check
	@echo "synth: $(DESIGN), log in $(LOGS)/1_synth.log"
	$(SYNTH_RUN) $(SYNTH_SCRIPT) $(BUILD) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	python3 scripts/netlist_cells.py $@ > $(REPORTS)/1_synth_cells.txt || true
	@cat $(REPORTS)/1_synth_cells.txt

synth: $(BUILD)/1_synth.v

# Cells by unit and threshold; fails when SLVT passes 35% of the cells
cells: $(BUILD)/1_synth.v
	python3 scripts/netlist_cells.py $(BUILD)/1_synth.v

# Layout stages; each reads the previous database and writes the next. Their
# stamps leave out the ECO hooks, which no stage reads.
STAGE_ENV = $(filter-out ECO_%,$(PNR_ENV))

define stage_rules
$(STAMPS)/$(2).sum: $(3) FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION) $$(PNR_RUN) $$(STAGE_ENV)" $(3) flow/$(2).tcl $(FLOW_COMMON) $(PNR_HOOKS) $(SDC_FILES) $(KIT_FILES)

$(BUILD)/$(1)_$(2).odb: $(STAMPS)/$(2).sum
	@mkdir -p $(LOGS)
	@echo "$(2): $(DESIGN), log in $(LOGS)/$(1)_$(2).log"
	BUILD_DIR=$(BUILD) $$(PNR_ENV) $$(PNR_RUN) flow/$(2).tcl > $(LOGS)/$(1)_$(2).log 2>&1 || { tail -30 $(LOGS)/$(1)_$(2).log; exit 1; }

$(BUILD)/$(1)_$(2).def: $(BUILD)/$(1)_$(2).odb
	@if [ ! -f $$@ ] || [ $$@ -ot $$< ]; then \
	  ODB_FILE=$$< DEF_FILE=$$@ $$(PNR_RUN) $$(PNR_DEF) > $(LOGS)/$(1)_$(2)_def.log 2>&1 || { tail -30 $(LOGS)/$(1)_$(2)_def.log; exit 1; }; \
	fi

$(2): $(BUILD)/$(1)_$(2).odb $(BUILD)/$(1)_$(2).def
endef

$(eval $(call stage_rules,2,floorplan,$(BUILD)/1_synth.v))
$(eval $(call stage_rules,3,place,$(BUILD)/2_floorplan.odb))
$(eval $(call stage_rules,4,cts,$(BUILD)/3_place.odb))
$(eval $(call stage_rules,5,route,$(BUILD)/4_cts.odb))
$(eval $(call stage_rules,5,repair,$(BUILD)/5_route.odb))
$(eval $(call stage_rules,5,fix,$(BUILD)/5_repair.odb))
$(eval $(call stage_rules,6,final,$(BUILD)/5_fix.odb))

# GDS, merged from the final DEF and the kit's cell layouts; the fakeram macros have no layout
GDS_FILES := $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(1) is the build folder, $(2) its stamps and $(3) its logs
define gds_rules
$(1)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ --reference-dir $(1) \
	  --lef-files $(wildcard $(PLATFORM)/lef/asap7_tech_*.lef) $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	  $(foreach memory,fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256,$(PLATFORM)/lef/$(memory).lef)

$(2)/gds.sum: $(1)/6_final.def $(1)/klayout.lyt FORCE
	@scripts/stamp.sh $$@ "klayout $(GDS_FILES)" $(1)/6_final.def $(1)/klayout.lyt $(GDS_FILES)

$(1)/6_final.gds: $(2)/gds.sum
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt \
	  -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py > $(3)/6_final_gds.log 2>&1 || { tail -30 $(3)/6_final_gds.log; exit 1; }
endef

$(eval $(call gds_rules,$(BUILD),$(STAMPS),$(LOGS)))

gds: $(BUILD)/6_final.gds

# ECO revisions. Revision N applies the first N patches of eco/ to a copy of
# the committed base files, synthesizes that copy like the revision before it
# and brings the netlist into that revision's routed database. The base's RTL,
# scripts and database stay as they are.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE    := rtl model tests tb sim doc design.json
ECO_BASE_ID  = $(shell git rev-parse $(foreach path,$(ECO_TREE),HEAD:$(path)))

# $(1) is the revision and $(2) the build folder of the revision it starts from
define eco_rules
ECO$(1)_RTL    = $$(shell python3 scripts/design_files.py --root $(BUILD)_eco$(1)/src)

# Copy the committed base files and apply the patches. The copy is a repository
# of its own, because git apply run in a folder of another repository skips
# every path outside that folder without an error. The archive keeps the commit's
# dates, so the copy's design.json is touched to stand for the copy.
$(BUILD)_eco$(1)/stamps/src.sum: FORCE
	@scripts/stamp.sh $$@ "$$(ECO_BASE_ID)" $(wordlist 1,$(1),$(ECO_PATCHES))

$(BUILD)_eco$(1)/src/design.json: $(BUILD)_eco$(1)/stamps/src.sum
	@test $(words $(ECO_PATCHES)) -ge $(1) || { echo "eco$(1): FAIL, eco/ holds fewer than $(1) patches"; exit 1; }
	@git diff --quiet HEAD -- $(ECO_TREE) || echo "eco$(1): uncommitted changes to the base files are left out"
	rm -rf $(BUILD)_eco$(1)/src
	mkdir -p $(BUILD)_eco$(1)/src
	git archive HEAD $(ECO_TREE) | tar -x -C $(BUILD)_eco$(1)/src
	git -C $(BUILD)_eco$(1)/src init -q
	@for patch in $(abspath $(wordlist 1,$(1),$(ECO_PATCHES))); do \
	  echo "eco$(1): applying $$$$patch"; \
	  git -C $(BUILD)_eco$(1)/src apply $$$$patch || { echo "eco$(1): FAIL, $$$$patch does not apply"; exit 1; }; \
	done
	@touch $$@

# Synthesize the patched copy like the revision before it, so that the logic
# that the patches leave alone keeps its operators and register polarities
$(BUILD)_eco$(1)/stamps/synth.sum: $(BUILD)_eco$(1)/src/design.json $(2)/1_synth.v FORCE
	@scripts/stamp.sh $$@ "$$(SYNTH_VERSION) $$(SYNTH_RUN) $$(SYNTH_SCRIPT)" $$(ECO$(1)_RTL) \
	  $(2)/1_synth.choices $(2)/1_synth.borders $$(SYNTH_SCRIPT) $$(FUNC_SDC) $$(SYNTH_SDC) $$(KIT_FILES)

$(BUILD)_eco$(1)/1_synth.v: $(BUILD)_eco$(1)/stamps/synth.sum
	@mkdir -p $(BUILD)_eco$(1)/logs $(BUILD)_eco$(1)/reports
	@cd $(BUILD)_eco$(1)/src && python3 $$(CURDIR)/scripts/rtl_order.py --check
	@echo "eco$(1) synth: like $(2), log in $(BUILD)_eco$(1)/logs/1_synth.log"
	SYNTH_LIKE=$(2) $$(SYNTH_RUN) $$(SYNTH_SCRIPT) $(BUILD)_eco$(1) $$(ECO$(1)_RTL) > $(BUILD)_eco$(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)_eco$(1)/logs/1_synth.log; exit 1; }
	python3 scripts/netlist_cells.py $$@ > $(BUILD)_eco$(1)/reports/1_synth_cells.txt || true
	@cat $(BUILD)_eco$(1)/reports/1_synth_cells.txt

# Bring the netlist into the routed database: scan flops stitched in the start's
# order first, then the layout edit, routing, repair and fill
$(BUILD)_eco$(1)/stamps/eco.sum: $(BUILD)_eco$(1)/1_synth.v $(2)/6_final.odb FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION) $$(PNR_RUN) $$(PNR_ENV)" $(BUILD)_eco$(1)/1_synth.v \
	  $(2)/6_final.odb $(2)/6_final.spef $(2)/scan_chains.txt $(ECO_FILES) $(FLOW_COMMON) $(PNR_HOOKS) $(ECO_HOOKS) $(SDC_FILES) $(KIT_FILES)

$(BUILD)_eco$(1)/6_final.odb: $(BUILD)_eco$(1)/stamps/eco.sum
	@mkdir -p $(BUILD)_eco$(1)/logs
	@echo "eco$(1): scan netlist, log in $(BUILD)_eco$(1)/logs/6_eco_scan.log"
	BUILD_DIR=$(BUILD)_eco$(1) ECO_START=$(2) $$(PNR_RUN) flow/eco_scan.tcl > $(BUILD)_eco$(1)/logs/6_eco_scan.log 2>&1 \
	  || { tail -30 $(BUILD)_eco$(1)/logs/6_eco_scan.log; exit 1; }
	@grep "^eco scan" $(BUILD)_eco$(1)/logs/6_eco_scan.log
	@echo "eco$(1): layout from $(2), log in $(BUILD)_eco$(1)/logs/6_eco.log"
	BUILD_DIR=$(BUILD)_eco$(1) ECO_START=$(2) $$(PNR_ENV) $$(PNR_RUN) flow/eco.tcl > $(BUILD)_eco$(1)/logs/6_eco.log 2>&1 \
	  || { tail -30 $(BUILD)_eco$(1)/logs/6_eco.log; exit 1; }
	@grep -E "^eco(:| before| routed| after: (ss|ff))" $(BUILD)_eco$(1)/logs/6_eco.log | grep -v "^eco: sweep"

$(BUILD)_eco$(1)/6_final.def $(BUILD)_eco$(1)/6_final.v $(BUILD)_eco$(1)/6_final.spef $(BUILD)_eco$(1)/scan_chains.txt: $(BUILD)_eco$(1)/6_final.odb
	@test -f $$@ || { echo "eco$(1): $$@ is missing"; exit 1; }

$$(eval $$(call gds_rules,$(BUILD)_eco$(1),$(BUILD)_eco$(1)/stamps,$(BUILD)_eco$(1)/logs))

eco$(1): $(BUILD)_eco$(1)/6_final.gds $(BUILD)_eco$(1)/6_final.v $(BUILD)_eco$(1)/6_final.spef

# Equivalence of the revision's routed netlist with its patched RTL, and the
# scan flush through its chains
eco$(1)-equivalence: $(BUILD)_eco$(1)/6_final.v
	$$(MAKE) --no-print-directory equivalence-routed BUILD=$(BUILD)_eco$(1) RTL_FILES="$$(ECO$(1)_RTL)"

eco$(1)-scan-flush: $(BUILD)_eco$(1)/6_final.odb $(BUILD)_eco$(1)/scan_chains.txt
	$$(MAKE) --no-print-directory scan-flush BUILD=$(BUILD)_eco$(1)
endef

$(eval $(call eco_rules,1,$(BUILD)))
$(eval $(call eco_rules,2,$(BUILD)_eco1))

# Hand-off views of a routed revision: GDS, abstract LEF, Liberty, SDC and SPEF
# for each corner, netlist, and the SDC of each mode. Every corner and every
# mode is written in a session of its own. The kit has one set of extraction
# rules, so each corner's SPEF is a copy of the one extraction. VIEW_BUILD names
# the revision's build folder, such as build/ustka_rfe_eco2.
VIEW_BUILD   ?= $(BUILD)
VIEW_DIR     := $(VIEW_BUILD)/views
VIEW_LOGS    := $(VIEW_BUILD)/logs
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_INPUTS  := $(foreach suffix,odb spef gds v,$(VIEW_BUILD)/6_final.$(suffix))

views: $(VIEW_BUILD)/6_final.gds $(VIEW_BUILD)/6_final.odb
	@case "$(VIEW_BUILD)" in build/?*) ;; *) echo "views: FAIL, VIEW_BUILD must lie under build/"; exit 1;; esac
	@for input in $(VIEW_INPUTS); do test -f $$input || { echo "views: FAIL, $$input is missing"; exit 1; }; done
	rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner corner, log in $(VIEW_LOGS)/views_$$corner.log"; \
	  BUILD_DIR=$(VIEW_BUILD) VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -30 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode mode, log in $(VIEW_LOGS)/views_$$mode.log"; \
	  BUILD_DIR=$(VIEW_BUILD) VIEW_MODE=$$mode $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/views_$$mode.log 2>&1 \
	    || { tail -30 $(VIEW_LOGS)/views_$$mode.log; exit 1; }; \
	done
	cp $(VIEW_BUILD)/6_final.gds $(VIEW_DIR)/ustka_rfe.gds
	cp $(VIEW_BUILD)/6_final.v $(VIEW_DIR)/ustka_rfe.v
	for corner in $(VIEW_CORNERS); do cp $(VIEW_BUILD)/6_final.spef $(VIEW_DIR)/ustka_rfe_$$corner.spef; done
	@ls -l $(VIEW_DIR)

# Picture of the final layout for the README
PICTURE_STAGE ?= 6_final

picture: $(BUILD)/$(PICTURE_STAGE).def
	@mkdir -p doc/img
	BUILD_DIR=$(BUILD) PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=doc/img/ustka_rfe_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -30 $(LOGS)/picture.log; exit 1; }

# Testbench, in Verilator, with the checkers that look inside the design. The sign-off
# command runs the bench without them, on RTL and netlists alike.
BENCH_CHECKS := tb/ustka_rfe_chain_check.sv

bench:
	python3 scripts/run_bench.py --build $(BUILD)/bench --models $(CELL_MODELS) $(MACRO_MODELS) --checks $(BENCH_CHECKS)

# Allocator unit testbench, in Verilator and in the four-state simulator. Each run must end with BENCH PASS.
UNIT_BENCH := tb/rfe_alloc_tb.sv
UNIT_BUILD := $(BUILD)/unit_bench

define unit_verdict
	@grep "^alloc:" $(1) || true
	@if [ $(2) -ne 0 ] || [ "$$(grep -v '^- ' $(1) | grep . | tail -1)" != "BENCH PASS" ]; then \
	  echo "unit-bench: $(3) FAIL, see $(1)"; exit 1; fi
	@echo "unit-bench: $(3) PASS"
endef

unit-bench:
	@mkdir -p $(UNIT_BUILD)
	@echo "unit-bench: building rfe_alloc_tb in Verilator, log in $(UNIT_BUILD)/build.log"
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module rfe_alloc_tb -Mdir $(UNIT_BUILD)/model \
	  -o unit_bench $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(UNIT_BENCH) > $(UNIT_BUILD)/build.log 2>&1 \
	  || { tail -30 $(UNIT_BUILD)/build.log; exit 1; }
	$(UNIT_BUILD)/model/unit_bench > $(UNIT_BUILD)/verilator.log 2>&1; echo $$? > $(UNIT_BUILD)/verilator.status
	$(call unit_verdict,$(UNIT_BUILD)/verilator.log,$$(cat $(UNIT_BUILD)/verilator.status),Verilator)
	$(SIM_RUN) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(UNIT_BENCH) --top rfe_alloc_tb > $(UNIT_BUILD)/four_state.log 2>&1; \
	  echo $$? > $(UNIT_BUILD)/four_state.status
	$(call unit_verdict,$(UNIT_BUILD)/four_state.log,$$(cat $(UNIT_BUILD)/four_state.status),four-state)

# Every testbench
test: bench unit-bench

# Four-state check that no valid or ready output is unknown after reset

reset-check:
	@mkdir -p $(BUILD)/reset_check
	$(SIM_RUN) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tests/reset/reset_x_tb.sv --top reset_x_tb > $(BUILD)/reset_check/run.log 2>&1; \
	  status=$$?; grep "^reset check" $(BUILD)/reset_check/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^reset check: PASS" $(BUILD)/reset_check/run.log; then echo "reset check: FAIL, see $(BUILD)/reset_check/run.log"; exit 1; fi

# Lint of the RTL, in Verilator and in synthesis's own reader

lint:
	@python3 scripts/rtl_order.py --check
	@echo "lint: Verilator"
	verilator --lint-only --top-module $(DESIGN) scripts/lint_waivers.vlt $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES)
	@echo "lint: synthesis reader, chip rules"
	$(LINT_RUN) $(RTL_FILES)

# ECO revision: a copy of the committed base files with the patches of eco/
# applied in name order. The base files never change; ECO_PATCHES and ECO_SRC
# give one step of it, such as the first patch alone.

ECO_BUILD   := build/eco
ECO_SRC     ?= $(ECO_BUILD)/src
ECO_SYNTH   ?= $(ECO_BUILD)/synth
ECO_BENCH   ?= $(ECO_BUILD)/bench
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREE    := rtl model tests tb sim doc design.json
ECO_RTL      = $$(python3 scripts/design_files.py --root $(ECO_SRC))

# Make the copy a repository of its own, because git apply run in a folder of
# another repository skips every path outside that folder without an error
eco-src:
	@case "$(ECO_SRC)" in build/?*) ;; *) echo "eco-src: FAIL, ECO_SRC must lie under build/"; exit 1;; esac
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: FAIL, no patch in eco/"; exit 1; }
	@git diff --quiet HEAD -- $(ECO_TREE) || echo "eco-src: uncommitted changes to the base files are left out"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git archive HEAD $(ECO_TREE) | tar -x -C $(ECO_SRC)
	git -C $(ECO_SRC) init -q
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco-src: applying $$patch"; \
	  git -C $(ECO_SRC) apply $$patch || { echo "eco-src: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-src: $(ECO_SRC) holds the base files with $(notdir $(ECO_PATCHES))"
	@mkdir -p $(ECO_BUILD)
	python3 scripts/eco_design.py --source $(ECO_SRC) --output $(ECO_BUILD)/design.json

eco-lint: eco-src
	@cd $(ECO_SRC) && python3 $(CURDIR)/scripts/rtl_order.py --check
	@echo "eco-lint: Verilator"
	verilator --lint-only --top-module $(DESIGN) scripts/lint_waivers.vlt $(CELL_MODELS) $(MACRO_MODELS) $(ECO_RTL)
	@echo "eco-lint: synthesis reader, chip rules"
	$(LINT_RUN) $(ECO_RTL)

eco-synth: eco-src
	@mkdir -p $(ECO_SYNTH)
	@echo "eco-synth: $(DESIGN), log in $(ECO_SYNTH)/1_synth.log"
	$(SYNTH_RUN) $(SYNTH_SCRIPT) $(ECO_SYNTH) $(ECO_RTL) > $(ECO_SYNTH)/1_synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/1_synth.log; exit 1; }
	python3 scripts/netlist_cells.py $(ECO_SYNTH)/1_synth.v > $(ECO_SYNTH)/1_synth_cells.txt || true
	@cat $(ECO_SYNTH)/1_synth_cells.txt

# The bench runs from the copy, which holds its own cases
eco-bench: eco-src
	cd $(ECO_SRC) && python3 $(CURDIR)/scripts/run_bench.py --build $(CURDIR)/$(ECO_BENCH) --models $(CELL_MODELS) $(MACRO_MODELS)

# Equivalence of a netlist with the RTL, with scan_en held at 0. It runs in the
# real build folder, with its inputs one folder below. $(1) is the netlist, $(2)
# the folder's name and $(3) the outputs that the netlist copy and the reference
# leave out.

EQUIV_LIBS = $(shell cat $(BUILD)/1_synth.libs)

define prove_equivalence
	@test -n "$(realpath $(BUILD))" || { echo "$(2): $(BUILD) is missing"; exit 1; }
	rm -rf $(realpath $(BUILD))/$(2)
	mkdir -p $(realpath $(BUILD))/$(2)/in
	python3 scripts/remove_ports.py $(1) $(realpath $(BUILD))/$(2)/in/netlist.v $(foreach port,$(3),--port $(port))
	cp -r $(BUILD)/synth_stages $(realpath $(BUILD))/$(2)/in/stages
	$(EQUIV_REF) $(foreach port,$(3),$(EQUIV_REMOVE_PORT) $(port)) -o $(realpath $(BUILD))/$(2)/in/reference.v \
	  --findings $(realpath $(BUILD))/$(2)/in/reference.findings $(RTL_FILES) > $(realpath $(BUILD))/$(2)/reference.log 2>&1 \
	  || { tail -30 $(realpath $(BUILD))/$(2)/reference.log; exit 1; }
	cd $(realpath $(BUILD))/$(2) && $(EQUIV_JOB) --job job.yaml --reference in/reference.v --netlist in/netlist.v \
	  --findings in/reference.findings --libraries $(abspath $(BUILD)/1_synth.libs) --hints in/stages \
	  --clock clk --clock ctrl_clk --constant scan_en=0
	cd $(realpath $(BUILD))/$(2) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	  if [ $$status -eq 0 ]; then echo "$(2): PASS"; else echo "$(2): FAIL (exit $$status), see $(realpath $(BUILD))/$(2)/run.log"; exit 1; fi
endef

# The synthesized netlist, whose scan outputs are still tied low
EQ_NETLIST ?= $(BUILD)/1_synth.v

equivalence: $(EQ_NETLIST)
	$(call prove_equivalence,$(EQ_NETLIST),equivalence,)

# The routed netlist, with the stitched scan outputs left out of both sides
ROUTED_NETLIST ?= $(BUILD)/6_final.v

equivalence-routed: $(ROUTED_NETLIST)
	$(call prove_equivalence,$(ROUTED_NETLIST),equivalence_routed,scan_out)

# Sign-off: the early check on the placed DEF, else on the synthesized netlist, and the whole run

EARLY_INPUT ?= $(firstword $(wildcard $(BUILD)/3_place.def) $(BUILD)/1_synth.v)

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT)

# The whole sign-off run of each revision, one after the other, then the
# project's own checks of each; every one runs, and any failure fails the target.
# SIGNOFF_ARGS passes options to both runs, for example "-j 8 --record".
ECO_LAST := $(BUILD)_eco$(words $(ECO_PATCHES))
SIGNOFF_ARGS ?=

signoff: views
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/base || status=1; \
	for check in cells reset-check floorplan-check scan-flush hold-report; do $(MAKE) $$check || status=1; done; \
	BUILD_DIR=$(BUILD) CLOCK_STAGE=6_final $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 || status=1; \
	grep -E "^(clock|clk|ctrl_clk|ingress|egress|registers|scan|ports) " $(LOGS)/clock_report.log; \
	$(MAKE) crossing-report CROSSING_SPEF=build/signoff/base/parasitics/SS.spef || status=1; \
	$(MAKE) eco-src $(ECO_LAST)/6_final.gds || status=1; \
	$(MAKE) views VIEW_BUILD=$(ECO_LAST) || status=1; \
	signoff run $(CONFIG) -D variant=eco $(SIGNOFF_ARGS) --out build/signoff/eco || status=1; \
	for eco in $(foreach index,$(shell seq $(words $(ECO_PATCHES))),eco$(index)); do \
	  $(MAKE) $$eco-equivalence $$eco-scan-flush || status=1; \
	done; \
	BUILD_DIR=$(ECO_LAST) CLOCK_STAGE=6_final $(PNR_RUN) scripts/clock_report.tcl > $(ECO_LAST)/logs/clock_report.log 2>&1 || status=1; \
	grep -E "^(clock|clk|ctrl_clk|ingress|egress|registers|scan|ports) " $(ECO_LAST)/logs/clock_report.log; \
	$(MAKE) crossing-report CROSSING_BUILD=$(ECO_LAST) CROSSING_SPEF=build/signoff/eco/parasitics/SS.spef || status=1; \
	exit $$status

# Setup and hold slack of the register paths between clk and ctrl_clk at SS and
# FF, on the parasitics that CROSSING_SPEF names or on a new extraction
CROSSING_BUILD ?= $(BUILD)
CROSSING_SPEF ?=

crossing-report: $(CROSSING_BUILD)/6_final.odb
	BUILD_DIR=$(CROSSING_BUILD) $(if $(CROSSING_SPEF),SPEF=$(CROSSING_SPEF)) $(PNR_RUN) scripts/crossing_report.tcl \
	  > $(CROSSING_BUILD)/logs/crossing_report.log 2>&1 || { tail -30 $(CROSSING_BUILD)/logs/crossing_report.log; exit 1; }
	@sed -n '/^crossing report:/,$$p' $(CROSSING_BUILD)/logs/crossing_report.log

# Scan flush through every chain of the latest placed or routed database. With
# SCAN_FLUSH_ARGS="--cut-link N" it runs on a copy with one link of chain N cut, and must fail.

SCAN_DATABASE ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb) $(BUILD)/4_cts.odb)

scan-flush:
	python3 scripts/scan_flush.py --database $(SCAN_DATABASE) --layout-tool "$(PNR_RUN)" \
	  --chains $(BUILD)/scan_chains.txt --build $(BUILD)/scan_flush $(SCAN_FLUSH_ARGS)

# Hold buffers by endpoint class, after the tree (HOLD_STAGE=4_cts) or at the end
HOLD_STAGE ?= 6_final

hold-report: $(BUILD)/$(HOLD_STAGE).odb
	BUILD_DIR=$(BUILD) HOLD_STAGE=$(HOLD_STAGE) $(PNR_RUN) scripts/hold_report.tcl > $(LOGS)/hold_report_$(HOLD_STAGE).log 2>&1 \
	  || { tail -30 $(LOGS)/hold_report_$(HOLD_STAGE).log; exit 1; }
	@sed -n '/^class/,$$p' $(LOGS)/hold_report_$(HOLD_STAGE).log

# Continuous integration

floorplan-check: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def

ci:
	scripts/ci.sh

# Protocol models

model:
	scripts/run_models.sh $(BUILD)/model

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(BUILD)_eco*

FORCE:
