DESIGN := masthead_pac
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export FLOW_THREADS ?= 8
SIGNOFF_JOBS ?= 10
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
OPENROAD := openroad -exit -no_splash -threads $(FLOW_THREADS)
YOSYS := yosys

RTL := $(wildcard rtl/*.sv)
SETUP := flow/setup.tcl flow/rc.tcl
SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).common.sdc

# A stage runs again when the digest of its inputs changes: the stamp is rewritten only then.
synth_inputs := $(RTL) flow/setup.tcl flow/synth.tcl
floorplan_inputs := $(BUILD)/synth.v $(SETUP) $(SDC) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
place_inputs := $(BUILD)/floorplan.odb $(SETUP) $(SDC) flow/place.tcl flow/clock.tcl flow/scan.tcl flow/trees.tcl flow/repair.tcl
cts_inputs := $(BUILD)/place.odb $(SETUP) $(SDC) flow/cts.tcl flow/clock.tcl flow/clock_slew.tcl flow/repair.tcl
hold_inputs := $(BUILD)/cts.odb $(SETUP) $(SDC) flow/hold.tcl flow/clock.tcl
groute_inputs := $(BUILD)/hold.odb $(SETUP) $(SDC) flow/groute.tcl flow/repair.tcl flow/clock.tcl flow/clock_slew.tcl
route_inputs := $(BUILD)/groute.odb $(SETUP) $(SDC) flow/route.tcl
eco_inputs := $(BUILD)/route.odb $(SETUP) $(SDC) flow/eco.tcl flow/legalize.tcl flow/clock.tcl flow/antenna.tcl \
	scripts/scale_spef.py
size_inputs := $(BUILD)/eco.odb $(SETUP) $(SDC) flow/size.tcl flow/legalize.tcl flow/antenna.tcl scripts/scale_spef.py \
	flow/clock.tcl flow/clock_slew.tcl flow/clock_eco.tcl
size2_inputs := $(BUILD)/size.odb $(SETUP) $(SDC) flow/size.tcl flow/legalize.tcl flow/antenna.tcl scripts/scale_spef.py \
	flow/clock.tcl flow/clock_slew.tcl flow/clock_eco.tcl
finish_inputs := $(BUILD)/size2.odb $(SETUP) $(SDC) flow/finish.tcl
views_inputs := $(BUILD)/final.odb $(BUILD)/final.gds $(SETUP) $(SDC) flow/views.tcl scripts/scale_spef.py scripts/clock_pairs.tcl \
	scripts/views_manifest.py
check_inputs := $(BUILD)/place.odb $(SETUP) scripts/check_floorplan.tcl

.PHONY: all synth floorplan place cts hold groute route eco size size2 finish views ci ci-flow ci-constraints \
	check-floorplan check-floorplan-bad signoff clean FORCE
.DELETE_ON_ERROR:

all: finish views

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
hold: $(BUILD)/hold.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
size: $(BUILD)/size.odb
size2: $(BUILD)/size2.odb
finish: $(BUILD)/final.odb
views: $(BUILD)/views.done

# In a fresh checkout build/ does not exist; where it is a link, its target may not yet.
$(BUILD)/.exists:
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $(BUILD) $(STAMPS) $(LOGS)
	@touch $@

$(STAMPS)/%.sha256: FORCE | $(BUILD)/.exists
	@{ sha256sum $(sort $($*_inputs)); yosys -V; openroad -version; echo "FLOW_CI=$$FLOW_CI"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/floorplan.sha256: $(BUILD)/synth.v
$(STAMPS)/place.sha256: $(BUILD)/floorplan.odb
$(STAMPS)/cts.sha256: $(BUILD)/place.odb
$(STAMPS)/hold.sha256: $(BUILD)/cts.odb
$(STAMPS)/groute.sha256: $(BUILD)/hold.odb
$(STAMPS)/route.sha256: $(BUILD)/groute.odb
$(STAMPS)/eco.sha256: $(BUILD)/route.odb
$(STAMPS)/size.sha256: $(BUILD)/eco.odb
$(STAMPS)/size2.sha256: $(BUILD)/size.odb
$(STAMPS)/finish.sha256: $(BUILD)/size2.odb
$(STAMPS)/views.sha256: $(BUILD)/final.odb
$(STAMPS)/check.sha256: $(BUILD)/place.odb

# run a stage with its log; on failure show the end of the log
define run
	@echo "$(1): log in $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/place.odb: $(STAMPS)/place.sha256
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/hold.odb: $(STAMPS)/hold.sha256
	$(call run,hold,HOLD_PASS=func $(OPENROAD) flow/hold.tcl)
	$(call run,hold_shift,HOLD_PASS=shift $(OPENROAD) flow/hold.tcl)

$(BUILD)/groute.odb: $(STAMPS)/groute.sha256
	$(call run,groute,$(OPENROAD) flow/groute.tcl)

$(BUILD)/route.odb: $(STAMPS)/route.sha256
	$(call run,route,$(OPENROAD) flow/route.tcl)

$(BUILD)/eco.odb: $(STAMPS)/eco.sha256
	$(call run,eco,ECO_PASS=setup $(OPENROAD) flow/eco.tcl)
	$(call run,eco_hold,ECO_PASS=hold $(OPENROAD) flow/eco.tcl)
	$(call run,eco_hold_shift,ECO_PASS=hold_shift $(OPENROAD) flow/eco.tcl)
	$(call run,eco_route,ECO_PASS=route $(OPENROAD) flow/eco.tcl)
	$(call run,eco_antenna,ECO_PASS=antenna $(OPENROAD) flow/eco.tcl)

$(BUILD)/size.odb: $(STAMPS)/size.sha256
	$(call run,size_before,SIZE_PASS=before $(OPENROAD) flow/size.tcl)
	$(call run,size_before_clock,SIZE_PASS=before_clock $(OPENROAD) flow/size.tcl)
	$(call run,size_before_hold,SIZE_PASS=before_hold $(OPENROAD) flow/size.tcl)
	$(call run,size_before_hold_shift,SIZE_PASS=before_hold_shift $(OPENROAD) flow/size.tcl)
	$(call run,size_resize,SIZE_PASS=resize $(OPENROAD) flow/size.tcl)
	$(call run,size_after,SIZE_PASS=after $(OPENROAD) flow/size.tcl)
	$(call run,size_after_hold,SIZE_PASS=after_hold $(OPENROAD) flow/size.tcl)
	$(call run,size_after_hold_shift,SIZE_PASS=after_hold_shift $(OPENROAD) flow/size.tcl)

# the same sessions again on the first pass's result, for what its one resize left
size2_env := SIZE_STAGE=size2 SIZE_INPUT=size
$(BUILD)/size2.odb: $(STAMPS)/size2.sha256
	$(call run,size2_before,$(size2_env) SIZE_PASS=before $(OPENROAD) flow/size.tcl)
	$(call run,size2_before_clock,$(size2_env) SIZE_PASS=before_clock $(OPENROAD) flow/size.tcl)
	$(call run,size2_before_hold,$(size2_env) SIZE_PASS=before_hold $(OPENROAD) flow/size.tcl)
	$(call run,size2_before_hold_shift,$(size2_env) SIZE_PASS=before_hold_shift $(OPENROAD) flow/size.tcl)
	$(call run,size2_resize,$(size2_env) SIZE_PASS=resize $(OPENROAD) flow/size.tcl)
	$(call run,size2_after,$(size2_env) SIZE_PASS=after $(OPENROAD) flow/size.tcl)
	$(call run,size2_after_hold,$(size2_env) SIZE_PASS=after_hold $(OPENROAD) flow/size.tcl)
	$(call run,size2_after_hold_shift,$(size2_env) SIZE_PASS=after_hold_shift $(OPENROAD) flow/size.tcl)

$(BUILD)/final.odb: $(STAMPS)/finish.sha256
	$(call run,finish,$(OPENROAD) flow/finish.tcl)

# Mode shift reads the SPEF that mode func wrote at its corner, so it runs second.
$(BUILD)/views.done: $(STAMPS)/views.sha256
	rm -rf $(BUILD)/views
	$(call run,views_slow,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,views_fast,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call run,views_shift_slow,VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call run,views_shift_fast,VIEW_CORNER=fast VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	cp $(BUILD)/final.gds $(BUILD)/views/$(DESIGN).gds
	python3 scripts/views_manifest.py $(BUILD) "make $(or $(MAKECMDGOALS),all)"
	@touch $@

# Each sign-off mode alone: every endpoint constrained, and no constraint that matches nothing
# (read_constraints stops on those warnings).
ci-constraints: $(BUILD)/place.odb
	@for mode in func shift; do \
	  echo "source flow/setup.tcl; check_constraints $(BUILD)/place.odb $$mode" \
	    | $(OPENROAD) /dev/stdin > $(LOGS)/constraints_$$mode.log 2>&1 \
	    || { tail -30 $(LOGS)/constraints_$$mode.log; exit 1; }; \
	  echo "constraints $$mode: clean"; \
	done

# synthesis through global placement, with the checks that CI holds it to
ci-flow: place ci-constraints check-floorplan

$(BUILD)/check_floorplan.done: $(STAMPS)/check.sha256
	$(call run,check_floorplan,CHECK_INPUT=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -1 $(LOGS)/check_floorplan.log
	@touch $@

check-floorplan: $(BUILD)/check_floorplan.done

# the check must reject a known bad floorplan
check-floorplan-bad: | $(BUILD)/.exists
	@if CHECK_INPUT=tests/cases/bad_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "check_floorplan rejects the bad floorplan, as it must"; \
	fi

# The round length must not depend on the lane count, so the bench's round_length run is repeated
# at 8 and 10 lag lanes, on a copy of the top level whose default lane count is changed (the bench
# may not override the design's parameters). The builds take sign-off's Verilator options with the kit's cell models,
# and compile at -O0, which is quicker for a run of this length.
BENCH_LANES := 8 10
KIT_MODELS := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
	--top-module masthead_pac_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	--output-split-cfuncs 1000 -Itb -Irtl -I.
.PHONY: bench-lanes

bench-lanes: | $(BUILD)/.exists
	@rtl="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" || exit 1; \
	for lanes in $(BENCH_LANES); do \
	  work=build/own/bench_lanes_$$lanes; rm -rf $$work; mkdir -p $$work; \
	  sed 's/parameter int LAG_LANES = 6/parameter int LAG_LANES = '$$lanes'/' rtl/masthead_pac.sv > $$work/masthead_pac.sv; \
	  grep -q "LAG_LANES = $$lanes" $$work/masthead_pac.sv || { echo "no lane count in rtl/masthead_pac.sv"; exit 1; }; \
	  files=$$(echo "$$rtl" | sed "s|rtl/masthead_pac.sv|$$work/masthead_pac.sv|"); \
	  { $(BENCH_VERILATOR) --Mdir $$work/obj $(BENCH_MODELS) $$files tb/masthead_pac_tb.sv \
	    && $(MAKE) -s -C $$work/obj -f Vbench.mk -j $(FLOW_THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
	    && $$work/obj/bench +verilator+seed+1 +test=round_length +lag_lanes=$$lanes +period_ns=5.42535; } > $$work/bench.log 2>&1 & \
	done; wait; \
	status=0; \
	for lanes in $(BENCH_LANES); do \
	  log=build/own/bench_lanes_$$lanes/bench.log; \
	  if grep -q '^BENCH PASS' $$log; then grep '^note: round' $$log; echo "bench with $$lanes lag lanes: PASS"; \
	  else grep -E '^BENCH FAIL|%Error' $$log || tail -20 $$log; echo "bench with $$lanes lag lanes: FAIL"; status=1; fi; \
	done; exit $$status

# what CI runs on every landing
ci: | $(BUILD)/.exists
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).function
	$(MAKE) bench-lanes
	FLOW_CI=1 $(MAKE) ci-flow check-floorplan-bad
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb

# The whole chain, sign-off and the project's own checks. Every check runs, and any miss or
# check that cannot run fails the target at the end.
signoff: all check-floorplan check-floorplan-bad
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	if CHECK_INPUT=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_final.log 2>&1; \
	  then echo "final floorplan and utilization: PASS"; \
	  else grep "^FAIL" $(LOGS)/check_final.log; echo "final floorplan and utilization: FAIL"; status=1; fi; \
	scripts/clock_report.sh $(BUILD)/final.odb build/signoff/$(DESIGN)/parasitics || status=1; \
	python3 scripts/scan_shift_sim.py $(BUILD)/final.v || status=1; \
	python3 scripts/reset_xsim.py || status=1; \
	python3 scripts/reset_xsim.py $(BUILD)/final.v --work build/own/reset_xsim_final || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Unit areas with a placement picture by unit, and a congestion map from a global route, of any
# database: make unit-picture ODB=build/masthead_pac/place.odb [REGIONS="y0 y1 ..."] or
# make congestion-map ODB=build/masthead_pac/groute.odb. Outputs go to build/masthead_pac/pictures.
PICTURES := $(BUILD)/pictures
picture_stem = $(notdir $(basename $(ODB)))
.PHONY: unit-picture congestion-map picture-input

picture-input: | $(BUILD)/.exists
	@if [ -z "$(ODB)" ]; then echo "name the database with ODB=..."; exit 1; fi
	@mkdir -p $(PICTURES)

unit-picture: picture-input
	$(call run,units_$(picture_stem),UNIT_INPUT=$(ODB) UNIT_REGIONS="$(REGIONS)" UNIT_OUTPUT=$(PICTURES)/units_$(picture_stem) $(OPENROAD) scripts/unit_area.tcl)
	@cat $(PICTURES)/units_$(picture_stem).txt
	python3 scripts/unit_picture.py $(PICTURES)/units_$(picture_stem)_cells.txt $(PICTURES)/units_$(picture_stem).png

congestion-map: picture-input
	$(call run,congestion_$(picture_stem),CONGESTION_INPUT=$(ODB) CONGESTION_OUTPUT=$(PICTURES)/congestion_$(picture_stem).txt $(OPENROAD) scripts/congestion_grid.tcl)
	python3 scripts/congestion_map.py $(PICTURES)/congestion_$(picture_stem).txt $(PICTURES)/congestion_$(picture_stem).png --layers \
	  > $(PICTURES)/congestion_$(picture_stem)_layers.txt
	@cat $(PICTURES)/congestion_$(picture_stem)_layers.txt
