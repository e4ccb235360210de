# Elblag-VTX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP ?= elblag_vtx
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
# Folder of the routed database that the project's own checks read
LAYOUT ?= $(BUILD)
RTL_FILES ?= rtl/vtx_pkg.sv $(filter-out rtl/vtx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS ?= $(sort $(wildcard rtl/macros/*.sv))
BENCH_FILES ?= $(sort $(wildcard tb/*.sv))
BENCH_SEED ?= 1
# Routed setup slack that the flow must keep to pass at sign-off, which read trial t4 5.3 ps worse
ROUTE_SETUP_MARGIN ?= 6
# Placed setup slack below which a placement is not worth routing. With the ingest at the west pins
# the placed block of r10 reads -44 ps on ideal clocks, which the clock tree stage repairs to -6 ps
# and routing to +17 ps.
PLACE_SETUP_FLOOR ?= -60

include tools/tools.mk

export TOP THREADS FLOW_HOME LAYOUT_HOOKS
export RESULTS_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth.v
export SDC_FILE := constraints/layout.sdc

.PHONY: bench_wide synth floorplan place cts groute route final ci_flow views signoff clock_report bus_slack worst_paths trial_synth scan_check reset_check early check lint bench read_sweep formal ci picture layout_picture clean FORCE

# Stamps of each stage's inputs, rewritten only when their content changes
# A stage then runs again when a script, constraint or setting it reads has changed in content,
# not when a file was only touched.
STAMPS := $(BUILD)/stamps
define write_stamp
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS)"; cat $(filter-out FORCE,$^) | sha256sum; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(STAMPS)/synth: $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(write_stamp)
$(STAMPS)/floorplan: flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl constraints/func.sdc constraints/layout.sdc FORCE
	$(write_stamp)
$(STAMPS)/place: flow/place.tcl flow/scan.tcl FORCE
	$(write_stamp)
$(STAMPS)/cts: flow/cts.tcl FORCE
	$(write_stamp)
$(STAMPS)/route: flow/route.tcl $(LAYOUT_HOOKS) FORCE
	$(write_stamp)
$(STAMPS)/stream: scripts/stream_gds.py FORCE
	$(write_stamp)

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.gds

$(BUILD)/logs:
	mkdir -p $@

$(BUILD)/synth.v: $(STAMPS)/synth | $(BUILD)/logs
	RTL_FILES="$(abspath $(RTL_FILES))" STAGES_DIR=$(abspath $(BUILD)/stages) NETLIST=$(abspath $@) \
	  SDC_FILE=$(abspath constraints/func.sdc) $(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan | $(BUILD)/logs
	$(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log; test -s $@

$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(STAMPS)/place | $(BUILD)/logs
	$(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log; test -s $@

$(BUILD)/cts.odb: $(BUILD)/place.odb $(STAMPS)/cts | $(BUILD)/logs
	$(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log; test -s $@

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(STAMPS)/route | $(BUILD)/logs
	ROUTE_STEP=global $(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/groute.log; test -s $@

$(BUILD)/route.odb: $(BUILD)/groute.odb $(STAMPS)/route | $(BUILD)/logs
	ROUTE_STEP=detailed $(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log; test -s $@

# Routed layout for sign-off, and its GDS with the cells' layouts merged
$(BUILD)/final.def: $(BUILD)/route.odb
	cp $(BUILD)/route.def $@

$(BUILD)/final.gds: $(BUILD)/final.def $(STAMPS)/stream
	klayout -zz -r scripts/stream_gds.py -rd def=$(BUILD)/final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(BUILD)/logs/stream.log; test -s $@

# ECO 1 (release 1.1) and ECO 2 (release 2.1) were scripts on the routed databases of releases
# 1.0 and 2.0. Their patches, settings and scripts stay in eco/, flow/eco.tcl, scripts/eco_* and
# signoff/elblag_vtx_eco.toml, and run at commit f304735 (make eco), not here.

# Hand-off views of the routed block
# Every timing model is written in a session that has read its own corner alone. The shift
# sessions read the parasitics that the func session of their corner wrote, so func goes first.
VIEW_BUILD ?= $(BUILD)
VIEWS := $(VIEW_BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.lef .v .gds _func.sdc _shift.sdc _SS.spef _FF.spef \
  _func_SS.lib _func_FF.lib _shift_SS.lib _shift_FF.lib)
VIEW_SESSION = RESULTS_DIR=$(VIEW_BUILD) VIEW_DIR=$(VIEWS) $(LAYOUT_RUN) flow/views.tcl > $(VIEW_BUILD)/logs/views_$(1).log 2>&1 \
  && grep '^views:' $(VIEW_BUILD)/logs/views_$(1).log || { tail -20 $(VIEW_BUILD)/logs/views_$(1).log; exit 1; }

views: $(VIEW_BUILD)/final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(VIEW_BUILD)/logs
	@echo "views: abstract and netlist"
	VIEW_STEP=block SDC_FILE=constraints/func.sdc $(call VIEW_SESSION,block)
	@echo "views: constraints of func and shift"
	for mode in func shift; do \
	  VIEW_STEP=sdc VIEW_MODE=$$mode SDC_FILE=constraints/$$mode.sdc $(call VIEW_SESSION,sdc_$$mode); \
	done
	@echo "views: parasitics and timing models, one corner a session"
	for corner in slow fast; do \
	  for mode in func shift; do \
	    VIEW_STEP=timing VIEW_CORNER=$$corner VIEW_MODE=$$mode SDC_FILE=$(VIEWS)/$(TOP)_$$mode.sdc \
	      $(call VIEW_SESSION,$${corner}_$$mode); \
	  done; \
	done
	@echo "views: GDS"
	cp $(VIEW_BUILD)/final.gds $(VIEWS)/$(TOP).gds
	@for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: FAIL  $$view is missing or empty"; exit 1; }; \
	done
	scripts/check_views $(VIEWS) --gds $(VIEW_BUILD)/final.gds

# Netlist simulations, the whole sign-off run on the routed block in both modes, and the
# project's own checks of it
# Four cores keep the run inside the memory of a 48 GB machine at this size. The project's checks
# all run, and make fails after them if the sign-off command or any of them failed.
# By default the command applies the release bars, under which nothing may be open and the main
# figures must match runs/signoff.csv. After a change that moves them, renew that record in a run
# of its own with SIGNOFF_ARGS=--record, which the command does not allow in a release run, and
# commit it. SIGNOFF_ARGS= gives a working run.
SIGNOFF_ARGS ?= --release
signoff: $(BUILD)/final.gds
	status=0; \
	$(MAKE) scan_check || status=1; \
	$(MAKE) reset_check; scripts/check_pending netlist_reset $$? || status=1; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j 4 $(SIGNOFF_ARGS) --out build/signoff/$(TOP) || status=1; \
	scripts/check_floorplan $(BUILD)/place.def || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) bus_slack BUS_SPEF=build/signoff/$(TOP)/parasitics/SS.spef || status=1; \
	$(MAKE) worst_paths || status=1; \
	$(MAKE) bench BENCH_TEST=framenum || status=1; \
	$(MAKE) bench_wide || status=1; \
	exit $$status

# Clock arrival at the port registers of the routed block against the mean, at both corners
clock_report: $(LAYOUT)/route.odb
	mkdir -p $(LAYOUT)/logs
	RESULTS_DIR=$(LAYOUT) $(LAYOUT_RUN) scripts/clock_report.tcl 2>&1 | tee $(LAYOUT)/logs/clock_report.log | grep '^clock_report'

# Constraints and taps on the placed design
early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def --out $(BUILD)/early

# Floorplan and scan targets on the placed design
check: $(BUILD)/place.odb
	scripts/check_floorplan $(BUILD)/place.def

# RTL lint and testbench
lint:
	$(LINT_RTL) $(RTL_FILES) $(MACRO_MODELS)

# One run of the testbench, BENCH_TEST, in the four-state simulator
# The simulator's exit status does not show a run that ends in BENCH FAIL, so the log decides.
# BENCH_ENCODERS builds the design with another NUM_ENCODERS (interleave8 needs 8). The override
# goes into a copy of the testbench in the build folder, because the committed testbench must
# leave the design's parameters alone for sign-off.
BENCH_TEST ?= workload
BENCH_ENCODERS ?=
BENCH_COPY = $(BUILD)/bench_encoders_$(BENCH_ENCODERS)
BENCH_RUN_FILES = $(if $(BENCH_ENCODERS),$(filter-out tb/$(TOP)_tb.sv,$(BENCH_FILES)) $(BENCH_COPY)/$(TOP)_tb.sv,$(BENCH_FILES))

bench:
	mkdir -p $(BUILD)/logs
ifneq ($(BENCH_ENCODERS),)
	mkdir -p $(BENCH_COPY)
	cp tb/*.svh $(BENCH_COPY)/
	sed 's/^  $(TOP) dut (/  $(TOP) #(.NUM_ENCODERS($(BENCH_ENCODERS))) dut (/' tb/$(TOP)_tb.sv > $(BENCH_COPY)/$(TOP)_tb.sv
	grep -q 'NUM_ENCODERS($(BENCH_ENCODERS))) dut' $(BENCH_COPY)/$(TOP)_tb.sv \
	  || { echo "bench: no dut instance to give NUM_ENCODERS in tb/$(TOP)_tb.sv"; exit 1; }
endif
	$(SIMULATE) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_RUN_FILES) --top $(TOP)_tb +test=$(BENCH_TEST) \
	  2>&1 | tee $(BUILD)/logs/bench_$(BENCH_TEST).log
	grep -q '^BENCH PASS' $(BUILD)/logs/bench_$(BENCH_TEST).log

# Read-side sweep of the packet buffers against the MAC rule, outside CI
# Runs stream 0's pgroup packer, the four packet buffers, the shaper, the transmit unit and the
# MAC output on one line of long packets followed by a raw frame of other settings at one beat a
# cycle. SWEEP_RTL names another folder of those units, such as an older release's.
SWEEP_RTL ?= rtl
SWEEP_JOBS ?= 8
SWEEP_ARGS ?=
read_sweep:
	SWEEP_SIMULATE="$(SWEEP_SIMULATE)" scripts/read_sweep --rtl $(SWEEP_RTL) --jobs $(SWEEP_JOBS) $(SWEEP_ARGS)

# Formal proofs under formal/, each in its own folder of FORMAL_BUILD
# Any proof that fails, ends undecided or runs past FORMAL_TIMEOUT seconds fails the target.
# FORMAL_ARGS passes options on, such as --mutation FILE to try another mutation on one proof.
FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 3600
formal:
	python3 formal/run_proofs.py --out $(FORMAL_BUILD) --timeout $(FORMAL_TIMEOUT) $(FORMAL_ARGS) $(FORMAL_PROOFS)

# Directed runs of release 3.1's faults at ten encoders, where stream 0 has three of them. The
# sign-off benches run them at the released four.
WIDE_RUNS = dropopen markpatch cutclosed rawdoublecut
bench_wide:
	for run in $(WIDE_RUNS); do \
	  $(MAKE) bench BENCH_TEST=$$run BENCH_ENCODERS=10 || exit 1; \
	done

# Landing checks: sign-off set-up, bench, mutants and coverage, the flow through detailed routing with
# early sign-off and the floorplan check on the placement, routed slack, port-register clocks, the
# netlist simulations, routing, and equivalence of the placed and the routed netlist
# The equivalence checker of tools/ gave no answer within 30 minutes on the routed netlist once the
# tree stage copies clock gates (layouts r26 and r27), so it proves the placed netlist, and the
# sign-off command's equiv and rtl checks prove the routed one.
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/ci/so
	$(MAKE) bench BENCH_TEST=framenum
	$(MAKE) bench_wide
	$(MAKE) ci_flow

ci_flow:
	$(MAKE) place
	scripts/check_slack $(BUILD)/logs/place.log --setup-margin $(PLACE_SETUP_FLOOR)
	$(MAKE) early
	$(MAKE) check
	$(MAKE) final
	scripts/check_slack $(BUILD)/logs/route.log --key route_setup_slack --hold-key route_hold_slack \
	  --setup-margin $(ROUTE_SETUP_MARGIN)
	$(MAKE) clock_report
	$(MAKE) scan_check
	$(MAKE) reset_check; scripts/check_pending netlist_reset $$?
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j 8 --only routing,equiv,rtl --out build/ci/routing
	$(EQUIVALENCE) $(BUILD)/place.v; scripts/check_pending placed_equivalence $$?

# Worst slack, length and layers of the long buses on the routed block, in the func mode
# BUS_SPEF names a sign-off extraction to time with. Without it the block is extracted again.
BUS_SPEF ?=
bus_slack:
	test -s $(LAYOUT)/route.odb
	mkdir -p $(LAYOUT)/logs
	RESULTS_DIR=$(LAYOUT) SDC_FILE=constraints/func.sdc BUS_SPEF=$(BUS_SPEF) BUS_TABLE=$(LAYOUT)/bus_slack.txt \
	  $(LAYOUT_RUN) scripts/bus_slack.tcl 2>&1 | tee $(LAYOUT)/logs/bus_slack.log

# Worst paths of the last sign-off run, for its record
# Each mode and corner is timed in a session of its own on sign-off's layout and extraction, the
# three corners of a mode side by side. SIGNOFF_RUN names the run in the record.
SIGNOFF_RUN ?= last
SIGNOFF_OUT ?= build/signoff/$(TOP)
worst_paths:
	test -s $(SIGNOFF_OUT)/report.json
	mkdir -p $(LAYOUT)/worst_paths
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    MODE=$$mode CORNER=$$corner SIGNOFF_OUT=$(SIGNOFF_OUT) DEF=$(LAYOUT)/final.def \
	      $(LAYOUT_RUN) scripts/worst_paths.tcl > $(LAYOUT)/worst_paths/$${mode}_$$corner.txt 2>&1 & \
	  done; \
	  wait; \
	done
	scripts/worst_paths.py $(SIGNOFF_RUN) $(foreach mode,func shift,$(foreach corner,SS TT FF,$(LAYOUT)/worst_paths/$(mode)_$(corner).txt)) \
	  > runs/worst_paths_$(SIGNOFF_RUN).rst

# Trial synthesis at another encoder count, for sizing a derivative
# The netlist is not laid out. Call as make trial_synth NUM_ENCODERS=8.
NUM_ENCODERS ?= 8
trial_synth:
	mkdir -p $(BUILD)/trial_$(NUM_ENCODERS)
	RTL_FILES="$(abspath $(RTL_FILES))" STAGES_DIR=$(abspath $(BUILD)/trial_$(NUM_ENCODERS)/stages) \
	  NETLIST=$(abspath $(BUILD)/trial_$(NUM_ENCODERS)/synth.v) SDC_FILE=$(abspath constraints/func.sdc) \
	  SYNTH_PARAMETERS=NUM_ENCODERS=$(NUM_ENCODERS) $(SYNTHESIZE) > $(BUILD)/trial_$(NUM_ENCODERS)/synth.log 2>&1
	grep -E 'FLOW-040' $(BUILD)/trial_$(NUM_ENCODERS)/synth.log

# Simulations of the routed netlist
# Both start from X with the kit's cell models. The set-up script maps the LVT and SLVT cells and
# traces the chains, so the scan check knows each chain's length and inversion parity.
NETLIST_SIM_DIR ?= $(LAYOUT)/netlist_sim
NETLIST_SIM_LIBRARY = $(NETLIST_SIM_DIR)/cells_flavoured.v $(MACRO_MODELS)
RESET_MODES ?= off raw compressed

scan_check: $(LAYOUT)/route.v
	scripts/netlist_sim_prep --chains $< $(NETLIST_SIM_DIR)
	$(call NETLIST_SIM,scan_shift_tb,$(NETLIST_SIM_DIR),$(NETLIST_SIM_LIBRARY),$< tb/netlist/scan_shift_tb.sv) \
	  2>&1 | tee $(NETLIST_SIM_DIR)/scan_check.log

reset_check: $(LAYOUT)/route.v
	scripts/netlist_sim_prep $< $(NETLIST_SIM_DIR)
	failed=""; \
	for mode in $(RESET_MODES); do \
	  $(call NETLIST_SIM,reset_netlist_tb,$(NETLIST_SIM_DIR),$(NETLIST_SIM_LIBRARY),$< tb/netlist/reset_netlist_tb.sv,+mode=$$mode) \
	    2>&1 | tee $(NETLIST_SIM_DIR)/reset_$$mode.log || failed="$$failed $$mode"; \
	done; \
	test -z "$$failed" || { echo "FAIL: reset_check, unknown control outputs with streams$$failed"; exit 1; }

# Layout picture of the routed block, scaled for the README
layout_picture: $(BUILD)/final.def
	DEF=$(BUILD)/final.def PNG=$(abspath $(BUILD))/final_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/logs/layout_picture.log 2>&1
	convert $(BUILD)/final_full.png -resize 1200x -colors 64 runs/layout.png

# Layout picture of the placed design, scaled for the README
picture: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def PNG=$(abspath $(BUILD))/place_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/place_full.png -resize 1200x -colors 64 runs/placement.png

clean:
	rm -rf $(BUILD)
