# Chalcedony-PCL build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW ?= build/flow
export FLOW_DIR := $(FLOW)
LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports
THREADS ?= 8
export FLOW_THREADS := $(THREADS)
# Detailed routing runs alone on the machine and takes most of the flow's
# time: 4 h 51 min at 12 threads in run R4, which kept about 10.6 threads
# busy, with a peak of 39 GB that did not grow with the thread count (the
# hold ECO's routing reached 35.7 GB at 8 threads). Its result depends on the
# thread count, which is fixed here at 14 of the machine's 15 cores.
ROUTE_THREADS ?= 14

RTL_FILES ?= $(shell python3 -c "import glob, json; print(' '.join(f for p in json.load(open('design.json'))['files'] for f in sorted(glob.glob(p))))")
export RTL_FILES

# Settings given on the command line join the hash
SETTINGS := $(if $(PROBE_PORTS),PROBE_PORTS=$(PROBE_PORTS))
ifneq ($(PROBE_PORTS),)
export PROBE_PORTS
endif

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
HASH := python3 flow/stage_hash.py
COMMON := flow/settings.tcl flow/load.tcl
CONSTRAINTS := constraints/pcl_common.tcl constraints/pcl_func.sdc

.PHONY: all ci synth synth-units floorplan pdn place check-floorplan clean-flow FORCE
all: place check-floorplan

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb $(REPORTS)/4_place.png

# Stage hashes
# Each stamp changes only with the content of its inputs, and make -n still
# updates it, so that a dry run lists the stages that would be redone.
$(FLOW)/1_synth.hash: FORCE
	+@$(HASH) $@ flow/synth.tcl flow/settings.tcl $(RTL_FILES) $(SETTINGS)

$(FLOW)/2_floorplan.hash: $(FLOW)/1_synth.v FORCE
	+@$(HASH) $@ flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl $(COMMON) $(CONSTRAINTS) $<

$(FLOW)/3_pdn.hash: $(FLOW)/2_floorplan.odb FORCE
	+@$(HASH) $@ flow/pdn.tcl $(COMMON) $<

$(FLOW)/4_place.hash: $(FLOW)/3_pdn.odb FORCE
	+@$(HASH) $@ flow/place.tcl flow/port_buffers.tcl scripts/report_cells.tcl $(COMMON) $(CONSTRAINTS) $<

# Stages
$(FLOW)/1_synth.v: $(FLOW)/1_synth.hash
	@mkdir -p $(LOGS)
	@echo "synth: $(words $(RTL_FILES)) files"
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | { grep --line-buffered -E "^(synth:|ERROR)" || true; }
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | tail -2

# Cells by unit on the mapped hierarchy
synth-units: $(REPORTS)/synth_units.txt
$(REPORTS)/synth_units.txt: flow/synth.tcl flow/settings.tcl scripts/unit_cells.py $(RTL_FILES)
	@mkdir -p $(LOGS)
	SYNTH_UNITS=1 yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth_units.log | { grep --line-buffered -E "^(synth:|ERROR)" || true; }
	@cat $@

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(FLOW)/4_place.odb: $(FLOW)/4_place.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# Picture of the placed layout
$(REPORTS)/4_place.png: $(FLOW)/4_place.odb flow/image.tcl flow/image.py
	$(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/4_place_image.log
	@test -s $@

# Back end: scan, clock tree, routing, finishing
.PHONY: scan cts grt route eco swap hold finish views scan-sim fourstate-sim clock-report
scan: $(FLOW)/4_1_scan.odb
cts: $(FLOW)/5_cts.odb
grt: $(FLOW)/5_1_grt.odb
route: $(FLOW)/6_route.odb
eco: $(FLOW)/6_1_eco.odb
swap: $(FLOW)/6_1_swap.odb
hold: $(FLOW)/6_2_hold.odb
finish: $(FLOW)/6_final.odb

$(FLOW)/4_1_scan.hash: $(FLOW)/4_place.odb FORCE
	@$(HASH) $@ flow/scan_stitch.tcl $(COMMON) $(CONSTRAINTS) $<

$(FLOW)/5_1_cts_tree.hash: $(FLOW)/4_1_scan.odb FORCE
	@$(HASH) $@ flow/cts.tcl flow/clock_balance.tcl flow/scan_stitch.tcl $(COMMON) $(CONSTRAINTS) $<

$(FLOW)/5_cts.hash: $(FLOW)/5_1_cts_tree.odb FORCE
	@$(HASH) $@ flow/cts_repair.tcl flow/gate_skew.tcl $(COMMON) $(CONSTRAINTS) $<

$(FLOW)/5_1_grt.hash: $(FLOW)/5_cts.odb FORCE
	@$(HASH) $@ flow/grt.tcl $(COMMON) $(CONSTRAINTS) $<

$(FLOW)/6_route.hash: $(FLOW)/5_1_grt.odb FORCE
	@$(HASH) $@ flow/route.tcl $(COMMON) $< ROUTE_THREADS=$(ROUTE_THREADS)

$(FLOW)/6_1_eco_repair.hash: $(FLOW)/6_route.odb FORCE
	@$(HASH) $@ flow/eco.tcl flow/port_buffers.tcl $(COMMON) $(CONSTRAINTS) $<

$(FLOW)/6_1_eco.hash: $(FLOW)/6_1_eco_repair.odb FORCE
	@$(HASH) $@ flow/eco_route.tcl $(COMMON) $< ROUTE_THREADS=$(ROUTE_THREADS)

$(FLOW)/6_1_swap.hash: $(FLOW)/6_route.odb FORCE
	@$(HASH) $@ flow/eco_swap.tcl $(COMMON) $(CONSTRAINTS) $<

$(FLOW)/6_2_hold_repair.hash: $(FLOW)/6_1_swap.odb FORCE
	@$(HASH) $@ flow/eco_hold.tcl $(COMMON) $(CONSTRAINTS) $< $(FLOW)/6_1_swap_routed.spef

$(FLOW)/6_2_hold.hash: $(FLOW)/6_2_hold_repair.odb FORCE
	@$(HASH) $@ flow/eco_route.tcl $(COMMON) $< ECO_ROUTE_END_ITERATION=8 ROUTE_THREADS=$(ROUTE_THREADS)

# Fill and views start from the hold ECO, which follows the threshold ECO on
# the routed database; FINISH_FROM=6_1_swap leaves the hold ECO out,
# FINISH_FROM=6_route both, and FINISH_FROM=6_1_eco takes the buffering ECO
# instead (its routing does not converge yet, see runs/e1_routed_eco.rst)
FINISH_FROM ?= 6_2_hold
export FINISH_FROM
$(FLOW)/6_final.hash: $(FLOW)/$(FINISH_FROM).odb FORCE
	@$(HASH) $@ flow/finish.tcl $(COMMON) $(CONSTRAINTS) $< FINISH_FROM=$(FINISH_FROM)

$(FLOW)/4_1_scan.odb: $(FLOW)/4_1_scan.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/4_1_scan.log

$(FLOW)/5_1_cts_tree.odb: $(FLOW)/5_1_cts_tree.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_cts_tree.log

$(FLOW)/5_cts.odb: $(FLOW)/5_cts.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(FLOW)/5_1_grt.odb: $(FLOW)/5_1_grt.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(FLOW)/6_route.odb: $(FLOW)/6_route.hash
	@mkdir -p $(LOGS)
	FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

# Setup, slew, hold and port repair on the routed database, and routing
# of the nets that the repair changed
$(FLOW)/6_1_eco_repair.odb: $(FLOW)/6_1_eco_repair.hash
	@mkdir -p $(LOGS)
	ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_1_eco_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_1_eco_repair.log

# A pin that the router finds without access frees its neighbourhood's nets
# for the next attempt, at most four times. The router runs alone on the
# machine at the main routing's thread count, since its first pass works the
# whole die with as much memory. $(1) is the stage that holds the
# repairs, $(2) the routed stage, $(3) the router's last pass.
define eco_route
	@mkdir -p $(LOGS)
	@pins=""; for attempt in 1 2 3 4; do \
	  echo "eco: routing attempt $$attempt"; \
	  if ECO_ROUTE_FROM=$(1) ECO_ROUTE_TO=$(2) ECO_ROUTE_END_ITERATION=$(3) ECO_UNROUTE="$$pins" FLOW_THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl > $(LOGS)/$(2)_$$attempt.log 2>&1; then \
	    cp $(LOGS)/$(2)_$$attempt.log $(LOGS)/$(2).log; grep "^eco:" $(LOGS)/$(2).log; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/$(2)_$$attempt.log | head -1); \
	  if [ -z "$$pin" ]; then tail -5 $(LOGS)/$(2)_$$attempt.log; exit 1; fi; \
	  echo "eco: $$pin has no access point"; pins="$$pins $$pin"; \
	done; exit 1
endef
$(FLOW)/6_1_eco.odb: $(FLOW)/6_1_eco.hash
	$(call eco_route,6_1_eco_repair,6_1_eco,20)

# Threshold swaps on the routed database, after extraction in a session of
# its own; no wire changes
$(FLOW)/6_1_swap.odb: $(FLOW)/6_1_swap.hash
	@mkdir -p $(LOGS)
	SWAP_EXTRACT=1 $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOGS)/6_1_swap_extract.log
	$(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOGS)/6_1_swap.log | { grep --line-buffered -E "^(swap:|ERROR|\[ERROR)" || true; }

# Hold buffers on the routed database at the endpoints that the threshold
# swaps leave, and routing of the nets that they change
$(FLOW)/6_2_hold_repair.odb: $(FLOW)/6_2_hold_repair.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/6_2_hold_repair.log | { grep --line-buffered -E "^(hold:|ERROR|\[ERROR)" || true; }

# Its router stops after pass 8: the main routing of run R4 reached its last
# 6 violations at pass 7 and gained nothing in the 23 passes after.
$(FLOW)/6_2_hold.odb: $(FLOW)/6_2_hold.hash
	$(call eco_route,6_2_hold_repair,6_2_hold,8)

# finish.tcl writes 6_final.{odb,def,v,gds}
$(FLOW)/6_final.odb: $(FLOW)/6_final.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# Hand-off views, all from 6_final.odb into the views folder beside FLOW
# The layout, netlist, abstract, SPEF, pin order and chains come first, then
# each mode's SDC and each corner's timing model in a session of its own.
VIEWS := $(patsubst %/,%,$(dir $(FLOW)))/views
VIEW_FIRST := $(addprefix $(VIEWS)/pcl,.gds .v .lef _slow.spef _fast.spef _pins.txt _scan_chains.txt)
VIEW_MODES := $(VIEWS)/pcl_func.sdc $(VIEWS)/pcl_shift.sdc
VIEW_MODELS := $(VIEWS)/pcl_slow.lib $(VIEWS)/pcl_fast.lib

$(VIEW_FIRST) &: $(FLOW)/6_final.odb flow/views.tcl $(COMMON) $(CONSTRAINTS)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_views.log

$(VIEWS)/pcl_%.sdc: $(VIEWS)/pcl_slow.spef flow/views.tcl $(COMMON) constraints/pcl_common.tcl constraints/pcl_%.sdc
	VIEW_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_views_$*.log

$(VIEWS)/pcl_%.lib: $(VIEWS)/pcl_func.sdc $(VIEWS)/pcl_%.spef flow/views.tcl $(COMMON)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_views_$*.log

# The timing model against the routed block at each corner
$(REPORTS)/timing_model_check.txt: $(VIEW_MODELS) $(VIEW_FIRST) $(VIEWS)/pcl_func.sdc scripts/check_timing_model.tcl
	@failed=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner sta -no_init -no_splash -exit -threads $(THREADS) scripts/check_timing_model.tcl 2>&1 | \
	    tee $(LOGS)/check_timing_model_$$corner.log | grep -v "^Warning" || failed=1; \
	done; \
	if [ $$failed = 0 ]; then grep -h -A200 "^port " $(LOGS)/check_timing_model_{slow,fast}.log > $@; else exit 1; fi

.PHONY: check-timing-model
check-timing-model: $(REPORTS)/timing_model_check.txt

views: $(VIEW_FIRST) $(VIEW_MODES) $(VIEW_MODELS) $(REPORTS)/timing_model_check.txt $(REPORTS)/6_final.png

# Picture of the routed layout
$(REPORTS)/6_final.png: $(FLOW)/6_final.odb flow/image.tcl flow/image.py
	IMAGE_STAGE=6_final $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/6_final_image.log
	@test -s $@

clock-report: $(FLOW)/5_cts.odb
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

scan-sim: $(FLOW)/6_final.odb
	scripts/scan_shift_sim.sh $(FLOW)/6_final.v $(REPORTS)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_shift_sim.log

fourstate-sim: $(FLOW)/1_synth.v
	scripts/fourstate_sim.sh 2>&1 | tee $(LOGS)/fourstate_sim.log

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Checks run on every landing
ci:
	signoff run signoff/pcl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place check-floorplan
	signoff run signoff/pcl.toml --early $(FLOW)/4_place.odb

# Feed points of the IR analysis under the bump pads
.PHONY: power-sources check-power-sources signoff
power-sources: $(FLOW)/3_pdn.odb
	POWER_TOML=signoff/pcl.power.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log

check-power-sources: $(FLOW)/3_pdn.odb
	POWER_TOML=$(FLOW)/pcl.power.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources_check.log
	@cmp signoff/pcl.power.toml $(FLOW)/pcl.power.toml || \
	  { echo "signoff/pcl.power.toml differs from the grid: run make power-sources"; exit 1; }

# Full sign-off from a clean checkout
# The project's own checks run one after another beside the signoff run,
# which reads none of their outputs, since the two in a row (about 30 minutes
# and two hours here) do not fit a working session with the flow ahead of
# them. Each check's log is in $(LOGS)/own_CHECK.log; the target fails if
# any of them or signoff failed. SIGNOFF_ARGS passes --record or -j.
OWN_CHECKS := check-floorplan check-power-sources clock-report scan-sim fourstate-sim views
SIGNOFF_ARGS ?=
signoff: $(FLOW)/6_final.odb
	@failed=""; rm -f $(LOGS)/own_checks.failed; \
	( for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(LOGS)/own_$$check.log 2>&1; then \
	      echo "own check $$check: passed"; \
	    else \
	      echo "own check $$check: FAILED, see $(LOGS)/own_$$check.log"; echo $$check >> $(LOGS)/own_checks.failed; \
	    fi; \
	  done ) & own=$$!; \
	signoff run signoff/pcl.toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	wait $$own; \
	if [ -f $(LOGS)/own_checks.failed ]; then failed="$$failed $$(tr '\n' ' ' < $(LOGS)/own_checks.failed)"; fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Rate figures over many table draws, outside CI
# The bench is built into its own folder and runs the 36/3 mix in each order of
# the full keys, with its templates drawn at random and sent in a fixed cycle,
# the 4+2+6 shape and the 12-probe splits, four runs at a time. rates.txt
# lists the lowest and highest draw of each run.
.PHONY: rate-figures
RATES := $(FLOW)/rates
RATE_RUNS := mix_spaced mix_runs mix_random mix_spaced_cycle mix_runs_cycle mix_random_cycle split_0_4_8 \
             split_0_4_8_bench_seed_2 split_0_4_8_bench_seed_3 shape_b split_2_4_6 split_12_0_0 split_9_2_1 \
             split_4_0_8 split_0_0_12
rate-figures:
	$(MAKE) --no-print-directory -j 4 $(RATE_RUNS:%=$(RATES)/%.log)
	@awk '/lowest draw .* highest/ { \
	        run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); \
	        sub(/^\[[^]]*\] [a-z]+: /, ""); print run ": " $$0; \
	        group = /^mix/ ? "mix order" : "12-probe workload"; \
	        match($$0, /[0-9.]+ Mpps/); mpps = substr($$0, RSTART, RLENGTH - 5) + 0; \
	        if (!(group in lowest) || mpps < lowest[group]) { lowest[group] = mpps; name[group] = run ": " $$0 } } \
	      /^BENCH (PASS|FAIL [0-9]+ errors)$$/ { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); verdict = verdict sprintf("run %s: %s\n", run, $$0) } \
	      END { for (group in lowest) { sub(/: lowest draw.*/, "", name[group]); \
	              printf "lowest %s: %s, %.1f Mpps\n", group, name[group], lowest[group] }; \
	            printf "%s", verdict }' $(RATE_RUNS:%=$(RATES)/%.log) | tee $(RATES)/rates.txt

# Build the bench with the clock gate model from the kit's Liberty
# The test coroutine's file is compiled unoptimized and the rest at -O1, as
# sign-off does, because at -O1 that file alone takes about 20 minutes and the
# order in which it draws the random key fields follows the optimization.
$(RATES)/obj/bench: $(RTL_FILES) $(wildcard models/*.sv tb/*.sv) scripts/cell_models.py
	mkdir -p $(RATES)
	python3 scripts/cell_models.py $(RATES)/cells.v
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $(RATES)/cells.v > $(RATES)/clock_gate.v
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 --Mdir $(RATES)/obj --prefix Vbench -o bench --top-module pcl_tb \
	  $(RATES)/clock_gate.v $(wildcard models/*.sv) $(RTL_FILES) $(wildcard tb/*.sv) > $(RATES)/build.log 2>&1
	$(MAKE) -s -C $(RATES)/obj -f Vbench.mk VK_PCH_I_FAST= OPT_FAST= Vbench___024root__0.o
	$(MAKE) -s -C $(RATES)/obj -f Vbench.mk -j 4 VK_PCH_I_FAST= OPT_FAST=-O1 OPT_GLOBAL=-O1 -o Vbench___024root__0.o

# Run the bench once for each set of figures
# Draw n of a run is placed from seed 100 * seed + n, so a run stays below 100
# draws to keep its tables apart from those of the next seed. The 0+4+8 split
# also runs at the workload run's own size of 12 templates, over two seeds,
# because its draws spread far wider there than with 64 templates.
RATE_MIX := +test=mix +mix_full_templates=24 +mix_light_templates=64 +mix_keys=3080 +mix_tables=60
RATE_SPLIT := +test=workload +split_templates=64 +split_keys=3000 +split_draws=12
rate_args_mix_spaced := $(RATE_MIX) +mix_orders=spaced
rate_args_mix_runs := $(RATE_MIX) +mix_orders=runs
rate_args_mix_random := $(RATE_MIX) +mix_orders=random
rate_args_mix_spaced_cycle := $(RATE_MIX) +mix_orders=spaced +mix_template_order=cycle
rate_args_mix_runs_cycle := $(RATE_MIX) +mix_orders=runs +mix_template_order=cycle
rate_args_mix_random_cycle := $(RATE_MIX) +mix_orders=random +mix_template_order=cycle
rate_args_shape_b := +test=workload +workloads=rate_shape_b +shape_templates=64 +shape_keys=3000 +shape_draws=12
rate_args_split_2_4_6 := $(RATE_SPLIT) +workloads=rate_split_2_4_6
rate_args_split_12_0_0 := $(RATE_SPLIT) +workloads=rate_split_12_0_0
rate_args_split_9_2_1 := $(RATE_SPLIT) +workloads=rate_split_9_2_1
rate_args_split_4_0_8 := $(RATE_SPLIT) +workloads=rate_split_4_0_8
rate_args_split_0_4_8 := +test=workload +workloads=rate_split_0_4_8 +split_templates=64 +split_keys=3000 +split_draws=96
rate_args_split_0_4_8_bench_seed_2 := +test=workload +workloads=rate_split_0_4_8 +split_templates=12 +split_keys=1200 \
                                     +split_draws=96 +seed=2
rate_args_split_0_4_8_bench_seed_3 := +test=workload +workloads=rate_split_0_4_8 +split_templates=12 +split_keys=1200 \
                                     +split_draws=96 +seed=3
rate_args_split_0_0_12 := $(RATE_SPLIT) +workloads=rate_split_0_0_12
$(RATES)/%.log: $(RATES)/obj/bench signoff/pending
	@echo "rate-figures: run $* started"
	$(RATES)/obj/bench +verilator+seed+1 $(rate_args_$*) +period_ns=0.889 +watchdog_ns=20000000 > $@ 2>&1
	@echo "rate-figures: run $* done, $$(grep -c 'keys a cycle' $@) rates, $$(grep '^BENCH' $@)"
