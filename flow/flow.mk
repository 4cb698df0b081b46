FLOW_DIR ?= build/flow
# Every recorded run and CI use one thread count: placement and routing results differ between counts, and the
# stages' digests hold the command line, so a run at another count redoes every stage from scan replacement.
# Twelve from release 1.0 on, for a run that has the machine's fifteen cores alone; runs R01 to R25 used eight.
override FLOW_THREADS := 12
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# KIT
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
TECH_LEF := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_DIR)/lef/sky130_fd_sc_hd.lef
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# RUN-TIME VIEWS
LIB_DIR := $(FLOW_DIR)/lib
APPROVED := $(LIB_DIR)/approved.txt
DONT_USE := $(LIB_DIR)/dont_use.txt
SYNTH_DONT_USE := $(LIB_DIR)/synth_dont_use.txt
MACRO_LEFS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_CORNER_LIBS := $(foreach corner,typical fast,$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro)_$(corner).lib))
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
RC_FILES := $(LIB_DIR)/rc_slow.tcl $(LIB_DIR)/rc_typical.tcl $(LIB_DIR)/rc_fast.tcl

# DESIGN
DESIGN_JSON := design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_SDC := constraints/flow.sdc
MODE_SDC := constraints/func.sdc constraints/shift.sdc
SDC_PARTS := constraints/environment.sdc constraints/interfaces.sdc constraints/resets.sdc constraints/crossings.sdc \
  constraints/scan_ports.sdc
REPORT_DIR := $(FLOW_DIR)/reports

# SETTINGS: SYNTHESIS
CLOCK_PS := 12500

# SETTINGS: FLOORPLAN
# Standard-cell area over the core less the macros, at the first synthesis with scan flops.
CORE_UTILIZATION := 48
CORE_ASPECT := 1.25
# Core width and height in um. The outline frozen at RTL freeze, 2090.70 x 1672.80 as the 48% rule gave it for
# the first synthesis, did not route in three floorplans (runs R07, R10 to R13, R14). This is the one step that
# scripts/outline_step.py computes from the nets that cross the third floorplan's cut lines in run R14.
CORE_SIZE := 2325.76 1860.48
CORE_MARGIN := 20
# A halo leaves room for a via stack off each met4 pin and the first row of port registers beyond it.
MACRO_HALO := 6
# Least way for routing beside the vector cache in the spine.
COLUMN_GAP := 20
# Way between the west column's halo and the vector cache's: for the nets from the spine to the west lower bay
# (WC2's write port, LS0's logic and the side intake), about 235 met2 and met4 tracks. The rest of the spine's
# width is the east way, where the interpolator stands.
WEST_WAY := 100
# Channel between a column and the core edge, for the side pins of the far port (about ten nets a macro).
EDGE_GAP := 15
# Band between VC0 and VC1 for the sequencer. Above the outline step's 129 um: in run R20 the band also carried
# the interpolator's nets to the line store's west half and overflowed (250 in the band, 307 over VC0).
VECTOR_BAND := 170
SLIVER := 14
# Width of the east lower bay's mouth kept for wires (flow/floorplan.py).
BAY_MOUTH := 40
# The AXI, side and stream pins keep this many um from each end of their spans (flow/pins.tcl), clear of the
# macros' corners.
PIN_INSET := 20

# SETTINGS: PLACEMENT
# Derived in the plan (Placement): the tile-cache netlist places 844,560 um2 of cells on 2,038,040 um2 of free
# area in the outline step (41%); repair, the clock tree and hold buffers add 23.5% (run R17, 844,560 to
# 1,043,099 um2), and a routed density of about 0.62 to 0.65 in the occupied area leaves met1 and met2 to the
# wires. 0.62 / 1.235 gives 0.50, and cells at 0.50 take 83% of the free area.
PLACE_DENSITY := 0.50
# Off: on this netlist the timing-driven placement was still in its first virtual repair after 30 minutes,
# and the clock-tree stage repairs setup with better parasitics.
GPL_TIMING_DRIVEN := 0
# Off: with the seeded placement its cell inflation pushed cells across the macro tiers and raised the quick
# global route from 1,004 to 2,748 overflow (run R10).
GPL_ROUTABILITY_DRIVEN := 0
SCAN_CHAINS := 8
FANOUT_LIMIT := 24
LEAF_FANOUT := 24
NODE_FANOUT := 8
RESIZE_BUFFER_GAIN := 0

# SETTINGS: ROUTING
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met5
MIN_CLOCK_LAYER := met3
# Detailed routing starts only without overflow (see flow-droute) and runs 24 passes of the router's schedule.
# Run R34 reached one violation (a met1 short) at pass 20, about 60 minutes in, and kept it through pass 48: with
# the whole schedule of 64 passes the stage took 138.8 minutes, most of it in the whole-design rip-ups of every
# eighth pass. The ECO stage routes every net that this stage leaves with a violation again from a new guide
# (flow/eco.tcl), which is where such a remainder is cleared. A run whose violations stop falling over several
# passes is stopped by hand and recorded.
DRT_END_ITER := 24

# SETTINGS: CLOCK TREE AND REPAIR
CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
# A clock gate is cloned for each group of at most GATE_GROUP of its registers lying within GATE_SPAN um
# (half perimeter), so that no gated leaf runs across a unit.
GATE_SPAN := 300
GATE_GROUP := 128
# SRAM clock pins and port registers off the mean get branches of their own (flow/cts.tcl), with a buffer every
# BRANCH_SPAN um, and a port register moves to one beyond BRANCH_WINDOW ns of the mean, which leaves 0.2 ns of the
# sign-off's 0.5 ns to routing.
BRANCH_SPAN := 250
BRANCH_WINDOW := 0.3
# A register that the tree builder left on a net above the leaves moves to the nearest leaf buffer of that net
# within TREE_LEAF_REACH um, or gets a leaf buffer of its own (flow/tree_repair.tcl).
TREE_LEAF_REACH := 150
# SRAM clocks lead the registers at their pins. The SRAM inputs need no hold time (-0.056 ns in the typical view)
# and keep about 9 ns of setup, and the read gains what the clock leads, so a lead costs nothing; it covers the
# routed clock's error against the estimate that the branch is built on. The global-route stage measures each
# SRAM clock pin again and moves the tap of a branch that lands more than BRANCH_TOLERANCE late or BRANCH_EARLY
# early.
SRAM_CLOCK_LEAD := 0.3
BRANCH_TOLERANCE := 0.15
BRANCH_EARLY := 1.0
SETUP_MARGIN := 0.05
HOLD_MARGIN := 0.05

export FLOW_DIR FLOW_THREADS TECH_LEF CELL_LEF CELL_GDS SLOW_LIB TYPICAL_LIB FAST_LIB MACROS MACRO_LEFS MACRO_LIBS \
       MACRO_GDS APPROVED DONT_USE SYNTH_DONT_USE LIB_DIR REPORT_DIR CLOCK_PS CORE_UTILIZATION CORE_ASPECT CORE_SIZE \
       CORE_MARGIN MACRO_HALO COLUMN_GAP WEST_WAY EDGE_GAP VECTOR_BAND SLIVER BAY_MOUTH PIN_INSET PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
       SCAN_CHAINS FANOUT_LIMIT LEAF_FANOUT NODE_FANOUT RESIZE_BUFFER_GAIN MIN_ROUTING_LAYER DRT_END_ITER SRAM_CLOCK_LEAD BRANCH_TOLERANCE BRANCH_EARLY \
       MAX_ROUTING_LAYER MIN_CLOCK_LAYER CTS_BUFFERS GATE_SPAN GATE_GROUP BRANCH_SPAN BRANCH_WINDOW TREE_LEAF_REACH SETUP_MARGIN HOLD_MARGIN FLOW_SDC RULES_DIR
export SYNTH_DIR := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR := $(FLOW_DIR)/place
CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
export FINAL_DIR := $(FLOW_DIR)/final
NETLIST := $(SYNTH_DIR)/deint.v
LOAD := flow/load.tcl
LIB_INPUTS := $(LOAD) $(SLOW_LIB) $(MACRO_LIBS) $(DONT_USE) $(LIB_DIR)/rc_slow.tcl
CORNER_INPUTS := $(LIB_INPUTS) $(FAST_LIB) $(TYPICAL_LIB) $(RC_FILES) $(MACRO_CORNER_LIBS)
SDC_INPUTS := $(FLOW_SDC) $(MODE_SDC) $(SDC_PARTS) /opt/signoff/sdc.tcl

STAGE = $(PYTHON) flow/stage.py --dir $(FLOW_DIR)
OPENROAD_RUN = $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS)
OPENROAD_PYTHON = $(OPENROAD) -python -exit -no_splash -threads $(FLOW_THREADS)

.PHONY: flow-libs flow-synth flow-scan flow-floorplan flow-pins flow-pdn flow-place flow-resize flow-detail \
        flow-placed-report flow-ci flow-pictures flow-cts flow-route flow-droute flow-fill flow-final flow-views \
        flow-eco flow-antenna flow-antenna-eco flow-correlation flow-routed-picture flow-all flow-clean

# LIBRARIES
flow-libs:
	@mkdir -p $(LIB_DIR)
	@$(STAGE) libs --inputs scripts/approved_list.py flow/macro_views.py flow/layer_rc.py $(TYPICAL_LIB) $(CELL_LEF) \
	  --outputs $(APPROVED) $(DONT_USE) $(SYNTH_DONT_USE) $(MACRO_LEFS) $(MACRO_LIBS) $(MACRO_CORNER_LIBS) $(RC_FILES) \
	  -- sh -c '$(PYTHON) scripts/approved_list.py derive --liberty $(TYPICAL_LIB) --lef $(CELL_LEF) \
	      --approved $(APPROVED) --dont-use $(DONT_USE) --report $(LIB_DIR)/approved_report.txt && \
	    cp $(DONT_USE) $(SYNTH_DONT_USE) && \
	    printf "%s  %s\n" "sky130_fd_sc_hd__edfxtp_1" "enable flop: no plain scan twin" \
	      "sky130_fd_sc_hd__edfxbp_1" "enable flop: no plain scan twin" >> $(SYNTH_DONT_USE) && \
	    $(PYTHON) flow/macro_views.py --out $(LIB_DIR) $(MACROS) && \
	    $(PYTHON) flow/layer_rc.py --corner slow --rules $(RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	      --tech-lef $(TECH_LEF) --out $(LIB_DIR)/rc_slow.tcl && \
	    $(PYTHON) flow/layer_rc.py --corner typical --rules $(RULES_DIR)/rules.openrcx.sky130A.nom.calibre \
	      --tech-lef $(TECH_LEF) --out $(LIB_DIR)/rc_typical.tcl && \
	    $(PYTHON) flow/layer_rc.py --corner fast --rules $(RULES_DIR)/rules.openrcx.sky130A.min.calibre \
	      --tech-lef $(TECH_LEF) --out $(LIB_DIR)/rc_fast.tcl'

# SYNTHESIS
flow-synth: flow-libs
	@mkdir -p $(SYNTH_DIR) $(REPORT_DIR)
	@RTL_FILES="$(RTL_FILES)" $(STAGE) synth --inputs flow/synth.tcl scripts/unit_cells.py $(DESIGN_JSON) $(RTL_FILES) \
	  $(SLOW_LIB) $(MACRO_LIBS) $(SYNTH_DONT_USE) --settings CLOCK_PS RTL_FILES \
	  --outputs $(SYNTH_DIR)/deint.v $(REPORT_DIR)/synth_units.txt \
	  -- sh -c '$(YOSYS) -c flow/synth.tcl && \
	    $(PYTHON) scripts/unit_cells.py $(SYNTH_DIR)/stat.json $(REPORT_DIR)/synth_units.txt'

# SCAN FLOPS
flow-scan: flow-synth
	@mkdir -p $(FLOORPLAN_DIR)
	@$(STAGE) scan --inputs flow/scan_replace.py $(NETLIST) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --outputs $(FLOORPLAN_DIR)/1_scan.odb \
	  -- $(OPENROAD_PYTHON) flow/scan_replace.py $(NETLIST) deint $(FLOORPLAN_DIR)/1_scan.odb

# FLOORPLAN
flow-floorplan: flow-scan
	@$(STAGE) floorplan --inputs flow/floorplan.py $(FLOORPLAN_DIR)/1_scan.odb \
	  --settings CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN MACRO_HALO COLUMN_GAP WEST_WAY EDGE_GAP VECTOR_BAND SLIVER BAY_MOUTH \
	  --outputs $(FLOORPLAN_DIR)/2_floorplan.odb $(FLOORPLAN_DIR)/floorplan.json \
	  -- $(OPENROAD_PYTHON) flow/floorplan.py $(FLOORPLAN_DIR)/1_scan.odb $(FLOORPLAN_DIR)/2_floorplan.odb \
	     $(FLOORPLAN_DIR)/floorplan.json

flow-pins: flow-floorplan
	@FLOW_INPUT=$(FLOORPLAN_DIR)/2_floorplan.odb FLOW_PLAN=$(FLOORPLAN_DIR)/floorplan.json \
	  FLOW_OUTPUT=$(FLOORPLAN_DIR)/2_pins.odb \
	  $(STAGE) pins --inputs flow/pins.tcl $(LOAD) $(FLOORPLAN_DIR)/2_floorplan.odb $(FLOORPLAN_DIR)/floorplan.json \
	  --settings MACRO_HALO PIN_INSET --outputs $(FLOORPLAN_DIR)/2_pins.odb -- $(OPENROAD_RUN) flow/pins.tcl

flow-pdn: flow-pins
	@FLOW_INPUT=$(FLOORPLAN_DIR)/2_pins.odb FLOW_OUTPUT=$(FLOORPLAN_DIR)/2_power.odb \
	  $(STAGE) power --inputs flow/power.tcl $(LOAD) $(FLOORPLAN_DIR)/2_pins.odb --settings MACRO_HALO SLIVER \
	  --outputs $(FLOORPLAN_DIR)/2_power.odb -- $(OPENROAD_RUN) flow/power.tcl

# GLOBAL PLACEMENT AND SCAN STITCHING
flow-place: flow-pdn
	@mkdir -p $(PLACE_DIR) $(REPORT_DIR)
	@FLOW_INPUT=$(PLACE_DIR)/3_capture.odb FLOW_OUTPUT=$(PLACE_DIR)/3_global_unstitched.odb \
	  $(STAGE) place --inputs flow/capture_place.py flow/units.py flow/global_place.tcl flow/scan_stitch.py $(LIB_INPUTS) \
	    $(SDC_INPUTS) $(FLOORPLAN_DIR)/2_power.odb \
	  --settings MACRO_HALO PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAINS \
	  --outputs $(PLACE_DIR)/3_global.odb $(REPORT_DIR)/capture_registers.txt $(REPORT_DIR)/scan_chains.txt \
	  -- sh -c '$(OPENROAD_PYTHON) flow/capture_place.py $(FLOORPLAN_DIR)/2_power.odb $(PLACE_DIR)/3_capture.odb \
	        $(REPORT_DIR)/capture_registers.txt && \
	      $(OPENROAD_RUN) flow/global_place.tcl && \
	      $(OPENROAD_PYTHON) flow/scan_stitch.py $(PLACE_DIR)/3_global_unstitched.odb $(PLACE_DIR)/3_global.odb \
	        $(REPORT_DIR)/scan_chains.txt'

# CI SUBSET
flow-ci: flow-place
	@FLOW_THREADS=$(FLOW_THREADS) $(STAGE) ci-check --inputs flow/ci_check.py flow/ci_check.tcl $(LIB_INPUTS) \
	    $(SDC_INPUTS) $(PLACE_DIR)/3_global.odb --outputs $(REPORT_DIR)/ci_check.txt \
	  -- $(PYTHON) flow/ci_check.py $(PLACE_DIR)/3_global.odb $(REPORT_DIR)/ci_check.txt $(MODE_SDC)

# REPAIR AND DETAILED PLACEMENT
flow-resize: flow-place
	@FLOW_INPUT=$(PLACE_DIR)/3_fanout.odb FLOW_OUTPUT=$(PLACE_DIR)/3_resized.odb \
	  $(STAGE) resize --inputs flow/fanout_tree.py flow/resize.tcl $(LIB_INPUTS) $(SDC_INPUTS) $(PLACE_DIR)/3_global.odb \
	  --settings FANOUT_LIMIT LEAF_FANOUT NODE_FANOUT RESIZE_BUFFER_GAIN MACRO_HALO --outputs $(PLACE_DIR)/3_resized.odb $(REPORT_DIR)/fanout_trees.txt \
	  -- sh -c '$(OPENROAD_PYTHON) flow/fanout_tree.py $(PLACE_DIR)/3_global.odb $(PLACE_DIR)/3_fanout.odb \
	        $(REPORT_DIR)/fanout_trees.txt && $(OPENROAD_RUN) flow/resize.tcl'

flow-detail: flow-resize
	@FLOW_INPUT=$(PLACE_DIR)/3_resized.odb FLOW_OUTPUT=$(PLACE_DIR)/3_placed.odb \
	  $(STAGE) detail --inputs flow/detail_place.tcl $(LIB_INPUTS) $(PLACE_DIR)/3_resized.odb \
	  --outputs $(PLACE_DIR)/3_placed.odb -- $(OPENROAD_RUN) flow/detail_place.tcl

flow-placed-report: flow-detail
	@$(STAGE) placed-report --inputs flow/timing_report.tcl scripts/flow_figures.py $(LIB_INPUTS) $(SDC_INPUTS) \
	    $(PLACE_DIR)/3_placed.odb $(FLOORPLAN_DIR)/floorplan.json \
	  --outputs $(REPORT_DIR)/placed_func.txt $(REPORT_DIR)/placed_shift.txt $(REPORT_DIR)/placed_figures.txt \
	  -- sh -c 'for mode in func shift; do \
	      FLOW_INPUT=$(PLACE_DIR)/3_placed.odb FLOW_MODE_SDC=constraints/$$mode.sdc \
	        FLOW_REPORT=$(REPORT_DIR)/placed_$$mode.txt $(OPENROAD_RUN) flow/timing_report.tcl || exit 1; \
	    done && $(OPENROAD_PYTHON) scripts/flow_figures.py $(PLACE_DIR)/3_placed.odb \
	      $(FLOORPLAN_DIR)/floorplan.json $(REPORT_DIR)/placed_figures.txt'

# PICTURES AFTER GLOBAL PLACEMENT
flow-pictures: flow-place
	@$(STAGE) pictures --inputs flow/pictures.py $(PLACE_DIR)/3_global.odb $(FLOORPLAN_DIR)/floorplan.json \
	  --outputs $(REPORT_DIR)/layout.png $(REPORT_DIR)/density.png $(REPORT_DIR)/congestion.png \
	    $(REPORT_DIR)/density_by_region.txt \
	  -- $(OPENROAD_PYTHON) flow/pictures.py $(PLACE_DIR)/3_global.odb $(FLOORPLAN_DIR)/floorplan.json $(REPORT_DIR)

# CLOCK TREE AND TIMING REPAIR
flow-cts: flow-detail
	@mkdir -p $(CTS_DIR)
	@$(STAGE) clock-gates --inputs flow/clock_gates.py $(PLACE_DIR)/3_placed.odb --settings GATE_SPAN GATE_GROUP \
	  --outputs $(CTS_DIR)/4_gates.odb $(REPORT_DIR)/clock_gates.txt \
	  -- $(OPENROAD_PYTHON) flow/clock_gates.py $(PLACE_DIR)/3_placed.odb $(CTS_DIR)/4_gates.odb \
	     $(REPORT_DIR)/clock_gates.txt
	@FLOW_INPUT=$(CTS_DIR)/4_gates.odb FLOW_OUTPUT=$(CTS_DIR)/4_cts.odb \
	  $(STAGE) cts --inputs flow/cts.tcl flow/tree_repair.tcl flow/clock_branches.tcl $(CORNER_INPUTS) $(SDC_INPUTS) $(CTS_DIR)/4_gates.odb \
	  --settings CTS_BUFFERS BRANCH_SPAN BRANCH_WINDOW TREE_LEAF_REACH SETUP_MARGIN HOLD_MARGIN SRAM_CLOCK_LEAD MACRO_HALO \
	    --outputs $(CTS_DIR)/4_cts.odb $(REPORT_DIR)/cts_branches.txt $(REPORT_DIR)/cts_tree_repair.txt \
	  -- $(OPENROAD_RUN) flow/cts.tcl
	@FLOW_INPUT=$(CTS_DIR)/4_cts.odb FLOW_REPORT=$(REPORT_DIR)/cts_clock.txt \
	  $(STAGE) cts-report --inputs flow/clock_report.tcl flow/port_registers.tcl $(LIB_INPUTS) $(SDC_INPUTS) $(CTS_DIR)/4_cts.odb \
	  --outputs $(REPORT_DIR)/cts_clock.txt -- $(OPENROAD_RUN) flow/clock_report.tcl

# ROUTING
flow-route: flow-cts
	@mkdir -p $(ROUTE_DIR)
	@FLOW_INPUT=$(CTS_DIR)/4_cts.odb FLOW_OUTPUT=$(ROUTE_DIR)/5_global_route.odb \
	  $(STAGE) global-route --inputs flow/route_setup.tcl flow/sram_branches.tcl flow/global_route.tcl \
	    flow/clock_branches.tcl flow/hold_repair.tcl scripts/macro_guides.py $(CORNER_INPUTS) $(SDC_INPUTS) \
	    $(CTS_DIR)/4_cts.odb \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SETUP_MARGIN HOLD_MARGIN CTS_BUFFERS BRANCH_SPAN \
	    SRAM_CLOCK_LEAD BRANCH_TOLERANCE BRANCH_EARLY MACRO_HALO \
	  --outputs $(ROUTE_DIR)/5_global_route.odb $(REPORT_DIR)/macro_guides.txt $(REPORT_DIR)/grt_branches.txt \
	  -- sh -c '$(OPENROAD_RUN) flow/global_route.tcl && \
	    $(OPENROAD_PYTHON) scripts/macro_guides.py $(ROUTE_DIR)/5_global_route.odb $(REPORT_DIR)/macro_guides.txt'

# Detailed routing starts only from a global route without overflow and with setup at the slow corner (with
# the SDC's derates) within ROUTE_SETUP_SHARE of the period; on an overflowing route it ran 93 minutes in R07.
# 8% since run R25, whose global-route estimate gave -0.861 ns (6.9% of the period) and whose ECO stage, repairing
# on its own extraction, ended at +0.043 ns; at 5% that route would not have been detail-routed. The margin above
# R25's figure is for a route that differs from it by its clock-tree fixes alone.
ROUTE_SETUP_SHARE := 0.08
# Overflow let through on the command line only, for a run whose record gives the reason.
ROUTE_MAX_OVERFLOW ?= 0
# Hold on the estimate at the fast corner. What is left after the stage's hold repair goes to the ECO stage, whose
# round reroutes at most ECO_MAX_NETS nets, so the gate holds the global route to a small remainder. A lower floor
# on the command line only, for a run whose record gives the reason.
ROUTE_HOLD_FLOOR ?= -0.2
# The stage's routes: its first route, the incremental routes of the SRAM branch rounds and those after repair.
ROUTE_CONGESTION_REPORTS := congestion_branches congestion_branches_1 congestion_branches_2 congestion_branches_3 \
  congestion_repaired congestion_setup
flow-droute: flow-route
	@$(PYTHON) scripts/route_gate.py --log $(FLOW_DIR)/logs/global-route.log --timing $(REPORT_DIR)/grt_timing.txt \
	  --period-ps $(CLOCK_PS) --share $(ROUTE_SETUP_SHARE) --max-overflow $(ROUTE_MAX_OVERFLOW) \
	  --hold-floor $(ROUTE_HOLD_FLOOR) --macro-guides $(REPORT_DIR)/macro_guides.txt \
	  --congestion $(foreach name,$(ROUTE_CONGESTION_REPORTS),$(REPORT_DIR)/$(name).rpt)
	@FLOW_INPUT=$(ROUTE_DIR)/5_global_route.odb FLOW_OUTPUT=$(ROUTE_DIR)/5_route.odb \
	  $(STAGE) detail-route --inputs flow/detail_route.tcl $(LIB_INPUTS) $(ROUTE_DIR)/5_global_route.odb \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER DRT_END_ITER --outputs $(ROUTE_DIR)/5_route.odb \
	  -- $(OPENROAD_RUN) flow/detail_route.tcl

# FILL, HAND-OFF FILES AND GDS
FINAL_FILES := $(FINAL_DIR)/deint.odb $(FINAL_DIR)/deint.def $(FINAL_DIR)/deint.v $(FINAL_DIR)/deint_slow.spef \
  $(FINAL_DIR)/deint_typical.spef $(FINAL_DIR)/deint_fast.spef
# ECO ON THE ROUTED DATABASE
# Rounds on the routed database, each with its own extraction at the three corners of the database that the round
# before wrote, each rerouting what it changed (flow/eco.sh): first the electrical edits, slew, capacitance, long
# signal wires and clock nets over the slew limit (flow/eco_clock.tcl); then, on the extraction of that route,
# slew again, the port registers furthest from the mean clock arrival, setup and hold (flow/eco_timing.tcl); last,
# the same again with port registers that no leaf brings near the mean given clock buffers of their own, and hold
# at the register port's inputs as in mode shift (flow/eco_touch.tcl). Each round also routes again the nets that the route before left with violations. A round whose edits leave more than
# ECO_MAX_NETS nets to reroute is repeated with layout repair alone (flow/eco.tcl). 4,000 since the round also
# buffers long signal nets: on release 1.0's route, with a clock step as well, one round's edits came to 1,224 new
# cells (1,093 hold buffers, 37 long-wire and 94 clock buffers) and 2,412 nets to reroute (run R30), and the round
# that rerouted 2,046 nets took 27.7 minutes in all (run R29). Incremental global routing stalled at 14,365 nets
# in run R22.
ECO_ROUNDS ?= flow/eco_clock.tcl flow/eco_timing.tcl flow/eco_touch.tcl
ECO_MAX_NETS := 4000
ECO_DRT_END_ITER := 24
# A resize that legalization moves further than this is taken back (flow/eco.tcl, run R29).
ECO_MAX_MOVE := 5
# Cells within this many um of a resized cell in its row may be shifted aside by legalization (flow/eco.tcl, R37).
ECO_NEIGHBOUR_REACH := 10
# A port register further than this from the mean clock arrival at the slow corner is moved to a leaf nearer the
# mean (flow/eco_port_taps.tcl): sign-off allows 500 ps at every corner, and the rest is for what the round's
# reroute and hold buffers change.
PORT_TAP_WINDOW := 0.35
ECO_SCRIPTS := flow/eco.sh flow/eco.tcl flow/eco_extract.tcl flow/eco_layout.tcl flow/eco_slew.tcl flow/eco_sites.tcl \
  flow/eco_clock_slew.tcl flow/eco_port_taps.tcl flow/eco_port_buffers.tcl flow/eco_legalize.tcl flow/eco_route_sites.tcl \
  flow/eco_unchain.tcl flow/eco_shift_hold.tcl flow/port_registers.tcl flow/hold_repair.tcl $(ECO_ROUNDS)
# Settings that each round reads: with its scripts, libraries, constraints and input, a round whose digest of these
# is unchanged is kept (flow/eco.sh).
ECO_SETTINGS := ECO_MAX_NETS ECO_DRT_END_ITER ECO_MAX_MOVE ECO_NEIGHBOUR_REACH PORT_TAP_WINDOW TREE_LEAF_REACH \
  CTS_BUFFERS SETUP_MARGIN HOLD_MARGIN MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
ECO_FILES := $(ECO_SCRIPTS) $(CORNER_INPUTS) $(SDC_INPUTS)
flow-eco: flow-droute
	@FLOW_INPUT=$(ROUTE_DIR)/5_route.odb FLOW_OUTPUT=$(ROUTE_DIR)/5_eco.odb ECO_MAX_NETS=$(ECO_MAX_NETS) \
	  ECO_DRT_END_ITER=$(ECO_DRT_END_ITER) ECO_MAX_MOVE=$(ECO_MAX_MOVE) \
	  ECO_NEIGHBOUR_REACH=$(ECO_NEIGHBOUR_REACH) PORT_TAP_WINDOW=$(PORT_TAP_WINDOW) \
	  $(STAGE) eco --inputs $(ECO_FILES) $(ROUTE_DIR)/5_route.odb $(REPORT_DIR)/route_drc.rpt \
	  --settings ECO_ROUNDS $(ECO_SETTINGS) \
	  --outputs $(ROUTE_DIR)/5_eco.odb $(REPORT_DIR)/eco_timing.txt \
	  -- env OPENROAD_RUN="$(OPENROAD_RUN)" ECO_ROUNDS="$(ECO_ROUNDS)" ECO_KEY_SETTINGS="OPENROAD_RUN $(ECO_SETTINGS)" \
	    ECO_KEY_FILES="$(CORNER_INPUTS) $(SDC_INPUTS)" sh flow/eco.sh

# CORRELATION OF THE ESTIMATE WITH EXTRACTION
# Global-route estimate against the detailed route and its extraction, on the nets of the worst 200 paths, the
# 500 longest nets and the clock (run record R23). Not part of the sign-off path.
CORRELATION := $(REPORT_DIR)/correlation
flow-correlation: flow-droute
	@$(STAGE) correlation --inputs flow/route_correlation.tcl scripts/route_lengths.py scripts/route_correlation.py \
	    $(LIB_INPUTS) $(SDC_INPUTS) $(ROUTE_DIR)/5_route.odb $(ROUTE_DIR)/5_global_route.odb \
	  --outputs $(CORRELATION)_table.txt \
	  -- sh -c 'FLOW_PHASE=routed FLOW_INPUT=$(ROUTE_DIR)/5_route.odb FLOW_REPORT=$(CORRELATION) \
	      $(OPENROAD_RUN) flow/route_correlation.tcl && \
	    $(PYTHON) scripts/route_lengths.py wires $(CORRELATION)_routed.def $(CORRELATION) && \
	    $(OPENROAD_PYTHON) scripts/route_lengths.py guides $(ROUTE_DIR)/5_global_route.odb $(CORRELATION) && \
	    FLOW_PHASE=global FLOW_INPUT=$(ROUTE_DIR)/5_global_route.odb FLOW_REPORT=$(CORRELATION) \
	      $(OPENROAD_RUN) flow/route_correlation.tcl && \
	    $(PYTHON) scripts/route_correlation.py $(CORRELATION) $(CORRELATION)_table.txt'

# ANTENNA REPAIR
# Up to five rounds of diodes and rerouting of their nets, each in an OpenROAD session of its own, and a last
# session that only checks. A round starts only while nets break the rule. Run R32 ended its third round with 4
# nets (233, 22, 4), of which three were new in that round, since rerouting a diode's net moves its neighbours:
# the rounds left are the tail of that.
ANTENNA_ROUNDS := 5
# The routing violations that the ECO stage's last round left; each round also legalizes again the cells at the
# violations of the route before it (flow/antenna.tcl).
ECO_DRC := $(REPORT_DIR)/eco_drc_$(words $(ECO_ROUNDS)).rpt
flow-antenna: flow-eco
	@FLOW_INPUT=$(ROUTE_DIR)/5_eco.odb $(STAGE) antenna --inputs flow/antenna.tcl $(LIB_INPUTS) $(ROUTE_DIR)/5_eco.odb \
	    $(ECO_DRC) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	  --outputs $(ROUTE_DIR)/5_antenna.odb $(REPORT_DIR)/antenna_rounds.txt \
	  -- sh -c 'rm -f $(REPORT_DIR)/antenna_rounds.txt; input=$(ROUTE_DIR)/5_eco.odb; round=1; \
	    while [ $$round -le $$(($(ANTENNA_ROUNDS) + 1)) ]; do \
	      repair=$$([ $$round -le $(ANTENNA_ROUNDS) ] && echo 1 || echo 0); \
	      drc=$$([ $$round -eq 1 ] && echo $(ECO_DRC) || echo $(REPORT_DIR)/antenna_drc_$$((round - 1)).rpt); \
	      ANTENNA_ROUND=$$round ANTENNA_REPAIR=$$repair ANTENNA_DRC_INPUT=$$drc FLOW_INPUT=$$input \
	        FLOW_OUTPUT=$(ROUTE_DIR)/5_antenna_$$round.odb \
	        $(OPENROAD_RUN) flow/antenna.tcl || exit 1; \
	      input=$(ROUTE_DIR)/5_antenna_$$round.odb; \
	      grep -q "^round $$round: 0 nets" $(REPORT_DIR)/antenna_rounds.txt && break; \
	      round=$$((round + 1)); \
	    done; cp $$input $(ROUTE_DIR)/5_antenna.odb'

# ECO AFTER THE ANTENNA STAGE
# One ECO round on the antenna stage's database, with its own extraction, and the antenna stage's rounds again on
# its route (flow/antenna_eco.sh): the round buffers the SRAM pins that the antenna stage left over the ratio and
# repairs slew, setup and hold on the route as the diodes left it (flow/eco_after_antenna.tcl). In run R50 the
# antenna stage's reroutes took hold from +0.021 ns to -0.013 ns at sign-off, and no stage after it repaired
# timing. The round's work and reports are in ANTENNA_ECO_DIR.
ANTENNA_ECO_DIR := $(FLOW_DIR)/antenna_eco
ANTENNA_ECO_FILES := flow/antenna_eco.sh flow/eco_after_antenna.tcl flow/diode_names.tcl flow/antenna.tcl $(ECO_FILES)
flow-antenna-eco: flow-antenna
	@FLOW_INPUT=$(ROUTE_DIR)/5_antenna.odb FLOW_OUTPUT=$(ROUTE_DIR)/5_antenna_eco.odb ECO_MAX_NETS=$(ECO_MAX_NETS) \
	  ECO_DRT_END_ITER=$(ECO_DRT_END_ITER) ECO_MAX_MOVE=$(ECO_MAX_MOVE) \
	  ECO_NEIGHBOUR_REACH=$(ECO_NEIGHBOUR_REACH) PORT_TAP_WINDOW=$(PORT_TAP_WINDOW) \
	  $(STAGE) antenna-eco --inputs $(ANTENNA_ECO_FILES) $(ROUTE_DIR)/5_antenna.odb $(REPORT_DIR)/antenna_rounds.txt \
	  --settings $(ECO_SETTINGS) MACROS \
	  --outputs $(ROUTE_DIR)/5_antenna_eco.odb $(ANTENNA_ECO_DIR)/reports/antenna_rounds.txt \
	  -- env OPENROAD_RUN="$(OPENROAD_RUN)" ECO_KEY_SETTINGS="OPENROAD_RUN $(ECO_SETTINGS)" \
	    ECO_KEY_FILES="$(CORNER_INPUTS) $(SDC_INPUTS)" ANTENNA_ECO_DIR=$(ANTENNA_ECO_DIR) ECO_DRC=$(ECO_DRC) \
	    ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) sh flow/antenna_eco.sh

flow-final: flow-antenna-eco
	@mkdir -p $(FINAL_DIR)
	@FLOW_INPUT=$(ROUTE_DIR)/5_antenna_eco.odb $(STAGE) final --inputs flow/final.tcl $(LIB_INPUTS) \
	    $(ROUTE_DIR)/5_antenna_eco.odb \
	  --outputs $(FINAL_FILES) -- $(OPENROAD_RUN) flow/final.tcl
	@$(STAGE) gds --inputs flow/stream.py $(FINAL_DIR)/deint.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) \
	    $(MACRO_GDS) --outputs $(FINAL_DIR)/deint.gds \
	  -- klayout -b -r flow/stream.py -rd def_file=$(FINAL_DIR)/deint.def -rd out=$(FINAL_DIR)/deint.gds \
	     -rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	     -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)"
	@$(STAGE) approved-final --inputs scripts/approved_list.py $(APPROVED) $(FINAL_DIR)/deint.odb \
	  --outputs $(REPORT_DIR)/approved_final.txt \
	  -- sh -c '$(PYTHON) scripts/approved_list.py check --approved $(APPROVED) $(FINAL_DIR)/deint.odb \
	      > $(REPORT_DIR)/approved_final.txt'

# HAND-OFF VIEWS
# make views builds them from the final database alone, for a database that is already there; flow-views runs
# the flow up to it first.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_SDC := constraints/func.sdc
VIEW_CORNERS := slow typical fast
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/deint_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/deint_$(corner).lib)
VIEW_MODES := func shift
VIEW_FILES := $(VIEW_DIR)/deint.gds $(VIEW_DIR)/deint.lef $(VIEW_DIR)/deint.v $(VIEW_DIR)/deint_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/deint_$(corner).spef) $(VIEW_LIBS) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/deint_$(mode).sdc)
VIEW_REPORTS := $(VIEW_DIR)/approved_list.txt $(VIEW_DIR)/abstract_check.txt $(VIEW_DIR)/pin_map.txt \
  $(VIEW_DIR)/liberty_check.txt

.PHONY: views
flow-views: flow-final
	@$(MAKE) --no-print-directory views

views:
	@test -f $(FINAL_DIR)/deint.odb || { echo "views: no final database in $(FINAL_DIR), run make flow-final first"; exit 1; }
	@mkdir -p $(VIEW_WORK)
	@$(STAGE) view-copies --inputs $(FINAL_DIR)/deint.gds $(VIEW_SPEFS) \
	  --outputs $(VIEW_DIR)/deint.gds $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/deint_$(corner).spef) \
	  -- cp $(FINAL_DIR)/deint.gds $(VIEW_SPEFS) $(VIEW_DIR)
	@VIEW_DIR=$(VIEW_DIR) $(STAGE) view-abstract --inputs flow/abstract.tcl $(FINAL_DIR)/deint.odb \
	  --outputs $(VIEW_DIR)/deint.lef $(VIEW_DIR)/deint.v $(VIEW_DIR)/deint_physical.v \
	  -- $(OPENROAD_RUN) flow/abstract.tcl
	@VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) $(STAGE) view-liberty --inputs flow/views.tcl $(CORNER_INPUTS) \
	    $(SDC_INPUTS) $(FINAL_DIR)/deint.odb $(VIEW_SPEFS) --settings VIEW_SDC --outputs $(VIEW_LIBS) \
	  -- sh -c 'for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(OPENROAD_RUN) flow/views.tcl || exit 1; done'
	@$(STAGE) view-sdc --inputs flow/top_sdc.tcl flow/top_sdc.py flow/read_sdc.tcl $(LIB_INPUTS) $(TYPICAL_LIB) \
	    $(MACRO_CORNER_LIBS) $(SDC_INPUTS) $(FINAL_DIR)/deint.odb \
	  --outputs $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/deint_$(mode).sdc) \
	  -- sh -c 'for mode in $(VIEW_MODES); do \
	      VIEW_MODE=$$mode VIEW_WORK=$(VIEW_WORK) $(OPENROAD_RUN) flow/top_sdc.tcl && \
	      $(PYTHON) flow/top_sdc.py --block-sdc $(VIEW_WORK)/deint_$${mode}_block.sdc \
	        --ports $(VIEW_WORK)/ports_$$mode.txt --source constraints/$$mode.sdc --odb $(FINAL_DIR)/deint.odb \
	        --out $(VIEW_DIR)/deint_$$mode.sdc --threads $(FLOW_THREADS) || exit 1; done'

# CHECKS OF THE VIEWS
	@$(STAGE) view-approved --inputs scripts/approved_list.py $(APPROVED) $(VIEW_DIR)/deint.v $(VIEW_DIR)/deint_physical.v \
	  --outputs $(VIEW_DIR)/approved_list.txt \
	  -- sh -c '{ $(PYTHON) scripts/approved_list.py check --approved $(APPROVED) $(VIEW_DIR)/deint.v && \
	      $(PYTHON) scripts/approved_list.py check --approved $(APPROVED) $(VIEW_DIR)/deint_physical.v; } \
	      > $(VIEW_DIR)/approved_list.txt || { cat $(VIEW_DIR)/approved_list.txt; exit 1; }'
	@$(STAGE) view-abstract-check --inputs scripts/abstract_lef.py $(VIEW_DIR)/deint.lef $(FINAL_DIR)/deint.odb \
	  --settings MAX_ROUTING_LAYER --outputs $(VIEW_DIR)/abstract_check.txt $(VIEW_DIR)/pin_map.txt \
	  -- sh -c '$(PYTHON) scripts/abstract_lef.py check --lef $(VIEW_DIR)/deint.lef --odb $(FINAL_DIR)/deint.odb \
	      --blocked-through $(MAX_ROUTING_LAYER) > $(VIEW_DIR)/abstract_check.txt || \
	      { cat $(VIEW_DIR)/abstract_check.txt; exit 1; }; \
	    $(PYTHON) scripts/abstract_lef.py pins --lef $(VIEW_DIR)/deint.lef > $(VIEW_DIR)/pin_map.txt'
	@$(STAGE) view-liberty-check --inputs scripts/liberty_check.py flow/port_arcs.tcl \
	    $(CORNER_INPUTS) $(SDC_INPUTS) $(FINAL_DIR)/deint.odb $(VIEW_SPEFS) $(VIEW_LIBS) \
	  --outputs $(VIEW_DIR)/liberty_check.txt \
	  -- sh -c '$(PYTHON) scripts/liberty_check.py --lib-dir $(VIEW_DIR) --sdc $(VIEW_SDC) --threads $(FLOW_THREADS) \
	      --corners $(VIEW_CORNERS) --work $(VIEW_WORK)/liberty_check > $(VIEW_DIR)/liberty_check.txt || \
	      { cat $(VIEW_DIR)/liberty_check.txt; exit 1; }'
	@$(STAGE) view-manifest --inputs $(FINAL_DIR)/deint.odb $(VIEW_FILES) $(VIEW_REPORTS) \
	  --outputs $(VIEW_DIR)/manifest.txt \
	  -- sh -c 'commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ", with changes"); \
	    { echo "flow at commit $$commit"; sha256sum $(FINAL_DIR)/deint.odb; \
	      cd $(VIEW_DIR) && sha256sum $(notdir $(VIEW_FILES) $(VIEW_REPORTS)); } > $(VIEW_DIR)/manifest.txt'
	@echo "views: $(VIEW_DIR), with $(notdir $(VIEW_REPORTS)) and manifest.txt"

# FAULTS PLANTED IN THE VIEWS
# Each check of the views must fail on a bad copy: an abstract without its met5 obstruction, and a fast Liberty
# that holds the slow figures, as a session with both corners loaded writes it.
FAULT_DIR := $(VIEW_WORK)/faults
.PHONY: views-faults
views-faults: views
	@mkdir -p $(FAULT_DIR)/lib
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"(\n\s*OBS\b.*?)\n\s*LAYER met5 ;\n\s*RECT[^;]*;", r"\1", text, flags=re.S))' \
	  $(VIEW_DIR)/deint.lef $(FAULT_DIR)/deint.lef
	@sed 's/library (deint_slow)/library (deint_fast)/' $(VIEW_DIR)/deint_slow.lib > $(FAULT_DIR)/lib/deint_fast.lib
	@$(PYTHON) scripts/abstract_lef.py check --lef $(FAULT_DIR)/deint.lef --odb $(FINAL_DIR)/deint.odb \
	  --blocked-through $(MAX_ROUTING_LAYER) > $(FAULT_DIR)/abstract_check.txt; status=$$?; \
	  cat $(FAULT_DIR)/abstract_check.txt; test $$status -ne 0 && grep -q "^FAULT met5: obstructions" $(FAULT_DIR)/abstract_check.txt
	@$(PYTHON) scripts/liberty_check.py --lib-dir $(FAULT_DIR)/lib --sdc $(VIEW_SDC) --threads $(FLOW_THREADS) \
	  --corners fast --work $(FAULT_DIR)/liberty_check > $(FAULT_DIR)/liberty_check.txt; status=$$?; \
	  cat $(FAULT_DIR)/liberty_check.txt; test $$status -ne 0 && grep -q "clock_to_output .* FAULT$$" $(FAULT_DIR)/liberty_check.txt
	@echo "views-faults: both checks fail on their planted faults"

# PICTURE OF THE ROUTED LAYOUT
flow-routed-picture: flow-final
	@$(STAGE) routed-picture --inputs flow/layout_picture.py $(FINAL_DIR)/deint.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --outputs $(REPORT_DIR)/routed_layout.png \
	  -- klayout -zz -r flow/layout_picture.py -rd def=$(FINAL_DIR)/deint.def \
	     -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd out=$(REPORT_DIR)/routed_layout.png -rd width=1600

flow-all: flow-ci flow-pictures flow-placed-report flow-views flow-routed-picture

flow-clean:
	rm -rf $(FLOW_DIR)
