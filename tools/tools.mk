# Tool command lines for the Makefile

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_CMD = TMPDIR=/tmp SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl

# Layout
# A stage script runs in one session and ends it.
LAYOUT_TOOL := laypnr
LAYOUT_CMD = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Options of the layout tool's own, passed to the stage scripts
# The tree builder aims its leaves at 50 ps of slew, where set_max_transition -clock_path would add a level of
# buffers for the same aim. Unbounded, it spent skew on the data paths, and one build came out with 44 ps of skew in
# the tree (CTS-0901) where another had 17, which took the routed core tree over its limits. -max_skew bounds it.
# The timing ECO's setup repair moves no cells, so that few wires are taken up.
# With the register gates as leaves, the tree builder also padded branches for data-path timing, and its latency
# rose from 159.2 - 178.5 ps to 178.3 - 197.0 ps between two builds of one netlist. -no_timing balances the tree
# alone and gave 163.1 - 179.3 ps and 16.2 ps of skew, with setup met after the repair (run gated-tree).
LAYOUT_CTS_ARGS := -max_slew 50 -max_skew 20 -no_timing
LAYOUT_ECO_REPAIR_ARGS := -skip_cell_moves

# The repair at global route changes failing paths alone. Without -few_cells the setup repair sizes all cells
# together before detailed routing, most of them on paths that already meet (RSZ-9969), and the faster paths then
# need hold buffers. Without -hold_missed_only the hold repair also pads ends that already meet its margin, to keep
# slack in hand: on the tree of the release 1.2 flow it put 1,048 buffers on 98 missing ends, and 86 with the option,
# at the same 10 ps margin.
LAYOUT_ROUTE_SETUP_ARGS := -few_cells
LAYOUT_ROUTE_HOLD_ARGS := -hold_missed_only

# The tree stage's hold repair pads only the ends that miss its margin, for the same reason. With the register gates
# it otherwise put 3,209 buffers into the tree stage alone.
LAYOUT_CTS_HOLD_ARGS := -hold_missed_only

# The tree builder takes the register gates as leaves: it builds nothing below a gate and balances the gated
# registers with the rest by the gate's own delay.
LAYOUT_CTS_GATE_HOOK := tools/leaf_gates.tcl

# Simulation
SIM_TOOL := poppy
SIM_CMD = $(SIM_TOOL) sim

# Netlist simulation
# The scripts replace @TOP@ with the bench's top module and @FILES@ with a file list. Timing paths and
# checks are off, because the netlist runs with zero delay.
SIM_THREADS := 4
SIM_NETLIST_CMD = $(SIM_CMD) -nospecify --threads $(SIM_THREADS) --seed 1 --top @TOP@ -f @FILES@

# Equivalence check
# The checker refuses inputs in its working folder and paths through links, so a job runs in the real
# folder and reads its inputs from in/ below it.
EQUIV_TOOL := eqcheck
EQUIV_REF_CMD = $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) \
	--remove-port scan_out
EQUIV_CMD = $(EQUIV_TOOL) --config
# On the routed netlist of release 1.3 the checker's search took 11 to 18 minutes in most runs, but on the same inputs
# it also ran out of its budget with exit 2 (no answer). A job that ends with exit 2 is tried again, up to EQUIV_TRIES
# times in all, each try with the job's own budget. Exit 0 alone passes, and exit 1 (a difference) is never tried
# again.
EQUIV_TRIES := 3
EQUIV_RUN = rc=2; for try in $$(seq $(EQUIV_TRIES)); do \
	$(EQUIV_CMD) job.yaml; rc=$$?; [ $$rc -eq 2 ] || break; \
	echo "equivalence: no answer on try $$try of $(EQUIV_TRIES)"; done; exit $$rc
EQUIV_JOB := tools/eqcheck.job
