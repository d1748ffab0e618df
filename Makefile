include tools/tools.mk

SHELL := /bin/bash
BUILD := build
LEVELS := mfib_bank mfib
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAMPS := $(BUILD)/stamps
LAYOUT_STAGES := floorplan pdn scan_swap place scan_stitch
ROUTED_STAGES := cts grt route final
# The partition's views as the top reads them.
BANK_VIEWS := $(BUILD)/mfib/bank_views

.PHONY: all FORCE $(LEVELS) $(foreach level,$(LEVELS),synth-$(level) $(addsuffix -$(level),$(LAYOUT_STAGES)) \
	cts-$(level) grt-$(level) route-$(level) times-$(level) check-$(level) early-$(level)) check-floorplan-test versions
.DELETE_ON_ERROR:

all: mfib_bank

# CONTENT STAMPS
# A stage depends on the stamps of its inputs. A stamp is rewritten only when the content of its
# file changes, so a new date alone redoes nothing.
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

stamps = $(patsubst %,$(STAMPS)/%.sha256,$(1))

# A new version of a tool redoes every stage that it runs.
TOOLS_STAMP := $(STAMPS)/tool_versions.txt
$(TOOLS_STAMP): FORCE
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); } 2>&1 | cmp -s - $@ 2>/dev/null || { $(TOOL_VERSIONS); } > $@ 2>&1

# A level's own script for a stage, where it has one, stands in for the shared script.
# $(1) level, $(2) stage
stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/$(2).tcl)

# Runs a stage, with its log and its wall time in seconds under build/LEVEL/logs.
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@/usr/bin/time -f %e -o $(BUILD)/$(1)/logs/$(2).seconds $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# STAGES
# $(1) level
define level_rules
$(BUILD)/$(1)/1_synth.v: $(call stamps,$(RTL) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk) $(TOOLS_STAMP)
	$$(call run_stage,$(1),1_synth,$(SYNTH_RUN) $(1) $$@ $(RTL))

$(BUILD)/$(1)/2_floorplan.odb: $(call stamps,$(BUILD)/$(1)/1_synth.v flow/$(1)/floorplan.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),2_floorplan,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/3_pdn.odb: $(call stamps,$(BUILD)/$(1)/2_floorplan.odb $(call stage_script,$(1),pdn) \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),3_pdn,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) $(call stage_script,$(1),pdn))

$(BUILD)/$(1)/4_scan_swap.odb: $(call stamps,$(BUILD)/$(1)/3_pdn.odb flow/scan_swap.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),4_scan_swap,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) flow/scan_swap.tcl)

$(BUILD)/$(1)/5_place.odb: $(call stamps,$(BUILD)/$(1)/4_scan_swap.odb $(call stage_script,$(1),place) \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),5_place,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) $(call stage_script,$(1),place))

$(BUILD)/$(1)/6_scan_stitch.odb: $(call stamps,$(BUILD)/$(1)/5_place.odb flow/scan_stitch.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),6_scan_stitch,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) flow/scan_stitch.tcl)

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
scan_swap-$(1): $(BUILD)/$(1)/4_scan_swap.odb
place-$(1): $(BUILD)/$(1)/5_place.odb
scan_stitch-$(1): $(BUILD)/$(1)/6_scan_stitch.odb
$(1): scan_stitch-$(1)

times-$(1):
	@for stage in 1_synth 2_floorplan 3_pdn 4_scan_swap 5_place 6_scan_stitch 7_cts 8_grt 9_route 9_eco 10_final; do \
		file=$(BUILD)/$(1)/logs/$$$$stage.seconds; \
		[ -f $$$$file ] && printf "%-16s %8s s\n" $$$$stage "$$$$(tail -1 $$$$file)"; \
	done; true

# Floorplan and scan targets of the placed and stitched partition.
check-$(1): $(BUILD)/$(1)/6_scan_stitch.odb
	env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_DB=$(BUILD)/$(1)/6_scan_stitch.odb \
		$(ROUTER_RUN) scripts/check_floorplan.tcl

early-$(1): $(BUILD)/$(1)/6_scan_stitch.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/6_scan_stitch.def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ROUTED STAGES
# Clock tree, global route and detailed route of a level, with the level's own script where it has one.
# $(1) level
define routing_rules
$(BUILD)/$(1)/7_cts.odb: $(call stamps,$(BUILD)/$(1)/6_scan_stitch.odb $(call stage_script,$(1),cts) flow/corners.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),7_cts,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) $(call stage_script,$(1),cts))

$(BUILD)/$(1)/8_grt.odb: $(call stamps,$(BUILD)/$(1)/7_cts.odb $(call stage_script,$(1),global_route) flow/corners.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),8_grt,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) $(call stage_script,$(1),global_route))

$(BUILD)/$(1)/9_route.odb: $(call stamps,$(BUILD)/$(1)/8_grt.odb flow/route.tcl flow/corners.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),9_route,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) flow/route.tcl)

# An ECO round on the extracted wires, for the levels that list it.
$(BUILD)/$(1)/9_eco.odb: $(call stamps,$(BUILD)/$(1)/9_route.odb flow/eco.tcl flow/corners.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),9_eco,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(ROUTER_RUN) flow/eco.tcl)

cts-$(1): $(BUILD)/$(1)/7_cts.odb
grt-$(1): $(BUILD)/$(1)/8_grt.odb
route-$(1): $(BUILD)/$(1)/9_route.odb
eco-$(1): $(BUILD)/$(1)/9_eco.odb
endef

# The last routed stage of each level, which fill and the final views start from.
ECO_LEVELS := mfib
routed_stage = $(if $(filter $(1),$(ECO_LEVELS)),9_eco,9_route)

# Fill, GDS and hand-off views of a routed level.
# $(1) level
define routed_rules
$(BUILD)/$(1)/final.odb: $(call stamps,$(BUILD)/$(1)/$(call routed_stage,$(1)).odb flow/final.tcl flow/corners.tcl \
		flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,$(1),10_final,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ROUTED_STAGE=$(call routed_stage,$(1)) \
		$(ROUTER_RUN) flow/final.tcl)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb

# The technology file names the LEFs relative to the DEF's folder, as KLayout reads them from there.
$(BUILD)/$(1)/final.gds: $(call stamps,$(BUILD)/$(1)/final.def $(GDS_INPUTS_$(1)))
	@mkdir -p $(BUILD)/$(1)/logs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/$(1)/final.lyt --lef-files $(GDS_LEFS) $(GDS_LEFS_$(1)) --reference-dir $(BUILD)/$(1)
	@echo "$(1): 10_final_gds"
	@env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
		-rd in_files="$(GDS_CELLS) $(GDS_CELLS_$(1))" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/$(1)/final.lyt \
		-rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/10_final_gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/10_final_gds.log; rm -f $$@; exit 1; }

final-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
$(1): final-$(1)

picture-$(1): $(BUILD)/$(1)/final.odb
	env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE_STAGE=final $$(PICTURE_RUN) flow/picture.tcl \
		> $(BUILD)/$(1)/logs/picture.log 2>&1
endef

# Hand-off views of a partition, each corner in a session of its own.
# $(1) level
define view_rules
$(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _typical.lib _fast.lib) &: $(call stamps,$(BUILD)/$(1)/final.odb \
		flow/abstract.tcl flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc tools/tools.mk tools/layout.tcl)
	$$(call run_stage,$(1),11_views_slow,$$(call level_view,$(1),final,$(BUILD)/$(1)/views,SS))
	$$(call run_stage,$(1),11_views_typical,$$(call level_view,$(1),final,$(BUILD)/$(1)/views,TT))
	$$(call run_stage,$(1),11_views_fast,$$(call level_view,$(1),final,$(BUILD)/$(1)/views,FF))

views-$(1): $(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _typical.lib _fast.lib)
$(1): views-$(1)
endef

# $(1) level, $(2) stage, $(3) folder, $(4) corner
level_view = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_STAGE=$(2) VIEWS_DIR=$(3) VIEW_CORNER=$(4) \
	$(ROUTER_RUN) flow/abstract.tcl

ROUTED_LEVELS := mfib_bank mfib
PARTITIONS := mfib_bank
KLAYOUT ?= klayout
PYTHON ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach kind,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(kind)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach kind,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(kind)_220121a.gds)
# The top merges the partition's own layout under the abstract that it was placed with.
GDS_LEFS_mfib = $(BANK_VIEWS)/mfib_bank.lef
GDS_CELLS_mfib = $(BUILD)/mfib_bank/final.gds
GDS_INPUTS_mfib = $(BANK_VIEWS)/mfib_bank.lef $(BUILD)/mfib_bank/final.gds
# The kit's SRAM and register file stand-ins have no layout.
GDS_ALLOW_EMPTY := fake.*

$(foreach level,$(LEVELS),$(eval $(call routing_rules,$(level))))
$(foreach level,$(ROUTED_LEVELS),$(eval $(call routed_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# The checker must fail on a partition that breaks its targets.
check-floorplan-test: $(BUILD)/mfib_bank/6_scan_stitch.odb
	@mkdir -p $(BUILD)/tests
	env LEVEL=mfib_bank BUILD_DIR=$(BUILD)/mfib_bank BAD_DB=$(BUILD)/tests/bad_floorplan.odb \
		$(ROUTER_RUN) tests/cases/bad_floorplan.tcl > $(BUILD)/tests/bad_floorplan.log 2>&1
	@if env LEVEL=mfib_bank BUILD_DIR=$(BUILD)/mfib_bank CHECK_DB=$(BUILD)/tests/bad_floorplan.odb \
		$(ROUTER_RUN) scripts/check_floorplan.tcl > $(BUILD)/tests/check_bad_floorplan.log 2>&1; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; \
	else \
		grep FAIL $(BUILD)/tests/check_bad_floorplan.log; echo "the floorplan check failed the bad floorplan, as it must"; \
	fi

versions:
	@$(TOOL_VERSIONS)

# TOP LEVEL
# The top takes the partition's abstract and slow timing view, written from its stitched
# placement unless BANK_VIEW_STAGE=final names the routed database.
BANK_VIEW_STAGE ?= 6_scan_stitch

BANK_VIEW_FILES := $(addprefix $(BANK_VIEWS)/mfib_bank,.lef _slow.lib _typical.lib _fast.lib)
bank_view = $(call level_view,mfib_bank,$(BANK_VIEW_STAGE),$(BANK_VIEWS),$(1))

$(BANK_VIEW_FILES) &: $(call stamps,$(BUILD)/mfib_bank/$(BANK_VIEW_STAGE).odb \
		flow/abstract.tcl flow/common.tcl flow/mfib_bank/config.tcl constraints/mfib_bank.func.sdc tools/tools.mk tools/layout.tcl)
	$(call run_stage,mfib,0_bank_views_slow,$(call bank_view,SS))
	$(call run_stage,mfib,0_bank_views_typical,$(call bank_view,TT))
	$(call run_stage,mfib,0_bank_views_fast,$(call bank_view,FF))

$(BUILD)/mfib/1_synth.v: export BANK_LIB = $(BANK_VIEWS)/mfib_bank_slow.lib
$(BUILD)/mfib/1_synth.v: $(call stamps,$(BANK_VIEWS)/mfib_bank_slow.lib)
$(BUILD)/mfib/2_floorplan.odb: $(call stamps,$(BANK_VIEWS)/mfib_bank.lef $(BANK_VIEWS)/mfib_bank_slow.lib \
		flow/mfib/floorplan.tcl)

# The top's tree is balanced to the partitions' insertion delay, which only their routed views carry,
# so its clock tree and routing stages run with BANK_VIEW_STAGE=final.
$(BUILD)/mfib/7_cts.odb: $(call stamps,$(BANK_VIEW_FILES))

# Pictures of the placed top, drawn by OpenROAD from the stage's DEF: the layout, and the
# estimated routing congestion over it.
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash

.PHONY: picture-place-mfib
picture-place-mfib: $(BUILD)/mfib/5_place.odb
	env LEVEL=mfib BUILD_DIR=$(BUILD)/mfib PICTURE_STAGE=5_place $(PICTURE_RUN) flow/picture.tcl \
		> $(BUILD)/mfib/logs/picture.log 2>&1
	env LEVEL=mfib BUILD_DIR=$(BUILD)/mfib PICTURE_STAGE=5_place HEATMAP="Estimated Congestion (RUDY)" \
		$(PICTURE_RUN) flow/picture.tcl >> $(BUILD)/mfib/logs/picture.log 2>&1

# LANDING CHECKS
.PHONY: test
test:
	scripts/ci_test.sh

# EQUIVALENCE
# The last netlist of a level against its RTL. Scan is held off and the scan outputs are
# left out, since the RTL ties them low. At the top the partition is a black box.
include tools/equivalence.mk
.PHONY: equiv-mfib_bank equiv-mfib equiv-test

BANK_EQUIV = --top mfib_bank --design designs/mfib_bank.json --clock clk --hold scan_en=0 --scan-out scan_out \
	--stages $(BUILD)/mfib_bank/synth_stages

equiv-mfib_bank: $(BUILD)/mfib_bank/6_scan_stitch.odb
	$(EQUIV_RUN) $(BANK_EQUIV) --netlist $(BUILD)/mfib_bank/6_scan_stitch.v --out $(BUILD)/mfib_bank/eq

equiv-mfib: $(BUILD)/mfib/6_scan_stitch.odb
	$(EQUIV_RUN) --top mfib --clock clk --clock pclk --hold scan_en=0 --scan-out scan_out \
		--blackbox mfib_bank --liberty $(BANK_VIEWS)/mfib_bank_slow.lib --stages $(BUILD)/mfib/synth_stages \
		--netlist $(BUILD)/mfib/6_scan_stitch.v --out $(BUILD)/mfib/eq $(RTL)

# The check must find a netlist with one gate changed, here the driver of bist_busy.
equiv-test: $(BUILD)/mfib_bank/6_scan_stitch.odb
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/bad_netlist.py $(BUILD)/mfib_bank/6_scan_stitch.v bist_busy $(BUILD)/tests/bad_netlist.v
	@$(EQUIV_RUN) $(BANK_EQUIV) --netlist $(BUILD)/tests/bad_netlist.v --out $(BUILD)/tests/eq_bad_netlist; \
	code=$$?; if [ $$code -eq 1 ]; then \
		echo "the equivalence check found the changed gate, as it must"; \
	else \
		echo "the equivalence check gave exit $$code on a changed netlist, where 1 is due"; exit 1; \
	fi


# OWN CHECKS
# Targets that the sign-off command does not measure. Each check reads what the flow has left in
# build/ and builds nothing, so a missing file fails it.
include tools/checks.mk
.PHONY: own-checks own-checks-test $(foreach level,$(LEVELS),check-slvt-$(level) check-gating-$(level) \
	check-scan-$(level)) check-utilization check-channels check-x-reset check-flat-timing \
	check-power-ratios check-slvt-test check-gating-test check-utilization-test check-channels-test check-scan-test \
	check-x-reset-test check-flat-timing-test check-power-ratios-test

CHECK_LEFS = $(GDS_LEFS)
level_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/6_scan_stitch.v)
top_def = $(firstword $(wildcard $(BUILD)/mfib/final.def) $(BUILD)/mfib/6_scan_stitch.def)

# Runs a check that must fail, and fails if it passes.
# $(1) name, $(2) command
define expect_failure
	@if $(2) > $(BUILD)/tests/$(1).log 2>&1; then \
		cat $(BUILD)/tests/$(1).log; echo "the $(1) check passed a bad input"; exit 1; \
	else \
		grep -E "^FAIL" $(BUILD)/tests/$(1).log; echo "the $(1) check failed the bad input, as it must"; \
	fi
endef

own-checks: $(foreach level,$(LEVELS),check-slvt-$(level) check-gating-$(level) check-scan-$(level)) \
	check-utilization check-channels check-x-reset check-flat-timing check-power-ratios
own-checks-test: check-slvt-test check-gating-test check-utilization-test check-channels-test check-scan-test \
	check-x-reset-test check-flat-timing-test check-power-ratios-test

$(foreach level,$(LEVELS),check-slvt-$(level)): check-slvt-%:
	python3 scripts/vt_share.py $(call level_netlist,$*) --level $* --limit 35

$(foreach level,$(LEVELS),check-gating-$(level)): check-gating-%:
	python3 scripts/gated_flops.py $(call level_netlist,$*) --level $* --limit 92

check-utilization:
	python3 scripts/def_figures.py utilization --level mfib_bank --start 54 --lef $(CHECK_LEFS) \
		--def start=$(BUILD)/mfib_bank/4_scan_swap.def placed=$(BUILD)/mfib_bank/6_scan_stitch.def \
		final=$(BUILD)/mfib_bank/final.def

check-channels:
	python3 scripts/def_figures.py channels --level mfib --max-channel 12 \
		--lef $(CHECK_LEFS) $(BANK_VIEWS)/mfib_bank.lef --def top=$(top_def)

check-scan-mfib_bank:
	$(SCAN_SHIFT_RUN) mfib_bank $(BUILD)/mfib_bank/scan $(call level_netlist,mfib_bank)

# The top's chains pass through the partitions, which take their own netlist.
check-scan-mfib:
	$(SCAN_SHIFT_RUN) mfib $(BUILD)/mfib/scan $(call level_netlist,mfib) $(call level_netlist,mfib_bank)

check-x-reset:
	$(X_RESET_RUN) $(BUILD)/x_reset $(RTL)

# Setup and hold of the routed top with the routed partitions inside, from their parasitics, one
# session a corner. Both corners run, and either one fails the check.
check-flat-timing: THREADS = 3
check-flat-timing:
	@status=0; for corner in slow fast; do \
		env CORNER=$$corner LEVEL=mfib BUILD_DIR=$(BUILD)/mfib TOP_NETLIST=$(BUILD)/mfib/final.v \
			TOP_SPEF=$(BUILD)/mfib/final.spef BANK_NETLIST=$(BUILD)/mfib_bank/final.v \
			BANK_SPEF=$(BUILD)/mfib_bank/final.spef $(ROUTER_RUN) scripts/flat_timing.tcl || status=1; \
	done; exit $$status

check-flat-timing-test: THREADS = 3
check-flat-timing-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/heavy_spef.py $(BUILD)/mfib_bank/final.spef $(BUILD)/tests/heavy_bank.spef 3
	$(call expect_failure,flat_timing,env CORNER=slow LEVEL=mfib BUILD_DIR=$(BUILD)/tests TOP_NETLIST=$(BUILD)/mfib/final.v \
		TOP_SPEF=$(BUILD)/mfib/final.spef BANK_NETLIST=$(BUILD)/mfib_bank/final.v BANK_SPEF=$(BUILD)/tests/heavy_bank.spef \
		$(ROUTER_RUN) scripts/flat_timing.tcl)

# Standard-cell power at quarter load and idle against full load, at TT, from the testbench's activity on
# the routed top with the routed partitions inside.
POWER_NETLISTS = $(BUILD)/mfib/final.v $(BUILD)/mfib_bank/final.v
POWER_SCOPE = mfib_power_tb/bench/dut

# $(1) folder, $(2) the dumps in that folder for full load, quarter load and idle, $(3) scope
power_ratios = env LEVEL=mfib BUILD_DIR=$(1) TOP_NETLIST=$(BUILD)/mfib/final.v TOP_SPEF=$(BUILD)/mfib/final.spef \
	BANK_NETLIST=$(BUILD)/mfib_bank/final.v BANK_SPEF=$(BUILD)/mfib_bank/final.spef VCD_SCOPE=$(3) \
	$(join FULL_VCD= QUARTER_VCD= IDLE_VCD=,$(addprefix $(1)/,$(addsuffix .vcd,$(2)))) \
	$(ROUTER_RUN) scripts/power_ratios.tcl

check-power-ratios: THREADS = 2
check-power-ratios:
	$(POWER_ACTIVITY_RUN) $(BUILD)/power/full.vcd +test=workload $(POWER_NETLISTS)
	$(POWER_ACTIVITY_RUN) $(BUILD)/power/quarter.vcd +test=quarter $(POWER_NETLISTS)
	$(POWER_ACTIVITY_RUN) $(BUILD)/power/idle.vcd +test=idle $(POWER_NETLISTS)
	$(call power_ratios,$(BUILD)/power,full quarter idle,$(POWER_SCOPE))

# BAD INPUTS
check-slvt-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/slvt_netlist.py $(call level_netlist,mfib_bank) $(BUILD)/tests/slvt_netlist.v
	$(call expect_failure,slvt,python3 scripts/vt_share.py $(BUILD)/tests/slvt_netlist.v --level mfib_bank --limit 35)

check-gating-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/ungated_netlist.py $(call level_netlist,mfib_bank) $(BUILD)/tests/ungated_netlist.v clk
	$(call expect_failure,gating,python3 scripts/gated_flops.py $(BUILD)/tests/ungated_netlist.v --level mfib_bank --limit 92)

check-utilization-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/bad_def.py crowded $(BUILD)/mfib_bank/4_scan_swap.def $(BUILD)/tests/crowded.def
	$(call expect_failure,utilization,python3 scripts/def_figures.py utilization --level mfib_bank --start 54 \
		--lef $(CHECK_LEFS) --def start=$(BUILD)/tests/crowded.def)

check-channels-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/bad_def.py wide $(top_def) $(BUILD)/tests/wide_channel.def u_bank3 10
	$(call expect_failure,channels,python3 scripts/def_figures.py channels --level mfib --max-channel 12 \
		--lef $(CHECK_LEFS) $(BANK_VIEWS)/mfib_bank.lef --def top=$(BUILD)/tests/wide_channel.def)

check-scan-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/scan_break.py $(call level_netlist,mfib_bank) $(BUILD)/tests/scan_break.v
	$(call expect_failure,scan,$(SCAN_SHIFT_RUN) mfib_bank $(BUILD)/tests/scan_break $(BUILD)/tests/scan_break.v)

check-x-reset-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/unreset_pslverr.py rtl/mfib_apb.sv $(BUILD)/tests/mfib_apb.sv
	$(call expect_failure,x_reset,$(X_RESET_RUN) $(BUILD)/tests/x_reset \
		$(patsubst rtl/mfib_apb.sv,$(BUILD)/tests/mfib_apb.sv,$(RTL)))

# The full-load dump stands in for the other two loads, and then is read one level above the design, where
# it names no pin.
check-power-ratios-test: THREADS = 2
check-power-ratios-test:
	@mkdir -p $(BUILD)/tests
	$(POWER_ACTIVITY_RUN) $(BUILD)/tests/power/full.vcd +test=workload $(POWER_NETLISTS)
	$(call expect_failure,power_ratios,$(call power_ratios,$(BUILD)/tests/power,full full full,$(POWER_SCOPE)))
	$(call expect_failure,power_annotation,$(call power_ratios,$(BUILD)/tests/power,full full full,$(patsubst %/dut,%,$(POWER_SCOPE))))

# SIGN-OFF
# Rebuilds both levels from their sources, partition first, runs the sign-off command on each and
# then the project's own checks. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) mfib_bank || status=1; \
	signoff run signoff/mfib_bank.toml -j $(THREADS) --out $(BUILD)/signoff/mfib_bank || status=1; \
	$(MAKE) mfib BANK_VIEW_STAGE=final || status=1; \
	signoff run signoff/mfib.toml -j $(THREADS) -D bank_views=$(BUILD)/mfib_bank/views --out $(BUILD)/signoff/mfib || status=1; \
	$(MAKE) -k own-checks own-checks-test || status=1; \
	exit $$status
