# ==============================================================================
# flow.mk     Make rules from synthesis to placement
# ==============================================================================
include flow/config.mk

NUM_CORES   ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/$(DESIGN_NAME)
PYTHON      ?= python3
PYTHON_EXE  ?= $(PYTHON)
YOSYS       ?= yosys
OPENROAD    ?= openroad
export NUM_CORES
export TMPDIR = /tmp

# ------------------------------------------------------------------------------
# Sources from the design description
# ------------------------------------------------------------------------------
# File paths in the design description count from its own folder.
DESIGN_ROOT := $(patsubst %/,%,$(dir $(DESIGN_JSON)))
json_list    = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
export RTL_FILES    = $(addprefix $(DESIGN_ROOT)/,$(call json_list,files))
export RTL_INCLUDES = $(addprefix $(DESIGN_ROOT)/,$(call json_list,inc))
export FUNC_SDC    ?= constraints/$(DESIGN_NAME)_func.sdc
export SHIFT_SDC   ?= constraints/$(DESIGN_NAME)_shift.sdc

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns when the content of its inputs or settings changes. Each
# stamp holds a hash of both and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@{ cat $(1) ; echo '$(foreach v,$(2),$(v)=$($(v)))' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv $@.new $@ ; echo "inputs of $(notdir $(basename $@)) changed" ; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

SYNTH_VARS     = DESIGN_NAME RTL_FILES RTL_INCLUDES TOP_PARAMS MACRO_MASTERS UNITS SYNCHRONIZER_MODULES \
                 ASAP7_USE_VT DONT_USE_CELLS CLOCK_GATE_CELL ADDER_MAP_FILE ABC_SCRIPT ABC_CLOCK_PS
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT TAP_CELL SCAN_FLOP_CELL SLOW_LIB_FILES \
                 MACRO_HALO WEST_BAND RING_CHANNEL NORTH_CHANNEL
GPL_VARS       = CLOCK_WIRE_RES CLOCK_WIRE_CAP PLACE_DENSITY RING_CHANNEL_DENSITY RING_EAST_DENSITY TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS FAST_LIB_FILES
RESIZE_VARS    = $(GPL_VARS) SCAN_CHAINS LOCKUP_LATCH_CELL SLEW_MARGIN_PCT CAP_MARGIN_PCT SCAN_ENABLE_FANOUT \
                 SCAN_ENABLE_DIAMETER SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_NODE_BUFFER SCAN_ENABLE_LEVELS
PLACE_VARS     = $(RESIZE_VARS) SETUP_MARGIN_PS REPAIR_TNS_PCT MAX_UTILIZATION
CTS_VARS       = $(PLACE_VARS) CLOCK_MIN_LAYER CLOCK_MAX_LAYER CLOCK_GATE_TREE_CELL CTS_ROOT_BUFFER \
                 CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_GATE_FANOUT CLOCK_GATE_DIAMETER \
                 CLOCK_ROOT_BUFFER CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFERS CLOCK_TAP_FANOUT CLOCK_TAP_DIAMETER \
                 CLOCK_TAP_BALANCE_PS CLOCK_TAP_ROUNDS CLOCK_LEAF_BUFFER CLOCK_TRUNK_LEVELS \
                 CLOCK_BALANCE_BUFFER CLOCK_BALANCE_PS MACRO_CLOCK_EARLY_PS MACRO_GATE_DELAY_PS
HOLD_VARS      = $(CTS_VARS) HOLD_BUFFER_CELLS HOLD_MARGIN_PS HOLD_BUFFER_PCT
GRT_VARS       = $(HOLD_VARS) ROUTE_SETUP_MARGIN_PS ROUTING_ADJUSTMENT ROUTING_ADJUSTMENT_UPPER ROUTING_ITERATIONS GRT_SETUP_REPAIR
DRT_VARS       = $(GRT_VARS) DETAIL_ROUTE_ITERATIONS DETAIL_ROUTE_THREADS DETAIL_ROUTE_ALLOCATOR
FINAL_VARS     = $(DRT_VARS) FILL_CELLS
IR_VARS        = TYPICAL_LIB_FILES SUPPLY_VOLTAGE IR_DROP_LIMIT_PCT BUMP_PITCH BUMP_PAD MACRO_POWER_MW

# The file list counts, not the whole design description, so that a change
# to the bench alone does not redo synthesis.
SYNTH_INPUTS     = flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
                   flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC)
GPL_INPUTS       = $(BUILD_DIR)/2_floorplan.odb flow/setup.tcl flow/reports.tcl flow/global_place.tcl $(FUNC_SDC)
RESIZE_INPUTS    = $(BUILD_DIR)/3_1_gpl.odb flow/setup.tcl flow/resize.tcl flow/scan_stitch.tcl \
                   flow/scan_enable_tree.tcl flow/tree_procs.tcl \
                   $(FUNC_SDC) $(BUILD_DIR)/1_synth.v
PLACE_INPUTS     = $(BUILD_DIR)/3_2_resize.odb flow/setup.tcl flow/reports.tcl flow/detail_place.tcl $(FUNC_SDC)
CTS_INPUTS       = $(BUILD_DIR)/3_place.odb flow/setup.tcl flow/reports.tcl flow/cts.tcl \
                   flow/clock_gate_split.tcl flow/clock_trunk.tcl flow/tree_procs.tcl flow/scan_enable_tree.tcl \
                   flow/macro_clocks.tcl $(FUNC_SDC)
SETUP_INPUTS     = $(BUILD_DIR)/4_1_cts.odb flow/setup.tcl flow/reports.tcl flow/setup_repair.tcl \
                   flow/clock_balance.tcl $(FUNC_SDC)
HOLD_INPUTS      = flow/setup.tcl flow/reports.tcl flow/hold_pass.tcl flow/hold_causes.tcl $(FUNC_SDC) $(SHIFT_SDC)
GRT_INPUTS       = $(BUILD_DIR)/$(HOLD_LAST).odb flow/setup.tcl flow/route_layers.tcl flow/global_route.tcl $(FUNC_SDC)
GRT_REPAIR_INPUTS = $(BUILD_DIR)/5_1_grt_route.odb flow/setup.tcl flow/reports.tcl flow/route_layers.tcl flow/global_route_repair.tcl $(FUNC_SDC)
DRT_INPUTS       = $(BUILD_DIR)/5_1_setup.odb flow/setup.tcl flow/detail_route.tcl
FINAL_INPUTS     = $(BUILD_DIR)/$(FINAL_INPUT).odb flow/setup.tcl flow/reports.tcl flow/final.tcl $(FUNC_SDC)
IR_INPUTS        = $(BUILD_DIR)/3_place.odb flow/setup.tcl flow/ir_estimate.tcl $(FUNC_SDC)

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(BUILD_DIR)/1_synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)" ; exit 1 ; }
	mkdir -p $(BUILD_DIR)/synth
	STAGE_DIR=$(BUILD_DIR)/synth $(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl
	cp $(BUILD_DIR)/synth/synth.v $@
	cp $(BUILD_DIR)/synth/synth.v $(BUILD_DIR)/synth.v
	cat $(BUILD_DIR)/synth/unit_cells.txt

# ------------------------------------------------------------------------------
# Floorplan, macros, pins, power grid, scan flops
# ------------------------------------------------------------------------------
$(BUILD_DIR)/2_floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
$(BUILD_DIR)/3_1_gpl.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(GPL_INPUTS),$(GPL_VARS))

$(BUILD_DIR)/3_1_gpl.odb: $(BUILD_DIR)/3_1_gpl.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_1_gpl.log flow/global_place.tcl

# ------------------------------------------------------------------------------
# Scan stitching and electrical repair
# ------------------------------------------------------------------------------
$(BUILD_DIR)/3_2_resize.sha: $(BUILD_DIR)/3_1_gpl.odb FORCE
	$(call stamp,$(RESIZE_INPUTS),$(RESIZE_VARS))

$(BUILD_DIR)/3_2_resize.odb: $(BUILD_DIR)/3_2_resize.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_2_resize.log flow/resize.tcl

# ------------------------------------------------------------------------------
# Setup repair and detailed placement
# ------------------------------------------------------------------------------
$(BUILD_DIR)/3_place.sha: $(BUILD_DIR)/3_2_resize.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_VARS))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_place.log flow/detail_place.tcl
	$(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/3_place.def $(BUILD_DIR)/layout.png $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# ------------------------------------------------------------------------------
# Clock trees and setup repair
# ------------------------------------------------------------------------------
$(BUILD_DIR)/4_1_cts.sha: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_VARS))

$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/4_1_cts.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/4_1_cts.log flow/cts.tcl

# ------------------------------------------------------------------------------
# Setup repair on the trees, then hold repair by cause
# ------------------------------------------------------------------------------
$(BUILD_DIR)/4_2_setup.sha: $(BUILD_DIR)/4_1_cts.odb FORCE
	$(call stamp,$(SETUP_INPUTS),$(CTS_VARS))

$(BUILD_DIR)/4_2_setup.odb: $(BUILD_DIR)/4_2_setup.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/4_2_setup.log flow/setup_repair.tcl

# One pass a cause, each in a session of its own and in this order. The
# stage after each pass is named after it (4_3_hold_io and so on). Scan
# shift comes before local, because nearly every local miss is a chain link
# into a scan input (SI), which the functional mode times too; those links
# are then buffered, and counted, as scan shift.
HOLD_CAUSES = io macro cross scan local
HOLD_STAGES = 4_2_setup $(foreach cause,$(HOLD_CAUSES),4_3_hold_$(cause))
HOLD_LAST   = 4_3_hold_$(lastword $(HOLD_CAUSES))

define hold_pass
$(BUILD_DIR)/4_3_hold_$(1).sha: $(BUILD_DIR)/$(2).odb FORCE
	$$(call stamp,$(BUILD_DIR)/$(2).odb $$(HOLD_INPUTS),$$(HOLD_VARS))

$(BUILD_DIR)/4_3_hold_$(1).odb: $(BUILD_DIR)/4_3_hold_$(1).sha
	HOLD_CAUSE=$(1) HOLD_INPUT=$(2) HOLD_OUTPUT=4_3_hold_$(1) STAGE_DIR=$(BUILD_DIR) \
	  $$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/4_3_hold_$(1).log flow/hold_pass.tcl
endef
$(foreach index,1 2 3 4 5,$(eval $(call hold_pass,$(word $(index),$(HOLD_CAUSES)),$(word $(index),$(HOLD_STAGES)))))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The global route and its setup repair are two stages, so that a repair
# stopped or changed runs again without the route.
$(BUILD_DIR)/5_1_grt_route.sha: $(BUILD_DIR)/$(HOLD_LAST).odb FORCE
	$(call stamp,$(GRT_INPUTS),$(GRT_VARS))

$(BUILD_DIR)/5_1_grt_route.odb: $(BUILD_DIR)/5_1_grt_route.sha
	GRT_INPUT=$(HOLD_LAST) STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_1_grt_route.log flow/global_route.tcl

$(BUILD_DIR)/5_1_grt.sha: $(BUILD_DIR)/5_1_grt_route.odb FORCE
	$(call stamp,$(GRT_REPAIR_INPUTS),$(GRT_VARS))

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_1_grt.log flow/global_route_repair.tcl

# Hold is repaired by cause on the global route's parasitics, one pass a
# session as before routing, so that the detailed route takes every new
# net with the rest.
ROUTE_HOLD_STAGES = 5_1_grt $(foreach cause,$(HOLD_CAUSES),5_1_hold_$(cause))
ROUTE_HOLD_LAST   = 5_1_hold_$(lastword $(HOLD_CAUSES))
ROUTE_HOLD_VARS   = $(GRT_VARS) ROUTE_HOLD_MARGIN_PS ECO_MAX_UTILIZATION
ROUTE_HOLD_INPUTS = flow/setup.tcl flow/reports.tcl flow/route_layers.tcl flow/hold_causes.tcl flow/eco_cells.tcl \
                    flow/grt_hold.tcl $(FUNC_SDC) $(SHIFT_SDC)

define route_hold_pass
$(BUILD_DIR)/5_1_hold_$(1).sha: $(BUILD_DIR)/$(2).odb FORCE
	$$(call stamp,$(BUILD_DIR)/$(2).odb $$(ROUTE_HOLD_INPUTS),$$(ROUTE_HOLD_VARS))

$(BUILD_DIR)/5_1_hold_$(1).odb: $(BUILD_DIR)/5_1_hold_$(1).sha
	HOLD_CAUSE=$(1) HOLD_INPUT=$(2) HOLD_OUTPUT=5_1_hold_$(1) STAGE_DIR=$(BUILD_DIR) \
	  $$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_1_hold_$(1).log flow/grt_hold.tcl
endef
$(foreach index,1 2 3 4 5,$(eval $(call route_hold_pass,$(word $(index),$(HOLD_CAUSES)),$(word $(index),$(ROUTE_HOLD_STAGES)))))

# The scan pass times shift mode alone, so setup is repaired once more.
$(BUILD_DIR)/5_1_setup.sha: $(BUILD_DIR)/$(ROUTE_HOLD_LAST).odb FORCE
	$(call stamp,$(BUILD_DIR)/$(ROUTE_HOLD_LAST).odb flow/setup.tcl flow/reports.tcl flow/route_layers.tcl flow/grt_setup.tcl $(FUNC_SDC),$(ROUTE_HOLD_VARS))

$(BUILD_DIR)/5_1_setup.odb: $(BUILD_DIR)/5_1_setup.sha
	ROUTE_HOLD_LAST=$(ROUTE_HOLD_LAST) STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_1_setup.log flow/grt_setup.tcl

$(BUILD_DIR)/5_2_route.sha: $(BUILD_DIR)/5_1_setup.odb FORCE
	$(call stamp,$(DRT_INPUTS),$(DRT_VARS))

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_route.sha
	@test -f $(DETAIL_ROUTE_ALLOCATOR) || { echo "no $(DETAIL_ROUTE_ALLOCATOR) (apt package libjemalloc2)" ; exit 1 ; }
	LD_PRELOAD=$(DETAIL_ROUTE_ALLOCATOR) DRT_INPUT=5_1_setup STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) \
	  -log $(BUILD_DIR)/logs/5_2_route.log flow/detail_route.tcl

# ------------------------------------------------------------------------------
# Hold repair on the routed database
# ------------------------------------------------------------------------------
# These stages run only for FINAL_INPUT=5_4_eco_route. The parasitics are
# extracted once. Slew, load and setup are repaired first, then one hold
# pass a cause runs in a session of its own as before routing. Each stage
# lists the nets that it changed, and those are routed last.
ECO_STAGES = 5_3_eco_design $(foreach cause,$(HOLD_CAUSES),5_3_eco_$(cause))
ECO_LAST   = 5_3_eco_$(lastword $(HOLD_CAUSES))
ECO_VARS   = $(DRT_VARS) ECO_HOLD_MARGIN_PS ECO_MAX_UTILIZATION
ECO_INPUTS = flow/setup.tcl flow/reports.tcl flow/hold_causes.tcl flow/eco_cells.tcl flow/eco_hold.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD_DIR)/5_3_extract.sha: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_2_route.odb flow/setup.tcl flow/eco_extract.tcl,$(DRT_VARS))

$(BUILD_DIR)/5_3_extract.odb: $(BUILD_DIR)/5_3_extract.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_3_extract.log flow/eco_extract.tcl

$(BUILD_DIR)/5_3_eco_design.sha: $(BUILD_DIR)/5_3_extract.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_3_extract.odb flow/setup.tcl flow/reports.tcl flow/eco_cells.tcl flow/eco_design.tcl $(FUNC_SDC),$(DRT_VARS) ECO_MAX_UTILIZATION)

$(BUILD_DIR)/5_3_eco_design.odb: $(BUILD_DIR)/5_3_eco_design.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_3_eco_design.log flow/eco_design.tcl

define eco_pass
$(BUILD_DIR)/5_3_eco_$(1).sha: $(BUILD_DIR)/$(2).odb FORCE
	$$(call stamp,$(BUILD_DIR)/$(2).odb $$(ECO_INPUTS),$$(ECO_VARS))

$(BUILD_DIR)/5_3_eco_$(1).odb: $(BUILD_DIR)/5_3_eco_$(1).sha
	HOLD_CAUSE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=5_3_eco_$(1) STAGE_DIR=$(BUILD_DIR) \
	  $$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_3_eco_$(1).log flow/eco_hold.tcl
endef
$(foreach index,1 2 3 4 5,$(eval $(call eco_pass,$(word $(index),$(HOLD_CAUSES)),$(word $(index),$(ECO_STAGES)))))

$(BUILD_DIR)/5_4_eco_route.sha: $(BUILD_DIR)/$(ECO_LAST).odb FORCE
	$(call stamp,$(BUILD_DIR)/$(ECO_LAST).odb flow/setup.tcl flow/eco_route.tcl,$(DRT_VARS) ECO_FULL_ROUTE_PCT ECO_ROUTE_MALLOC_CONF ECO_ROUTE_THREADS)

# The router can stop on a pin that it finds no access to (DRT-1231), on a
# net that no repair changed. Each of the next two tries also routes the
# nets of the cells named in those stops, and the last routes every signal
# net again (flow/eco_route.tcl).
$(BUILD_DIR)/5_4_eco_route.odb: $(BUILD_DIR)/5_4_eco_route.sha
	for try in 0 1 2 3 ; do \
	  LD_PRELOAD=$(DETAIL_ROUTE_ALLOCATOR) MALLOC_CONF=$(ECO_ROUTE_MALLOC_CONF) \
	    ECO_INPUT=$(ECO_LAST) ECO_STAGES="$(ECO_STAGES)" ECO_ROUTE_TRY=$$try \
	    ECO_ROUTE_ALL=$$(( try == 3 )) STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) \
	    -log $(BUILD_DIR)/logs/5_4_eco_route_$$try.log flow/eco_route.tcl && exit 0 ; \
	  grep -q 'DRT-1231' $(BUILD_DIR)/logs/5_4_eco_route_$$try.log || exit 1 ; \
	done ; exit 1

# ------------------------------------------------------------------------------
# Final database, netlist, views and GDS
# ------------------------------------------------------------------------------
# The final stage takes the detailed route. With FINAL_INPUT=5_4_eco_route
# it takes the route after the repairs on the routed database instead.
FINAL_INPUT ?= 5_2_route

$(BUILD_DIR)/6_final.sha: $(BUILD_DIR)/$(FINAL_INPUT).odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_VARS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/6_final.sha
	FINAL_INPUT=$(FINAL_INPUT) STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_final.log flow/final.tcl

# KLayout streams the DEF with the cells' GDS, through a technology file
# that names the LEFs by absolute path.
KLAYOUT_TECH = $(BUILD_DIR)/klayout.lyt
$(KLAYOUT_TECH): $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(KLAYOUT_TECH)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(SC_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_gds.log ; exit 1 ; }
	grep -E "WARNING|ERROR" $(BUILD_DIR)/logs/6_gds.log | sort | uniq -c | head -20 || true

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
VIEW_CORNERS    = slow typical fast
VIEW_LIBS_slow    = $(SLOW_LIB_FILES)
VIEW_LIBS_typical = $(TYPICAL_LIB_FILES)
VIEW_LIBS_fast    = $(FAST_LIB_FILES)
VIEWS = $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/$(DESIGN_NAME)_$(corner).lib) \
        $(BUILD_DIR)/views/$(DESIGN_NAME).v $(BUILD_DIR)/views/$(DESIGN_NAME).gds

# The slow session also writes the LEF abstract, whose layer obstructions
# are then opened over the pins.
$(BUILD_DIR)/views/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/final.odb flow/views.tcl flow/lef_cutouts.py
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) \
	  -log $(BUILD_DIR)/logs/views_$*.log flow/views.tcl
	if [ $* = slow ] ; then $(PYTHON_EXE) flow/lef_cutouts.py $(TECH_LEF) $(@D)/$(DESIGN_NAME).lef ; fi

$(BUILD_DIR)/views/$(DESIGN_NAME).v: $(BUILD_DIR)/final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/final.v $@
	cp $(FUNC_SDC) $(SHIFT_SDC) $(@D)/

$(BUILD_DIR)/views/$(DESIGN_NAME).gds: $(BUILD_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Bump feed points for sign-off
# ------------------------------------------------------------------------------
SOURCES_ODB ?= $(BUILD_DIR)/2_floorplan.odb
power-sources: $(SOURCES_ODB)
	CHECK_ODB=$< SOURCES_FILE=signoff/power_sources.toml $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/power_sources.log \
	  flow/power_sources.tcl

# ------------------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------------------
$(BUILD_DIR)/4_ir.sha: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(IR_INPUTS),$(IR_VARS))

$(BUILD_DIR)/4_ir.rpt: $(BUILD_DIR)/4_ir.sha
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/4_ir.log flow/ir_estimate.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: synth floorplan place cts route eco final views power-sources ci-flow check-floorplan ir-estimate early clean

synth: $(BUILD_DIR)/1_synth.v

floorplan: $(BUILD_DIR)/2_floorplan.odb

place: $(BUILD_DIR)/3_place.odb

cts: $(BUILD_DIR)/$(HOLD_LAST).odb

route: $(BUILD_DIR)/5_2_route.odb

eco: $(BUILD_DIR)/5_4_eco_route.odb

final: $(BUILD_DIR)/final.gds

views: $(VIEWS)

# One stage alone on the database already in BUILD_DIR, for debugging
run-%:
	STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/$*.log flow/$*.tcl

ir-estimate: $(BUILD_DIR)/4_ir.rpt
	cat $<

CHECK_ODB ?= $(BUILD_DIR)/3_place.odb
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/check_floorplan.log flow/checks/floorplan_check.tcl

# Each mode, the grid and the supply pins are checked on the global
# placement. Cells are not legal there yet, so macros, keep-outs and pins
# are checked on the floorplan.
CI_ODB           ?= $(BUILD_DIR)/3_1_gpl.odb
CI_FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb
CI_SDCS          ?= $(FUNC_SDC) $(SHIFT_SDC)
ci-flow: $(BUILD_DIR)/3_1_gpl.odb
	@for sdc in $(CI_SDCS) ; do \
	  log=$(BUILD_DIR)/logs/ci_$$(basename $$sdc .sdc).log ; \
	  CHECK_ODB=$(CI_ODB) CHECK_SDC=$$sdc STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $$log flow/checks/ci_checks.tcl > /dev/null || { sed -n '/^MISS/,$$p' $$log | head -40 ; exit 1 ; } ; \
	  grep "CI CHECKS" $$log ; \
	done
	@CHECK_ODB=$(CI_ODB) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/ci_supply.log flow/checks/supply_check.tcl > /dev/null || { grep -m 5 PSM-0038 $(BUILD_DIR)/logs/ci_supply.log ; grep -E "^MISS|SUPPLY CHECK" $(BUILD_DIR)/logs/ci_supply.log ; exit 1 ; }
	@grep "SUPPLY CHECK" $(BUILD_DIR)/logs/ci_supply.log
	@CHECK_ODB=$(CI_FLOORPLAN_ODB) STAGE_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/ci_floorplan.log flow/checks/floorplan_check.tcl > /dev/null || { grep -E "^(MISS|      )|FLOORPLAN CHECK" $(BUILD_DIR)/logs/ci_floorplan.log | head -40 ; exit 1 ; }
	@grep "FLOORPLAN CHECK" $(BUILD_DIR)/logs/ci_floorplan.log

# signoff empties its output folder on every run.
EARLY_DIR ?= build/signoff_early
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $< --out $(EARLY_DIR)

clean:
	rm -rf $(BUILD_DIR)
