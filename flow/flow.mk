# ----------------------------------------------------------------------------
# flow.mk  Synthesis, placement and checks of both levels
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
ifndef TOOLS_DIR
include $(PROJECT_DIR)/tools/tools.mk
endif

BUILD_DIR    := $(PROJECT_DIR)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STD_SLOW     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_2P_SLOW := $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_1P_SLOW := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
STD_FAST     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_2P_FAST := $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_1P_FAST := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
LEFS         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export PLATFORM_DIR FLOW_DIR

# The SDC files source the interface budgets and the sign-off helper
export CONSTRAINTS_DIR := $(PROJECT_DIR)/constraints
SDC_DIRS     := $(CONSTRAINTS_DIR) /opt/signoff

# Packages are read first
rtl_files = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

# ============================================================================
# Levels
# ============================================================================


PORT_DIR      := $(BUILD_DIR)/capbuf_port
PORT_RTL      ?= $(call rtl_files,$(PROJECT_DIR)/rtl/lib) $(call rtl_files,$(PROJECT_DIR)/rtl/port)
PORT_SDC      ?= $(FLOW_DIR)/capbuf_port/capbuf_port.sdc
PORT_SDC_SOURCES := $(addprefix $(CONSTRAINTS_DIR)/,capbuf_port_gbe.sdc capbuf_port_interface.tcl \
                    capbuf_port_crossings.tcl capbuf_port_pins.tcl)
PORT_LIBS     := $(STD_SLOW) $(SRAM_2P_SLOW)
PORT_FAST_LIBS := $(STD_FAST) $(SRAM_2P_FAST)
PORT_PARAMS   :=
PORT_CLOCKS   := gmii_rx_clk core_clk scan_clk
PORT_RESETS   := core_rst_n gmii_rx_rst_n

TOP_DIR       := $(BUILD_DIR)/capbuf
TOP_RTL       ?= $(call rtl_files,$(PROJECT_DIR)/rtl/lib) $(call rtl_files,$(PROJECT_DIR)/rtl/top)
TOP_SDC       ?= $(FLOW_DIR)/capbuf/capbuf.sdc
TOP_SDC_SOURCES  := $(addprefix $(CONSTRAINTS_DIR)/,capbuf_gbe.sdc capbuf_interface.tcl capbuf_crossings.tcl)
PORT_VIEWS    ?= $(PORT_DIR)/abstract
TOP_LIBS       = $(STD_SLOW) $(SRAM_1P_SLOW) $(PORT_VIEWS)/capbuf_port_slow.lib
TOP_FAST_LIBS  = $(STD_FAST) $(SRAM_1P_FAST) $(PORT_VIEWS)/capbuf_port_fast.lib
TOP_PARAMS    :=
TOP_CLOCKS    := gmii0_rx_clk gmii1_rx_clk gmii2_rx_clk gmii3_rx_clk ref_fast_clk ref_slow_clk \
                 apb_pclk scan_clk
TOP_RESETS    := core_rst_n apb_presetn gmii0_rx_rst_n gmii1_rx_rst_n gmii2_rx_rst_n gmii3_rx_rst_n

# ============================================================================
# Stages of one level
# ============================================================================

# $(1) level, $(2) short name, $(3) prefix of the level's variables
define level_rules

$(1)_RESULTS := $$($(3)_DIR)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_NETLIST := $$($(3)_DIR)/synth/$(1).v
$(1)_DEF     := $$($(3)_DIR)/place/$(1).def
$(1)_ORFS     = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$$(FLOW_DIR)/$(1)/config.mk NUM_CORES=$$(THREADS) \
                WORK_HOME=$$($(3)_DIR)/orfs SDC_FILE=$$($(3)_SDC) \
                SYNTH_NETLIST_FILES=$$($(1)_NETLIST)
$(1)_LOG      = $$($(3)_DIR)/logs

# ------------------------------------------------------------------ Synthesis
$$($(1)_NETLIST): $$($(3)_RTL) $$($(3)_SDC) $$($(3)_SDC_SOURCES) $$(TOOLS_DIR)/synth.tcl
	rm -rf $$($(3)_DIR)/synth
	mkdir -p $$($(3)_DIR)/synth/reports
	DESIGN_NAME=$(1) SYNTH_SOURCES="$$($(3)_RTL)" SYNTH_PARAMETERS="$$($(3)_PARAMS)" \
	SYNTH_LIBS="$$($(3)_LIBS)" SYNTH_SDC=$$($(3)_SDC) SYNTH_SDC_DIRS="$$(SDC_DIRS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$$@.tmp SYNTH_REPORTS=$$($(3)_DIR)/synth/reports \
	SYNTH_STAGES=$$($(3)_DIR)/synth/stages \
	$$(call run_synthesis,$$($(3)_DIR)/synth/reports) > $$($(3)_DIR)/synth/synth.log 2>&1 || (tail -20 $$($(3)_DIR)/synth/synth.log; exit 1)
	mv $$@.tmp $$@
	cat $$($(3)_DIR)/synth/reports/results.txt

synth-$(2): $$($(1)_NETLIST)

# ------------------------------------------------------------------ Floorplan
$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$($(3)_SDC) $$($(3)_SDC_SOURCES)
	mkdir -p $$($(1)_LOG)
	$$($(1)_ORFS) do-yosys do-1_synth > $$($(1)_LOG)/1_synth.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/1_synth.log; exit 1)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(FLOW_DIR)/$(1)/config.mk \
        $$(wildcard $$(FLOW_DIR)/$(1)/*.tcl) $$(FLOOR_HOOKS)
	$$($(1)_ORFS) do-floorplan > $$($(1)_LOG)/2_floorplan.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/2_floorplan.log; exit 1)

# ------------------------------------------------------------------ Placement
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$(PLACE_HOOKS)
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    > $$($(1)_LOG)/3_global_place.log 2>&1 || (tail -20 $$($(1)_LOG)/3_global_place.log; exit 1)

$$($(3)_DIR)/checks/constraints.rpt: $$($(1)_RESULTS)/3_3_place_gp.odb \
        $$(FLOW_DIR)/common/check_constraints.tcl
	mkdir -p $$(dir $$@)
	CHECK_LIBS="$$($(3)_LIBS)" CHECK_DB=$$< CHECK_SDC=$$($(3)_SDC) \
	$$(ROUTER) $$(FLOW_DIR)/common/check_constraints.tcl > $$@.tmp 2>&1 \
	    || (grep -E "unmatched|setup:|FAIL|ERROR" $$@.tmp | head -40; exit 1)
	mv $$@.tmp $$@

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(3)_DIR)/checks/constraints.rpt
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	    > $$($(1)_LOG)/3_detail_place.log 2>&1 || (tail -20 $$($(1)_LOG)/3_detail_place.log; exit 1)

$$($(1)_DEF): $$($(1)_RESULTS)/3_place.odb $$(FLOW_DIR)/common/export_place.tcl
	mkdir -p $$(dir $$@)
	DESIGN_NAME=$(1) EXPORT_LIBS="$$($(3)_LIBS)" EXPORT_DB=$$< \
	EXPORT_SDC=$$($(1)_RESULTS)/3_place.sdc EXPORT_DIR=$$(dir $$@) \
	$$(ROUTER) $$(FLOW_DIR)/common/export_place.tcl > $$($(1)_LOG)/export.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/export.log; exit 1)
	cat $$(dir $$@)timing.rpt

place-$(2): $$($(1)_DEF)

# ------------------------------------------------------------------ Checks
check-floorplan-$(2): $$($(1)_DEF)
	CHECK_LEVEL=$(1) CHECK_DEF=$$($(1)_DEF) CHECK_LEFS="$$(LEFS) $$($(3)_EXTRA_LEFS)" \
	CHECK_SYNTH_AREA=$$(call synth_area,$$($(3)_DIR)/synth/reports) \
	CHECK_SETTINGS=$$(FLOW_DIR)/$(1)/config.mk \
	openroad -no_init -exit $$(PROJECT_DIR)/scripts/check_floorplan.tcl

image-$(2): $$($(1)_DEF)
	mkdir -p $$(PROJECT_DIR)/doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$($(1)_DEF) IMAGE_LEFS="$$(LEFS) $$($(3)_EXTRA_LEFS)" \
	IMAGE_FILE=$$(PROJECT_DIR)/doc/images/$(1)_place.png \
	openroad -no_init -exit $$(FLOW_DIR)/common/save_image.tcl > $$($(1)_LOG)/image.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/image.log; exit 1)

image-route-$(2): $$($(3)_DIR)/final/$(1).def
	mkdir -p $$(PROJECT_DIR)/doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$< IMAGE_LEFS="$$(LEFS) $$($(3)_EXTRA_LEFS)" \
	IMAGE_FILE=$$(PROJECT_DIR)/doc/images/$(1)_route.png \
	openroad -no_init -exit $$(FLOW_DIR)/common/save_image.tcl > $$($(1)_LOG)/image_route.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/image_route.log; exit 1)

# ------------------------------------------------------------------ Proof
# The prover refuses paths through the build link, so it runs in the real
# folder with its inputs one folder below.
equiv-$(2): $$($(1)_DEF)
	rm -rf $$($(3)_DIR)/proof
	mkdir -p $$($(3)_DIR)/proof/in
	$$(call write_reference,$(1),$$($(3)_DIR)/proof/in/reference.v,$$($(3)_RTL),$$($(3)_LIBS),$$($(3)_PARAMS)) \
	    > $$($(3)_DIR)/proof/reference.log 2>&1 || (tail -20 $$($(3)_DIR)/proof/reference.log; exit 1)
	cp $$(dir $$($(1)_DEF))$(1)_functional.v $$($(3)_DIR)/proof/in/netlist.v
	cp -r $$($(3)_DIR)/synth/stages $$($(3)_DIR)/proof/in/stages
	$$(call write_proof_job,$$($(3)_DIR)/proof/job.yaml,$(1),in/reference.v,in/netlist.v,in/stages,$$($(3)_CLOCKS),$$($(3)_LIBS),$$($(3)_RESETS))
	cd -P $$($(3)_DIR)/proof && $$(PROVE) job.yaml > prove.log 2>&1 \
	    || (tail -30 prove.log; exit 1)
	tail -5 $$($(3)_DIR)/proof/prove.log

# ------------------------------------------------------------------ Clock tree
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(CTS_HOOKS)
	$$($(1)_ORFS) do-4_1_cts do-4_cts > $$($(1)_LOG)/4_cts.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/4_cts.log; exit 1)
	$$(call stage_report,$(1),$(3),4_cts.odb,4_cts.sdc,placement,,$$($(3)_DIR)/reports/4_cts.rpt)

cts-$(2): $$($(1)_RESULTS)/4_cts.odb

# ------------------------------------------------------------------ Global route
# Judged here first: overflow and slack on the global routes
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$(GRT_HOOKS) $$($(3)_GRT_HOOKS)
	$$($(1)_ORFS) do-5_1_grt > $$($(1)_LOG)/5_1_grt.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/5_1_grt.log; exit 1)
	$$(call stage_report,$(1),$(3),5_1_grt.odb,5_1_grt.sdc,global_routing,,$$($(3)_DIR)/reports/5_1_grt.rpt)
	$$(call mode_reports,$(1),$(3),5_1_grt.odb,global_routing,,5_1_grt)
	grep -h "GRT-0096\|Total\b.*Overflow\|^Total " $$($(1)_LOG)/5_1_grt.log | tail -3
	$$(if $$($(3)_BALANCE_CHECK),$$(call tree_balance,$(1),$(3)))

grt-$(2): $$($(1)_RESULTS)/5_1_grt.odb

# ------------------------------------------------------------------ Detailed route
# A level with $(3)_ROUTED_REPAIR set gets a timing repair on its extracted
# wires between detailed routing and fill
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$(if $$($(3)_ROUTED_REPAIR),$$(REPAIR_HOOKS)) \
        $$($(3)_ECO)
	$$($(1)_ORFS) do-5_2_route > $$($(1)_LOG)/5_route.log 2>&1 || (tail -20 $$($(1)_LOG)/5_route.log; exit 1)
	grep -h "Number of violations" $$($(1)_LOG)/5_route.log | tail -1
	$$(if $$($(3)_ROUTED_REPAIR),$$(call routed_repair,$(1),$(3)))
	$$(if $$($(3)_ROUTED_REPAIR),grep -h "Number of violations\|FLW-093" $$($(1)_LOG)/5_clean.log | tail -3)
	$$(if $$($(3)_ECO),$$(call routed_eco,$(1),$(3)))
	$$(if $$($(3)_ECO),grep -h "Number of violations\|FLW-094" $$($(1)_LOG)/5_eco.log | tail -3)
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $$($(1)_LOG)/5_fill.log 2>&1 || (tail -20 $$($(1)_LOG)/5_fill.log; exit 1)

route-$(2): $$($(1)_RESULTS)/5_route.odb

# ------------------------------------------------------------------ Final
# The final report extracts the routed wires and writes 6_final.odb, which
# the router exports as DEF and netlists for sign-off.
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $$($(1)_LOG)/6_final.log 2>&1 || (tail -20 $$($(1)_LOG)/6_final.log; exit 1)

$$($(3)_DIR)/final/$(1).def: $$($(1)_RESULTS)/6_final.odb $$(FLOW_DIR)/common/export_final.tcl
	mkdir -p $$(dir $$@)
	EXPORT_DB=$$< EXPORT_DIR=$$(dir $$@) DESIGN_NAME=$(1) \
	$$(ROUTER) $$(FLOW_DIR)/common/export_final.tcl > $$($(1)_LOG)/export_final.log 2>&1 \
	    || (tail -20 $$($(1)_LOG)/export_final.log; exit 1)
	$$(call stage_report,$(1),$(3),6_final.odb,6_final.sdc,extracted,$$($(1)_RESULTS)/6_final.spef,$$($(3)_DIR)/reports/6_final.rpt)
	$$(call mode_reports,$(1),$(3),6_final.odb,extracted,$$($(1)_RESULTS)/6_final.spef,6_final)

# On this kit the stream puts every pin shape on the drawing purpose as well
# as on the pin purpose, so the next level's wires join them as they stand.
$$($(3)_DIR)/final/$(1).gds: $$($(1)_RESULTS)/6_final.odb $$($(3)_GDS_INPUTS)
	mkdir -p $$(dir $$@)
	$$($(1)_ORFS) do-gds > $$($(1)_LOG)/6_gds.log 2>&1 || (tail -20 $$($(1)_LOG)/6_gds.log; exit 1)
	cp $$($(1)_RESULTS)/6_final.gds $$@

# One session for each corner, so that each view holds its own corner alone.
# The level's settings name the macro views of the slow and fast corners
# only, so the typical session is given the typical views of the same macros.
$$($(3)_DIR)/abstract/$(1)_slow.lib: $$($(1)_RESULTS)/6_final.odb $$(FLOW_DIR)/common/view_sdc.py
	mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final_abstract.odb
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_RESULTS)/6_final_abstract.spef
	python3 $$(FLOW_DIR)/common/view_sdc.py $$($(1)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/6_final_abstract.sdc
	typical="$$(subst _slow_1p08V_125C.lib,_typ_1p20V_25C.lib,$$(subst _slow.lib,_typ.lib,$$(filter-out $$(STD_SLOW),$$($(3)_LIBS))))"; \
	for lib in $$$$typical; do test -f $$$$lib || { echo "FAIL  $$$$lib is missing"; exit 1; }; done; \
	for corner in fast typ slow; do \
	    $$($(1)_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_final_abstract CORNERS=$$$$corner \
	        ADDITIONAL_TYP_LIBS="$$$$typical" \
	        > $$($(1)_LOG)/abstract_$$$$corner.log 2>&1 || { tail -20 $$($(1)_LOG)/abstract_$$$$corner.log; exit 1; }; \
	    sed -i 's/^library *( *[^)]*)/library ($(1)_'"$$$$corner"')/' $$($(1)_RESULTS)/$(1)_$$$$corner.lib; \
	    cp $$($(1)_RESULTS)/$(1)_$$$$corner.lib $$(dir $$@); \
	done
	cp $$($(1)_RESULTS)/$(1).lef $$(dir $$@)

abstract-$(2): $$($(3)_DIR)/abstract/$(1)_slow.lib

final-$(2): $$($(3)_DIR)/final/$(1).def $$($(3)_DIR)/final/$(1).gds \
        $$(if $$($(3)_VIEWS_BUILT),$$($(3)_DIR)/abstract/$(1)_slow.lib)
	cat $$($(3)_DIR)/reports/6_final.rpt

# ------------------------------------------------------------------ Sign-off
signoff-$(2): final-$(2)
	signoff run signoff/$(1).toml $$(SIGNOFF_ARGS) > $$($(3)_DIR)/signoff.log 2>&1 || (tail -30 $$($(3)_DIR)/signoff.log; exit 1)
	tail -3 $$($(3)_DIR)/signoff.log

ci-$(2): check-floorplan-$(2) equiv-$(2)

.PHONY: synth-$(2) place-$(2) check-floorplan-$(2) image-$(2) equiv-$(2) abstract-$(2) ci-$(2) \
        cts-$(2) grt-$(2) route-$(2) final-$(2) signoff-$(2) image-route-$(2)

endef

FLOOR_HOOKS := $(addprefix $(FLOW_DIR)/common/,parasitics.tcl scan_replace.tcl check_macros.tcl \
               tapcell.tcl check_supply.tcl)
PLACE_HOOKS := $(addprefix $(FLOW_DIR)/common/,scan_stitch.tcl check_place.tcl)
CTS_HOOKS   := $(FLOW_DIR)/common/cts_repair.tcl $(FLOW_DIR)/common/clock_layers.tcl \
               $(TOOLS_DIR)/hooks/cts_options.tcl
GRT_HOOKS   := $(FLOW_DIR)/common/route_layers.tcl $(FLOW_DIR)/common/clock_layers.tcl

REPAIR_HOOKS := $(FLOW_DIR)/common/load_routed.tcl $(TOOLS_DIR)/hooks/routed_repair.tcl \
                $(FLOW_DIR)/common/remove_dangling.tcl

# $(call routed_repair,LEVEL,PREFIX) repairs timing on the routed database,
# keeps the database as routed in 5_2_route_unrepaired.odb, and then takes
# off the buffers that the repair left driving nothing
routed_repair = cp $($(1)_RESULTS)/5_2_route.odb $($(1)_RESULTS)/5_2_route_unrepaired.odb && \
    LOAD_SLOW_LIBS="$($(2)_LIBS)" LOAD_FAST_LIBS="$($(2)_FAST_LIBS)" \
    LOAD_DB=$($(1)_RESULTS)/5_2_route_unrepaired.odb LOAD_SDC=$($(1)_RESULTS)/5_1_grt.sdc \
    LOAD_OUTPUT=$($(1)_RESULTS)/5_2_route.odb LOAD_DONT_USE="$(LAYOUT_DONT_USE)" \
    LOAD_ROUTING_LAYERS=$($(2)_ROUTING_LAYERS) LOAD_CLOCK_LAYERS=$($(2)_CLOCK_LAYERS) REPAIR_SETUP_MARGIN=$($(2)_SETUP_MARGIN) \
    $(ROUTER) $(TOOLS_DIR)/hooks/routed_repair.tcl > $($(1)_LOG)/5_repair.log 2>&1 \
    || (tail -20 $($(1)_LOG)/5_repair.log; exit 1) && \
    CLEAN_DB=$($(1)_RESULTS)/5_2_route.odb CLEAN_OUTPUT=$($(1)_RESULTS)/5_2_route.odb \
    CLEAN_ROUTING_LAYERS=$($(2)_ROUTING_LAYERS) \
    $(ROUTER) $(FLOW_DIR)/common/remove_dangling.tcl > $($(1)_LOG)/5_clean.log 2>&1 \
    || (tail -20 $($(1)_LOG)/5_clean.log; exit 1)

# $(call routed_eco,LEVEL,PREFIX) runs the level's scripted ECO on the
# repaired routed database, and keeps the database before it in
# 5_2_route_pre_eco.odb
routed_eco = cp $($(1)_RESULTS)/5_2_route.odb $($(1)_RESULTS)/5_2_route_pre_eco.odb && \
    LOAD_SLOW_LIBS="$($(2)_LIBS)" LOAD_FAST_LIBS="$($(2)_FAST_LIBS)" \
    LOAD_DB=$($(1)_RESULTS)/5_2_route_pre_eco.odb LOAD_SDC=$($(1)_RESULTS)/5_1_grt.sdc \
    LOAD_OUTPUT=$($(1)_RESULTS)/5_2_route.odb LOAD_DONT_USE="$(LAYOUT_DONT_USE)" \
    LOAD_ROUTING_LAYERS=$($(2)_ROUTING_LAYERS) LOAD_CLOCK_LAYERS=$($(2)_CLOCK_LAYERS) \
    $(ROUTER) $($(2)_ECO) > $($(1)_LOG)/5_eco.log 2>&1 || (tail -20 $($(1)_LOG)/5_eco.log; exit 1)

# Cells that the platform bars from layout
LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The top's merge paths leave the global router's estimate worse once
# routed, so the top is repaired once more on its extracted wires. That
# repair cannot give the slow corner the 12% more capacitance that sign-off
# extracts with. On run T7 sign-off read setup up to 0.60 ns below the
# repair's own extraction at single endpoints (the merge and register paths
# from the partition pins), up to 0.47 ns of it from that capacitance, so
# the repair keeps 0.60 ns in hand. Clock nets that the repair or the ECO
# routes again keep the trunk layers of the level's settings.
TOP_ROUTED_REPAIR  := 1
TOP_ROUTING_LAYERS := Metal2-TopMetal1
TOP_CLOCK_LAYERS   := Metal5-TopMetal1
TOP_SETUP_MARGIN   := 0.60

# The partition is repaired the same way. With the shift window of 0.70 ns
# its routed wires left hold 0.005 ns short at a buffer's B_ADDR pin at the
# fast corner (trial P16), which no stage before routing had seen. Its
# setup keeps the margin of the stages before.
PORT_ROUTED_REPAIR  := 1
PORT_ROUTING_LAYERS := Metal2-Metal5
PORT_SETUP_MARGIN   := 0.05

# Hold endpoints that sign-off reads short on the routed top, mended by
# delay cells on the routed database
TOP_ECO            := $(FLOW_DIR)/capbuf/eco/hold.tcl

# $(call stage_report,LEVEL,PREFIX,DB,SDC,WIRES,SPEF,REPORT) writes the slack
# of both corners, the cell count and the utilization of one stage
stage_report = mkdir -p $(dir $(7)) && \
    REPORT_SLOW_LIBS="$($(2)_LIBS)" REPORT_FAST_LIBS="$($(2)_FAST_LIBS)" \
    REPORT_DB=$($(1)_RESULTS)/$(3) REPORT_SDC=$($(1)_RESULTS)/$(4) REPORT_WIRES=$(5) \
    REPORT_SPEF=$(6) REPORT_FILE=$(7) \
    $(ROUTER) $(FLOW_DIR)/common/report_stage.tcl > $(basename $(7)).log 2>&1 \
    || (tail -20 $(basename $(7)).log; exit 1); cat $(7)

# Modes that sign-off times, each from its own constraints
SIGNOFF_MODES := gbe fe shift capture

# $(call mode_reports,LEVEL,PREFIX,DB,WIRES,SPEF,STAGE) times one stage in
# every sign-off mode at both corners, one session a mode side by side, and
# prints the worst slack of each mode and corner
mode_reports = mkdir -p $($(2)_DIR)/reports && status=0 && pids="" && \
    for mode in $(SIGNOFF_MODES); do \
        REPORT_SLOW_LIBS="$($(2)_LIBS)" REPORT_FAST_LIBS="$($(2)_FAST_LIBS)" \
        REPORT_DB=$($(1)_RESULTS)/$(3) REPORT_SDC=$(CONSTRAINTS_DIR)/$(1)_$$mode.sdc REPORT_TREE=1 \
        REPORT_WIRES=$(4) REPORT_SPEF=$(5) REPORT_FILE=$($(2)_DIR)/reports/$(6)_$$mode.rpt \
        $(CHECK_TOOL) $(FLOW_DIR)/common/report_stage.tcl > $($(2)_DIR)/reports/$(6)_$$mode.log 2>&1 & \
        pids="$$pids $$!"; \
    done && \
    for pid in $$pids; do wait $$pid || status=1; done && \
    for mode in $(SIGNOFF_MODES); do \
        test -s $($(2)_DIR)/reports/$(6)_$$mode.rpt || { tail -20 $($(2)_DIR)/reports/$(6)_$$mode.log; status=1; continue; }; \
        grep -E '^(slow|fast) ' $($(2)_DIR)/reports/$(6)_$$mode.rpt | awk -v mode=$$mode '{printf "%-8s %s\n", mode, $$0}'; \
    done && \
    test $$status -eq 0

# $(call tree_balance,LEVEL,PREFIX) estimates the core skew across both
# levels on the global routes. A database that fails it is kept as
# 5_1_grt_unbalanced.odb, so that detailed routing does not start from it.
tree_balance = BALANCE_LIBS="$($(2)_LIBS)" BALANCE_DB=$($(1)_RESULTS)/5_1_grt.odb \
    BALANCE_SDC=$($(1)_RESULTS)/5_1_grt.sdc \
    $(ROUTER) $(FLOW_DIR)/$(1)/check_tree_balance.tcl > $($(2)_DIR)/reports/5_1_grt_balance.log 2>&1 \
    && grep -E '^(INFO|PASS) ' $($(2)_DIR)/reports/5_1_grt_balance.log \
    || { tail -8 $($(2)_DIR)/reports/5_1_grt_balance.log; \
         mv $($(1)_RESULTS)/5_1_grt.odb $($(1)_RESULTS)/5_1_grt_unbalanced.odb; exit 1; }

# The top places antenna diodes after the repairs of global routing, and
# merges the routed partition into its GDS
TOP_GRT_HOOKS  := $(FLOW_DIR)/capbuf/boundary_antennas.tcl
TOP_BALANCE_CHECK := 1
TOP_GDS_INPUTS := $(PORT_DIR)/final/capbuf_port.gds

# Only the partition is read by a level above, so only it gets views
PORT_VIEWS_BUILT := 1

$(eval $(call level_rules,capbuf_port,port,PORT))
$(eval $(call level_rules,capbuf,top,TOP))

# The top reads the partition through its views (PORT_VIEWS), which the
# fragment of the top level provides
PORT_EXTRA_LEFS  =
TOP_EXTRA_LEFS   = $(wildcard $(PORT_VIEWS)/capbuf_port.lef)

# ============================================================================
# Early sign-off of the partition
# ============================================================================

# Judged on the placed DEF, which holds the stitched scan ports
early-port: $(capbuf_port_DEF)
	signoff run signoff/capbuf_port.toml --early $(capbuf_port_DEF) --out $(PORT_DIR)/early \
	    > $(PORT_DIR)/early.log 2>&1 || (tail -30 $(PORT_DIR)/early.log; exit 1)
	tail -3 $(PORT_DIR)/early.log

.PHONY: early-port
