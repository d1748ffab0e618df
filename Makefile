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

# The partition's floorplan targets are judged on its stitched placement, the top's outline and pins
# on its floorplan.
CHECK_STAGE_mfib_bank := 6_scan_stitch
CHECK_STAGE_mfib := 2_floorplan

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

$(BUILD)/$(1)/5_place.odb: $(call stamps,$(BUILD)/$(1)/4_scan_swap.odb $(call stage_script,$(1),place) flow/spares.tcl \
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

# Floorplan and scan targets of a level, at the stage that CHECK_STAGE_LEVEL names.
check-$(1): $(BUILD)/$(1)/$(CHECK_STAGE_$(1)).odb
	env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_DB=$(BUILD)/$(1)/$(CHECK_STAGE_$(1)).odb \
		$(ROUTER_RUN) scripts/check_floorplan.tcl

early-$(1): $(BUILD)/$(1)/6_scan_stitch.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/6_scan_stitch.def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ROUTED STAGES
# Clock tree, global route and detailed route of a level, with the level's own script where it has one.
# $(1) level
define routing_rules
$(BUILD)/$(1)/7_cts.odb: $(call stamps,$(BUILD)/$(1)/6_scan_stitch.odb $(call stage_script,$(1),cts) flow/corners.tcl flow/spares.tcl \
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
PYTHON_EXE ?= python3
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

# The checker must fail on a partition that breaks its targets, and on a top whose die is stretched
# past the outline's ratio.
check-floorplan-test: $(BUILD)/mfib_bank/6_scan_stitch.odb $(BUILD)/mfib/2_floorplan.odb
	@mkdir -p $(BUILD)/tests
	env LEVEL=mfib_bank BUILD_DIR=$(BUILD)/mfib_bank BAD_DB=$(BUILD)/tests/bad_floorplan.odb \
		$(ROUTER_RUN) tests/cases/bad_floorplan.tcl > $(BUILD)/tests/bad_floorplan.log 2>&1
	@if env LEVEL=mfib_bank BUILD_DIR=$(BUILD)/mfib_bank CHECK_DB=$(BUILD)/tests/bad_floorplan.odb \
		$(ROUTER_RUN) scripts/check_floorplan.tcl > $(BUILD)/tests/check_bad_floorplan.log 2>&1; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; \
	else \
		grep FAIL $(BUILD)/tests/check_bad_floorplan.log; echo "the floorplan check failed the bad floorplan, as it must"; \
	fi
	env LEVEL=mfib BUILD_DIR=$(BUILD)/mfib BAD_DB=$(BUILD)/tests/stretched_die.odb \
		$(ROUTER_RUN) tests/cases/stretched_die.tcl > $(BUILD)/tests/stretched_die.log 2>&1
	@if env LEVEL=mfib BUILD_DIR=$(BUILD)/mfib CHECK_DB=$(BUILD)/tests/stretched_die.odb \
		$(ROUTER_RUN) scripts/check_floorplan.tcl > $(BUILD)/tests/check_stretched_die.log 2>&1; then \
		echo "the floorplan check passed a stretched die"; exit 1; \
	elif grep "^FAIL aspect" $(BUILD)/tests/check_stretched_die.log; then \
		echo "the floorplan check failed the stretched die, as it must"; \
	else \
		cat $(BUILD)/tests/check_stretched_die.log; echo "the floorplan check failed the stretched die, but not on its aspect"; exit 1; \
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

# The routed top with the update wires in red and their credit returns in blue.
picture-update-wires: $(BUILD)/mfib/final.def $(BUILD)/mfib/final.gds
	$(PYTHON_EXE) scripts/update_wires.py --def $(BUILD)/mfib/final.def --gds $(BUILD)/mfib/final.gds \
		--out $(BUILD)/mfib/final_update_wires.png

# The routed level with its spare cells in green, and after a trial ECO the spares that it took in
# magenta.
.PHONY: $(foreach level,$(LEVELS),picture-spares-$(level) picture-eco-$(level))
$(foreach level,$(LEVELS),picture-spares-$(level)): picture-spares-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds
	$(PYTHON_EXE) scripts/spares_picture.py --def $(BUILD)/$*/final.def --gds $(BUILD)/$*/final.gds \
		--out $(BUILD)/$*/final_spares.png

$(foreach level,$(LEVELS),picture-eco-$(level)): picture-eco-%: $(BUILD)/eco/%/final.def $(BUILD)/eco/%/final.gds
	$(PYTHON_EXE) scripts/spares_picture.py --def $(BUILD)/eco/$*/final.def --gds $(BUILD)/eco/$*/final.gds \
		--used $(BUILD)/eco/$*/spares_used.txt --out $(BUILD)/eco/$*/final_spares.png

# TESTBENCH
# One test of the testbench on the RTL in the simulator, such as make bench TEST=workload SEED=2, with its
# log in build/bench. TEST may join several tests with "+", as the sign-off run list does.
TEST ?= workload
.PHONY: bench
bench:
	$(BENCH_RUN) $(BUILD)/bench/$(subst +,_,$(TEST))$(if $(SEED),_$(SEED)).log +test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(RTL)

# TRACES
# The workload test at seeds 1 to 5 with the trace monitor bound into the top, which writes each seed's
# lookups and events as CSV in build/traces. Runs go side by side with make -j.
TRACE_SEEDS := 1 2 3 4 5
TRACES := $(foreach seed,$(TRACE_SEEDS),$(BUILD)/traces/workload_seed$(seed))
.PHONY: traces $(TRACES)
traces: $(TRACES)
	@cat $(addsuffix .figure,$(TRACES))

$(TRACES):
	@mkdir -p $(BUILD)/traces
	rm -f $@.lookups.csv $@.events.csv $@.figure
	$(BENCH_RUN) $@.log +test=workload +seed=$(subst $(BUILD)/traces/workload_seed,,$@) +trace=$@ $(RTL) tb/mfib_trace_tb.sv
	@test -s $@.lookups.csv || { echo "FAIL traces: $@.lookups.csv is missing or empty"; exit 1; }
	@test -s $@.events.csv || { echo "FAIL traces: $@.events.csv is missing or empty"; exit 1; }
	@grep "^FIGURE lookups_per_kclk" $@.log | sed 's|^|$(notdir $@) |' > $@.figure
	@test -s $@.figure || { echo "FAIL traces: no figure in $@.log"; exit 1; }
	@! grep "^ERROR trace" $@.log || { echo "FAIL traces: the monitor found errors in $@.log"; exit 1; }
	@grep -Eq "^INFO trace: [1-9][0-9]* updates checked against their group probes, 0 wrong" $@.log \
		|| { echo "FAIL traces: no update check in $@.log"; exit 1; }

# PROBE MIX
# The mix bench at seeds 1 to 5 side by side, each lookup drawn with six probes at MIX_SIX_PROBES per
# 1,000 and with one probe otherwise (228 gives 2.14 probes a lookup, 300 gives 2.5), with logs in
# build/mix. Each seed prints the rate of every window after the warm-up, its lowest and highest.
MIX_SEEDS := 1 2 3 4 5
MIX_SIX_PROBES ?= 228
MIX_WINDOWS ?= 12
MIX_TIMEOUT ?= 900
MIX_RUNS := $(foreach seed,$(MIX_SEEDS),$(BUILD)/mix/six$(MIX_SIX_PROBES)_seed$(seed))
.PHONY: bench-mix $(MIX_RUNS)
bench-mix:
	@$(MAKE) --no-print-directory -j5 $(MIX_RUNS)
	@cat $(addsuffix .figure,$(MIX_RUNS))

$(MIX_RUNS):
	@mkdir -p $(@D)
	@rm -f $@.log $@.verdict $@.figure
	@env BENCH_TOP=mfib_mix_tb BENCH_EXTRA=tb/mfib_mix_tb.sv BENCH_TIMEOUT=$(MIX_TIMEOUT) $(BENCH_RUN) $@.log +test=mix \
		+seed=$(subst $(BUILD)/mix/six$(MIX_SIX_PROBES)_seed,,$@) +six_probe_share=$(MIX_SIX_PROBES) +windows=$(MIX_WINDOWS) \
		$(RTL) > $@.verdict 2>&1 || { cat $@.verdict; echo "FAIL bench-mix: $(notdir $@), see $@.log"; exit 1; }
	@awk -v run=$(notdir $@) -v due=$(MIX_WINDOWS) '/^FIGURE mix_window / { \
			if ($$5 !~ /^[0-9]+$$/ || $$7 !~ /^[0-9]+$$/) bad++; \
			n++; rates = rates " " $$5; probes = probes " " $$7; \
			if (n == 1 || $$5 + 0 < low) low = $$5 + 0; \
			if (n == 1 || $$5 + 0 > high) high = $$5 + 0; } \
		END { if (bad || n < 6 || n != due) { \
				printf "FAIL bench-mix: %s has %d window figures, %d of them unparsed, %d due\n", run, n, bad, due; exit 1; } \
			printf "%s lookups per 1,000 clocks:%s (lowest %d, highest %d); probes per 1,000 lookups:%s\n", \
				run, rates, low, high, probes; }' $@.log > $@.figure || { cat $@.figure; rm -f $@.figure; exit 1; }

# UPDATE PATH TESTS
# Each test of the (*,G) update path runs alone in the update bench, with its log and the bench's verdict
# in build/update, side by side with make -j. The target fails when any test fails or gives no verdict.
UPDATE_TESTS := update_same_clock update_clear update_read update_full update_table_write update_reset update_idle \
	update_idle_margin
UPDATE_LOGS := $(patsubst %,$(BUILD)/update/%.log,$(UPDATE_TESTS))
UPDATE_BENCH := tb/mfib_update_if.sv tb/mfib_update_pkg.sv tb/mfib_update_tb.sv
.PHONY: update-tests $(UPDATE_LOGS)
update-tests: $(UPDATE_LOGS)
	@failed=0; for test in $(UPDATE_TESTS); do \
		if grep -q "^PASS bench" $(BUILD)/update/$$test.verdict 2>/dev/null; then echo "PASS $$test"; \
		else echo "FAIL $$test, see $(BUILD)/update/$$test.log"; failed=1; fi; \
	done; exit $$failed

$(UPDATE_LOGS):
	@mkdir -p $(@D)
	@rm -f $@ $(@:.log=.verdict)
	-env BENCH_TOP=mfib_update_tb BENCH_EXTRA="$(UPDATE_BENCH)" $(BENCH_RUN) $@ +test=$(basename $(@F)) \
		$(if $(SEED),+seed=$(SEED)) $(RTL) > $(@:.log=.verdict) 2>&1
	@cat $(@:.log=.verdict)

# UPDATE PATH MUTANTS
# A mutant is a patch of the RTL in tests/cases, applied to a copy in build/update_mutants, with the test
# that must kill it. The target passes only when that test ends with its own failing check there, so a
# patch that no longer applies or a copy that does not compile fails it.
UPDATE_MUTANT := $(BUILD)/update_mutants/idle_without_update_credits
.PHONY: update-mutants
update-mutants:
	rm -rf $(UPDATE_MUTANT)
	mkdir -p $(UPDATE_MUTANT)
	cp -r rtl $(UPDATE_MUTANT)/rtl
	patch -d $(UPDATE_MUTANT) -p1 --forward < tests/cases/idle_without_update_credits.patch
	-env BENCH_TOP=mfib_update_tb BENCH_EXTRA="$(UPDATE_BENCH)" $(BENCH_RUN) $(UPDATE_MUTANT)/update_idle_margin.log \
		+test=update_idle_margin $(addprefix $(UPDATE_MUTANT)/,$(RTL)) > $(UPDATE_MUTANT)/update_idle_margin.verdict 2>&1
	@cat $(UPDATE_MUTANT)/update_idle_margin.verdict
	@if grep -q "^BENCH FAIL" $(UPDATE_MUTANT)/update_idle_margin.log && \
		grep -Eq "^ERROR .* clocks after the last update credit at bank [0-3], at least" $(UPDATE_MUTANT)/update_idle_margin.log; \
	then echo "PASS update_idle_margin kills idle_without_update_credits"; \
	else echo "FAIL update_idle_margin did not kill idle_without_update_credits, see $(UPDATE_MUTANT)"; exit 1; fi

# INTERFACE FAULT TESTS
# Each test of a rule at the ports that the RTL of release 1.3 broke runs alone in the fault bench,
# with its log and the runner's verdict in build/fault, side by side with make -j. The target fails when
# any test fails or gives no verdict.
FAULT_TESTS := command_in_hold length_write_data reset_after_answer receiver_sizes
FAULT_LOGS := $(patsubst %,$(BUILD)/fault/%.log,$(FAULT_TESTS))
FAULT_BENCH := tb/mfib_update_if.sv tb/mfib_update_pkg.sv tb/mfib_fault_pkg.sv tb/mfib_fault_tb.sv
.PHONY: fault-tests $(FAULT_LOGS)
fault-tests: $(FAULT_LOGS)
	@failed=0; for test in $(FAULT_TESTS); do \
		if grep -q "^PASS bench" $(BUILD)/fault/$$test.verdict 2>/dev/null; then echo "PASS $$test"; \
		else echo "FAIL $$test, see $(BUILD)/fault/$$test.log"; failed=1; fi; \
	done; exit $$failed

$(FAULT_LOGS):
	@mkdir -p $(@D)
	@rm -f $@ $(@:.log=.verdict)
	-env BENCH_TOP=mfib_fault_tb BENCH_EXTRA="$(FAULT_BENCH)" $(BENCH_RUN) $@ +test=$(basename $(@F)) \
		$(if $(SEED),+seed=$(SEED)) $(RTL) > $(@:.log=.verdict) 2>&1
	@cat $(@:.log=.verdict)

# Each patch in tests/cases puts the faulty code of release 1.3 back for one fault, in a copy of the RTL
# in build/fault_mutants/PATCH. A kill needs BENCH FAIL and an ERROR line of the fault's own test that
# is not one of the bench's set-up checks, so a patch that no longer applies, a compile error or a
# crash fails the target.
FAULT_MUTANTS := cfg_lost_in_hold:command_in_hold length_write_loads_data:length_write_data \
	answer_cleared_by_reset:reset_after_answer result_credits_wrap:receiver_sizes
FAULT_MUTANT_DIRS := $(foreach pair,$(FAULT_MUTANTS),$(BUILD)/fault_mutants/$(firstword $(subst :, ,$(pair))))
fault_test = $(lastword $(subst :, ,$(filter $(1):%,$(FAULT_MUTANTS))))
.PHONY: fault-mutants $(FAULT_MUTANT_DIRS)
fault-mutants: $(FAULT_MUTANT_DIRS)
	@failed=0; for dir in $(FAULT_MUTANT_DIRS); do \
		grep -s "^[A-Z]" $$dir.kill || { echo "FAIL $$dir: no result"; failed=1; }; \
		grep -qs "^PASS" $$dir.kill || failed=1; \
	done; exit $$failed

$(FAULT_MUTANT_DIRS): $(BUILD)/fault_mutants/%:
	@rm -rf $@ $@.kill
	@mkdir -p $@
	cp -r rtl $@/rtl
	@test=$(call fault_test,$*); \
	if ! patch -d $@ -p1 --forward -i $(CURDIR)/tests/cases/$*.patch > $@/patch.log 2>&1; then \
		cat $@/patch.log; echo "FAIL $*: the patch does not apply" > $@.kill; \
	else \
		env BENCH_TOP=mfib_fault_tb BENCH_EXTRA="$(FAULT_BENCH)" $(BENCH_RUN) $@/$$test.log +test=$$test \
			$(addprefix $@/,$(RTL)) > $@/$$test.verdict 2>&1; \
		cat $@/$$test.verdict; \
		if grep -q "^BENCH FAIL" $@/$$test.log && grep "^ERROR $$test: " $@/$$test.log | grep -qv "^ERROR $$test: bench:"; \
		then echo "PASS $$test kills $*" > $@.kill; \
		else echo "FAIL $$test did not kill $*, see $@" > $@.kill; fi; \
	fi

# RESET MUTANTS
# The test of core resets at the banks runs on the RTL, where it must pass, and on a copy of the RTL in
# build/reset_mutants with bank 3 left out of the core reset, where it must fail on an ERROR line of its
# own. A patch that no longer applies, a compile error or a crash fails the target.
RESET_BENCH := tb/mfib_update_if.sv tb/mfib_update_pkg.sv tb/mfib_reset_pkg.sv tb/mfib_reset_tb.sv
RESET_MUTANT := $(BUILD)/reset_mutants/bank3_reset_stuck
RESET_MUTANT_PATCH := tests/cases/bank3_reset_stuck.patch
.PHONY: reset-mutants
reset-mutants:
	rm -rf $(BUILD)/reset_mutants
	mkdir -p $(RESET_MUTANT)
	env BENCH_TOP=mfib_reset_tb BENCH_EXTRA="$(RESET_BENCH)" $(BENCH_RUN) $(BUILD)/reset_mutants/reset_banks.log \
		+test=reset_banks $(RTL)
	cp -r rtl $(RESET_MUTANT)/rtl
	patch -d $(RESET_MUTANT) -p1 --forward -i $(abspath $(RESET_MUTANT_PATCH))
	-env BENCH_TOP=mfib_reset_tb BENCH_EXTRA="$(RESET_BENCH)" $(BENCH_RUN) $(RESET_MUTANT)/reset_banks.log \
		+test=reset_banks $(addprefix $(RESET_MUTANT)/,$(RTL)) > $(RESET_MUTANT)/reset_banks.verdict 2>&1
	@cat $(RESET_MUTANT)/reset_banks.verdict
	@if grep -q "^BENCH FAIL" $(RESET_MUTANT)/reset_banks.log && \
		grep "^ERROR reset_banks: " $(RESET_MUTANT)/reset_banks.log | grep -qv "^ERROR reset_banks: bench:"; \
	then echo "PASS reset_banks kills $(notdir $(RESET_MUTANT_PATCH))"; \
	else echo "FAIL reset_banks did not kill $(notdir $(RESET_MUTANT_PATCH)), see $(RESET_MUTANT)"; exit 1; fi

# ECO TRIAL OF THE TOP
# The trials of this section and the three below belong to the layout of release 1.3 (commit 0604042):
# their scripts name its nets, and the RTL now stops the credit count as the top's trial does. They run
# at that commit and stay out of make signoff and the landing checks.
# The trial's credit test runs on the trial RTL, where it must pass, and on the release RTL, where it
# must fail. The gate check builds a model of the ECO script's spare cells, after checking its registers
# against the routed netlist, and runs it beside the trial RTL in the same test.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ECO_TOP_BENCH = env BENCH_TOP=mfib_eco_top_tb BENCH_EXTRA=tb/mfib_eco_top_tb.sv $(BENCH_RUN)
ECO_TOP_NETLIST ?= $(BUILD)/mfib/final.v
ECO_TOP_MODEL := $(BUILD)/eco/mfib/mfib_eco_top_gates.sv
.PHONY: eco-test-mfib eco-test-mfib-release eco-gates-mfib eco-gates-mfib-test

eco-test-mfib:
	$(ECO_TOP_BENCH) $(BUILD)/eco/mfib/trial.log $(call design_files,eco/mfib/design.json)

eco-test-mfib-release:
	@mkdir -p $(BUILD)/eco/mfib
	@if $(ECO_TOP_BENCH) $(BUILD)/eco/mfib/release.log $(call design_files,design.json) \
		> $(BUILD)/eco/mfib/release.verdict 2>&1; then \
		cat $(BUILD)/eco/mfib/release.verdict; echo "FAIL eco-test-mfib-release: the test passes on the release RTL"; exit 1; \
	fi
	@cat $(BUILD)/eco/mfib/release.verdict
	@grep -q "^BENCH FAIL" $(BUILD)/eco/mfib/release.log \
		|| { echo "FAIL eco-test-mfib-release: no verdict in $(BUILD)/eco/mfib/release.log"; exit 1; }
	@echo "PASS eco-test-mfib-release: the test failed on the release RTL, as it must"

eco-gates-mfib:
	@mkdir -p $(BUILD)/eco/mfib
	tclsh scripts/eco_model.tcl eco/mfib/trial.tcl $(ECO_TOP_NETLIST) mfib_eco_top_gates $(ECO_TOP_MODEL)
	env BENCH_TOP=mfib_eco_top_gates_tb BENCH_EXTRA="tb/mfib_eco_top_tb.sv $(ECO_TOP_MODEL) tb/mfib_eco_top_gates_tb.sv" \
		$(BENCH_RUN) $(BUILD)/eco/mfib/gates.log $(call design_files,eco/mfib/design.json)

# The model must refuse a register that the netlist lacks, and the gate check must find a script whose
# count test leaves out bit 2.
eco-gates-mfib-test:
	@mkdir -p $(BUILD)/tests
	$(call expect_failure,eco_model,tclsh scripts/eco_model.tcl tests/cases/eco_missing_register.tcl $(ECO_TOP_NETLIST) \
		mfib_eco_top_gates $(BUILD)/tests/eco_missing_register.sv)
	sed 's/B net:n62/B net:n63/' eco/mfib/trial.tcl > $(BUILD)/tests/eco_wrong_gate.tcl
	tclsh scripts/eco_model.tcl $(BUILD)/tests/eco_wrong_gate.tcl $(ECO_TOP_NETLIST) mfib_eco_top_gates \
		$(BUILD)/tests/eco_wrong_gate.sv
	$(call expect_failure,eco_gates,env BENCH_TOP=mfib_eco_top_gates_tb \
		BENCH_EXTRA="tb/mfib_eco_top_tb.sv $(BUILD)/tests/eco_wrong_gate.sv tb/mfib_eco_top_gates_tb.sv" \
		$(BENCH_RUN) $(BUILD)/tests/eco_wrong_gate.log $(call design_files,eco/mfib/design.json))

# TRIALS ON THE ECO'D NETLISTS
# Each trial's own test in gate-level simulation of the routed netlist that its ECO stage wrote, the top
# with the release's routed partitions inside.
.PHONY: eco-gatesim-mfib_bank eco-gatesim-mfib
eco-gatesim-mfib_bank: $(BUILD)/eco/mfib_bank/final.v
	$(ECO_BANK_BENCH) $(BUILD)/eco/mfib_bank/gatesim.log +test=parity_status $<

eco-gatesim-mfib: $(BUILD)/eco/mfib/final.v $(BUILD)/mfib_bank/final.v
	$(ECO_TOP_BENCH) $(BUILD)/eco/mfib/gatesim.log $^

# WORKLOAD ON THE NETLISTS
# The workload test at seeds 1 to 5 on the routed netlists of both levels, each seed in a simulation of
# its own, with its figure in build/netlist_workload.
NETLIST_WORKLOADS := $(foreach seed,$(TRACE_SEEDS),$(BUILD)/netlist_workload/workload_seed$(seed))
.PHONY: netlist-workloads $(NETLIST_WORKLOADS)
netlist-workloads: $(NETLIST_WORKLOADS)
	@cat $(addsuffix .figure,$(NETLIST_WORKLOADS))

$(NETLIST_WORKLOADS): $(BUILD)/mfib/final.v $(BUILD)/mfib_bank/final.v
	@mkdir -p $(@D)
	$(BENCH_RUN) $@.log +test=workload +seed=$(subst $(BUILD)/netlist_workload/workload_seed,,$@) $^
	@grep "^FIGURE lookups_per_kclk" $@.log | sed 's|^|$(notdir $@) |' > $@.figure
	@test -s $@.figure || { echo "FAIL netlist-workloads: no figure in $@.log"; exit 1; }

# ECO TRIAL OF THE PARTITION
# The trial's test of the parity status read runs on the trial RTL, where it must pass, and on the
# release RTL, where it must fail. The trial's copies in eco/mfib_bank/rtl stand in for the release files
# of the same name.
ECO_BANK_FILES := $(sort $(wildcard eco/mfib_bank/rtl/*.sv))
ECO_BANK_RTL := $(filter-out $(patsubst eco/mfib_bank/rtl/%,rtl/%,$(ECO_BANK_FILES)),$(RTL)) $(ECO_BANK_FILES)
ECO_BANK_BENCH = env BENCH_TOP=mfib_eco_bank_tb BENCH_EXTRA=tb/mfib_eco_bank_tb.sv $(BENCH_RUN)
ECO_BANK_NETLIST ?= $(BUILD)/mfib_bank/final.v
.PHONY: eco-test-mfib_bank eco-test-mfib_bank-release eco-netlist-test-mfib_bank eco-compare-mfib_bank \
	eco-netlist-test-mfib_bank-bad

eco-test-mfib_bank:
	$(ECO_BANK_BENCH) $(BUILD)/eco/mfib_bank/trial.log +test=parity_status $(ECO_BANK_RTL)

# A compile error or a crash must not pass for the expected failure, so the test's own error line is
# required.
eco-test-mfib_bank-release:
	@mkdir -p $(BUILD)/eco/mfib_bank
	@if $(ECO_BANK_BENCH) $(BUILD)/eco/mfib_bank/release.log +test=parity_status $(RTL) \
			> $(BUILD)/eco/mfib_bank/release.verdict 2>&1; then \
		cat $(BUILD)/eco/mfib_bank/release.verdict; \
		echo "FAIL eco-test-mfib_bank-release: the test passed on the release RTL"; exit 1; \
	fi
	@cat $(BUILD)/eco/mfib_bank/release.verdict
	@grep -q "^ERROR eco_bank: status read after a parity error gave" $(BUILD)/eco/mfib_bank/release.log \
		|| { echo "FAIL eco-test-mfib_bank-release: the test did not fail on the status read, see $(BUILD)/eco/mfib_bank/release.log"; exit 1; }
	@echo "PASS eco-test-mfib_bank-release: the test failed on the release RTL, as it must"

# The same test on a copy of the routed netlist with the ECO script's cells added as plain instances.
# The copy stands in for the ECO stage in simulation only.
eco-netlist-test-mfib_bank:
	@test -f $(ECO_BANK_NETLIST) || { echo "FAIL eco-netlist-test-mfib_bank: $(ECO_BANK_NETLIST) is missing"; exit 1; }
	@mkdir -p $(BUILD)/eco/mfib_bank
	tclsh scripts/eco_netlist.tcl $(ECO_BANK_NETLIST) eco/mfib_bank/trial.tcl $(BUILD)/eco/mfib_bank/final_trial.v \
		'rst$$_DFF_P_'
	$(ECO_BANK_BENCH) $(BUILD)/eco/mfib_bank/netlist_trial.log +test=parity_status $(BUILD)/eco/mfib_bank/final_trial.v

# The trial RTL and the netlist copy side by side on random traffic with resets, outputs compared every
# clock.
eco-compare-mfib_bank: eco-netlist-test-mfib_bank
	sed 's/^module mfib_bank (/module mfib_bank_netlist (/' $(BUILD)/eco/mfib_bank/final_trial.v \
		> $(BUILD)/eco/mfib_bank/final_trial_renamed.v
	env BENCH_TOP=mfib_eco_bank_compare_tb BENCH_EXTRA=tb/mfib_eco_bank_compare_tb.sv $(BENCH_RUN) \
		$(BUILD)/eco/mfib_bank/compare.log +test=compare $(ECO_BANK_RTL) $(BUILD)/eco/mfib_bank/final_trial_renamed.v

# The netlist test must fail on a script that decodes the status read from the wrong register.
eco-netlist-test-mfib_bank-bad:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/eco_wrong_register.py eco/mfib_bank/trial.tcl $(BUILD)/tests/eco_wrong_register.tcl
	tclsh scripts/eco_netlist.tcl $(ECO_BANK_NETLIST) $(BUILD)/tests/eco_wrong_register.tcl \
		$(BUILD)/tests/eco_wrong_register.v 'rst$$_DFF_P_'
	$(call expect_failure,eco_netlist,$(ECO_BANK_BENCH) $(BUILD)/tests/eco_wrong_register.log +test=parity_status \
		$(BUILD)/tests/eco_wrong_register.v)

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
	check-x-reset-test check-flat-timing-test check-flat-annotation-test check-power-ratios-test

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

own-checks: $(foreach level,$(LEVELS),check-$(level) check-slvt-$(level) check-gating-$(level) check-scan-$(level) \
	check-spares-$(level)) check-utilization check-channels check-x-reset check-flat-timing check-power-ratios
own-checks-test: check-floorplan-test check-spares-test check-slvt-test check-gating-test check-utilization-test check-channels-test \
	check-scan-test check-x-reset-test check-flat-timing-test check-flat-annotation-test check-power-ratios-test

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

# The partition's SPEF without one net that has a load, which the check must fail for its missing
# parasitics and not for its slack.
check-flat-annotation-test: THREADS = 3
check-flat-annotation-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/drop_spef_net.py $(BUILD)/mfib_bank/final.spef $(BUILD)/tests/dropped_net_bank.spef
	$(call expect_failure,flat_annotation,env CORNER=slow LEVEL=mfib BUILD_DIR=$(BUILD)/tests/flat_annotation \
		TOP_NETLIST=$(BUILD)/mfib/final.v TOP_SPEF=$(BUILD)/mfib/final.spef BANK_NETLIST=$(BUILD)/mfib_bank/final.v \
		BANK_SPEF=$(BUILD)/tests/dropped_net_bank.spef $(ROUTER_RUN) scripts/flat_timing.tcl)
	@grep -Eq "^FAIL flat-timing .* [1-9][0-9]* loaded drivers without parasitics" $(BUILD)/tests/flat_annotation.log \
		|| { echo "the flat timing check failed the dropped net, but not for its parasitics"; exit 1; }

# Worst setup path into each register stage of the probe loop at SS, in the partition alone, in the
# top with the partition's view and flat, as tables under each level's reports.
.PHONY: report-loop-stages
report-loop-stages: THREADS = 2
report-loop-stages:
	env LOOP_VIEW=partition LEVEL=mfib_bank BUILD_DIR=$(BUILD)/mfib_bank $(ROUTER_RUN) scripts/loop_stages.tcl
	env LOOP_VIEW=top LEVEL=mfib BUILD_DIR=$(BUILD)/mfib $(ROUTER_RUN) scripts/loop_stages.tcl
	env LOOP_VIEW=flat LEVEL=mfib BUILD_DIR=$(BUILD)/mfib TOP_NETLIST=$(BUILD)/mfib/final.v \
		TOP_SPEF=$(BUILD)/mfib/final.spef BANK_NETLIST=$(BUILD)/mfib_bank/final.v \
		BANK_SPEF=$(BUILD)/mfib_bank/final.spef $(ROUTER_RUN) scripts/loop_stages.tcl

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

# Power of the clock tree by part, from the dumps that check-power-ratios leaves.
.PHONY: report-clock-power
report-clock-power: THREADS = 2
report-clock-power:
	env LEVEL=mfib BUILD_DIR=$(BUILD)/power/clock TOP_NETLIST=$(BUILD)/mfib/final.v \
		TOP_SPEF=$(BUILD)/mfib/final.spef BANK_NETLIST=$(BUILD)/mfib_bank/final.v \
		BANK_SPEF=$(BUILD)/mfib_bank/final.spef VCD_SCOPE=$(POWER_SCOPE) \
		$(join FULL_VCD= QUARTER_VCD= IDLE_VCD=,$(addprefix $(BUILD)/power/,full.vcd quarter.vcd idle.vcd)) \
		$(ROUTER_RUN) scripts/clock_power.tcl
	python3 scripts/clock_power.py $(BUILD)/power/clock/reports | tee $(BUILD)/power/clock/reports/clock_power.txt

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

# SPARE CELLS
# The groups that the placement stage inserted, judged on the final layout: each spare as inserted,
# where it was put, tied and open, and every logic cell within the reach of a complete group.
SPARE_REACH_mfib_bank := 45
SPARE_REACH_mfib := 45
.PHONY: $(foreach level,$(LEVELS),check-spares-$(level)) check-spares-test
# $(1) level, $(2) DEF to judge, $(3) report, $(4) spares that an ECO took
check_spares = python3 scripts/check_spares.py --placed $(BUILD)/$(1)/5_place.def --final $(2) \
	--groups $(BUILD)/$(1)/reports/5_place_spares.txt --reach $(SPARE_REACH_$(1)) --report $(3) $(if $(4),--used $(4))

# SPARES_STAGE=6_scan_stitch judges the stitched placement, as the landing checks do.
SPARES_STAGE ?= final
$(foreach level,$(LEVELS),check-spares-$(level)): check-spares-%:
	$(call check_spares,$*,$(BUILD)/$*/$(SPARES_STAGE).def,$(BUILD)/$*/reports/spares.txt)

# Slack that the reach costs at SS: a register, a spare NAND2 and a register, with the reach of
# signal wire after the register, after the spare, or both.
SPARE_WIRE_REACH ?= 45
.PHONY: report-spare-wire
report-spare-wire:
	env PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(BUILD)/spares/wire_$(SPARE_WIRE_REACH) REACH=$(SPARE_WIRE_REACH) \
		sta -no_splash -exit scripts/spare_wire.tcl

# A spare moved by a site and another one wired to a logic net must both be found.
check-spares-test:
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/bad_spares.py $(BUILD)/mfib_bank/$(SPARES_STAGE).def $(BUILD)/tests/bad_spares.def
	$(call expect_failure,spares,$(call check_spares,mfib_bank,$(BUILD)/tests/bad_spares.def,$(BUILD)/tests/bad_spares.txt))

# METAL-ONLY ECO TRIALS
# A trial's fix is synthesized from its own RTL, which the equivalence check of its sign-off takes,
# and wired from the spares of the level's routed database by its ECO script. The release's layout
# is rebuilt first where its sources changed.
ECO := $(BUILD)/eco
TRIAL_LEVELS := mfib_bank mfib
trial_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/$(1)/design.json)

# $(1) level
define eco_rules
$(ECO)/$(1)/1_synth.v: $(call stamps,eco/$(1)/design.json $(call trial_rtl,$(1)) constraints/$(1).func.sdc \
		tools/synth.tcl tools/tools.mk) $(TOOLS_STAMP)
	$$(call run_stage,eco/$(1),1_synth,$(SYNTH_RUN) $(1) $$@ $(call trial_rtl,$(1)))

$(ECO)/$(1)/final.odb: $(call stamps,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef eco/$(1)/trial.tcl \
		flow/eco_spares.tcl flow/corners.tcl flow/common.tcl flow/$(1)/config.tcl constraints/$(1).func.sdc \
		tools/tools.mk tools/layout.tcl) $(TOOLS_STAMP)
	$$(call run_stage,eco/$(1),eco,env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ECO_DIR=$(ECO)/$(1) \
		ECO_SCRIPT=eco/$(1)/trial.tcl $(ROUTER_RUN) flow/eco_spares.tcl)
	@cat $(ECO)/$(1)/eco_cells.txt $(ECO)/$(1)/eco_timing.txt

$(ECO)/$(1)/final.def $(ECO)/$(1)/final.v $(ECO)/$(1)/final.spef: $(ECO)/$(1)/final.odb

$(ECO)/$(1)/final.gds: $(call stamps,$(ECO)/$(1)/final.def $(GDS_INPUTS_$(1)))
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO)/$(1)/final.lyt --lef-files $(GDS_LEFS) $(GDS_LEFS_$(1)) --reference-dir $(ECO)/$(1)
	@echo "eco/$(1): final_gds"
	@env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(ECO)/$(1)/final.def \
		-rd in_files="$(GDS_CELLS) $(GDS_CELLS_$(1))" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO)/$(1)/final.lyt \
		-rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/$(1)/logs/final_gds.log 2>&1 \
		|| { tail -20 $(ECO)/$(1)/logs/final_gds.log; rm -f $$@; exit 1; }

.PHONY: eco-trial-$(1) signoff-eco-$(1)
eco-trial-$(1): $(ECO)/$(1)/1_synth.v $(ECO)/$(1)/final.gds $(ECO)/$(1)/final.v
	$(call check_spares,$(1),$(ECO)/$(1)/final.def,$(ECO)/$(1)/spares.txt,$(ECO)/$(1)/spares_used.txt)

signoff-eco-$(1): eco-trial-$(1)
	signoff run signoff/$(1)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
		$(if $(filter mfib,$(1)),-D bank_views=$(BUILD)/mfib_bank/views) --out $(BUILD)/signoff/$(1)_eco
endef

$(ECO)/mfib/1_synth.v: export BANK_LIB = $(BANK_VIEWS)/mfib_bank_slow.lib
$(ECO)/mfib/1_synth.v: $(call stamps,$(BANK_VIEWS)/mfib_bank_slow.lib)
$(foreach level,$(TRIAL_LEVELS),$(if $(wildcard eco/$(level)/design.json),$(eval $(call eco_rules,$(level)))))

# HAND-OFF
# Views of both routed levels for chip integration, under build/handoff/LEVEL, with a manifest. They are
# made from the final databases that the flow has left in build/ and build nothing else, so that a hand-off
# can never start the top's routing again from the partition's placement views. A missing input fails.
HANDOFF := $(BUILD)/handoff
HANDOFF_COMMIT = $$(git rev-parse HEAD)
HANDOFF_CHANGES = $$(git status --porcelain --untracked-files=no | wc -l)
.PHONY: handoff handoff-compare handoff-compare-test $(addprefix handoff-,$(LEVELS))

# The top reads the partition's views as they are handed off.
handoff_libraries_mfib_bank =
handoff_libraries_mfib = $(HANDOFF)/mfib_bank/mfib_bank_slow.lib

# $(1) level, $(2) corner
handoff_view = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_STAGE=final VIEWS_DIR=$(HANDOFF)/$(1) VIEW_CORNER=$(2) \
	HARDENED_LIBRARIES='$(handoff_libraries_$(1))' $(ROUTER_RUN) flow/abstract.tcl

# $(1) level, $(2) mode
handoff_sdc = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_MODE=$(2) SDC_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
	HARDENED_LIBRARIES='$(handoff_libraries_$(1))' $(ROUTER_RUN) flow/mode_sdc.tcl

handoff-mfib: handoff-mfib_bank
$(addprefix handoff-,$(LEVELS)): handoff-%:
	@for file in final.odb final.def final.gds final.v final.spef; do \
		[ -s $(BUILD)/$*/$$file ] || { echo "FAIL handoff $*: $(BUILD)/$*/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	cp $(BUILD)/$*/final.gds $(HANDOFF)/$*/$*.gds
	cp $(BUILD)/$*/final.v $(HANDOFF)/$*/$*.v
	cp $(BUILD)/$*/final.spef $(HANDOFF)/$*/$*.spef
	$(call run_stage,$*,12_handoff_slow,$(call handoff_view,$*,SS))
	$(call run_stage,$*,12_handoff_typical,$(call handoff_view,$*,TT))
	$(call run_stage,$*,12_handoff_fast,$(call handoff_view,$*,FF))
	@rm -f $(addprefix $(HANDOFF)/$*/$*.,slow.sdc typical.sdc fast.sdc)
	python3 scripts/lef_pins.py $(HANDOFF)/$*/$*.lef --macro $* --out $(HANDOFF)/$*/pins.txt
	$(call run_stage,$*,12_handoff_func_sdc,$(call handoff_sdc,$*,func))
	$(call run_stage,$*,12_handoff_shift_sdc,$(call handoff_sdc,$*,shift))

# The top's abstract against the routed top, on a few port paths at SS and FF.
HANDOFF_PORTS := req_valid req_iif[0] req_group[31] res_credit req_ready res_valid res_pointer[0] psel pwdata[0] \
	prdata[0] pready scan_in[8] scan_in[0] scan_out[0]
PORT_REPORTS := $(HANDOFF)/mfib/ports

# $(1) model (routed or abstract), $(2) corner
port_paths = env LEVEL=mfib BUILD_DIR=$(BUILD)/mfib PORT_MODEL=$(1) VIEW_CORNER=$(2) ABSTRACT_DIR=$(HANDOFF)/mfib \
	HARDENED_LIBRARIES='$(handoff_libraries_mfib)' PORT_LIST='$(HANDOFF_PORTS)' PORT_REPORT=$(PORT_REPORTS)/$(1)_$(2).txt \
	$(ROUTER_RUN) scripts/abstract_ports.tcl
compare_abstract = python3 scripts/compare_abstract.py --reports $(1) --corners SS FF \
	--ports $(HANDOFF_PORTS) --out $(2)

handoff-compare:
	$(call run_stage,mfib,12_ports_routed_SS,$(call port_paths,routed,SS))
	$(call run_stage,mfib,12_ports_abstract_SS,$(call port_paths,abstract,SS))
	$(call run_stage,mfib,12_ports_routed_FF,$(call port_paths,routed,FF))
	$(call run_stage,mfib,12_ports_abstract_FF,$(call port_paths,abstract,FF))
	$(call compare_abstract,$(PORT_REPORTS),$(HANDOFF)/mfib/abstract_ports.txt)

# The comparison must fail on a report that has lost a slack line.
handoff-compare-test:
	@rm -rf $(BUILD)/tests/ports && mkdir -p $(BUILD)/tests && cp -r $(PORT_REPORTS) $(BUILD)/tests/ports
	sed -i '0,/slack (MET)/{/slack (MET)/d}' $(BUILD)/tests/ports/abstract_SS.txt
	$(call expect_failure,abstract_ports,$(call compare_abstract,$(BUILD)/tests/ports,$(BUILD)/tests/abstract_ports.txt))

# POWER AND IR
# Each level's power by group at TT on the three loads of the power check, the macros' enable rates in
# them, and the static drop at full load with the macros at the specification's figures. The dumps
# are those that check-power-ratios leaves in build/power.
HANDOFF_POWER := $(HANDOFF)/power
POWER_DUMPS := $(addprefix $(BUILD)/power/,full.vcd quarter.vcd idle.vcd)
.PHONY: handoff-power handoff-ir handoff-ir-test ir-table-test picture-ir-mfib

# $(1) level, $(2) netlist, $(3) SPEF
power_levels = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) POWER_LEVEL=$(1) POWER_NETLIST=$(2) POWER_SPEF=$(3) \
	HARDENED_LIBRARIES='$(HANDOFF)/mfib_bank/mfib_bank_typical.lib' VCD_SCOPE=$(POWER_SCOPE) \
	POWER_REPORT=$(HANDOFF_POWER)/$(1).tsv $(join FULL_VCD= QUARTER_VCD= IDLE_VCD=,$(POWER_DUMPS)) \
	$(ROUTER_RUN) scripts/power_levels.tcl

handoff-power:
	@for file in $(POWER_DUMPS); do \
		[ -s $$file ] || { echo "FAIL handoff power: $$file is missing, see check-power-ratios"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_POWER)/enables $(HANDOFF_POWER)/instances
	for load in full quarter idle; do \
		python3 scripts/macro_enables.py $(BUILD)/power/$$load.vcd --scope $(subst /,.,$(POWER_SCOPE)) \
			--out $(HANDOFF_POWER)/enables/$$load.tsv || exit 1; \
	done
	$(call run_stage,mfib_bank,12_power,$(call power_levels,mfib_bank,$(BUILD)/mfib_bank/final.v,$(BUILD)/mfib_bank/final.spef))
	$(call run_stage,mfib,12_power,$(call power_levels,mfib,$(BUILD)/mfib/final.v,$(BUILD)/mfib/final.spef))
	python3 scripts/power_table.py --top $(HANDOFF_POWER)/mfib.tsv --partition $(HANDOFF_POWER)/mfib_bank.tsv \
		--enables $(HANDOFF_POWER)/enables --instance-power $(HANDOFF_POWER)/instances --out $(HANDOFF_POWER)/power.txt

# The partition is fed over its M6 pins and takes the activity of the copy with the most power at full
# load, which power_table.py names. The top is fed at its bumps' feed points. Sign-off's own drop is
# shown beside ours where IR_SIGNOFF_LEVEL names a run of its ir check under build/signoff.
IR_SIGNOFF_mfib_bank ?= $(BUILD)/signoff/mfib_bank
IR_SIGNOFF_mfib ?= $(BUILD)/signoff/mfib
IR_POWER := $(HANDOFF_POWER)/instances
IR_VOLTAGES := $(HANDOFF_POWER)/ir
IR_SHARES := mfib_bank=0.4 mfib=2.0

# $(1) level, $(2) rail, $(3) instance power, $(4) voltage file
ir_drop = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) IR_NET=$(2) FULL_VCD=$(BUILD)/power/full.vcd \
	VCD_SCOPE=$(POWER_SCOPE)$(if $(filter mfib_bank,$(1)),/$$(cat $(IR_POWER)/mfib_bank.copy)) INSTANCE_POWER=$(3) VOLTAGE_FILE=$(4) \
	HARDENED_LIBRARIES='$(HANDOFF)/mfib_bank/mfib_bank_typical.lib' $(if $(filter mfib,$(1)),BUMPS=$(BUILD)/mfib/mfib.bumps.toml) \
	$(ROUTER_RUN) scripts/ir_drop.tcl
ir_table = python3 scripts/ir_table.py --voltages $(IR_VOLTAGES) --levels $(IR_SHARES) \
	--signoff $(foreach level,$(LEVELS),$(if $(wildcard $(IR_SIGNOFF_$(level))/report.json),$(level)=$(IR_SIGNOFF_$(level))/report.json)) \
	--out $(HANDOFF_POWER)/ir.txt

handoff-ir:
	$(call run_stage,mfib_bank,12_ir_VDD,$(call ir_drop,mfib_bank,VDD,$(IR_POWER)/mfib_bank.tsv,$(IR_VOLTAGES)/mfib_bank.VDD.csv))
	$(call run_stage,mfib_bank,12_ir_VSS,$(call ir_drop,mfib_bank,VSS,$(IR_POWER)/mfib_bank.tsv,$(IR_VOLTAGES)/mfib_bank.VSS.csv))
	$(call run_stage,mfib,12_ir_VDD,$(call ir_drop,mfib,VDD,$(IR_POWER)/mfib.tsv,$(IR_VOLTAGES)/mfib.VDD.csv))
	$(call run_stage,mfib,12_ir_VSS,$(call ir_drop,mfib,VSS,$(IR_POWER)/mfib.tsv,$(IR_VOLTAGES)/mfib.VSS.csv))
	$(ir_table)

# The drop must fail to run on an instance power that names no instance of the level.
handoff-ir-test: ir-table-test
	@mkdir -p $(BUILD)/tests
	printf 'instance\tmw\nu_table.g_way[9].u_way.u_sram.u_macro\t1.0\n' > $(BUILD)/tests/bad_instance_power.tsv
	$(call expect_failure,ir_drop,$(call ir_drop,mfib_bank,VDD,$(BUILD)/tests/bad_instance_power.tsv,$(BUILD)/tests/ir/bad.csv))

# IR TABLE
# The table passes the release's drops and fails each bad case with exactly one FAIL line of its own,
# so that a crash cannot stand in for the expected failure. The project's shares add up to 2.4%,
# under the limit, so the case of a sum over 3% takes shares of 1.0% and 2.5%.
IR_TABLE_TESTS := $(BUILD)/tests/ir_table

# $(1) case, $(2) shares
ir_table_case = python3 scripts/ir_table.py --voltages $(IR_TABLE_TESTS)/$(1) --levels $(2) --out $(IR_TABLE_TESTS)/$(1).txt

# $(1) case, $(2) shares, $(3) the FAIL line after its prefix, as a pattern
define ir_table_fails
	$(call expect_failure,ir_table_$(1),$(call ir_table_case,$(1),$(2)))
	@[ "$$(grep -c '^FAIL' $(BUILD)/tests/ir_table_$(1).log)" = 1 ] \
		&& grep -q '^FAIL ir-table: $(3)$$' $(BUILD)/tests/ir_table_$(1).log \
		|| { echo "the ir table failed the $(1) case, but not with its own FAIL line"; exit 1; }
endef

ir-table-test:
	@rm -rf $(IR_TABLE_TESTS) && mkdir -p $(IR_TABLE_TESTS)
	python3 tests/cases/ir_voltages.py $(IR_TABLE_TESTS)
	$(call ir_table_case,good,$(IR_SHARES))
	$(call ir_table_fails,share,$(IR_SHARES),mfib_bank VDD drops 0.450% .* over its share of 0.4%)
	$(call ir_table_fails,sum,mfib_bank=1.0 mfib=2.5,VSS of mfib_bank and mfib together drops 3.350% .* over the limit of 3.0%)
	$(call ir_table_fails,empty,$(IR_SHARES),.*/empty/mfib.VSS.csv has no pin)
	$(call ir_table_fails,short_line,$(IR_SHARES),.*/short_line/mfib_bank.VDD.csv line 4 has 5 fields in place of 6)
	$(call ir_table_fails,no_rail,$(IR_SHARES),.*/no_rail/mfib_bank.VSS.csv could not be read: .*)

# The top's drop map at full load, both rails, drawn from the voltage files of handoff-ir.
picture-ir-mfib:
	python3 scripts/ir_map.py --vdd $(HANDOFF_POWER)/ir/mfib.VDD.csv --vss $(HANDOFF_POWER)/ir/mfib.VSS.csv \
		--width $$(awk '/SIZE/ {print $$2; exit}' $(HANDOFF)/mfib/mfib.lef) \
		--height $$(awk '/SIZE/ {print $$4; exit}' $(HANDOFF)/mfib/mfib.lef) --out $(HANDOFF_POWER)/mfib_ir.png

# $(1) level
handoff_entries = $(1)/$(1).gds=10_final_gds=$(BUILD)/$(1)/final.def \
	$(1)/$(1).v=10_final=$(BUILD)/$(1)/$(call routed_stage,$(1)).odb \
	$(1)/$(1).spef=10_final=$(BUILD)/$(1)/final.odb \
	$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(1)/$(1)$(view)=12_handoff_views=$(BUILD)/$(1)/final.odb) \
	$(foreach mode,func shift,$(1)/$(1).$(mode).sdc=12_handoff_$(mode)_sdc=$(BUILD)/$(1)/final.odb)

handoff:
	$(MAKE) handoff-mfib
	$(MAKE) handoff-compare handoff-compare-test
	$(MAKE) handoff-power handoff-ir handoff-ir-test picture-ir-mfib
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --commit "$(HANDOFF_COMMIT)" --changes "$(HANDOFF_CHANGES)" \
		--out $(HANDOFF)/manifest.tsv $(foreach level,$(LEVELS),$(call handoff_entries,$(level))) \
		mfib/abstract_ports.txt=12_ports=$(BUILD)/mfib/final.odb mfib/pins.txt=12_handoff_views=$(BUILD)/mfib/final.odb \
		mfib_bank/pins.txt=12_handoff_views=$(BUILD)/mfib_bank/final.odb power/power.txt=12_power=$(BUILD)/power \
		power/ir.txt=12_ir=$(BUILD)/power/full.vcd power/mfib_ir.png=12_ir=$(BUILD)/power/full.vcd

# SIGN-OFF
# Rebuilds both levels from their sources, partition first, runs the sign-off command on each and
# then the project's own checks. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) mfib_bank || status=1; \
	signoff run signoff/mfib_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mfib_bank || status=1; \
	$(MAKE) mfib BANK_VIEW_STAGE=final || status=1; \
	signoff run signoff/mfib.toml -j $(THREADS) $(SIGNOFF_FLAGS) -D bank_views=$(BUILD)/mfib_bank/views \
		--out $(BUILD)/signoff/mfib || status=1; \
	$(MAKE) -k own-checks own-checks-test || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
