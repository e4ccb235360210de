# Elblag-VTX tool commands

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis, netlist and stage folder named by the caller's environment
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# Synthesis of an ECO: the same script, writing or following a build's choices
ECO_SYNTHESIZE = $(SYNTHESIS_TOOL) tools/eco_synth.tcl

# Layout stage: one Tcl script, threads pinned
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# The layout tool's own steps, which flow/route.tcl and flow/eco.tcl call
LAYOUT_HOOKS = tools/layout_hooks.tcl

# Lint of the RTL
# The kit's clock gate model holds a primitive latch that lint cannot build, so the cell
# stands in as a box with its ports.
LINT_CELLS = build/flow/lint_cells.v
LINT_RTL = mkdir -p build/flow && \
  echo 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule' > $(LINT_CELLS) && \
  $(SYNTHESIS_TOOL) lint --top $(TOP) --rules chip --empty-blackboxes --ours $(LINT_CELLS)

# Four-state simulation, one seed, threads pinned (SIM_THREADS)
# The clock gate wrappers instantiate the kit's gate cell, so its model is read as a library file.
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_THREADS ?= 4
SIMULATE = $(SIMULATOR_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(BENCH_SEED) -v $(SIM_CELLS)

# Equivalence of the last layout netlist against the RTL
EQUIVALENCE = RTL_FILES="$(abspath $(RTL_FILES))" tools/equivalence.sh

# Netlist simulation from X, kit cell models without timing
# The kit's models are RVT only, so the LVT and SLVT names and the physical-only cells come from
# a file written per netlist. Call as $(call NETLIST_SIM,top,folder,library files,files,plusargs).
NETLIST_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
NETLIST_SIM = $(SIMULATOR_TOOL) sim --threads 4 --build-threads 4 -nospecify --timescale 1ps/1ps \
  -I $(2) $(addprefix -v ,$(NETLIST_CELL_MODELS) $(3)) $(4) --top $(1) $(5)

# Read-side sweep, one thread a case, many cases side by side
SWEEP_SIMULATE = $(SIMULATOR_TOOL) sim --threads 1 --build-threads 1
