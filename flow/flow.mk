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
PORT_LIBS     := $(STD_SLOW) $(SRAM_2P_SLOW)
PORT_PARAMS   :=
PORT_CLOCKS   := gmii_rx_clk core_clk scan_clk
PORT_RESETS   := core_rst_n gmii_rx_rst_n

TOP_DIR       := $(BUILD_DIR)/capbuf
TOP_RTL       ?= $(call rtl_files,$(PROJECT_DIR)/rtl/lib) $(call rtl_files,$(PROJECT_DIR)/rtl/top)
TOP_SDC       ?= $(FLOW_DIR)/capbuf/capbuf.sdc
PORT_VIEWS    ?= $(PORT_DIR)/abstract
TOP_LIBS       = $(STD_SLOW) $(SRAM_1P_SLOW) $(PORT_VIEWS)/capbuf_port_slow.lib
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
$$($(1)_NETLIST): $$($(3)_RTL) $$($(3)_SDC) $$(TOOLS_DIR)/synth.tcl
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
$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$($(3)_SDC)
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

# ------------------------------------------------------------------ Abstract
# One session for each corner, so that each view holds its own corner alone.
# The views come from a copy of the constraints without set_driving_cell,
# which names the slow library and would also add its delay to every arc.
abstract-$(2): $$($(3)_DIR)/abstract/$(1)_slow.lib

$$($(3)_DIR)/abstract/$(1)_slow.lib: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place_abstract.odb
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/3_place.sdc > $$($(1)_RESULTS)/3_place_abstract.sdc
	for corner in fast typ slow; do \
	    $$($(1)_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place_abstract CORNERS=$$$$corner \
	        > $$($(1)_LOG)/abstract_$$$$corner.log 2>&1 || { tail -20 $$($(1)_LOG)/abstract_$$$$corner.log; exit 1; }; \
	    cp $$($(1)_RESULTS)/$(1)_$$$$corner.lib $$(dir $$@); \
	done
	cp $$($(1)_RESULTS)/$(1).lef $$(dir $$@)

ci-$(2): check-floorplan-$(2) equiv-$(2)

.PHONY: synth-$(2) place-$(2) check-floorplan-$(2) image-$(2) equiv-$(2) abstract-$(2) ci-$(2)

endef

FLOOR_HOOKS := $(addprefix $(FLOW_DIR)/common/,parasitics.tcl scan_replace.tcl check_macros.tcl \
               tapcell.tcl check_supply.tcl)
PLACE_HOOKS := $(addprefix $(FLOW_DIR)/common/,scan_stitch.tcl check_place.tcl)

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
